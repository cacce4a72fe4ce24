// ============================================================================
// rtr_route.sv
// Output port and dateline level of one flit
// ============================================================================

module rtr_route
  import rtr_pkg::*;
(
  // Arrival
  input  logic [2:0]  in_port,
  input  logic        in_level,
  input  logic [SIDE_W-1:0]  side,

  // Registered configuration
  input  logic [3:0]  x,
  input  logic [3:0]  y,
  input  logic [3:0]  nx_m1,
  input  logic [3:0]  ny_m1,
  input  logic [3:0]  row_plus,
  input  logic [3:0]  row_minus,
  input  logic [3:0]  dateline,

  // Decision
  output logic [NUM_PORTS-1:0] out_port,
  output logic        out_level,
  output logic        drop
);

  // Shorter distance between two rows of a ring of the given size
  function automatic logic [3:0] ring_distance(input logic [3:0] a, input logic [3:0] b, input logic [4:0] size);
    logic [3:0] span;
    span = (a >= b) ? 4'(a - b) : 4'(b - a);
    return ({span, 1'b0} <= size) ? span : 4'(size - {1'b0, span});
  endfunction

  // ==========================================================================
  // Destination
  // ==========================================================================

  logic [3:0] dest_x;
  logic [3:0] dest_y;
  logic [4:0] nx;
  logic [4:0] ny;
  logic       out_of_range;

  assign dest_x       = side[3:0];
  assign dest_y       = side[7:4];
  assign nx           = {1'b0, nx_m1} + 5'd1;
  assign ny           = {1'b0, ny_m1} + 5'd1;
  assign out_of_range = (dest_x > nx_m1) | (dest_y > ny_m1);

  // ==========================================================================
  // X direction
  // ==========================================================================

  // Exactly one X path wraps: +X when the destination column is below this
  // one, -X when it is above. The cost difference (plus minus minus) is then
  // 2 * (dx - x) -/+ NX plus the difference of the Y distances, computed for
  // both cases side by side to keep the path short.
  logic             x_ahead;
  logic             x_differs;
  logic [3:0]       distance_here;
  logic [3:0]       distance_plus;
  logic [3:0]       distance_minus;
  logic signed [7:0] double_offset;
  logic signed [7:0] cost_ahead;
  logic signed [7:0] cost_behind;
  logic             take_plus_x;

  assign x_ahead        = dest_x > x;
  assign x_differs      = dest_x != x;
  assign distance_here  = ring_distance(y, dest_y, ny);
  assign distance_plus  = ring_distance(row_plus, dest_y, ny);
  assign distance_minus = ring_distance(row_minus, dest_y, ny);
  assign double_offset  = signed'({3'd0, dest_x, 1'b0}) - signed'({3'd0, x, 1'b0});

  assign cost_ahead  = double_offset - signed'({3'd0, nx}) + signed'({4'd0, distance_here}) - signed'({4'd0, distance_minus});
  assign cost_behind = double_offset + signed'({3'd0, nx}) + signed'({4'd0, distance_plus}) - signed'({4'd0, distance_here});
  assign take_plus_x = x_ahead ? (cost_ahead <= 0) : (cost_behind <= 0);

  // ==========================================================================
  // Y direction
  // ==========================================================================

  logic       y_ahead;
  logic       y_differs;
  logic [4:0] double_up;
  logic [4:0] double_down;
  logic       take_plus_y;

  assign y_ahead     = dest_y > y;
  assign y_differs   = dest_y != y;
  assign double_up   = {4'(dest_y - y), 1'b0};
  assign double_down = {4'(y - dest_y), 1'b0};
  assign take_plus_y = y_ahead ? (double_up <= ny) : (double_down >= ny);

  // ==========================================================================
  // Output port
  // ==========================================================================

  logic x_move;
  logic y_move;

  assign x_move = x_differs;
  assign y_move = !x_differs & y_differs;

  always_comb begin
    out_port        = '0;
    out_port[P_XP]  = x_move & take_plus_x;
    out_port[P_XM]  = x_move & !take_plus_x;
    out_port[P_YP]  = y_move & take_plus_y;
    out_port[P_YM]  = y_move & !take_plus_y;
    out_port[P_LOC] = !x_differs & !y_differs;
  end

  // A local input may return to the local output
  logic [NUM_PORTS-1:0] arrival;
  logic       turn_back;

  always_comb begin
    arrival          = '0;
    arrival[in_port] = 1'b1;
    arrival[P_LOC]   = 1'b0;
  end

  assign turn_back = |(arrival & out_port);
  assign drop      = out_of_range | turn_back;

  // ==========================================================================
  // Dateline level
  // ==========================================================================

  logic from_x;
  logic from_y;
  logic level_x;
  logic level_y;

  assign from_x    = (in_port == 3'(P_XM)) | (in_port == 3'(P_XP));
  assign from_y    = (in_port == 3'(P_YM)) | (in_port == 3'(P_YP));
  assign level_x   = (from_x & in_level)
                   | (out_port[P_XP] & dateline[P_XP])
                   | (out_port[P_XM] & dateline[P_XM]);
  assign level_y   = (from_y & in_level)
                   | (out_port[P_YP] & dateline[P_YP])
                   | (out_port[P_YM] & dateline[P_YM]);
  assign out_level = ((out_port[P_XP] | out_port[P_XM]) & level_x)
                   | ((out_port[P_YP] | out_port[P_YM]) & level_y);

endmodule
