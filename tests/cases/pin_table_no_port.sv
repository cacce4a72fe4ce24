// ============================================================================
// pin_table_no_port.sv
// Partition ports without cfg_dly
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

endmodule
