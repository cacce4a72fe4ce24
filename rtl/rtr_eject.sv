// ============================================================================
// rtr_eject.sv
// Local output buffer, one flop queue per class
// ============================================================================

module rtr_eject
  import rtr_pkg::*;
(
  input  logic                  clk_core,
  input  logic                  core_reset,
  input  logic                  scan_en,

  // Local output of the crossbar
  input  logic                  xb_valid,
  input  logic                  xb_class,
  input  logic [255:0]          xb_flit,
  input  logic [7:0]            xb_side,

  // Local port, send side
  output logic                  loc_out_valid,
  output logic                  loc_out_class,
  output logic [255:0]          loc_out_flit,
  output logic [7:0]            loc_out_side,
  input  logic [1:0]            loc_out_ready,

  // Free slots per class, for the allocator
  output logic [1:0][4:0]       free_count
);

  // Assertions start at the first reset. The flop has an initial value and
  // feeds only assertions, so a simulation from a random start state does
  // not judge the state before the reset, and synthesis removes it.
  logic checks_on = 1'b0;

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      checks_on <= 1'b1;
    end
  end

  // A slot freed at edge m is seen by the allocator in the next cycle, granted
  // at m+1 and filled at m+3, so three slots keep a class at one flit a cycle.
  localparam int DEPTH   = 3;
  localparam int PTR_W   = 2;
  localparam int ENTRY_W = FLIT_W + SIDE_W;

  // ==========================================================================
  // Storage
  // ==========================================================================

  logic [NUM_CLASS-1:0][DEPTH-1:0][ENTRY_W-1:0]  entry_q;
  logic [NUM_CLASS-1:0][PTR_W-1:0]               write_ptr_q;
  logic [NUM_CLASS-1:0][PTR_W-1:0]               read_ptr_q;
  logic [NUM_CLASS-1:0][2:0]                     free_q;
  logic                                          last_class_q;

  // ==========================================================================
  // Class selection
  // ==========================================================================

  logic [NUM_CLASS-1:0]               arrive;
  logic [NUM_CLASS-1:0]               empty;
  logic [NUM_CLASS-1:0]               candidate;
  logic [NUM_CLASS-1:0]               send;
  logic [NUM_CLASS-1:0]               from_buffer;
  logic [NUM_CLASS-1:0]               store;
  logic [NUM_CLASS-1:0][ENTRY_W-1:0]  source;

  always_comb begin
    for (int c = 0; c < NUM_CLASS; c++) begin
      arrive[c]    = xb_valid & (xb_class == 1'(c));
      empty[c]     = (free_q[c] == 3'(DEPTH));
      candidate[c] = loc_out_ready[c] & (~empty[c] | arrive[c]);
      source[c]    = empty[c] ? {xb_side, xb_flit} : entry_q[c][read_ptr_q[c]];
    end

    // Alternate when both classes can go
    send[0] = candidate[0] & (~candidate[1] | last_class_q);
    send[1] = candidate[1] & (~candidate[0] | ~last_class_q);

    for (int c = 0; c < NUM_CLASS; c++) begin
      from_buffer[c] = send[c] & ~empty[c];
      store[c]       = arrive[c] & ~(send[c] & empty[c]);
    end
  end

  // ==========================================================================
  // Queues
  // ==========================================================================

  // An arriving flit is always written at the write pointer. On the bypass the
  // pointer stays, so that slot is simply written again later. Each slot has
  // gates of its own, opened by an arrival at that slot.
  for (genvar c = 0; c < NUM_CLASS; c++) begin : g_class
    for (genvar s = 0; s < DEPTH; s++) begin : g_slot
      logic slot_load;

      assign slot_load = arrive[c] & (write_ptr_q[c] == PTR_W'(s));

      rtr_gated_bank #(
        .WIDTH (ENTRY_W)
      ) u_entry_bank (
        .clk         (clk_core),
        .enable      (slot_load),
        .test_enable (scan_en),
        .d           ({xb_side, xb_flit}),
        .q           (entry_q[c][s])
      );
    end
  end

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      write_ptr_q <= '0;
      read_ptr_q  <= '0;
      for (int c = 0; c < NUM_CLASS; c++) begin
        free_q[c] <= 3'(DEPTH);
      end
    end else begin
      for (int c = 0; c < NUM_CLASS; c++) begin
        if (store[c]) begin
          write_ptr_q[c] <= (write_ptr_q[c] == PTR_W'(DEPTH - 1)) ? '0 : write_ptr_q[c] + 1'b1;
        end
        if (from_buffer[c]) begin
          read_ptr_q[c] <= (read_ptr_q[c] == PTR_W'(DEPTH - 1)) ? '0 : read_ptr_q[c] + 1'b1;
        end
        if (store[c] && !from_buffer[c]) begin
          free_q[c] <= free_q[c] - 1'b1;
        end else if (from_buffer[c] && !store[c]) begin
          free_q[c] <= free_q[c] + 1'b1;
        end
      end
    end
  end

  always_comb begin
    for (int c = 0; c < NUM_CLASS; c++) begin
      free_count[c] = CRED_W'(free_q[c]);
    end
  end

  // ==========================================================================
  // Output register
  // ==========================================================================

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      loc_out_valid <= 1'b0;
      loc_out_class <= 1'b0;
      last_class_q  <= 1'b1;
    end else begin
      loc_out_valid <= |send;
      if (|send) begin
        loc_out_class <= send[1];
        last_class_q  <= send[1];
      end
    end
  end

  // One class sends whenever either can, so the gate's enable is the OR of
  // the candidates, and loc_out_ready, a late die input, passes one gate.
  rtr_gated_bank #(
    .WIDTH (ENTRY_W)
  ) u_out_bank (
    .clk         (clk_core),
    .enable      (|candidate),
    .test_enable (scan_en),
    .d           (send[1] ? source[1] : source[0]),
    .q           ({loc_out_side, loc_out_flit})
  );

  // ==========================================================================
  // Assertions
  // ==========================================================================

  // The output register holds its flit between sends. The flops feed only
  // this check, so synthesis removes them.
  logic               sent;
  logic [ENTRY_W-1:0] out_before;

  always_ff @(posedge clk_core) begin
    sent       <= |send;
    out_before <= {loc_out_side, loc_out_flit};
  end

  a_out_held: assert property (@(posedge clk_core) disable iff (!checks_on || core_reset !== 1'b0)
    sent || {loc_out_side, loc_out_flit} === out_before);

  for (genvar c = 0; c < NUM_CLASS; c++) begin : g_check
    a_no_overflow: assert property (@(posedge clk_core) disable iff (!checks_on || core_reset !== 1'b0)
      !store[c] || free_q[c] != 3'd0);
  end

endmodule
