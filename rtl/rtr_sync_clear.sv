// ============================================================================
// rtr_sync_clear.sv
// Two-flop synchronizer with a synchronous clear
// ============================================================================

module rtr_sync_clear #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             clear,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] first_stage;

  always_ff @(posedge clk) begin
    if (clear) begin
      first_stage <= '0;
      q           <= '0;
    end else begin
      first_stage <= d;
      q           <= first_stage;
    end
  end

endmodule
