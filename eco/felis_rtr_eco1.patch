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
