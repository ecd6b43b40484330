// Self-checking top-level testbench of tdi_corrector
`timescale 1ns/1ps

module tdi_corrector_tb;

  // Register map
  localparam logic [11:0] A_CTRL       = 12'h000;
  localparam logic [11:0] A_STATUS     = 12'h004;
  localparam logic [11:0] A_IRQ_ENABLE = 12'h008;
  localparam logic [11:0] A_EVENTS     = 12'h00C;
  localparam logic [11:0] A_SNAPSHOT   = 12'h010;
  localparam logic [11:0] A_COUNTERS   = 12'h020;
  localparam logic [11:0] A_KERNEL     = 12'h400;

  localparam int ST_RUNNING   = 1;
  localparam int ST_CLK_RESET = 2;
  localparam int ST_BIST      = 4;
  localparam int ST_BUSY      = 8;

  localparam int CNT_FRAMES    = 0;
  localparam int CNT_DROPPED   = 1;
  localparam int CNT_MALFORMED = 2;
  localparam int CNT_OVERRUN   = 3;
  localparam int CNT_ENC_REUSE = 4;
  localparam int CNT_LINES     = 5;
  localparam int CNT_PARTIAL   = 6;

  localparam int EV_DROPPED   = 1;
  localparam int EV_MALFORMED = 2;
  localparam int EV_OVERRUN   = 4;
  localparam int EV_ENC_REUSE = 8;
  localparam int EV_PARTIAL   = 16;

  localparam int RING = 16;
  localparam int MAX_CANDS = 16;
  localparam int FREE_MARGIN = 12;

  // Run options
  real         clk_period  = 8.333;
  real         hclk_period = 20.0;
  string       test_name   = "workload";
  int unsigned seed        = 1;
  string       case_root   = "tests/cases";
  int          errors      = 0;
  int          notes       = 0;

  // Ports
  logic        clk = 1'b0;
  logic        hclk = 1'b0;
  logic        rst_n = 1'b0;
  logic        hresetn = 1'b0;
  logic        pix_valid = 1'b0;
  logic        pix_sof = 1'b0;
  logic        pix_sor = 1'b0;
  logic [47:0] pix_data = '0;
  logic        enc_valid = 1'b0;
  logic [9:0]  enc_x = '0;
  logic [6:0]  enc_y = '0;
  logic        line_valid;
  logic        line_sol;
  logic        line_eol;
  logic        line_partial;
  logic [63:0] line_data;
  logic        hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0]  htrans = '0;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = 3'd2;
  logic [2:0]  hburst = '0;
  logic [3:0]  hprot = 4'b0011;
  logic        hmastlock = 1'b0;
  logic [31:0] hwdata = '0;
  logic        hready;
  logic        hreadyout;
  logic [31:0] hrdata;
  logic        hresp;
  logic        irq;
  logic        bist_en = 1'b0;
  logic        bist_men = 1'b0;
  logic        bist_wen = 1'b0;
  logic        bist_ren = 1'b0;
  logic [2:0]  bist_sel = 3'd7;
  logic [8:0]  bist_addr = '0;
  logic [7:0]  bist_wdata = '0;
  logic [7:0]  bist_mask = '0;
  logic [63:0] bist_rdata;
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  // Single slave on the bus
  assign hready = hreadyout;

  tdi_corrector dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .pix_valid    (pix_valid),
    .pix_sof      (pix_sof),
    .pix_sor      (pix_sor),
    .pix_data     (pix_data),
    .enc_valid    (enc_valid),
    .enc_x        (enc_x),
    .enc_y        (enc_y),
    .line_valid   (line_valid),
    .line_sol     (line_sol),
    .line_eol     (line_eol),
    .line_partial (line_partial),
    .line_data    (line_data),
    .hclk         (hclk),
    .hresetn      (hresetn),
    .hsel         (hsel),
    .haddr        (haddr),
    .htrans       (htrans),
    .hwrite       (hwrite),
    .hsize        (hsize),
    .hburst       (hburst),
    .hprot        (hprot),
    .hmastlock    (hmastlock),
    .hwdata       (hwdata),
    .hready       (hready),
    .hreadyout    (hreadyout),
    .hrdata       (hrdata),
    .hresp        (hresp),
    .irq          (irq),
    .bist_en      (bist_en),
    .bist_men     (bist_men),
    .bist_wen     (bist_wen),
    .bist_ren     (bist_ren),
    .bist_sel     (bist_sel),
    .bist_addr    (bist_addr),
    .bist_wdata   (bist_wdata),
    .bist_mask    (bist_mask),
    .bist_rdata   (bist_rdata),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Reporting

  function automatic void fail(string msg);
    errors++;
    if (errors <= 40) begin
      $display("BENCH FAIL %s (time %0.1f ns)", msg, $realtime);
      $error("%s", msg);
    end
  endfunction

  function automatic void note(string msg);
    notes++;
    if (notes <= 200) $display("note: %s (time %0.1f ns)", msg, $realtime);
  endfunction

  // ---------------------------------------------------------------------------
  // Clocks

  bit clocks_on = 1'b0;
  real hclk_offset = 0.0;
  int  clk_rises_made = 0;
  int  hclk_rises_made = 0;

  initial begin
    wait (clocks_on);
    forever begin
      #(clk_period / 2.0) clk = ~clk;
      if (clk) clk_rises_made++;
    end
  end

  initial begin
    wait (clocks_on);
    #(hclk_offset);
    forever begin
      #(hclk_period / 2.0) hclk = ~hclk;
      if (hclk) hclk_rises_made++;
    end
  end

  // Edge audit
  // Every clock edge and reset fall that the bench makes must reach the processes sensitive to it.
  // An edge is lost in Verilator when a process starts to wait on a change of the same signal later
  // in the time step that made it. A clock-gated register with an asynchronous reset then keeps its
  // value through hresetn. Reset falls are checked one hclk cycle late, so that a fall made in the
  // step of a rising edge is not taken as lost.
  int clk_rises_seen = 0;
  int hclk_rises_seen = 0;
  int hres_falls_made = 0;
  int hres_falls_seen = 0;
  int hres_falls_due = 0;
  int rst_falls_made = 0;
  int rst_falls_seen = 0;
  int rst_falls_due = 0;

  always @(posedge clk) begin
    clk_rises_seen++;
    if (clk_rises_seen != clk_rises_made) begin
      fail($sformatf("simulator lost %0d rising edge(s) of clk", clk_rises_made - clk_rises_seen));
      clk_rises_seen = clk_rises_made;
    end
  end

  always @(negedge hresetn) hres_falls_seen++;
  always @(negedge rst_n) rst_falls_seen++;

  always @(posedge hclk) begin
    hclk_rises_seen++;
    if (hclk_rises_seen != hclk_rises_made) begin
      fail($sformatf("simulator lost %0d rising edge(s) of hclk", hclk_rises_made - hclk_rises_seen));
      hclk_rises_seen = hclk_rises_made;
    end
    if (hres_falls_seen < hres_falls_due) begin
      fail("simulator lost a falling edge of hresetn");
      hres_falls_seen = hres_falls_due;
    end
    if (rst_falls_seen < rst_falls_due) begin
      fail("simulator lost a falling edge of rst_n");
      rst_falls_seen = rst_falls_due;
    end
    hres_falls_due = hres_falls_made;
    rst_falls_due = rst_falls_made;
  end

  // Every clk-side activity of the bench happens at the falling edge of clk, in
  // one block, in a fixed order; test threads then follow tick_ev.
  int   cyc = 0;
  event tick_ev;

  task automatic tick(input int n = 1);
    repeat (n) @(tick_ev);
  endtask

  task automatic htick(input int n = 1);
    repeat (n) @(negedge hclk);
  endtask

  // ---------------------------------------------------------------------------
  // Stimulus records: {3'b0, pix_valid, pix_sof, pix_sor, enc_valid, pix_data, enc_x, enc_y}

  logic [71:0] stim_q[$];

  function automatic logic [71:0] stim_word(bit valid, bit sof, bit sor, logic [47:0] data);
    return {3'b0, valid, sof, sor, 1'b0, data, 10'd0, 7'd0};
  endfunction

  // Idle cycle with noise on every field that pix_valid and enc_valid qualify
  function automatic logic [71:0] stim_idle();
    return {3'b0, 1'b0, 2'($urandom), 1'b0, 48'($urandom), 17'($urandom)};
  endfunction

  function automatic logic [71:0] stim_with_sample(logic [71:0] s, logic [9:0] x, logic [6:0] y);
    s[65] = 1'b1;
    s[16:7] = x;
    s[6:0] = y;
    return s;
  endfunction

  // ---------------------------------------------------------------------------
  // Reference model of the clk side at the ports (frame level)

  typedef struct {
    bit      sweep;
    int      f;
    int      ring;
    int      sof_cycle;
    int      last_cycle;
    realtime last_time;
    int      start_cycle;
    bit      uncertain;
  } pass_t;

  typedef struct {
    int         cycle;
    logic [9:0] x;
    logic [6:0] y;
  } sample_t;

  typedef struct {
    int          p;
    logic [47:0] val;
    realtime     t0;
    realtime     t1;
    bit          maybe;
    bit          unknown;
    bit          dead;
  } kcommit_t;

  logic [47:0] ring_data [RING][1024];
  int          ring_next = 0;
  pass_t       passes[$];
  sample_t     samples[$];
  kcommit_t    kcommits[$];

  bit          m_run = 1'b0;
  bit          m_unc = 1'b0;
  int          m_unc_activity = 0;
  bit          m_bist = 1'b0;
  bit          m_shadow = 1'b0;
  int          m_f = 0;
  int          fr_state = 0;        // 0 none, 1 filling, 2 judged full, 3 ignored
  int          fr_buf = 0;
  int          fr_row = 0;
  int          fr_word = 0;
  int          fr_ring = 0;
  int          fr_sof = 0;
  int          buf_busy [2];        // 0 free, 1 filling, 2 full until its sweep ends
  int          buf_free [2];
  int          eng_free = 0;
  int          slot_val [8][512];
  int          slot_cnt [8];
  logic [9:0]  last_x = '0;
  logic [6:0]  last_y = '0;
  int          m_cnt [7];
  bit          m_cnt_valid = 1'b1;
  logic [4:0]  m_events = '0;
  bit          m_events_valid = 1'b1;
  logic [31:0] m_ctrl = '0;
  logic [31:0] m_irqen = '0;
  int          m_ambiguous = 0;
  int          m_lines_seen = 0;
  int          m_shadow_miss = 0;
  int          m_buffer1_cuts = 0;
  int          race_old = 0;
  int          race_new = 0;

  // Candidate workspace
  int          cand_c [MAX_CANDS][8][512];
  logic [9:0]  cand_x [MAX_CANDS];
  logic [6:0]  cand_y [MAX_CANDS];
  logic [47:0] cand_k [MAX_CANDS];
  bit          cand_reuse [MAX_CANDS];
  bit          cand_race [MAX_CANDS];
  int          n_cands = 0;
  logic [47:0] kc_out[$];

  // Line monitor state
  logic [63:0] mon_words [128];
  int          mon_n = 0;
  bit          mon_active = 1'b0;
  bit          mon_partial = 1'b0;
  int          mon_sol_cycle = 0;
  bit          mon_cut_seen = 1'b0;
  int          sol_cycles[$];
  bit          line_partials[$];

  function automatic void cnt_add(int which, int amount = 1);
    m_cnt[which] = (m_cnt[which] + amount) & 16'hFFFF;
  endfunction

  function automatic void m_clear_state();
    passes.delete();
    fr_state = 0;
    buf_busy[0] = 0;
    buf_busy[1] = 0;
    eng_free = cyc;
    m_f = 0;
    for (int s = 0; s < 8; s++) slot_cnt[s] = 0;
  endfunction

  function automatic void m_start();
    m_clear_state();
    m_run = 1'b1;
    m_unc = 1'b0;
  endfunction

  function automatic void m_stop_begin();
    m_unc = 1'b1;
    mon_cut_seen = 1'b0;
    m_unc_activity = (fr_state == 1) ? 1 : 0;
    foreach (passes[i]) begin
      passes[i].uncertain = 1'b1;
      m_unc_activity++;
    end
  endfunction

  function automatic void m_stop_end();
    if (m_unc_activity != 0) begin
      m_cnt_valid = 1'b0;
      m_events_valid = 1'b0;
    end
    m_clear_state();
    m_run = 1'b0;
    m_unc = 1'b0;
  endfunction

  function automatic void m_clk_reset();
    m_clear_state();
    m_run = 1'b0;
    m_unc = 1'b0;
    for (int i = 0; i < 7; i++) m_cnt[i] = 0;
    m_cnt_valid = 1'b1;
    m_events_valid = 1'b0;
    last_x = '0;
    last_y = '0;
  endfunction

  function automatic void ambiguous(string msg);
    m_ambiguous++;
    if (!m_shadow) fail($sformatf("stimulus outside the bench's determinate cases: %s", msg));
  endfunction

  // A frame that resolves while four passes wait gets no pass and does not advance f
  function automatic void m_resolve(int c, bit sweep, bit counted_dropped = 1'b0);
    int waiting_early = 0;
    int waiting_late = 0;
    int start;
    pass_t p;
    foreach (passes[i]) begin
      if (passes[i].start_cycle > c - 6) waiting_early++;
      if (passes[i].start_cycle > c + 6) waiting_late++;
    end
    if ((waiting_early >= 4) != (waiting_late >= 4)) ambiguous("pass queue close to full");
    if (m_unc) m_unc_activity++;
    if (waiting_late >= 4) begin
      if (sweep) buf_busy[fr_buf] = 0;
      if (!counted_dropped) begin
        cnt_add(CNT_DROPPED);
        m_events |= EV_DROPPED;
      end
      return;
    end
    start = (c + 3 > eng_free) ? c + 3 : eng_free;
    eng_free = start + (sweep ? 1024 : 128);
    p.sweep = sweep;
    p.f = m_f;
    p.ring = fr_ring;
    p.sof_cycle = fr_sof;
    p.last_cycle = c;
    p.last_time = $realtime;
    p.start_cycle = start;
    p.uncertain = m_unc;
    if (sweep) begin
      buf_busy[fr_buf] = 2;
      buf_free[fr_buf] = start + 1024;
    end
    passes.push_back(p);
    m_f++;
    cnt_add(CNT_FRAMES);
  endfunction

  function automatic void m_malformed(int c);
    cnt_add(CNT_MALFORMED);
    m_events |= EV_MALFORMED;
    buf_busy[fr_buf] = 0;
    fr_state = 3;
    m_resolve(c, 1'b0);
  endfunction

  function automatic void m_write(int c, logic [47:0] data);
    ring_data[fr_ring][fr_row * 128 + fr_word] = data;
    fr_word++;
    if (fr_row == 7 && fr_word == 128) begin
      fr_state = 2;
      m_resolve(c, 1'b1);
    end
  endfunction

  function automatic void m_frame_start(int c);
    bit definite = 1'b0;
    bit maybe = 1'b0;
    bit cut_buffer1 = (fr_state == 1) && (fr_buf == 1);
    int b = -1;
    if (fr_state == 1) m_malformed(c);
    if (m_unc) m_unc_activity++;
    for (int i = 0; i < 2; i++) begin
      if (buf_busy[i] == 2 && c > buf_free[i] + FREE_MARGIN) buf_busy[i] = 0;
      if (buf_busy[i] == 0) begin
        definite = 1'b1;
        if (b < 0) b = i;
      end else if (buf_busy[i] == 2 && c >= buf_free[i] - FREE_MARGIN) begin
        maybe = 1'b1;
      end
    end
    if (!definite && maybe) ambiguous("start of frame close to the end of a sweep");
    if (b < 0) begin
      cnt_add(CNT_DROPPED);
      m_events |= EV_DROPPED;
      fr_state = 3;
      m_resolve(c, 1'b0, 1'b1);
      return;
    end
    if (cut_buffer1 && b == 0) m_buffer1_cuts++;
    buf_busy[b] = 1;
    fr_buf = b;
    fr_ring = ring_next;
    ring_next = (ring_next + 1) % RING;
    fr_row = 0;
    fr_word = 0;
    fr_sof = c;
    fr_state = 1;
  endfunction

  function automatic void m_overrun();
    cnt_add(CNT_OVERRUN);
    m_events |= EV_OVERRUN;
  endfunction

  function automatic void m_port(logic [71:0] s, int c);
    bit          valid = s[68];
    bit          sof = s[67];
    bit          sor = s[66];
    logic [47:0] data = s[64:17];
    sample_t     smp;
    if (s[65]) begin
      smp.cycle = c;
      smp.x = s[16:7];
      smp.y = s[6:0];
      samples.push_back(smp);
      if (samples.size() > 400) void'(samples.pop_front());
    end
    if (!valid) return;
    if (!m_run) begin
      if (m_bist && sof) begin
        cnt_add(CNT_DROPPED);
        m_events |= EV_DROPPED;
      end
      return;
    end
    if (sof) begin
      m_frame_start(c);
      if (fr_state == 1) m_write(c, data);
      return;
    end
    if (fr_state == 2) begin
      m_overrun();
      return;
    end
    if (fr_state != 1) return;
    if (sor) begin
      if (fr_word < 128) begin
        m_malformed(c);
        return;
      end
      fr_row++;
      fr_word = 0;
      m_write(c, data);
      return;
    end
    if (fr_word >= 128) begin
      m_overrun();
      return;
    end
    m_write(c, data);
  endfunction

  // Kernel entry candidates for a read anywhere in [ta, tb]
  function automatic bit kernel_cands(int p, realtime ta, realtime tb);
    bit unknown = 1'b1;
    kc_out.delete();
    foreach (kcommits[i]) begin
      if (kcommits[i].p != p || kcommits[i].dead) continue;
      if (kcommits[i].t1 <= ta) begin
        if (!kcommits[i].maybe) begin
          kc_out.delete();
          unknown = 1'b0;
        end
        if (kcommits[i].unknown) unknown = 1'b1;
        else kc_out.push_back(kcommits[i].val);
      end else if (kcommits[i].t0 < tb) begin
        if (kcommits[i].unknown) unknown = 1'b1;
        else kc_out.push_back(kcommits[i].val);
      end
    end
    return !unknown;
  endfunction

  function automatic logic [47:0] kernel_now(int p);
    void'(kernel_cands(p, $realtime, $realtime));
    return kc_out.size() ? kc_out[kc_out.size() - 1] : 48'd0;
  endfunction

  function automatic void kernel_note(int p, logic [47:0] v, realtime t0, realtime t1, bit maybe, bit unknown);
    kcommit_t k;
    k.p = p;
    k.val = v;
    k.t0 = t0;
    k.t1 = t1;
    k.maybe = maybe;
    k.unknown = unknown;
    k.dead = 1'b0;
    kcommits.push_back(k);
  endfunction

  function automatic int pix_of(int ring, int row, int x);
    logic [47:0] w = ring_data[ring][row * 128 + x / 4];
    return int'(w[12 * (x % 4) +: 12]);
  endfunction

  function automatic int clamp(int v, int lo, int hi);
    return (v < lo) ? lo : (v > hi) ? hi : v;
  endfunction

  // Corrected rows of all eight stages for one candidate
  function automatic void m_correct(int ring, int ci);
    int xi = $signed(cand_x[ci][9:6]);
    int yi = cand_y[ci][6] ? -1 : 0;
    int fy = int'(cand_y[ci][5:0]);
    int taps [4];
    int blended [512];
    for (int k = 0; k < 4; k++) taps[k] = $signed(cand_k[ci][12 * k +: 12]);
    for (int s = 0; s < 8; s++) begin
      int r0 = clamp(s + yi, 0, 7);
      int r1 = clamp(s + yi + 1, 0, 7);
      for (int x = 0; x < 512; x++)
        blended[x] = (pix_of(ring, r0, x) * (64 - fy) + pix_of(ring, r1, x) * fy + 16) >>> 5;
      for (int x = 0; x < 512; x++) begin
        int sum = 0;
        for (int k = 0; k < 4; k++) sum += taps[k] * blended[clamp(x + xi - 1 + k, 0, 511)];
        cand_c[ci][s][x] = clamp((sum + 512) >>> 10, 0, 8191);
      end
    end
  endfunction

  function automatic logic [63:0] pack_line_word(int pix [512], int w);
    logic [63:0] v;
    for (int k = 0; k < 4; k++) v[16 * k +: 16] = pix[4 * w + k][15:0];
    return v;
  endfunction

  // First mismatching word of the observed line against expected pixels, -1 if none
  function automatic int line_diff(int pix [512], int n);
    for (int w = 0; w < n; w++)
      if (mon_words[w] !== pack_line_word(pix, w)) return w;
    return -1;
  endfunction

  function automatic void report_line(string what, int pix [512], int w, bit exp_partial, pass_t p);
    logic [63:0] e = pack_line_word(pix, w);
    string msg;
    msg = $sformatf("%s: line of pass f=%0d (%s) word %0d of %0d%s expected %016h got %016h, partial expected %0d got %0d",
                    what, p.f, p.sweep ? "sweep" : "accumulator-only", w, mon_n, (mon_n < 128 || mon_active) ? " (cut by a stop)" : "",
                    e, mon_words[w], exp_partial, mon_partial);
    if (m_shadow) begin
      m_shadow_miss++;
      note({"model differs from the case file: ", msg});
    end else begin
      fail(msg);
    end
  endfunction

  // Check one observed line (complete, or cut by a stop) against the next pass
  function automatic void m_line(int n, bit complete);
    pass_t p;
    int    out;
    int    base [512];
    int    pix [512];
    int    chosen = -1;
    int    w;
    bit    exp_partial;
    bit    unchecked = 1'b0;
    if (passes.size() == 0) begin
      if (m_shadow) note("model expects no line here");
      else fail($sformatf("unexpected line (%0d words) with no pass pending", n));
      return;
    end
    p = passes.pop_front();
    if (!complete && !p.uncertain && !m_unc) fail($sformatf("line cut after %0d words outside a stop", n));
    // The last three words of a cut line need window words that were never issued
    if (!complete) n = (n > 3) ? n - 3 : 0;
    out = (p.f - 7) & 7;
    for (int x = 0; x < 512; x++) base[x] = slot_cnt[out] ? slot_val[out][x] : 0;
    if (!p.sweep) begin
      exp_partial = 1'b1;
      w = line_diff(base, n);
      if (w >= 0 || mon_partial !== exp_partial) report_line("line mismatch", base, (w < 0) ? 0 : w, exp_partial, p);
    end else begin
      bit         defined = 1'b0;
      logic [9:0] dx = '0;
      logic [6:0] dy = '0;
      int         maybe_end = (p.last_cycle + 20 > p.start_cycle + 8) ? p.last_cycle + 20 : p.start_cycle + 8;
      logic [9:0] sx [$];
      logic [6:0] sy [$];
      bit         sr [$];
      realtime    ta = p.last_time;
      realtime    tb = p.last_time + (p.start_cycle - p.last_cycle + 8) * clk_period;
      foreach (samples[i]) begin
        if (samples[i].cycle >= p.sof_cycle && samples[i].cycle <= p.last_cycle + 2) begin
          defined = 1'b1;
          dx = samples[i].x;
          dy = samples[i].y;
        end
      end
      sx.push_back(defined ? dx : last_x);
      sy.push_back(defined ? dy : last_y);
      sr.push_back(!defined);
      foreach (samples[i]) begin
        if (samples[i].cycle > p.last_cycle + 2 && samples[i].cycle < maybe_end) begin
          sx.push_back(samples[i].x);
          sy.push_back(samples[i].y);
          sr.push_back(1'b0);
        end
      end
      n_cands = 0;
      foreach (sx[i]) begin
        if (!kernel_cands(int'(sx[i][5:0]), ta, tb)) begin
          if (p.uncertain || m_unc) unchecked = 1'b1;
          else fail($sformatf("sweep f=%0d uses kernel entry %0d, which the bench has not loaded", p.f, sx[i][5:0]));
        end
        foreach (kc_out[j]) begin
          if (n_cands < MAX_CANDS) begin
            cand_x[n_cands] = sx[i];
            cand_y[n_cands] = sy[i];
            cand_reuse[n_cands] = sr[i];
            cand_k[n_cands] = kc_out[j];
            cand_race[n_cands] = (kc_out.size() > 1) ? (j == kc_out.size() - 1) : 1'b0;
            n_cands++;
          end
        end
      end
      if (n_cands == 0) begin
        cand_x[0] = sx[0];
        cand_y[0] = sy[0];
        cand_reuse[0] = sr[0];
        cand_k[0] = '0;
        cand_race[0] = 1'b0;
        n_cands = 1;
      end
      exp_partial = (slot_cnt[out] != 7);
      for (int ci = 0; ci < n_cands; ci++) begin
        m_correct(p.ring, ci);
        for (int x = 0; x < 512; x++) pix[x] = base[x] + cand_c[ci][7][x];
        if (line_diff(pix, n) < 0 && mon_partial === exp_partial) begin
          chosen = ci;
          break;
        end
      end
      if (chosen < 0 && unchecked) chosen = 0;
      if (chosen < 0) begin
        for (int x = 0; x < 512; x++) pix[x] = base[x] + cand_c[0][7][x];
        w = line_diff(pix, n);
        report_line($sformatf("line mismatch (%0d candidate(s), sample x=%03h y=%02h, taps %012h)", n_cands, cand_x[0], cand_y[0], cand_k[0]),
                    pix, (w < 0) ? 0 : w, exp_partial, p);
        chosen = 0;
      end
      if (n_cands > 1) begin
        bit any_race = 1'b0;
        for (int ci = 0; ci < n_cands; ci++) any_race |= cand_race[ci];
        if (any_race) begin
          if (cand_race[chosen]) race_new++;
          else race_old++;
        end
      end
      for (int s = 0; s < 7; s++) begin
        int slot = (p.f - s) & 7;
        for (int x = 0; x < 512; x++)
          slot_val[slot][x] = (slot_cnt[slot] ? slot_val[slot][x] : 0) + cand_c[chosen][s][x];
        slot_cnt[slot]++;
      end
      last_x = cand_x[chosen];
      last_y = cand_y[chosen];
      if (cand_reuse[chosen]) begin
        cnt_add(CNT_ENC_REUSE);
        m_events |= EV_ENC_REUSE;
      end
    end
    slot_cnt[out] = 0;
    if (complete) begin
      cnt_add(CNT_LINES);
      if (mon_partial) begin
        cnt_add(CNT_PARTIAL);
        m_events |= EV_PARTIAL;
      end
    end
    if (m_unc) m_unc_activity++;
    m_lines_seen++;
  endfunction

  // ---------------------------------------------------------------------------
  // Case replay data

  localparam int REPLAY_MAX_CYCLES = 131072;
  localparam int REPLAY_MAX_WORDS  = 16384;

  bit          replay_mode = 1'b0;
  logic [71:0] rep_stim [REPLAY_MAX_CYCLES];
  logic [67:0] rep_lines [REPLAY_MAX_WORDS];
  logic [47:0] rep_kernel [64];
  logic [15:0] rep_counters [7];
  logic [31:0] rep_meta [2];
  int          rep_line_idx = 0;

  function automatic void replay_line(int n, bit complete);
    int  base = rep_line_idx * 128;
    int  bad = -1;
    if (!complete) begin
      fail($sformatf("replay: line %0d cut after %0d words", rep_line_idx, n));
      return;
    end
    if (rep_line_idx >= int'(rep_meta[1])) begin
      fail($sformatf("replay: line %0d beyond the %0d expected", rep_line_idx, rep_meta[1]));
      rep_line_idx++;
      return;
    end
    for (int w = 0; w < 128; w++) begin
      if (mon_words[w] !== rep_lines[base + w][63:0] || mon_partial !== rep_lines[base + w][64]) begin
        bad = w;
        break;
      end
    end
    if (bad >= 0)
      fail($sformatf("replay: line %0d word %0d expected partial %0d data %016h, got partial %0d data %016h",
                     rep_line_idx, bad, rep_lines[base + bad][64], rep_lines[base + bad][63:0], mon_partial, mon_words[bad]));
    rep_line_idx++;
  endfunction

  // ---------------------------------------------------------------------------
  // BIST read-data checking

  typedef struct {
    int          due;
    logic [63:0] val;
    bit          known;
  } bread_t;

  bread_t      bist_reads[$];
  logic [63:0] bist_exp = '0;
  bit          bist_exp_known = 1'b0;
  bit          bist_chk_on = 1'b0;
  int          bist_checked = 0;

  function automatic void bist_check_step();
    while (bist_reads.size() != 0 && bist_reads[0].due <= cyc) begin
      bist_exp = bist_reads[0].val;
      bist_exp_known = bist_reads[0].known;
      void'(bist_reads.pop_front());
    end
    if (bist_chk_on && bist_exp_known) begin
      bist_checked++;
      if (bist_rdata !== bist_exp) begin
        fail($sformatf("bist_rdata %016h, expected %016h", bist_rdata, bist_exp));
        bist_exp_known = 1'b0;
      end
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Line monitor: framing checks, then the line goes to the scoreboard

  bit rst_seen = 1'b0;
  bit rst_low_prev = 1'b0;

  function automatic void line_finish(bit complete);
    if (!complete && !m_unc)
      fail($sformatf("line left with %0d words and no line_eol", mon_n));
    if (!complete) mon_cut_seen = 1'b1;
    if (replay_mode) replay_line(mon_n, complete);
    m_line(mon_n, complete);
    if (complete) begin
      sol_cycles.push_back(mon_sol_cycle);
      line_partials.push_back(mon_partial);
    end
    mon_active = 1'b0;
  endfunction

  function automatic void monitor_step();
    if (rst_n !== 1'b1) begin
      if (rst_low_prev && (line_valid !== 1'b0 || line_sol !== 1'b0 || line_eol !== 1'b0 || line_partial !== 1'b0))
        fail("line outputs not 0 during rst_n");
      rst_low_prev = 1'b1;
      rst_seen = 1'b1;
      mon_active = 1'b0;
      return;
    end
    rst_low_prev = 1'b0;
    if (!rst_seen) return;
    if (line_valid === 1'b1) begin
      if (line_sol === 1'b1) begin
        if (mon_active) line_finish(1'b0);
        if (mon_cut_seen && m_unc) fail("a line started after a cut line, before the block was restarted");
        mon_active = 1'b1;
        mon_n = 0;
        mon_partial = line_partial;
        mon_sol_cycle = cyc;
      end else if (!mon_active) begin
        fail("line word without line_sol");
        return;
      end
      if (line_partial !== mon_partial) fail($sformatf("line_partial changed inside a line at word %0d", mon_n));
      mon_words[mon_n] = line_data;
      mon_n++;
      if (line_eol === 1'b1) begin
        if (mon_n != 128) fail($sformatf("line_eol at word %0d", mon_n - 1));
        line_finish(mon_n == 128);
      end else if (mon_n == 128) begin
        fail("no line_eol on word 127");
        line_finish(1'b0);
      end
    end else begin
      if (line_valid !== 1'b0) fail("line_valid unknown");
      if (line_sol !== 1'b0 || line_eol !== 1'b0) fail("line_sol or line_eol without line_valid");
      if (mon_active) line_finish(1'b0);
    end
  endfunction

  // Pixel and encoder port driver
  function automatic void drive_step();
    logic [71:0] s = '0;
    if (stim_q.size() != 0) s = stim_q.pop_front();
    pix_valid = s[68];
    pix_sof = s[67];
    pix_sor = s[66];
    enc_valid = s[65];
    pix_data = s[64:17];
    enc_x = s[16:7];
    enc_y = s[6:0];
    m_port(s, cyc);
  endfunction

  always @(negedge clk) begin
    cyc = cyc + 1;
    monitor_step();
    bist_check_step();
    drive_step();
    frame_service();
    -> tick_ev;
  end

  // ---------------------------------------------------------------------------
  // AHB-Lite master

  typedef struct {
    bit          sel;
    logic [1:0]  trans;
    logic [11:0] addr;
    bit          write;
    logic [2:0]  size;
    logic [31:0] wdata;
    logic [31:0] rdata;
    bit          resp;
    bit          done;
    bit          aborted;
    bit          bad;
    int          waits;
    realtime     t_addr;
    realtime     t_done;
  } ahb_t;

  bit ahb_noise = 1'b1;

  function automatic ahb_t ahb_item(bit write, logic [11:0] addr, logic [31:0] wdata, logic [2:0] size = 3'd2);
    ahb_t x;
    x.sel = 1'b1;
    x.trans = 2'b10;
    x.addr = addr;
    x.write = write;
    x.size = size;
    x.wdata = wdata;
    x.rdata = '0;
    x.resp = 1'b0;
    x.done = 1'b0;
    x.aborted = 1'b0;
    x.bad = 1'b0;
    x.waits = 0;
    x.t_addr = 0;
    x.t_done = 0;
    return x;
  endfunction

  function automatic void ahb_drive(ahb_t x);
    hsel = x.sel;
    htrans = x.trans;
    haddr = x.addr;
    hwrite = x.write;
    hsize = x.size;
    hburst = ahb_noise ? 3'($urandom_range(0, 7)) : 3'd0;
    hprot = ahb_noise ? 4'($urandom_range(0, 15)) : 4'b0011;
    hmastlock = ahb_noise ? 1'($urandom_range(0, 1)) : 1'b0;
  endfunction

  function automatic void ahb_drive_idle();
    hsel = ahb_noise ? 1'($urandom_range(0, 1)) : 1'b0;
    htrans = 2'b00;
    haddr = ahb_noise ? 12'($urandom) : 12'h0;
    hwrite = ahb_noise ? 1'($urandom_range(0, 1)) : 1'b0;
    hsize = 3'd2;
    hburst = 3'd0;
    hmastlock = 1'b0;
  endfunction

  // One master process runs every batch, so that its code exists once
  ahb_t ahb_work[$];
  bit   ahb_pending = 1'b0;

  task automatic ahb_batch(ref ahb_t xs[$]);
    wait (!ahb_pending);
    ahb_work = xs;
    ahb_pending = 1'b1;
    wait (!ahb_pending);
    xs = ahb_work;
  endtask

  initial begin : ahb_master
    forever begin
      wait (ahb_pending);
      ahb_run(ahb_work);
      ahb_pending = 1'b0;
    end
  end

  // Set just before a batch that is started at a falling hclk edge and must drive its first
  // address phase in that same cycle
  bit ahb_now = 1'b0;

  // Runs transfers back to back (pipelined); a transfer cut by hresetn is marked aborted
  task automatic ahb_run(ref ahb_t xs[$]);
    int nxt = 0;
    int bus = -1;
    int dat = -1;
    bit rdy_prev = 1'b1;
    bit rdy;
    bit rsp;
    bit err1 = 1'b0;
    int guard = 0;
    if (ahb_now) begin
      ahb_now = 1'b0;
    end else begin
      @(negedge hclk);
      while (hresetn === 1'b1 && hreadyout !== 1'b1) begin
        guard++;
        if (guard > 3000) begin
          fail("hreadyout stuck low before a transfer");
          break;
        end
        @(negedge hclk);
      end
    end
    guard = 0;
    forever begin
      if (hresetn !== 1'b1) begin
        foreach (xs[i]) if (!xs[i].done) xs[i].aborted = 1'b1;
        ahb_drive_idle();
        return;
      end
      if (rdy_prev) begin
        dat = bus;
        err1 = 1'b0;
        if (nxt < xs.size()) begin
          bus = nxt;
          nxt++;
          ahb_drive(xs[bus]);
          xs[bus].t_addr = $realtime;
        end else begin
          bus = -1;
          ahb_drive_idle();
        end
        if (dat >= 0) hwdata = xs[dat].write ? xs[dat].wdata : (ahb_noise ? $urandom : 32'h0);
      end
      rdy = (hreadyout === 1'b1);
      rsp = (hresp === 1'b1);
      if (hreadyout !== 1'b0 && hreadyout !== 1'b1) fail("hreadyout unknown");
      if (dat >= 0) begin
        if (rdy) begin
          xs[dat].rdata = hrdata;
          xs[dat].resp = rsp;
          xs[dat].done = 1'b1;
          xs[dat].t_done = $realtime;
          if (rsp != err1) xs[dat].bad = 1'b1;
        end else if (err1) begin
          xs[dat].bad = 1'b1;
        end else if (rsp) begin
          err1 = 1'b1;
        end else begin
          xs[dat].waits++;
        end
      end else if (rdy_prev && bus < 0 && !rdy) begin
        fail("wait state on an idle bus");
      end
      rdy_prev = rdy;
      if (rdy && bus < 0 && nxt >= xs.size()) return;
      guard++;
      if (guard > 4000) begin
        fail($sformatf("AHB transfer to %03h hung", (dat >= 0) ? xs[dat].addr : 12'h0));
        foreach (xs[i]) if (!xs[i].done) xs[i].aborted = 1'b1;
        ahb_drive_idle();
        return;
      end
      @(negedge hclk);
    end
  endtask

  // Accesses with no handshake must complete without wait states
  function automatic bit is_handshake(logic [11:0] addr, bit write);
    if (addr >= A_KERNEL && addr < 12'h600) return !(write && addr[2] == 1'b0);
    if (addr == A_SNAPSHOT && write) return 1'b1;
    if (addr == A_CTRL && write) return 1'b1;
    return 1'b0;
  endfunction

  task automatic x_ahb_one(input bit write, input logic [11:0] addr, input logic [31:0] wdata, input logic [2:0] size, output ahb_t r);
    ahb_t q[$];
    q.push_back(ahb_item(write, addr, wdata, size));
    ahb_batch(q);
    r = q[0];
    if (r.bad) fail($sformatf("AHB protocol: bad response sequence on %s %03h", write ? "write" : "read", addr));
  endtask

  task automatic x_reg_wr(input logic [11:0] addr, input logic [31:0] data);
    ahb_t r;
    x_ahb_one(1'b1, addr, data, 3'd2, r);
    if (r.aborted) return;
    if (r.resp) fail($sformatf("ERROR response on write %03h = %08h", addr, data));
    if (!is_handshake(addr, 1'b1) && r.waits != 0) fail($sformatf("%0d wait state(s) on write %03h", r.waits, addr));
  endtask

  task automatic x_reg_rd(input logic [11:0] addr, output logic [31:0] data);
    ahb_t r;
    x_ahb_one(1'b0, addr, 32'h0, 3'd2, r);
    data = r.rdata;
    if (r.aborted) return;
    if (r.resp) fail($sformatf("ERROR response on read %03h", addr));
    if (!is_handshake(addr, 1'b0) && r.waits != 0) fail($sformatf("%0d wait state(s) on read %03h", r.waits, addr));
    if ($isunknown(r.rdata)) fail($sformatf("read %03h returned unknown bits %08h", addr, r.rdata));
  endtask

  task automatic x_reg_check(input logic [11:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] d;
    x_reg_rd(addr, d);
    if (d !== expected) fail($sformatf("%s: read %03h = %08h, expected %08h", what, addr, d, expected));
  endtask

  task automatic x_expect_error(input bit write, input logic [11:0] addr, input logic [31:0] wdata, input logic [2:0] size,
                              input bit zero_wait, input string what);
    ahb_t r;
    x_ahb_one(write, addr, wdata, size, r);
    if (r.aborted) return;
    if (!r.resp) fail($sformatf("%s: %s %03h size %0d got OKAY, expected ERROR", what, write ? "write" : "read", addr, size));
    else if (zero_wait && r.waits != 0) fail($sformatf("%s: %0d wait state(s) before ERROR", what, r.waits));
  endtask

  task automatic x_wait_status(input logic [31:0] mask, input logic [31:0] value, input int limit, input string what);
    logic [31:0] d;
    for (int i = 0; i < limit; i++) begin
      x_reg_rd(A_STATUS, d);
      if ((d & mask) == value) return;
      htick(2);
    end
    fail($sformatf("STATUS never showed %s (last %08h)", what, d));
  endtask

  // ---------------------------------------------------------------------------
  // STATUS monitor
  // Every STATUS read on the bus is checked against the rules for CLK_RESET and BUSY around resets
  // and handshakes. Bus inputs are taken at the rising hclk edge and the slave's outputs at the
  // falling edge, where neither the bench nor the slave moves them. Edges are counted from the
  // start, and a read belongs to the edge that takes its address phase.

  int          status_edge = 0;
  realtime     status_edge_time = -1.0;
  realtime     status_prev_edge_time = -1.0;
  bit          status_hres_hit = 1'b1;
  bit          status_in_reset = 1'b1;
  realtime     status_hres_rise = -1.0;
  int          status_release = -1000;
  bit          status_release_clean = 1'b0;
  int          status_rst_fall = -1000;
  int          status_rst_rise = -2000;
  int          status_rst_rises = 0;
  bit          bus_take = 1'b0;
  logic [11:0] bus_addr = '0;
  bit          bus_write = 1'b0;
  bit          bus_word = 1'b0;
  bit          bus_ready = 1'b1;
  bit          data_on = 1'b0;
  logic [11:0] data_addr = '0;
  bit          data_write = 1'b0;
  bit          data_word = 1'b0;
  int          data_edge = 0;
  int          data_cycles = 0;

  int          status_prev_edge = -1000;
  bit          status_prev_busy = 1'b0;
  bit          status_prev_reset = 1'b0;
  bit          status_prev_first = 1'b0;
  int          status_prev_rises = 0;
  int          status_ctrl_edge = -1000;
  int          status_last_start = -1000;
  int          status_deadline = -1000;
  string       status_start_what = "";
  int          status_start_edge = -1000;
  bit          status_idle = 1'b0;
  int          status_fall_edge = -1000;

  int          status_reads = 0;
  int          status_reads_near = 0;
  int          status_release_reads = 0;
  int          status_reset_reads = 0;
  int          status_falls = 0;
  int          status_cut_acks = 0;

  // hclk edges from a change on the hclk side until its answer from the clk side is synchronized,
  // one synchronizer slip on each side included
  function automatic int answer_edges();
    return int'($ceil(4.0 * clk_period / hclk_period)) + 2;
  endfunction

  // From the edge that raises a control request until a read shows BUSY at 0
  function automatic int transfer_edges();
    return 2 * answer_edges() + 2;
  endfunction

  // From the release of rst_n until CLK_RESET reads 0
  function automatic int release_edges();
    return (answer_edges() + 2 > 10) ? answer_edges() + 2 : 10;
  endfunction

  // BUSY may read 1 after edge e, and must read 0 again by edge e + bound
  function automatic void status_start(int e, int bound, string what);
    if (e > status_last_start) status_last_start = e;
    status_idle = 1'b0;
    if (e + bound > status_deadline) begin
      status_deadline = e + bound;
      status_start_what = what;
      status_start_edge = e;
    end
  endfunction

  function automatic void status_check(int e, logic [31:0] d);
    bit    reset_seen = d[1];
    bit    busy = d[3];
    bit    follows = (status_prev_edge == e - 1);
    bit    first = 1'b0;
    string at = $sformatf("STATUS = %h in cycle %0d", d[3:0], e);
    status_reads++;
    if ($isunknown(d[3:0])) begin
      fail($sformatf("%s has unknown bits", at));
      return;
    end
    if (e - status_release < 40 || (e >= status_rst_fall && e - status_rst_fall < 40) ||
        (e >= status_rst_rise && e - status_rst_rise < 40))
      status_reads_near++;

    // the first two cycles after hresetn
    if (e - status_release < 2) begin
      if (status_release_clean) begin
        status_release_reads++;
        if (reset_seen || !busy)
          fail($sformatf("%s, cycle %0d after hresetn: expected BUSY 1 and CLK_RESET 0", at, e - status_release + 1));
      end
      status_prev_edge = e;
      status_prev_busy = busy;
      status_prev_reset = reset_seen;
      status_prev_first = 1'b0;
      status_prev_rises = status_rst_rises;
      return;
    end

    // CLK_RESET against rst_n
    if (e >= status_release + 2 && status_rst_fall > status_rst_rise && e >= status_rst_fall + 3 && !reset_seen)
      fail($sformatf("%s, cycle %0d after rst_n asserted: CLK_RESET still 0", at, e - status_rst_fall + 1));
    if (e >= status_release + 2 && status_rst_fall < status_rst_rise && e >= status_rst_fall + 3 &&
        e <= status_rst_rise + 1 && !reset_seen)
      fail($sformatf("%s: CLK_RESET 0 before the clk domain can have left reset", at));
    if (e >= status_release + 2 && status_rst_fall > status_rst_rise + release_edges() + 2 &&
        status_rst_fall > status_release + 2 && e <= status_rst_fall + 1 && reset_seen)
      fail($sformatf("%s, cycle %0d after rst_n asserted: CLK_RESET already 1", at, e - status_rst_fall + 1));
    if (status_rst_rise > status_rst_fall && e >= status_rst_rise + release_edges() && e >= status_release + 2 && reset_seen)
      fail($sformatf("%s, cycle %0d after rst_n released: CLK_RESET still 1", at, e - status_rst_rise + 1));

    // BUSY while CLK_RESET reads 1
    if (reset_seen) begin
      status_reset_reads++;
      first = !(status_prev_reset && (follows || status_prev_rises == status_rst_rises));
      if (!first && status_prev_busy && !busy) begin
        if (status_prev_first) status_cut_acks++;
        else fail($sformatf("%s: BUSY fell while CLK_RESET reads 1", at));
      end
    end else if (status_prev_reset) begin
      // CLK_RESET fell, so the control transfer of the release follows, behind one that waited
      status_falls++;
      status_fall_edge = e;
      status_start(e, (status_prev_busy ? 2 : 1) * transfer_edges() + 2, "CLK_RESET fell");
      if (follows && busy !== status_prev_busy && !(busy && status_ctrl_edge == e - 1) && !(!busy && status_prev_first))
        fail($sformatf("%s: BUSY changed in the cycle in which CLK_RESET fell", at));
    end
    if (!reset_seen && follows && status_fall_edge == e - 1 && !busy)
      fail($sformatf("%s: BUSY 0 in the second cycle with CLK_RESET 0 after a clk domain reset", at));

    // BUSY only for a handshake, and never for longer than one takes
    if (busy) begin
      if (status_idle)
        fail($sformatf("%s: BUSY rose again with no handshake started (last start in cycle %0d)", at, status_last_start));
      else if (!reset_seen && e > status_deadline)
        fail($sformatf("%s: BUSY still 1 %0d cycles after %s", at, e - status_start_edge, status_start_what));
    end else if (e > status_last_start) begin
      status_idle = 1'b1;
    end

    status_prev_edge = e;
    status_prev_busy = busy;
    status_prev_reset = reset_seen;
    status_prev_first = first;
    status_prev_rises = status_rst_rises;
  endfunction

  always @(negedge hresetn) status_hres_hit = 1'b1;
  always @(posedge hresetn) status_hres_rise = $realtime;

  // A reset edge at the same time as a rising hclk edge belongs to that edge
  always @(negedge rst_n) status_rst_fall = (status_edge_time == $realtime) ? status_edge : status_edge + 1;

  always @(posedge rst_n) begin
    status_rst_rise = (status_edge_time == $realtime) ? status_edge : status_edge + 1;
    status_rst_rises++;
    // CLK_RESET may fall between reads, so the release transfer may start unseen
    status_start(status_rst_rise + release_edges() + 1, 2 * transfer_edges() + 2, "the release of rst_n");
  end

  always @(posedge hclk) begin
    status_edge++;
    status_prev_edge_time = status_edge_time;
    status_edge_time = $realtime;
    bus_take = 1'b0;
    if (hresetn !== 1'b1 || status_hres_hit) begin
      status_in_reset = 1'b1;
      status_hres_hit = 1'b0;
    end else begin
      if (status_in_reset) begin
        status_in_reset = 1'b0;
        status_release = status_edge;
        status_release_clean = (status_hres_rise != $realtime) && (status_hres_rise != status_prev_edge_time);
        status_prev_edge = -1000;
        status_prev_reset = 1'b0;
        status_prev_first = 1'b0;
        status_ctrl_edge = -1000;
        status_fall_edge = -1000;
        status_idle = 1'b0;
        status_last_start = status_edge + (status_release_clean ? 1 : 2);
        status_deadline = status_last_start;
        status_start_what = "the release of hresetn";
        status_start_edge = status_edge;
        // rst_n released just before may still bring its control transfer
        if (status_rst_rise > status_rst_fall && status_rst_rise + release_edges() > status_edge)
          status_start(status_rst_rise + release_edges() + 1, 2 * transfer_edges() + 2, "the release of rst_n");
      end
      bus_take = (hsel === 1'b1) && (htrans[1] === 1'b1) && bus_ready;
      bus_addr = haddr;
      bus_write = hwrite;
      bus_word = (hsize === 3'd2);
    end
  end

  always @(negedge hclk) begin
    if (status_in_reset || hresetn !== 1'b1) begin
      data_on = 1'b0;
    end else begin
      if (bus_take) begin
        data_on = 1'b1;
        data_addr = bus_addr;
        data_write = bus_write;
        data_word = bus_word;
        data_edge = status_edge;
        data_cycles = 0;
        if (bus_word && bus_write && bus_addr == A_CTRL) begin
          status_ctrl_edge = status_edge;
          status_start(status_edge, 2 * transfer_edges() + 2, "a CTRL write");
        end
      end
      if (data_on) begin
        data_cycles++;
        if (hreadyout === 1'b1) begin
          data_on = 1'b0;
          if (data_word && !data_write && data_addr == A_STATUS) begin
            if (hresp !== 1'b0 || data_cycles != 1) fail($sformatf("STATUS read in cycle %0d not a zero-wait OKAY", data_edge));
            else status_check(data_edge, hrdata);
          end
          if (is_handshake(data_addr, data_write) && !(data_write && data_addr == A_CTRL))
            status_start(status_edge + 1, answer_edges(), "a table or snapshot access");
        end
      end
    end
    bus_ready = (hreadyout === 1'b1);
  end

  // ---------------------------------------------------------------------------
  // Kernel table access

  function automatic int rand_int(int lo, int hi);
    return lo + int'($urandom_range(0, hi - lo));
  endfunction

  function automatic logic [47:0] pack_taps(int t0, int t1, int t2, int t3);
    return {12'(t3), 12'(t2), 12'(t1), 12'(t0)};
  endfunction

  // Interpolating kernel for phase p with some noise, taps within the format
  function automatic logic [47:0] kernel_realistic(int p);
    int t1 = 1024 - p * 16 + rand_int(-60, 60);
    int t2 = p * 16 + rand_int(-60, 60);
    int t0 = -rand_int(0, 120);
    int t3 = -rand_int(0, 120);
    return pack_taps(t0, t1, t2, t3);
  endfunction

  function automatic logic [47:0] kernel_random();
    return {12'($urandom), 12'($urandom), 12'($urandom), 12'($urandom)};
  endfunction

  // Writes entries with pipelined LO/HI pairs and notes each commit window
  bit kernel_error_ok = 1'b0;

  task automatic x_kernel_write_many(input int ps[$], input logic [47:0] vs[$], output int n_ok);
    ahb_t q[$];
    int   rec[$];
    n_ok = 0;
    foreach (ps[i]) begin
      q.push_back(ahb_item(1'b1, A_KERNEL + 12'(8 * ps[i]), {8'($urandom), vs[i][23:0]}));
      q.push_back(ahb_item(1'b1, A_KERNEL + 12'(8 * ps[i] + 4), {8'($urandom), vs[i][47:24]}));
      // pending until the write completes, so that a sweep meanwhile may take either entry
      rec.push_back(kcommits.size());
      kernel_note(ps[i], vs[i], $realtime, 1.0e15, 1'b1, 1'b0);
    end
    ahb_batch(q);
    foreach (ps[i]) begin
      ahb_t lo = q[2 * i];
      ahb_t hi = q[2 * i + 1];
      int   k = rec[i];
      if (lo.bad || hi.bad) fail($sformatf("AHB protocol: bad response sequence writing kernel entry %0d", ps[i]));
      if (lo.aborted || hi.aborted) begin
        kcommits[k].t0 = hi.aborted && !hi.done ? kcommits[k].t0 : hi.t_addr;
        kcommits[k].t1 = $realtime;
        continue;
      end
      if (lo.resp || hi.resp) begin
        kcommits[k].dead = 1'b1;
        if (!kernel_error_ok) fail($sformatf("ERROR response writing kernel entry %0d", ps[i]));
        continue;
      end
      if (lo.waits != 0) fail($sformatf("%0d wait state(s) on a KERNEL_LO write", lo.waits));
      kcommits[k].t0 = hi.t_addr;
      kcommits[k].t1 = hi.t_done;
      kcommits[k].maybe = 1'b0;
      n_ok++;
    end
  endtask

  task automatic x_kernel_write(input int p, input logic [47:0] v);
    int ps[$];
    logic [47:0] vs[$];
    int n;
    ps.push_back(p);
    vs.push_back(v);
    x_kernel_write_many(ps, vs, n);
  endtask

  task automatic x_kernel_read(input int p, output logic [47:0] v, output bit ok);
    ahb_t q[$];
    q.push_back(ahb_item(1'b0, A_KERNEL + 12'(8 * p), 32'h0));
    q.push_back(ahb_item(1'b0, A_KERNEL + 12'(8 * p + 4), 32'h0));
    ahb_batch(q);
    ok = !(q[0].aborted || q[1].aborted || q[0].resp || q[1].resp);
    v = {q[1].rdata[23:0], q[0].rdata[23:0]};
    if (q[0].bad || q[1].bad) fail("AHB protocol: bad response sequence reading the kernel table");
    if (ok && (q[0].rdata[31:24] !== 8'h00 || q[1].rdata[31:24] !== 8'h00))
      fail($sformatf("kernel entry %0d read with bits [31:24] set (%08h %08h)", p, q[0].rdata, q[1].rdata));
  endtask

  // Reads an entry back and checks it against the values it may hold; a match settles it
  task automatic x_kernel_verify(input int p, input string what);
    logic [47:0] v;
    bit ok;
    bit hit = 1'b0;
    bit known;
    known = kernel_cands(p, $realtime, $realtime);
    x_kernel_read(p, v, ok);
    if (!ok) begin
      fail($sformatf("%s: reading kernel entry %0d failed", what, p));
      return;
    end
    foreach (kc_out[i]) if (kc_out[i] === v) hit = 1'b1;
    if (known && !hit)
      fail($sformatf("%s: kernel entry %0d reads %012h, expected %012h%s", what, p, v,
                     kc_out.size() ? kc_out[kc_out.size() - 1] : 48'h0, (kc_out.size() > 1) ? " or an older whole entry" : ""));
    kernel_note(p, v, $realtime, $realtime, 1'b0, 1'b0);
  endtask

  task automatic x_load_table(input int style);
    int ps[$];
    logic [47:0] vs[$];
    int n;
    for (int p = 0; p < 64; p++) begin
      ps.push_back(p);
      vs.push_back((style == 1) ? kernel_random() : kernel_realistic(p));
    end
    x_kernel_write_many(ps, vs, n);
    if (n != 64) fail($sformatf("table load: %0d of 64 entries written", n));
  endtask

  task automatic x_verify_table(input string what);
    for (int p = 0; p < 64; p++) x_kernel_verify(p, what);
  endtask

  // ---------------------------------------------------------------------------
  // Control, status and counters

  task automatic x_start_running();
    x_reg_wr(A_CTRL, 32'h3);
    m_ctrl = 32'h3;
    x_wait_status(ST_RUNNING, ST_RUNNING, 200, "RUNNING");
    m_start();
  endtask

  task automatic x_stop_running(input logic [31:0] ctrl);
    m_stop_begin();
    x_reg_wr(A_CTRL, ctrl);
    m_ctrl = ctrl & 32'h3;
    x_wait_status(ST_RUNNING, 0, 200, "RUNNING cleared");
    tick(80);
    m_stop_end();
  endtask

  task automatic wait_stim_done();
    while (stim_q.size() != 0) tick(1);
  endtask

  // Waits for every expected line; lines that never come are failures
  task automatic wait_lines(input int limit = 6000, input string what = "lines");
    int i = 0;
    wait_stim_done();
    while ((passes.size() != 0 || mon_active) && i < limit) begin
      tick(1);
      i++;
    end
    if (passes.size() != 0) begin
      fail($sformatf("%s: %0d expected line(s) never left", what, passes.size()));
      passes.delete();
    end
    tick(40);
  endtask

  task automatic x_read_counters(output logic [15:0] c [7]);
    logic [31:0] d;
    for (int i = 0; i < 7; i++) begin
      x_reg_rd(A_COUNTERS + 12'(4 * i), d);
      if (d[31:16] !== 16'h0) fail($sformatf("counter %0d has upper bits set (%08h)", i, d));
      c[i] = d[15:0];
    end
  endtask

  function automatic string counter_name(int i);
    case (i)
      0: return "CNT_FRAMES";
      1: return "CNT_DROPPED";
      2: return "CNT_MALFORMED";
      3: return "CNT_OVERRUN";
      4: return "CNT_ENC_REUSE";
      5: return "CNT_LINES";
      default: return "CNT_PARTIAL";
    endcase
  endfunction

  // EVENTS against the model, then a snapshot, then every counter
  task automatic x_check_counters(input string what);
    logic [31:0] d;
    logic [15:0] c [7];
    htick(8);
    x_reg_rd(A_EVENTS, d);
    if (m_events_valid && d !== {27'h0, m_events})
      fail($sformatf("%s: EVENTS = %02h, expected %02h", what, d, m_events));
    x_check_irq(what, d);
    x_reg_wr(A_SNAPSHOT, $urandom);
    x_read_counters(c);
    for (int i = 0; i < 7; i++) begin
      if (m_cnt_valid && c[i] !== m_cnt[i][15:0])
        fail($sformatf("%s: %s = %0d, expected %0d", what, counter_name(i), c[i], m_cnt[i]));
      m_cnt[i] = c[i];
    end
    m_cnt_valid = 1'b1;
    m_events = '0;
    m_events_valid = 1'b1;
    htick(8);
    x_reg_rd(A_EVENTS, d);
    if (d !== 32'h0) fail($sformatf("%s: EVENTS = %02h after a quiet snapshot", what, d));
  endtask

  task automatic x_check_irq(input string what, input logic [31:0] events);
    logic [31:0] en;
    x_reg_rd(A_IRQ_ENABLE, en);
    if (en !== (m_irqen & 32'h1F)) fail($sformatf("%s: IRQ_ENABLE = %08h, expected %08h", what, en, m_irqen & 32'h1F));
    if (irq !== |(events[4:0] & en[4:0]))
      fail($sformatf("%s: irq = %b with EVENTS %02h and IRQ_ENABLE %02h", what, irq, events, en));
  endtask

  // ---------------------------------------------------------------------------
  // Frames

  typedef struct {
    int         mode;
    int         rows;
    int         odd_row;         // row with a length other than 128, -1 for none
    int         odd_len;
    bit         samp;
    int         samp_anchor;     // 0: offset from the start of frame, 1: from the last word
    int         samp_off;
    logic [9:0] sx;
    logic [6:0] sy;
    bit         samp2;
    int         samp2_anchor;
    int         samp2_off;
    logic [9:0] sx2;
    logic [6:0] sy2;
    int         idle_after;
    int         junk;            // percent of idle cycles mixed into the frame
    bit         sof_only;        // first word with pix_sof but not pix_sor
  } fopt_t;

  function automatic fopt_t fo_default();
    fopt_t o;
    o.mode = 0;
    o.rows = 8;
    o.odd_row = -1;
    o.odd_len = 128;
    o.samp = 1'b1;
    o.samp_anchor = 0;
    o.samp_off = rand_int(0, 1000);
    o.sx = 10'($urandom);
    o.sy = 7'($urandom);
    o.samp2 = 1'b0;
    o.samp2_anchor = 0;
    o.samp2_off = 0;
    o.sx2 = 10'($urandom);
    o.sy2 = 7'($urandom);
    o.idle_after = 16;
    o.junk = 0;
    o.sof_only = 1'b0;
    return o;
  endfunction

  int frame_mode_block [32];

  function automatic logic [11:0] pixel_value(int mode, int row, int x);
    case (mode)
      1: return (($urandom_range(0, 3) == 0) ^ frame_mode_block[x / 16 % 32][0]) ? 12'hFFF : 12'h000;
      2: return 12'((x * 8 + row * 97 + rand_int(0, 31)) % 4096);
      3: return 12'hFFF;
      4: return (x < 8 || x >= 504) ? (($urandom_range(0, 1) == 1) ? 12'hFFF : 12'($urandom_range(0, 40))) : 12'($urandom);
      5: return 12'h000;
      6: return ($urandom_range(0, 15) == 0) ? 12'hFFF : 12'h000;
      default: return 12'($urandom);
    endcase
  endfunction

  function automatic logic [47:0] pixel_word(int mode, int row, int w);
    logic [47:0] v;
    for (int k = 0; k < 4; k++) v[12 * k +: 12] = pixel_value(mode, row, 4 * w + k);
    return v;
  endfunction

  // Frames are built by the port block, in request order, so that the builder exists once
  fopt_t frame_reqs[$];
  int    frame_done = 0;
  int    frame_asked = 0;
  int    frame_last = 0;

  function automatic void build_frame(fopt_t o);
    logic [71:0] fq[$];
    int last = -1;
    int at;
    int len;
    if (o.mode < 0) begin
      for (int i = 0; i < o.idle_after; i++) stim_q.push_back(stim_idle());
      return;
    end
    for (int i = 0; i < 32; i++) frame_mode_block[i] = int'($urandom_range(0, 1));
    for (int r = 0; r < o.rows; r++) begin
      len = (r == o.odd_row) ? o.odd_len : 128;
      for (int w = 0; w < len; w++) begin
        if (o.junk != 0 && r + w != 0 && $urandom_range(0, 99) < o.junk)
          fq.push_back(stim_idle());
        fq.push_back(stim_word(1'b1, r == 0 && w == 0, w == 0 && !(r == 0 && o.sof_only), pixel_word(o.mode, r, w % 128)) |
                     72'($urandom_range(0, 131071)));
        last = fq.size() - 1;
      end
    end
    for (int i = 0; i < o.idle_after; i++) fq.push_back(stim_idle());
    if (o.samp) begin
      at = (o.samp_anchor == 0) ? o.samp_off : last + o.samp_off;
      if (at < 0) at = 0;
      while (fq.size() <= at) fq.push_back(stim_idle());
      fq[at] = stim_with_sample(fq[at], o.sx, o.sy);
    end
    if (o.samp2) begin
      at = (o.samp2_anchor == 0) ? o.samp2_off : last + o.samp2_off;
      if (at < 0) at = 0;
      while (fq.size() <= at) fq.push_back(stim_idle());
      fq[at] = stim_with_sample(fq[at], o.sx2, o.sy2);
    end
    frame_last = cyc + 1 + stim_q.size() + last;
    foreach (fq[i]) stim_q.push_back(fq[i]);
  endfunction

  function automatic void frame_service();
    while (frame_reqs.size() != 0) begin
      build_frame(frame_reqs.pop_front());
      frame_done++;
    end
  endfunction

  // Appends a frame to the port queue; returns the cycle of its last word
  task automatic push_frame(input fopt_t o, output int last_cycle);
    int id;
    frame_reqs.push_back(o);
    frame_asked++;
    id = frame_asked;
    while (frame_done < id) @(tick_ev);
    last_cycle = frame_last;
  endtask

  task automatic push_idle(input int n);
    fopt_t o = fo_default();
    int last;
    o.mode = -1;
    o.idle_after = n;
    push_frame(o, last);
  endtask


  // Standard full frame at the minimum period, random sample inside the frame
  task automatic push_good(input int mode = 0, input int idle_after = 16);
    fopt_t o = fo_default();
    int last;
    o.mode = mode;
    o.idle_after = idle_after;
    push_frame(o, last);
  endtask

  // Counts the partial flags of the lines from index first on
  function automatic string partial_pattern(int first, int n);
    string s = "";
    for (int i = first; i < first + n && i < line_partials.size(); i++) s = {s, line_partials[i] ? "1" : "0"};
    return s;
  endfunction

  // ---------------------------------------------------------------------------
  // BIST port

  logic [63:0] bmem [7][512];
  bit          bmem_known [7][512];
  int          bist_t0 = 0;

  task automatic bist_enter();
    tick(1);
    bist_en = 1'b1;
    bist_men = 1'b0;
    bist_t0 = cyc;
  endtask

  task automatic bist_leave();
    tick(1);
    bist_en = 1'b0;
    bist_men = 1'b0;
    bist_wen = 1'b0;
    bist_ren = 1'b0;
  endtask

  // One access presented in the current cycle; the caller is at a tick
  task automatic bist_access(input bit write, input bit read, input int sel, input int addr, input logic [7:0] wdata,
                             input logic [7:0] mask);
    bit          executed = bist_en && (cyc >= bist_t0 + 32);
    int          a = (sel == 6) ? addr % 64 : addr % 512;
    logic [63:0] bm = {8{mask}};
    bread_t      r;
    bist_men = 1'b1;
    bist_wen = write;
    bist_ren = read;
    bist_sel = 3'(sel);
    bist_addr = 9'(addr);
    bist_wdata = wdata;
    bist_mask = mask;
    if (executed && sel < 7) begin
      if (write) begin
        bmem[sel][a] = (bmem[sel][a] & ~bm) | ({8{wdata}} & bm);
        if (mask != 8'hFF && !bmem_known[sel][a]) bmem_known[sel][a] = 1'b0;
        else bmem_known[sel][a] = 1'b1;
      end
      if (read && !write) begin
        r.due = cyc + 4;
        r.val = bmem[sel][a];
        r.known = bmem_known[sel][a];
        bist_reads.push_back(r);
      end
    end
    tick(1);
  endtask

  task automatic bist_idle(input int n = 1);
    bist_men = 1'b0;
    bist_wen = 1'b0;
    bist_ren = 1'b0;
    bist_addr = 9'($urandom);
    bist_wdata = 8'($urandom);
    tick(n);
  endtask

  // ---------------------------------------------------------------------------
  // Resets

  task automatic assert_rst_n();
    if (rst_n === 1'b1) rst_falls_made++;
    rst_n = 1'b0;
    m_clk_reset();
    m_ctrl = m_ctrl & 32'h1;
  endtask

  task automatic assert_hresetn();
    if (hresetn === 1'b1) hres_falls_made++;
    hresetn = 1'b0;
    m_ctrl = '0;
    m_irqen = '0;
    m_events_valid = 1'b0;
  endtask

  // Full power-up style reset of both domains
  task automatic reset_all();
    m_stop_begin();
    assert_rst_n();
    assert_hresetn();
    #(150.0);
    @(negedge hclk);
    hresetn = 1'b1;
    #(7.0);
    rst_n = 1'b1;
    tick(4);
    // The control transfer after the clk domain leaves reset starts a few cycles after CLK_RESET falls
    x_wait_status(ST_CLK_RESET | ST_BUSY, 0, 100, "the clk domain out of reset");
    htick(8);
    x_wait_status(ST_CLK_RESET | ST_BUSY, 0, 100, "the control transfer after reset");
    m_clk_reset();
    m_events = '0;
    m_events_valid = 1'b1;
  endtask

  // ---------------------------------------------------------------------------
  // Service process: the register, table and counter procedures run in one
  // process and the tests call them through small wrappers, which keeps the
  // simulator's inlined code small.

  localparam int OP_WR = 1;
  localparam int OP_RD = 2;
  localparam int OP_CHECK = 3;
  localparam int OP_ERR = 4;
  localparam int OP_WAIT_STATUS = 5;
  localparam int OP_AHB_ONE = 6;
  localparam int OP_KERNEL_MANY = 7;
  localparam int OP_KERNEL_READ = 8;
  localparam int OP_KERNEL_VERIFY = 9;
  localparam int OP_LOAD_TABLE = 10;
  localparam int OP_VERIFY_TABLE = 11;
  localparam int OP_READ_COUNTERS = 12;
  localparam int OP_CHECK_COUNTERS = 13;
  localparam int OP_START = 14;
  localparam int OP_STOP = 15;

  int          sv_op = 0;
  bit          sv_pending = 1'b0;
  logic [11:0] sv_addr;
  logic [31:0] sv_data;
  logic [31:0] sv_mask;
  logic [2:0]  sv_size;
  bit          sv_write;
  bit          sv_flag;
  int          sv_n;
  string       sv_what;
  int          sv_ps[$];
  logic [47:0] sv_vs[$];
  logic [31:0] sv_out;
  logic [47:0] sv_out48;
  bit          sv_ok;
  ahb_t        sv_res;
  logic [15:0] sv_cnt [7];

  task automatic sv_call(input int op);
    wait (!sv_pending);
    sv_op = op;
    sv_pending = 1'b1;
    wait (!sv_pending);
  endtask

  initial begin : service
    forever begin
      wait (sv_pending);
      case (sv_op)
        OP_WR:             x_reg_wr(sv_addr, sv_data);
        OP_RD:             x_reg_rd(sv_addr, sv_out);
        OP_CHECK:          x_reg_check(sv_addr, sv_data, sv_what);
        OP_ERR:            x_expect_error(sv_write, sv_addr, sv_data, sv_size, sv_flag, sv_what);
        OP_WAIT_STATUS:    x_wait_status(sv_mask, sv_data, sv_n, sv_what);
        OP_AHB_ONE:        x_ahb_one(sv_write, sv_addr, sv_data, sv_size, sv_res);
        OP_KERNEL_MANY:    x_kernel_write_many(sv_ps, sv_vs, sv_n);
        OP_KERNEL_READ:    x_kernel_read(sv_n, sv_out48, sv_ok);
        OP_KERNEL_VERIFY:  x_kernel_verify(sv_n, sv_what);
        OP_LOAD_TABLE:     x_load_table(sv_n);
        OP_VERIFY_TABLE:   x_verify_table(sv_what);
        OP_READ_COUNTERS:  x_read_counters(sv_cnt);
        OP_CHECK_COUNTERS: x_check_counters(sv_what);
        OP_START:          x_start_running();
        OP_STOP:           x_stop_running(sv_data);
        default:           fail("service: unknown request");
      endcase
      sv_pending = 1'b0;
    end
  end

  task automatic reg_wr(input logic [11:0] addr, input logic [31:0] data);
    wait (!sv_pending);
    sv_addr = addr;
    sv_data = data;
    sv_call(OP_WR);
  endtask

  task automatic reg_rd(input logic [11:0] addr, output logic [31:0] data);
    wait (!sv_pending);
    sv_addr = addr;
    sv_call(OP_RD);
    data = sv_out;
  endtask

  task automatic reg_check(input logic [11:0] addr, input logic [31:0] expected, input string what);
    wait (!sv_pending);
    sv_addr = addr;
    sv_data = expected;
    sv_what = what;
    sv_call(OP_CHECK);
  endtask

  task automatic expect_error(input bit write, input logic [11:0] addr, input logic [31:0] wdata, input logic [2:0] size,
                              input bit zero_wait, input string what);
    wait (!sv_pending);
    sv_write = write;
    sv_addr = addr;
    sv_data = wdata;
    sv_size = size;
    sv_flag = zero_wait;
    sv_what = what;
    sv_call(OP_ERR);
  endtask

  task automatic wait_status(input logic [31:0] mask, input logic [31:0] value, input int limit, input string what);
    wait (!sv_pending);
    sv_mask = mask;
    sv_data = value;
    sv_n = limit;
    sv_what = what;
    sv_call(OP_WAIT_STATUS);
  endtask

  task automatic ahb_one(input bit write, input logic [11:0] addr, input logic [31:0] wdata, input logic [2:0] size, output ahb_t r);
    wait (!sv_pending);
    sv_write = write;
    sv_addr = addr;
    sv_data = wdata;
    sv_size = size;
    sv_call(OP_AHB_ONE);
    r = sv_res;
  endtask

  task automatic kernel_write_many(input int ps[$], input logic [47:0] vs[$], output int n_ok);
    wait (!sv_pending);
    sv_ps = ps;
    sv_vs = vs;
    sv_call(OP_KERNEL_MANY);
    n_ok = sv_n;
  endtask

  task automatic kernel_write(input int p, input logic [47:0] v);
    wait (!sv_pending);
    sv_ps.delete();
    sv_vs.delete();
    sv_ps.push_back(p);
    sv_vs.push_back(v);
    sv_call(OP_KERNEL_MANY);
  endtask

  task automatic kernel_read(input int p, output logic [47:0] v, output bit ok);
    wait (!sv_pending);
    sv_n = p;
    sv_call(OP_KERNEL_READ);
    v = sv_out48;
    ok = sv_ok;
  endtask

  task automatic kernel_verify(input int p, input string what);
    wait (!sv_pending);
    sv_n = p;
    sv_what = what;
    sv_call(OP_KERNEL_VERIFY);
  endtask

  task automatic load_table(input int style);
    wait (!sv_pending);
    sv_n = style;
    sv_call(OP_LOAD_TABLE);
  endtask

  task automatic verify_table(input string what);
    wait (!sv_pending);
    sv_what = what;
    sv_call(OP_VERIFY_TABLE);
  endtask

  task automatic read_counters(output logic [15:0] c [7]);
    sv_call(OP_READ_COUNTERS);
    c = sv_cnt;
  endtask

  task automatic check_counters(input string what);
    wait (!sv_pending);
    sv_what = what;
    sv_call(OP_CHECK_COUNTERS);
  endtask

  task automatic start_running();
    sv_call(OP_START);
  endtask

  task automatic stop_running(input logic [31:0] ctrl);
    wait (!sv_pending);
    sv_data = ctrl;
    sv_call(OP_STOP);
  endtask

  // ---------------------------------------------------------------------------
  // Tests

  // Sustained workload at the minimum frame period
  task automatic test_workload();
    int n_frames = 24;
    int last;
    int first_line;
    int period = 0;
    int steady_bad = 0;
    int lanes;
    load_table(0);
    start_running();
    first_line = sol_cycles.size();
    for (int i = 0; i < n_frames; i++) begin
      fopt_t o = fo_default();
      o.samp = (i == 0) || ($urandom_range(0, 9) != 0);
      o.samp_off = rand_int(0, 1025);
      push_frame(o, last);
    end
    wait_lines(8000, "workload");
    if (sol_cycles.size() - first_line != n_frames)
      fail($sformatf("workload: %0d lines for %0d frames", sol_cycles.size() - first_line, n_frames));
    if (partial_pattern(first_line, n_frames) != "111111100000000000000000")
      fail($sformatf("workload: partial flags %s", partial_pattern(first_line, n_frames)));
    for (int i = first_line + 4; i < sol_cycles.size(); i++) begin
      int d = sol_cycles[i] - sol_cycles[i - 1];
      if (period == 0) period = d;
      if (d != period) steady_bad++;
    end
    if (steady_bad != 0 || period != 1040)
      fail($sformatf("workload: line spacing not steady at 1040 cycles (first %0d, %0d differ)", period, steady_bad));
    check_counters("workload");
    lanes = (period > 16) ? (4096 + (period - 16) / 2) / (period - 16) : 0;
    $display("FIGURE line_cycles %0d", period);
    $display("FIGURE lanes %0d", lanes);
  endtask

  // Every integer shift with edge replication, then extreme taps on full-scale pixels
  task automatic test_kernel_edges();
    int xis[$];
    int last;
    int first_line;
    int ps[$];
    logic [47:0] vs[$];
    int n;
    load_table(0);
    start_running();
    for (int i = 0; i < 16; i++) xis.push_back(i - 8);
    xis.shuffle();
    for (int i = 0; i < 23; i++) begin
      fopt_t o = fo_default();
      int xi = (i < 16) ? xis[i] : rand_int(-8, 7);
      o.mode = (i % 3 == 2) ? 2 : 4;
      o.sx = {4'(xi), 6'($urandom)};
      o.sy = {1'($urandom), (i % 4 == 0) ? 6'd0 : (i % 4 == 1) ? 6'd63 : 6'($urandom)};
      o.samp_off = rand_int(0, 1000);
      push_frame(o, last);
    end
    wait_lines(8000, "shift sweep");
    check_counters("shift sweep");

    stop_running(32'h1);
    ps = '{0, 1, 2, 3, 4, 5, 6, 7};
    vs.push_back(pack_taps(0, 1024, 0, 0));
    vs.push_back(pack_taps(2047, 2047, 2047, 2047));
    vs.push_back(pack_taps(-2048, -2048, -2048, -2048));
    vs.push_back(pack_taps(-2048, 2047, 2047, -2048));
    vs.push_back(pack_taps(2047, -2048, -2048, 2047));
    vs.push_back(pack_taps(0, 2047, 0, 0));
    vs.push_back(pack_taps(0, -2048, 0, 0));
    vs.push_back(pack_taps(-1024, 2047, 1024, -1));
    kernel_write_many(ps, vs, n);
    for (int p = 0; p < 8; p++) kernel_verify(p, "extreme taps");
    start_running();
    first_line = sol_cycles.size();
    for (int i = 0; i < 24; i++) begin
      fopt_t o = fo_default();
      o.mode = (i % 4 == 0) ? 3 : (i % 4 == 1) ? 1 : (i % 4 == 2) ? 6 : 0;
      o.sx = {4'($urandom), 6'(i % 8)};
      o.sy = {1'($urandom), (i % 3 == 0) ? 6'd0 : (i % 3 == 1) ? 6'd63 : 6'($urandom)};
      push_frame(o, last);
    end
    wait_lines(8000, "extreme taps");
    if (sol_cycles.size() - first_line != 24) fail("extreme taps: line count");
    check_counters("extreme taps");
  endtask

  // Malformed, dropped and overrun frames
  task automatic test_framing_errors();
    fopt_t o;
    int last;
    int first_line;
    load_table(0);
    start_running();
    first_line = sol_cycles.size();

    // two good frames, idle cycles with stray sof/sor inside, the first without pix_sor on its first word
    for (int i = 0; i < 2; i++) begin
      o = fo_default();
      o.sof_only = (i == 0);
      o.junk = 4;
      o.idle_after = 40;
      push_frame(o, last);
    end

    // short row 3
    o = fo_default();
    o.odd_row = 3;
    o.odd_len = 100;
    o.idle_after = 40;
    push_frame(o, last);

    // six rows, then a good frame at once
    o = fo_default();
    o.rows = 6;
    o.idle_after = 0;
    o.samp_off = 10;
    push_frame(o, last);
    push_good(0, 40);

    // start of frame inside row 2
    o = fo_default();
    o.rows = 3;
    o.odd_row = 2;
    o.odd_len = 50;
    o.idle_after = 0;
    o.samp_off = 5;
    push_frame(o, last);
    push_good(0, 0);

    // short frame followed early by a good one while the previous sweep runs, once with each
    // buffer holding the short frame
    for (int turn = 0; turn < 2; turn++) begin
      if (turn == 1) begin
        push_good(0, 40);
        push_good(0, 0);
      end
      o = fo_default();
      o.rows = 2;
      o.idle_after = 0;
      o.samp = 1'b0;
      push_frame(o, last);
      push_good(0, 60);
    end

    // a long row in each row position
    for (int r = 0; r < 8; r++) begin
      o = fo_default();
      o.odd_row = r;
      o.odd_len = 129 + r % 3;
      o.samp_off = rand_int(0, 900);
      o.idle_after = 40;
      push_frame(o, last);
    end

    // a ninth row after a full frame
    o = fo_default();
    o.rows = 9;
    o.samp_off = 500;
    o.idle_after = 40;
    push_frame(o, last);

    // a frame that finds both buffers busy: tiny malformed frames hold up the pass engine
    push_good(0, 0);
    for (int i = 0; i < 3; i++) begin
      o = fo_default();
      o.rows = 1;
      o.odd_row = 0;
      o.odd_len = 2;
      o.samp = 1'b0;
      o.idle_after = 0;
      push_frame(o, last);
    end
    push_good(0, 40);
    push_good(0, 40);
    push_good(0, 40);
    push_good(0, 40);

    // a burst of tiny frames fills the pass queue; the last ones get no pass
    push_good(0, 0);
    for (int i = 0; i < 7; i++) begin
      o = fo_default();
      o.rows = 1;
      o.odd_row = 0;
      o.odd_len = 2;
      o.samp = 1'b0;
      o.idle_after = 0;
      push_frame(o, last);
    end
    push_good(0, 40);

    // a frame in buffer 1 cut by a start of frame once buffer 0 is free again
    // The new frame takes buffer 0, so buffer 1 must be free for the frame after it, which
    // starts while buffer 0 is being swept.
    push_idle(3000);
    push_good(0, 16);
    o = fo_default();
    o.rows = 7;
    o.idle_after = 200;
    push_frame(o, last);
    push_good(0, 16);
    push_good(0, 16);
    push_good(0, 16);

    // later lines after the errors
    for (int i = 0; i < 8; i++) push_good(0, 30);
    wait_lines(12000, "framing errors");
    if (m_buffer1_cuts == 0) fail("framing errors: no frame in buffer 1 was cut by a start of frame that took buffer 0");
    reg_wr(A_IRQ_ENABLE, 32'h0000_0002);
    m_irqen = 32'h2;
    check_counters("framing errors");
    if (irq !== 1'b0) fail("irq still set after the snapshot cleared EVENTS");
    if (m_cnt[CNT_LINES] != m_cnt[CNT_FRAMES]) fail("line count differs from frame count");
    reg_wr(A_IRQ_ENABLE, 32'h0);
    m_irqen = 32'h0;
  endtask

  // Encoder binding and reuse, re-enabling, rst_n clearing TABLE_VALID
  task automatic test_encoder_enable();
    fopt_t o;
    int last;
    int first_line;
    logic [31:0] d;
    load_table(0);
    start_running();

    // sample at the start of frame
    o = fo_default();
    o.samp_off = 0;
    o.idle_after = 60;
    push_frame(o, last);
    // no sample: reuse
    o = fo_default();
    o.samp = 1'b0;
    o.idle_after = 60;
    push_frame(o, last);
    // two samples, the later wins
    o = fo_default();
    o.samp_off = 300;
    o.samp2 = 1'b1;
    o.samp2_off = 900;
    o.idle_after = 60;
    push_frame(o, last);
    // samples at the last word and up to 2 cycles after it win over an earlier one
    for (int k = 0; k < 3; k++) begin
      o = fo_default();
      o.samp_off = 200;
      o.samp2 = 1'b1;
      o.samp2_anchor = 1;
      o.samp2_off = k;
      o.idle_after = 60;
      push_frame(o, last);
    end
    // a sample 25 cycles late does not count, and the next frame reuses the earlier one
    o = fo_default();
    o.samp_off = 400;
    o.samp2 = 1'b1;
    o.samp2_anchor = 1;
    o.samp2_off = 25;
    o.idle_after = 60;
    push_frame(o, last);
    // no sample, then a sample one cycle before the next start of frame
    o = fo_default();
    o.samp = 1'b0;
    o.samp2 = 1'b1;
    o.samp2_anchor = 1;
    o.samp2_off = 60;
    o.idle_after = 60;
    push_frame(o, last);
    o = fo_default();
    o.samp = 1'b0;
    o.idle_after = 60;
    push_frame(o, last);
    // a sample exactly 20 cycles late only
    o = fo_default();
    o.samp = 1'b1;
    o.samp_anchor = 1;
    o.samp_off = 20;
    o.idle_after = 60;
    push_frame(o, last);
    // random mix
    for (int i = 0; i < 12; i++) begin
      o = fo_default();
      o.samp = ($urandom_range(0, 2) != 0);
      o.samp_off = rand_int(0, 1025);
      o.idle_after = 40;
      push_frame(o, last);
    end
    wait_lines(8000, "encoder binding");
    check_counters("encoder binding");
    if (m_cnt[CNT_ENC_REUSE] < 4) fail("encoder binding: fewer reuses than the directed cases need");

    // re-enabling after a disable clears the slot counts
    stop_running(32'h2);
    start_running();
    first_line = sol_cycles.size();
    for (int i = 0; i < 9; i++) push_good(0, 16);
    wait_lines(8000, "re-enable");
    if (partial_pattern(first_line, 9) != "111111100")
      fail($sformatf("re-enable: partial flags %s, expected 111111100", partial_pattern(first_line, 9)));
    check_counters("re-enable");

    // rst_n alone clears TABLE_VALID, so frames are ignored until the table is reloaded
    for (int i = 0; i < 2; i++) push_good(0, 16);
    tick(1500);
    m_stop_begin();
    assert_rst_n();
    #(100.0);
    rst_n = 1'b1;
    wait_status(ST_CLK_RESET | ST_BUSY, 0, 100, "the clk domain out of reset");
    wait_stim_done();
    tick(100);
    m_stop_end();
    reg_check(A_CTRL, 32'h1, "CTRL after rst_n alone");
    m_ctrl = 32'h1;
    for (int i = 0; i < 2; i++) push_good(0, 16);
    for (int i = 0; i < 20; i++) begin
      reg_rd(A_STATUS, d);
      if (d[0]) fail("block runs after rst_n without TABLE_VALID");
      htick(20);
    end
    wait_stim_done();
    tick(200);
    m_cnt_valid = 1'b1;
    m_events_valid = 1'b0;
    check_counters("frames ignored after rst_n");
    load_table(0);
    start_running();
    first_line = sol_cycles.size();
    for (int i = 0; i < 9; i++) push_good(0, 16);
    wait_lines(8000, "after rst_n");
    if (partial_pattern(first_line, 9) != "111111100")
      fail($sformatf("after rst_n: partial flags %s", partial_pattern(first_line, 9)));
    check_counters("after rst_n");
  endtask

  // Register file, responses and the first cycle after each reset
  task automatic first_cycle_access(input string what, input logic [31:0] ctrl_expected);
    ahb_t q[$];
    logic [31:0] v = 32'($urandom_range(1, 31));
    realtime t_release = $realtime;
    q.push_back(ahb_item(1'b1, A_IRQ_ENABLE, v));
    q.push_back(ahb_item(1'b0, A_IRQ_ENABLE, 32'h0));
    q.push_back(ahb_item(1'b0, A_CTRL, 32'h0));
    for (int i = 0; i < 4; i++) q.push_back(ahb_item(1'b0, A_STATUS, 32'h0));
    ahb_now = 1'b1;
    ahb_batch(q);
    if (q[0].t_addr - t_release > 0.5) fail($sformatf("%s: first address phase not in the first cycle", what));
    foreach (q[i]) if (q[i].resp || q[i].aborted || q[i].bad || q[i].waits != 0) fail($sformatf("%s: transfer %0d not a zero-wait OKAY", what, i));
    if (q[1].rdata !== v) fail($sformatf("%s: IRQ_ENABLE written in the first cycle reads %08h, expected %08h", what, q[1].rdata, v));
    if (q[2].rdata !== ctrl_expected) fail($sformatf("%s: CTRL reads %08h, expected %08h", what, q[2].rdata, ctrl_expected));
    m_irqen = v;
  endtask

  task automatic test_ahb_regs();
    logic [11:0] listed[$];
    logic [11:0] unlisted[$];
    logic [11:0] read_only[$];
    ahb_t q[$];
    ahb_t r;
    logic [31:0] d;
    logic [31:0] ctrl_keep;
    logic [31:0] irq_keep;
    logic [47:0] v;
    logic [23:0] lo_a;
    logic [23:0] hi_b;
    bit ok;

    // reset values
    reg_check(A_CTRL, 32'h0, "CTRL after reset");
    reg_check(A_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after reset");
    reg_check(A_EVENTS, 32'h0, "EVENTS after reset");
    reg_check(A_STATUS, 32'h0, "STATUS after reset");
    reg_check(A_SNAPSHOT, 32'h0, "SNAPSHOT reads 0");

    // read-write registers, ENABLE only so that the block stays stopped
    for (int i = 0; i < 8; i++) begin
      logic [31:0] c = $urandom & ~32'h2;
      logic [31:0] e = $urandom;
      reg_wr(A_CTRL, c);
      reg_wr(A_IRQ_ENABLE, e);
      reg_check(A_CTRL, c & 32'h3, "CTRL");
      reg_check(A_IRQ_ENABLE, e & 32'h1F, "IRQ_ENABLE");
    end

    // back-to-back write and read of the same register
    q.push_back(ahb_item(1'b1, A_CTRL, 32'h1));
    q.push_back(ahb_item(1'b0, A_CTRL, 32'h0));
    q.push_back(ahb_item(1'b1, A_IRQ_ENABLE, 32'h15));
    q.push_back(ahb_item(1'b0, A_IRQ_ENABLE, 32'h0));
    q.push_back(ahb_item(1'b0, A_STATUS, 32'h0));
    q.push_back(ahb_item(1'b1, A_IRQ_ENABLE, 32'h0A));
    q.push_back(ahb_item(1'b0, A_IRQ_ENABLE, 32'h0));
    ahb_batch(q);
    foreach (q[i]) if (q[i].resp || q[i].bad) fail($sformatf("back-to-back transfer %0d failed", i));
    if (q[1].rdata !== 32'h1 || q[3].rdata !== 32'h15 || q[6].rdata !== 32'h0A) fail("back-to-back: read after write returned old data");
    m_ctrl = 32'h1;
    m_irqen = 32'h0A;
    ctrl_keep = 32'h1;
    irq_keep = 32'h0A;

    // ERROR cases that need no clk-domain state
    listed = '{A_CTRL, A_STATUS, A_IRQ_ENABLE, A_EVENTS, A_SNAPSHOT, 12'h020, 12'h024, 12'h028, 12'h02C, 12'h030,
               12'h034, 12'h038, 12'h400, 12'h404, 12'h5F8, 12'h5FC};
    foreach (listed[i]) begin
      for (int sz = 0; sz < 8; sz++) begin
        if (sz == 2) continue;
        expect_error(1'($urandom), listed[i], $urandom, 3'(sz), 1'b1, "hsize");
      end
    end
    unlisted = '{12'h014, 12'h018, 12'h01C, 12'h03C, 12'h040, 12'h044, 12'h080, 12'h100, 12'h200, 12'h3FC, 12'h600,
                 12'h604, 12'h7F8, 12'h800, 12'hFFC, 12'h001, 12'h002, 12'h003, 12'h021, 12'h402, 12'h405, 12'h011};
    foreach (unlisted[i]) begin
      expect_error(1'b0, unlisted[i], 32'h0, 3'd2, 1'b1, "unlisted read");
      expect_error(1'b1, unlisted[i], $urandom, 3'd2, 1'b1, "unlisted write");
    end
    read_only = '{A_STATUS, A_EVENTS, 12'h020, 12'h024, 12'h028, 12'h02C, 12'h030, 12'h034, 12'h038};
    foreach (read_only[i]) expect_error(1'b1, read_only[i], $urandom, 3'd2, 1'b1, "read-only write");
    reg_check(A_CTRL, ctrl_keep, "CTRL after erroring writes");
    reg_check(A_IRQ_ENABLE, irq_keep, "IRQ_ENABLE after erroring writes");

    // no-select, IDLE and BUSY transfers change nothing and never wait
    q.delete();
    q.push_back(ahb_item(1'b1, A_CTRL, 32'h2));
    q[0].sel = 1'b0;
    q.push_back(ahb_item(1'b1, A_IRQ_ENABLE, 32'h1F));
    q[1].trans = 2'b00;
    q.push_back(ahb_item(1'b1, A_IRQ_ENABLE, 32'h1F));
    q[2].trans = 2'b01;
    q.push_back(ahb_item(1'b1, 12'h404, 32'h123));
    q[3].sel = 1'b0;
    q.push_back(ahb_item(1'b1, A_SNAPSHOT, 32'h0));
    q[4].trans = 2'b01;
    q.push_back(ahb_item(1'b1, 12'h014, 32'h0));
    q[5].sel = 1'b0;
    ahb_batch(q);
    foreach (q[i]) if (q[i].resp || q[i].bad || q[i].waits != 0) fail($sformatf("unselected/IDLE/BUSY transfer %0d was not a zero-wait OKAY", i));
    reg_check(A_CTRL, ctrl_keep, "CTRL after unselected, IDLE and BUSY writes");
    reg_check(A_IRQ_ENABLE, irq_keep, "IRQ_ENABLE after unselected, IDLE and BUSY writes");

    // kernel table with random taps, read back whole
    load_table(1);
    verify_table("table read-back");
    check_counters("counters after reset");

    // erroring accesses while the clk domain is in reset change nothing
    lo_a = 24'($urandom);
    hi_b = 24'($urandom);
    reg_wr(A_KERNEL + 12'd40, {8'h0, lo_a});
    m_stop_begin();
    assert_rst_n();
    wait_status(ST_CLK_RESET, ST_CLK_RESET, 50, "CLK_RESET");
    expect_error(1'b1, A_KERNEL + 12'd40, $urandom, 3'd2, 1'b1, "KERNEL_LO write in clk reset");
    expect_error(1'b1, A_KERNEL + 12'd44, $urandom, 3'd2, 1'b1, "KERNEL_HI write in clk reset");
    expect_error(1'b0, A_KERNEL + 12'd40, 32'h0, 3'd2, 1'b1, "KERNEL_LO read in clk reset");
    expect_error(1'b0, A_KERNEL + 12'd44, 32'h0, 3'd2, 1'b1, "KERNEL_HI read in clk reset");
    expect_error(1'b1, A_SNAPSHOT, $urandom, 3'd2, 1'b1, "SNAPSHOT write in clk reset");
    expect_error(1'b0, A_SNAPSHOT, 32'h0, 3'd2, 1'b1, "SNAPSHOT read in clk reset");
    reg_wr(A_CTRL, 32'h1);
    reg_wr(A_IRQ_ENABLE, 32'h3);
    m_irqen = 32'h3;
    reg_rd(A_COUNTERS, d);
    reg_rd(A_STATUS, d);
    if (!d[1] || d[0]) fail($sformatf("STATUS = %08h in clk reset", d));
    #(200.0);
    rst_n = 1'b1;
    wait_status(ST_CLK_RESET | ST_BUSY, 0, 100, "the clk domain out of reset");
    m_stop_end();
    m_cnt_valid = 1'b1;
    reg_check(A_CTRL, 32'h1, "CTRL after rst_n (TABLE_VALID cleared, ENABLE kept)");
    begin
      logic [47:0] entry = {hi_b, lo_a};
      ahb_one(1'b1, A_KERNEL + 12'd44, {8'h0, hi_b}, 3'd2, r);
      if (r.resp) fail("KERNEL_HI write after clk reset got ERROR");
      kernel_note(5, entry, r.t_addr, r.t_done, 1'b0, 1'b0);
      kernel_verify(5, "held KERNEL_LO kept through an erroring write");
    end

    // the first hclk cycle after each reset
    @(negedge hclk);
    assert_hresetn();
    htick(5);
    hresetn = 1'b1;
    first_cycle_access("after hresetn", 32'h0);
    m_stop_begin();
    #(3.0);
    assert_rst_n();
    #(100.0);
    @(negedge hclk);
    rst_n = 1'b1;
    first_cycle_access("after rst_n", 32'h0);
    wait_status(ST_CLK_RESET | ST_BUSY, 0, 100, "the clk domain out of reset");
    m_stop_end();
    reg_wr(A_CTRL, 32'h1);
    m_ctrl = 32'h1;
    m_stop_begin();
    @(negedge hclk);
    #(4.0);
    assert_rst_n();
    assert_hresetn();
    #(96.0);
    @(negedge hclk);
    hresetn = 1'b1;
    rst_n = 1'b1;
    first_cycle_access("after both resets", 32'h0);
    wait_status(ST_CLK_RESET | ST_BUSY, 0, 100, "the clk domain out of reset");
    m_stop_end();
    m_cnt_valid = 1'b1;
    check_counters("after both resets");

    // EVENTS and irq
    load_table(0);
    start_running();
    reg_wr(A_IRQ_ENABLE, 32'h0);
    m_irqen = 32'h0;
    begin
      fopt_t o = fo_default();
      int last;
      o.rows = 3;
      o.idle_after = 0;
      push_frame(o, last);
    end
    push_good(0, 40);
    wait_lines(3000, "events");
    htick(10);
    if (irq !== 1'b0) fail("irq set with IRQ_ENABLE = 0");
    reg_wr(A_IRQ_ENABLE, 32'h02);
    m_irqen = 32'h02;
    htick(4);
    if (irq !== 1'b1) fail("irq not set for MALFORMED with its enable");
    reg_wr(A_IRQ_ENABLE, 32'h1D);
    m_irqen = 32'h1D;
    check_counters("events");
    if (irq !== 1'b0) fail("irq still set after the snapshot");
    reg_wr(A_IRQ_ENABLE, 32'h0);
    m_irqen = 32'h0;

    // BIST session: table and snapshot accesses get ERROR, CTRL and IRQ_ENABLE do not
    stop_running(32'h1);
    bist_enter();
    m_bist = 1'b1;
    wait_status(ST_BIST, ST_BIST, 100, "BIST");
    expect_error(1'b1, A_KERNEL + 12'd8, $urandom, 3'd2, 1'b1, "KERNEL_LO write in BIST");
    expect_error(1'b1, A_KERNEL + 12'd12, $urandom, 3'd2, 1'b1, "KERNEL_HI write in BIST");
    expect_error(1'b0, A_KERNEL + 12'd8, 32'h0, 3'd2, 1'b1, "KERNEL_LO read in BIST");
    expect_error(1'b0, A_KERNEL + 12'd12, 32'h0, 3'd2, 1'b1, "KERNEL_HI read in BIST");
    expect_error(1'b1, A_SNAPSHOT, $urandom, 3'd2, 1'b1, "SNAPSHOT write in BIST");
    expect_error(1'b0, A_SNAPSHOT, 32'h0, 3'd2, 1'b1, "SNAPSHOT read in BIST");
    reg_wr(A_CTRL, 32'h1);
    reg_wr(A_IRQ_ENABLE, 32'h4);
    reg_check(A_IRQ_ENABLE, 32'h4, "IRQ_ENABLE written in BIST");
    reg_wr(A_IRQ_ENABLE, 32'h0);
    m_bist = 1'b0;
    bist_leave();
    wait_status(ST_BIST, 0, 100, "BIST cleared");
    reg_check(A_CTRL, 32'h1, "CTRL after a BIST session");
    check_counters("after BIST");

    // clk slower than hclk
    // The handshakes must not depend on the ratio of the two asynchronous clocks, so the control,
    // table and snapshot transfers and a few frames are repeated with clk at 45 ns.
    clk_period = 45.0;
    repeat (4) @(posedge clk);
    load_table(1);
    verify_table("table read-back with clk slower than hclk");
    start_running();
    push_good(0, 16);
    push_good(1, 16);
    push_good(0, 40);
    wait_lines(6000, "lines with clk slower than hclk");
    check_counters("counters with clk slower than hclk");
    stop_running(32'h1);
    clk_period = 8.333;
    void'($value$plusargs("period_ns=%f", clk_period));
    repeat (4) @(posedge clk);
  endtask

  // BIST entry and exit with traffic, every macro with several backgrounds
  task automatic bist_fill(input int kind);
    for (int sel = 0; sel < 7; sel++) begin
      int depth = (sel == 6) ? 64 : 512;
      for (int a = 0; a < depth; a++) begin
        logic [7:0] wd;
        logic [7:0] mk = 8'hFF;
        case (kind)
          0: wd = 8'(a + (a >> 8) * 37 + sel * 59);
          1: wd = 8'h55;
          2: begin
            wd = 8'hFF;
            mk = 8'h0F;
          end
          default: wd = 8'hAA;
        endcase
        bist_access(1'b1, 1'b0, sel, a, wd, mk);
      end
    end
  endtask

  task automatic bist_readback();
    for (int sel = 0; sel < 7; sel++) begin
      int depth = (sel == 6) ? 64 : 512;
      for (int a = 0; a < depth; a++) bist_access(1'b0, 1'b1, sel, a, 8'($urandom), 8'($urandom));
    end
    bist_idle(8);
  endtask

  task automatic test_bist();
    int last;
    int first_line;
    int entry_at;
    logic [31:0] d;
    logic [15:0] dropped_before;
    for (int s = 0; s < 7; s++) for (int a = 0; a < 512; a++) bmem_known[s][a] = 1'b0;
    load_table(0);
    start_running();

    // entry with frames and a table write in flight
    for (int i = 0; i < 4; i++) push_good(0, 16);
    entry_at = rand_int(2100, 3000);
    tick(entry_at);
    fork
      begin
        int ps[$];
        logic [47:0] vs[$];
        int n;
        ps.push_back(rand_int(0, 63));
        vs.push_back(kernel_realistic(ps[0]));
        kernel_error_ok = 1'b1;
        kernel_write_many(ps, vs, n);
        kernel_error_ok = 1'b0;
      end
      begin
        #(real'($urandom_range(0, 300)));
        m_stop_begin();
        bist_enter();
      end
    join
    m_bist = 1'b1;
    wait_status(ST_BIST, ST_BIST, 100, "BIST");
    expect_error(1'b0, A_KERNEL + 12'd16, 32'h0, 3'd2, 1'b1, "KERNEL_LO read in BIST");
    expect_error(1'b1, A_SNAPSHOT, 32'h0, 3'd2, 1'b1, "SNAPSHOT write in BIST");
    tick(60);
    m_stop_end();
    while (cyc < bist_t0 + 32) tick(1);
    bist_chk_on = 1'b1;

    // backgrounds, with frames arriving meanwhile (counted as dropped)
    push_idle(500);
    push_good(0, 40);
    push_good(0, 40);
    bist_fill(0);
    for (int i = 0; i < 40; i++) bist_access(1'b1, 1'b0, 7, rand_int(0, 511), 8'($urandom), 8'hFF);
    bist_readback();
    bist_fill(1);
    bist_readback();
    bist_fill(2);
    bist_readback();
    bist_fill(3);
    bist_readback();
    // write and read in alternate cycles
    for (int i = 0; i < 200; i++) begin
      int sel = rand_int(0, 6);
      int a = rand_int(0, 511);
      bist_access(1'b1, 1'b0, sel, a, 8'($urandom), 8'($urandom));
      bist_access(1'b0, 1'b1, sel, a, 8'h0, 8'h0);
    end
    bist_idle(8);
    if (bist_checked < 1000) fail("BIST: too few read words checked");

    // exit with a frame and a table write in flight
    push_good(0, 40);
    tick(rand_int(100, 600));
    fork
      begin
        ahb_t r;
        ahb_one(1'b1, A_KERNEL + 12'd20, $urandom, 3'd2, r);
        if (r.aborted) fail("table write around BIST exit aborted");
      end
      begin
        #(real'($urandom_range(0, 200)));
        m_bist = 1'b0;
        bist_chk_on = 1'b0;
        bist_leave();
        // accesses presented after bist_en falls are never executed
        for (int i = 0; i < 12; i++) bist_access(1'b1, 1'b0, 0, 5, 8'h00, 8'hFF);
        bist_idle(1);
      end
    join
    wait_status(ST_BIST, 0, 100, "BIST cleared");
    wait_stim_done();
    reg_check(A_CTRL, 32'h1, "CTRL after BIST (TABLE_VALID cleared, ENABLE kept)");
    for (int i = 0; i < 10; i++) begin
      reg_rd(A_STATUS, d);
      if (d[0]) fail("block runs after BIST without TABLE_VALID");
      htick(10);
    end
    check_counters("after the first BIST session");
    dropped_before = m_cnt[CNT_DROPPED][15:0];

    // second session: accesses before 32 cycles are ignored, frames count as dropped
    kernel_write(11, kernel_realistic(11));
    bmem_known[6][11] = 1'b0;
    bist_enter();
    tick(8);
    m_bist = 1'b1;
    bist_access(1'b1, 1'b0, 0, 7, 8'h00, 8'hFF);
    bist_access(1'b1, 1'b0, 6, 9, 8'h00, 8'hFF);
    bist_idle(1);
    while (cyc < bist_t0 + 32) tick(1);
    bist_chk_on = 1'b1;
    bist_access(1'b0, 1'b1, 0, 7, 8'h0, 8'h0);
    bist_access(1'b0, 1'b1, 6, 9, 8'h0, 8'h0);
    bist_access(1'b0, 1'b1, 0, 5, 8'h0, 8'h0);
    for (int a = 0; a < 64; a++) bist_access(1'b1, 1'b0, 6, a, 8'(8'h3C ^ a), 8'hFF);
    bist_idle(8);
    push_good(0, 40);
    push_good(0, 40);
    wait_stim_done();
    tick(20);
    m_bist = 1'b0;
    bist_chk_on = 1'b0;
    bist_leave();
    wait_status(ST_BIST, 0, 100, "BIST cleared");
    check_counters("frames during BIST");
    if (m_cnt[CNT_DROPPED][15:0] != dropped_before + 16'd2) fail("frames during BIST not counted as dropped");

    // the table now holds what BIST wrote; neither reset may replay the last table write
    for (int step = 0; step < 3; step++) begin
      if (step == 1) begin
        assert_rst_n();
        #(100.0);
        rst_n = 1'b1;
      end
      if (step == 2) begin
        @(negedge hclk);
        assert_hresetn();
        htick(5);
        hresetn = 1'b1;
      end
      wait_status(ST_CLK_RESET | ST_BUSY, 0, 100, "recovery");
      for (int p = 0; p < 64; p++) begin
        logic [47:0] v;
        bit ok;
        if (step != 0 && p % 4 != 3 && p != 11) continue;
        kernel_read(p, v, ok);
        if (!ok || v !== bmem[6][p][47:0])
          fail($sformatf("kernel entry %0d after BIST%s reads %012h, BIST wrote %012h", p,
                         (step == 1) ? " and rst_n" : (step == 2) ? " and hresetn" : "", v, bmem[6][p][47:0]));
      end
    end
    m_cnt_valid = 1'b1;
    check_counters("after resets following BIST");

    // bist_en held high across the release of rst_n
    // rst_n rises in cycle c, the cycle that ends at the first clk edge after the release, and t0 is
    // c+2. A write at t0+31 must be ignored and one at t0+32 executed, so both need known old words.
    begin
      int         sel = rand_int(0, 5);
      int         a_early = rand_int(0, 255);
      int         a_first = rand_int(256, 511);
      logic [7:0] w_early = ~bmem[sel][a_early][7:0];
      logic [7:0] w_first = ~bmem[sel][a_first][7:0];
      if (!bmem_known[sel][a_early] || !bmem_known[sel][a_first])
        fail("BIST across rst_n: the test addresses hold no known word");
      tick(1);
      assert_rst_n();
      // bist_rdata is not specified after rst_n
      bist_exp_known = 1'b0;
      tick(4);
      bist_en = 1'b1;
      bist_men = 1'b0;
      tick(10);
      #(clk_period * real'($urandom_range(10, 90)) / 200.0);
      rst_n = 1'b1;
      bist_t0 = cyc + 2;
      m_bist = 1'b1;
      while (cyc < bist_t0 + 31) tick(1);
      bist_access(1'b1, 1'b0, sel, a_early, w_early, 8'hFF);
      bist_access(1'b1, 1'b0, sel, a_first, w_first, 8'hFF);
      bist_idle(1);
      bist_chk_on = 1'b1;
      bist_access(1'b0, 1'b1, sel, a_early, 8'h0, 8'h0);
      bist_access(1'b0, 1'b1, sel, a_first, 8'h0, 8'h0);
      bist_idle(8);
      bist_chk_on = 1'b0;
      m_bist = 1'b0;
      bist_leave();
      wait_status(ST_CLK_RESET | ST_BIST | ST_BUSY, 0, 100, "BIST after rst_n cleared");
    end

    // lines after a session hold only new rows
    load_table(0);
    start_running();
    first_line = sol_cycles.size();
    for (int i = 0; i < 9; i++) push_good(0, 16);
    wait_lines(8000, "after BIST");
    if (partial_pattern(first_line, 9) != "111111100")
      fail($sformatf("after BIST: partial flags %s", partial_pattern(first_line, 9)));
    check_counters("after BIST");
  endtask

  // Table commits racing the start of sweeps
  task automatic test_table_race();
    int last;
    int n_frames = 32;
    load_table(0);
    start_running();
    for (int i = 0; i < n_frames; i++) begin
      fopt_t o = fo_default();
      int p = rand_int(0, 63);
      int lead;
      o.sx = {4'($urandom), 6'(p)};
      o.samp_off = 20;
      o.idle_after = 70;
      push_frame(o, last);
      if (i >= n_frames - 8) continue;
      while (cyc < last - 60) tick(1);
      if (i % 5 == 4) begin
        // low half written before the sweep, high half after it: the sweep keeps the old entry
        logic [47:0] v = kernel_realistic(p);
        ahb_t r;
        while (cyc < last - 20) tick(1);
        reg_wr(A_KERNEL + 12'(8 * p), {8'h0, v[23:0]});
        while (cyc < last + 30) tick(1);
        ahb_one(1'b1, A_KERNEL + 12'(8 * p + 4), {8'h0, v[47:24]}, 3'd2, r);
        if (r.resp) fail("KERNEL_HI write got ERROR");
        kernel_note(p, v, r.t_addr, r.t_done, 1'b0, 1'b0);
      end else begin
        lead = rand_int(-8, 40);
        while (cyc < last - lead) tick(1);
        kernel_write(p, kernel_realistic(p));
      end
      kernel_verify(rand_int(0, 63), "read while a sweep starts");
    end
    wait_lines(10000, "table race");
    $display("table race: %0d racing sweep(s) took the old entry, %0d the new one", race_old, race_new);
    verify_table("after table race");
    check_counters("table race");
  endtask

  // ---------------------------------------------------------------------------
  // Resets racing handshakes (table write, control write, snapshot)

  bit      op_go = 1'b0;
  realtime t_rst_assert = 0;
  realtime t_hres_assert = 0;
  event    hres_released;

  // kind 0: rst_n alone, 1: hresetn alone, 2: both
  task automatic reset_pulse(input int kind);
    real skew = real'(rand_int(-30, 30));
    bit  aligned = ($urandom_range(0, 1) == 1);
    if (kind == 1 || kind == 2) begin
      if (aligned) @(negedge hclk);
    end
    fork
      if (kind == 0 || kind == 2) begin
        if (kind == 2 && skew > 0) #(skew);
        t_rst_assert = $realtime;
        assert_rst_n();
        #(100.0);
        rst_n = 1'b1;
      end
      if (kind == 1 || kind == 2) begin
        if (kind == 2 && skew < 0) #(-skew);
        t_hres_assert = $realtime;
        assert_hresetn();
        #(100.0);
        if ($realtime - t_hres_assert < 100.0 || hclk !== 1'b1) @(negedge hclk);
        hresetn = 1'b1;
        -> hres_released;
      end
    join
  endtask

  // The operation is followed by n STATUS reads, one in every cycle that the bus allows
  task automatic reset_op(input int op, input int p, input logic [47:0] v, input logic [31:0] c_new, input int n, output ahb_t r);
    ahb_t q[$];
    int   last;
    case (op)
      0: begin
        q.push_back(ahb_item(1'b1, A_KERNEL + 12'(8 * p), {8'h0, v[23:0]}));
        q.push_back(ahb_item(1'b1, A_KERNEL + 12'(8 * p + 4), {8'h0, v[47:24]}));
      end
      1: q.push_back(ahb_item(1'b1, A_CTRL, c_new));
      default: q.push_back(ahb_item(1'b1, A_SNAPSHOT, $urandom));
    endcase
    last = q.size() - 1;
    for (int i = 0; i < n; i++) q.push_back(ahb_item(1'b0, A_STATUS, 32'h0));
    op_go = 1'b1;
    ahb_batch(q);
    r = q[last];
    foreach (q[i]) if (q[i].bad) fail("AHB protocol: bad response sequence in a handshake cut by a reset");
    if (op == 0 && (q[0].aborted || q[0].resp)) r.aborted = r.aborted | q[0].aborted;
  endtask

  function automatic string kind_name(int kind);
    return (kind == 0) ? "rst_n" : (kind == 1) ? "hresetn" : "both resets";
  endfunction

  function automatic string op_name(int op);
    return (op == 0) ? "table write" : (op == 1) ? "control write" : "snapshot";
  endfunction

  task automatic reset_case(input int op, input int kind, input int k, input bit traffic);
    logic [31:0] c_old = traffic ? 32'h3 : 32'($urandom_range(0, 3));
    logic [31:0] c_new = 32'($urandom_range(0, 3));
    int          p = rand_int(0, 63);
    int          q = (p + rand_int(1, 63)) % 64;
    logic [47:0] v = kernel_realistic(p);
    ahb_t        r;
    logic [31:0] d;
    realtime     t_first;
    string       what;
    bit          rst_in = (kind != 1);
    bit          hres_in = (kind != 0);
    bit          tv_may;
    what = $sformatf("%s in cycle %0d of a %s", kind_name(kind), k, op_name(op));

    // start state
    stim_q.delete();
    if (c_old == 32'h3) start_running();
    else begin
      reg_wr(A_CTRL, c_old);
      m_ctrl = c_old;
    end
    m_irqen = $urandom;
    reg_wr(A_IRQ_ENABLE, m_irqen);
    if (traffic) begin
      push_good(0, rand_int(16, 100));
      push_good(0, rand_int(16, 100));
      tick(rand_int(100, 1800));
    end
    m_stop_begin();

    fork
      reset_op(op, p, v, c_new, k + 45, r);
      begin
        wait (op_go);
        op_go = 1'b0;
        @(negedge hclk);
        t_first = $realtime;
        #(real'(k) * hclk_period + real'($urandom_range(0, 19)));
        reset_pulse(kind);
      end
      // STATUS from the first cycle after hresetn
      // The stream follows the release event rather than a wait on hresetn, because such a wait
      // that starts in the step in which hresetn falls takes the edge from the asynchronous resets.
      if (hres_in) begin
        @(hres_released);
        if (hclk === 1'b1) @(negedge hclk);
        status_stream(40);
      end
    join

    // recovery
    stim_q.delete();
    htick(2);
    wait_status(ST_CLK_RESET | ST_BUSY, 0, 100, {"recovery after ", what});

    // CTRL and the clk side's copy of it
    reg_rd(A_CTRL, d);
    if (hres_in) begin
      if (d !== 32'h0) fail($sformatf("%s: CTRL = %08h, expected 0", what, d));
    end else begin
      logic [31:0] base = c_old;
      if (op == 1 && !r.aborted) begin
        if (r.resp) fail($sformatf("%s: CTRL write got ERROR", what));
        base = c_new;
      end
      tv_may = (op == 1) && c_new[1] && (r.t_done >= t_rst_assert - hclk_period);
      if (d[0] !== base[0] || d[31:2] !== 30'h0 || (d[1] && !tv_may))
        fail($sformatf("%s: CTRL = %08h, expected ENABLE %0d and TABLE_VALID clear", what, d, base[0]));
    end
    m_ctrl = d;
    htick(30);
    reg_rd(A_STATUS, d);
    if (d[0] !== (m_ctrl == 32'h3)) fail($sformatf("%s: STATUS.RUNNING = %0d with CTRL = %08h", what, d[0], m_ctrl));

    // the entry under write is whole, and no other entry changed
    if (op == 0) begin
      bit damaged_ok = rst_in && !(r.done && !r.resp && r.t_done < t_rst_assert);
      if (r.done && !r.resp && !damaged_ok) kernel_note(p, v, t_first, r.t_done, 1'b0, 1'b0);
      else if (damaged_ok) kernel_note(p, v, t_first, $realtime, 1'b0, 1'b1);
      else kernel_note(p, v, t_first, $realtime, 1'b1, 1'b0);
      if (r.done && r.resp && !rst_in) fail($sformatf("%s: KERNEL_HI write got ERROR without a clk-domain reset", what));
      kernel_verify(p, what);
      kernel_verify(q, {what, " (other entry)"});
      kernel_write(p, kernel_realistic(p));
    end
    if (op == 2 && r.done && r.resp && !rst_in) fail($sformatf("%s: SNAPSHOT got ERROR without a clk-domain reset", what));

    // stop, then counters from a fresh snapshot
    reg_wr(A_CTRL, 32'h0);
    m_ctrl = 32'h0;
    wait_status(ST_RUNNING, 0, 100, "RUNNING cleared");
    tick(60);
    m_stop_end();
    check_counters(what);
  endtask

  task automatic measure_op(input int op, output int cycles);
    ahb_t r;
    int p = rand_int(0, 63);
    logic [47:0] v = kernel_realistic(p);
    realtime t0;
    fork
      reset_op(op, p, v, 32'h0, 0, r);
      begin
        wait (op_go);
        op_go = 1'b0;
        @(negedge hclk);
        t0 = $realtime;
      end
    join
    if (op == 0) kernel_note(p, v, t0, r.t_done, 1'b0, 1'b0);
    cycles = int'((r.t_done - t0) / hclk_period + 0.5);
    $display("%s takes %0d hclk cycles from its first address phase", op_name(op), cycles);
    if (op == 1) m_ctrl = 32'h0;
  endtask

  // n STATUS reads from the current falling hclk edge on
  task automatic status_stream(input int n);
    ahb_t q[$];
    for (int i = 0; i < n; i++) q.push_back(ahb_item(1'b0, A_STATUS, 32'h0));
    ahb_now = 1'b1;
    ahb_batch(q);
    foreach (q[i]) if (q[i].bad) fail("AHB protocol: bad response sequence on a STATUS read");
  endtask

  // Control write cut by rst_n with clk slower than hclk
  // rst_n falls 1 ns after a clk edge in each hclk cycle of the transfer and a few after it. The
  // acknowledge and CLK_RESET then fall together, while a clk register that missed its reset would
  // hold for most of a 45 ns clk cycle, more than the one hclk cycle that the synchronizers allow.
  task automatic slow_control_reset();
    ahb_t        q[$];
    int          len = 0;
    int          cuts = status_cut_acks;
    logic [31:0] c_new;
    clk_period = 45.0;
    repeat (4) @(posedge clk);
    q.push_back(ahb_item(1'b1, A_CTRL, 32'h1));
    for (int i = 0; i < 60; i++) q.push_back(ahb_item(1'b0, A_STATUS, 32'h0));
    ahb_batch(q);
    for (int i = 1; i < q.size(); i++) if (q[i].rdata[3]) len = i;
    m_ctrl = 32'h1;
    $display("control transfer with clk at 45 ns: BUSY for %0d hclk cycles", len);
    for (int k = 0; k <= len + 2; k++) begin
      c_new = 32'($urandom_range(0, 1));
      q.delete();
      q.push_back(ahb_item(1'b1, A_CTRL, c_new));
      for (int i = 0; i < k + 90; i++) q.push_back(ahb_item(1'b0, A_STATUS, 32'h0));
      m_stop_begin();
      fork
        begin
          op_go = 1'b1;
          ahb_batch(q);
        end
        begin
          wait (op_go);
          op_go = 1'b0;
          @(negedge hclk);
          #(real'(k) * hclk_period);
          @(posedge clk);
          #(1.0);
          assert_rst_n();
          repeat (12) @(posedge clk);
          #(real'($urandom_range(0, 40)));
          rst_n = 1'b1;
        end
      join
      foreach (q[i]) if (q[i].bad || q[i].resp) fail($sformatf("slow clk, rst_n in cycle %0d of a control write: transfer %0d failed", k, i));
      wait_status(ST_CLK_RESET | ST_BUSY, 0, 100, "recovery with clk at 45 ns");
      m_stop_end();
      m_ctrl = c_new;
      reg_check(A_CTRL, c_new, $sformatf("slow clk, rst_n in cycle %0d of a control write", k));
    end
    $display("control write cut by rst_n with clk at 45 ns: %0d cases, %0d with BUSY from a cut acknowledge", len + 3,
             status_cut_acks - cuts);
    clk_period = 8.333;
    void'($value$plusargs("period_ns=%f", clk_period));
    repeat (4) @(posedge clk);
  endtask

  // Each reset alone in mid-traffic, then the block must run cleanly again
  task automatic mid_traffic_reset(input int kind);
    int first_line;
    stim_q.delete();
    start_running();
    for (int i = 0; i < 4; i++) push_good(0, 16);
    tick(rand_int(1200, 3500));
    m_stop_begin();
    reset_pulse(kind);
    tick(20);
    stim_q.delete();
    wait_status(ST_CLK_RESET | ST_BUSY, 0, 100, "recovery");
    reg_wr(A_CTRL, 32'h0);
    m_ctrl = 32'h0;
    wait_status(ST_RUNNING, 0, 100, "RUNNING cleared");
    tick(60);
    m_stop_end();
    check_counters({"mid-traffic ", kind_name(kind)});
    start_running();
    first_line = sol_cycles.size();
    for (int i = 0; i < 9; i++) push_good(0, 16);
    wait_lines(8000, {"after mid-traffic ", kind_name(kind)});
    if (partial_pattern(first_line, 9) != "111111100")
      fail($sformatf("after mid-traffic %s: partial flags %s", kind_name(kind), partial_pattern(first_line, 9)));
    check_counters({"after mid-traffic ", kind_name(kind)});
    stop_running(32'h2);
  endtask

  task automatic test_reset_races(input int which);
    int ops[$];
    int len;
    ops = (which == 0) ? '{0, 2} : '{1};
    load_table(0);
    foreach (ops[i]) begin
      measure_op(ops[i], len);
      for (int kind = 0; kind < 3; kind++)
        for (int k = 0; k <= len + 8; k++)
          for (int rep = 0; rep < 2; rep++)
            reset_case(ops[i], kind, k, ($urandom_range(0, 3) == 0));
    end
    if (which == 1) begin
      for (int kind = 0; kind < 3; kind++) mid_traffic_reset(kind);
      slow_control_reset();
    end
    verify_table("after the reset cases");
    reg_wr(A_CTRL, 32'h3);
    m_ctrl = 32'h3;
    stim_q.delete();
    start_running();
    for (int i = 0; i < 9; i++) push_good(0, 16);
    wait_lines(8000, "after the reset cases");
    check_counters("after the reset cases");
  endtask

  // ---------------------------------------------------------------------------
  // Replay of a case written by the reference model

  function automatic bit file_exists(string path);
    int fd = $fopen(path, "r");
    if (fd == 0) return 1'b0;
    $fclose(fd);
    return 1'b1;
  endfunction

  task automatic test_replay(input string name);
    string dir = {case_root, "/", name};
    string files [5] = '{"kernel.hex", "stim.hex", "lines.hex", "counters.hex", "meta.hex"};
    int    ps[$];
    logic [47:0] vs[$];
    int    n;
    logic [15:0] c [7];
    int    wait_cycles = 0;
    foreach (files[i]) begin
      if (!file_exists({dir, "/", files[i]})) begin
        fail($sformatf("replay %s: %s/%s missing", name, dir, files[i]));
        return;
      end
    end
    for (int i = 0; i < REPLAY_MAX_CYCLES; i++) rep_stim[i] = 'x;
    for (int i = 0; i < 64; i++) rep_kernel[i] = 'x;
    $readmemh({dir, "/kernel.hex"}, rep_kernel);
    $readmemh({dir, "/stim.hex"}, rep_stim);
    $readmemh({dir, "/lines.hex"}, rep_lines);
    $readmemh({dir, "/counters.hex"}, rep_counters);
    $readmemh({dir, "/meta.hex"}, rep_meta);
    if ($isunknown(rep_meta[0]) || $isunknown(rep_meta[1]) || rep_meta[0] > REPLAY_MAX_CYCLES || rep_meta[0] == 0 ||
        rep_meta[1] * 128 > REPLAY_MAX_WORDS) begin
      fail($sformatf("replay %s: meta.hex unreadable or too large", name));
      return;
    end
    for (int i = 0; i < 64; i++) if ($isunknown(rep_kernel[i])) fail($sformatf("replay %s: kernel.hex entry %0d missing", name, i));
    for (int i = 0; i < int'(rep_meta[0]); i++) if ($isunknown(rep_stim[i])) begin
      fail($sformatf("replay %s: stim.hex has %0d of %0d cycles", name, i, rep_meta[0]));
      return;
    end
    for (int i = 0; i < int'(rep_meta[1]) * 128; i++) if ($isunknown(rep_lines[i])) begin
      fail($sformatf("replay %s: lines.hex has %0d of %0d words", name, i, rep_meta[1] * 128));
      return;
    end
    $display("replay %s: %0d cycles, %0d lines", name, rep_meta[0], rep_meta[1]);

    for (int i = 0; i < 64; i++) begin
      ps.push_back(i);
      vs.push_back(rep_kernel[i]);
    end
    kernel_write_many(ps, vs, n);
    if (n != 64) fail("replay: table load failed");
    m_shadow = 1'b1;
    reg_wr(A_CTRL, 32'h3);
    m_ctrl = 32'h3;
    wait_status(ST_RUNNING, ST_RUNNING, 200, "RUNNING");
    m_start();
    replay_mode = 1'b1;
    rep_line_idx = 0;
    for (int i = 0; i < int'(rep_meta[0]); i++) stim_q.push_back(rep_stim[i]);
    wait_stim_done();
    while (rep_line_idx < int'(rep_meta[1]) && wait_cycles < 20000) begin
      tick(1);
      wait_cycles++;
    end
    tick(2000);
    if (rep_line_idx != int'(rep_meta[1])) fail($sformatf("replay %s: %0d lines, expected %0d", name, rep_line_idx, rep_meta[1]));
    reg_wr(A_SNAPSHOT, 32'h0);
    read_counters(c);
    for (int i = 0; i < 7; i++)
      if (c[i] !== rep_counters[i]) fail($sformatf("replay %s: %s = %0d, expected %0d", name, counter_name(i), c[i], rep_counters[i]));
    if (m_shadow_miss != 0 || m_ambiguous != 0)
      note($sformatf("replay %s: the bench's own model differed from the case on %0d line(s), %0d undetermined event(s)", name, m_shadow_miss, m_ambiguous));
    for (int i = 0; i < 7; i++)
      if (m_cnt[i] != int'(rep_counters[i])) note($sformatf("replay %s: bench model %s = %0d, case %0d", name, counter_name(i), m_cnt[i], rep_counters[i]));
  endtask

  // ---------------------------------------------------------------------------
  // Run control

  real watchdog_ns = 2.0e6;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cases=%s", case_root));
    void'($value$plusargs("period_ns=%f", clk_period));
    void'($urandom(seed));
    hclk_offset = real'($urandom_range(0, 1999)) / 100.0;
    for (int s = 0; s < 8; s++) slot_cnt[s] = 0;
    for (int i = 0; i < 7; i++) m_cnt[i] = 0;
    buf_busy[0] = 0;
    buf_busy[1] = 0;
    if (test_name.substr(0, 4) == "reset") watchdog_ns = 3.0e7;
    $display("test %s, seed %0d, clk period %0.3f ns, hclk period %0.1f ns", test_name, seed, clk_period, hclk_period);
    clocks_on = 1'b1;

    fork
      begin
        #(watchdog_ns);
        fail($sformatf("watchdog: test %s still running after %0.0f ns", test_name, watchdog_ns));
        $display("BENCH FAIL watchdog");
        $finish;
      end
    join_none

    reset_all();
    case (test_name)
      "workload":       test_workload();
      "kernel_edges":   test_kernel_edges();
      "framing_errors": test_framing_errors();
      "encoder_enable": test_encoder_enable();
      "ahb_regs":       test_ahb_regs();
      "bist":           test_bist();
      "table_race":     test_table_race();
      "reset_table":    test_reset_races(0);
      "reset_control":  test_reset_races(1);
      "replay_basic":   test_replay("basic");
      "replay_framing": test_replay("framing");
      default:          fail($sformatf("unknown test %s", test_name));
    endcase
    tick(20);
    if (m_ambiguous != 0 && !m_shadow) fail($sformatf("%0d undetermined stimulus event(s)", m_ambiguous));
    $display("STATUS reads checked: %0d, %0d within 40 hclk cycles of a reset edge, %0d in the first two cycles after hresetn, %0d with CLK_RESET 1, %0d falls of CLK_RESET, %0d cut acknowledges",
             status_reads, status_reads_near, status_release_reads, status_reset_reads, status_falls, status_cut_acks);
    $display("lines checked: %0d, BIST words checked: %0d, failures: %0d", m_lines_seen, bist_checked, errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d failure(s)", errors);
    $finish;
  end

endmodule
