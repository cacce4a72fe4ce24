// ============================================================================
// alloc_checks.sv
// Allocator credit rule, exactly
// ============================================================================

module alloc_checks
  import rtr_pkg::*;
(
  input logic                                   clk_core,
  input logic                                   core_reset,
  input logic [NUM_PORTS-1:0][NUM_VC-1:0][4:0]  credit_count,
  input logic [NUM_PORTS-1:0][NUM_VC-1:0]       vc_grant_q,
  input logic [NUM_PORTS-1:0][NUM_VC-1:0]       vc_grant_prev_q,
  input logic [NUM_PORTS-1:0][NUM_VC-1:0]       credit_ok
);

  logic checks_on = 1'b0;

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      checks_on <= 1'b1;
    end
  end

  // An output VC is open to a request exactly while its count exceeds the
  // grants of the last two edges, which it does not yet show
  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_port
    for (genvar o = 0; o < NUM_VC; o++) begin : g_vc
      a_credit_ok_exact: assert property (@(posedge clk_core) disable iff (!checks_on || core_reset !== 1'b0)
        credit_ok[p][o] == (credit_count[p][o] > 5'(vc_grant_q[p][o]) + 5'(vc_grant_prev_q[p][o])));
    end
  end

endmodule

bind rtr_alloc alloc_checks u_checks (
  .clk_core        (clk_core),
  .core_reset      (core_reset),
  .credit_count    (credit_count),
  .vc_grant_q      (vc_grant_q),
  .vc_grant_prev_q (vc_grant_prev_q),
  .credit_ok       (credit_ok)
);
