// ============================================================================
// rtr_inject.sv
// Local injection path: input, route, class queues
// ============================================================================

module rtr_inject #(
  parameter int PREFETCH_DEPTH = rtr_pkg::PREFETCH_DEPTH
) (
  input  logic          clk_core,
  input  logic          core_reset,
  input  logic          core_open,
  input  logic          scan_en,

  // Configuration shadow
  input  logic [3:0]    cfg_x,
  input  logic [3:0]    cfg_y,
  input  logic [3:0]    cfg_nx_m1,
  input  logic [3:0]    cfg_ny_m1,
  input  logic [3:0]    cfg_twist,
  input  logic [3:0]    cfg_dlx,
  input  logic [3:0]    cfg_dly,

  // Local port, into the router
  input  logic          loc_in_valid,
  input  logic          loc_in_class,
  input  logic [rtr_pkg::FLIT_W-1:0]  loc_in_flit,
  input  logic [rtr_pkg::SIDE_W-1:0]    loc_in_side,
  output logic [1:0]    loc_in_ready,

  // Requests to the allocator, two entries a class (index class*2+entry)
  output logic [3:0]    req_valid,
  output logic [19:0]   req_port,
  output logic [3:0]    req_level,

  // Grant from the allocator
  input  logic          gnt_valid,
  input  logic          gnt_class,

  // Switch traversal register, into the crossbar
  output logic          st_valid,
  output logic [1:0]    st_vc,
  output logic [rtr_pkg::FLIT_W-1:0]  st_flit,
  output logic [rtr_pkg::SIDE_W-1:0]    st_side,

  // Counter events
  output logic          cnt_in,
  output logic          cnt_drop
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

  localparam int SLOTS  = rtr_pkg::CLASS_SLOTS;
  localparam int FREE_W = $clog2(SLOTS) + 1;

  // ==========================================================================
  // Input register
  // ==========================================================================

  // A flit is taken when ready was high for its class in the cycle before;
  // ready_delay holds that cycle's ready.
  logic [1:0]   ready_delay;
  logic         ir_valid;
  logic         ir_class;
  logic [rtr_pkg::FLIT_W-1:0] ir_flit;
  logic [rtr_pkg::SIDE_W-1:0]   ir_side;

  logic         ir_load;

  assign ir_load = loc_in_valid & ready_delay[loc_in_class];

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      ready_delay <= 2'b00;
      ir_valid    <= 1'b0;
    end else begin
      ready_delay <= loc_in_ready;
      ir_valid    <= ir_load;
    end
  end

  // The flit fields load only with a flit that is taken
  rtr_gated_bank #(
    .WIDTH (1 + rtr_pkg::SIDE_W + rtr_pkg::FLIT_W)
  ) u_ir_bank (
    .clk         (clk_core),
    .enable      (ir_load),
    .test_enable (scan_en),
    .d           ({loc_in_class, loc_in_side, loc_in_flit}),
    .q           ({ir_class, ir_side, ir_flit})
  );

  // ==========================================================================
  // Route unit
  // ==========================================================================

  logic [3:0] route_x;
  logic [3:0] route_y;
  logic [3:0] route_nx_m1;
  logic [3:0] route_ny_m1;
  logic [3:0] route_row_plus;
  logic [3:0] route_row_minus;
  logic [3:0] route_dateline;
  logic [4:0] route_port;
  logic       route_level;
  logic       route_drop;

  rtr_route_config u_route_config (
    .clk_core  (clk_core),
    .cfg_x     (cfg_x),
    .cfg_y     (cfg_y),
    .cfg_nx_m1 (cfg_nx_m1),
    .cfg_ny_m1 (cfg_ny_m1),
    .cfg_twist (cfg_twist),
    .cfg_dlx   (cfg_dlx),
    .cfg_dly   (cfg_dly),
    .x         (route_x),
    .y         (route_y),
    .nx_m1     (route_nx_m1),
    .ny_m1     (route_ny_m1),
    .row_plus  (route_row_plus),
    .row_minus (route_row_minus),
    .dateline  (route_dateline)
  );

  // Injected flits enter at level 0
  rtr_route u_route (
    .in_port   (3'(rtr_pkg::P_LOC)),
    .in_level  (1'b0),
    .side      (ir_side),
    .x         (route_x),
    .y         (route_y),
    .nx_m1     (route_nx_m1),
    .ny_m1     (route_ny_m1),
    .row_plus  (route_row_plus),
    .row_minus (route_row_minus),
    .dateline  (route_dateline),
    .out_port  (route_port),
    .out_level (route_level),
    .drop      (route_drop)
  );

  // ==========================================================================
  // Route register
  // ==========================================================================

  logic         rc_valid;
  logic         rc_class;
  logic [rtr_pkg::FLIT_W-1:0] rc_flit;
  logic [rtr_pkg::SIDE_W-1:0]   rc_side;
  logic [4:0]   rc_port;
  logic         rc_level;
  logic         release_valid;
  logic         release_class;

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      rc_valid      <= 1'b0;
      release_valid <= 1'b0;
    end else begin
      rc_valid      <= ir_valid & !route_drop;
      release_valid <= ir_valid & route_drop;
    end
  end

  always_ff @(posedge clk_core) begin
    release_class <= ir_class;
  end

  // The flit fields load with every valid input register; a flit that the
  // route unit drops loads too, under a low rc_valid.
  rtr_gated_bank #(
    .WIDTH (1 + 1 + rtr_pkg::NUM_PORTS + rtr_pkg::SIDE_W + rtr_pkg::FLIT_W)
  ) u_rc_bank (
    .clk         (clk_core),
    .enable      (ir_valid),
    .test_enable (scan_en),
    .d           ({ir_class, route_level, route_port, ir_side, ir_flit}),
    .q           ({rc_class, rc_level, rc_port, rc_side, rc_flit})
  );

  // ==========================================================================
  // Ready
  // ==========================================================================

  // free counts the slots of a class not held past the input register. Ready
  // for the cycle after next is given only if a slot is left for it after the
  // flit in the input register and the two flits that the current and the
  // previous ready may still bring. All terms are flops; a pop or a release
  // at this edge is left out, which only delays ready by a cycle.
  for (genvar c = 0; c < 2; c++) begin : g_class
    logic [FREE_W-1:0] free;
    logic              take;
    logic              freed_pop;
    logic              freed_drop;
    logic [2:0]        pending;

    assign take       = ir_valid & (ir_class == 1'(c));
    assign freed_pop  = gnt_valid & (gnt_class == 1'(c));
    assign freed_drop = release_valid & (release_class == 1'(c));
    assign pending    = 3'd1 + {2'd0, take} + {2'd0, ready_delay[c]} + {2'd0, loc_in_ready[c]};

    always_ff @(posedge clk_core) begin
      if (core_reset) begin
        free            <= FREE_W'(SLOTS);
        loc_in_ready[c] <= 1'b0;
      end else begin
        free         <= free - FREE_W'(take) + FREE_W'(freed_pop) + FREE_W'(freed_drop);
        loc_in_ready[c] <= core_open & (free >= FREE_W'(pending));
      end
    end

    // Slot bounds
    a_free_bound: assert property (@(posedge clk_core) disable iff (!checks_on || core_reset !== 1'b0)
      free <= FREE_W'(SLOTS));

    a_take_room: assert property (@(posedge clk_core) disable iff (!checks_on || core_reset !== 1'b0)
      !take || (free != '0));
  end

  // ==========================================================================
  // Class queues, prefetch, requests and traversal
  // ==========================================================================

  logic st_queue;
  logic st_level;

  rtr_queue #(
    .QUEUES         (rtr_pkg::NUM_CLASS),
    .SLOTS          (SLOTS),
    .DEPTH          (PREFETCH_DEPTH)
  ) u_queue (
    .clk_core   (clk_core),
    .core_reset (core_reset),
    .scan_en    (scan_en),
    .push_valid (rc_valid),
    .push_queue (rc_class),
    .push_flit  (rc_flit),
    .push_side  (rc_side),
    .push_port  (rc_port),
    .push_level (rc_level),
    .req_valid  (req_valid),
    .req_port   (req_port),
    .req_level  (req_level),
    .gnt_valid  (gnt_valid),
    .gnt_queue  (gnt_class),
    .st_valid   (st_valid),
    .st_queue   (st_queue),
    .st_level   (st_level),
    .st_flit    (st_flit),
    .st_side    (st_side)
  );

  assign st_vc = {st_queue, st_level};

  // ==========================================================================
  // Counter events
  // ==========================================================================

  assign cnt_in = ir_valid;

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      cnt_drop <= 1'b0;
    end else begin
      cnt_drop <= ir_valid & route_drop;
    end
  end

endmodule
