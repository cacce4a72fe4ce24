// ============================================================================
// rtr_prefetch.sv
// Prefetch entries of one VC or class
// ============================================================================

module rtr_prefetch
  import rtr_pkg::*;
#(
  parameter int DEPTH = 2
) (
  input  logic                clk_core,
  input  logic                core_reset,
  input  logic                scan_en,

  // Head leaves toward the switch traversal register
  input  logic                pop,

  // New entry: a bypass brings its flit along, a refill read only reserves
  // the entry and its flit lands from the SRAM one edge later
  input  logic                bypass_valid,
  input  logic                bypass_open,
  input  logic                reserve_valid,
  input  logic [SIDE_W-1:0]          insert_side,
  input  logic [4:0]          insert_port,
  input  logic                insert_level,
  input  logic [FLIT_W-1:0]        bypass_flit,
  input  logic [FLIT_W-1:0]        land_flit,

  // Entries, head first
  output logic [DEPTH-1:0]    entry_valid,
  output logic [DEPTH*5-1:0]  entry_port,
  output logic [DEPTH-1:0]    entry_level,
  output logic [SIDE_W-1:0]          head_side,
  output logic [FLIT_W-1:0]        head_flit,
  output logic                head_ready,
  output logic                landing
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
  // Entry state
  // ==========================================================================

  logic [FLIT_W-1:0]       flit           [DEPTH];
  logic [SIDE_W-1:0]       side           [DEPTH];
  logic [4:0]              port           [DEPTH];
  logic [DEPTH:0]          valid_ext;
  logic [DEPTH:0]          last_ext;
  logic                    insert;

  assign valid_ext = {1'b0, entry_valid};
  assign insert    = bypass_valid | reserve_valid;

  for (genvar i = 0; i <= DEPTH; i++) begin : g_last
    if (i < DEPTH) begin : g_entry
      assign last_ext[i] = valid_ext[i] & !valid_ext[i+1];
    end else begin : g_end
      assign last_ext[i] = 1'b0;
    end
  end

  // ==========================================================================
  // Shift on pop, insert behind the last entry
  // ==========================================================================

  // The read in flight belongs to the last valid entry; after a pop at the
  // landing edge that entry has moved down by one.
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic shifted_valid;
    logic below_valid;
    logic below_held;
    logic insert_here;
    logic land_here;

    assign shifted_valid = pop ? valid_ext[i+1] : valid_ext[i];
    if (i == 0) begin : g_head
      assign below_valid = 1'b1;
      assign below_held  = 1'b1;
    end else begin : g_body
      assign below_valid = pop ? valid_ext[i] : valid_ext[i-1];
      assign below_held  = valid_ext[i-1];
    end
    assign insert_here = insert & !shifted_valid & below_valid;
    assign land_here   = landing & (pop ? last_ext[i+1] : last_ext[i]);

    // Valid, port and level
    always_ff @(posedge clk_core) begin
      if (core_reset) begin
        entry_valid[i] <= 1'b0;
        port[i]        <= '0;
        entry_level[i] <= 1'b0;
      end else begin
        entry_valid[i] <= shifted_valid | insert_here;
        if (insert_here) begin
          port[i]        <= insert_port;
          entry_level[i] <= insert_level;
        end else if (pop) begin
          if (i + 1 < DEPTH) begin
            port[i]        <= port[i+1];
            entry_level[i] <= entry_level[i+1];
          end
        end
      end
    end

    // Side
    always_ff @(posedge clk_core) begin
      if (insert_here) begin
        side[i] <= insert_side;
      end else if (pop) begin
        if (i + 1 < DEPTH) begin
          side[i] <= side[i+1];
        end
      end
    end

    // Flit, straight from the SRAM read data when it lands. The gate opens
    // only for a new value, so the last entry, which a pop leaves alone,
    // takes a bypass flit whenever it loads without a landing.
    //
    // The pop follows the grant from the top, late in the cycle, so the
    // gate's enable is built from the cases with and without a pop, each
    // from registered state and the bypass request (bypass_open, the bypass
    // before the room check), and the pop only selects between them.
    logic              flit_load;
    logic [FLIT_W-1:0] flit_next;
    logic              load_held;

    assign load_held = landing & last_ext[i]
                     | bypass_open & !valid_ext[DEPTH-1] & !valid_ext[i] & below_held;

    if (i + 1 < DEPTH) begin : g_shift
      assign flit_load = pop | load_held;

      always_comb begin
        if (land_here) begin
          flit_next = land_flit;
        end else if (insert_here & bypass_valid) begin
          flit_next = bypass_flit;
        end else begin
          flit_next = flit[i+1];
        end
      end
    end else begin : g_last
      assign flit_load = pop ? bypass_open & below_valid : load_held;
      assign flit_next = land_here ? land_flit : bypass_flit;

      // The last entry's gates open only for a flit that the entry then
      // holds. The flop feeds only this check, so synthesis removes it.
      logic loaded;

      always_ff @(posedge clk_core) begin
        loaded <= flit_load & !core_reset;
      end

      a_last_load_held: assert property (@(posedge clk_core) disable iff (!checks_on || core_reset !== 1'b0)
        !loaded || entry_valid[i]);
    end

    rtr_gated_bank #(
      .WIDTH (FLIT_W)
    ) u_flit_bank (
      .clk         (clk_core),
      .enable      (flit_load),
      .test_enable (scan_en),
      .d           (flit_next),
      .q           (flit[i])
    );

    assign entry_port[i*5 +: 5] = port[i];
  end

  // ==========================================================================
  // Read in flight
  // ==========================================================================

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      landing <= 1'b0;
    end else begin
      landing <= reserve_valid;
    end
  end

  assign head_side  = side[0];
  assign head_flit  = flit[0];
  assign head_ready = entry_valid[0] & !(landing & last_ext[0]);

  // ==========================================================================
  // Checks
  // ==========================================================================

  a_pop_landed: assert property (@(posedge clk_core) disable iff (!checks_on || core_reset !== 1'b0)
    !pop || head_ready);

  a_insert_room: assert property (@(posedge clk_core) disable iff (!checks_on || core_reset !== 1'b0)
    !insert || !entry_valid[DEPTH-1] || pop);

  a_one_insert: assert property (@(posedge clk_core) disable iff (!checks_on || core_reset !== 1'b0)
    !(bypass_valid && reserve_valid));

  a_bypass_order: assert property (@(posedge clk_core) disable iff (!checks_on || core_reset !== 1'b0)
    !bypass_valid || !landing);

  a_landing_entry: assert property (@(posedge clk_core) disable iff (!checks_on || core_reset !== 1'b0)
    !landing || entry_valid[0]);

endmodule
