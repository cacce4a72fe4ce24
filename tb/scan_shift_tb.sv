// ============================================================================
// scan_shift_tb.sv
// Scan shift through every chain of a routed netlist
// ============================================================================

`timescale 1ns/1ps

// ============================================================================
// SRAM clocks
// ============================================================================

package scan_sram_clocks;
  bit   counting;
  int   minimum_edges;
  int   pins;
  int   failed;
  event report;
endpackage

// Bound into every SRAM of the netlist. An edge counts only from a known 0
// to a known 1, so that a clock gate whose latch holds X adds nothing.
module scan_sram_clock_count (
  input logic rclk,
  input logic wclk
);

  int    read_edges;
  int    write_edges;
  logic  read_last;
  logic  write_last;
  string sram;

  // The SRAM's path is this counter's path without its last name
  initial begin
    string path;
    int    last_dot;

    path     = $sformatf("%m");
    last_dot = path.len() - 1;
    while (last_dot > 0 && path[last_dot] != ".") last_dot--;
    sram = path.substr(0, last_dot - 1);
  end

  always @(rclk) begin
    if (scan_sram_clocks::counting && read_last === 1'b0 && rclk === 1'b1) read_edges++;
    read_last = rclk;
  end

  always @(wclk) begin
    if (scan_sram_clocks::counting && write_last === 1'b0 && wclk === 1'b1) write_edges++;
    write_last = wclk;
  end

  function automatic void check(input string pin, input int edges);
    bit good;

    good = edges >= scan_sram_clocks::minimum_edges;
    scan_sram_clocks::pins++;
    scan_sram_clocks::failed += !good;
    $display("scan_shift: SRAM clock %s.%s %4d rising edges, at least %4d: %s",
             sram, pin, edges, scan_sram_clocks::minimum_edges, good ? "pass" : "FAIL");
  endfunction

  always @(scan_sram_clocks::report) begin
    check("rclk", read_edges);
    check("wclk", write_edges);
  end

endmodule

module scan_shift_tb;

  `include "netlist_dut.svh"

  // ==========================================================================
  // Run settings
  // ==========================================================================

  localparam int      MAX_CYCLES   = 8192;
  localparam realtime PERIOD       = 10.0;
  localparam int      FABRIC_START = 7;
  localparam int      SHOWN_ERRORS = 5;
  localparam int      START_EDGES  = 2;

  string chains_file = "chains.expect";
  string resets      = "inactive";
  int    scan_flops  = -1;
  int    sram_clocks = -1;
  int    seed        = 1;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // Both clocks run at the shift period. The fabric clock starts some
  // cycles late and off phase, so that a chain shifted by the wrong clock
  // arrives early.
  initial begin : core_clock
    clk_core = 1'b0;
    forever begin
      #(PERIOD / 2) clk_core = 1'b1;
      #(PERIOD / 2) clk_core = 1'b0;
    end
  end

  initial begin : fabric_clock
    clk_fabric = 1'b0;
    #(FABRIC_START * PERIOD + PERIOD / 4);
    forever begin
      #(PERIOD / 2) clk_fabric = 1'b1;
      #(PERIOD / 2) clk_fabric = 1'b0;
    end
  end

  // ==========================================================================
  // Chains
  // ==========================================================================

  int    length     [SCAN_CHAINS];
  int    inversions [SCAN_CHAINS];
  bit    on_fabric  [SCAN_CHAINS];
  bit    listed     [SCAN_CHAINS];
  int    measured   [SCAN_CHAINS];
  int    checked    [SCAN_CHAINS];
  int    errors     [SCAN_CHAINS];
  bit    pattern    [SCAN_CHAINS][MAX_CYCLES];
  int    cycles;
  bit    count_wrong;

  task automatic read_chains();
    int    file;
    int    index;
    int    flops;
    int    inverted;
    string clock;
    int    total;

    file = $fopen(chains_file, "r");
    if (file == 0) begin
      $fatal(1, "scan_shift: cannot read %s", chains_file);
    end
    while ($fscanf(file, "%d %d %d %s", index, flops, inverted, clock) == 4) begin
      if (index < 0 || index >= SCAN_CHAINS || listed[index]) begin
        $fatal(1, "scan_shift: chain %0d is out of range or listed twice", index);
      end
      if (clock != "clk_core" && clock != "clk_fabric") begin
        $fatal(1, "scan_shift: chain %0d shifts on %s", index, clock);
      end
      listed[index]     = 1'b1;
      length[index]     = flops;
      inversions[index] = inverted;
      on_fabric[index]  = clock == "clk_fabric";
    end
    $fclose(file);

    total = 0;
    for (int i = 0; i < SCAN_CHAINS; i++) begin
      if (!listed[i]) begin
        $fatal(1, "scan_shift: chain %0d is not in %s", i, chains_file);
      end
      if (length[i] < 1) begin
        $fatal(1, "scan_shift: chain %0d has no flop", i);
      end
      total += length[i];
    end
    count_wrong = total != scan_flops;
    if (count_wrong) begin
      $error("scan_shift: the chains hold %0d flops, the netlist has %0d scan flops", total, scan_flops);
    end
    $display("scan_shift: %s, %0d chains, %0d scan flops", LEVEL, SCAN_CHAINS, total);
  endtask

  // A pattern of twice the longest chain, and some more, shifts through
  // every chain at once, so that each chain sees more bits out than it holds.
  task automatic make_patterns();
    int longest;
    bit [31:0] state;

    longest = 0;
    foreach (length[i]) begin
      longest = length[i] > longest ? length[i] : longest;
    end
    cycles = 2 * longest + 16;
    if (cycles > MAX_CYCLES) begin
      $fatal(1, "scan_shift: %0d shift cycles exceed the bench's %0d", cycles, MAX_CYCLES);
    end

    for (int i = 0; i < SCAN_CHAINS; i++) begin
      state = 32'h2545_f491 ^ (32'(i + 1) * 32'h9e37_79b9) ^ 32'(seed);
      for (int n = 0; n < cycles; n++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        pattern[i][n] = state[0];
      end
    end
  endtask

  // ==========================================================================
  // Shift
  // ==========================================================================

  // After edge m the last flop of a chain of length L holds the bit driven
  // before edge m-L+1, with the chain's inversions. Before that the chain
  // still holds its start state, which is X, so the first known bit at
  // scan_out gives the length that the simulation sees.
  task automatic sample(input bit fabric, input int edge_count);
    logic got;
    logic want;

    for (int i = 0; i < SCAN_CHAINS; i++) begin
      if (on_fabric[i] != fabric) continue;
      got = scan_out[i];
      if (measured[i] == 0 && (got === 1'b0 || got === 1'b1)) begin
        measured[i] = edge_count;
      end
      if (edge_count < length[i]) continue;
      want = pattern[i][edge_count - length[i]] ^ inversions[i][0];
      checked[i]++;
      if (got !== want) begin
        errors[i]++;
        if (errors[i] <= SHOWN_ERRORS) begin
          $display("scan_shift: chain %0d after edge %0d: scan_out %b, expected %b",
                   i, edge_count, got, want);
        end
      end
    end
  endtask

  task automatic drive(input bit fabric, input int bit_index);
    for (int i = 0; i < SCAN_CHAINS; i++) begin
      if (on_fabric[i] == fabric) begin
        scan_in[i] = pattern[i][bit_index];
      end
    end
  endtask

  task automatic shift(input bit fabric);
    drive(fabric, 0);
    for (int m = 1; m <= cycles; m++) begin
      if (fabric) begin
        @(negedge clk_fabric);
      end else begin
        @(negedge clk_core);
      end
      sample(fabric, m);
      if (m < cycles) begin
        drive(fabric, m);
      end
    end
  endtask

  // ==========================================================================
  // SRAM clocks
  // ==========================================================================

  // The clock gates' test enable follows scan_en, so every SRAM clock pin
  // must run through the shift. The first edges may be lost while the
  // counters learn the clocks' start level.
  bind fakeregfile_64x64 scan_sram_clock_count u_scan_clock_count (.rclk(rclk), .wclk(wclk));

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin : run
    int passed;
    int failed;

    void'($value$plusargs("chains=%s", chains_file));
    void'($value$plusargs("resets=%s", resets));
    void'($value$plusargs("scan_flops=%d", scan_flops));
    void'($value$plusargs("sram_clocks=%d", sram_clocks));
    void'($value$plusargs("seed=%d", seed));
    if (resets != "inactive" && resets != "asserted") begin
      $fatal(1, "scan_shift: +resets=%s, expected inactive or asserted", resets);
    end

    // The shift constraints hold scan_en alone, so the resets stay at the
    // level that +resets names
    rest_inputs(1'b0);
    hold_resets(resets == "asserted");
    scan_en = 1'b1;

    read_chains();
    make_patterns();
    $display("scan_shift: %0d shift cycles, resets %s", cycles, resets);

    scan_sram_clocks::counting = 1'b1;
    fork
      shift(1'b0);
      shift(1'b1);
    join
    scan_sram_clocks::counting = 1'b0;

    passed = 0;
    failed = 0;
    for (int i = 0; i < SCAN_CHAINS; i++) begin
      bit good;
      good = errors[i] == 0 && measured[i] == length[i] && checked[i] >= length[i];
      $display("scan_shift: chain %2d %s length %4d, seen %4d, inversions %4d, %4d bits checked, %0d wrong: %s",
               i, on_fabric[i] ? "clk_fabric" : "clk_core  ", length[i], measured[i], inversions[i],
               checked[i], errors[i], good ? "pass" : "FAIL");
      if (good) begin
        passed++;
      end else begin
        failed++;
      end
    end
    passed += !count_wrong;
    failed += count_wrong;

    scan_sram_clocks::minimum_edges = cycles - START_EDGES;
    -> scan_sram_clocks::report;
    #(PERIOD);
    passed += scan_sram_clocks::pins - scan_sram_clocks::failed;
    failed += scan_sram_clocks::failed;
    $display("scan_shift: %0d SRAM clock pins checked, the netlist has %0d", scan_sram_clocks::pins, sram_clocks);
    if (scan_sram_clocks::pins != sram_clocks) begin
      $error("scan_shift: the SRAM clock pins checked differ from the netlist's");
      failed++;
    end else begin
      passed++;
    end
    $display("scan_shift: %0d passed, %0d failed", passed, failed);
    if (failed > 0) begin
      $error("scan_shift: %0d checks of %s failed", failed, LEVEL);
    end
    $finish;
  end

endmodule
