module scan_spares (clk_core,
    scan_en,
    scan_in,
    scan_out);
 input clk_core;
 input scan_en;
 input [0:0] scan_in;
 output [0:0] scan_out;

 wire first_q;
 wire low;
 wire spare_q;

 SDFHx1_ASAP7_75t_L first_reg (.CLK(clk_core),
    .D(low),
    .QN(first_q),
    .SE(scan_en),
    .SI(scan_in[0]));
 SDFHx1_ASAP7_75t_L spare_g00_dff (.CLK(clk_core),
    .D(low),
    .QN(spare_q),
    .SE(scan_en),
    .SI(first_q));
 SDFHx1_ASAP7_75t_L second_reg (.CLK(clk_core),
    .D(low),
    .QN(scan_out[0]),
    .SE(scan_en),
    .SI(spare_q));
 TIELOx1_ASAP7_75t_L spare_g00_tielo (.L(low));
endmodule
