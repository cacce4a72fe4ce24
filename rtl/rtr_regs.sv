// ============================================================================
// rtr_regs.sv
// AHB-Lite register block on the fabric clock
// ============================================================================

module rtr_regs
  import rtr_pkg::NUM_PORTS;
  import rtr_pkg::cfg_t;
#(
  parameter int NUM_COUNTERS = 2 * NUM_PORTS + 1
) (
  input  logic                          clk_fabric,
  input  logic                          scan_en,

  // AHB-Lite slave
  input  logic                          ahb_hresetn,
  input  logic                          ahb_hsel,
  input  logic [11:0]                   ahb_haddr,
  // Bit 1 alone tells NONSEQ and SEQ from IDLE and BUSY
  // verilator lint_off UNUSEDSIGNAL
  input  logic [1:0]                    ahb_htrans,
  // verilator lint_on UNUSEDSIGNAL
  input  logic                          ahb_hwrite,
  input  logic [2:0]                    ahb_hsize,
  input  logic                          ahb_hready,
  input  logic [31:0]                   ahb_hwdata,
  output logic [31:0]                   ahb_hrdata,
  output logic                          ahb_hreadyout,
  output logic                          ahb_hresp,

  // Configuration copy crossing
  output logic                          copy_request,
  output cfg_t                          holding,
  input  logic                          copy_ack,
  input  logic                          copy_wanted,

  // Snapshot crossing
  output logic                          snapshot_request,
  input  logic                          snapshot_ack,
  input  logic [NUM_COUNTERS-1:0][31:0] snapshot,

  // Core reset and link state, core domain
  input  logic                          core_reset,
  input  logic [3:0]                    link_up
);

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [31:0] ID_VALUE      = 32'h4645_5203;
  localparam logic [9:0]  WORD_ID       = 10'd0;
  localparam logic [9:0]  WORD_CONFIG   = 10'd1;
  localparam logic [9:0]  WORD_STATUS   = 10'd2;
  localparam logic [9:0]  WORD_COUNTER  = 10'd4;
  localparam logic [9:0]  WORD_LAST     = WORD_COUNTER + 10'(NUM_COUNTERS - 1);
  localparam logic [2:0]  SIZE_WORD     = 3'b010;

  typedef enum logic [1:0] {
    DATA_IDLE,
    DATA_WRITE,
    DATA_COUNTER,
    DATA_ERROR
  } data_state_t;

  data_state_t state;
  cfg_t        config_value;
  logic [3:0]  counter_index;
  logic        pending;

  logic        copy_ack_seen;
  logic        copy_wanted_seen;
  logic        snapshot_ack_seen;
  logic        core_in_reset;
  logic [3:0]  link_up_seen;
  logic        write_ignored;

  // ==========================================================================
  // Synchronizers from the core domain
  // ==========================================================================

  rtr_sync u_copy_ack_sync (
    .clk (clk_fabric),
    .d   (copy_ack),
    .q   (copy_ack_seen)
  );

  rtr_sync u_copy_wanted_sync (
    .clk (clk_fabric),
    .d   (copy_wanted),
    .q   (copy_wanted_seen)
  );

  rtr_sync u_snapshot_ack_sync (
    .clk (clk_fabric),
    .d   (snapshot_ack),
    .q   (snapshot_ack_seen)
  );

  rtr_sync u_core_reset_sync (
    .clk (clk_fabric),
    .d   (core_reset),
    .q   (core_in_reset)
  );

  // The bus reset clears the link state, so that the first read after a
  // fabric reset never returns a stale 1 from before it.
  rtr_sync_clear #(
    .WIDTH (4)
  ) u_link_up_sync (
    .clk   (clk_fabric),
    .clear (!ahb_hresetn),
    .d     (link_up),
    .q     (link_up_seen)
  );

  // ==========================================================================
  // Address phase decode
  // ==========================================================================

  logic        access;
  logic        read_only;
  logic        ignored;
  logic        transfer;
  logic [9:0]  word;
  logic        is_id;
  logic        is_config;
  logic        is_status;
  logic        is_counter;
  logic        refused;
  logic        copy_busy;
  logic [31:0] read_value;

  assign access     = ahb_hsel & ahb_htrans[1] & ahb_hready;
  assign word       = ahb_haddr[11:2];
  assign is_id      = word == WORD_ID;
  assign is_config  = word == WORD_CONFIG;
  assign is_status  = word == WORD_STATUS;
  assign is_counter = (word >= WORD_COUNTER) & (word <= WORD_LAST);

  // A word write to ID, STATUS or a counter is no transfer for the logic
  // below, so it ends with OKAY and no wait state and only sets
  // WRITE_IGNORED. It needs no state term: an address phase ends only with
  // ahb_hready high, and that happens only in DATA_IDLE.
  assign read_only = is_id | is_status | is_counter;
  assign ignored   = access & ahb_hwrite & (ahb_hsize == SIZE_WORD)
                   & (ahb_haddr[1:0] == 2'b00) & read_only;
  assign transfer  = access & !ignored;

  assign refused = (ahb_hsize != SIZE_WORD)
                 | (ahb_haddr[1:0] != 2'b00)
                 | !(is_id | is_config | is_status | is_counter)
                 | (ahb_hwrite & !is_config)
                 | (!ahb_hwrite & is_counter & core_in_reset);

  always_comb begin
    read_value = '0;
    if (is_id)
      read_value = ID_VALUE;
    if (is_config)
      read_value = {config_value.enable, 3'b000, config_value[27:0]};
    if (is_status)
      read_value = {25'd0, write_ignored, link_up_seen, copy_busy, core_in_reset};
  end

  // ==========================================================================
  // CONFIG value check
  // ==========================================================================

  // The value is checked from ahb_hwdata in the wait state of the write, so
  // that ahb_hreadyout and ahb_hresp stay registered against the 1.0 ns
  // input and output budgets of the bus.
  cfg_t       written;
  logic [4:0] twist_half;
  logic       twist_ok;
  logic       value_ok;
  logic       config_written;

  assign written    = cfg_t'({ahb_hwdata[31], ahb_hwdata[27:0]});
  assign twist_half = ({1'b0, written.ny_m1} + 5'd1) >> 1;
  assign twist_ok   = (written.twist == 4'd0)
                    | (written.ny_m1[0] & ({1'b0, written.twist} == twist_half));

  assign value_ok = (written.x <= written.nx_m1)
                  & (written.y <= written.ny_m1)
                  & (written.dlx <= written.nx_m1)
                  & (written.dly <= written.ny_m1)
                  & (ahb_hwdata[30:28] == 3'b000)
                  & twist_ok;

  assign config_written = (state == DATA_WRITE) & value_ok;

  // ==========================================================================
  // Data phase
  // ==========================================================================

  always_ff @(posedge clk_fabric) begin
    if (!ahb_hresetn) begin
      state            <= DATA_IDLE;
      ahb_hreadyout    <= 1'b1;
      ahb_hresp        <= 1'b0;
      config_value     <= '0;
      counter_index    <= '0;
      snapshot_request <= 1'b0;
    end else begin
      case (state)
        DATA_IDLE: begin
          ahb_hreadyout <= 1'b1;
          ahb_hresp     <= 1'b0;
          if (transfer) begin
            if (refused) begin
              state         <= DATA_ERROR;
              ahb_hreadyout <= 1'b0;
              ahb_hresp     <= 1'b1;
            end else if (ahb_hwrite) begin
              state         <= DATA_WRITE;
              ahb_hreadyout <= 1'b0;
            end else if (is_counter) begin
              state         <= DATA_COUNTER;
              ahb_hreadyout <= 1'b0;
              counter_index <= 4'(word - WORD_COUNTER);
            end
          end
        end

        DATA_WRITE: begin
          if (value_ok) begin
            state         <= DATA_IDLE;
            ahb_hreadyout <= 1'b1;
            config_value  <= written;
          end else begin
            state     <= DATA_ERROR;
            ahb_hresp <= 1'b1;
          end
        end

        // A new snapshot is asked for only once the core has dropped the
        // acknowledge of the last one, and the core's reset ends the read
        // with ERROR, so the bus never waits on a core in reset.
        DATA_COUNTER: begin
          if (core_in_reset) begin
            state            <= DATA_ERROR;
            ahb_hresp        <= 1'b1;
            snapshot_request <= 1'b0;
          end else if (snapshot_request & snapshot_ack_seen) begin
            state            <= DATA_IDLE;
            ahb_hreadyout    <= 1'b1;
            snapshot_request <= 1'b0;
          end else if (!snapshot_ack_seen) begin
            snapshot_request <= 1'b1;
          end
        end

        DATA_ERROR: begin
          state         <= DATA_IDLE;
          ahb_hreadyout <= 1'b1;
        end

        default: begin
          state <= DATA_IDLE;
        end
      endcase
    end
  end

  // ==========================================================================
  // Read data
  // ==========================================================================

  // The word loads at the end of a read's address phase, or with the counter
  // that its snapshot brought, and is cleared during the bus reset. The reset
  // may be asserted at any time, so the clear comes through a synchronizer
  // and never reaches the gate's enable within an edge's setup window.
  logic        bus_reset_released;
  logic        read_taken;
  logic        counter_taken;
  logic        hrdata_load;
  logic [31:0] hrdata_next;

  rtr_sync u_bus_reset_sync (
    .clk (clk_fabric),
    .d   (ahb_hresetn),
    .q   (bus_reset_released)
  );

  assign read_taken    = (state == DATA_IDLE) & transfer & !refused & !ahb_hwrite & !is_counter;
  assign counter_taken = (state == DATA_COUNTER) & !core_in_reset & snapshot_request & snapshot_ack_seen;
  assign hrdata_load   = !bus_reset_released | read_taken | counter_taken;

  always_comb begin
    if (counter_taken) begin
      hrdata_next = snapshot[counter_index];
    end else if (read_taken) begin
      hrdata_next = read_value;
    end else begin
      hrdata_next = '0;
    end
  end

  // ==========================================================================
  // WRITE_IGNORED
  // ==========================================================================

  // Set by an ignored write and cleared by the STATUS read that returns it.
  // Both end an address phase, and only one ends at an edge.
  always_ff @(posedge clk_fabric) begin
    if (!ahb_hresetn)
      write_ignored <= 1'b0;
    else if (ignored)
      write_ignored <= 1'b1;
    else if (read_taken & is_status)
      write_ignored <= 1'b0;
  end

  rtr_gated_bank #(
    .WIDTH (32)
  ) u_hrdata_bank (
    .clk         (clk_fabric),
    .enable      (hrdata_load),
    .test_enable (scan_en),
    .d           (hrdata_next),
    .q           (ahb_hrdata)
  );

  // ==========================================================================
  // Configuration copy
  // ==========================================================================

  // A copy starts only while the core side is seen idle, and the holding
  // register is loaded in that edge alone. It then holds through the whole
  // handshake, and the minimum length of either reset outlasts a request
  // still in flight through the other domain's synchronizer.
  //
  // The request rises one edge after the load. A bus reset asserted near the
  // edge of the load may leave the holding register part loaded, but it is
  // then low at the next edge and the request stays low. One asserted near
  // the edge of the request finds the holding register whole.
  logic copy_idle;
  logic copy_start;
  logic copy_loaded;

  assign copy_idle  = !copy_loaded & !copy_request & !copy_ack_seen;
  assign copy_start = copy_idle & (pending | copy_wanted_seen);
  assign copy_busy  = pending | copy_wanted_seen | copy_loaded | (copy_request & !copy_ack_seen);

  always_ff @(posedge clk_fabric) begin
    if (!ahb_hresetn) begin
      pending      <= 1'b1;
      copy_loaded  <= 1'b0;
      copy_request <= 1'b0;
    end else begin
      pending     <= (pending & !copy_start) | config_written;
      copy_loaded <= copy_start;
      if (copy_loaded)
        copy_request <= 1'b1;
      else if (copy_ack_seen)
        copy_request <= 1'b0;
    end
  end

  // Holding register, no reset
  always_ff @(posedge clk_fabric) begin
    if (ahb_hresetn & copy_start)
      holding <= config_value;
  end

endmodule
