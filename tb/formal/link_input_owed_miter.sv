// ============================================================================
// link_input_owed_miter.sv
// Link input beside a credit mutant, slot-keeping environment
// ============================================================================

module link_input_owed_miter (
  input  logic         clk_core,
  input  logic         core_reset,
  input  logic         core_open,
  input  logic         in_valid,
  input  logic [1:0]   in_vc,
  input  logic [255:0] in_flit,
  input  logic [7:0]   in_side,
  input  logic         out_up,
  input  logic         release_valid,
  input  logic [1:0]   release_vc,
  input  logic         pop_valid,
  input  logic [1:0]   pop_vc
);

  logic [3:0]   credit_real,   credit_mutant;
  logic         up_real,       up_mutant;
  logic         link_real,     link_mutant;
  logic         valid_real,    valid_mutant;
  logic         overflow_real, overflow_mutant;
  logic [1:0]   vc_real,       vc_mutant;
  logic [255:0] flit_real,     flit_mutant;
  logic [7:0]   side_real,     side_mutant;

  // ==========================================================================
  // Design pair
  // ==========================================================================

  rtr_link_input u_real (
    .clk_core      (clk_core),
    .core_reset    (core_reset),
    .core_open     (core_open),
    .scan_en       (1'b0),
    .in_valid      (in_valid),
    .in_vc         (in_vc),
    .in_flit       (in_flit),
    .in_side       (in_side),
    .in_credit     (credit_real),
    .in_up         (up_real),
    .out_up        (out_up),
    .link_up       (link_real),
    .ir_valid      (valid_real),
    .ir_vc         (vc_real),
    .ir_flit       (flit_real),
    .ir_side       (side_real),
    .ir_overflow   (overflow_real),
    .release_valid (release_valid),
    .release_vc    (release_vc),
    .pop_valid     (pop_valid),
    .pop_vc        (pop_vc)
  );

  rtr_link_input_mutant u_mutant (
    .clk_core      (clk_core),
    .core_reset    (core_reset),
    .core_open     (core_open),
    .scan_en       (1'b0),
    .in_valid      (in_valid),
    .in_vc         (in_vc),
    .in_flit       (in_flit),
    .in_side       (in_side),
    .in_credit     (credit_mutant),
    .in_up         (up_mutant),
    .out_up        (out_up),
    .link_up       (link_mutant),
    .ir_valid      (valid_mutant),
    .ir_vc         (vc_mutant),
    .ir_flit       (flit_mutant),
    .ir_side       (side_mutant),
    .ir_overflow   (overflow_mutant),
    .release_valid (release_valid),
    .release_vc    (release_vc),
    .pop_valid     (pop_valid),
    .pop_vc        (pop_vc)
  );

  // ==========================================================================
  // Environment
  // ==========================================================================

  // Slots held per VC, taken at the input register and freed by a pop or a
  // route drop. The queue never frees a slot that it does not hold.
  logic       started = 1'b0;
  logic [4:0] held [4];

  always_ff @(posedge clk_core) begin
    started <= 1'b1;
    for (int v = 0; v < 4; v++) begin
      if (core_reset) begin
        held[v] <= 5'd0;
      end else begin
        held[v] <= held[v] + 5'(valid_real && vc_real == 2'(v) && !overflow_real)
                           - 5'(pop_valid && pop_vc == 2'(v))
                           - 5'(release_valid && release_vc == 2'(v));
      end
    end
  end

  always_comb begin
    if (!started) begin
      assume (core_reset);
    end
    for (int v = 0; v < 4; v++) begin
      assume (5'(pop_valid && pop_vc == 2'(v)) + 5'(release_valid && release_vc == 2'(v)) <= held[v]);
    end
  end

  // ==========================================================================
  // Outputs equal after the first reset
  // ==========================================================================

  // The flit fields sit behind a clock gate and keep each copy's own
  // power-up value until the first flit, so they are compared under the
  // valid. A change of their gate's enable shows in the valid one edge later.

  always_comb begin
    if (started) begin
      assert (credit_real   == credit_mutant);
      assert (up_real       == up_mutant);
      assert (link_real     == link_mutant);
      assert (valid_real    == valid_mutant);
      assert (overflow_real == overflow_mutant);
      assert (!valid_real || vc_real   == vc_mutant);
      assert (!valid_real || flit_real == flit_mutant);
      assert (!valid_real || side_real == side_mutant);
    end
  end

  // ==========================================================================
  // Invariants
  // ==========================================================================

  // These are proved with the outputs and keep the solver's search short.
  // The owed counts may differ only while the link is down, when no credit
  // is given.
  for (genvar v = 0; v < 4; v++) begin : g_invariant
    always_comb begin
      if (started) begin
        assert (u_real.g_vc[v].free == u_mutant.g_vc[v].free);
        assert (u_real.g_vc[v].free + held[v] == 5'd16);
        assert (u_real.g_vc[v].owed <= u_real.g_vc[v].free);
        assert (!link_real || u_real.g_vc[v].owed == u_mutant.g_vc[v].owed);
      end
    end
  end

endmodule
