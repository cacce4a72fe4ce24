// ============================================================================
// rtr_sram_64x64.sv
// 64x64 1R1W SRAM wrapper with gated clocks
// ============================================================================

module rtr_sram_64x64 (
  input  logic        clk,
  input  logic        scan_en,

  input  logic        wr_en,
  input  logic [5:0]  wr_addr,
  input  logic [63:0] wr_data,

  input  logic        rd_en,
  input  logic [5:0]  rd_addr,
  output logic [63:0] rd_data
);

  logic wr_clk;
  logic rd_clk;

  // Clock gates
  rtr_clock_gate u_wr_gate (
    .clk         (clk),
    .enable      (wr_en),
    .test_enable (scan_en),
    .gated_clk   (wr_clk)
  );

  rtr_clock_gate u_rd_gate (
    .clk         (clk),
    .enable      (rd_en),
    .test_enable (scan_en),
    .gated_clk   (rd_clk)
  );

  // Macro
  fakeregfile_64x64 u_mem (
    .rclk      (rd_clk),
    .ren_in    (rd_en),
    .raddr_in  (rd_addr),
    .rdata_out (rd_data),
    .wclk      (wr_clk),
    .wen_in    (wr_en),
    .waddr_in  (wr_addr),
    .wdata_in  (wr_data),
    .wmask_in  ({64{1'b1}})
  );

endmodule
