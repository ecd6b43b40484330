// Reset check: no control output of tdi_corrector is unknown once both resets have been released
`timescale 1ns/1ps

module reset_x_tb;

  localparam real CLK_PERIOD = 8.333;
  localparam real HCLK_PERIOD = 20.0;
  localparam real RESET_LENGTH = 100.0;
  localparam int SETTLE_CYCLES = 4;
  localparam int IDLE_CYCLES = 400;

  localparam logic [11:0] A_CTRL = 12'h000;
  localparam logic [11:0] A_STATUS = 12'h004;
  localparam logic [11:0] A_IRQ_ENABLE = 12'h008;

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
  wire         line_valid;
  wire         line_sol;
  wire         line_eol;
  wire         line_partial;
  wire  [63:0] line_data;
  logic        hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0]  htrans = 2'b00;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = 3'd2;
  logic [2:0]  hburst = '0;
  logic [3:0]  hprot = 4'b0011;
  logic        hmastlock = 1'b0;
  logic [31:0] hwdata = '0;
  logic        hready;
  wire         hreadyout;
  wire  [31:0] hrdata;
  wire         hresp;
  wire         irq;
  logic        bist_en = 1'b0;
  logic        bist_men = 1'b0;
  logic        bist_wen = 1'b0;
  logic        bist_ren = 1'b0;
  logic [2:0]  bist_sel = 3'd7;
  logic [8:0]  bist_addr = '0;
  logic [7:0]  bist_wdata = '0;
  logic [7:0]  bist_mask = '0;
  wire  [63:0] bist_rdata;
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [7:0]  scan_in = '0;
  wire  [7:0]  scan_out;

  // The bus has one slave, so hready follows hreadyout. It is held high while hreadyout is
  // unknown so that every input stays known and only the output is blamed.
  assign hready = (hreadyout === 1'b0) ? 1'b0 : 1'b1;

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

  // Clocks
  always #(CLK_PERIOD / 2.0) clk = ~clk;
  always #(HCLK_PERIOD / 2.0) hclk = ~hclk;

  // Control outputs by clock
  // scan_out is left out: in function mode it shows the last flop of a chain, which may be a
  // data register without reset. The scan flush covers it in shift mode.
  wire [3:0] clk_controls = {line_valid, line_sol, line_eol, line_partial};
  wire [2:0] hclk_controls = {hreadyout, hresp, irq};

  function automatic string clk_control_name(int bit_index);
    case (bit_index)
      0: return "line_partial";
      1: return "line_eol";
      2: return "line_sol";
      default: return "line_valid";
    endcase
  endfunction

  function automatic string hclk_control_name(int bit_index);
    case (bit_index)
      2: return "hreadyout";
      1: return "hresp";
      default: return "irq";
    endcase
  endfunction

  int errors = 0;
  int clk_checked = 0;
  int hclk_checked = 0;
  bit clk_armed = 1'b0;
  bit hclk_armed = 1'b0;
  bit [3:0] clk_reported = '0;
  bit [2:0] hclk_reported = '0;

  // Each output is reported at its first unknown value and counted at every later one
  task automatic check_clk_controls(input string edge_name);
    for (int b = 0; b < 4; b++) begin
      if (clk_controls[b] !== 1'b0 && clk_controls[b] !== 1'b1) begin
        errors++;
        if (!clk_reported[b]) begin
          $display("FAIL %s is %b at %s at %0.3f ns", clk_control_name(b), clk_controls[b], edge_name, $realtime);
          clk_reported[b] = 1'b1;
        end
      end
    end
    clk_checked++;
  endtask

  task automatic check_hclk_controls(input string edge_name);
    for (int b = 0; b < 3; b++) begin
      if (hclk_controls[b] !== 1'b0 && hclk_controls[b] !== 1'b1) begin
        errors++;
        if (!hclk_reported[b]) begin
          $display("FAIL %s is %b at %s at %0.3f ns", hclk_control_name(b), hclk_controls[b], edge_name, $realtime);
          hclk_reported[b] = 1'b1;
        end
      end
    end
    hclk_checked++;
  endtask

  always @(posedge clk) if (clk_armed) check_clk_controls("clk rise");
  always @(negedge clk) if (clk_armed) check_clk_controls("clk fall");
  always @(posedge hclk) if (clk_armed) check_clk_controls("hclk rise");
  always @(negedge hclk) if (clk_armed) check_clk_controls("hclk fall");

  always @(posedge hclk) if (hclk_armed) check_hclk_controls("hclk rise");
  always @(negedge hclk) if (hclk_armed) check_hclk_controls("hclk fall");
  always @(posedge clk) if (hclk_armed) check_hclk_controls("clk rise");
  always @(negedge clk) if (hclk_armed) check_hclk_controls("clk fall");

  // Resets
  initial begin
    #(RESET_LENGTH);
    rst_n = 1'b1;
    hresetn = 1'b1;
    $display("resets released at %0.3f ns", $realtime);
  end

  initial begin
    wait (rst_n === 1'b1);
    repeat (SETTLE_CYCLES) @(posedge clk);
    clk_armed = 1'b1;
  end

  initial begin
    wait (hresetn === 1'b1);
    repeat (SETTLE_CYCLES) @(posedge hclk);
    hclk_armed = 1'b1;
  end

  // Single read; address phase and data phase are driven at the falling edge of hclk
  task automatic read_register(input logic [11:0] address, input string name);
    int waits = 0;
    @(negedge hclk);
    hsel = 1'b1;
    haddr = address;
    htrans = 2'b10;
    hwrite = 1'b0;
    hsize = 3'd2;
    @(negedge hclk);
    hsel = 1'b0;
    htrans = 2'b00;
    haddr = '0;
    while (hreadyout !== 1'b1 && waits < 64) begin
      waits++;
      @(negedge hclk);
    end
    if (hreadyout !== 1'b1) begin
      $display("FAIL read of %s: hreadyout is %b after %0d wait states", name, hreadyout, waits);
      errors++;
    end else if (hresp !== 1'b0) begin
      $display("FAIL read of %s: hresp is %b", name, hresp);
      errors++;
    end else if ($isunknown(hrdata)) begin
      $display("FAIL read of %s: hrdata is %h", name, hrdata);
      errors++;
    end else begin
      $display("read %s = %h", name, hrdata);
    end
  endtask

  // Idle run, then the reads
  initial begin
    wait (clk_armed && hclk_armed);
    repeat (IDLE_CYCLES) @(posedge clk);
    read_register(A_CTRL, "CTRL");
    read_register(A_STATUS, "STATUS");
    read_register(A_IRQ_ENABLE, "IRQ_ENABLE");
    repeat (8) @(posedge hclk);

    if (clk_checked == 0 || hclk_checked == 0) begin
      $display("FAIL no edge was checked");
      errors++;
    end
    $display("checked %0d edges for the clk outputs and %0d for the hclk outputs", clk_checked, hclk_checked);
    if (errors != 0) begin
      $error("RESET X FAIL: %0d unknown values or bad reads", errors);
    end else begin
      $display("RESET X PASS");
    end
    $finish;
  end

endmodule
