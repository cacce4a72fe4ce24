/* Small netlist for the cell growth script's bad inputs */
module cell_growth_bad(clk, d, q, scan_out);
  input clk;
  input d;
  output q;
  output scan_out;
  wire n1;
  wire n2;
  INVx1_ASAP7_75t_L _001_ (
    .A(d),
    .Y(n1)
  );
  DFFHQNx1_ASAP7_75t_L \state$_DFF_P_  (
    .CLK(clk),
    .D(n1),
    .QN(n2)
  );
  INVx1_ASAP7_75t_L _002_ (
    .A(n2),
    .Y(q)
  );
  TIELOx1_ASAP7_75t_L _003_ (
    .L(scan_out)
  );
endmodule
