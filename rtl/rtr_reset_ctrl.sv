// ============================================================================
// rtr_reset_ctrl.sv
// Core reset sequence and port enable
// ============================================================================

module rtr_reset_ctrl (
  input  logic clk_core,
  input  logic rst_core_n,
  input  logic enable,
  output logic core_reset,
  output logic core_open
);

  logic       pin_high;
  logic [2:0] reset_delay;
  logic       closing;

  // Pin synchronizer, for assertion and release alike
  rtr_sync u_pin_sync (
    .clk (clk_core),
    .d   (rst_core_n),
    .q   (pin_high)
  );

  // Reset delay line
  // The synchronizer output closes the ports at once, and core_reset follows
  // four edges later, so that flits already promised by the up bits can
  // still land before the logic is cleared. These flops carry no reset
  // because they are the reset.
  always_ff @(posedge clk_core) begin
    reset_delay <= {reset_delay[1:0], !pin_high};
    core_reset  <= reset_delay[2];
  end

  assign closing = !pin_high | (|reset_delay) | core_reset;

  // Port enable
  always_ff @(posedge clk_core) begin
    if (core_reset)
      core_open <= 1'b0;
    else
      core_open <= enable & !closing;
  end

endmodule
