// ============================================================================
// felis_rtr.sv
// Felis-RTR top level: allocator, crossbar, local port, registers
// ============================================================================

module felis_rtr
  import rtr_pkg::*;
#(
  parameter int PREFETCH_DEPTH = 2
) (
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
  input  logic [20:0]   scan_in,
  output logic [20:0]   scan_out
);

endmodule
