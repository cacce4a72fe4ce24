// ============================================================================
// rtr_link_output.sv
// Link output register and send credit counters
// ============================================================================

module rtr_link_output
  import rtr_pkg::*;
(
  input  logic                clk_core,
  input  logic                core_reset,
  input  logic                link_up,
  input  logic                link_up_next,
  input  logic                scan_en,

  // Crossbar output
  input  logic                xb_valid,
  input  logic [VC_W-1:0]     xb_vc,
  input  logic [FLIT_W-1:0]        xb_flit,
  input  logic [SIDE_W-1:0]          xb_side,

  // Link, send side
  output logic                out_valid,
  output logic [VC_W-1:0]     out_vc,
  output logic [FLIT_W-1:0]        out_flit,
  output logic [SIDE_W-1:0]          out_side,
  input  logic [3:0]          out_credit,

  // Credit status and drops
  output logic [NUM_VC*CRED_W-1:0] cred_count,
  output logic                drop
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
  // Output register
  // ==========================================================================

  // A flit granted before the link went down has no credit at the peer, so it
  // is dropped here instead of sent.
  logic send;

  assign send = xb_valid & link_up;

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      out_valid <= 1'b0;
      drop      <= 1'b0;
    end else begin
      out_valid <= send;
      drop      <= xb_valid & !link_up;
    end
  end

  // The flit fields load with every crossbar valid. The crossbar input is
  // late, so the link state is left out of the gate's enable: a flit that is
  // dropped still loads, which the low out_valid makes harmless.
  rtr_gated_bank #(
    .WIDTH (VC_W + SIDE_W + FLIT_W)
  ) u_out_bank (
    .clk         (clk_core),
    .enable      (xb_valid),
    .test_enable (scan_en),
    .d           ({xb_vc, xb_side, xb_flit}),
    .q           ({out_vc, out_side, out_flit})
  );

  // ==========================================================================
  // Credit counters
  // ==========================================================================

  // Returned credits are sampled at the pins first and counted one edge later.
  logic [3:0] credit_in;

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      credit_in <= '0;
    end else begin
      credit_in <= out_credit & {4{link_up}};
    end
  end

  // The allocator reads the counts in the cycle of its grant, so a count is
  // cleared at the edge that begins a down cycle as well as at the edge after
  // it. The link state of the coming cycle is that of the up bits' inputs.
  for (genvar v = 0; v < NUM_VC; v++) begin : g_vc
    logic [CRED_W-1:0] count;
    logic [CRED_W-1:0] count_up;
    logic [CRED_W-1:0] count_down;
    logic [CRED_W-1:0] count_kept;
    logic [CRED_W-1:0] count_spent;
    logic       spend;

    // Both outcomes, cleared by the link state, are ready before the late
    // crossbar valid selects one. A flit is sent only while the link is up.
    assign count_up    = count + {4'd0, credit_in[v]};
    assign count_down  = count_up - 5'd1;
    assign count_kept  = (link_up & link_up_next) ? count_up : 5'd0;
    assign count_spent = link_up_next ? count_down : 5'd0;
    assign spend       = send & (xb_vc == 2'(v));

    always_ff @(posedge clk_core) begin
      if (core_reset) begin
        count <= 5'd0;
      end else if (spend) begin
        count <= count_spent;
      end else begin
        count <= count_kept;
      end
    end

    assign cred_count[v*CRED_W +: CRED_W] = count;

    a_credit_bound: assert property (@(posedge clk_core) disable iff (!checks_on || core_reset !== 1'b0)
      count <= CRED_W'(VC_SLOTS));

    a_credit_spent: assert property (@(posedge clk_core) disable iff (!checks_on || core_reset !== 1'b0)
      !spend || (count_up != '0));
  end

  // A flit reaches the output register two cycles after its grant, and no
  // grant is made toward a link in a cycle in which it is down
  a_grant_link_up: assert property (@(posedge clk_core) disable iff (!checks_on || core_reset !== 1'b0)
    !xb_valid || $past(link_up, 2));

endmodule
