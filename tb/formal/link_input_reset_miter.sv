// ============================================================================
// link_input_reset_miter.sv
// Link input beside an up-bit mutant, real reset sequence
// ============================================================================

module link_input_reset_miter (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         enable,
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

  logic         core_reset;
  logic         core_open;
  logic [3:0]   credit_real,   credit_mutant;
  logic         up_real,       up_mutant;
  logic         link_real,     link_mutant;
  logic         valid_real,    valid_mutant;
  logic         overflow_real, overflow_mutant;
  logic [1:0]   vc_real,       vc_mutant;
  logic [255:0] flit_real,     flit_mutant;
  logic [7:0]   side_real,     side_mutant;

  // ==========================================================================
  // Reset sequence and design pair
  // ==========================================================================

  rtr_reset_ctrl u_reset (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .enable     (enable),
    .core_reset (core_reset),
    .core_open  (core_open)
  );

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
  // Start of comparison
  // ==========================================================================

  // The reset sequence carries no reset, so its first two cycles from
  // power-up are arbitrary. Outputs are compared from the cycle after the
  // first core reset cycle that follows them.
  logic [1:0] age     = 2'd0;
  logic       compare = 1'b0;

  always_ff @(posedge clk_core) begin
    if (age != 2'd2) begin
      age <= age + 2'd1;
    end
    if (core_reset && age == 2'd2) begin
      compare <= 1'b1;
    end
  end

  // ==========================================================================
  // Outputs equal
  // ==========================================================================

  // The flit fields sit behind a clock gate and keep each copy's own
  // power-up value until the first flit, so they are compared under the
  // valid. A change of their gate's enable shows in the valid one edge later.

  always_comb begin
    if (compare) begin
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
  // The ports are closed in every core reset cycle, so the up bits are low
  // there.
  always_comb begin
    if (age != 2'd0) begin
      assert (!u_reset.reset_delay[2] || !core_open);
      assert (!core_reset || !core_open);
    end
    if (age == 2'd2) begin
      assert (!core_reset || !up_real);
    end
    if (compare) begin
      assert (u_real.peer_up   == u_mutant.peer_up);
      assert (u_real.up_delay1 == u_mutant.up_delay1);
      assert (u_real.up_delay2 == u_mutant.up_delay2);
    end
  end

  for (genvar v = 0; v < 4; v++) begin : g_invariant
    always_comb begin
      if (compare) begin
        assert (u_real.g_vc[v].free == u_mutant.g_vc[v].free);
        assert (u_real.g_vc[v].owed == u_mutant.g_vc[v].owed);
      end
    end
  end

endmodule
