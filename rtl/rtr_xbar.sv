// ============================================================================
// rtr_xbar.sv
// 5x5 flit crossbar with registered select
// ============================================================================

module rtr_xbar
  import rtr_pkg::*;
(
  // Switch traversal registers, by input port index
  input  logic [4:0]               st_valid,
  input  logic [4:0][1:0]          st_vc,
  input  logic [4:0][255:0]        st_flit,
  input  logic [4:0][7:0]          st_side,

  // Select from the allocator, by output then input, loaded with the ST registers
  input  logic [4:0][4:0]          select,

  // Toward the output registers and the ejection buffer, by output port index
  output logic [4:0]               xb_valid,
  output logic [4:0][1:0]          xb_vc,
  output logic [4:0][255:0]        xb_flit,
  output logic [4:0][7:0]          xb_side
);

  // No network input is wired to its own link's output
  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      xb_valid[p] = 1'b0;
      xb_vc[p]    = '0;
      xb_flit[p]  = '0;
      xb_side[p]  = '0;
      for (int i = 0; i < NUM_PORTS; i++) begin
        if (i == P_LOC || i != p) begin
          xb_valid[p] = xb_valid[p] | (select[p][i] & st_valid[i]);
          xb_vc[p]    = xb_vc[p]    | ({VC_W{select[p][i]}} & st_vc[i]);
          xb_flit[p]  = xb_flit[p]  | ({FLIT_W{select[p][i]}} & st_flit[i]);
          xb_side[p]  = xb_side[p]  | ({SIDE_W{select[p][i]}} & st_side[i]);
        end
      end
    end
  end

endmodule
