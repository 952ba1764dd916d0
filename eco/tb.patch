diff --git a/tb/luino_fba_tb.sv b/tb/luino_fba_tb.sv
--- a/tb/luino_fba_tb.sv
+++ b/tb/luino_fba_tb.sv
@@ -655,6 +655,10 @@ module luino_fba_tb;
     tries = 0;
     forever begin
       csr_read(CSR_STATUS, status, resp);
+      // Every caller comes from a reset with no frame in flight
+      if (resp == RESP_OKAY && status[2] !== 1'b1) begin
+        fail($sformatf("STATUS reads %08h after a reset with no frame in flight", status));
+      end
       if (resp == RESP_OKAY && status[1:0] == 2'b11) begin
         break;
       end
@@ -665,6 +669,24 @@ module luino_fba_tb;
       end
       repeat (20) @(posedge cfg_clk);
     end
+    if (resp == RESP_OKAY && status[1:0] == 2'b11 && status !== 32'h7) begin
+      fail($sformatf("STATUS reads %08h once the core is ready, expected 00000007", status));
+    end
+  endtask
+
+  // The first access after a noc reset with frames in flight: the core stays
+  // ready and busy, and the link may still be down. It bypasses the wait for
+  // a register recovery, which holds the run's other accesses back meanwhile.
+  task automatic expect_status_busy(input string after);
+    logic [31:0] status;
+    logic [1:0] resp;
+    bit aborted;
+    u_csr.read(CSR_STATUS, status, resp, aborted);
+    if (aborted || resp != RESP_OKAY || status[0] !== 1'b1 || status[2] !== 1'b0
+        || status[31:3] != '0) begin
+      fail($sformatf("STATUS after a %s answered %0d with %08h, expected core ready and busy",
+                     after, resp, status));
+    end
   endtask
 
   // ----------------------------------------------------------------------------
@@ -693,6 +715,11 @@ module luino_fba_tb;
 
     good = data == model_value;
     expectation = $sformatf("%08h", model_value);
+    // The vectors carry release 1.2's ID, so the metal revision's own is expected.
+    if (address == CSR_ID) begin
+      good = data == ID_VALUE;
+      expectation = $sformatf("%08h", ID_VALUE);
+    end
     if (errors_injected && address == CSR_READ_ERRORS) begin
       good = data == 32'(u_memory.read_errors_injected);
       expectation = $sformatf("%0d injected", u_memory.read_errors_injected);
@@ -1119,6 +1146,9 @@ module luino_fba_tb;
     if (resp != RESP_OKAY || status[1:0] != 2'b11) begin
       fail($sformatf("STATUS right after a core reset answered %0d with %08h", resp, status));
     end
+    else if (status !== 32'h7) begin
+      fail($sformatf("STATUS right after a core reset reads %08h, expected 00000007", status));
+    end
     frames_before = u_symbols.frames_sent;
     resume_traffic("core reset", 1'b1);
     check_register(CSR_FRAMES_SENT, 32'(u_symbols.frames_sent - frames_before));
@@ -1186,6 +1216,8 @@ module luino_fba_tb;
   // ----------------------------------------------------------------------------
   task automatic event_cfg_reset();
     logic [1:0] resp;
+    logic [1:0] status_resp;
+    logic [31:0] status;
     bit aborted;
     wait_for_open_bursts(2);
     event_started = 1'b1;
@@ -1197,17 +1229,23 @@ module luino_fba_tb;
       // windows of the frames in flight.
       stop_exact_checks("cfg reset with MEM_BASE away from its reset value");
     end
-    // CTRL write posted during the reset, up in the first cycle after it
+    // CTRL write and STATUS read posted during the reset, both up in the
+    // first cycle after it
     fork
       pulse_cfg_reset(random_length(CFG_RESET_MIN));
       begin
         wait (cfg_reset_cycles >= CFG_RESET_SETTLE);
-        u_csr.write(CSR_CTRL, shadow_ctrl, resp, aborted);
+        u_csr.access(1'b1, CSR_CTRL, shadow_ctrl, 4'hF, 1'b1, CSR_STATUS, resp, status_resp,
+                     status, aborted);
       end
     join
     if (resp != RESP_OKAY || aborted) begin
       fail($sformatf("CTRL write right after a cfg reset answered %0d", resp));
     end
+    if (status_resp != RESP_OKAY || status !== 32'h3) begin
+      fail($sformatf("STATUS right after a cfg reset with frames in flight answered %0d with %08h, expected 00000003",
+                     status_resp, status));
+    end
     replay_registers();
     cfg_recovering = 1'b0;
     csr_expect(CSR_CTRL, shadow_ctrl);
@@ -1241,8 +1279,11 @@ module luino_fba_tb;
     noc_reset_in_traffic = 1'b1;
     check_irq_quiet = 1'b0;
     u_memory.junk_in_reset = 1'b1;
+    cfg_recovering = 1'b1;
     pulse_noc_reset(random_length(NOC_RESET_MIN));
     u_memory.junk_in_reset = 1'b0;
+    expect_status_busy("noc reset in traffic");
+    cfg_recovering = 1'b0;
     event_done = 1'b1;
   endtask
 
@@ -1258,6 +1299,248 @@ module luino_fba_tb;
     $display("NOTE bench: noc reset with no DRAM access open, no frame lost");
   endtask
 
+  // ----------------------------------------------------------------------------
+  // Idle bit
+  // ----------------------------------------------------------------------------
+  localparam int RACE_DELAY_MAX    = 9;
+  localparam int OPEN_WATCH_CYCLES = 300;
+  localparam int STATUS_POLL_LIMIT = 4000;
+  localparam int HELD_STATUS_READS = 16;
+
+  // DRAM accesses inside and outside the expected window
+  bit          window_watch = 1'b0;
+  logic [10:0] window_expected = '0;
+  int          window_reads = 0;
+  int          window_writes = 0;
+  logic [31:0] window_first_read = '0;
+  logic [31:0] window_first_write = '0;
+  int          window_writes_before_read = 0;
+
+  always @(posedge noc_clk) begin
+    if (window_watch && noc_rst_n) begin
+      if (mem_arvalid && mem_arready) begin
+        if (window_reads == 0) begin
+          window_first_read = mem_araddr;
+          window_writes_before_read = window_writes;
+        end
+        window_reads = window_reads + 1;
+        if (mem_araddr[31:21] != window_expected) begin
+          fail($sformatf("read at %08h outside the window at %08h", mem_araddr,
+                         {window_expected, 21'd0}));
+        end
+      end
+      if (mem_awvalid && mem_awready) begin
+        if (window_writes == 0) begin
+          window_first_write = mem_awaddr;
+        end
+        window_writes = window_writes + 1;
+        if (mem_awaddr[31:21] != window_expected) begin
+          fail($sformatf("write at %08h outside the window at %08h", mem_awaddr,
+                         {window_expected, 21'd0}));
+        end
+      end
+    end
+  end
+
+  // STATUS is read from the write response on until the idle bit is set.
+  // Every frame that opened must have left by then, and none may open for a
+  // while after it. Reads made while the frame's symbols leave with no write
+  // outstanding are counted, because there only frame_busy keeps the bit low.
+  task automatic poll_until_idle(input string when, input int requests_before,
+                                 input int sent_before, output int symbol_reads);
+    logic [31:0] status;
+    logic [1:0] resp;
+    int reads;
+    int requests_at_idle;
+    int started_at_idle;
+
+    reads = 0;
+    symbol_reads = 0;
+    forever begin
+      csr_read(CSR_STATUS, status, resp);
+      reads = reads + 1;
+      if (resp != RESP_OKAY || status[2]) begin
+        break;
+      end
+      if (u_symbols.in_frame && u_memory.writes_outstanding == 0) begin
+        symbol_reads = symbol_reads + 1;
+      end
+      if (reads > STATUS_POLL_LIMIT) begin
+        fail($sformatf("STATUS reads %08h %0d times %s", status, reads, when));
+        return;
+      end
+    end
+    if (resp != RESP_OKAY || status !== 32'h7) begin
+      fail($sformatf("STATUS answered %0d with %08h %s, expected 00000007", resp, status,
+                     when));
+    end
+    if (u_symbols.in_frame || u_symbols.frames_sent - sent_before
+        != u_source.requests - requests_before) begin
+      fail($sformatf("STATUS idle %s while a frame is in flight (%0d opened, %0d sent)", when,
+                     u_source.requests - requests_before, u_symbols.frames_sent - sent_before));
+    end
+    if (u_memory.writes_outstanding != 0) begin
+      fail($sformatf("STATUS idle %s with %0d DRAM writes outstanding", when,
+                     u_memory.writes_outstanding));
+    end
+
+    requests_at_idle = u_source.requests;
+    started_at_idle = u_symbols.frames_started;
+    repeat (OPEN_WATCH_CYCLES) @(posedge core_clk);
+    if (u_source.requests != requests_at_idle || u_symbols.frames_started != started_at_idle
+        || u_symbols.in_frame) begin
+      fail($sformatf("a frame opened after STATUS read idle %s", when));
+    end
+  endtask
+
+  // CTRL.run is cleared while a tick makes the channel due, the tick one core
+  // cycle earlier in each round, until the frame opens all the same. A round
+  // in which it did not open ends with the due frame dropped: the channel is
+  // disabled while run is set, then enabled again.
+  task automatic run_clear_race(input int channel, input logic [7:0] group);
+    logic [63:0] word;
+    int requests_before;
+    int sent_before;
+    int symbol_reads;
+    bit opened;
+
+    word = shadow_mode[channel];
+    opened = 1'b0;
+    for (int delay = RACE_DELAY_MAX; delay >= 0 && !opened; delay--) begin
+      requests_before = u_source.requests;
+      sent_before = u_symbols.frames_sent;
+      csr_write_okay(CSR_CTRL, 32'd1);
+      @(posedge cfg_clk);
+      fork
+        csr_write_okay(CSR_CTRL, 32'd0);
+        begin
+          repeat (delay) @(posedge core_clk);
+          tick(group);
+        end
+      join
+      shadow_write(CSR_CTRL, 32'd0);
+      poll_until_idle($sformatf("with the tick %0d core cycles after CTRL.run = 0", delay),
+                      requests_before, sent_before, symbol_reads);
+      opened = u_source.requests != requests_before;
+
+      if (opened) begin
+        if (delay == RACE_DELAY_MAX) begin
+          fail($sformatf("the frame opened with the tick %0d cycles after CTRL.run = 0", delay));
+        end
+        if (symbol_reads == 0) begin
+          fail("no STATUS read fell while the frame's symbols left with no write outstanding");
+        end
+        $display("NOTE bench: frame opened with the tick %0d core cycles after CTRL.run = 0, %0d STATUS reads busy while its symbols left",
+                 delay, symbol_reads);
+      end
+      else begin
+        write_mode(channel, word & ~64'd1);
+        csr_write_okay(CSR_CTRL, 32'd1);
+        repeat (40) @(posedge core_clk);
+        write_mode(channel, word);
+        repeat (40) @(posedge core_clk);
+        if (u_source.requests != requests_before) begin
+          fail($sformatf("the due frame of channel %0d opened although disabled", channel));
+        end
+      end
+    end
+    if (!opened) begin
+      fail("no frame opened with its tick as early as CTRL.run = 0");
+    end
+  endtask
+
+  // MEM_BASE moves once STATUS has read idle with CTRL.run = 0. The next
+  // frame's accesses all lie in the new window. The first of them is the
+  // read of branch 1, and the first write is branch 1's as well. The frame's
+  // write responses are held past its last symbol, and the idle bit must
+  // stay low until they have been taken.
+  task automatic move_window(input int channel, input logic [7:0] group);
+    logic [31:0] new_base;
+    logic [31:0] status;
+    logic [1:0] resp;
+    logic [31:0] expected_read;
+    logic [31:0] expected_write;
+    int requests_before;
+    int sent_before;
+    int symbol_reads;
+    int frame;
+    int slots;
+    int lag;
+    bit m720;
+
+    new_base = shadow_mem_base ^ 32'h2000_0000;
+    csr_write_okay(CSR_MEM_BASE, new_base);
+    shadow_write(CSR_MEM_BASE, new_base);
+    window_expected = new_base[31:21] + 11'(channel);
+    window_reads = 0;
+    window_writes = 0;
+    window_writes_before_read = 0;
+    window_watch = 1'b1;
+    u_memory.b_hold = 1'b1;
+
+    requests_before = u_source.requests;
+    sent_before = u_symbols.frames_sent;
+    csr_write_okay(CSR_CTRL, 32'd1);
+    shadow_write(CSR_CTRL, 32'd1);
+    tick(group);
+    wait_frames(sent_before + 1);
+
+    for (int read = 0; read < HELD_STATUS_READS; read++) begin
+      csr_read(CSR_STATUS, status, resp);
+      if (u_memory.writes_awaiting_response == 0) begin
+        fail("no write response held after the frame's last symbol");
+        break;
+      end
+      if (resp != RESP_OKAY || status !== 32'h3) begin
+        fail($sformatf("STATUS answered %0d with %08h while %0d write responses are held, expected 00000003",
+                       resp, status, u_memory.writes_awaiting_response));
+        break;
+      end
+    end
+    $display("NOTE bench: STATUS busy after the last symbol while %0d write responses were held",
+             u_memory.writes_awaiting_response);
+    u_memory.b_hold = 1'b0;
+    poll_until_idle("after the held write responses", requests_before, sent_before,
+                    symbol_reads);
+    window_watch = 1'b0;
+
+    m720 = shadow_mode[channel][4];
+    frame = u_source.requests_of[channel] - 1;
+    slots = ring_slots(1, m720);
+    lag = m720 ? 720 : 240;
+    expected_write = {window_expected, 21'd0} + 32'(ring_base(1, m720))
+                     + 32'((BRANCH_LABELS * (frame % slots)) & ~15);
+    expected_read = {window_expected, 21'd0} + 32'(ring_base(1, m720))
+                    + 32'(((BRANCH_LABELS * (frame % slots) - lag) % (BRANCH_LABELS * slots)
+                           + BRANCH_LABELS * slots) % (BRANCH_LABELS * slots) & ~15);
+    if (window_reads == 0 || window_writes == 0) begin
+      fail($sformatf("%0d reads and %0d writes after MEM_BASE moved", window_reads,
+                     window_writes));
+    end
+    else if (window_writes_before_read != 0 || window_first_read != expected_read
+             || window_first_write != expected_write) begin
+      fail($sformatf("first read at %08h after %0d writes and first write at %08h after MEM_BASE moved, expected the read at %08h first and the write at %08h (frame %0d)",
+                     window_first_read, window_writes_before_read, window_first_write,
+                     expected_read, expected_write, frame));
+    end
+    $display("NOTE bench: MEM_BASE moved to %08h, %0d reads and %0d writes in the window, first at %08h and %08h",
+             new_base, window_reads, window_writes, window_first_read, window_first_write);
+  endtask
+
+  task automatic idle_bit_cases();
+    int channel;
+    logic [7:0] group;
+
+    stop_exact_checks("idle bit cases");
+    channel = first_enabled_channel();
+    group = '0;
+    group[shadow_mode[channel][10:8]] = 1'b1;
+    csr_expect(CSR_STATUS, 32'h7);
+    run_clear_race(channel, group);
+    move_window(channel, group);
+    $display("NOTE bench: idle bit checked against run, frames and held write responses");
+  endtask
+
   // ----------------------------------------------------------------------------
   // Register cases
   // ----------------------------------------------------------------------------
@@ -1308,7 +1591,7 @@ module luino_fba_tb;
     // Reset values
     csr_expect(CSR_ID, ID_VALUE);
     csr_expect(CSR_CTRL, 32'h0);
-    csr_expect(CSR_STATUS, 32'h3);
+    csr_expect(CSR_STATUS, 32'h7);
     csr_expect(CSR_IRQ_STATUS, 32'h0);
     csr_expect(CSR_IRQ_ENABLE, 32'h0);
     csr_expect(CSR_MEM_BASE, 32'h0);
@@ -1494,6 +1777,7 @@ module luino_fba_tb;
         wait_core_ready();
       end
       else begin
+        csr_expect(CSR_STATUS, 32'h7);
         csr_write_okay(CSR_CTRL, shadow_ctrl);
         replay_registers();
       end
@@ -1554,6 +1838,7 @@ module luino_fba_tb;
       else begin
         repeat (offset) @(posedge noc_clk);
         pulse_noc_reset(NOC_RESET_MIN);
+        expect_status_busy("noc reset in the read crossing");
       end
     end
     if (core_side) begin
@@ -1623,6 +1908,7 @@ module luino_fba_tb;
       pulse_cfg_reset(CFG_RESET_MIN);
       pulse_noc_reset(NOC_RESET_MIN);
     join
+    csr_expect(CSR_STATUS, 32'h7);
     replay_registers();
     csr_write_okay(CSR_CTRL, shadow_ctrl);
     wait_core_ready();
@@ -1833,7 +2119,13 @@ module luino_fba_tb;
       event_minimum_resets();
     end
     if (test_name == "reset_noc") begin
-      csr_expect(CSR_STATUS, 32'h3);
+      csr_expect(CSR_STATUS, 32'h7);
+    end
+    if (test_name == "reset_core" || test_name == "reset_cfg") begin
+      csr_expect(CSR_STATUS, 32'h7);
+    end
+    if (test_name == "idle") begin
+      idle_bit_cases();
     end
 
     // Nothing more may leave
diff --git a/tb/tb_axi_memory.sv b/tb/tb_axi_memory.sv
--- a/tb/tb_axi_memory.sv
+++ b/tb/tb_axi_memory.sv
@@ -84,6 +84,9 @@ module tb_axi_memory
   bit          aw_hold_armed     = 1'b0;
   int          aw_hold_cycles    = 0;
 
+  // No write response leaves while set
+  bit          b_hold            = 1'b0;
+
   // ----------------------------------------------------------------------------
   // Status, read by the testbench top
   // ----------------------------------------------------------------------------
@@ -731,7 +734,7 @@ module tb_axi_memory
 
       // Write response for the next cycle
       if (!was_in_reset && !(bvalid && !bready)) begin
-        if (b_address.size() > 0 && b_due[0] <= cycle && !stall(valid_gap_pct)) begin
+        if (b_address.size() > 0 && b_due[0] <= cycle && !b_hold && !stall(valid_gap_pct)) begin
           bvalid <= 1'b1;
           bid <= 7'd0;
           if (write_error_period > 0
diff --git a/tb/tb_pkg.sv b/tb/tb_pkg.sv
--- a/tb/tb_pkg.sv
+++ b/tb/tb_pkg.sv
@@ -25,7 +25,7 @@ package tb_pkg;
   localparam logic [11:0] CSR_MODE_HI      = 12'h038;
   localparam logic [11:0] CSR_MODE_CMD     = 12'h03C;
 
-  localparam logic [31:0] ID_VALUE      = 32'h4C46_0100;
+  localparam logic [31:0] ID_VALUE      = 32'h4C46_0101;
   localparam logic [31:0] MEM_BASE_MASK = 32'hFFE0_0000;
 
   localparam logic [1:0] RESP_OKAY   = 2'b00;
diff --git a/tb/unit/tb_sched_ingress.sv b/tb/unit/tb_sched_ingress.sv
--- a/tb/unit/tb_sched_ingress.sv
+++ b/tb/unit/tb_sched_ingress.sv
@@ -166,6 +166,7 @@ module tb_sched_ingress;
     .cfg_done      (cfg_done),
     .cfg_rdata     (cfg_rdata),
     .noc_link_up   (1'b1),
+    .core_idle     (!(frame_busy | memwr_busy)),
     .frames_sent   (32'd0),
     .frames_lost   (32'd0),
     .read_errors   (32'd0),
@@ -669,7 +670,7 @@ module tb_sched_ingress;
 
     // Register map
     csr_read(ADDR_ID, value, resp);
-    check(value == 32'h4C46_0100 && resp == 2'b00, "ID reads 0x4C460100");
+    check(value == 32'h4C46_0101 && resp == 2'b00, "ID reads 0x4C460101");
     csr_read(ADDR_STATUS, value, resp);
     check(value[0] == 1'b1, "STATUS core ready after the table clear");
     csr_read(ADDR_UNMAPPED, value, resp);
