// ============================================================================
// flat_spare_endpoint.v
// An open spare flop and an open logic flop
// ============================================================================
 DFFHQNx1_ASAP7_75t_L spare_g90_dff (.CLK(spare_g90_clock),
    .D(spare_g90_open),
    .QN(spare_g90_out));
 DFFHQNx1_ASAP7_75t_L extra_dff (.CLK(extra_clock),
    .D(extra_open),
    .QN(extra_out));
