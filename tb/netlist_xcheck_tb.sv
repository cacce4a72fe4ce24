// ============================================================================
// netlist_xcheck_tb.sv
// Control outputs of a routed netlist known after reset
// ============================================================================

`timescale 1ns/1ps

module netlist_xcheck_tb;

  `include "netlist_dut.svh"

  // ==========================================================================
  // Run settings
  // ==========================================================================

  localparam realtime CORE_PERIOD   = 1.0;
  localparam realtime FABRIC_PERIOD = 2.0;
  localparam realtime FABRIC_PHASE  = 0.37;
  localparam realtime DRIVE         = 0.25;

  // Minimum reset lengths of the interface specification (8.1, 8.2)
  int core_reset_cycles   = 16;
  int fabric_reset_cycles = 4;
  int idle_cycles         = 400;
  int open_cycles         = 300;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  longint core_edges = 0;

  initial begin : core_clock
    clk_core = 1'b0;
    forever begin
      #(CORE_PERIOD / 2) clk_core = 1'b1;
      core_edges++;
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

  task automatic core_cycles(input int count);
    repeat (count) @(posedge clk_core);
    #(DRIVE);
  endtask

  task automatic fabric_cycles(input int count);
    repeat (count) @(posedge clk_fabric);
    #(DRIVE);
  endtask

  // ==========================================================================
  // Output check
  // ==========================================================================

  string phase    = "reset";
  bit    checking = 1'b0;
  int    x_samples [string];
  string x_phase   [string];
  longint x_edge   [string];
  string x_order   [$];
  int    samples   [string];

  // Each bit that is X or Z in a sample is named once, at its first sample.
  task automatic check(input string name, input logic [255:0] value, input int width);
    string bit_name;

    for (int i = 0; i < width; i++) begin
      if (value[i] === 1'b0 || value[i] === 1'b1) continue;
      bit_name = width == 1 ? name : $sformatf("%s[%0d]", name, i);
      if (!x_samples.exists(bit_name)) begin
        x_samples[bit_name] = 0;
        x_phase[bit_name]   = phase;
        x_edge[bit_name]    = core_edges;
        x_order.push_back(bit_name);
        $display("netlist_xcheck: %s is %b after core edge %0d (%s)", bit_name, value[i], core_edges, phase);
      end
      x_samples[bit_name]++;
    end
  endtask

  // Fields qualified by a valid or a read data phase may stay unknown while
  // it is low, and scan_out shows the last flop of each chain, which is often
  // a data flop. They are reported and not judged.
  int excluded_x [string];

  task automatic note_excluded(input string name, input logic [255:0] value, input int width);
    int unknown;

    unknown = 0;
    for (int i = 0; i < width; i++) begin
      unknown += !(value[i] === 1'b0 || value[i] === 1'b1);
    end
    if (!excluded_x.exists(name) || unknown > excluded_x[name]) begin
      excluded_x[name] = unknown;
    end
  endtask

`ifdef NETLIST_TOP

  // Control outputs: valids, credits, up bits, ready and the bus response
`define XCHECK_LINK(link) \
    check(`"link``_in_credit`", link``_in_credit, 4); \
    check(`"link``_in_up`",     link``_in_up,     1); \
    check(`"link``_out_valid`", link``_out_valid, 1); \
    note_excluded(`"link``_out_vc`",   link``_out_vc,   2); \
    note_excluded(`"link``_out_flit`", link``_out_flit, 256); \
    note_excluded(`"link``_out_side`", link``_out_side, 8);

  task automatic check_outputs();
    `XCHECK_LINK(xm)
    `XCHECK_LINK(xp)
    `XCHECK_LINK(ym)
    `XCHECK_LINK(yp)
    check("loc_in_ready",  loc_in_ready,  2);
    check("loc_out_valid", loc_out_valid, 1);
    check("ahb_hreadyout", ahb_hreadyout, 1);
    check("ahb_hresp",     ahb_hresp,     1);
    note_excluded("loc_out_class", loc_out_class, 1);
    note_excluded("loc_out_flit",  loc_out_flit,  256);
    note_excluded("loc_out_side",  loc_out_side,  8);
    note_excluded("ahb_hrdata",    ahb_hrdata,    32);
    note_excluded("scan_out",      scan_out,      21);
  endtask

`else

  task automatic check_outputs();
    check("in_credit",  in_credit,  4);
    check("in_up",      in_up,      1);
    check("out_valid",  out_valid,  1);
    check("req_valid",  req_valid,  8);
    check("st_valid",   st_valid,   1);
    check("cred_count", cred_count, 20);
    check("cnt_in",     cnt_in,     1);
    check("cnt_out",    cnt_out,    1);
    check("cnt_drop",   cnt_drop,   2);
    note_excluded("out_vc",    out_vc,    2);
    note_excluded("out_flit",  out_flit,  256);
    note_excluded("out_side",  out_side,  8);
    note_excluded("req_port",  req_port,  40);
    note_excluded("req_level", req_level, 8);
    note_excluded("st_vc",     st_vc,     2);
    note_excluded("st_flit",   st_flit,   256);
    note_excluded("st_side",   st_side,   8);
    note_excluded("scan_out",  scan_out,  4);
  endtask

`endif

  // Every output is sampled in the middle of each core cycle
  always @(negedge clk_core) begin
    if (checking) begin
      check_outputs();
      samples[phase]++;
    end
  end

  // ==========================================================================
  // Reset and the open phase
  // ==========================================================================

`ifdef NETLIST_TOP

  // Core and fabric resets from time 0; the fabric reset ends first, which
  // the specification allows (8.3).
  task automatic reset_level();
    hold_resets(1'b1);
    fork
      begin
        fabric_cycles(fabric_reset_cycles);
        ahb_hresetn = 1'b1;
      end
      begin
        core_cycles(core_reset_cycles);
        rst_core_n = 1'b1;
      end
    join
  endtask

  // One AHB-Lite write; HREADY follows HREADYOUT as the bus would.
  task automatic bus_write(input logic [11:0] address, input logic [31:0] data);
    ahb_hsel   = 1'b1;
    ahb_haddr  = address;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b1;
    ahb_hsize  = 3'b010;
    force ahb_hready = ahb_hreadyout;
    fabric_cycles(1);
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = data;
    // The data phase is judged in the middle of each of its cycles
    for (int wait_states = 0; ; wait_states++) begin
      @(negedge clk_fabric);
      if (ahb_hreadyout === 1'b1) break;
      if (wait_states > 64) begin
        $error("netlist_xcheck: write to 0x%03h still waits after 64 fabric cycles", address);
        break;
      end
    end
    if (ahb_hresp !== 1'b0) begin
      $error("netlist_xcheck: write of 0x%08h to 0x%03h ended with hresp %b", data, address, ahb_hresp);
    end
    fabric_cycles(1);
    release ahb_hready;
    ahb_hready = 1'b1;
  endtask

  // CONFIG with ENABLE set on a ring of one chip; every peer comes up and
  // returns its 16 credits a VC, and the NoC is ready.
  task automatic open_level();
    bus_write(12'h004, 32'h8000_0000);
    core_cycles(1);
    xm_out_up     = 1'b1;
    xp_out_up     = 1'b1;
    ym_out_up     = 1'b1;
    yp_out_up     = 1'b1;
    loc_out_ready = 2'b11;
    core_cycles(4);
    xm_out_credit = 4'hf;
    xp_out_credit = 4'hf;
    ym_out_credit = 4'hf;
    yp_out_credit = 4'hf;
    core_cycles(16);
    xm_out_credit = 4'h0;
    xp_out_credit = 4'h0;
    ym_out_credit = 4'h0;
    yp_out_credit = 4'h0;
  endtask

  function automatic logic opened();
    return &{xm_in_up, xp_in_up, ym_in_up, yp_in_up, loc_in_ready};
  endfunction

`else

  task automatic reset_level();
    hold_resets(1'b1);
    core_cycles(core_reset_cycles);
    core_reset = 1'b0;
  endtask

  // The top opens the port and the peer comes up and returns its credits
  task automatic open_level();
    core_open = 1'b1;
    out_up    = 1'b1;
    core_cycles(4);
    out_credit = 4'hf;
    core_cycles(16);
    out_credit = 4'h0;
  endtask

  function automatic logic opened();
    return in_up;
  endfunction

`endif

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin : run
    longint opened_edge;

    void'($value$plusargs("core_reset_cycles=%d", core_reset_cycles));
    void'($value$plusargs("fabric_reset_cycles=%d", fabric_reset_cycles));
    void'($value$plusargs("idle_cycles=%d", idle_cycles));
    void'($value$plusargs("open_cycles=%d", open_cycles));
    if (core_reset_cycles < 16 || fabric_reset_cycles < 4) begin
      $fatal(1, "netlist_xcheck: resets shorter than the specified minimum");
    end

    // Idle inputs from time 0; the fields that a low valid qualifies are X
    rest_inputs(1'bx);
    reset_level();
`ifdef NETLIST_TOP
    $display("netlist_xcheck: %s, rst_core_n released after core edge %0d, ahb_hresetn after fabric edge %0d",
             LEVEL, core_reset_cycles, fabric_reset_cycles);
`else
    $display("netlist_xcheck: %s, core_reset released after core edge %0d", LEVEL, core_reset_cycles);
`endif

    phase    = "idle";
    checking = 1'b1;
    core_cycles(idle_cycles);

    phase = "open";
    open_level();
    opened_edge = -1;
    for (int n = 0; n < open_cycles; n++) begin
      core_cycles(1);
      if (opened_edge < 0 && opened() === 1'b1) begin
        opened_edge = core_edges;
      end
    end
    checking = 1'b0;

    // Summary
    foreach (excluded_x[name]) begin
      $display("netlist_xcheck: excluded %s: at most %0d unknown bits in a sample", name, excluded_x[name]);
    end
    if (opened_edge < 0) begin
      $error("netlist_xcheck: the ports did not open in the open phase, which then checks little");
    end else begin
      $display("netlist_xcheck: the ports were open after core edge %0d", opened_edge);
    end
    $display("netlist_xcheck: %0d idle and %0d open samples", samples["idle"], samples["open"]);
    foreach (x_order[i]) begin
      $display("netlist_xcheck: X output %s: %0d samples, first after core edge %0d (%s)",
               x_order[i], x_samples[x_order[i]], x_edge[x_order[i]], x_phase[x_order[i]]);
    end
    if (x_order.size() > 0) begin
      $error("netlist_xcheck: %0d control output bits of %s were X or Z after reset", x_order.size(), LEVEL);
    end else begin
      $display("netlist_xcheck: no control output of %s was X or Z after reset", LEVEL);
    end
    $finish;
  end

endmodule
