// ============================================================================
// flat_spare_open.v
// One spare flop with its D left open
// ============================================================================
 DFFHQNx1_ASAP7_75t_L spare_g90_dff (.CLK(spare_g90_clock),
    .D(spare_g90_open),
    .QN(spare_g90_out));
