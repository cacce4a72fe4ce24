// ============================================================================
// rtr_link_input.sv
// Link input register, up bits and credit return
// ============================================================================

module rtr_link_input
  import rtr_pkg::*;
(
  input  logic                clk_core,
  input  logic                core_reset,
  input  logic                core_open,
  input  logic                scan_en,

  // Link, receive side
  input  logic                in_valid,
  input  logic [1:0]          in_vc,
  input  logic [FLIT_W-1:0]        in_flit,
  input  logic [SIDE_W-1:0]          in_side,
  output logic [3:0]          in_credit,
  output logic                in_up,

  // Peer up bit, from the send side
  input  logic                out_up,
  output logic                link_up,
  output logic                link_up_next,

  // Input register
  output logic                ir_valid,
  output logic [1:0]          ir_vc,
  output logic [FLIT_W-1:0]        ir_flit,
  output logic [SIDE_W-1:0]          ir_side,

  // Slot state: a flit in the input register without a free slot is dropped
  output logic                ir_overflow,

  // Slots freed by a route drop (one edge after the input register) and by a pop
  input  logic                release_valid,
  input  logic [1:0]          release_vc,
  input  logic                pop_valid,
  input  logic [1:0]          pop_vc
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

  // ==========================================================================
  // Up bits and acceptance window
  // ==========================================================================

  // A flit sampled at edge e is taken when in_up was high in the cycle that
  // ended at edge e-2, so the bit is delayed twice before it gates the valid.
  logic peer_up;
  logic up_delay1;
  logic up_delay2;

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      in_up     <= 1'b0;
      peer_up   <= 1'b0;
      up_delay1 <= 1'b0;
      up_delay2 <= 1'b0;
    end else begin
      in_up     <= core_open;
      peer_up   <= out_up;
      up_delay1 <= in_up;
      up_delay2 <= up_delay1;
    end
  end

  assign link_up      = in_up & peer_up;
  assign link_up_next = core_open & out_up;

  // ==========================================================================
  // Input register
  // ==========================================================================

  // The flit fields load only with a flit that is taken
  logic ir_load;

  assign ir_load = in_valid & up_delay2;

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      ir_valid <= 1'b0;
    end else begin
      ir_valid <= ir_load;
    end
  end

  rtr_gated_bank #(
    .WIDTH (VC_W + SIDE_W + FLIT_W)
  ) u_ir_bank (
    .clk         (clk_core),
    .enable      (ir_load),
    .test_enable (scan_en),
    .d           ({in_vc, in_side, in_flit}),
    .q           ({ir_vc, ir_side, ir_flit})
  );

  // ==========================================================================
  // Free slots and credit return
  // ==========================================================================

  // free counts the slots of a VC not held by a flit past the input register.
  // owed counts the credits still to return; it follows free while the link
  // is down, so that a link coming up returns one credit per free slot. It is
  // also kept at or below free, which changes nothing for a sender that obeys
  // the credits and stops one that does not from being given extra slots.
  logic [3:0] room;

  // A credit is driven in the cycle after give, so it also needs the link to
  // be up in that cycle; in_up and peer_up load core_open and out_up next.
  // out_up comes from the neighbour late in the cycle, so owed is computed
  // for both outcomes of give from registered state and out_up selects.

  for (genvar v = 0; v < NUM_VC; v++) begin : g_vc
    logic [4:0] free;
    logic [4:0] owed;
    logic       take;
    logic       freed_pop;
    logic       freed_drop;
    logic       give_ready;
    logic       give;
    logic [4:0] free_next;
    logic [4:0] owed_kept;
    logic [4:0] owed_given;
    logic [4:0] owed_if_kept;
    logic [4:0] owed_if_given;

    assign room[v]    = free != 5'd0;
    assign take       = ir_valid & (ir_vc == 2'(v)) & room[v];
    assign freed_pop  = pop_valid & (pop_vc == 2'(v));
    assign freed_drop = release_valid & (release_vc == 2'(v));
    assign give_ready = link_up & core_open & (owed != 5'd0);
    assign give       = give_ready & out_up;
    assign free_next  = free - {4'd0, take} + {4'd0, freed_pop} + {4'd0, freed_drop};

    // Owed after this edge without and with a credit given
    assign owed_kept     = owed + {4'd0, freed_pop} + {4'd0, freed_drop};
    assign owed_given    = owed - 5'd1 + {4'd0, freed_pop} + {4'd0, freed_drop};
    assign owed_if_kept  = (link_up & (owed_kept <= free_next)) ? owed_kept : free_next;
    assign owed_if_given = (link_up & (owed_given <= free_next)) ? owed_given : free_next;

    always_ff @(posedge clk_core) begin
      if (core_reset) begin
        free         <= 5'(VC_SLOTS);
        owed         <= 5'd0;
        in_credit[v] <= 1'b0;
      end else begin
        free         <= free_next;
        in_credit[v] <= give;
        owed         <= give ? owed_if_given : owed_if_kept;
      end
    end

    a_free_bound: assert property (@(posedge clk_core) disable iff (!checks_on || core_reset !== 1'b0)
      free <= 5'(VC_SLOTS));
  end

  assign ir_overflow = ir_valid & !room[ir_vc];

endmodule
