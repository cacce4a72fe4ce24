// ============================================================================
// rtr_gated_bank.sv
// Register bank behind cloned clock gates
// ============================================================================

module rtr_gated_bank
  import rtr_pkg::GATE_FLOPS;
#(
  parameter int WIDTH = GATE_FLOPS
) (
  input  logic             clk,
  input  logic             enable,
  input  logic             test_enable,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  localparam int GATES = (WIDTH + GATE_FLOPS - 1) / GATE_FLOPS;

  // Slices of GATE_FLOPS bits from bit 0, each with a gate of its own
  for (genvar g = 0; g < GATES; g++) begin : g_slice
    localparam int LOW  = g * GATE_FLOPS;
    localparam int HIGH = (LOW + GATE_FLOPS < WIDTH) ? LOW + GATE_FLOPS - 1 : WIDTH - 1;

    logic              gated_clk;
    logic [HIGH-LOW:0] bits;

    rtr_clock_gate u_gate (
      .clk         (clk),
      .enable      (enable),
      .test_enable (test_enable),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      bits <= d[HIGH:LOW];
    end

    assign q[HIGH:LOW] = bits;
  end

endmodule
