// ============================================================================
// rtr_queue.sv
// SRAM flit buffer with prefetch, requests and traversal
// ============================================================================

module rtr_queue
  import rtr_pkg::*;
#(
  parameter  int QUEUES         = 4,
  parameter  int SLOTS          = 16,
  parameter  int DEPTH          = 2,
  localparam int QUEUE_W        = $clog2(QUEUES),
  localparam int POINTER_W      = $clog2(SLOTS)
) (
  input  logic                  clk_core,
  input  logic                  core_reset,
  input  logic                  scan_en,

  // Routed flit from the route register
  input  logic                  push_valid,
  input  logic [QUEUE_W-1:0]    push_queue,
  input  logic [FLIT_W-1:0]          push_flit,
  input  logic [SIDE_W-1:0]            push_side,
  input  logic [NUM_PORTS-1:0]  push_port,
  input  logic                  push_level,

  // Requests, two entries a queue (index queue*2+entry)
  output logic [QUEUES*2-1:0]   req_valid,
  output logic [QUEUES*10-1:0]  req_port,
  output logic [QUEUES*2-1:0]   req_level,

  // Grant, popped at the next edge
  input  logic                  gnt_valid,
  input  logic [QUEUE_W-1:0]    gnt_queue,

  // Switch traversal register
  output logic                  st_valid,
  output logic [QUEUE_W-1:0]    st_queue,
  output logic                  st_level,
  output logic [FLIT_W-1:0]          st_flit,
  output logic [SIDE_W-1:0]            st_side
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

  localparam int ENTRIES = QUEUES * SLOTS;
  localparam int ROUTE_W = 14;

  // ==========================================================================
  // Per-queue state
  // ==========================================================================

  logic [POINTER_W:0]               write_pointer  [QUEUES];
  logic [POINTER_W:0]               read_pointer   [QUEUES];
  logic [QUEUES-1:0]                stored;
  logic [QUEUES-1:0]                full;
  logic [QUEUES-1:0]                pop;
  logic [QUEUES-1:0]                room;
  logic [QUEUES-1:0]                bypass;
  logic [QUEUES-1:0]                bypass_open;
  logic [QUEUES-1:0]                landing;
  logic [QUEUES-1:0]                head_ready;
  logic [QUEUES-1:0]                last_free;
  logic [ROUTE_W-1:0]               sram_head      [QUEUES];
  logic [DEPTH-1:0]                 entry_valid    [QUEUES];
  logic [DEPTH*NUM_PORTS-1:0]       entry_port     [QUEUES];
  logic [DEPTH-1:0]                 entry_level    [QUEUES];
  logic [SIDE_W-1:0]                head_side      [QUEUES];
  logic [FLIT_W-1:0]                head_flit      [QUEUES];

  // Side and route fields of every SRAM entry, in flops
  logic [ROUTE_W-1:0]               route_store    [ENTRIES];

  for (genvar q = 0; q < QUEUES; q++) begin : g_state
    assign stored[q]    = write_pointer[q] != read_pointer[q];
    assign full[q]      = (write_pointer[q][POINTER_W] != read_pointer[q][POINTER_W])
                        & (write_pointer[q][POINTER_W-1:0] == read_pointer[q][POINTER_W-1:0]);
    assign pop[q]       = gnt_valid & (gnt_queue == QUEUE_W'(q));
    assign last_free[q] = !entry_valid[q][DEPTH-1];
    assign room[q]      = last_free[q] | pop[q];
    assign sram_head[q] = route_store[{QUEUE_W'(q), read_pointer[q][POINTER_W-1:0]}];
  end

  // ==========================================================================
  // Bypass or SRAM write
  // ==========================================================================

  // A flit bypasses only when its queue has nothing in the SRAM, no read in
  // flight and an entry free after this edge's pop, which keeps the order.
  logic                       sram_write;
  logic [5:0]                 write_address;

  for (genvar q = 0; q < QUEUES; q++) begin : g_bypass
    assign bypass_open[q] = push_valid & (push_queue == QUEUE_W'(q)) & !stored[q] & !landing[q];
    assign bypass[q]      = bypass_open[q] & room[q];
  end

  assign sram_write    = push_valid & !(|bypass);
  assign write_address = {push_queue, write_pointer[push_queue][POINTER_W-1:0]};

  always_ff @(posedge clk_core) begin
    if (sram_write) begin
      route_store[write_address] <= {push_side, push_port, push_level};
    end
  end

  // ==========================================================================
  // Refill read
  // ==========================================================================

  // The granted queue always needs its read when it holds SRAM flits, and
  // wins the read port. Otherwise the lowest queue with a free entry reads.
  // The candidate list uses flops only, so the late grant selects last.
  logic                       granted_read;
  logic [QUEUES-1:0]          candidate;
  logic [QUEUES-1:0]          first_candidate;
  logic [QUEUES-1:0]          read_select;
  logic                       sram_read;
  logic [5:0]                 read_address;

  assign granted_read = gnt_valid & stored[gnt_queue];

  always_comb begin
    candidate       = stored & last_free;
    first_candidate = candidate & ~(candidate - QUEUES'(1));
    read_select     = granted_read ? pop : first_candidate;
  end

  assign sram_read = granted_read | (|candidate);

  always_comb begin
    read_address = '0;
    for (int q = 0; q < QUEUES; q++) begin
      read_address = read_address | ({6{read_select[q]}} & {QUEUE_W'(q), read_pointer[q][POINTER_W-1:0]});
    end
  end

  // ==========================================================================
  // Pointers
  // ==========================================================================

  for (genvar q = 0; q < QUEUES; q++) begin : g_pointer
    always_ff @(posedge clk_core) begin
      if (core_reset) begin
        write_pointer[q] <= '0;
        read_pointer[q]  <= '0;
      end else begin
        if (sram_write & (push_queue == QUEUE_W'(q))) begin
          write_pointer[q] <= write_pointer[q] + 1'b1;
        end
        if (read_select[q]) begin
          read_pointer[q] <= read_pointer[q] + 1'b1;
        end
      end
    end
  end

  // ==========================================================================
  // SRAMs
  // ==========================================================================

  // Four macros side by side, one 64-bit slice of the flit each
  logic [FLIT_W-1:0] read_data;

  for (genvar s = 0; s < 4; s++) begin : g_sram
    rtr_sram_64x64 u_sram (
      .clk     (clk_core),
      .scan_en (scan_en),
      .wr_en   (sram_write),
      .wr_addr (write_address),
      .wr_data (push_flit[s*64 +: 64]),
      .rd_en   (sram_read),
      .rd_addr (read_address),
      .rd_data (read_data[s*64 +: 64])
    );
  end

  // ==========================================================================
  // Prefetch
  // ==========================================================================

  for (genvar q = 0; q < QUEUES; q++) begin : g_prefetch
    logic [SIDE_W-1:0] insert_side;
    logic [4:0] insert_port;
    logic       insert_level;

    assign insert_side  = bypass[q] ? push_side  : sram_head[q][13:6];
    assign insert_port  = bypass[q] ? push_port  : sram_head[q][5:1];
    assign insert_level = bypass[q] ? push_level : sram_head[q][0];

    rtr_prefetch #(
      .DEPTH (DEPTH)
    ) u_prefetch (
      .clk_core      (clk_core),
      .core_reset    (core_reset),
      .scan_en       (scan_en),
      .pop           (pop[q]),
      .bypass_valid  (bypass[q]),
      .bypass_open   (bypass_open[q]),
      .reserve_valid (read_select[q]),
      .insert_side   (insert_side),
      .insert_port   (insert_port),
      .insert_level  (insert_level),
      .bypass_flit   (push_flit),
      .land_flit     (read_data),
      .entry_valid   (entry_valid[q]),
      .entry_port    (entry_port[q]),
      .entry_level   (entry_level[q]),
      .head_side     (head_side[q]),
      .head_flit     (head_flit[q]),
      .head_ready    (head_ready[q]),
      .landing       (landing[q])
    );
  end

  // ==========================================================================
  // Requests
  // ==========================================================================

  // The prefetch entries are the request register: an entry holds its route
  // from the edge its flit bypasses, or from the edge its read is issued.
  for (genvar q = 0; q < QUEUES; q++) begin : g_request
    for (genvar e = 0; e < 2; e++) begin : g_entry
      if (e < DEPTH) begin : g_held
        assign req_valid[q*2+e]          = entry_valid[q][e];
        assign req_port[(q*2+e)*5 +: 5]  = entry_port[q][e*5 +: 5];
        assign req_level[q*2+e]          = entry_level[q][e];
      end else begin : g_none
        assign req_valid[q*2+e]          = 1'b0;
        assign req_port[(q*2+e)*5 +: 5]  = '0;
        assign req_level[q*2+e]          = 1'b0;
      end
    end
  end

  // ==========================================================================
  // Switch traversal register
  // ==========================================================================

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      st_valid <= 1'b0;
    end else begin
      st_valid <= gnt_valid;
    end
  end

  // The flit fields load only with a grant
  rtr_gated_bank #(
    .WIDTH (QUEUE_W + 1 + SIDE_W + FLIT_W)
  ) u_st_bank (
    .clk         (clk_core),
    .enable      (gnt_valid),
    .test_enable (scan_en),
    .d           ({gnt_queue, entry_level[gnt_queue][0], head_side[gnt_queue], head_flit[gnt_queue]}),
    .q           ({st_queue, st_level, st_side, st_flit})
  );

  // ==========================================================================
  // Checks
  // ==========================================================================

  a_no_overflow: assert property (@(posedge clk_core) disable iff (!checks_on || core_reset !== 1'b0)
    !sram_write || !full[push_queue]);

  a_pop_not_empty: assert property (@(posedge clk_core) disable iff (!checks_on || core_reset !== 1'b0)
    !gnt_valid || head_ready[gnt_queue]);

endmodule
