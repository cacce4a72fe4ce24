// ============================================================================
// rtr_config_shadow.sv
// Core side of the configuration copy
// ============================================================================

module rtr_config_shadow
  import rtr_pkg::cfg_t;
(
  input  logic clk_core,
  input  logic core_reset,

  // From the fabric domain
  input  logic copy_request,
  input  cfg_t holding,

  // To the fabric domain
  output logic copy_ack,
  output logic copy_wanted,

  output cfg_t shadow
);

  logic request_seen;
  logic load;

  rtr_sync u_request_sync (
    .clk (clk_core),
    .d   (copy_request),
    .q   (request_seen)
  );

  // Load on the rising request
  // The holding register is stable from the rise of copy_request until the
  // acknowledge has been seen low again in the fabric domain, so the whole
  // word is taken in one edge.
  assign load = request_seen & !copy_ack;

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      copy_ack    <= 1'b0;
      copy_wanted <= 1'b1;
      shadow      <= '0;
    end else begin
      copy_ack <= request_seen;
      if (load) begin
        copy_wanted <= 1'b0;
        shadow      <= holding;
      end
    end
  end

endmodule
