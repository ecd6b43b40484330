// Scan flush of the stitched netlist: length, integrity and clock of each of the eight chains
`timescale 1ns/1ps

module scan_flush_tb;

  localparam real PERIOD = 40.0;
  localparam int CHAINS = 8;
  localparam int HCLK_CHAIN = 7;
  localparam int MIN_LENGTH = 10;

  // Ports
  logic        clk = 1'b0;
  logic        hclk = 1'b0;
  logic        rst_n = 1'b1;
  logic        hresetn = 1'b1;
  logic        scan_en = 1'b1;
  logic        scan_mode = 1'b1;
  logic [7:0]  scan_in = '0;
  wire  [7:0]  scan_out;
  wire  [63:0] line_data;
  wire  [63:0] bist_rdata;
  wire  [31:0] hrdata;
  wire         line_valid;
  wire         line_sol;
  wire         line_eol;
  wire         line_partial;
  wire         hreadyout;
  wire         hresp;
  wire         irq;

  tdi_corrector dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .pix_valid    (1'b0),
    .pix_sof      (1'b0),
    .pix_sor      (1'b0),
    .pix_data     (48'd0),
    .enc_valid    (1'b0),
    .enc_x        (10'd0),
    .enc_y        (7'd0),
    .line_valid   (line_valid),
    .line_sol     (line_sol),
    .line_eol     (line_eol),
    .line_partial (line_partial),
    .line_data    (line_data),
    .hclk         (hclk),
    .hresetn      (hresetn),
    .hsel         (1'b0),
    .haddr        (12'd0),
    .htrans       (2'b00),
    .hwrite       (1'b0),
    .hsize        (3'd2),
    .hburst       (3'd0),
    .hprot        (4'd0),
    .hmastlock    (1'b0),
    .hwdata       (32'd0),
    .hready       (1'b1),
    .hreadyout    (hreadyout),
    .hrdata       (hrdata),
    .hresp        (hresp),
    .irq          (irq),
    .bist_en      (1'b0),
    .bist_men     (1'b0),
    .bist_wen     (1'b0),
    .bist_ren     (1'b0),
    .bist_sel     (3'd7),
    .bist_addr    (9'd0),
    .bist_wdata   (8'd0),
    .bist_mask    (8'd0),
    .bist_rdata   (bist_rdata),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // Run options
  int max_length = 4096;
  int expected_length[CHAINS];
  int errors = 0;

  // Streams of the current phase, one bit an edge
  logic in_bits[CHAINS][$];
  logic out_bits[CHAINS][$];

  function automatic bit on_hclk(int chain);
    return chain == HCLK_CHAIN;
  endfunction

  // Flush of zeros, one marker bit, then 0011 repeated, then zeros until the pattern is out
  function automatic logic stream_bit(int k, int flush, int pattern);
    if (k < flush) return 1'b0;
    if (k == flush) return 1'b1;
    if (k <= flush + pattern) return 1'(((k - flush - 1) / 2) % 2);
    return 1'b0;
  endfunction

  // One clock runs and the other stays low. Inputs change and outputs are sampled while the
  // running clock is low, half a period away from its rising edge.
  task automatic shift_phase(input bit use_hclk, input string phase);
    int flush = max_length;
    int pattern = max_length;
    int edges = 2 * max_length + pattern + 2;
    logic held[CHAINS];

    foreach (held[i]) held[i] = scan_out[i];
    foreach (in_bits[i]) begin
      in_bits[i].delete();
      out_bits[i].delete();
    end

    for (int k = 0; k < edges; k++) begin
      for (int i = 0; i < CHAINS; i++) begin
        out_bits[i].push_back(scan_out[i]);
        if (on_hclk(i) == use_hclk) begin
          in_bits[i].push_back(stream_bit(k, flush, pattern));
          scan_in[i] = stream_bit(k, flush, pattern);
        end else begin
          scan_in[i] = 1'(k % 3 == 0);
          if (scan_out[i] !== held[i]) begin
            if (errors < 50) begin
              $display("FAIL chain %0d moved from %b to %b on %s alone, edge %0d of phase %s",
                       i, held[i], scan_out[i], use_hclk ? "hclk" : "clk", k, phase);
            end
            errors++;
            held[i] = scan_out[i];
          end
        end
      end
      #(PERIOD / 2.0);
      if (use_hclk) hclk = 1'b1;
      else clk = 1'b1;
      #(PERIOD / 2.0);
      if (use_hclk) hclk = 1'b0;
      else clk = 1'b0;
    end

    for (int i = 0; i < CHAINS; i++) begin
      if (on_hclk(i) == use_hclk) begin
        check_chain(i, flush, pattern, phase);
      end
    end
  endtask

  // The marker's first arrival gives the length; every bit from the end of the flush on must
  // then come out exactly that many edges after it went in.
  task automatic check_chain(input int chain, input int flush, input int pattern, input string phase);
    int length = -1;
    int mismatches = 0;
    int edges = out_bits[chain].size();

    for (int j = flush + 1; j < edges && length < 0; j++) begin
      if (out_bits[chain][j] === 1'b1) length = j - flush;
    end

    if (length < 0) begin
      $display("FAIL chain %0d: marker never came out within %0d edges (phase %s)", chain, edges - flush, phase);
      errors++;
      return;
    end

    for (int k = (flush > length) ? flush - length : 0; k <= flush + pattern && k + length < edges; k++) begin
      if (out_bits[chain][k + length] !== in_bits[chain][k]) begin
        if (mismatches < 5) begin
          $display("FAIL chain %0d: bit %0d went in as %b and came out as %b", chain, k - flush,
                   in_bits[chain][k], out_bits[chain][k + length]);
        end
        mismatches++;
      end
    end

    $display("chain %0d on %s: length %0d, %0d of %0d bits intact (phase %s)", chain,
             on_hclk(chain) ? "hclk" : "clk", length, pattern + 1 + length - mismatches,
             pattern + 1 + length, phase);
    if (mismatches != 0) errors++;
    if (length < MIN_LENGTH) begin
      $display("FAIL chain %0d: length %0d is fewer than %0d flops", chain, length, MIN_LENGTH);
      errors++;
    end
    if (expected_length[chain] > 0 && length != expected_length[chain]) begin
      $display("FAIL chain %0d: length %0d, the netlist holds %0d", chain, length, expected_length[chain]);
      errors++;
    end
  endtask

  initial begin
    void'($value$plusargs("max_length=%d", max_length));
    foreach (expected_length[i]) begin
      expected_length[i] = 0;
      void'($value$plusargs($sformatf("length%0d=%%d", i), expected_length[i]));
    end
    $display("shift mode, both clocks at %0.1f ns, chains flushed over %0d edges", PERIOD, max_length);

    // hclk chain first, so that it holds known bits while clk runs alone
    #(PERIOD / 2.0);
    shift_phase(1'b1, "hclk");
    shift_phase(1'b0, "clk");
    shift_phase(1'b1, "hclk again");

    if (errors != 0) begin
      $error("SCAN FLUSH FAIL: %0d faults", errors);
    end else begin
      $display("SCAN FLUSH PASS");
    end
    $finish;
  end

endmodule
