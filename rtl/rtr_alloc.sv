// ============================================================================
// rtr_alloc.sv
// Separable VC and switch allocator, one cycle
// ============================================================================

module rtr_alloc
  import rtr_pkg::*;
(
  input  logic                  clk_core,
  input  logic                  core_reset,

  // Network input requests, by port index, then vc*2+entry
  input  logic [3:0][7:0]       net_req_valid,
  input  logic [3:0][7:0][4:0]  net_req_port,
  input  logic [3:0][7:0]       net_req_level,

  // Injection requests, by class*2+entry
  input  logic [3:0]            inj_req_valid,
  input  logic [3:0][4:0]       inj_req_port,
  input  logic [3:0]            inj_req_level,

  // Output credits, by port index then VC, and ejection free slots by class
  input  logic [3:0][3:0][4:0]  net_cred_count,
  input  logic [1:0][4:0]       loc_free_count,

  // Grants
  output logic [3:0]            net_gnt_valid,
  output logic [3:0][1:0]       net_gnt_vc,
  output logic                  inj_gnt_valid,
  output logic                  inj_gnt_class,

  // Crossbar select, by output then input
  output logic [4:0][4:0]       xb_select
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
  // Functions
  // ==========================================================================

  // The injection path is input P_LOC and uses VC slots 0 and 1 for its classes
  function automatic int vc_count(input int port);
    return (port == P_LOC) ? NUM_CLASS : NUM_VC;
  endfunction

  function automatic int vc_class(input int port, input int vc);
    return (port == P_LOC) ? vc : vc / 2;
  endfunction

  // A network input never reaches the output of its own link
  function automatic bit connected(input int in_port, input int out_port);
    return (in_port == P_LOC) || (in_port != out_port);
  endfunction

  // Round robin order from a one-hot pointer: wins_over[u][v] means u wins over v
  function automatic logic [4:0][4:0] rr_order(input logic [4:0] pointer, input int size);
    logic [4:0][4:0] wins_over;
    wins_over = '0;
    for (int u = 0; u < size; u++) begin
      for (int v = 0; v < size; v++) begin
        for (int s = 0; s < size; s++) begin
          if ((u - s + size) % size < (v - s + size) % size) begin
            wins_over[u][v] = wins_over[u][v] | pointer[s];
          end
        end
      end
    end
    return wins_over;
  endfunction

  function automatic logic [4:0] rr_pick(input logic [4:0] request, input logic [4:0][4:0] wins_over,
                                         input int size);
    logic [4:0] pick;
    logic       blocked;
    pick = '0;
    for (int v = 0; v < size; v++) begin
      blocked = 1'b0;
      for (int u = 0; u < size; u++) begin
        if (u != v) begin
          blocked = blocked | (request[u] & wins_over[u][v]);
        end
      end
      pick[v] = request[v] & ~blocked;
    end
    return pick;
  endfunction

  // ==========================================================================
  // State
  // ==========================================================================

  logic [NUM_PORTS-1:0][NUM_VC-1:0]     lookahead_q;
  logic [NUM_PORTS-1:0][NUM_VC-1:0]     in_pointer_q;
  logic [NUM_PORTS-1:0][NUM_PORTS-1:0]  out_pointer_q;
  logic [NUM_PORTS-1:0][NUM_PORTS-1:0]  out_grant_q;
  logic [NUM_PORTS-1:0][NUM_VC-1:0]     vc_grant_q;
  logic [NUM_PORTS-1:0][NUM_VC-1:0]     vc_grant_prev_q;

  // ==========================================================================
  // Request gather and lookahead
  // ==========================================================================

  logic [NUM_PORTS-1:0][NUM_VC-1:0][1:0]       entry_valid;
  logic [NUM_PORTS-1:0][NUM_VC-1:0][1:0][4:0]  entry_port;
  logic [NUM_PORTS-1:0][NUM_VC-1:0][1:0]       entry_level;

  always_comb begin
    entry_valid = '0;
    entry_port  = '0;
    entry_level = '0;
    for (int p = 0; p < P_LOC; p++) begin
      for (int v = 0; v < NUM_VC; v++) begin
        for (int e = 0; e < 2; e++) begin
          entry_valid[p][v][e] = net_req_valid[p][v*2+e];
          entry_port[p][v][e]  = net_req_port[p][v*2+e];
          entry_level[p][v][e] = net_req_level[p][v*2+e];
        end
      end
    end
    for (int c = 0; c < NUM_CLASS; c++) begin
      for (int e = 0; e < 2; e++) begin
        entry_valid[P_LOC][c][e] = inj_req_valid[c*2+e];
        entry_port[P_LOC][c][e]  = inj_req_port[c*2+e];
        entry_level[P_LOC][c][e] = inj_req_level[c*2+e];
      end
    end
  end

  // A VC granted at the last edge pops its head at the next one, so its
  // second entry is the request that the next grant serves.
  logic [NUM_PORTS-1:0][NUM_VC-1:0]       head_valid;
  logic [NUM_PORTS-1:0][NUM_VC-1:0][4:0]  head_port;
  logic [NUM_PORTS-1:0][NUM_VC-1:0]       head_level;

  always_comb begin
    for (int i = 0; i < NUM_PORTS; i++) begin
      for (int v = 0; v < NUM_VC; v++) begin
        head_valid[i][v] = lookahead_q[i][v] ? entry_valid[i][v][1] : entry_valid[i][v][0];
        head_port[i][v]  = lookahead_q[i][v] ? entry_port[i][v][1]  : entry_port[i][v][0];
        head_level[i][v] = lookahead_q[i][v] ? entry_level[i][v][1] : entry_level[i][v][0];
      end
    end
  end

  // ==========================================================================
  // Credit check
  // ==========================================================================

  // Output VC index is {class, level} on a link and {class, 0} on the local
  // port. The counts lag two edges behind the grants, so the grants of the
  // last two edges are taken off. Only the count comes from the partitions;
  // the pending terms are local registers and settle early.
  logic [NUM_PORTS-1:0][NUM_VC-1:0][4:0]  credit_count;
  logic [NUM_PORTS-1:0][NUM_VC-1:0]       pending_none;
  logic [NUM_PORTS-1:0][NUM_VC-1:0]       pending_one_at_most;
  logic [NUM_PORTS-1:0][NUM_VC-1:0]       credit_ok;

  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      for (int o = 0; o < NUM_VC; o++) begin
        if (p == P_LOC) begin
          credit_count[p][o] = loc_free_count[o/2];
        end else begin
          credit_count[p][o] = net_cred_count[p][o];
        end
        pending_none[p][o]        = ~vc_grant_q[p][o] & ~vc_grant_prev_q[p][o];
        pending_one_at_most[p][o] = ~(vc_grant_q[p][o] & vc_grant_prev_q[p][o]);
        credit_ok[p][o] = (|credit_count[p][o][4:2])
                        | (credit_count[p][o][1] & (credit_count[p][o][0] | pending_one_at_most[p][o]))
                        | (credit_count[p][o][0] & pending_none[p][o]);
      end
    end
  end

  // ==========================================================================
  // Eligible requests
  // ==========================================================================

  logic [NUM_PORTS-1:0][NUM_VC-1:0]  eligible;

  always_comb begin
    logic route_ok;
    for (int i = 0; i < NUM_PORTS; i++) begin
      for (int v = 0; v < NUM_VC; v++) begin
        route_ok = 1'b0;
        if (v < vc_count(i)) begin
          for (int p = 0; p < NUM_PORTS; p++) begin
            if (connected(i, p)) begin
              if (p == P_LOC) begin
                route_ok = route_ok | (head_port[i][v][p] & credit_ok[p][vc_class(i, v)*2]);
              end else if (head_level[i][v]) begin
                route_ok = route_ok | (head_port[i][v][p] & credit_ok[p][vc_class(i, v)*2+1]);
              end else begin
                route_ok = route_ok | (head_port[i][v][p] & credit_ok[p][vc_class(i, v)*2]);
              end
            end
          end
        end
        eligible[i][v] = head_valid[i][v] & route_ok;
      end
    end
  end

  // ==========================================================================
  // Input stage, one VC per input
  // ==========================================================================

  logic [NUM_PORTS-1:0][NUM_VC-1:0]     in_win;
  logic [NUM_PORTS-1:0][NUM_PORTS-1:0]  out_request;

  always_comb begin
    for (int i = 0; i < NUM_PORTS; i++) begin
      in_win[i] = NUM_VC'(rr_pick({1'b0, eligible[i]}, rr_order({1'b0, in_pointer_q[i]}, vc_count(i)),
                                  vc_count(i)));
    end
    for (int p = 0; p < NUM_PORTS; p++) begin
      for (int i = 0; i < NUM_PORTS; i++) begin
        out_request[p][i] = 1'b0;
        if (connected(i, p)) begin
          for (int v = 0; v < vc_count(i); v++) begin
            out_request[p][i] = out_request[p][i] | (in_win[i][v] & head_port[i][v][p]);
          end
        end
      end
    end
  end

  // ==========================================================================
  // Output stage, one input per output
  // ==========================================================================

  logic [NUM_PORTS-1:0][NUM_PORTS-1:0]  out_win;

  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      out_win[p] = rr_pick(out_request[p], rr_order(out_pointer_q[p], NUM_PORTS), NUM_PORTS);
    end
  end

  // ==========================================================================
  // Grant encode
  // ==========================================================================

  logic [NUM_PORTS-1:0]                 grant;
  logic [NUM_PORTS-1:0][NUM_VC-1:0]     vc_win;
  logic [NUM_PORTS-1:0][1:0]            grant_vc;
  logic [NUM_PORTS-1:0][NUM_CLASS-1:0]  win_class;
  logic [NUM_PORTS-1:0]                 win_level;
  logic [NUM_PORTS-1:0][NUM_VC-1:0]     vc_grant;

  always_comb begin
    for (int i = 0; i < NUM_PORTS; i++) begin
      grant[i] = 1'b0;
      for (int p = 0; p < NUM_PORTS; p++) begin
        grant[i] = grant[i] | out_win[p][i];
      end
      vc_win[i]      = in_win[i] & {NUM_VC{grant[i]}};
      grant_vc[i][0] = in_win[i][1] | in_win[i][3];
      grant_vc[i][1] = in_win[i][2] | in_win[i][3];
      win_class[i]   = '0;
      win_level[i]   = 1'b0;
      for (int v = 0; v < vc_count(i); v++) begin
        win_class[i][vc_class(i, v)] = win_class[i][vc_class(i, v)] | in_win[i][v];
        win_level[i]                 = win_level[i] | (in_win[i][v] & head_level[i][v]);
      end
    end

    // Output VC taken at this edge, for the credit check of the next two
    for (int p = 0; p < NUM_PORTS; p++) begin
      for (int o = 0; o < NUM_VC; o++) begin
        vc_grant[p][o] = 1'b0;
        for (int i = 0; i < NUM_PORTS; i++) begin
          if (p == P_LOC) begin
            if (o % 2 == 0) begin
              vc_grant[p][o] = vc_grant[p][o] | (out_win[p][i] & win_class[i][o/2]);
            end
          end else if (o % 2 == 1) begin
            vc_grant[p][o] = vc_grant[p][o] | (out_win[p][i] & win_class[i][o/2] & win_level[i]);
          end else begin
            vc_grant[p][o] = vc_grant[p][o] | (out_win[p][i] & win_class[i][o/2] & ~win_level[i]);
          end
        end
      end
    end
  end

  // ==========================================================================
  // Registers
  // ==========================================================================

  // gnt_vc follows the input stage choice and is meaningful only with gnt_valid
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      net_gnt_valid   <= '0;
      net_gnt_vc      <= '0;
      inj_gnt_valid   <= 1'b0;
      inj_gnt_class   <= 1'b0;
      lookahead_q     <= '0;
      vc_grant_q      <= '0;
      vc_grant_prev_q <= '0;
      out_grant_q     <= '0;
      xb_select       <= '0;
    end else begin
      net_gnt_valid   <= grant[P_LOC-1:0];
      inj_gnt_valid   <= grant[P_LOC];
      inj_gnt_class   <= grant_vc[P_LOC][0];
      lookahead_q     <= vc_win;
      vc_grant_q      <= vc_grant;
      vc_grant_prev_q <= vc_grant_q;
      out_grant_q     <= out_win;
      xb_select       <= out_grant_q;
      for (int p = 0; p < P_LOC; p++) begin
        net_gnt_vc[p] <= grant_vc[p];
      end
    end
  end

  // Pointers move to the position after a granted request
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      for (int i = 0; i < NUM_PORTS; i++) begin
        in_pointer_q[i]  <= NUM_VC'(1);
        out_pointer_q[i] <= NUM_PORTS'(1);
      end
    end else begin
      for (int i = 0; i < NUM_PORTS; i++) begin
        if (grant[i]) begin
          in_pointer_q[i] <= '0;
          for (int v = 0; v < vc_count(i); v++) begin
            in_pointer_q[i][(v + 1) % vc_count(i)] <= in_win[i][v];
          end
        end
      end
      for (int p = 0; p < NUM_PORTS; p++) begin
        if (|out_win[p]) begin
          out_pointer_q[p] <= {out_win[p][NUM_PORTS-2:0], out_win[p][NUM_PORTS-1]};
        end
      end
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_check_output
    a_one_grant_per_output: assert property (@(posedge clk_core) disable iff (!checks_on || core_reset !== 1'b0)
      (out_win[p] & (out_win[p] - NUM_PORTS'(1))) == '0);

    for (genvar o = 0; o < NUM_VC; o++) begin : g_vc
      a_grant_has_credit: assert property (@(posedge clk_core) disable iff (!checks_on || core_reset !== 1'b0)
        !vc_grant[p][o]
        || (credit_count[p][o] > CRED_W'(vc_grant_q[p][o]) + CRED_W'(vc_grant_prev_q[p][o])));
    end

    if (p != P_LOC) begin : g_link
      a_no_turn_back: assert property (@(posedge clk_core) disable iff (!checks_on || core_reset !== 1'b0)
        !out_win[p][p] && !xb_select[p][p]);
    end
  end

  for (genvar i = 0; i < NUM_PORTS; i++) begin : g_check_input
    a_one_grant_per_input: assert property (@(posedge clk_core) disable iff (!checks_on || core_reset !== 1'b0)
      3'(out_win[P_XM][i]) + 3'(out_win[P_XP][i]) + 3'(out_win[P_YM][i]) + 3'(out_win[P_YP][i])
      + 3'(out_win[P_LOC][i]) <= 3'd1);

    for (genvar v = 0; v < NUM_VC; v++) begin : g_vc
      a_grant_has_request: assert property (@(posedge clk_core) disable iff (!checks_on || core_reset !== 1'b0)
        !vc_win[i][v] || head_valid[i][v]);

      a_request_one_port: assert property (@(posedge clk_core) disable iff (!checks_on || core_reset !== 1'b0)
        !head_valid[i][v] || (head_port[i][v] != '0
                              && (head_port[i][v] & (head_port[i][v] - 5'd1)) == '0));
    end
  end

endmodule
