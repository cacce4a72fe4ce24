// ============================================================================
// rtr_counters.sv
// Flit counters and their snapshot register
// ============================================================================

module rtr_counters
  import rtr_pkg::NUM_PORTS;
#(
  parameter int NUM_COUNTERS = 2 * NUM_PORTS + 1
) (
  input  logic                         clk_core,
  input  logic                         core_reset,
  input  logic                         scan_en,

  // Events, one bit a port, two bits a drop source
  input  logic [NUM_PORTS-1:0]         ev_in,
  input  logic [NUM_PORTS-1:0]         ev_out,
  input  logic [8:0]                   ev_drop,

  // Snapshot crossing
  input  logic                         snapshot_request,
  output logic                         snapshot_ack,
  output logic [NUM_COUNTERS-1:0][31:0] snapshot
);

  localparam int DROP = 2 * NUM_PORTS;

  logic [NUM_PORTS-1:0]          in_event;
  logic [NUM_PORTS-1:0]          out_event;
  logic [8:0]                    drop_event;
  logic [3:0]                    drop_count;
  logic [NUM_COUNTERS-1:0][3:0]  increment;
  logic [NUM_COUNTERS-1:0][31:0] count;
  logic                          request_seen;
  logic                          take;

  // Event register
  // The sources sit in the partitions at both ends of the strip, so the
  // events are registered here before the adders.
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      in_event   <= '0;
      out_event  <= '0;
      drop_event <= '0;
    end else begin
      in_event   <= ev_in;
      out_event  <= ev_out;
      drop_event <= ev_drop;
    end
  end

  // Increments
  assign drop_count = {2'b00, drop_event[1:0]}
                    + {2'b00, drop_event[3:2]}
                    + {2'b00, drop_event[5:4]}
                    + {2'b00, drop_event[7:6]}
                    + {3'b000, drop_event[8]};

  always_comb begin
    for (int port = 0; port < NUM_PORTS; port++) begin
      increment[port]             = {3'b000, in_event[port]};
      increment[NUM_PORTS + port] = {3'b000, out_event[port]};
    end
    increment[DROP] = drop_count;
  end

  // Counters
  // Each counter has its own gate, opened by a nonzero increment. The reset
  // opens it too, or a counter without events would keep its old value.
  for (genvar index = 0; index < NUM_COUNTERS; index++) begin : g_counter
    logic        count_load;
    logic [31:0] count_next;

    assign count_load = (increment[index] != 4'd0) | core_reset;
    assign count_next = core_reset ? 32'd0 : count[index] + {28'd0, increment[index]};

    rtr_gated_bank #(
      .WIDTH (32)
    ) u_count_bank (
      .clk         (clk_core),
      .enable      (count_load),
      .test_enable (scan_en),
      .d           (count_next),
      .q           (count[index])
    );
  end

  // Snapshot handshake
  rtr_sync u_request_sync (
    .clk (clk_core),
    .d   (snapshot_request),
    .q   (request_seen)
  );

  assign take = request_seen & !snapshot_ack & !core_reset;

  always_ff @(posedge clk_core) begin
    if (core_reset)
      snapshot_ack <= 1'b0;
    else
      snapshot_ack <= request_seen;
  end

  // Snapshot register, no reset
  rtr_gated_bank #(
    .WIDTH (NUM_COUNTERS * 32)
  ) u_snapshot_bank (
    .clk         (clk_core),
    .enable      (take),
    .test_enable (scan_en),
    .d           (count),
    .q           (snapshot)
  );

endmodule
