// ============================================================================
// hold_classes_spares.v
// The hold class case with one spare tie, buffer and flop
// ============================================================================
module case_port (clk_core,
    scan_en,
    in_a,
    out_q,
    scan_in,
    scan_out,
    xb_flit);
 input clk_core;
 input scan_en;
 input in_a;
 output out_q;
 input scan_in;
 output scan_out;
 input [1:0] xb_flit;

 wire clknet;
 wire gclk;
 wire q1;
 wire h1;
 wire q2;
 wire xbh;
 wire spare_g00_lo;
 wire ah;
 wire d1;

 BUFx4_ASAP7_75t_L clkbuf_0 (.A(clk_core),
    .Y(clknet));
 ICGx1_ASAP7_75t_L u_icg (.CLK(clknet),
    .ENA(in_a),
    .SE(scan_en),
    .GCLK(gclk));
 SDFHx1_ASAP7_75t_L \r1[0]$_DFF_P_  (.CLK(clknet),
    .D(d1),
    .SE(scan_en),
    .SI(scan_in),
    .QN(q1));
 HB1xp67_ASAP7_75t_L hold1 (.A(q1),
    .Y(h1));
 SDFHx1_ASAP7_75t_L \r2$_DFF_P_  (.CLK(clknet),
    .D(xbh),
    .SE(scan_en),
    .SI(h1),
    .QN(q2));
 HB1xp67_ASAP7_75t_L hold2 (.A(xb_flit[0]),
    .Y(xbh));
 HB2xp67_ASAP7_75t_L hold3 (.A(in_a),
    .Y(ah));
 SDFHx1_ASAP7_75t_L r3 (.CLK(gclk),
    .D(ah),
    .SE(scan_en),
    .SI(q2),
    .QN(scan_out));
 INVx1_ASAP7_75t_L u_inv (.A(q2),
    .Y(out_q));
 NOR2x1_ASAP7_75t_L u_nor (.A(xb_flit[1]),
    .B(q1),
    .Y(d1));
 TIELOx1_ASAP7_75t_L spare_g00_tielo (.L(spare_g00_lo));
 BUFx4f_ASAP7_75t_L spare_g00_buf (.A(spare_g00_lo),
    .Y());
 DFFHQNx1_ASAP7_75t_L spare_g00_dff (.CLK(clknet),
    .D(spare_g00_lo),
    .QN());
endmodule
