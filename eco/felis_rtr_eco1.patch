ECO 1 of felis_rtr: link state in STATUS and ID 0x46455202, applied by
eco/eco1.mk to a copy of rtl/, tb/, model/ and design.json under build/.

diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -21,6 +21,7 @@
     "rtl/rtr_route_config.sv",
     "rtl/rtr_sram_64x64.sv",
     "rtl/rtr_sync.sv",
+    "rtl/rtr_sync_clear.sv",
     "rtl/rtr_xbar.sv"
   ],
   "inc": [],
@@ -65,9 +66,9 @@
       "+test=local_ready",
       "+test=rings",
       "+test=link_down",
-      "+test=reset_core +seed=15",
-      "+test=reset_fabric",
-      "+test=reset_both",
+      "+test=reset_core +seed=15 +verilator+rand+reset+2",
+      "+test=reset_fabric +verilator+rand+reset+2",
+      "+test=reset_both +verilator+rand+reset+2",
       "+test=regs",
       "+test=long_count"
     ],
diff -ruN a/model/rtr_model_pkg.sv b/model/rtr_model_pkg.sv
--- a/model/rtr_model_pkg.sv
+++ b/model/rtr_model_pkg.sv
@@ -18,7 +18,7 @@
   localparam logic [11:0] ADDR_OUT    = 12'h024;
   localparam logic [11:0] ADDR_DROP   = 12'h038;
 
-  localparam logic [31:0] ID_VALUE    = 32'h4645_5201;
+  localparam logic [31:0] ID_VALUE    = 32'h4645_5202;
 
   // Counter index: IN by port, then OUT by port, then DROP
   localparam int NUM_COUNTERS = 11;
@@ -26,6 +26,10 @@
 
   localparam int STATUS_CORE_RESET = 0;
   localparam int STATUS_COPY_BUSY  = 1;
+  localparam int STATUS_LINK_UP    = 2;
+
+  // LINK_UP has one bit a link in port order, -X in bit 2 to +Y in bit 5
+  localparam int NUM_LINKS = 4;
 
   // ==========================================================================
   // Timing rules, in cycles of the named clock
@@ -42,6 +46,12 @@
   localparam int LATENCY_NOMINAL     = 6;
   localparam int LATENCY_MAX         = 7;
 
+  // LINK_UP bounds, counted from the start of a read's address phase in
+  // cycles of clk_fabric
+  localparam int LINK_PIN_EDGES    = 4;
+  localparam int LINK_COPY_CYCLES  = 3;
+  localparam int LINK_RESET_CYCLES = 1;
+
   // ==========================================================================
   // Route outcome
   // ==========================================================================
@@ -220,4 +230,299 @@
     return (in_port * NUM_VC + int'(in_vc)) * NUM_PORTS + out_port;
   endfunction
 
+  // ==========================================================================
+  // Link state in STATUS
+  // ==========================================================================
+
+  typedef struct {
+    realtime at;
+    logic    value;
+  } level_change_t;
+
+  // What one STATUS read may return, a bit a link
+  typedef struct packed {
+    logic [NUM_LINKS-1:0] may_be_0;
+    logic [NUM_LINKS-1:0] may_be_1;
+    logic [NUM_LINKS-1:0] unknown;
+    logic [NUM_LINKS-1:0] copy_landed;
+  } link_allow_t;
+
+  localparam int EDGE_RING = 32;
+
+  // LINK_UP follows in_up & out_up of each link through a core register
+  // and a synchronizer in the fabric domain
+  class link_state_model;
+
+    // Pin state of each link, and the peer's up bit alone
+    level_change_t pin_history [NUM_LINKS][$];
+    logic          peer_up     [NUM_LINKS];
+    realtime       peer_since  [NUM_LINKS];
+
+    // Start of the history, set when the first core reset has closed the
+    // ports; the pins carry no meaning before that
+    realtime       known_from = -1.0;
+
+    // Recent edges of clk_fabric
+    realtime       edge_time     [EDGE_RING];
+    bit            edge_in_reset [EDGE_RING];
+    longint        newest_edge = -1;
+    longint        oldest_edge = -1;
+
+    // Enabling copy and the first read after it with COPY_BUSY = 0
+    bit            config_enable = 1'b0;
+    bit            core_pin_low  = 1'b0;
+    bit            copy_armed    = 1'b0;
+    realtime       copy_from     = 0.0;
+    longint        copy_first    = -1;
+
+    // Latest old value seen under each bound
+    int            reads_checked     = 0;
+    int            pin_stale_edges   = 0;
+    int            copy_zero_cycles  = -1;
+    int            reset_zero_cycles = -99;
+    int            copy_bound_reads        = 0;
+
+    function new();
+      for (int p = 0; p < NUM_LINKS; p++) begin
+        peer_up[p]    = 1'bx;
+        peer_since[p] = 0.0;
+      end
+    endfunction
+
+    // Events
+    function void pins(int link, logic in_up, logic out_up, realtime at);
+      level_change_t change;
+      logic          state;
+      state = in_up & out_up;
+      if (pin_history[link].size() == 0 || pin_history[link][pin_history[link].size() - 1].value !== state) begin
+        change.at    = at;
+        change.value = state;
+        pin_history[link].push_back(change);
+      end
+      if (out_up !== peer_up[link]) begin
+        peer_up[link]    = out_up;
+        peer_since[link] = at;
+      end
+    endfunction
+
+    function void start(realtime at);
+      if (known_from < 0.0) known_from = at;
+    endfunction
+
+    function void fabric_edge(longint number, realtime at, logic bus_reset_n, logic core_reset_n);
+      int slot;
+      slot                = int'(number % EDGE_RING);
+      edge_time[slot]     = at;
+      edge_in_reset[slot] = bus_reset_n !== 1'b1;
+      newest_edge         = number;
+      if (oldest_edge < 0) oldest_edge = number;
+      if (oldest_edge <= number - EDGE_RING) oldest_edge = number - EDGE_RING + 1;
+
+      // Either reset ends what a copy promised. A core reset promises again
+      // when its pin is released, if CONFIG has ENABLE set.
+      if (bus_reset_n !== 1'b1) begin
+        config_enable = 1'b0;
+        copy_armed    = 1'b0;
+      end
+      if (core_reset_n !== 1'b1) begin
+        core_pin_low = 1'b1;
+        copy_armed   = 1'b0;
+      end else if (core_pin_low) begin
+        core_pin_low = 1'b0;
+        if (config_enable) arm_copy(at);
+      end
+
+      // Keep the last change that the oldest edge can still see
+      for (int p = 0; p < NUM_LINKS; p++)
+        while (pin_history[p].size() > 1 && pin_history[p][1].at < time_of(oldest_edge))
+          void'(pin_history[p].pop_front());
+    endfunction
+
+    // An accepted CONFIG write, at the end of its data phase
+    function void config_written(realtime at, logic enable);
+      config_enable = enable === 1'b1;
+      copy_armed    = 1'b0;
+      if (config_enable && !core_pin_low) arm_copy(at);
+    endfunction
+
+    function void arm_copy(realtime at);
+      copy_armed = 1'b1;
+      copy_from  = at;
+      copy_first = -1;
+    endfunction
+
+    // Bounds
+    function realtime time_of(longint number);
+      return edge_time[int'(number % EDGE_RING)];
+    endfunction
+
+    function bit has_edge(longint number);
+      return number >= oldest_edge && number <= newest_edge && number >= 1;
+    endfunction
+
+    // Last bus reset edge whose clear the read may still show, or -1
+    function longint cleared_edge(longint begin_edge);
+      longint cleared;
+      cleared = -1;
+      for (longint e = begin_edge - LINK_RESET_CYCLES; e <= begin_edge; e++)
+        if (has_edge(e) && edge_in_reset[int'(e % EDGE_RING)]) cleared = e;
+      return cleared;
+    endfunction
+
+    // The peer's bit has been high since before the copy was asked for
+    function bit copy_requires(int link, longint begin_edge);
+      if (!copy_armed || copy_first < 0) return 1'b0;
+      if (begin_edge < copy_first + LINK_COPY_CYCLES) return 1'b0;
+      return peer_up[link] === 1'b1 && peer_since[link] <= copy_from;
+    endfunction
+
+    // A read that starts at begin_edge may return the state that held just
+    // before the edge LINK_PIN_EDGES - 1 earlier, and every later one; a
+    // change before that edge is seen by the 4th edge after it. Right after
+    // a bus reset the cleared synchronizer may return 0 instead, and nothing
+    // from before the last low edge.
+    function link_allow_t allowed(longint begin_edge);
+      link_allow_t allow;
+      realtime     from;
+      realtime     upto;
+      longint      cleared;
+      level_change_t change;
+
+      allow   = '0;
+      cleared = cleared_edge(begin_edge);
+      if (!has_edge(begin_edge - (LINK_PIN_EDGES - 1)) || !has_edge(begin_edge) || known_from < 0.0) begin
+        allow.may_be_0 = '1;
+        allow.may_be_1 = '1;
+        allow.unknown  = '1;
+        return allow;
+      end
+      upto = time_of(begin_edge);
+      from = (cleared >= 0) ? time_of(cleared) : time_of(begin_edge - (LINK_PIN_EDGES - 1));
+
+      for (int p = 0; p < NUM_LINKS; p++) begin
+        if (from < known_from) begin
+          allow.unknown[p] = 1'b1;
+        end else begin
+          for (int i = 0; i < pin_history[p].size(); i++) begin
+            change = pin_history[p][i];
+            if (change.at > upto) break;
+            // Only the last change before the window counts, and every one in it
+            if (i + 1 < pin_history[p].size())
+              if (pin_history[p][i + 1].at < from) continue;
+            if (change.value === 1'b1) allow.may_be_1[p] = 1'b1;
+            else if (change.value === 1'b0) allow.may_be_0[p] = 1'b1;
+            else allow.unknown[p] = 1'b1;
+          end
+          if (pin_history[p].size() == 0) allow.unknown[p] = 1'b1;
+        end
+        if (cleared >= 0) allow.may_be_0[p] = 1'b1;
+        if (copy_requires(p, begin_edge)) begin
+          allow.copy_landed[p] = 1'b1;
+          allow.may_be_0[p]    = 1'b0;
+        end
+        if (allow.unknown[p]) begin
+          allow.may_be_0[p] = 1'b1;
+          allow.may_be_1[p] = 1'b1;
+        end
+      end
+      return allow;
+    endfunction
+
+    // The single value that a read must return for each link, or x where
+    // more than one is allowed
+    function logic [NUM_LINKS-1:0] expected(longint begin_edge);
+      link_allow_t          allow;
+      logic [NUM_LINKS-1:0] value;
+      allow = allowed(begin_edge);
+      for (int p = 0; p < NUM_LINKS; p++)
+        value[p] = (allow.may_be_0[p] == allow.may_be_1[p]) ? 1'bx : allow.may_be_1[p];
+      return value;
+    endfunction
+
+    // Check of one read, "" when it keeps to the bounds
+    function string check(longint begin_edge, logic [31:0] status);
+      link_allow_t allow;
+      logic        seen;
+      string       wrong;
+      string       link;
+      wrong = "";
+      allow = allowed(begin_edge);
+      reads_checked++;
+      if (copy_armed && copy_first < 0 && status[STATUS_COPY_BUSY] === 1'b0) copy_first = begin_edge;
+      if (status[31:STATUS_LINK_UP + NUM_LINKS] !== '0)
+        wrong = $sformatf("bits 31:%0d read %h, 0 expected; ", STATUS_LINK_UP + NUM_LINKS,
+                          status[31:STATUS_LINK_UP + NUM_LINKS]);
+      for (int p = 0; p < NUM_LINKS; p++) begin
+        seen = status[STATUS_LINK_UP + p];
+        link = link_name(p);
+        if (!allow.unknown[p]) begin
+          if ($isunknown(seen))
+            wrong = {wrong, $sformatf("%s reads %b; ", link, seen)};
+          else if (seen && !allow.may_be_1[p])
+            wrong = {wrong, $sformatf("%s reads 1 with the link down at the pins from %s on; ", link,
+                                      (cleared_edge(begin_edge) >= 0) ? "the last edge of the bus reset" :
+                                      $sformatf("%0d edges before the read", LINK_PIN_EDGES - 1))};
+          else if (!seen && !allow.may_be_0[p])
+            wrong = {wrong, allow.copy_landed[p] ?
+                     $sformatf("%s reads 0 in the read that starts %0d cycles after the first with COPY_BUSY = 0, with the peer up; ",
+                               link, begin_edge - copy_first) :
+                     $sformatf("%s reads 0 with the link up at the pins from %0d edges before the read on; ", link,
+                               LINK_PIN_EDGES - 1)};
+          else if (!$isunknown(seen))
+            measure(p, begin_edge, seen, allow);
+        end
+      end
+      if (allow.copy_landed != '0) copy_bound_reads++;
+      return wrong;
+    endfunction
+
+    function void measure(int link, longint begin_edge, logic seen, link_allow_t allow);
+      realtime upto;
+      realtime changed;
+      longint  cleared;
+      int      last;
+      int      edges;
+      upto    = time_of(begin_edge);
+      cleared = -1;
+      for (longint e = begin_edge - 8; e <= begin_edge; e++)
+        if (has_edge(e) && edge_in_reset[int'(e % EDGE_RING)]) cleared = e;
+
+      // Pin bound
+      last = -1;
+      for (int i = 0; i < pin_history[link].size(); i++) if (pin_history[link][i].at <= upto) last = i;
+      if (last >= 0 && pin_history[link][last].value !== seen && cleared_edge(begin_edge) < 0) begin
+        changed = -1.0;
+        for (int i = last; i >= 1; i--)
+          if (pin_history[link][i - 1].value === seen) begin
+            changed = pin_history[link][i].at;
+            break;
+          end
+        if (changed >= 0.0) begin
+          edges = 0;
+          for (longint e = begin_edge; has_edge(e) && time_of(e) > changed; e--) edges++;
+          if (edges > pin_stale_edges) pin_stale_edges = edges;
+        end
+      end
+
+      // Copy bound
+      if (!seen && copy_armed && copy_first >= 0 && peer_up[link] === 1'b1 && peer_since[link] <= copy_from)
+        if (int'(begin_edge - copy_first) > copy_zero_cycles) copy_zero_cycles = int'(begin_edge - copy_first);
+
+      // Bus reset bound
+      if (!seen && cleared >= 0 && allow.may_be_1[link] && last >= 0 && pin_history[link][last].value === 1'b1
+          && pin_history[link][last].at < time_of(cleared))
+        if (int'(begin_edge - (cleared + 1)) > reset_zero_cycles) reset_zero_cycles = int'(begin_edge - (cleared + 1));
+    endfunction
+
+    function string link_name(int link);
+      case (link)
+        0:       return "-X";
+        1:       return "+X";
+        2:       return "-Y";
+        default: return "+Y";
+      endcase
+    endfunction
+
+  endclass
+
 endpackage
diff -ruN a/rtl/felis_rtr.sv b/rtl/felis_rtr.sv
--- a/rtl/felis_rtr.sv
+++ b/rtl/felis_rtr.sv
@@ -159,6 +159,9 @@
   logic [4:0]            ev_out;
   logic [8:0]            ev_drop;
 
+  // Link state for STATUS
+  logic [3:0]            link_pins_up;
+
   // ==========================================================================
   // Registers, reset and configuration
   // ==========================================================================
@@ -193,13 +196,19 @@
     .cfg_dly       (cfg_dly),
     .ev_in         (ev_in),
     .ev_out        (ev_out),
-    .ev_drop       (ev_drop)
+    .ev_drop       (ev_drop),
+    .link_pins_up  (link_pins_up)
   );
 
   assign ev_in   = {inj_cnt_in, port_cnt_in};
   assign ev_out  = {loc_out_valid, port_cnt_out};
   assign ev_drop = {inj_cnt_drop, port_cnt_drop};
 
+  assign link_pins_up = {yp_in_up & yp_out_up,
+                         ym_in_up & ym_out_up,
+                         xp_in_up & xp_out_up,
+                         xm_in_up & xm_out_up};
+
   // ==========================================================================
   // Network ports
   // ==========================================================================
diff -ruN a/rtl/rtr_control.sv b/rtl/rtr_control.sv
--- a/rtl/rtr_control.sv
+++ b/rtl/rtr_control.sv
@@ -49,7 +49,10 @@
   // Counter events
   input  logic [4:0]    ev_in,
   input  logic [4:0]    ev_out,
-  input  logic [8:0]    ev_drop
+  input  logic [8:0]    ev_drop,
+
+  // Both up bits of each link at the pins, -X, +X, -Y, +Y
+  input  logic [3:0]    link_pins_up
 );
 
   localparam int NUM_COUNTERS = 2 * NUM_PORTS + 1;
@@ -62,6 +65,7 @@
   logic                          snapshot_request;
   logic                          snapshot_ack;
   logic [NUM_COUNTERS-1:0][31:0] snapshot;
+  logic [3:0]                    link_up;
 
   // Core reset sequence
   rtr_reset_ctrl u_reset (
@@ -95,9 +99,18 @@
     .snapshot_request (snapshot_request),
     .snapshot_ack     (snapshot_ack),
     .snapshot         (snapshot),
-    .core_reset       (core_reset)
+    .core_reset       (core_reset),
+    .link_up          (link_up)
   );
 
+  // Link state, core domain
+  always_ff @(posedge clk_core) begin
+    if (core_reset)
+      link_up <= '0;
+    else
+      link_up <= link_pins_up;
+  end
+
   // Configuration shadow, core domain
   rtr_config_shadow u_shadow (
     .clk_core     (clk_core),
diff -ruN a/rtl/rtr_regs.sv b/rtl/rtr_regs.sv
--- a/rtl/rtr_regs.sv
+++ b/rtl/rtr_regs.sv
@@ -38,15 +38,16 @@
   input  logic                          snapshot_ack,
   input  logic [NUM_COUNTERS-1:0][31:0] snapshot,
 
-  // Core reset, core domain
-  input  logic                          core_reset
+  // Core reset and link state, core domain
+  input  logic                          core_reset,
+  input  logic [3:0]                    link_up
 );
 
   // ==========================================================================
   // Register map
   // ==========================================================================
 
-  localparam logic [31:0] ID_VALUE      = 32'h4645_5201;
+  localparam logic [31:0] ID_VALUE      = 32'h4645_5202;
   localparam logic [9:0]  WORD_ID       = 10'd0;
   localparam logic [9:0]  WORD_CONFIG   = 10'd1;
   localparam logic [9:0]  WORD_STATUS   = 10'd2;
@@ -70,6 +71,7 @@
   logic        copy_wanted_seen;
   logic        snapshot_ack_seen;
   logic        core_in_reset;
+  logic [3:0]  link_up_seen;
 
   // ==========================================================================
   // Synchronizers from the core domain
@@ -99,6 +101,17 @@
     .q   (core_in_reset)
   );
 
+  // The bus reset clears the link state, so that the first read after a
+  // fabric reset never returns a stale 1 from before it.
+  rtr_sync_clear #(
+    .WIDTH (4)
+  ) u_link_up_sync (
+    .clk   (clk_fabric),
+    .clear (!ahb_hresetn),
+    .d     (link_up),
+    .q     (link_up_seen)
+  );
+
   // ==========================================================================
   // Address phase decode
   // ==========================================================================
@@ -133,7 +146,7 @@
     if (is_config)
       read_value = {config_value.enable, 3'b000, config_value[27:0]};
     if (is_status)
-      read_value = {30'd0, copy_busy, core_in_reset};
+      read_value = {26'd0, link_up_seen, copy_busy, core_in_reset};
   end
 
   // ==========================================================================
diff -ruN a/rtl/rtr_sync_clear.sv b/rtl/rtr_sync_clear.sv
--- a/rtl/rtr_sync_clear.sv
+++ b/rtl/rtr_sync_clear.sv
@@ -0,0 +1,27 @@
+// ============================================================================
+// rtr_sync_clear.sv
+// Two-flop synchronizer with a synchronous clear
+// ============================================================================
+
+module rtr_sync_clear #(
+  parameter int WIDTH = 1
+) (
+  input  logic             clk,
+  input  logic             clear,
+  input  logic [WIDTH-1:0] d,
+  output logic [WIDTH-1:0] q
+);
+
+  logic [WIDTH-1:0] first_stage;
+
+  always_ff @(posedge clk) begin
+    if (clear) begin
+      first_stage <= '0;
+      q           <= '0;
+    end else begin
+      first_stage <= d;
+      q           <= first_stage;
+    end
+  end
+
+endmodule
diff -ruN a/tb/felis_rtr_tb.sv b/tb/felis_rtr_tb.sv
--- a/tb/felis_rtr_tb.sv
+++ b/tb/felis_rtr_tb.sv
@@ -301,6 +301,10 @@
   bit          outputs_valid = 1'b0;
   bit          fabric_armed = 1'b0;
 
+  // Link state model, fed from the first closing of the ports on
+  link_state_model link_model      = new();
+  bit              link_history_on = 1'b0;
+
   // Scoreboard
   typedef struct {
     int           in_port;
@@ -816,6 +820,12 @@
         up_settle = $realtime + (COPY_FABRIC_MAX + 6) * fabric_ns + 4 * period_ns;
       up_prev_target = 1'b0;
     end
+
+    if (up_low_required(e) && !link_history_on) begin
+      for (int p = 0; p < 4; p++) link_model.pins(p, s_in_up[p], s_out_up[p], $realtime);
+      link_model.start($realtime);
+      link_history_on = 1'b1;
+    end
   endfunction
 
   // The core logic leaves reset after edge B+5 and asks the register block
@@ -1499,6 +1509,88 @@
   end
 
   // ==========================================================================
+  // STATUS reads against the link state model
+  // ==========================================================================
+
+  for (genvar p = 0; p < 4; p++) begin : g_link_pins
+    always @(in_up[p] or out_up[p])
+      link_model.pins(p, in_up[p], out_up[p], $realtime);
+  end
+
+  // Bus monitor
+  bit     status_pending = 1'b0;
+  longint status_begin   = 0;
+  bit     config_pending = 1'b0;
+  bit     config_wait    = 1'b0;
+  logic   written_enable = 1'b0;
+
+  always @(posedge clk_fabric) begin : status_monitor
+    logic        s_rstn;
+    logic        s_sel;
+    logic [1:0]  s_trans;
+    logic        s_write;
+    logic [11:0] s_addr;
+    logic [2:0]  s_size;
+    logic        s_bus_ready;
+    logic        s_readyout;
+    logic        s_resp;
+    logic [31:0] s_rdata;
+    logic [31:0] s_wdata;
+    string       wrong;
+    s_rstn      = ahb_hresetn;
+    s_sel       = ahb_hsel;
+    s_trans     = ahb_htrans;
+    s_write     = ahb_hwrite;
+    s_addr      = ahb_haddr;
+    s_size      = ahb_hsize;
+    s_bus_ready = ahb_hready;
+    s_readyout  = ahb_hreadyout;
+    s_resp      = ahb_hresp;
+    s_rdata     = ahb_hrdata;
+    s_wdata     = ahb_hwdata;
+    link_model.fabric_edge(fabric_cycle, $realtime, s_rstn, rst_core_n);
+
+    if (s_rstn !== 1'b1) begin
+      status_pending = 1'b0;
+      config_pending = 1'b0;
+    end else begin
+      // Data phases
+      if (status_pending && s_readyout === 1'b1) begin
+        if (s_resp === 1'b0) begin
+          wrong = link_model.check(status_begin, s_rdata);
+          if (wrong != "") begin
+            fail("link_up", $sformatf("STATUS %08h from the read that started at fabric edge %0d: %s",
+                                      s_rdata, status_begin, wrong));
+            $error("STATUS.LINK_UP out of its bounds: %s", wrong);
+          end
+        end
+        status_pending = 1'b0;
+      end
+      // The register takes the written value in the wait state
+      if (config_pending) begin
+        if (config_wait) written_enable = s_wdata[31];
+        config_wait = 1'b0;
+        if (s_readyout === 1'b1) begin
+          if (s_resp === 1'b0) link_model.config_written($realtime, written_enable);
+          config_pending = 1'b0;
+        end
+      end
+
+      // Address phase
+      if (s_sel === 1'b1 && s_trans[1] === 1'b1 && s_bus_ready === 1'b1 && s_size === 3'd2) begin
+        if (s_write === 1'b0 && s_addr === ADDR_STATUS) begin
+          status_pending = 1'b1;
+          status_begin   = fabric_cycle - 1;
+        end
+        if (s_write === 1'b1 && s_addr === ADDR_CONFIG) begin
+          config_pending = 1'b1;
+          config_wait    = 1'b1;
+        end
+      end
+    end
+  end
+
+  // ==========================================================================
   // Register access tasks
   // ==========================================================================
 
@@ -1881,24 +1973,42 @@
     up_settle        = candidate_settle;
   endtask
 
-  // Reads of CONFIG and ID are queued during the reset, so that the first
-  // address phase meets the first rising edge after it
-  task automatic fabric_reset_pulse(int length, int extra = 0);
+  // Reads queued during a bus reset, so that the first address phase meets
+  // the first rising edge after it: STATUS three times, then CONFIG and ID
+  int first_tags [$];
+
+  function automatic void queue_first_reads();
+    first_tags.delete();
+    for (int i = 0; i < 3; i++)
+      first_tags.push_back(ahb_push(1'b0, ADDR_STATUS, '0, 3'd2, (i == 0) ? HTRANS_NONSEQ : HTRANS_SEQ, 1'b1, 0));
+    first_tags.push_back(ahb_push(1'b0, ADDR_CONFIG, '0, 3'd2, HTRANS_SEQ, 1'b1, 0));
+    first_tags.push_back(ahb_push(1'b0, ADDR_ID, '0, 3'd2, HTRANS_SEQ, 1'b1, 0));
+  endfunction
+
+  task automatic check_first_reads(string where);
     int tag_config, tag_id;
-    fabric_reset_assert();
-    repeat (length - 1 + extra) @(negedge clk_fabric);
-    tag_config = ahb_push(1'b0, ADDR_CONFIG, '0, 3'd2, HTRANS_NONSEQ, 1'b1, 0);
-    tag_id     = ahb_push(1'b0, ADDR_ID, '0, 3'd2, HTRANS_SEQ, 1'b1, 0);
-    fabric_reset_release();
-    ahb_wait(tag_config);
-    ahb_wait(tag_id);
-    if (!ok(ahb_fabric_a.exists(tag_config) && ahb_fabric_a[tag_config] == fabric_release_edge + 1))
-      fail("first_access", "the read after the fabric reset was not taken at the first edge after it");
+    foreach (first_tags[i]) ahb_wait(first_tags[i]);
+    tag_config = first_tags[3];
+    tag_id     = first_tags[4];
+    if (!ok(ahb_fabric_a.exists(first_tags[0]) && ahb_fabric_a[first_tags[0]] == fabric_release_edge + 1))
+      fail("first_access", $sformatf("the read after %s was not taken at the first edge after it", where));
+    for (int i = 0; i < 3; i++)
+      if (!ok(!ahb_error[first_tags[i]] && ahb_waits[first_tags[i]] == 0)) fail("ahb_err", $sformatf(
+          "STATUS read %0d after %s not served at once", i + 1, where));
     if (!ok(!ahb_error[tag_config] && ahb_data[tag_config] === 32'h0 && ahb_waits[tag_config] == 0))
-      fail("ahb_data", $sformatf("first read of CONFIG after a fabric reset: %s %08h, 0 expected",
+      fail("ahb_data", $sformatf("first read of CONFIG after %s: %s %08h, 0 expected", where,
                                  ahb_error[tag_config] ? "ERROR" : "OKAY", ahb_data[tag_config]));
     if (!ok(!ahb_error[tag_id] && ahb_data[tag_id] === ID_VALUE && ahb_waits[tag_id] == 0))
-      fail("ahb_data", $sformatf("read of ID right after a fabric reset gave %08h", ahb_data[tag_id]));
+      fail("ahb_data", $sformatf("read of ID right after %s gave %08h, %08h expected", where,
+                                 ahb_data[tag_id], ID_VALUE));
+  endtask
+
+  task automatic fabric_reset_pulse(int length, int extra = 0);
+    fabric_reset_assert();
+    repeat (length - 1 + extra) @(negedge clk_fabric);
+    queue_first_reads();
+    fabric_reset_release();
+    check_first_reads("a fabric reset");
   endtask
 
   // Both resets from time zero, then the configuration
@@ -1909,6 +2019,7 @@
       begin
         repeat (fabric_length - 1) @(posedge clk_fabric);
         @(negedge clk_fabric);
+        queue_first_reads();
         fab_reset_want = 1'b0;
         fabric_armed   = 1'b1;
       end
@@ -1917,12 +2028,217 @@
         rst_core_n = 1'b1;
       end
     join
+    check_first_reads("the power-up reset");
     wait (x_armed);
     cycles(40);
     configure(word);
   endtask
 
   // ==========================================================================
+  // Link state in STATUS
+  // ==========================================================================
+
+  // Last burst of STATUS reads
+  logic [31:0] burst_value [$];
+  longint      burst_start [$];
+
+  // Back-to-back reads, one a fabric cycle
+  task automatic status_burst(int reads);
+    int tags [$];
+    burst_value.delete();
+    burst_start.delete();
+    for (int i = 0; i < reads; i++)
+      tags.push_back(ahb_push(1'b0, ADDR_STATUS, '0, 3'd2, (i == 0) ? HTRANS_NONSEQ : HTRANS_SEQ, 1'b1, 0));
+    foreach (tags[i]) begin
+      ahb_wait(tags[i]);
+      if (!ok(!ahb_error[tags[i]] && ahb_waits[tags[i]] == 0)) fail("ahb_err", "STATUS read of a burst not served at once");
+      burst_value.push_back(ahb_data[tags[i]]);
+      burst_start.push_back(ahb_fabric_a.exists(tags[i]) ? ahb_fabric_a[tags[i]] - 1 : -1);
+    end
+    for (int i = 1; i < reads; i++)
+      if (!ok(burst_start[i] == burst_start[i - 1] + 1)) fail("status_burst", $sformatf(
+          "STATUS reads %0d and %0d of a burst started at fabric edges %0d and %0d, back to back expected",
+          i - 1, i, burst_start[i - 1], burst_start[i]));
+  endtask
+
+  function automatic logic [NUM_LINKS-1:0] burst_links(int i);
+    return burst_value[i][STATUS_LINK_UP +: NUM_LINKS];
+  endfunction
+
+  function automatic logic burst_link(int i, int link);
+    return burst_value[i][STATUS_LINK_UP + link];
+  endfunction
+
+  // One read with the link state settled
+  task automatic expect_status(logic [1:0] flags, string what);
+    int                   tag;
+    logic [31:0]          data;
+    logic [NUM_LINKS-1:0] links;
+    tag = ahb_push(1'b0, ADDR_STATUS, '0, 3'd2, HTRANS_NONSEQ, 1'b1, 0);
+    ahb_wait(tag);
+    data  = ahb_data[tag];
+    links = ahb_fabric_a.exists(tag) ? link_model.expected(ahb_fabric_a[tag] - 1) : 'x;
+    if (!ok(!ahb_error[tag] && ahb_waits[tag] == 0)) fail("ahb_err", $sformatf("read of %s not served at once", what));
+    else if (!ok(!$isunknown(links))) fail("link_state", $sformatf("%s: the link state is still changing at the read", what));
+    else if (!ok(data === {26'd0, links, flags})) fail("ahb_data", $sformatf("%s (%03h) read %08h, expected %08h",
+                                                                            what, ADDR_STATUS, data, {26'd0, links, flags}));
+  endtask
+
+  // The polls must catch COPY_BUSY falling and go on past the copy bound,
+  // and the model must have held every read after that bound to it
+  function automatic void check_copy_poll(string where, int first_busy, int held_before, bit busy_at_first);
+    int busy;
+    int first_idle;
+    int complete;
+    busy = -1;
+    for (int i = first_busy; i < burst_value.size() && busy < 0; i++)
+      if (burst_value[i][STATUS_COPY_BUSY] === 1'b1) busy = i;
+    if (!ok(busy >= 0 && (busy == first_busy || !busy_at_first))) begin
+      fail("copy_poll", $sformatf("%s: the polls began after COPY_BUSY had fallen", where));
+      return;
+    end
+    first_idle = -1;
+    for (int i = busy; i < burst_value.size() && first_idle < 0; i++)
+      if (burst_value[i][STATUS_COPY_BUSY] === 1'b0 && burst_value[i][STATUS_CORE_RESET] === 1'b0) first_idle = i;
+    if (!ok(first_idle >= 0 && first_idle + LINK_COPY_CYCLES + 8 <= burst_value.size())) begin
+      fail("copy_poll", $sformatf("%s: COPY_BUSY fell at read %0d of %0d, too late to judge LINK_UP after it", where,
+                                  first_idle, burst_value.size()));
+      return;
+    end
+    if (!ok(link_model.copy_bound_reads - held_before >= burst_value.size() - first_idle - LINK_COPY_CYCLES)) fail("copy_poll",
+        $sformatf("%s: only %0d reads held to the copy bound, %0d expected", where, link_model.copy_bound_reads - held_before,
+                  burst_value.size() - first_idle - LINK_COPY_CYCLES));
+    if (!ok(burst_links(burst_value.size() - 1) === '1)) fail("copy_poll", $sformatf(
+        "%s: LINK_UP %b at the last poll with every peer up", where, burst_links(burst_value.size() - 1)));
+    complete = -1;
+    for (int i = first_idle; i < burst_value.size() && complete < 0; i++)
+      if (burst_links(i) === '1) complete = i - first_idle;
+    $display("copy_poll: %s, LINK_UP reads 1111 from read %0d on, counting the first with COPY_BUSY = 0 as read 1",
+             where, complete + 1);
+  endfunction
+
+  // Old state first, new state last, no other link moving
+  function automatic void check_link_change(int link, logic old_state, logic new_state, string what);
+    int last;
+    last = burst_value.size() - 1;
+    if (!ok(burst_link(0, link) === old_state && burst_link(last, link) === new_state)) fail("link_state", $sformatf(
+        "%s peer up bit %s: LINK_UP bit read %b first and %b last, %b and %b expected", port_name(link), what,
+        burst_link(0, link), burst_link(last, link), old_state, new_state));
+    foreach (burst_value[i])
+      for (int q = 0; q < NUM_LINKS; q++)
+        if (q != link)
+          if (!ok(burst_link(i, q) === 1'b1)) fail("link_steady", $sformatf(
+              "%s peer up bit %s: LINK_UP bit of %s read %b at read %0d with its peer up", port_name(link), what,
+              port_name(q), burst_link(i, q), i));
+  endfunction
+
+  // One peer's up bit at a time, with STATUS read across each change
+  task automatic link_pins_alone(int rounds);
+    int link;
+    for (int k = 0; k < rounds; k++) begin
+      link = k % NUM_LINKS;
+      fork
+        status_burst(20);
+        begin
+          cycles(pick(4, 9));
+          peer_up[link] = 1'b0;
+        end
+      join
+      check_link_change(link, 1'b1, 1'b0, "falls");
+      cycles(pick(10, 40));
+      fork
+        status_burst(20);
+        begin
+          cycles(pick(4, 9));
+          peer_flush[link] = 1'b1;
+          peer_up[link]    = 1'b1;
+        end
+      join
+      check_link_change(link, 1'b0, 1'b1, "rises");
+      cycles(pick(20, 60));
+    end
+  endtask
+
+  // The polls are queued once the master has taken the write, so that the
+  // first one follows the write's data phase at once.
+  task automatic write_then_poll(logic [31:0] word, int reads);
+    fork
+      write_config(word);
+      begin
+        @(posedge clk_fabric);
+        #(fabric_drive_ns);
+        status_burst(reads);
+      end
+    join
+  endtask
+
+  // ENABLE cleared and set
+  task automatic link_enable_cycle(logic [31:0] cfg);
+    logic [31:0] cfg_off;
+    int          held;
+    cfg_off     = cfg;
+    cfg_off[31] = 1'b0;
+    write_then_poll(cfg_off, 24);
+    if (!ok(burst_links(burst_value.size() - 1) === '0)) fail("link_state", $sformatf(
+        "LINK_UP %b at the end of the polls after ENABLE was cleared", burst_links(burst_value.size() - 1)));
+    cycles(pick(10, 30));
+    held = link_model.copy_bound_reads;
+    write_then_poll(cfg, 24);
+    check_copy_poll("after an enabling write", 0, held, 1'b1);
+  endtask
+
+  // Minimum-length core reset inside one burst of polls
+  task automatic link_core_reset(int rounds);
+    int in_reset;
+    int held;
+    for (int k = 0; k < rounds; k++) begin
+      cycles(pick(60, 120));
+      held = link_model.copy_bound_reads;
+      fork
+        status_burst(72);
+        begin
+          cycles(pick(4, 10));
+          core_reset_pulse(CORE_RESET_MIN, 0.1 + 0.8 * real'(pick(0, 100)) / 100.0);
+        end
+      join
+      in_reset = -1;
+      foreach (burst_value[i]) if (in_reset < 0 && burst_value[i][STATUS_CORE_RESET] === 1'b1) in_reset = i;
+      if (!ok(burst_links(0) === '1 && in_reset > 0)) fail("link_state", $sformatf(
+          "core reset: LINK_UP %b at the first poll, CORE_RESET first seen at poll %0d", burst_links(0), in_reset));
+      else check_copy_poll("after a core reset", in_reset, held, 1'b0);
+    end
+  endtask
+
+  // A peer's up bit falls in the last cycles of a minimum-length bus reset,
+  // so that a synchronizer left uncleared would show a stale 1 at the first
+  // reads after it.
+  task automatic link_fabric_reset(int rounds, logic [31:0] cfg);
+    int link;
+    for (int k = 0; k < rounds; k++) begin
+      link = k % NUM_LINKS;
+      traffic_all(60, DEST_MIX);
+      for (int p = 0; p < 4; p++) drain_pct[p] = 80;
+      cycles(pick(40, 80));
+      fork
+        fabric_reset_pulse(FABRIC_RESET_MIN);
+        begin
+          wait (fab_reset_want);
+          repeat (2 + k % 6) @(negedge clk_core);
+          peer_up[link] = 1'b0;
+        end
+      join
+      repeat (COPY_FABRIC_MAX) @(posedge clk_fabric);
+      traffic_off();
+      cycles(60);
+      peer_flush[link] = 1'b1;
+      peer_up[link]    = 1'b1;
+      configure(cfg);
+      cycles(40);
+      drain($sformatf("reset_fabric link state step %0d", k));
+    end
+  endtask
+
+  // ==========================================================================
   // Runs
   // ==========================================================================
 
@@ -1967,7 +2283,19 @@
     for (int p = 0; p < 5; p++) window_port[p] = 0;
     $display("FIGURE window_start_ns %0.1f", $realtime);
     window_on = 1'b1;
-    cycles(window);
+    fork
+      cycles(window);
+      begin
+        // STATUS bursts, every link up
+        for (int k = 0; k < 12; k++) begin
+          cycles(100);
+          status_burst(16);
+          foreach (burst_value[i])
+            if (!ok(burst_links(i) === '1)) fail("link_state", $sformatf(
+                "LINK_UP %b in the workload window with every peer up", burst_links(i)));
+        end
+      end
+    join
     window_on = 1'b0;
     $display("FIGURE window_end_ns %0.1f", $realtime);
     gbps = real'(window_flits) * 256.0 / (real'(window) * period_ns);
@@ -2388,6 +2716,18 @@
     peer_up[P_YP]    = 1'b1;
     cycles(100);
     drain("link_down credit excess");
+
+    // LINK_UP in traffic
+    traffic_all(70, DEST_MIX);
+    for (int p = 0; p < 4; p++) drain_pct[p] = 80;
+    cycles(100);
+    link_pins_alone(8);
+    for (int k = 0; k < 2; k++) begin
+      link_enable_cycle(cfg);
+      cycles(pick(40, 80));
+    end
+    cycles(100);
+    drain("link_down link state");
   endtask
 
   // Counter and status reads run back to back across a core reset
@@ -2501,6 +2841,12 @@
       end
     join
     drain("reset_core");
+
+    // LINK_UP across a core reset
+    traffic_all(70, DEST_MIX);
+    for (int p = 0; p < 4; p++) drain_pct[p] = 80;
+    link_core_reset(3);
+    drain("reset_core link state");
   endtask
 
   task automatic run_reset_fabric();
@@ -2546,6 +2892,9 @@
       cycles(100);
       drain($sformatf("reset_fabric step %0d", k));
     end
+
+    // LINK_UP across a bus reset
+    link_fabric_reset(6, cfg_big);
   endtask
 
   task automatic run_reset_both();
@@ -2596,8 +2945,10 @@
       cycles(40);
       // Both resets give CONFIG 0, closed ports and counters 0
       expect_read(ADDR_CONFIG, 32'h0, "CONFIG after both resets");
+      expect_status(2'b00, "STATUS after both resets");
       check_counters($sformatf("reset_both step %0d after the resets", k));
       configure(cfg);
+      expect_status(2'b00, "STATUS after the configuration");
       cycles(20);
       drain($sformatf("reset_both step %0d", k));
     end
@@ -2620,7 +2971,7 @@
     // Identity, reset values and the first configuration
     expect_read(ADDR_ID, ID_VALUE, "ID");
     expect_read(ADDR_CONFIG, cfg_big, "CONFIG");
-    expect_read(ADDR_STATUS, 32'h0, "STATUS");
+    expect_status(2'b00, "STATUS");
     check_counters("regs start");
 
     // Accepted write, then the copy flag until it lands
@@ -2635,7 +2986,8 @@
       reg_read(ADDR_STATUS, data, error, waits);
       polls++;
     end
-    if (!ok(data === 32'h0)) fail("copy_busy", $sformatf("STATUS %08h %0d reads after the write", data, polls));
+    if (!ok(data[STATUS_LINK_UP-1:0] === 2'b00 && data[31:STATUS_LINK_UP + NUM_LINKS] === '0)) fail("copy_busy",
+        $sformatf("STATUS %08h %0d reads after the write", data, polls));
     if (!ok($realtime - written <= (COPY_FABRIC_MAX + 4) * fabric_ns)) fail("copy_busy", $sformatf(
         "COPY_BUSY cleared %0.1f ns after the write, the copy lands within %0d fabric cycles",
         $realtime - written, COPY_FABRIC_MAX));
@@ -2797,10 +3149,27 @@
     return 1;
   endfunction
 
+  function automatic string link_summary();
+    string text;
+    text = $sformatf("link_state: %0d STATUS reads checked, %0d of them under the copy bound", link_model.reads_checked,
+                     link_model.copy_bound_reads);
+    if (link_model.pin_stale_edges > 0)
+      text = {text, $sformatf("; an old value up to %0d edges after a change at the pins (bound %0d)",
+                              link_model.pin_stale_edges, LINK_PIN_EDGES - 1)};
+    if (link_model.copy_zero_cycles >= 0)
+      text = {text, $sformatf("; 0 up to %0d cycles after the first read with COPY_BUSY = 0 (bound %0d)",
+                              link_model.copy_zero_cycles, LINK_COPY_CYCLES - 1)};
+    if (link_model.reset_zero_cycles > -99)
+      text = {text, $sformatf("; a link up read 0 up to %0d cycles after a bus reset (bound %0d)",
+                              link_model.reset_zero_cycles, LINK_RESET_CYCLES - 1)};
+    return text;
+  endfunction
+
   task automatic finish_run();
     $display("summary: %0d flits taken, %0d delivered, %0d dropped (%0d at a link going down), %0d lost in %0d core resets, %0d offers ignored",
              total_taken, total_delivered, total_dropped, total_at_risk, total_lost, total_resets, total_ignored);
     $display("FIGURE cycles %0d", core_cycle);
+    $display("%s", link_summary());
     if (errors == 0) begin
       $display("BENCH PASS");
     end else begin
