// ============================================================================
// bus_reset_split_tb.sv
// Bus reset split across the configuration copy flops
// ============================================================================

`timescale 1ns/1fs

module bus_reset_split_tb;

  import rtr_pkg::CFG_W;
  import rtr_pkg::cfg_t;

  // ==========================================================================
  // Run settings
  // ==========================================================================

  localparam realtime CORE_PERIOD   = 0.909;
  localparam realtime FABRIC_PERIOD = 2.0;
  localparam realtime FABRIC_PHASE  = 0.37;
  localparam realtime DRIVE         = 0.25;

  // The split is applied 1 fs after edge X. Every core edge falls an odd
  // multiple of 0.5 ps from every fabric edge at these periods and this
  // phase, so no core edge sees the flops between X and the split.
  localparam realtime SPLIT = 1.0e-6;

  // Minimum reset lengths of the interface specification (8.1, 8.2)
  localparam int CORE_RESET_CYCLES   = 16;
  localparam int FABRIC_RESET_CYCLES = 4;

  // Fabric cycles allowed for a copy to start or land
  localparam int COPY_WAIT = 40;

  localparam int RANDOM_CASES = 8;

  localparam logic [11:0] ADDR_CONFIG = 12'h004;

  // Valid CONFIG words with ENABLE set that differ in 25 of the 28 field
  // bits: a 1 x 14 torus with TWIST 7, then a 16 x 16 torus with TWIST 8
  localparam logic [31:0] CONFIG_OLD = 32'h8007_d000;
  localparam logic [31:0] CONFIG_NEW = 32'h8ff8_ffff;

  localparam logic [CFG_W-1:0] LOW_HALF = CFG_W'((1 << (CFG_W / 2)) - 1);
  localparam logic [CFG_W-1:0] ODD_BITS = CFG_W'(29'h0aaa_aaaa);

  int    seed     = 1;
  int    cases    = 0;
  int    failed   = 0;
  int    faults   = 0;
  bit    watching = 1'b0;
  bit    saw_old;
  bit    saw_new;
  string label;
  cfg_t  holding_split_value;

  // ==========================================================================
  // Design
  // ==========================================================================

  logic        clk_core;
  logic        clk_fabric;
  logic        rst_core_n;
  logic        ahb_hresetn;
  logic        ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0]  ahb_htrans;
  logic        ahb_hwrite;
  logic [2:0]  ahb_hsize;
  logic        ahb_hready;
  logic [31:0] ahb_hwdata;
  logic [31:0] ahb_hrdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic        core_reset;
  logic        core_open;
  logic [3:0]  cfg_x;
  logic [3:0]  cfg_y;
  logic [3:0]  cfg_nx_m1;
  logic [3:0]  cfg_ny_m1;
  logic [3:0]  cfg_twist;
  logic [3:0]  cfg_dlx;
  logic [3:0]  cfg_dly;

  assign ahb_hready = ahb_hreadyout;

  rtr_control dut (
    .clk_core      (clk_core),
    .clk_fabric    (clk_fabric),
    .rst_core_n    (rst_core_n),
    .scan_en       (1'b0),
    .ahb_hresetn   (ahb_hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (3'b000),
    .ahb_hprot     (4'b0011),
    .ahb_hmastlock (1'b0),
    .ahb_hready    (ahb_hready),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .core_reset    (core_reset),
    .core_open     (core_open),
    .cfg_x         (cfg_x),
    .cfg_y         (cfg_y),
    .cfg_nx_m1     (cfg_nx_m1),
    .cfg_ny_m1     (cfg_ny_m1),
    .cfg_twist     (cfg_twist),
    .cfg_dlx       (cfg_dlx),
    .cfg_dly       (cfg_dly),
    .ev_in         (5'd0),
    .ev_out        (5'd0),
    .ev_drop       (9'd0),
    .link_pins_up  (4'd0)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  initial begin : core_clock
    clk_core = 1'b0;
    forever begin
      #(CORE_PERIOD / 2) clk_core = 1'b1;
      #(CORE_PERIOD / 2) clk_core = 1'b0;
    end
  end

  initial begin : fabric_clock
    clk_fabric = 1'b0;
    #(FABRIC_PHASE);
    forever begin
      #(FABRIC_PERIOD / 2) clk_fabric = 1'b1;
      #(FABRIC_PERIOD / 2) clk_fabric = 1'b0;
    end
  end

  // ==========================================================================
  // Shadow check
  // ==========================================================================

  function automatic logic [31:0] config_word(input cfg_t value);
    return {value.enable, 3'b000, value[27:0]};
  endfunction

  function automatic cfg_t config_fields(input logic [31:0] word);
    return cfg_t'({word[31], word[27:0]});
  endfunction

  // Three lines a case at most
  function automatic void fault(input string text);
    faults++;
    if (faults <= 3) $display("BUS_RESET_SPLIT FAIL %s: %s", label, text);
  endfunction

  function automatic void check_shadow();
    cfg_t shadow;
    shadow = dut.u_shadow.shadow;
    if (shadow === config_fields(CONFIG_OLD)) begin
      saw_old = 1'b1;
    end else if (shadow === config_fields(CONFIG_NEW)) begin
      saw_new = 1'b1;
    end else begin
      fault($sformatf("shadow %h at %0.3f ns, neither old %h nor new %h", config_word(shadow), $realtime,
                      CONFIG_OLD, CONFIG_NEW));
    end
  endfunction

  // Each core edge's value, from the split until the reset ends
  always @(negedge clk_core) begin
    if (watching) check_shadow();
  end

  // ==========================================================================
  // Bus
  // ==========================================================================

  task automatic bus_idle();
    ahb_hsel   = 1'b0;
    ahb_haddr  = 'x;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'bx;
    ahb_hsize  = 'x;
    ahb_hwdata = 'x;
  endtask

  // A single word write, its address phase ending at the next edge
  task automatic bus_write(input logic [11:0] address, input logic [31:0] data);
    ahb_hsel   = 1'b1;
    ahb_haddr  = address;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b1;
    ahb_hsize  = 3'b010;
    @(posedge clk_fabric);
    #(DRIVE);
    ahb_hsel   = 1'b0;
    ahb_haddr  = 'x;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'bx;
    ahb_hsize  = 'x;
    ahb_hwdata = data;
    do @(posedge clk_fabric); while (ahb_hreadyout !== 1'b1);
    if (ahb_hresp !== 1'b0) fault($sformatf("write of %h to 0x%03h ended with hresp %b", data, address, ahb_hresp));
    #(DRIVE);
    ahb_hwdata = 'x;
  endtask

  // ==========================================================================
  // Cases
  // ==========================================================================

  // The old word written and landed in the shadow
  task automatic configure_old();
    int waits;
    bus_write(ADDR_CONFIG, CONFIG_OLD);
    for (waits = 0; waits < COPY_WAIT; waits++) begin
      if (dut.u_shadow.shadow === config_fields(CONFIG_OLD)) break;
      @(posedge clk_fabric);
    end
    if (waits == COPY_WAIT) fault("the old word did not reach the shadow");
    #(DRIVE);
  endtask

  // Edge E loads the holding register for the new word, and X is E or E+1.
  // At X, the flops of the split take the value that a reset seen at X
  // gives them: a holding bit keeps its value from before X, copy_request
  // falls and pending rises. Every flop sees the reset from X+1 on. The
  // mended block's copy_loaded is not split: it only delays the request by
  // one edge, and at X+1 the reset is low in every flop, so either of its
  // values at X leaves copy_request low from X+1.
  task automatic split_at_edge(input logic [CFG_W-1:0] holding_split, input bit request_split,
                               input bit pending_split, input int offset);
    cfg_t earlier;
    logic start;
    int   waits;

    for (waits = 0; waits < COPY_WAIT; waits++) begin
      @(negedge clk_fabric);
      start   = dut.u_regs.copy_start;
      earlier = dut.u_regs.holding;
      @(posedge clk_fabric);
      if (start === 1'b1) break;
    end
    if (waits == COPY_WAIT) begin
      fault("the new word started no copy");
      return;
    end
    if (offset == 1) begin
      @(negedge clk_fabric);
      earlier = dut.u_regs.holding;
      @(posedge clk_fabric);
    end

    // Split at X
    #(SPLIT);
    ahb_hresetn = 1'b0;
    holding_split_value = (earlier & holding_split) | (dut.u_regs.holding & ~holding_split);
    force dut.u_regs.holding = holding_split_value;
    release dut.u_regs.holding;
    if (request_split) begin
      force dut.u_regs.copy_request = 1'b0;
      release dut.u_regs.copy_request;
    end
    if (pending_split) begin
      force dut.u_regs.pending = 1'b1;
      release dut.u_regs.pending;
    end
    watching = 1'b1;
    check_shadow();

    // Reset low at the minimum number of edges from X+1
    repeat (FABRIC_RESET_CYCLES) @(posedge clk_fabric);
    #(DRIVE);
    check_shadow();
    watching    = 1'b0;
    ahb_hresetn = 1'b1;
  endtask

  task automatic split_case(input string name, input logic [CFG_W-1:0] holding_split, input bit request_split,
                            input bit pending_split, input int offset);
    int    waits;
    string seen;

    cases++;
    faults  = 0;
    saw_old = 1'b0;
    saw_new = 1'b0;
    label   = $sformatf("case %0d (%s) at E%s, holding %h copy_request %0d pending %0d", cases, name,
                        offset == 1 ? "+1" : "", holding_split, request_split, pending_split);

    configure_old();
    fork
      bus_write(ADDR_CONFIG, CONFIG_NEW);
      split_at_edge(holding_split, request_split, pending_split, offset);
    join

    // The reset's own copy, so that the next case starts from a known word
    for (waits = 0; waits < COPY_WAIT; waits++) begin
      @(posedge clk_fabric);
      if (dut.u_shadow.shadow === cfg_t'('0)) break;
    end
    if (waits == COPY_WAIT) fault("the reset configuration did not reach the shadow");
    #(DRIVE);

    seen = saw_old ? (saw_new ? "old then new" : "old") : (saw_new ? "new" : "none");
    if (faults > 0) begin
      failed++;
      $display("%s: FAIL, %0d faults, shadow seen %s", label, faults, seen);
    end else begin
      $display("%s: PASS, shadow %s", label, seen);
    end
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin : run
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    // Both resets at their minimum length, then the core's copy of CONFIG 0
    label       = "start";
    rst_core_n  = 1'b0;
    ahb_hresetn = 1'b0;
    bus_idle();
    repeat (CORE_RESET_CYCLES) @(posedge clk_core);
    repeat (FABRIC_RESET_CYCLES) @(posedge clk_fabric);
    #(DRIVE);
    rst_core_n  = 1'b1;
    ahb_hresetn = 1'b1;
    repeat (COPY_WAIT) @(posedge clk_fabric);
    #(DRIVE);

    for (int offset = 0; offset < 2; offset++) begin
      for (int index = 0; index < CFG_W; index++) begin
        split_case($sformatf("bit %0d", index), CFG_W'(1) << index, 1'b0, 1'b0, offset);
      end
      split_case("every holding bit", '1, 1'b0, 1'b0, offset);
      split_case("copy_request", '0, 1'b1, 1'b0, offset);
      split_case("pending", '0, 1'b0, 1'b1, offset);
      split_case("every flop", '1, 1'b1, 1'b1, offset);
      split_case("low holding half", LOW_HALF, 1'b0, 1'b0, offset);
      split_case("high holding half", ~LOW_HALF, 1'b0, 1'b0, offset);
      split_case("low holding half, copy_request", LOW_HALF, 1'b1, 1'b0, offset);
      split_case("high holding half, pending", ~LOW_HALF, 1'b0, 1'b1, offset);
      split_case("odd holding bits, pending", ODD_BITS, 1'b0, 1'b1, offset);
      split_case("even holding bits, copy_request", ~ODD_BITS, 1'b1, 1'b0, offset);
      for (int index = 0; index < RANDOM_CASES; index++) begin
        split_case($sformatf("random %0d", index), CFG_W'($urandom), 1'($urandom_range(1)), 1'($urandom_range(1)),
                   offset);
      end
    end

    if (failed > 0) begin
      $display("BUS_RESET_SPLIT FAIL %0d cases of %0d", failed, cases);
      $error("bus_reset_split: %0d of %0d cases failed", failed, cases);
    end else begin
      $display("BUS_RESET_SPLIT PASS %0d cases, seed %0d", cases, seed);
    end
    $finish;
  end

  // A run that hangs is cut off
  initial begin : watchdog
    #(200_000.0);
    $display("BUS_RESET_SPLIT FAIL watchdog after %0d cases", cases);
    $fatal(1, "bus_reset_split: watchdog");
  end

endmodule
