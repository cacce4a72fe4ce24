// ============================================================================
// ICGx1_ASAP7_75t_L.sv
// Behavioral model of the kit's clock gate, own simulations only
// ============================================================================

// The sign-off command brings its own model of kit cells. This one serves the
// project's own simulator runs: a latch open while CLK is low holds
// ENA | SE, and GCLK is CLK and the latch.

module ICGx1_ASAP7_75t_L (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic enable_latch;

  always_latch begin
    if (!CLK) begin
      enable_latch = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latch;

endmodule
