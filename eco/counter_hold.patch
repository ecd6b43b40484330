Release 1.1: the five error counters hold at 65,535; CNT_FRAMES and CNT_LINES wrap.
RTL, testbench and reference model, for patch -p1 on a copy of release 1.0.

diff -ruN a/model/tdi_model.py b/model/tdi_model.py
--- a/model/tdi_model.py
+++ b/model/tdi_model.py
@@ -34,6 +34,7 @@
 10. enc_x and enc_y are ignored while enc_valid = 0.
 11. The lines of every pass that has started are returned, with idle input assumed after the
     stimulus. Counters are those after the last pass has started.
+12. CNT_FRAMES and CNT_LINES wrap at 65,536, and the five error counters hold at 65,535.
 """
 
 from dataclasses import dataclass, field
@@ -54,6 +55,8 @@
 CORRECTED_MAX = 8191
 COUNTER_NAMES = ("CNT_FRAMES", "CNT_DROPPED", "CNT_MALFORMED", "CNT_OVERRUN",
                  "CNT_ENC_REUSE", "CNT_LINES", "CNT_PARTIAL")
+WRAPPING_COUNTERS = ("CNT_FRAMES", "CNT_LINES")
+COUNTER_MAX = 0xFFFF
 
 
 class Cycle(NamedTuple):
@@ -217,7 +220,11 @@
         self.resolutions = []
 
     def count(self, name, amount=1):
-        self.counters[name] = (self.counters[name] + amount) & 0xFFFF
+        total = self.counters[name] + amount
+        if name in WRAPPING_COUNTERS:
+            self.counters[name] = total & COUNTER_MAX
+        else:
+            self.counters[name] = min(total, COUNTER_MAX)
 
     # pass queue
 
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -136,6 +136,39 @@
         self.assertEqual(result.counters["CNT_ENC_REUSE"], 2)
 
 
+class Counters(unittest.TestCase):
+    ERRORS = ("CNT_DROPPED", "CNT_MALFORMED", "CNT_OVERRUN", "CNT_ENC_REUSE", "CNT_PARTIAL")
+
+    def test_single_steps_at_the_top(self):
+        block = tm.Corrector(UNITY_TABLE)
+        block.counters = dict.fromkeys(tm.COUNTER_NAMES, 65534)
+        for name in tm.COUNTER_NAMES:
+            block.count(name)
+            self.assertEqual(block.counters[name], 65535, name)
+            block.count(name)
+            self.assertEqual(block.counters[name], 65535 if name in self.ERRORS else 0, name)
+            block.count(name, 0)
+            self.assertEqual(block.counters[name], 65535 if name in self.ERRORS else 0, name)
+
+    def test_error_counters_hold_and_frame_counters_wrap(self):
+        ninth = uniform_frame(70) + uniform_frame(80, rows=1)
+        ninth[1024] = ninth[1024]._replace(pix_sof=0)
+        burst = uniform_frame(10)
+        for _ in range(7):
+            burst += uniform_frame(20, rows=1, words=3) + [tm.IDLE] * 10
+        cycles = uniform_frame(60, rows=7) + ninth + [tm.IDLE] * 40 + burst + uniform_frame(90)
+        counts = tm.run(cycles, UNITY_TABLE).counters
+        self.assertEqual(counts, {"CNT_FRAMES": 8, "CNT_DROPPED": 3, "CNT_MALFORMED": 8, "CNT_OVERRUN": 128,
+                                  "CNT_ENC_REUSE": 3, "CNT_LINES": 8, "CNT_PARTIAL": 8})
+
+        # same stimulus from 65,534 in every counter
+        block = tm.Corrector(UNITY_TABLE)
+        block.counters = dict.fromkeys(tm.COUNTER_NAMES, 65534)
+        counts = block.run(cycles).counters
+        for name in tm.COUNTER_NAMES:
+            self.assertEqual(counts[name], 65535 if name in self.ERRORS else 6, name)
+
+
 class CaseFiles(unittest.TestCase):
     def test_files_replay_through_the_model(self):
         names = ("basic", "framing")
diff -ruN a/rtl/sequencer.sv b/rtl/sequencer.sv
--- a/rtl/sequencer.sv
+++ b/rtl/sequencer.sv
@@ -465,12 +465,24 @@
   assign count_inc[5] = line_done;
   assign count_inc[6] = line_done & line_partial;
 
+  // Release 1.1: the five error counters (CNT_DROPPED, CNT_MALFORMED, CNT_OVERRUN, CNT_ENC_REUSE,
+  // CNT_PARTIAL) hold at 65,535, and CNT_FRAMES and CNT_LINES wrap. A held counter drops its
+  // increment; its event still sets EVENTS.
+  localparam logic [6:0] COUNT_HOLDS = 7'b1011110;
+  logic [6:0]       count_held;
+
+  always_comb begin
+    for (int i = 0; i < 7; i++) begin
+      count_held[i] = COUNT_HOLDS[i] & (&counter_q[i]);
+    end
+  end
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       counter_q <= '0;
     end else begin
       for (int i = 0; i < 7; i++) begin
-        if (count_inc[i]) begin
+        if (count_inc[i] & ~count_held[i]) begin
           counter_q[i] <= counter_q[i] + 16'd1;
         end
       end
diff -ruN a/tb/tdi_corrector_tb.sv b/tb/tdi_corrector_tb.sv
--- a/tb/tdi_corrector_tb.sv
+++ b/tb/tdi_corrector_tb.sv
@@ -345,8 +345,11 @@
   int          sol_cycles[$];
   bit          line_partials[$];
 
+  // CNT_FRAMES and CNT_LINES wrap, the error counters hold at 65,535
   function automatic void cnt_add(int which, int amount = 1);
-    m_cnt[which] = (m_cnt[which] + amount) & 16'hFFFF;
+    if (which == CNT_FRAMES || which == CNT_LINES) m_cnt[which] = (m_cnt[which] + amount) & 16'hFFFF;
+    else if (m_cnt[which] + amount > 65535) m_cnt[which] = 65535;
+    else m_cnt[which] = m_cnt[which] + amount;
   endfunction
 
   function automatic void m_clear_state();
@@ -2108,6 +2111,83 @@
     check_counters("extreme taps");
   endtask
 
+  // Dropped words after a frame was judged full, one a cycle
+  task automatic push_overrun(input int n);
+    for (int i = 0; i < n; i++)
+      stim_q.push_back(stim_word(1'b1, 1'b0, 1'($urandom), {16'($urandom), $urandom}));
+  endtask
+
+  // CNT_OVERRUN driven to 65,535 and held there, then cleared by rst_n
+  task automatic overrun_hold();
+    fopt_t       o;
+    int          last;
+    logic [31:0] d;
+    logic [15:0] c [7];
+
+    // a full frame, then exactly enough dropped words for 65,534
+    push_good(0, 0);
+    push_overrun(65534 - m_cnt[CNT_OVERRUN]);
+    wait_lines(8000, "overrun stream");
+    check_counters("overrun stream");
+    if (m_cnt[CNT_OVERRUN] != 65534) fail($sformatf("overrun stream: CNT_OVERRUN = %0d, expected 65534", m_cnt[CNT_OVERRUN]));
+
+    // one word reaches 65,535, the next is dropped and still sets EVENTS.OVERRUN
+    push_overrun(1);
+    wait_stim_done();
+    tick(10);
+    check_counters("CNT_OVERRUN at 65,535");
+    if (m_cnt[CNT_OVERRUN] != 65535) fail($sformatf("CNT_OVERRUN = %0d after one more word, expected 65535", m_cnt[CNT_OVERRUN]));
+    reg_wr(A_IRQ_ENABLE, EV_OVERRUN);
+    m_irqen = EV_OVERRUN;
+    push_overrun(1);
+    wait_stim_done();
+    tick(10);
+    htick(8);
+    reg_rd(A_EVENTS, d);
+    if (d[2] !== 1'b1) fail("EVENTS.OVERRUN not set by a word dropped at a held CNT_OVERRUN");
+    check_counters("held CNT_OVERRUN");
+    if (m_cnt[CNT_OVERRUN] != 65535) fail($sformatf("held CNT_OVERRUN moved to %0d", m_cnt[CNT_OVERRUN]));
+
+    // a snapshot in the middle of a long stream copies the held value
+    push_overrun(4000);
+    tick(1000);
+    // The stream goes on past the snapshot, so OVERRUN is the only bit set again.
+    reg_wr(A_SNAPSHOT, $urandom);
+    m_events = EV_OVERRUN;
+    read_counters(c);
+    for (int i = 0; i < 7; i++)
+      if (c[i] !== m_cnt[i][15:0])
+        fail($sformatf("snapshot inside the stream: %s = %0d, expected %0d", counter_name(i), c[i], m_cnt[i]));
+    wait_stim_done();
+    tick(10);
+    check_counters("held CNT_OVERRUN after the stream");
+    if (m_cnt[CNT_OVERRUN] != 65535) fail($sformatf("held CNT_OVERRUN moved to %0d", m_cnt[CNT_OVERRUN]));
+    reg_wr(A_IRQ_ENABLE, 32'h0);
+    m_irqen = 32'h0;
+
+    // rst_n clears the held counter, which then counts from 0
+    m_stop_begin();
+    assert_rst_n();
+    #(100.0);
+    rst_n = 1'b1;
+    wait_status(ST_CLK_RESET | ST_BUSY, 0, 100, "the clk domain out of reset");
+    tick(100);
+    m_stop_end();
+    reg_check(A_CTRL, 32'h1, "CTRL after rst_n alone");
+    m_ctrl = 32'h1;
+    check_counters("held CNT_OVERRUN after rst_n");
+    if (m_cnt[CNT_OVERRUN] != 0) fail($sformatf("CNT_OVERRUN = %0d after rst_n", m_cnt[CNT_OVERRUN]));
+    load_table(0);
+    start_running();
+    o = fo_default();
+    o.rows = 9;
+    o.idle_after = 40;
+    push_frame(o, last);
+    wait_lines(8000, "ninth row after rst_n");
+    check_counters("ninth row after rst_n");
+    if (m_cnt[CNT_OVERRUN] != 128) fail($sformatf("CNT_OVERRUN = %0d after a ninth row, expected 128", m_cnt[CNT_OVERRUN]));
+  endtask
+
   // Malformed, dropped and overrun frames
   task automatic test_framing_errors();
     fopt_t o;
@@ -2212,6 +2292,32 @@
     end
     push_good(0, 40);
 
+    // frames without a buffer that meet a full queue, counted once each
+    // The tiny frames hold back the sweep of the next frame until the one after it is full, so
+    // single-word frames then find both buffers busy, and from the fourth on the queue is full too.
+    push_idle(3000);
+    push_good(0, 0);
+    for (int i = 0; i < 3; i++) begin
+      o = fo_default();
+      o.rows = 1;
+      o.odd_row = 0;
+      o.odd_len = 2;
+      o.samp = 1'b0;
+      o.idle_after = 0;
+      push_frame(o, last);
+    end
+    push_good(0, 20);
+    push_good(0, 0);
+    for (int i = 0; i < 6; i++) begin
+      o = fo_default();
+      o.rows = 1;
+      o.odd_row = 0;
+      o.odd_len = 1;
+      o.samp = 1'b0;
+      o.idle_after = 0;
+      push_frame(o, last);
+    end
+
     // a frame in buffer 1 cut by a start of frame once buffer 0 is free again
     // The new frame takes buffer 0, so buffer 1 must be free for the frame after it, which
     // starts while buffer 0 is being swept.
@@ -2236,6 +2342,8 @@
     if (m_cnt[CNT_LINES] != m_cnt[CNT_FRAMES]) fail("line count differs from frame count");
     reg_wr(A_IRQ_ENABLE, 32'h0);
     m_irqen = 32'h0;
+
+    overrun_hold();
   endtask
 
   // Encoder binding and reuse, re-enabling, rst_n clearing TABLE_VALID
