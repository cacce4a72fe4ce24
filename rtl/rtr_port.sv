// ============================================================================
// rtr_port.sv
// Network port partition: input, buffer, prefetch, output
// ============================================================================

module rtr_port
  import rtr_pkg::*;
(
  input  logic          clk_core,

  // Core reset sequence and port enable, from the top
  input  logic          core_reset,
  input  logic          core_open,

  // Link position of this placement (P_XM to P_YP), tied in the top
  input  logic [1:0]    port_index,

  // Configuration shadow
  input  logic [3:0]    cfg_x,
  input  logic [3:0]    cfg_y,
  input  logic [3:0]    cfg_nx_m1,
  input  logic [3:0]    cfg_ny_m1,
  input  logic [3:0]    cfg_twist,
  input  logic [3:0]    cfg_dlx,
  input  logic [3:0]    cfg_dly,

  // Link, receive side
  input  logic          in_valid,
  input  logic [1:0]    in_vc,
  input  logic [255:0]  in_flit,
  input  logic [7:0]    in_side,
  output logic [3:0]    in_credit,
  output logic          in_up,

  // Link, send side
  output logic          out_valid,
  output logic [1:0]    out_vc,
  output logic [255:0]  out_flit,
  output logic [7:0]    out_side,
  input  logic [3:0]    out_credit,
  input  logic          out_up,

  // Requests to the allocator, two entries a VC (index vc*2+entry)
  output logic [7:0]    req_valid,
  output logic [39:0]   req_port,
  output logic [7:0]    req_level,

  // Grant from the allocator
  input  logic          gnt_valid,
  input  logic [1:0]    gnt_vc,

  // Switch traversal register, into the crossbar
  output logic          st_valid,
  output logic [1:0]    st_vc,
  output logic [255:0]  st_flit,
  output logic [7:0]    st_side,

  // Crossbar output, into the output register
  input  logic          xb_valid,
  input  logic [1:0]    xb_vc,
  input  logic [255:0]  xb_flit,
  input  logic [7:0]    xb_side,

  // Output credit status, 5 bits a VC
  output logic [19:0]   cred_count,

  // Counter events
  output logic          cnt_in,
  output logic          cnt_out,
  output logic [1:0]    cnt_drop,

  // Scan, stitched after placement
  input  logic          scan_en,
  input  logic [3:0]    scan_in,
  output logic [3:0]    scan_out
);

  // ==========================================================================
  // Link input
  // ==========================================================================

  logic         link_up;
  logic         link_up_next;
  logic         ir_valid;
  logic [1:0]   ir_vc;
  logic [255:0] ir_flit;
  logic [7:0]   ir_side;
  logic         ir_overflow;
  logic         release_valid;
  logic [1:0]   release_vc;

  rtr_link_input u_input (
    .clk_core      (clk_core),
    .core_reset    (core_reset),
    .core_open     (core_open),
    .scan_en       (scan_en),
    .in_valid      (in_valid),
    .in_vc         (in_vc),
    .in_flit       (in_flit),
    .in_side       (in_side),
    .in_credit     (in_credit),
    .in_up         (in_up),
    .out_up        (out_up),
    .link_up       (link_up),
    .link_up_next  (link_up_next),
    .ir_valid      (ir_valid),
    .ir_vc         (ir_vc),
    .ir_flit       (ir_flit),
    .ir_side       (ir_side),
    .ir_overflow   (ir_overflow),
    .release_valid (release_valid),
    .release_vc    (release_vc),
    .pop_valid     (gnt_valid),
    .pop_vc        (gnt_vc)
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

  rtr_route u_route (
    .in_port   ({1'b0, port_index}),
    .in_level  (ir_vc[0]),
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

  // A flit without a free slot never held one, so only a route drop
  // releases a slot (one edge later, with its VC).
  logic         rc_valid;
  logic [1:0]   rc_vc;
  logic [255:0] rc_flit;
  logic [7:0]   rc_side;
  logic [4:0]   rc_port;
  logic         rc_level;
  logic         drop_input;

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      rc_valid      <= 1'b0;
      release_valid <= 1'b0;
      drop_input    <= 1'b0;
    end else begin
      rc_valid      <= ir_valid & !ir_overflow & !route_drop;
      release_valid <= ir_valid & !ir_overflow & route_drop;
      drop_input    <= ir_valid & (ir_overflow | route_drop);
    end
  end

  always_ff @(posedge clk_core) begin
    release_vc <= ir_vc;
  end

  // The flit fields load with every valid input register; a flit that the
  // route unit drops or that finds no slot loads too, under a low rc_valid.
  rtr_gated_bank #(
    .WIDTH (VC_W + 1 + NUM_PORTS + SIDE_W + FLIT_W)
  ) u_rc_bank (
    .clk         (clk_core),
    .enable      (ir_valid),
    .test_enable (scan_en),
    .d           ({ir_vc, route_level, route_port, ir_side, ir_flit}),
    .q           ({rc_vc, rc_level, rc_port, rc_side, rc_flit})
  );

  // ==========================================================================
  // Buffer, prefetch, requests and traversal
  // ==========================================================================

  logic [1:0] st_queue;
  logic       st_level;

  rtr_queue #(
    .QUEUES         (NUM_VC),
    .SLOTS          (VC_SLOTS),
    .DEPTH          (PREFETCH_DEPTH)
  ) u_queue (
    .clk_core   (clk_core),
    .core_reset (core_reset),
    .scan_en    (scan_en),
    .push_valid (rc_valid),
    .push_queue (rc_vc),
    .push_flit  (rc_flit),
    .push_side  (rc_side),
    .push_port  (rc_port),
    .push_level (rc_level),
    .req_valid  (req_valid),
    .req_port   (req_port),
    .req_level  (req_level),
    .gnt_valid  (gnt_valid),
    .gnt_queue  (gnt_vc),
    .st_valid   (st_valid),
    .st_queue   (st_queue),
    .st_level   (st_level),
    .st_flit    (st_flit),
    .st_side    (st_side)
  );

  // The class is kept, the level is the one routed for the next hop
  logic level_unused;

  assign st_vc        = {st_queue[1], st_level};
  assign level_unused = st_queue[0];

  // ==========================================================================
  // Link output
  // ==========================================================================

  logic drop_output;

  rtr_link_output u_output (
    .clk_core     (clk_core),
    .core_reset   (core_reset),
    .link_up      (link_up),
    .link_up_next (link_up_next),
    .scan_en      (scan_en),
    .xb_valid     (xb_valid),
    .xb_vc        (xb_vc),
    .xb_flit      (xb_flit),
    .xb_side      (xb_side),
    .out_valid    (out_valid),
    .out_vc       (out_vc),
    .out_flit     (out_flit),
    .out_side     (out_side),
    .out_credit   (out_credit),
    .cred_count   (cred_count),
    .drop         (drop_output)
  );

  // ==========================================================================
  // Counter events
  // ==========================================================================

  assign cnt_in  = ir_valid;
  assign cnt_out = out_valid;

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      cnt_drop <= 2'd0;
    end else begin
      cnt_drop <= {drop_input & drop_output, drop_input ^ drop_output};
    end
  end

  // ==========================================================================
  // Scan
  // ==========================================================================

  // The chains are stitched after placement; until then the outputs are tied.
  logic scan_unused;

  assign scan_unused = ^scan_in;
  assign scan_out    = '0;

endmodule
