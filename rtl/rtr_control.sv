// ============================================================================
// rtr_control.sv
// Resets, registers, configuration shadow and counters
// ============================================================================

module rtr_control
  import rtr_pkg::NUM_PORTS;
  import rtr_pkg::cfg_t;
(
  // Clocks and core reset
  input  logic          clk_core,
  input  logic          clk_fabric,
  input  logic          rst_core_n,
  input  logic          scan_en,

  // AHB-Lite slave on clk_fabric
  input  logic          ahb_hresetn,
  input  logic          ahb_hsel,
  input  logic [11:0]   ahb_haddr,
  input  logic [1:0]    ahb_htrans,
  input  logic          ahb_hwrite,
  input  logic [2:0]    ahb_hsize,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [2:0]    ahb_hburst,
  input  logic [3:0]    ahb_hprot,
  input  logic          ahb_hmastlock,
  // verilator lint_on UNUSEDSIGNAL
  input  logic          ahb_hready,
  input  logic [31:0]   ahb_hwdata,
  output logic [31:0]   ahb_hrdata,
  output logic          ahb_hreadyout,
  output logic          ahb_hresp,

  // Core reset sequence and port enable
  output logic          core_reset,
  output logic          core_open,

  // Configuration shadow
  output logic [3:0]    cfg_x,
  output logic [3:0]    cfg_y,
  output logic [3:0]    cfg_nx_m1,
  output logic [3:0]    cfg_ny_m1,
  output logic [3:0]    cfg_twist,
  output logic [3:0]    cfg_dlx,
  output logic [3:0]    cfg_dly,

  // Counter events
  input  logic [4:0]    ev_in,
  input  logic [4:0]    ev_out,
  input  logic [8:0]    ev_drop,

  // Both up bits of each link at the pins, -X, +X, -Y, +Y
  input  logic [3:0]    link_pins_up
);

  localparam int NUM_COUNTERS = 2 * NUM_PORTS + 1;

  cfg_t                          shadow;
  cfg_t                          holding;
  logic                          copy_request;
  logic                          copy_ack;
  logic                          copy_wanted;
  logic                          snapshot_request;
  logic                          snapshot_ack;
  logic [NUM_COUNTERS-1:0][31:0] snapshot;
  logic [3:0]                    link_up;

  // Core reset sequence
  rtr_reset_ctrl u_reset (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .enable     (shadow.enable),
    .core_reset (core_reset),
    .core_open  (core_open)
  );

  // Register block, fabric domain
  rtr_regs #(
    .NUM_COUNTERS (NUM_COUNTERS)
  ) u_regs (
    .clk_fabric       (clk_fabric),
    .scan_en          (scan_en),
    .ahb_hresetn      (ahb_hresetn),
    .ahb_hsel         (ahb_hsel),
    .ahb_haddr        (ahb_haddr),
    .ahb_htrans       (ahb_htrans),
    .ahb_hwrite       (ahb_hwrite),
    .ahb_hsize        (ahb_hsize),
    .ahb_hready       (ahb_hready),
    .ahb_hwdata       (ahb_hwdata),
    .ahb_hrdata       (ahb_hrdata),
    .ahb_hreadyout    (ahb_hreadyout),
    .ahb_hresp        (ahb_hresp),
    .copy_request     (copy_request),
    .holding          (holding),
    .copy_ack         (copy_ack),
    .copy_wanted      (copy_wanted),
    .snapshot_request (snapshot_request),
    .snapshot_ack     (snapshot_ack),
    .snapshot         (snapshot),
    .core_reset       (core_reset),
    .link_up          (link_up)
  );

  // Link state, core domain
  always_ff @(posedge clk_core) begin
    if (core_reset)
      link_up <= '0;
    else
      link_up <= link_pins_up;
  end

  // Configuration shadow, core domain
  rtr_config_shadow u_shadow (
    .clk_core     (clk_core),
    .core_reset   (core_reset),
    .copy_request (copy_request),
    .holding      (holding),
    .copy_ack     (copy_ack),
    .copy_wanted  (copy_wanted),
    .shadow       (shadow)
  );

  // Counters, core domain
  rtr_counters #(
    .NUM_COUNTERS (NUM_COUNTERS)
  ) u_counters (
    .clk_core         (clk_core),
    .core_reset       (core_reset),
    .scan_en          (scan_en),
    .ev_in            (ev_in),
    .ev_out           (ev_out),
    .ev_drop          (ev_drop),
    .snapshot_request (snapshot_request),
    .snapshot_ack     (snapshot_ack),
    .snapshot         (snapshot)
  );

  // Shadow fields
  assign cfg_x     = shadow.x;
  assign cfg_y     = shadow.y;
  assign cfg_nx_m1 = shadow.nx_m1;
  assign cfg_ny_m1 = shadow.ny_m1;
  assign cfg_twist = shadow.twist;
  assign cfg_dlx   = shadow.dlx;
  assign cfg_dly   = shadow.dly;

endmodule
