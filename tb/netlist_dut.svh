// ============================================================================
// netlist_dut.svh
// Routed netlist of either level, with its port signals
// ============================================================================

// NETLIST_TOP selects felis_rtr, else rtr_port. Every port is a signal of
// the same name, so the level is connected by name.

`ifdef NETLIST_TOP

  localparam int    SCAN_CHAINS = 21;
  localparam string LEVEL       = "felis_rtr";

  logic         clk_core;
  logic         clk_fabric;
  logic         rst_core_n;

`define NETLIST_LINK(link) \
  logic         link``_in_valid; \
  logic [1:0]   link``_in_vc; \
  logic [255:0] link``_in_flit; \
  logic [7:0]   link``_in_side; \
  wire  [3:0]   link``_in_credit; \
  wire          link``_in_up; \
  wire          link``_out_valid; \
  wire  [1:0]   link``_out_vc; \
  wire  [255:0] link``_out_flit; \
  wire  [7:0]   link``_out_side; \
  logic [3:0]   link``_out_credit; \
  logic         link``_out_up;

  `NETLIST_LINK(xm)
  `NETLIST_LINK(xp)
  `NETLIST_LINK(ym)
  `NETLIST_LINK(yp)

  logic         loc_in_valid;
  logic         loc_in_class;
  logic [255:0] loc_in_flit;
  logic [7:0]   loc_in_side;
  wire  [1:0]   loc_in_ready;
  wire          loc_out_valid;
  wire          loc_out_class;
  wire  [255:0] loc_out_flit;
  wire  [7:0]   loc_out_side;
  logic [1:0]   loc_out_ready;

  logic         ahb_hresetn;
  logic         ahb_hsel;
  logic [11:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [2:0]   ahb_hburst;
  logic [3:0]   ahb_hprot;
  logic         ahb_hmastlock;
  logic         ahb_hready;
  logic [31:0]  ahb_hwdata;
  wire  [31:0]  ahb_hrdata;
  wire          ahb_hreadyout;
  wire          ahb_hresp;

  logic         scan_en;
  logic [20:0]  scan_in;
  wire  [20:0]  scan_out;

  felis_rtr dut (.*);

  // Inputs at rest: valids low, no credit, peers down, bus idle. data is
  // the value of every field that a valid or a select qualifies.
  task automatic rest_inputs(input logic data);
`define NETLIST_LINK_REST(link) \
    link``_in_valid  = 1'b0; \
    link``_in_vc     = {2{data}}; \
    link``_in_flit   = {256{data}}; \
    link``_in_side   = {8{data}}; \
    link``_out_credit = 4'd0; \
    link``_out_up    = 1'b0;
    `NETLIST_LINK_REST(xm)
    `NETLIST_LINK_REST(xp)
    `NETLIST_LINK_REST(ym)
    `NETLIST_LINK_REST(yp)
    loc_in_valid  = 1'b0;
    loc_in_class  = data;
    loc_in_flit   = {256{data}};
    loc_in_side   = {8{data}};
    loc_out_ready = 2'b00;
    ahb_hsel      = 1'b0;
    ahb_haddr     = {12{data}};
    ahb_htrans    = 2'b00;
    ahb_hwrite    = data;
    ahb_hsize     = {3{data}};
    ahb_hburst    = {3{data}};
    ahb_hprot     = {4{data}};
    ahb_hmastlock = 1'b0;
    ahb_hready    = 1'b1;
    ahb_hwdata    = {32{data}};
    scan_en       = 1'b0;
    scan_in       = '0;
  endtask

  // Resets by level: 1 holds every reset of the level asserted
  task automatic hold_resets(input bit asserted);
    rst_core_n  = !asserted;
    ahb_hresetn = !asserted;
  endtask

`else

  localparam int    SCAN_CHAINS = 4;
  localparam string LEVEL       = "rtr_port";

  logic         clk_core;
  logic         clk_fabric;
  logic         core_reset;
  logic         core_open;
  logic [1:0]   port_index;
  logic [3:0]   cfg_x;
  logic [3:0]   cfg_y;
  logic [3:0]   cfg_nx_m1;
  logic [3:0]   cfg_ny_m1;
  logic [3:0]   cfg_twist;
  logic [3:0]   cfg_dlx;
  logic [3:0]   cfg_dly;

  logic         in_valid;
  logic [1:0]   in_vc;
  logic [255:0] in_flit;
  logic [7:0]   in_side;
  wire  [3:0]   in_credit;
  wire          in_up;
  wire          out_valid;
  wire  [1:0]   out_vc;
  wire  [255:0] out_flit;
  wire  [7:0]   out_side;
  logic [3:0]   out_credit;
  logic         out_up;

  wire  [7:0]   req_valid;
  wire  [39:0]  req_port;
  wire  [7:0]   req_level;
  logic         gnt_valid;
  logic [1:0]   gnt_vc;

  wire          st_valid;
  wire  [1:0]   st_vc;
  wire  [255:0] st_flit;
  wire  [7:0]   st_side;

  logic         xb_valid;
  logic [1:0]   xb_vc;
  logic [255:0] xb_flit;
  logic [7:0]   xb_side;

  wire  [19:0]  cred_count;
  wire          cnt_in;
  wire          cnt_out;
  wire  [1:0]   cnt_drop;

  logic         scan_en;
  logic [3:0]   scan_in;
  wire  [3:0]   scan_out;

  // clk_fabric has no pin here; the bench drives it for both levels alike
  rtr_port dut (
    .clk_core   (clk_core),
    .core_reset (core_reset),
    .core_open  (core_open),
    .port_index (port_index),
    .cfg_x      (cfg_x),
    .cfg_y      (cfg_y),
    .cfg_nx_m1  (cfg_nx_m1),
    .cfg_ny_m1  (cfg_ny_m1),
    .cfg_twist  (cfg_twist),
    .cfg_dlx    (cfg_dlx),
    .cfg_dly    (cfg_dly),
    .in_valid   (in_valid),
    .in_vc      (in_vc),
    .in_flit    (in_flit),
    .in_side    (in_side),
    .in_credit  (in_credit),
    .in_up      (in_up),
    .out_valid  (out_valid),
    .out_vc     (out_vc),
    .out_flit   (out_flit),
    .out_side   (out_side),
    .out_credit (out_credit),
    .out_up     (out_up),
    .req_valid  (req_valid),
    .req_port   (req_port),
    .req_level  (req_level),
    .gnt_valid  (gnt_valid),
    .gnt_vc     (gnt_vc),
    .st_valid   (st_valid),
    .st_vc      (st_vc),
    .st_flit    (st_flit),
    .st_side    (st_side),
    .xb_valid   (xb_valid),
    .xb_vc      (xb_vc),
    .xb_flit    (xb_flit),
    .xb_side    (xb_side),
    .cred_count (cred_count),
    .cnt_in     (cnt_in),
    .cnt_out    (cnt_out),
    .cnt_drop   (cnt_drop),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // The configuration shadow holds CONFIG after a reset of both domains,
  // which is 0, and the placement is the -X link.
  task automatic rest_inputs(input logic data);
    core_open  = 1'b0;
    port_index = 2'd0;
    cfg_x      = 4'd0;
    cfg_y      = 4'd0;
    cfg_nx_m1  = 4'd0;
    cfg_ny_m1  = 4'd0;
    cfg_twist  = 4'd0;
    cfg_dlx    = 4'd0;
    cfg_dly    = 4'd0;
    in_valid   = 1'b0;
    in_vc      = {2{data}};
    in_flit    = {256{data}};
    in_side    = {8{data}};
    out_credit = 4'd0;
    out_up     = 1'b0;
    gnt_valid  = 1'b0;
    gnt_vc     = {2{data}};
    xb_valid   = 1'b0;
    xb_vc      = {2{data}};
    xb_flit    = {256{data}};
    xb_side    = {8{data}};
    scan_en    = 1'b0;
    scan_in    = '0;
  endtask

  task automatic hold_resets(input bit asserted);
    core_reset = asserted;
  endtask

`endif
