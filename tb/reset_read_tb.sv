// ============================================================================
// reset_read_tb.sv
// First register reads after each reset, from X
// ============================================================================

`timescale 1ns/1ps

`define NETLIST_TOP

module reset_read_tb;

  `include "netlist_dut.svh"

  // ==========================================================================
  // Run settings
  // ==========================================================================

  localparam realtime CORE_PERIOD   = 1.0;
  localparam realtime FABRIC_PERIOD = 2.0;
  localparam realtime FABRIC_PHASE  = 0.37;
  localparam realtime DRIVE         = 0.25;

  // Minimum reset lengths of the interface specification (8.1, 8.2)
  localparam int CORE_RESET_CYCLES   = 16;
  localparam int FABRIC_RESET_CYCLES = 4;

  // Register map (interface specification, 9.2 and 9.3)
  localparam logic [11:0] ADDR_ID      = 12'h000;
  localparam logic [11:0] ADDR_CONFIG  = 12'h004;
  localparam logic [11:0] ADDR_STATUS  = 12'h008;
  localparam logic [11:0] ADDR_COUNTER = 12'h010;
  localparam int          COUNTERS     = 11;
  localparam logic [31:0] ID_VALUE     = 32'h4645_5203;

  // This chip at (0, 0) of a 3 x 3 torus, ENABLE set
  localparam logic [31:0] CONFIG_OPEN  = 32'h8000_2200;

  // A counter read ends with ERROR while the core is in reset, so it is
  // repeated until it ends with OKAY, at most this many times
  localparam int COUNTER_TRIES = 40;

  string       run_case = "both";
  int          seed     = 1;
  int          faults   = 0;
  int          reads    = 0;
  string       phase    = "power-up";
  logic [31:0] config_expect;
  logic [31:0] status_expect;
  logic [31:0] counter_expect [COUNTERS];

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

  task automatic core_cycles(input int count);
    repeat (count) @(posedge clk_core);
    #(DRIVE);
  endtask

  // ==========================================================================
  // Faults
  // ==========================================================================

  function automatic void fault(input string text);
    faults++;
    $display("RESET_READ FAIL %s, %s: %s", run_case, phase, text);
  endfunction

  // ==========================================================================
  // Resets
  // ==========================================================================

  // Low for exactly the minimum number of core cycles, from a fraction of
  // a cycle, so that the pin is asynchronous to clk_core
  task automatic core_reset_pulse();
    @(posedge clk_core);
    #((0.1 + 0.8 * real'($urandom_range(100)) / 100.0) * CORE_PERIOD);
    rst_core_n = 1'b0;
    #(CORE_RESET_CYCLES * CORE_PERIOD);
    rst_core_n = 1'b1;
  endtask

  // Sampled low at exactly the minimum number of fabric edges. Before its
  // last edge the read data must already hold its reset value, and the bus
  // response must be ready and OKAY.
  task automatic fabric_reset_pulse();
    @(posedge clk_fabric);
    #(DRIVE);
    ahb_hresetn = 1'b0;
    repeat (FABRIC_RESET_CYCLES - 1) @(posedge clk_fabric);
    @(negedge clk_fabric);
    if (ahb_hrdata !== 32'h0) begin
      fault($sformatf("ahb_hrdata is %h in the last fabric reset cycle, 0 expected", ahb_hrdata));
    end
    if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) begin
      fault($sformatf("hreadyout %b and hresp %b in the fabric reset, 1 and 0 expected", ahb_hreadyout, ahb_hresp));
    end
    @(posedge clk_fabric);
    #(DRIVE);
    ahb_hresetn = 1'b1;
  endtask

  // The resets of the case, each at its minimum length. Together, both start
  // in one fabric cycle; in both_core_first the fabric reset starts ten core
  // cycles after the core reset and ends after it.
  task automatic case_resets();
    case (run_case)
      "both": begin
        fork
          core_reset_pulse();
          fabric_reset_pulse();
        join
      end
      "both_core_first": begin
        fork
          core_reset_pulse();
          begin
            #(10 * CORE_PERIOD);
            fabric_reset_pulse();
          end
        join
      end
      "core": begin
        core_reset_pulse();
      end
      "fabric": begin
        fabric_reset_pulse();
      end
      default: begin
        fault("unknown case");
      end
    endcase
  endtask

  // ==========================================================================
  // Bus transfers
  // ==========================================================================

  // The data phase is judged in the middle of each of its cycles
  task automatic data_phase(input logic [11:0] address, output logic error);
    for (int waits = 0; ; waits++) begin
      @(negedge clk_fabric);
      if (ahb_hreadyout !== 1'b0) break;
      if (waits > 64) begin
        fault($sformatf("transfer at 0x%03h still waits after 64 fabric cycles", address));
        break;
      end
    end
    error = ahb_hresp;
    if (ahb_hreadyout !== 1'b1 || (error !== 1'b0 && error !== 1'b1)) begin
      fault($sformatf("transfer at 0x%03h ended with hreadyout %b and hresp %b", address, ahb_hreadyout, error));
      error = 1'b1;
    end
  endtask

  // One transfer whose address phase ends at the next rising edge of
  // clk_fabric
  task automatic address_phase(input logic [11:0] address, input logic write);
    ahb_hsel   = 1'b1;
    ahb_haddr  = address;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_hsize  = 3'b010;
    @(posedge clk_fabric);
    #(DRIVE);
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b00;
    ahb_haddr  = 'x;
    ahb_hwrite = 1'bx;
    ahb_hsize  = 'x;
  endtask

  task automatic bus_read(input logic [11:0] address, output logic [31:0] data, output logic error);
    address_phase(address, 1'b0);
    data_phase(address, error);
    data = ahb_hrdata;
    @(posedge clk_fabric);
    #(DRIVE);
    reads++;
  endtask

  task automatic bus_write(input logic [11:0] address, input logic [31:0] data);
    logic error;
    address_phase(address, 1'b1);
    ahb_hwdata = data;
    data_phase(address, error);
    if (error !== 1'b0) fault($sformatf("write of %h to 0x%03h ended with ERROR", data, address));
    @(posedge clk_fabric);
    #(DRIVE);
    ahb_hwdata = 'x;
  endtask

  // ==========================================================================
  // First reads
  // ==========================================================================

  task automatic expect_read(input logic [11:0] address, input logic [31:0] value, input logic [31:0] care,
                             input string name);
    logic [31:0] data;
    logic        error;
    bus_read(address, data, error);
    if (error !== 1'b0) begin
      fault($sformatf("first read of %s ended with ERROR", name));
    end else if ((data & care) !== (value & care)) begin
      fault($sformatf("first read of %s gave %h, %h expected in the bits %h", name, data, value, care));
    end else begin
      $display("reset_read: %s: %s read %h", phase, name, data);
    end
  endtask

  // STATUS: LINK_UP and the upper bits 0 with every peer down, and
  // WRITE_IGNORED 0 after a bus reset. CORE_RESET and COPY_BUSY come from
  // synchronizers that the bus reset leaves alone, so they are printed and
  // not judged.
  task automatic first_registers();
    expect_read(ADDR_STATUS, status_expect, 32'hffff_fffc, "STATUS");
    expect_read(ADDR_CONFIG, config_expect, 32'hffff_ffff, "CONFIG");
    expect_read(ADDR_ID, ID_VALUE, 32'hffff_ffff, "ID");
  endtask

  // Each counter's first read that ends with OKAY
  task automatic first_counters();
    logic [31:0] data;
    logic        error;
    int          tries;
    for (int index = 0; index < COUNTERS; index++) begin
      tries = 0;
      do begin
        bus_read(ADDR_COUNTER + 12'(4 * index), data, error);
        tries++;
      end while (error === 1'b1 && tries < COUNTER_TRIES);
      if (error !== 1'b0) begin
        fault($sformatf("counter %0d still ended with ERROR after %0d reads", index, tries));
      end else if (data !== counter_expect[index]) begin
        fault($sformatf("first read of counter %0d gave %h, %h expected", index, data, counter_expect[index]));
      end else begin
        $display("reset_read: %s: counter %0d read %h at read %0d", phase, index, data, tries);
      end
    end
  endtask

  // The fabric reset's first read is taken at the first edge after it; a
  // core reset's counters are read from the edge after the pin's release
  task automatic first_reads();
    if (run_case != "core") begin
      config_expect = '0;
      status_expect = '0;
      first_registers();
    end
    if (run_case != "fabric") begin
      foreach (counter_expect[index]) counter_expect[index] = '0;
    end
    first_counters();
    if (run_case == "core") begin
      first_registers();
    end
  endtask

  // ==========================================================================
  // Traffic that gives every counter a value
  // ==========================================================================

  // Peers up, each returning 16 credits a VC, and the local port ready
  task automatic open_ports();
    bus_write(ADDR_CONFIG, CONFIG_OPEN);
    config_expect = CONFIG_OPEN;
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
    for (int wait_cycles = 0; wait_cycles < 200; wait_cycles++) begin
      if ((&{xm_in_up, xp_in_up, ym_in_up, yp_in_up, loc_in_ready}) === 1'b1) break;
      core_cycles(1);
    end
    if ((&{xm_in_up, xp_in_up, ym_in_up, yp_in_up, loc_in_ready}) !== 1'b1) fault("the ports did not open");
    core_cycles(4);
  endtask

  // One flit on the local port, taken because class 0 was ready in the
  // cycle before
  task automatic local_flit(input logic [7:0] side);
    while (loc_in_ready[0] !== 1'b1) core_cycles(1);
    core_cycles(1);
    loc_in_valid = 1'b1;
    loc_in_class = 1'b0;
    loc_in_side  = side;
    loc_in_flit  = {8{24'h5a5a5a, side}};
    core_cycles(1);
    loc_in_valid = 1'b0;
    loc_in_side  = 'x;
    loc_in_flit  = 'x;
    core_cycles(3);
  endtask

`define RESET_READ_LINK_FLIT(link, side) \
    link``_in_valid = 1'b1; \
    link``_in_vc    = 2'd0; \
    link``_in_side  = side; \
    link``_in_flit  = {256{1'b1}}; \
    core_cycles(1); \
    link``_in_valid = 1'b0; \
    link``_in_vc    = 'x; \
    link``_in_side  = 'x; \
    link``_in_flit  = 'x; \
    core_cycles(3);

  // One flit to each output from the local port, one to a destination
  // outside the rings, and one from each link to the local port. Every
  // counter then reads at least 1, and the values are kept for the reads
  // after a fabric reset alone.
  task automatic load_counters();
    logic [31:0] data;
    logic        error;
    open_ports();
    local_flit(8'h01);
    local_flit(8'h02);
    local_flit(8'h10);
    local_flit(8'h20);
    local_flit(8'h00);
    local_flit(8'h33);
    `RESET_READ_LINK_FLIT(xm, 8'h00)
    `RESET_READ_LINK_FLIT(xp, 8'h00)
    `RESET_READ_LINK_FLIT(ym, 8'h00)
    `RESET_READ_LINK_FLIT(yp, 8'h00)
    core_cycles(60);
    for (int index = 0; index < COUNTERS; index++) begin
      bus_read(ADDR_COUNTER + 12'(4 * index), data, error);
      if (error !== 1'b0 || data === 32'h0 || $isunknown(data)) begin
        fault($sformatf("counter %0d reads %h (hresp %b) after the traffic, a count expected", index, data, error));
      end
      counter_expect[index] = data;
    end
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin : run
    logic [31:0] data;
    logic        error;

    void'($value$plusargs("case=%s", run_case));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    // Inputs at rest from time 0, peers down, every qualified field X;
    // the design and its clock gates' latches start X
    rest_inputs(1'bx);
    rst_core_n  = 1'b1;
    ahb_hresetn = 1'b1;
    config_expect = '0;
    status_expect = '0;
    foreach (counter_expect[index]) counter_expect[index] = '0;

    // From X. A reset alone follows the other domain's reset, so that the
    // bus works and the domain under test is still unknown.
    phase = "from X";
    if (run_case == "core") begin
      fabric_reset_pulse();
      repeat (20) @(posedge clk_fabric);
    end else if (run_case == "fabric") begin
      core_reset_pulse();
      core_cycles(40);
    end
    case_resets();
    first_reads();

    // From a known state: every counter counts, WRITE_IGNORED is set by a
    // write to ID, and the read data holds ID. A four-state run takes an
    // unknown gate enable as a clock edge, so only known values show a gate
    // that stays shut in a reset. A core reset alone keeps WRITE_IGNORED.
    phase = "from counts";
    load_counters();
    bus_write(ADDR_ID, 32'hffff_ffff);
    status_expect = 32'h0000_0040;
    bus_read(ADDR_ID, data, error);
    rest_inputs(1'bx);
    case_resets();
    first_reads();

    if (reads == 0) fault("no read was made");
    if (faults > 0) begin
      $error("reset_read: %0d faults in case %s", faults, run_case);
    end else begin
      $display("RESET_READ PASS %s: %0d reads", run_case, reads);
    end
    $finish;
  end

  // A run that hangs is cut off
  initial begin : watchdog
    #(40000 * CORE_PERIOD);
    $error("reset_read: case %s did not end", run_case);
    $finish;
  end

endmodule
