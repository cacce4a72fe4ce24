// ============================================================================
// rtr_route_config.sv
// Registered configuration and derived route constants
// ============================================================================

module rtr_route_config
  import rtr_pkg::*;
(
  input  logic        clk_core,

  // Configuration shadow
  input  logic [3:0]  cfg_x,
  input  logic [3:0]  cfg_y,
  input  logic [3:0]  cfg_nx_m1,
  input  logic [3:0]  cfg_ny_m1,
  input  logic [3:0]  cfg_twist,
  input  logic [3:0]  cfg_dlx,
  input  logic [3:0]  cfg_dly,

  // Registered copy, one edge behind the shadow
  output logic [3:0]  x,
  output logic [3:0]  y,
  output logic [3:0]  nx_m1,
  output logic [3:0]  ny_m1,
  output logic [3:0]  row_plus,
  output logic [3:0]  row_minus,
  output logic [3:0]  dateline
);

  // ==========================================================================
  // Wrap rows and dateline links
  // ==========================================================================

  logic [4:0] ny;
  logic [4:0] shifted_up;
  logic [4:0] shifted_down;
  logic [3:0] next_row_plus;
  logic [3:0] next_row_minus;
  logic [3:0] next_dateline;

  assign ny           = {1'b0, cfg_ny_m1} + 5'd1;
  assign shifted_up   = {1'b0, cfg_y} + {1'b0, cfg_twist};
  assign shifted_down = {1'b0, cfg_y} - {1'b0, cfg_twist};

  // Row (y + T) mod NY and (y - T) mod NY; T is below NY
  assign next_row_plus  = (shifted_up >= ny) ? 4'(shifted_up - ny) : shifted_up[3:0];
  assign next_row_minus = shifted_down[4] ? 4'(shifted_down + ny) : shifted_down[3:0];

  // The -X dateline link leaves column (DX + 1) mod NX, the +X one column DX
  assign next_dateline[P_XP] = (cfg_x == cfg_dlx);
  assign next_dateline[P_XM] = (cfg_dlx == cfg_nx_m1) ? (cfg_x == 4'd0) : (cfg_x == 4'(cfg_dlx + 4'd1));
  assign next_dateline[P_YP] = (cfg_y == cfg_dly);
  assign next_dateline[P_YM] = (cfg_dly == cfg_ny_m1) ? (cfg_y == 4'd0) : (cfg_y == 4'(cfg_dly + 4'd1));

  // ==========================================================================
  // Registers
  // ==========================================================================

  // All fields load at one edge, so a flit never sees a mix of two copies.
  always_ff @(posedge clk_core) begin
    x         <= cfg_x;
    y         <= cfg_y;
    nx_m1     <= cfg_nx_m1;
    ny_m1     <= cfg_ny_m1;
    row_plus  <= next_row_plus;
    row_minus <= next_row_minus;
    dateline  <= next_dateline;
  end

endmodule
