// ============================================================================
// bank_duty_probe.sv
// Load-enable duty cycle of every wide register bank
// ============================================================================

// A second top beside felis_rtr_tb, for diagnosis only: the bench itself
// never reaches inside the design. A bank that loads in every cycle is
// counted by the valid that makes its new value count.

`timescale 1ns/1ps

module bank_duty_probe;

  // ==========================================================================
  // Table
  // ==========================================================================

  localparam int PORT_ROWS = 29;
  localparam int PORT_BASE = 0;
  localparam int TOP_BASE  = 4 * PORT_ROWS;
  localparam int TOP_ROWS  = 45;
  localparam int ROWS      = TOP_BASE + TOP_ROWS;

  string  level        [ROWS];
  string  path         [ROWS];
  string  expression   [ROWS];
  int     bits         [ROWS];
  bit     fabric       [ROWS];
  bit     described    [ROWS];
  longint high         [ROWS];
  longint window_high  [ROWS];

  function automatic void describe(int row, string row_level, string row_path, int row_bits,
                                   string row_expression, bit row_fabric);
    level[row]      = row_level;
    path[row]       = row_path;
    bits[row]       = row_bits;
    expression[row] = row_expression;
    fabric[row]     = row_fabric;
    described[row]  = 1'b1;
  endfunction

  // ==========================================================================
  // Cycles after reset
  // ==========================================================================

  bit     core_reset_seen   = 1'b0;
  bit     fabric_reset_seen = 1'b0;
  bit     core_counting;
  bit     fabric_counting;
  longint core_cycles         = 0;
  longint fabric_cycles       = 0;
  longint core_window_cycles  = 0;
  longint fabric_window_cycles = 0;

  assign core_counting   = core_reset_seen && felis_rtr_tb.dut.u_ctrl.core_reset === 1'b0;
  assign fabric_counting = fabric_reset_seen && felis_rtr_tb.dut.ahb_hresetn === 1'b1;

  always @(posedge felis_rtr_tb.clk_core) begin
    if (felis_rtr_tb.dut.u_ctrl.core_reset === 1'b1) core_reset_seen <= 1'b1;
    if (core_counting) begin
      core_cycles++;
      if (felis_rtr_tb.window_on) core_window_cycles++;
    end
  end

  always @(posedge felis_rtr_tb.clk_fabric) begin
    if (felis_rtr_tb.dut.ahb_hresetn === 1'b0) fabric_reset_seen <= 1'b1;
    if (fabric_counting) begin
      fabric_cycles++;
      if (felis_rtr_tb.window_on) fabric_window_cycles++;
    end
  end

  function automatic void tally(int row, logic enable);
    if (enable === 1'b1) begin
      high[row]++;
      if (felis_rtr_tb.window_on) window_high[row]++;
    end
  endfunction

  // A bank that changes at an edge where its row's enable was low means that
  // the row names the wrong enable, so every such change is counted.
  longint hold_edges  = 0;
  longint hold_breaks = 0;

  function automatic void hold_break(int row, longint cycle);
    hold_breaks++;
    if (hold_breaks <= 5) $display("DUTY hold: %s changed at cycle %0d with its enable low", path[row], cycle);
  endfunction

  // ==========================================================================
  // Row macros
  // ==========================================================================

  `define DUTY_CORE(ROW, LEVEL, PATH, BITS, TEXT, ENABLE) \
    initial describe(ROW, LEVEL, PATH, BITS, TEXT, 1'b0); \
    always @(posedge felis_rtr_tb.clk_core) if (core_counting) tally(ROW, ENABLE);

  `define DUTY_FABRIC(ROW, LEVEL, PATH, BITS, TEXT, ENABLE) \
    initial describe(ROW, LEVEL, PATH, BITS, TEXT, 1'b1); \
    always @(posedge felis_rtr_tb.clk_fabric) if (fabric_counting) tally(ROW, ENABLE);

  `define DUTY_HOLD(CLOCK, COUNTING, CYCLES, ROW, VALUE, ENABLE) \
    if (1) begin \
      logic [351:0] held; \
      logic         enabled = 1'b1; \
      always @(posedge CLOCK) begin \
        if (COUNTING) begin \
          hold_edges++; \
          if (!enabled && 352'(VALUE) !== held) hold_break(ROW, CYCLES); \
        end \
        held    = 352'(VALUE); \
        enabled = !(COUNTING) || (ENABLE) !== 1'b0; \
      end \
    end

  `define DUTY_CORE_HELD(ROW, LEVEL, PATH, BITS, TEXT, ENABLE, VALUE) \
    `DUTY_CORE(ROW, LEVEL, PATH, BITS, TEXT, ENABLE) \
    `DUTY_HOLD(felis_rtr_tb.clk_core, core_counting, core_cycles, ROW, VALUE, ENABLE)

  `define DUTY_FABRIC_HELD(ROW, LEVEL, PATH, BITS, TEXT, ENABLE, VALUE) \
    `DUTY_FABRIC(ROW, LEVEL, PATH, BITS, TEXT, ENABLE) \
    `DUTY_HOLD(felis_rtr_tb.clk_fabric, fabric_counting, fabric_cycles, ROW, VALUE, ENABLE)

  // Prefetch entries of one queue: the flit and the side of each entry
  `define DUTY_PREFETCH(ROW, LEVEL, SCOPE, Q) \
    for (genvar i = 0; i < 3; i++) begin : g_entry \
      `DUTY_CORE_HELD(ROW + 2 * i, LEVEL, $sformatf("%s.g_prefetch[%0d].u_prefetch.flit[%0d]", `"SCOPE`", Q, i), 256, \
        (i < 2) ? "land_here | insert_here & bypass_valid | pop" : "land_here | insert_here & bypass_valid", \
        felis_rtr_tb.dut.SCOPE.g_prefetch[Q].u_prefetch.g_entry[i].land_here \
        | felis_rtr_tb.dut.SCOPE.g_prefetch[Q].u_prefetch.g_entry[i].insert_here \
        & felis_rtr_tb.dut.SCOPE.g_prefetch[Q].u_prefetch.bypass_valid \
        | (i < 2) & felis_rtr_tb.dut.SCOPE.g_prefetch[Q].u_prefetch.pop, \
        felis_rtr_tb.dut.SCOPE.g_prefetch[Q].u_prefetch.flit[i]) \
      `DUTY_CORE_HELD(ROW + 2 * i + 1, LEVEL, $sformatf("%s.g_prefetch[%0d].u_prefetch.side[%0d]", `"SCOPE`", Q, i), 8, \
        (i < 2) ? "insert_here | pop" : "insert_here", \
        felis_rtr_tb.dut.SCOPE.g_prefetch[Q].u_prefetch.g_entry[i].insert_here \
        | (i < 2) & felis_rtr_tb.dut.SCOPE.g_prefetch[Q].u_prefetch.pop, \
        felis_rtr_tb.dut.SCOPE.g_prefetch[Q].u_prefetch.side[i]) \
    end

  // Rows of one partition
  `define DUTY_PORT(NAME, ROW) \
    if (1) begin : g_``NAME \
      `DUTY_CORE(ROW, "rtr_port", `"NAME.u_input.ir_flit, ir_side, ir_vc`", 266, \
        "in_valid & up_delay2", \
        felis_rtr_tb.dut.NAME.u_input.in_valid & felis_rtr_tb.dut.NAME.u_input.up_delay2) \
      `DUTY_CORE(ROW + 1, "rtr_port", `"NAME.rc_flit, rc_side, rc_vc, rc_port, rc_level`", 272, \
        "ir_valid & !ir_overflow & !route_drop", \
        felis_rtr_tb.dut.NAME.ir_valid & !felis_rtr_tb.dut.NAME.ir_overflow & !felis_rtr_tb.dut.NAME.route_drop) \
      for (genvar q = 0; q < 4; q++) begin : g_queue \
        `DUTY_PREFETCH(ROW + 2 + 6 * q, "rtr_port", NAME.u_queue, q) \
      end \
      `DUTY_CORE(ROW + 26, "rtr_port", `"NAME.u_queue.route_store (64 words of 14)`", 896, \
        "sram_write (one word)", \
        felis_rtr_tb.dut.NAME.u_queue.sram_write) \
      `DUTY_CORE(ROW + 27, "rtr_port", `"NAME.u_queue.st_flit, st_side, st_queue, st_level`", 267, \
        "gnt_valid", \
        felis_rtr_tb.dut.NAME.u_queue.gnt_valid) \
      `DUTY_CORE(ROW + 28, "rtr_port", `"NAME.u_output.out_flit, out_side, out_vc`", 266, \
        "xb_valid & link_up", \
        felis_rtr_tb.dut.NAME.u_output.send) \
    end

  // ==========================================================================
  // Partitions
  // ==========================================================================

  `DUTY_PORT(u_port_xm, PORT_BASE)
  `DUTY_PORT(u_port_xp, PORT_BASE + PORT_ROWS)
  `DUTY_PORT(u_port_ym, PORT_BASE + 2 * PORT_ROWS)
  `DUTY_PORT(u_port_yp, PORT_BASE + 3 * PORT_ROWS)

  // ==========================================================================
  // Top level, core clock
  // ==========================================================================

  // Injection path
  `DUTY_CORE(TOP_BASE, "felis_rtr", "u_inject.ir_flit, ir_side, ir_class", 265,
    "loc_in_valid & ready_delay[loc_in_class]",
    felis_rtr_tb.dut.u_inject.loc_in_valid
    & felis_rtr_tb.dut.u_inject.ready_delay[felis_rtr_tb.dut.u_inject.loc_in_class])
  `DUTY_CORE(TOP_BASE + 1, "felis_rtr", "u_inject.rc_flit, rc_side, rc_class, rc_port, rc_level", 271,
    "ir_valid & !route_drop",
    felis_rtr_tb.dut.u_inject.ir_valid & !felis_rtr_tb.dut.u_inject.route_drop)

  for (genvar q = 0; q < 2; q++) begin : g_inject_queue
    `DUTY_PREFETCH(TOP_BASE + 2 + 6 * q, "felis_rtr", u_inject.u_queue, q)
  end

  `DUTY_CORE(TOP_BASE + 14, "felis_rtr", "u_inject.u_queue.route_store (64 words of 14)", 896,
    "sram_write (one word)",
    felis_rtr_tb.dut.u_inject.u_queue.sram_write)
  `DUTY_CORE(TOP_BASE + 15, "felis_rtr", "u_inject.u_queue.st_flit, st_side, st_queue, st_level", 266,
    "gnt_valid",
    felis_rtr_tb.dut.u_inject.u_queue.gnt_valid)

  // Ejection buffer: the load as written, and the load of a flit that stays
  for (genvar c = 0; c < 2; c++) begin : g_eject_class
    for (genvar s = 0; s < 3; s++) begin : g_slot
      `DUTY_CORE_HELD(TOP_BASE + 16 + 3 * c + s, "felis_rtr", $sformatf("u_eject.entry_q[%0d][%0d]", c, s), 264,
        "arrive[c] & write_ptr_q[c] == slot",
        felis_rtr_tb.dut.u_eject.arrive[c] & (felis_rtr_tb.dut.u_eject.write_ptr_q[c] == 2'(s)),
        felis_rtr_tb.dut.u_eject.entry_q[c][s])
      `DUTY_CORE(TOP_BASE + 22 + 3 * c + s, "felis_rtr", $sformatf("u_eject.entry_q[%0d][%0d]", c, s), 264,
        "store[c] & write_ptr_q[c] == slot",
        felis_rtr_tb.dut.u_eject.store[c] & (felis_rtr_tb.dut.u_eject.write_ptr_q[c] == 2'(s)))
    end
  end

  `DUTY_CORE_HELD(TOP_BASE + 28, "felis_rtr", "u_eject.loc_out_flit, loc_out_side", 264,
    "|send",
    |felis_rtr_tb.dut.u_eject.send,
    {felis_rtr_tb.dut.u_eject.loc_out_side, felis_rtr_tb.dut.u_eject.loc_out_flit})

  // Counters and their snapshot; a counter takes a new value when its
  // increment is not zero
  for (genvar k = 0; k < 11; k++) begin : g_counter
    `DUTY_CORE_HELD(TOP_BASE + 29 + k, "felis_rtr", $sformatf("u_ctrl.u_counters.count[%0d]", k), 32,
      "increment[k] != 0",
      felis_rtr_tb.dut.u_ctrl.u_counters.increment[k] != 4'd0,
      felis_rtr_tb.dut.u_ctrl.u_counters.count[k])
  end

  `DUTY_CORE_HELD(TOP_BASE + 40, "felis_rtr", "u_ctrl.u_counters.snapshot", 352,
    "take",
    felis_rtr_tb.dut.u_ctrl.u_counters.take,
    felis_rtr_tb.dut.u_ctrl.u_counters.snapshot)
  `DUTY_CORE_HELD(TOP_BASE + 41, "felis_rtr", "u_ctrl.u_shadow.shadow", 29,
    "load",
    felis_rtr_tb.dut.u_ctrl.u_shadow.load,
    felis_rtr_tb.dut.u_ctrl.u_shadow.shadow)

  // ==========================================================================
  // Top level, fabric clock
  // ==========================================================================

  // State encoding of rtr_regs: idle 0, write 1, counter 2
  `DUTY_FABRIC_HELD(TOP_BASE + 42, "felis_rtr", "u_ctrl.u_regs.config_value", 29,
    "state == DATA_WRITE & value_ok",
    (felis_rtr_tb.dut.u_ctrl.u_regs.state == 2'd1) & felis_rtr_tb.dut.u_ctrl.u_regs.value_ok,
    felis_rtr_tb.dut.u_ctrl.u_regs.config_value)
  `DUTY_FABRIC_HELD(TOP_BASE + 43, "felis_rtr", "u_ctrl.u_regs.holding", 29,
    "ahb_hresetn & copy_start",
    felis_rtr_tb.dut.u_ctrl.u_regs.ahb_hresetn & felis_rtr_tb.dut.u_ctrl.u_regs.copy_start,
    felis_rtr_tb.dut.u_ctrl.u_regs.holding)
  `DUTY_FABRIC_HELD(TOP_BASE + 44, "felis_rtr", "u_ctrl.u_regs.ahb_hrdata", 32,
    "idle & transfer & !refused & !ahb_hwrite & !is_counter | counter & snapshot_ack_seen & snapshot_request & !core_in_reset",
    (felis_rtr_tb.dut.u_ctrl.u_regs.state == 2'd0) & felis_rtr_tb.dut.u_ctrl.u_regs.transfer
    & !felis_rtr_tb.dut.u_ctrl.u_regs.refused & !felis_rtr_tb.dut.u_ctrl.u_regs.ahb_hwrite
    & !felis_rtr_tb.dut.u_ctrl.u_regs.is_counter
    | (felis_rtr_tb.dut.u_ctrl.u_regs.state == 2'd2) & !felis_rtr_tb.dut.u_ctrl.u_regs.core_in_reset
    & felis_rtr_tb.dut.u_ctrl.u_regs.snapshot_request & felis_rtr_tb.dut.u_ctrl.u_regs.snapshot_ack_seen,
    felis_rtr_tb.dut.u_ctrl.u_regs.ahb_hrdata)

  // ==========================================================================
  // Print
  // ==========================================================================

  function automatic string ratio(longint part, longint whole);
    if (whole == 0) return "-";
    return $sformatf("%0.2f%%", 100.0 * real'(part) / real'(whole));
  endfunction

  // Left-aligned text in a column, and right-aligned numbers
  function automatic string left(string text, int width);
    while (text.len() < width) text = {text, " "};
    return text;
  endfunction

  function automatic string right(string text, int width);
    while (text.len() < width) text = {" ", text};
    return text;
  endfunction

  function automatic string row_text(string row_level, string row_path, string row_bits, string row_expression,
                                     string row_high, string row_cycles, string row_duty, string row_window_high,
                                     string row_window_cycles, string row_window_duty);
    return {"DUTY ", left(row_level, 10), left(row_path, 63), right(row_bits, 5), "  ", left(row_expression, 44),
            right(row_high, 9), right(row_cycles, 9), right(row_duty, 9), right(row_window_high, 9),
            right(row_window_cycles, 9), right(row_window_duty, 9)};
  endfunction

  final begin : print
    int     printed;
    longint cycles;
    longint window_cycles;
    printed = 0;
    $display("%s", row_text("level", "bank", "bits", "enable", "high", "cycles", "duty", "win_high", "win_cyc",
                            "win_duty"));
    for (int row = 0; row < ROWS; row++) begin
      if (!described[row]) continue;
      cycles        = fabric[row] ? fabric_cycles : core_cycles;
      window_cycles = fabric[row] ? fabric_window_cycles : core_window_cycles;
      $display("%s", row_text(level[row], path[row], $sformatf("%0d", bits[row]), expression[row],
                              $sformatf("%0d", high[row]), $sformatf("%0d", cycles), ratio(high[row], cycles),
                              $sformatf("%0d", window_high[row]), $sformatf("%0d", window_cycles),
                              ratio(window_high[row], window_cycles)));
      printed++;
    end
    $display("DUTY hold: %0d edges checked, %0d changes with the enable low", hold_edges, hold_breaks);
    $display("DUTY end: %0d of %0d banks, %0d core cycles, %0d fabric cycles after reset", printed, ROWS,
             core_cycles, fabric_cycles);
  end

endmodule
