// ============================================================================
// link_output_checks.sv
// Send credit counts of a link that is down
// ============================================================================

module link_output_checks
  import rtr_pkg::*;
(
  input logic                       clk_core,
  input logic                       core_reset,
  input logic                       link_up,
  input logic [NUM_VC*CRED_W-1:0]   cred_count
);

  logic checks_on = 1'b0;

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      checks_on <= 1'b1;
    end
  end

  // The allocator reads the counts in every cycle, so each must be zero in
  // every cycle in which the link is down
  a_count_link_down: assert property (@(posedge clk_core) disable iff (!checks_on || core_reset !== 1'b0)
    link_up || (cred_count == '0));

endmodule

bind rtr_link_output link_output_checks u_checks (
  .clk_core   (clk_core),
  .core_reset (core_reset),
  .link_up    (link_up),
  .cred_count (cred_count)
);
