// ============================================================================
// felis_rtr.sv
// Felis-RTR top level: allocator, crossbar, local port, registers
// ============================================================================

module felis_rtr
  import rtr_pkg::*;
(
  // Clocks and core reset
  input  logic          clk_core,
  input  logic          clk_fabric,
  input  logic          rst_core_n,

  // -X link
  input  logic          xm_in_valid,
  input  logic [1:0]    xm_in_vc,
  input  logic [255:0]  xm_in_flit,
  input  logic [7:0]    xm_in_side,
  output logic [3:0]    xm_in_credit,
  output logic          xm_in_up,
  output logic          xm_out_valid,
  output logic [1:0]    xm_out_vc,
  output logic [255:0]  xm_out_flit,
  output logic [7:0]    xm_out_side,
  input  logic [3:0]    xm_out_credit,
  input  logic          xm_out_up,

  // +X link
  input  logic          xp_in_valid,
  input  logic [1:0]    xp_in_vc,
  input  logic [255:0]  xp_in_flit,
  input  logic [7:0]    xp_in_side,
  output logic [3:0]    xp_in_credit,
  output logic          xp_in_up,
  output logic          xp_out_valid,
  output logic [1:0]    xp_out_vc,
  output logic [255:0]  xp_out_flit,
  output logic [7:0]    xp_out_side,
  input  logic [3:0]    xp_out_credit,
  input  logic          xp_out_up,

  // -Y link
  input  logic          ym_in_valid,
  input  logic [1:0]    ym_in_vc,
  input  logic [255:0]  ym_in_flit,
  input  logic [7:0]    ym_in_side,
  output logic [3:0]    ym_in_credit,
  output logic          ym_in_up,
  output logic          ym_out_valid,
  output logic [1:0]    ym_out_vc,
  output logic [255:0]  ym_out_flit,
  output logic [7:0]    ym_out_side,
  input  logic [3:0]    ym_out_credit,
  input  logic          ym_out_up,

  // +Y link
  input  logic          yp_in_valid,
  input  logic [1:0]    yp_in_vc,
  input  logic [255:0]  yp_in_flit,
  input  logic [7:0]    yp_in_side,
  output logic [3:0]    yp_in_credit,
  output logic          yp_in_up,
  output logic          yp_out_valid,
  output logic [1:0]    yp_out_vc,
  output logic [255:0]  yp_out_flit,
  output logic [7:0]    yp_out_side,
  input  logic [3:0]    yp_out_credit,
  input  logic          yp_out_up,

  // Local port
  input  logic          loc_in_valid,
  input  logic          loc_in_class,
  input  logic [255:0]  loc_in_flit,
  input  logic [7:0]    loc_in_side,
  output logic [1:0]    loc_in_ready,
  output logic          loc_out_valid,
  output logic          loc_out_class,
  output logic [255:0]  loc_out_flit,
  output logic [7:0]    loc_out_side,
  input  logic [1:0]    loc_out_ready,

  // AHB-Lite slave on clk_fabric
  input  logic          ahb_hresetn,
  input  logic          ahb_hsel,
  input  logic [11:0]   ahb_haddr,
  input  logic [1:0]    ahb_htrans,
  input  logic          ahb_hwrite,
  input  logic [2:0]    ahb_hsize,
  input  logic [2:0]    ahb_hburst,
  input  logic [3:0]    ahb_hprot,
  input  logic          ahb_hmastlock,
  input  logic          ahb_hready,
  input  logic [31:0]   ahb_hwdata,
  output logic [31:0]   ahb_hrdata,
  output logic          ahb_hreadyout,
  output logic          ahb_hresp,

  // Scan
  input  logic          scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [20:0]   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [20:0]   scan_out
);

  // ==========================================================================
  // Internal signals
  // ==========================================================================

  // Control and configuration shadow
  logic                  core_reset;
  logic                  core_open;
  logic [3:0]            cfg_x;
  logic [3:0]            cfg_y;
  logic [3:0]            cfg_nx_m1;
  logic [3:0]            cfg_ny_m1;
  logic [3:0]            cfg_twist;
  logic [3:0]            cfg_dlx;
  logic [3:0]            cfg_dly;

  // Partition requests, grants and credits, by port index
  logic [3:0][7:0]       port_req_valid;
  logic [3:0][7:0][4:0]  port_req_port;
  logic [3:0][7:0]       port_req_level;
  logic [3:0]            port_gnt_valid;
  logic [3:0][1:0]       port_gnt_vc;
  logic [3:0][3:0][4:0]  port_cred_count;

  // Injection requests and grant
  logic [3:0]            inj_req_valid;
  logic [3:0][4:0]       inj_req_port;
  logic [3:0]            inj_req_level;
  logic                  inj_gnt_valid;
  logic                  inj_gnt_class;

  // Switch traversal registers into the crossbar, by input port index
  logic [4:0]            st_valid;
  logic [4:0][1:0]       st_vc;
  logic [4:0][255:0]     st_flit;
  logic [4:0][7:0]       st_side;

  // Crossbar select and outputs, by output port index
  logic [4:0][4:0]       xb_select;
  logic [4:0]            xb_valid;
  logic [4:0][1:0]       xb_vc;
  logic [4:0][255:0]     xb_flit;
  logic [4:0][7:0]       xb_side;

  // Ejection free slots by class
  logic [1:0][4:0]       loc_free_count;

  // Counter events
  logic [3:0]            port_cnt_in;
  logic [3:0]            port_cnt_out;
  logic [3:0][1:0]       port_cnt_drop;
  logic                  inj_cnt_in;
  logic                  inj_cnt_drop;
  logic [4:0]            ev_in;
  logic [4:0]            ev_out;
  logic [8:0]            ev_drop;

  // Link state for STATUS
  logic [3:0]            link_pins_up;

  // ==========================================================================
  // Registers, reset and configuration
  // ==========================================================================

  rtr_control u_ctrl (
    .clk_core      (clk_core),
    .clk_fabric    (clk_fabric),
    .rst_core_n    (rst_core_n),
    .scan_en       (scan_en),
    .ahb_hresetn   (ahb_hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hmastlock (ahb_hmastlock),
    .ahb_hready    (ahb_hready),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .core_reset    (core_reset),
    .core_open     (core_open),
    .cfg_x         (cfg_x),
    .cfg_y         (cfg_y),
    .cfg_nx_m1     (cfg_nx_m1),
    .cfg_ny_m1     (cfg_ny_m1),
    .cfg_twist     (cfg_twist),
    .cfg_dlx       (cfg_dlx),
    .cfg_dly       (cfg_dly),
    .ev_in         (ev_in),
    .ev_out        (ev_out),
    .ev_drop       (ev_drop),
    .link_pins_up  (link_pins_up)
  );

  assign ev_in   = {inj_cnt_in, port_cnt_in};
  assign ev_out  = {loc_out_valid, port_cnt_out};
  assign ev_drop = {inj_cnt_drop, port_cnt_drop};

  assign link_pins_up = {yp_in_up & yp_out_up,
                         ym_in_up & ym_out_up,
                         xp_in_up & xp_out_up,
                         xm_in_up & xm_out_up};

  // ==========================================================================
  // Network ports
  // ==========================================================================

  rtr_port u_port_xm (
    .clk_core   (clk_core),
    .core_reset (core_reset),
    .core_open  (core_open),
    .port_index (2'(P_XM)),
    .cfg_x      (cfg_x),
    .cfg_y      (cfg_y),
    .cfg_nx_m1  (cfg_nx_m1),
    .cfg_ny_m1  (cfg_ny_m1),
    .cfg_twist  (cfg_twist),
    .cfg_dlx    (cfg_dlx),
    .cfg_dly    (cfg_dly),
    .in_valid   (xm_in_valid),
    .in_vc      (xm_in_vc),
    .in_flit    (xm_in_flit),
    .in_side    (xm_in_side),
    .in_credit  (xm_in_credit),
    .in_up      (xm_in_up),
    .out_valid  (xm_out_valid),
    .out_vc     (xm_out_vc),
    .out_flit   (xm_out_flit),
    .out_side   (xm_out_side),
    .out_credit (xm_out_credit),
    .out_up     (xm_out_up),
    .req_valid  (port_req_valid[P_XM]),
    .req_port   (port_req_port[P_XM]),
    .req_level  (port_req_level[P_XM]),
    .gnt_valid  (port_gnt_valid[P_XM]),
    .gnt_vc     (port_gnt_vc[P_XM]),
    .st_valid   (st_valid[P_XM]),
    .st_vc      (st_vc[P_XM]),
    .st_flit    (st_flit[P_XM]),
    .st_side    (st_side[P_XM]),
    .xb_valid   (xb_valid[P_XM]),
    .xb_vc      (xb_vc[P_XM]),
    .xb_flit    (xb_flit[P_XM]),
    .xb_side    (xb_side[P_XM]),
    .cred_count (port_cred_count[P_XM]),
    .cnt_in     (port_cnt_in[P_XM]),
    .cnt_out    (port_cnt_out[P_XM]),
    .cnt_drop   (port_cnt_drop[P_XM]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[3:0]),
    .scan_out   (scan_out[3:0])
  );

  rtr_port u_port_xp (
    .clk_core   (clk_core),
    .core_reset (core_reset),
    .core_open  (core_open),
    .port_index (2'(P_XP)),
    .cfg_x      (cfg_x),
    .cfg_y      (cfg_y),
    .cfg_nx_m1  (cfg_nx_m1),
    .cfg_ny_m1  (cfg_ny_m1),
    .cfg_twist  (cfg_twist),
    .cfg_dlx    (cfg_dlx),
    .cfg_dly    (cfg_dly),
    .in_valid   (xp_in_valid),
    .in_vc      (xp_in_vc),
    .in_flit    (xp_in_flit),
    .in_side    (xp_in_side),
    .in_credit  (xp_in_credit),
    .in_up      (xp_in_up),
    .out_valid  (xp_out_valid),
    .out_vc     (xp_out_vc),
    .out_flit   (xp_out_flit),
    .out_side   (xp_out_side),
    .out_credit (xp_out_credit),
    .out_up     (xp_out_up),
    .req_valid  (port_req_valid[P_XP]),
    .req_port   (port_req_port[P_XP]),
    .req_level  (port_req_level[P_XP]),
    .gnt_valid  (port_gnt_valid[P_XP]),
    .gnt_vc     (port_gnt_vc[P_XP]),
    .st_valid   (st_valid[P_XP]),
    .st_vc      (st_vc[P_XP]),
    .st_flit    (st_flit[P_XP]),
    .st_side    (st_side[P_XP]),
    .xb_valid   (xb_valid[P_XP]),
    .xb_vc      (xb_vc[P_XP]),
    .xb_flit    (xb_flit[P_XP]),
    .xb_side    (xb_side[P_XP]),
    .cred_count (port_cred_count[P_XP]),
    .cnt_in     (port_cnt_in[P_XP]),
    .cnt_out    (port_cnt_out[P_XP]),
    .cnt_drop   (port_cnt_drop[P_XP]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[11:8]),
    .scan_out   (scan_out[11:8])
  );

  rtr_port u_port_ym (
    .clk_core   (clk_core),
    .core_reset (core_reset),
    .core_open  (core_open),
    .port_index (2'(P_YM)),
    .cfg_x      (cfg_x),
    .cfg_y      (cfg_y),
    .cfg_nx_m1  (cfg_nx_m1),
    .cfg_ny_m1  (cfg_ny_m1),
    .cfg_twist  (cfg_twist),
    .cfg_dlx    (cfg_dlx),
    .cfg_dly    (cfg_dly),
    .in_valid   (ym_in_valid),
    .in_vc      (ym_in_vc),
    .in_flit    (ym_in_flit),
    .in_side    (ym_in_side),
    .in_credit  (ym_in_credit),
    .in_up      (ym_in_up),
    .out_valid  (ym_out_valid),
    .out_vc     (ym_out_vc),
    .out_flit   (ym_out_flit),
    .out_side   (ym_out_side),
    .out_credit (ym_out_credit),
    .out_up     (ym_out_up),
    .req_valid  (port_req_valid[P_YM]),
    .req_port   (port_req_port[P_YM]),
    .req_level  (port_req_level[P_YM]),
    .gnt_valid  (port_gnt_valid[P_YM]),
    .gnt_vc     (port_gnt_vc[P_YM]),
    .st_valid   (st_valid[P_YM]),
    .st_vc      (st_vc[P_YM]),
    .st_flit    (st_flit[P_YM]),
    .st_side    (st_side[P_YM]),
    .xb_valid   (xb_valid[P_YM]),
    .xb_vc      (xb_vc[P_YM]),
    .xb_flit    (xb_flit[P_YM]),
    .xb_side    (xb_side[P_YM]),
    .cred_count (port_cred_count[P_YM]),
    .cnt_in     (port_cnt_in[P_YM]),
    .cnt_out    (port_cnt_out[P_YM]),
    .cnt_drop   (port_cnt_drop[P_YM]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[7:4]),
    .scan_out   (scan_out[7:4])
  );

  rtr_port u_port_yp (
    .clk_core   (clk_core),
    .core_reset (core_reset),
    .core_open  (core_open),
    .port_index (2'(P_YP)),
    .cfg_x      (cfg_x),
    .cfg_y      (cfg_y),
    .cfg_nx_m1  (cfg_nx_m1),
    .cfg_ny_m1  (cfg_ny_m1),
    .cfg_twist  (cfg_twist),
    .cfg_dlx    (cfg_dlx),
    .cfg_dly    (cfg_dly),
    .in_valid   (yp_in_valid),
    .in_vc      (yp_in_vc),
    .in_flit    (yp_in_flit),
    .in_side    (yp_in_side),
    .in_credit  (yp_in_credit),
    .in_up      (yp_in_up),
    .out_valid  (yp_out_valid),
    .out_vc     (yp_out_vc),
    .out_flit   (yp_out_flit),
    .out_side   (yp_out_side),
    .out_credit (yp_out_credit),
    .out_up     (yp_out_up),
    .req_valid  (port_req_valid[P_YP]),
    .req_port   (port_req_port[P_YP]),
    .req_level  (port_req_level[P_YP]),
    .gnt_valid  (port_gnt_valid[P_YP]),
    .gnt_vc     (port_gnt_vc[P_YP]),
    .st_valid   (st_valid[P_YP]),
    .st_vc      (st_vc[P_YP]),
    .st_flit    (st_flit[P_YP]),
    .st_side    (st_side[P_YP]),
    .xb_valid   (xb_valid[P_YP]),
    .xb_vc      (xb_vc[P_YP]),
    .xb_flit    (xb_flit[P_YP]),
    .xb_side    (xb_side[P_YP]),
    .cred_count (port_cred_count[P_YP]),
    .cnt_in     (port_cnt_in[P_YP]),
    .cnt_out    (port_cnt_out[P_YP]),
    .cnt_drop   (port_cnt_drop[P_YP]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[15:12]),
    .scan_out   (scan_out[15:12])
  );

  // Top chains are stitched after placement
  assign scan_out[20:16] = '0;

  // ==========================================================================
  // Injection path
  // ==========================================================================

  rtr_inject u_inject (
    .clk_core     (clk_core),
    .core_reset   (core_reset),
    .core_open    (core_open),
    .scan_en      (scan_en),
    .cfg_x        (cfg_x),
    .cfg_y        (cfg_y),
    .cfg_nx_m1    (cfg_nx_m1),
    .cfg_ny_m1    (cfg_ny_m1),
    .cfg_twist    (cfg_twist),
    .cfg_dlx      (cfg_dlx),
    .cfg_dly      (cfg_dly),
    .loc_in_valid (loc_in_valid),
    .loc_in_class (loc_in_class),
    .loc_in_flit  (loc_in_flit),
    .loc_in_side  (loc_in_side),
    .loc_in_ready (loc_in_ready),
    .req_valid    (inj_req_valid),
    .req_port     (inj_req_port),
    .req_level    (inj_req_level),
    .gnt_valid    (inj_gnt_valid),
    .gnt_class    (inj_gnt_class),
    .st_valid     (st_valid[P_LOC]),
    .st_vc        (st_vc[P_LOC]),
    .st_flit      (st_flit[P_LOC]),
    .st_side      (st_side[P_LOC]),
    .cnt_in       (inj_cnt_in),
    .cnt_drop     (inj_cnt_drop)
  );

  // ==========================================================================
  // Allocator and crossbar
  // ==========================================================================

  rtr_alloc u_alloc (
    .clk_core       (clk_core),
    .core_reset     (core_reset),
    .net_req_valid  (port_req_valid),
    .net_req_port   (port_req_port),
    .net_req_level  (port_req_level),
    .inj_req_valid  (inj_req_valid),
    .inj_req_port   (inj_req_port),
    .inj_req_level  (inj_req_level),
    .net_cred_count (port_cred_count),
    .loc_free_count (loc_free_count),
    .net_gnt_valid  (port_gnt_valid),
    .net_gnt_vc     (port_gnt_vc),
    .inj_gnt_valid  (inj_gnt_valid),
    .inj_gnt_class  (inj_gnt_class),
    .xb_select      (xb_select)
  );

  rtr_xbar u_xbar (
    .st_valid (st_valid),
    .st_vc    (st_vc),
    .st_flit  (st_flit),
    .st_side  (st_side),
    .select   (xb_select),
    .xb_valid (xb_valid),
    .xb_vc    (xb_vc),
    .xb_flit  (xb_flit),
    .xb_side  (xb_side)
  );

  // ==========================================================================
  // Ejection path
  // ==========================================================================

  // The local output keeps the class only, so the level bit of its VC is dropped
  rtr_eject u_eject (
    .clk_core       (clk_core),
    .core_reset     (core_reset),
    .scan_en        (scan_en),
    .xb_valid       (xb_valid[P_LOC]),
    .xb_class       (xb_vc[P_LOC][1]),
    .xb_flit        (xb_flit[P_LOC]),
    .xb_side        (xb_side[P_LOC]),
    .loc_out_valid  (loc_out_valid),
    .loc_out_class  (loc_out_class),
    .loc_out_flit   (loc_out_flit),
    .loc_out_side   (loc_out_side),
    .loc_out_ready  (loc_out_ready),
    .free_count     (loc_free_count)
  );

endmodule
