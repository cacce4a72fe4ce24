ECO 2 of felis_rtr: a word write to ID, STATUS or a counter ends with OKAY
and sets STATUS.WRITE_IGNORED, and ID reads 0x46455203. Applied by
eco/eco2.mk to a copy of rtl/, tb/, model/ and design.json under build/.

diff -ruN a/model/rtr_model_pkg.sv b/model/rtr_model_pkg.sv
--- a/model/rtr_model_pkg.sv
+++ b/model/rtr_model_pkg.sv
@@ -18,15 +18,16 @@
   localparam logic [11:0] ADDR_OUT    = 12'h024;
   localparam logic [11:0] ADDR_DROP   = 12'h038;
 
-  localparam logic [31:0] ID_VALUE    = 32'h4645_5202;
+  localparam logic [31:0] ID_VALUE    = 32'h4645_5203;
 
   // Counter index: IN by port, then OUT by port, then DROP
   localparam int NUM_COUNTERS = 11;
   localparam int COUNT_DROP   = 10;
 
-  localparam int STATUS_CORE_RESET = 0;
-  localparam int STATUS_COPY_BUSY  = 1;
-  localparam int STATUS_LINK_UP    = 2;
+  localparam int STATUS_CORE_RESET    = 0;
+  localparam int STATUS_COPY_BUSY     = 1;
+  localparam int STATUS_LINK_UP       = 2;
+  localparam int STATUS_WRITE_IGNORED = 6;
 
   // LINK_UP has one bit a link in port order, -X in bit 2 to +Y in bit 5
   localparam int NUM_LINKS = 4;
@@ -110,6 +111,53 @@
   endfunction
 
   // ==========================================================================
+  // Ignored writes
+  // ==========================================================================
+
+  // ID, STATUS and the counters
+  function automatic bit read_only(logic [11:0] addr);
+    int word;
+    word = int'(addr[11:2]);
+    return word == int'(ADDR_ID[11:2]) || word == int'(ADDR_STATUS[11:2])
+        || (word >= int'(ADDR_IN[11:2]) && word < int'(ADDR_IN[11:2]) + NUM_COUNTERS);
+  endfunction
+
+  // An aligned word write to a read-only register ends with OKAY and no
+  // wait state, and changes no register, snapshot or copy. Any other write
+  // there stays refused with ERROR.
+  function automatic bit write_ignored(bit write, logic [11:0] addr, logic [2:0] size);
+    return write && size == 3'd2 && addr[1:0] == 2'b00 && read_only(addr);
+  endfunction
+
+  // WRITE_IGNORED follows the address phases that end at rising edges of
+  // clk_fabric. An ignored write sets it at its edge; a STATUS read returns
+  // the value from before its edge and clears it there; every edge in the
+  // bus reset clears it. It is unknown until the first bus reset.
+  class write_ignored_model;
+
+    logic value = 1'bx;
+
+    function void bus_reset();
+      value = 1'b0;
+    endfunction
+
+    // The bit that a STATUS read in this address phase returns, x for
+    // every other transfer
+    function logic address_phase(bit write, logic [11:0] addr, logic [2:0] size);
+      logic returned;
+      returned = 1'bx;
+      if (write_ignored(write, addr, size)) begin
+        value = 1'b1;
+      end else if (!write && addr == ADDR_STATUS && size == 3'd2) begin
+        returned = value;
+        value    = 1'b0;
+      end
+      return returned;
+    endfunction
+
+  endclass
+
+  // ==========================================================================
   // Routing
   // ==========================================================================
 
@@ -449,9 +497,9 @@
       allow = allowed(begin_edge);
       reads_checked++;
       if (copy_armed && copy_first < 0 && status[STATUS_COPY_BUSY] === 1'b0) copy_first = begin_edge;
-      if (status[31:STATUS_LINK_UP + NUM_LINKS] !== '0)
-        wrong = $sformatf("bits 31:%0d read %h, 0 expected; ", STATUS_LINK_UP + NUM_LINKS,
-                          status[31:STATUS_LINK_UP + NUM_LINKS]);
+      if (status[31:STATUS_WRITE_IGNORED + 1] !== '0)
+        wrong = $sformatf("bits 31:%0d read %h, 0 expected; ", STATUS_WRITE_IGNORED + 1,
+                          status[31:STATUS_WRITE_IGNORED + 1]);
       for (int p = 0; p < NUM_LINKS; p++) begin
         seen = status[STATUS_LINK_UP + p];
         link = link_name(p);
diff -ruN a/rtl/rtr_regs.sv b/rtl/rtr_regs.sv
--- a/rtl/rtr_regs.sv
+++ b/rtl/rtr_regs.sv
@@ -48,7 +48,7 @@
   // Register map
   // ==========================================================================
 
-  localparam logic [31:0] ID_VALUE      = 32'h4645_5202;
+  localparam logic [31:0] ID_VALUE      = 32'h4645_5203;
   localparam logic [9:0]  WORD_ID       = 10'd0;
   localparam logic [9:0]  WORD_CONFIG   = 10'd1;
   localparam logic [9:0]  WORD_STATUS   = 10'd2;
@@ -73,6 +73,7 @@
   logic        snapshot_ack_seen;
   logic        core_in_reset;
   logic [3:0]  link_up_seen;
+  logic        write_ignored;
 
   // ==========================================================================
   // Synchronizers from the core domain
@@ -117,6 +118,9 @@
   // Address phase decode
   // ==========================================================================
 
+  logic        access;
+  logic        read_only;
+  logic        ignored;
   logic        transfer;
   logic [9:0]  word;
   logic        is_id;
@@ -127,13 +131,22 @@
   logic        copy_busy;
   logic [31:0] read_value;
 
-  assign transfer   = ahb_hsel & ahb_htrans[1] & ahb_hready;
+  assign access     = ahb_hsel & ahb_htrans[1] & ahb_hready;
   assign word       = ahb_haddr[11:2];
   assign is_id      = word == WORD_ID;
   assign is_config  = word == WORD_CONFIG;
   assign is_status  = word == WORD_STATUS;
   assign is_counter = (word >= WORD_COUNTER) & (word <= WORD_LAST);
 
+  // A word write to ID, STATUS or a counter is no transfer for the logic
+  // below, so it ends with OKAY and no wait state and only sets
+  // WRITE_IGNORED. It needs no state term: an address phase ends only with
+  // ahb_hready high, and that happens only in DATA_IDLE.
+  assign read_only = is_id | is_status | is_counter;
+  assign ignored   = access & ahb_hwrite & (ahb_hsize == SIZE_WORD)
+                   & (ahb_haddr[1:0] == 2'b00) & read_only;
+  assign transfer  = access & !ignored;
+
   assign refused = (ahb_hsize != SIZE_WORD)
                  | (ahb_haddr[1:0] != 2'b00)
                  | !(is_id | is_config | is_status | is_counter)
@@ -147,7 +160,7 @@
     if (is_config)
       read_value = {config_value.enable, 3'b000, config_value[27:0]};
     if (is_status)
-      read_value = {26'd0, link_up_seen, copy_busy, core_in_reset};
+      read_value = {25'd0, write_ignored, link_up_seen, copy_busy, core_in_reset};
   end
 
   // ==========================================================================
@@ -276,6 +289,21 @@
     end
   end
 
+  // ==========================================================================
+  // WRITE_IGNORED
+  // ==========================================================================
+
+  // Set by an ignored write and cleared by the STATUS read that returns it.
+  // Both end an address phase, and only one ends at an edge.
+  always_ff @(posedge clk_fabric) begin
+    if (!ahb_hresetn)
+      write_ignored <= 1'b0;
+    else if (ignored)
+      write_ignored <= 1'b1;
+    else if (read_taken & is_status)
+      write_ignored <= 1'b0;
+  end
+
   rtr_gated_bank #(
     .WIDTH (32)
   ) u_hrdata_bank (
diff -ruN a/tb/felis_rtr_tb.sv b/tb/felis_rtr_tb.sv
--- a/tb/felis_rtr_tb.sv
+++ b/tb/felis_rtr_tb.sv
@@ -1520,10 +1520,16 @@
   // Bus monitor
   bit     status_pending = 1'b0;
   longint status_begin   = 0;
+  logic   status_ignored = 1'bx;
   bit     config_pending = 1'b0;
   bit     config_wait    = 1'b0;
   logic   written_enable = 1'b0;
 
+  // WRITE_IGNORED as each STATUS read must return it, by the fabric edge
+  // that ends the read's address phase
+  write_ignored_model ignored_model = new();
+  logic               ignored_expect [longint];
+
   always @(posedge clk_fabric) begin : status_monitor
     logic        s_rstn;
     logic        s_sel;
@@ -1553,6 +1559,7 @@
     if (s_rstn !== 1'b1) begin
       status_pending = 1'b0;
       config_pending = 1'b0;
+      ignored_model.bus_reset();
     end else begin
       // Data phases
       if (status_pending && s_readyout === 1'b1) begin
@@ -1563,6 +1570,9 @@
                                       s_rdata, status_begin, wrong));
             $error("STATUS.LINK_UP out of its bounds: %s", wrong);
           end
+          if (!ok(s_rdata[STATUS_WRITE_IGNORED] === status_ignored)) fail("write_ignored", $sformatf(
+              "STATUS %08h from the read that started at fabric edge %0d, WRITE_IGNORED %b expected",
+              s_rdata, status_begin, status_ignored));
         end
         status_pending = 1'b0;
       end
@@ -1577,6 +1587,11 @@
       end
 
       // Address phase
+      if (s_sel === 1'b1 && s_trans[1] === 1'b1 && s_bus_ready === 1'b1) begin
+        status_ignored = ignored_model.address_phase(s_write === 1'b1, s_addr, s_size);
+        if (s_write === 1'b0 && s_addr === ADDR_STATUS && s_size === 3'd2)
+          ignored_expect[fabric_cycle] = status_ignored;
+      end
       if (s_sel === 1'b1 && s_trans[1] === 1'b1 && s_bus_ready === 1'b1 && s_size === 3'd2) begin
         if (s_write === 1'b0 && s_addr === ADDR_STATUS) begin
           status_pending = 1'b1;
@@ -1672,6 +1687,18 @@
     if (!ok(error)) fail("ahb_err", $sformatf("%s ended with OKAY, ERROR expected", what));
   endtask
 
+  // A word write to a read-only register: ahb_hreadyout high and OKAY in
+  // the first cycle of its data phase
+  task automatic expect_ignored(logic [11:0] addr, logic [31:0] wdata, string what);
+    logic [31:0] data;
+    bit          error;
+    int          waits;
+    bit          aborted;
+    reg_access(1'b1, addr, wdata, data, error, waits, aborted);
+    if (!ok(!error && !aborted && waits == 0)) fail("ignored_write", $sformatf(
+        "%s ended with %s after %0d wait states, OKAY with none expected", what, error ? "ERROR" : "OKAY", waits));
+  endtask
+
   function automatic logic [11:0] counter_addr(int index);
     if (index < 5) return ADDR_IN + 12'(4 * index);
     if (index < 10) return ADDR_OUT + 12'(4 * (index - 5));
@@ -2074,14 +2101,17 @@
     int                   tag;
     logic [31:0]          data;
     logic [NUM_LINKS-1:0] links;
+    logic                 ignored;
     tag = ahb_push(1'b0, ADDR_STATUS, '0, 3'd2, HTRANS_NONSEQ, 1'b1, 0);
     ahb_wait(tag);
-    data  = ahb_data[tag];
-    links = ahb_fabric_a.exists(tag) ? link_model.expected(ahb_fabric_a[tag] - 1) : 'x;
+    data    = ahb_data[tag];
+    links   = ahb_fabric_a.exists(tag) ? link_model.expected(ahb_fabric_a[tag] - 1) : 'x;
+    ignored = (ahb_fabric_a.exists(tag) && ignored_expect.exists(ahb_fabric_a[tag])) ? ignored_expect[ahb_fabric_a[tag]] : 1'bx;
     if (!ok(!ahb_error[tag] && ahb_waits[tag] == 0)) fail("ahb_err", $sformatf("read of %s not served at once", what));
     else if (!ok(!$isunknown(links))) fail("link_state", $sformatf("%s: the link state is still changing at the read", what));
-    else if (!ok(data === {26'd0, links, flags})) fail("ahb_data", $sformatf("%s (%03h) read %08h, expected %08h",
-                                                                            what, ADDR_STATUS, data, {26'd0, links, flags}));
+    else if (!ok(!$isunknown(ignored))) fail("write_ignored", $sformatf("%s: no WRITE_IGNORED value for the read", what));
+    else if (!ok(data === {25'd0, ignored, links, flags})) fail("ahb_data", $sformatf("%s (%03h) read %08h, expected %08h",
+                                                                                      what, ADDR_STATUS, data, {25'd0, ignored, links, flags}));
   endtask
 
   // The polls must catch COPY_BUSY falling and go on past the copy bound,
@@ -2954,6 +2984,328 @@
     end
   endtask
 
+  // ==========================================================================
+  // Ignored writes
+  // ==========================================================================
+
+  // Each part prints its own verdict
+  string ignored_part_name   = "";
+  int    ignored_part_errors = 0;
+
+  function automatic void ignored_part(string name);
+    if (ignored_part_name != "")
+      $display("ignored writes, %s: %s", ignored_part_name, (errors == ignored_part_errors) ? "pass" :
+               $sformatf("FAIL, %0d errors", errors - ignored_part_errors));
+    ignored_part_name   = name;
+    ignored_part_errors = errors;
+  endfunction
+
+  // WRITE_IGNORED as given, bits 31:7 clear and the flags under the care
+  // mask as given; the monitor holds LINK_UP to the link model
+  task automatic expect_write_ignored(logic value, logic [1:0] flags, logic [1:0] care, string what);
+    logic [31:0] data;
+    bit          error;
+    int          waits;
+    reg_read(ADDR_STATUS, data, error, waits);
+    if (!ok(!error && waits == 0)) fail("ahb_err", $sformatf("%s: STATUS read not served at once", what));
+    else if (!ok(data[STATUS_WRITE_IGNORED] === value && data[31:STATUS_WRITE_IGNORED + 1] === '0
+                 && (data[1:0] & care) === (flags & care))) fail("write_ignored", $sformatf(
+        "%s: STATUS read %08h, WRITE_IGNORED %b and flags %b under %b expected", what, data, value, flags, care));
+  endtask
+
+  // The two-cycle ERROR of an access refused in its address phase
+  task automatic expect_refused(bit write, logic [11:0] addr, logic [2:0] size, string what);
+    logic [31:0] data;
+    bit          error;
+    int          waits;
+    bit          aborted;
+    reg_access(write, addr, 32'hFFFF_FFFF, data, error, waits, aborted, size);
+    if (!ok(error && !aborted && waits == 1)) fail("ahb_err", $sformatf(
+        "%s ended with %s after %0d wait states, the two-cycle ERROR expected", what, error ? "ERROR" : "OKAY", waits));
+  endtask
+
+  // ID, CONFIG and every counter as they were, with the router quiet
+  task automatic expect_registers_kept(string where);
+    expect_read(ADDR_ID, ID_VALUE, {where, ": ID"});
+    expect_read(ADDR_CONFIG, fabric_config, {where, ": CONFIG"});
+    check_counters(where);
+  endtask
+
+  // A counter read, then a transfer to the same counter and a second read,
+  // all back to back. The second read's wait states are those of a read
+  // after an IDLE transfer, so the write started no snapshot.
+  task automatic counter_reads_around(int index, bit write, output int second_waits);
+    int          tags [$];
+    logic [1:0]  trans;
+    trans = write ? HTRANS_SEQ : HTRANS_IDLE;
+    tags.push_back(ahb_push(1'b0, counter_addr(index), '0, 3'd2, HTRANS_NONSEQ, 1'b1, 0));
+    tags.push_back(ahb_push(1'b1, counter_addr(index), 32'hFFFF_FFFF, 3'd2, trans, 1'b1, 0));
+    tags.push_back(ahb_push(1'b0, counter_addr(index), '0, 3'd2, HTRANS_SEQ, 1'b1, 0));
+    foreach (tags[i]) ahb_wait(tags[i]);
+    second_waits = ahb_waits[tags[2]];
+    foreach (tags[i])
+      if (i != 1 && !ok(!ahb_error[tags[i]] && ahb_data[tags[i]] === 32'(count[index]))) fail("counter", $sformatf(
+          "%s read %08h (%s) around a %s, bench counted %0d", counter_name(index), ahb_data[tags[i]],
+          ahb_error[tags[i]] ? "ERROR" : "OKAY", write ? "write" : "IDLE transfer", count[index]));
+    if (write) begin
+      if (!ok(!ahb_error[tags[1]] && ahb_waits[tags[1]] == 0)) fail("ignored_write", $sformatf(
+          "write to %s between two reads ended with %s after %0d wait states, OKAY with none expected",
+          counter_name(index), ahb_error[tags[1]] ? "ERROR" : "OKAY", ahb_waits[tags[1]]));
+      if (!ok(ahb_fabric_a.exists(tags[2]) && ahb_fabric_a.exists(tags[1])
+              && ahb_fabric_a[tags[2]] == ahb_fabric_a[tags[1]] + 1)) fail("ignored_write", $sformatf(
+          "the read after the write to %s did not follow it back to back", counter_name(index)));
+    end
+  endtask
+
+  task automatic check_ignored_writes();
+    logic [31:0] data;
+    bit          error;
+    int          waits;
+    bit          aborted;
+    longint      a_edge, d_edge;
+    logic [31:0] other;
+    logic [31:0] restore;
+    logic [31:0] first, second;
+    logic [11:0] read_only_words [$];
+    int          tags [$];
+    int          idle_waits, write_waits;
+    int          polls;
+
+    // A value that CONFIG would accept, so that a write taken as a CONFIG
+    // write shows in CONFIG and COPY_BUSY
+    other   = cfg_make(1, 1, 4, 4, 2, 0, 3, 1'b1);
+    restore = fabric_config;
+
+    ignored_part("ID");
+    expect_read(ADDR_ID, ID_VALUE, "ID");
+
+    // Every read-only word, each followed by the read that returns the bit
+    // and the one after it
+    ignored_part("word writes to every read-only register");
+    reg_read(ADDR_STATUS, data, error, waits);
+    read_only_words = '{ADDR_ID, ADDR_STATUS};
+    for (int i = 0; i < NUM_COUNTERS; i++) read_only_words.push_back(counter_addr(i));
+    foreach (read_only_words[i]) begin
+      expect_ignored(read_only_words[i], (i % 2 == 1) ? other : 32'hFFFF_FFFF,
+                     $sformatf("word write to %03h", read_only_words[i]));
+      expect_write_ignored(1'b1, 2'b00, 2'b11, $sformatf("first STATUS read after the write to %03h", read_only_words[i]));
+      expect_write_ignored(1'b0, 2'b00, 2'b11, $sformatf("second STATUS read after the write to %03h", read_only_words[i]));
+    end
+    expect_registers_kept("after the ignored writes");
+
+    // Other reads and refused reads leave the bit set
+    ignored_part("clearing read");
+    expect_ignored(ADDR_STATUS, other, "word write to STATUS");
+    expect_read(ADDR_ID, ID_VALUE, "ID with WRITE_IGNORED set");
+    expect_read(ADDR_CONFIG, fabric_config, "CONFIG with WRITE_IGNORED set");
+    read_counter(COUNT_DROP, data, error, a_edge, d_edge, waits);
+    if (!ok(!error)) fail("ahb_err", "read of DROP with WRITE_IGNORED set ended with ERROR");
+    expect_refused(1'b0, ADDR_STATUS, 3'd1, "halfword read of STATUS");
+    expect_refused(1'b0, ADDR_STATUS + 12'd2, 3'd2, "misaligned read of STATUS");
+    expect_write_ignored(1'b1, 2'b00, 2'b11, "STATUS read after other reads");
+    expect_write_ignored(1'b0, 2'b00, 2'b11, "STATUS read after the clearing read");
+
+    // Quiet counters read around an ignored write, apart and back to back
+    ignored_part("two counter reads with an ignored counter write between them");
+    for (int index = 0; index < NUM_COUNTERS; index++) begin
+      read_counter(index, first, error, a_edge, d_edge, waits);
+      expect_ignored(counter_addr(index), other, $sformatf("write to %s between two reads", counter_name(index)));
+      read_counter(index, second, error, a_edge, d_edge, waits);
+      if (!ok(first === 32'(count[index]) && second === 32'(count[index]))) fail("counter", $sformatf(
+          "%s read %08h and %08h around an ignored write, bench counted %0d", counter_name(index), first, second,
+          count[index]));
+      expect_write_ignored(1'b1, 2'b00, 2'b11, $sformatf("STATUS after the write to %s", counter_name(index)));
+      counter_reads_around(index, 1'b0, idle_waits);
+      counter_reads_around(index, 1'b1, write_waits);
+      if (!ok(write_waits <= idle_waits + 1 && write_waits + 1 >= idle_waits)) fail("snapshot", $sformatf(
+          "%s read after an ignored write took %0d wait states, and %0d after an IDLE transfer", counter_name(index),
+          write_waits, idle_waits));
+      expect_write_ignored(1'b1, 2'b00, 2'b11, $sformatf("STATUS after the back-to-back write to %s", counter_name(index)));
+    end
+    traffic_all(50, DEST_MIX);
+    for (int k = 0; k < 2 * NUM_COUNTERS; k++) begin
+      live_counter_read(k % NUM_COUNTERS);
+      expect_ignored(counter_addr(k % NUM_COUNTERS), other, $sformatf("write to %s in traffic", counter_name(k % NUM_COUNTERS)));
+      live_counter_read(k % NUM_COUNTERS);
+      cycles(pick(2, 10));
+    end
+    drain("ignored counter writes in traffic");
+    expect_write_ignored(1'b1, 2'b00, 2'b11, "STATUS after the counter writes in traffic");
+    expect_registers_kept("after the counter writes");
+
+    // The two-cycle ERROR, and the bit stays clear
+    ignored_part("refused writes to read-only addresses");
+    expect_refused(1'b1, ADDR_ID, 3'd1, "halfword write to ID");
+    expect_write_ignored(1'b0, 2'b00, 2'b11, "STATUS after a halfword write to ID");
+    expect_refused(1'b1, ADDR_STATUS, 3'd0, "byte write to STATUS");
+    expect_write_ignored(1'b0, 2'b00, 2'b11, "STATUS after a byte write to STATUS");
+    expect_refused(1'b1, counter_addr(3), 3'd1, "halfword write to a counter");
+    expect_write_ignored(1'b0, 2'b00, 2'b11, "STATUS after a halfword write to a counter");
+    expect_refused(1'b1, ADDR_DROP, 3'd3, "doubleword write to DROP");
+    expect_write_ignored(1'b0, 2'b00, 2'b11, "STATUS after a doubleword write to DROP");
+    expect_refused(1'b1, ADDR_ID + 12'd1, 3'd2, "misaligned write at 0x001");
+    expect_write_ignored(1'b0, 2'b00, 2'b11, "STATUS after a misaligned write at 0x001");
+    expect_refused(1'b1, ADDR_STATUS + 12'd2, 3'd2, "misaligned write at 0x00A");
+    expect_write_ignored(1'b0, 2'b00, 2'b11, "STATUS after a misaligned write at 0x00A");
+    expect_refused(1'b1, ADDR_IN + 12'd3, 3'd2, "misaligned write at 0x013");
+    expect_write_ignored(1'b0, 2'b00, 2'b11, "STATUS after a misaligned write at 0x013");
+
+    ignored_part("writes to unmapped addresses");
+    expect_refused(1'b1, 12'h00C, 3'd2, "write to 0x00C");
+    expect_write_ignored(1'b0, 2'b00, 2'b11, "STATUS after a write to 0x00C");
+    expect_refused(1'b1, 12'h03C, 3'd2, "write to 0x03C");
+    expect_write_ignored(1'b0, 2'b00, 2'b11, "STATUS after a write to 0x03C");
+    expect_refused(1'b1, 12'h040, 3'd2, "write to 0x040");
+    expect_write_ignored(1'b0, 2'b00, 2'b11, "STATUS after a write to 0x040");
+    expect_refused(1'b1, 12'h800, 3'd2, "write to 0x800");
+    expect_write_ignored(1'b0, 2'b00, 2'b11, "STATUS after a write to 0x800");
+
+    ignored_part("refused CONFIG value");
+    write_config(cfg_make(3, 6, 8, 6, 3, 5, 1, 1'b1));
+    expect_write_ignored(1'b0, 2'b00, 2'b11, "STATUS after a refused CONFIG value");
+    expect_read(ADDR_CONFIG, fabric_config, "CONFIG after a refused value");
+
+    // Transfers that are not taken
+    ignored_part("writes that are not taken");
+    reg_access(1'b1, ADDR_ID, other, data, error, waits, aborted, 3'd2, HTRANS_IDLE);
+    reg_access(1'b1, ADDR_STATUS, other, data, error, waits, aborted, 3'd2, HTRANS_BUSY);
+    tags.push_back(ahb_push(1'b1, ADDR_IN, other, 3'd2, HTRANS_NONSEQ, 1'b0, 2));
+    foreach (tags[i]) ahb_wait(tags[i]);
+    tags.delete();
+    expect_write_ignored(1'b0, 2'b00, 2'b11, "STATUS after IDLE, BUSY and unselected writes");
+    // An ignored write held in its address phase by another slave's wait states
+    tags.push_back(ahb_push(1'b0, ADDR_CONFIG, '0, 3'd2, HTRANS_NONSEQ, 1'b0, 3));
+    tags.push_back(ahb_push(1'b1, ADDR_ID, other, 3'd2, HTRANS_NONSEQ, 1'b1, 0));
+    foreach (tags[i]) ahb_wait(tags[i]);
+    if (!ok(!ahb_error[tags[1]] && ahb_waits[tags[1]] == 0)) fail("ignored_write",
+        "write to ID after another slave's wait states not served with OKAY at once");
+    tags.delete();
+    expect_write_ignored(1'b1, 2'b00, 2'b11, "STATUS after a write held by another slave");
+    expect_write_ignored(1'b0, 2'b00, 2'b11, "STATUS after the clearing read");
+
+    // Pipelined: the read's address phase in the write's data phase
+    ignored_part("ignored write then STATUS read back to back");
+    tags.push_back(ahb_push(1'b1, ADDR_ID, other, 3'd2, HTRANS_NONSEQ, 1'b1, 0));
+    tags.push_back(ahb_push(1'b0, ADDR_STATUS, '0, 3'd2, HTRANS_NONSEQ, 1'b1, 0));
+    foreach (tags[i]) ahb_wait(tags[i]);
+    if (!ok(!ahb_error[tags[0]] && ahb_waits[tags[0]] == 0)) fail("ignored_write", "write to ID not served with OKAY at once");
+    if (!ok(ahb_fabric_a.exists(tags[0]) && ahb_fabric_a.exists(tags[1]) && ahb_fabric_a[tags[1]] == ahb_fabric_a[tags[0]] + 1))
+      fail("ignored_write", "the STATUS read did not follow the write back to back");
+    if (!ok(!ahb_error[tags[1]] && ahb_data[tags[1]][STATUS_WRITE_IGNORED] === 1'b1)) fail("write_ignored", $sformatf(
+        "STATUS read right after a write to ID gave %08h, WRITE_IGNORED 1 expected", ahb_data[tags[1]]));
+    tags.delete();
+    expect_write_ignored(1'b0, 2'b00, 2'b11, "STATUS after the clearing read");
+
+    // The read returns the value from before the write, and the bit is set
+    // after; with the bit set, the read clears it and the write sets it again
+    ignored_part("STATUS read then ignored write back to back");
+    for (int set_before = 0; set_before < 2; set_before++) begin
+      if (set_before) expect_ignored(ADDR_DROP, other, "write to DROP");
+      tags.push_back(ahb_push(1'b0, ADDR_STATUS, '0, 3'd2, HTRANS_NONSEQ, 1'b1, 0));
+      tags.push_back(ahb_push(1'b1, set_before ? ADDR_STATUS : ADDR_OUT, other, 3'd2, HTRANS_NONSEQ, 1'b1, 0));
+      foreach (tags[i]) ahb_wait(tags[i]);
+      if (!ok(ahb_fabric_a.exists(tags[0]) && ahb_fabric_a.exists(tags[1]) && ahb_fabric_a[tags[1]] == ahb_fabric_a[tags[0]] + 1))
+        fail("ignored_write", "the write did not follow the STATUS read back to back");
+      if (!ok(!ahb_error[tags[0]] && ahb_data[tags[0]][STATUS_WRITE_IGNORED] === 1'(set_before))) fail("write_ignored", $sformatf(
+          "STATUS read right before a write gave %08h, WRITE_IGNORED %0d expected", ahb_data[tags[0]], set_before));
+      if (!ok(!ahb_error[tags[1]] && ahb_waits[tags[1]] == 0)) fail("ignored_write", "write right after a STATUS read not served with OKAY at once");
+      tags.delete();
+      expect_write_ignored(1'b1, 2'b00, 2'b11, $sformatf("STATUS after a read and a write back to back, WRITE_IGNORED %0d before", set_before));
+      expect_write_ignored(1'b0, 2'b00, 2'b11, "STATUS after the clearing read");
+    end
+    for (int i = 0; i < 4; i++) begin
+      tags.push_back(ahb_push(1'b1, counter_addr(i), other, 3'd2, (i == 0) ? HTRANS_NONSEQ : HTRANS_SEQ, 1'b1, 0));
+      tags.push_back(ahb_push(1'b0, ADDR_STATUS, '0, 3'd2, HTRANS_SEQ, 1'b1, 0));
+    end
+    foreach (tags[i]) ahb_wait(tags[i]);
+    foreach (tags[i])
+      if (i % 2 == 1 && !ok(!ahb_error[tags[i]] && ahb_data[tags[i]][STATUS_WRITE_IGNORED] === 1'b1
+                              && ahb_fabric_a.exists(tags[i]) && ahb_fabric_a.exists(tags[i - 1])
+                              && ahb_fabric_a[tags[i]] == ahb_fabric_a[tags[i - 1]] + 1)) fail("write_ignored", $sformatf(
+          "STATUS read %0d of a burst of writes and reads gave %08h, WRITE_IGNORED 1 right after its write expected",
+          i / 2, ahb_data[tags[i]]));
+    tags.delete();
+    expect_write_ignored(1'b0, 2'b00, 2'b11, "STATUS after the burst");
+
+    // A core reset held long enough for the transfers below
+    ignored_part("counter read and ignored write in a core reset");
+    fork
+      core_reset_pulse(CORE_RESET_MIN * 12, 0.1 + 0.8 * real'(pick(0, 100)) / 100.0);
+      begin
+        polls = 0;
+        do begin
+          reg_read(ADDR_STATUS, data, error, waits);
+          polls++;
+        end while (data[STATUS_CORE_RESET] !== 1'b1 && polls < 40);
+        if (!ok(data[STATUS_CORE_RESET] === 1'b1)) fail("core_reset_status", "STATUS.CORE_RESET never read 1 in a core reset");
+        expect_write_ignored(1'b0, 2'b01, 2'b01, "STATUS in the core reset");
+        read_counter(4, data, error, a_edge, d_edge, waits);
+        if (!ok(error && waits == 1)) fail("ahb_err", $sformatf(
+            "read of %s in a core reset ended with %s after %0d wait states, the two-cycle ERROR expected",
+            counter_name(4), error ? "ERROR" : "OKAY", waits));
+        expect_write_ignored(1'b0, 2'b01, 2'b01, "STATUS after a counter read in the core reset");
+        expect_ignored(counter_addr(4), other, "write to a counter in the core reset");
+        expect_write_ignored(1'b1, 2'b01, 2'b01, "STATUS after a counter write in the core reset");
+        expect_write_ignored(1'b0, 2'b01, 2'b01, "STATUS after the clearing read in the core reset");
+      end
+    join
+    wait_copy_done();
+    wait_ports_open(200);
+    cycles(40);
+    drain("after the core reset with an ignored write");
+
+    // Fabric reset alone, at its minimum length, with the bit set: the read
+    // in the first cycle after it returns 0, and an ignored write right
+    // after sets the bit again
+    ignored_part("fabric reset with WRITE_IGNORED set");
+    ignored_reset(1'b0, restore, other);
+
+    ignored_part("both resets with WRITE_IGNORED set");
+    ignored_reset(1'b1, restore, other);
+    ignored_part("");
+  endtask
+
+  // Ignored write, then the fabric reset at its minimum length, alone or with
+  // a core reset that starts with it; reads and an ignored write queued for
+  // the first edges after it
+  task automatic ignored_reset(bit with_core, logic [31:0] restore, logic [31:0] other);
+    int    tag_write, tag_set, tag_clear;
+    string where;
+    where = with_core ? "both resets" : "a fabric reset";
+    expect_ignored(ADDR_DROP, other, $sformatf("write to DROP before %s", where));
+    fork
+      if (with_core) core_reset_pulse(CORE_RESET_MIN, 0.1 + 0.8 * real'(pick(0, 100)) / 100.0);
+      begin
+        fabric_reset_assert();
+        repeat (FABRIC_RESET_MIN - 1) @(negedge clk_fabric);
+        queue_first_reads();
+        tag_write = ahb_push(1'b1, ADDR_ID, other, 3'd2, HTRANS_SEQ, 1'b1, 0);
+        tag_set   = ahb_push(1'b0, ADDR_STATUS, '0, 3'd2, HTRANS_SEQ, 1'b1, 0);
+        tag_clear = ahb_push(1'b0, ADDR_STATUS, '0, 3'd2, HTRANS_SEQ, 1'b1, 0);
+        fabric_reset_release();
+        check_first_reads($sformatf("%s with WRITE_IGNORED set", where));
+      end
+    join
+    ahb_wait(tag_write);
+    ahb_wait(tag_set);
+    ahb_wait(tag_clear);
+    if (!ok(!ahb_error[first_tags[0]] && ahb_data[first_tags[0]][STATUS_WRITE_IGNORED] === 1'b0)) fail("write_ignored",
+        $sformatf("STATUS read in the first cycle after %s with WRITE_IGNORED set gave %08h, WRITE_IGNORED 0 expected",
+                  where, ahb_data[first_tags[0]]));
+    if (!ok(!ahb_error[tag_write] && ahb_waits[tag_write] == 0)) fail("ignored_write", $sformatf(
+        "write to ID right after %s not served with OKAY at once", where));
+    if (!ok(!ahb_error[tag_set] && ahb_data[tag_set][STATUS_WRITE_IGNORED] === 1'b1
+            && !ahb_error[tag_clear] && ahb_data[tag_clear][STATUS_WRITE_IGNORED] === 1'b0)) fail("write_ignored", $sformatf(
+        "STATUS reads after a write to ID right after %s gave %08h and %08h, WRITE_IGNORED 1 and 0 expected", where,
+        ahb_data[tag_set], ahb_data[tag_clear]));
+    cycles(CORE_RESET_MIN + 40);
+    expect_read(ADDR_CONFIG, 32'h0, $sformatf("CONFIG after %s", where));
+    if (with_core) check_counters("counters after both resets");
+    configure(restore);
+    cycles(20);
+    drain($sformatf("after %s with WRITE_IGNORED set", where));
+  endtask
+
   task automatic run_regs();
     logic [31:0] data;
     bit          error;
@@ -3019,10 +3371,10 @@
     configure(good);
 
     // Read-only registers, holes, sizes and alignment
-    expect_error(1'b1, ADDR_ID, 32'h1234_5678, 3'd2, "write to ID");
-    expect_error(1'b1, ADDR_STATUS, 32'hFFFF_FFFF, 3'd2, "write to STATUS");
-    expect_error(1'b1, ADDR_IN, 32'h0000_0000, 3'd2, "write to IN_XM");
-    expect_error(1'b1, ADDR_DROP, 32'h0000_0005, 3'd2, "write to DROP");
+    expect_ignored(ADDR_ID, 32'h1234_5678, "write to ID");
+    expect_ignored(ADDR_STATUS, 32'hFFFF_FFFF, "write to STATUS");
+    expect_ignored(ADDR_IN, 32'h0000_0000, "write to IN_XM");
+    expect_ignored(ADDR_DROP, 32'h0000_0005, "write to DROP");
     expect_error(1'b0, 12'h00C, '0, 3'd2, "read of 0x00C");
     expect_error(1'b0, 12'h03C, '0, 3'd2, "read of 0x03C");
     expect_error(1'b0, 12'h040, '0, 3'd2, "read of 0x040");
@@ -3104,8 +3456,8 @@
     script(P_LOC, 2'b00, SIDE_TO_YM, 1'b0, 1'b0);
     cycles(60);
     drain("regs traffic");
-    expect_error(1'b1, ADDR_OUT + 12'd4, 32'h0, 3'd2, "write to OUT_XP");
-    expect_error(1'b1, ADDR_IN, 32'hFFFF_FFFF, 3'd2, "write to IN_XM");
+    expect_ignored(ADDR_OUT + 12'd4, 32'h0, "write to OUT_XP");
+    expect_ignored(ADDR_IN, 32'hFFFF_FFFF, "write to IN_XM");
     check_counters("regs after counter writes");
 
     // Random traffic with counter reads in it
@@ -3115,6 +3467,7 @@
       cycles(pick(2, 20));
     end
     drain("regs end");
+    check_ignored_writes();
   endtask
 
   // Bit 20 of a counter needs 2^20 events: the +Y output sends one flit a
diff -ruN a/tb/reset_read_tb.sv b/tb/reset_read_tb.sv
--- a/tb/reset_read_tb.sv
+++ b/tb/reset_read_tb.sv
@@ -30,7 +30,7 @@
   localparam logic [11:0] ADDR_STATUS  = 12'h008;
   localparam logic [11:0] ADDR_COUNTER = 12'h010;
   localparam int          COUNTERS     = 11;
-  localparam logic [31:0] ID_VALUE     = 32'h4645_5202;
+  localparam logic [31:0] ID_VALUE     = 32'h4645_5203;
 
   // This chip at (0, 0) of a 3 x 3 torus, ENABLE set
   localparam logic [31:0] CONFIG_OPEN  = 32'h8000_2200;
@@ -45,6 +45,7 @@
   int          reads    = 0;
   string       phase    = "power-up";
   logic [31:0] config_expect;
+  logic [31:0] status_expect;
   logic [31:0] counter_expect [COUNTERS];
 
   // ==========================================================================
@@ -224,11 +225,12 @@
     end
   endtask
 
-  // STATUS: LINK_UP and the upper bits 0 with every peer down. CORE_RESET
-  // and COPY_BUSY come from synchronizers that the bus reset leaves alone,
-  // so they are printed and not judged.
+  // STATUS: LINK_UP and the upper bits 0 with every peer down, and
+  // WRITE_IGNORED 0 after a bus reset. CORE_RESET and COPY_BUSY come from
+  // synchronizers that the bus reset leaves alone, so they are printed and
+  // not judged.
   task automatic first_registers();
-    expect_read(ADDR_STATUS, 32'h0, 32'hffff_fffc, "STATUS");
+    expect_read(ADDR_STATUS, status_expect, 32'hffff_fffc, "STATUS");
     expect_read(ADDR_CONFIG, config_expect, 32'hffff_ffff, "CONFIG");
     expect_read(ADDR_ID, ID_VALUE, 32'hffff_ffff, "ID");
   endtask
@@ -259,6 +261,7 @@
   task automatic first_reads();
     if (run_case != "core") begin
       config_expect = '0;
+      status_expect = '0;
       first_registers();
     end
     if (run_case != "fabric") begin
@@ -375,6 +378,7 @@
     rst_core_n  = 1'b1;
     ahb_hresetn = 1'b1;
     config_expect = '0;
+    status_expect = '0;
     foreach (counter_expect[index]) counter_expect[index] = '0;
 
     // From X. A reset alone follows the other domain's reset, so that the
@@ -390,11 +394,14 @@
     case_resets();
     first_reads();
 
-    // From a known state: every counter counts, and the read data holds ID.
-    // A four-state run takes an unknown gate enable as a clock edge, so only
-    // known values show a gate that stays shut in a reset.
+    // From a known state: every counter counts, WRITE_IGNORED is set by a
+    // write to ID, and the read data holds ID. A four-state run takes an
+    // unknown gate enable as a clock edge, so only known values show a gate
+    // that stays shut in a reset. A core reset alone keeps WRITE_IGNORED.
     phase = "from counts";
     load_counters();
+    bus_write(ADDR_ID, 32'hffff_ffff);
+    status_expect = 32'h0000_0040;
     bus_read(ADDR_ID, data, error);
     rest_inputs(1'bx);
     case_resets();
