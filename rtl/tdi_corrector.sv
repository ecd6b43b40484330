// Two-axis stage-jitter TDI corrector: frame writer, sequencer, datapath, kernel table, register file,
// BIST port and the seven SRAMs. The writer owns both row memories of the buffer it fills and the
// pass engine those of the buffer it sweeps, which are never the same buffer.
module tdi_corrector #(
  parameter int LANES = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pix_valid,
  input  logic        pix_sof,
  input  logic        pix_sor,
  input  logic [47:0] pix_data,
  input  logic        enc_valid,
  input  logic [9:0]  enc_x,
  input  logic [6:0]  enc_y,
  output logic        line_valid,
  output logic        line_sol,
  output logic        line_eol,
  output logic        line_partial,
  output logic [63:0] line_data,
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [2:0]  hburst,
  input  logic [3:0]  hprot,
  input  logic        hmastlock,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic [31:0] hrdata,
  output logic        hresp,
  output logic        irq,
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [2:0]  bist_sel,
  input  logic [8:0]  bist_addr,
  input  logic [7:0]  bist_wdata,
  input  logic [7:0]  bist_mask,
  output logic [63:0] bist_rdata,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // Scan chains are stitched in layout
  assign scan_out = 8'h00;

  // Reset
  logic clk_rst_n;

  reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_mode  (scan_mode),
    .rst_n_sync (clk_rst_n)
  );

  // Register file
  logic             ctrl_req;
  logic [1:0]       ctrl_data;
  logic             ctrl_ack;
  logic             table_req;
  logic             table_write;
  logic [5:0]       table_entry;
  logic [47:0]      table_wdata;
  logic             table_ack;
  logic             table_refused;
  logic [47:0]      table_rdata;
  logic             snap_req;
  logic             snap_ack;
  logic [6:0][15:0] snap_data;
  logic [4:0]       events;
  logic             running;
  logic             clk_up;
  logic             bist_active;
  logic             hclk_up;

  ahb_regs u_ahb_regs (
    .hclk          (hclk),
    .hresetn       (hresetn),
    .hsel          (hsel),
    .haddr         (haddr),
    .htrans        (htrans),
    .hwrite        (hwrite),
    .hsize         (hsize),
    .hwdata        (hwdata),
    .hready        (hready),
    .hreadyout     (hreadyout),
    .hrdata        (hrdata),
    .hresp         (hresp),
    .irq           (irq),
    .ctrl_req      (ctrl_req),
    .ctrl_data     (ctrl_data),
    .ctrl_ack      (ctrl_ack),
    .table_req     (table_req),
    .table_write   (table_write),
    .table_entry   (table_entry),
    .table_wdata   (table_wdata),
    .table_ack     (table_ack),
    .table_refused (table_refused),
    .table_rdata   (table_rdata),
    .snap_req      (snap_req),
    .snap_ack      (snap_ack),
    .snap_data     (snap_data),
    .events        (events),
    .running       (running),
    .clk_up        (clk_up),
    .bist_active   (bist_active),
    .hclk_up       (hclk_up)
  );

  // Frame writer
  logic [1:0]  buffer_full;
  logic        write_en;
  logic        write_buffer;
  logic        write_bank;
  logic [8:0]  write_addr;
  logic [63:0] write_data;
  logic        frame_take;
  logic        frame_take_buffer;
  logic        frame_pass;
  logic        frame_pass_sweep;
  logic        frame_pass_buffer;
  logic        count_dropped;
  logic        count_malformed;
  logic        count_overrun;
  logic        count_bist_dropped;

  frame_writer u_frame_writer (
    .clk                (clk),
    .rst_n              (clk_rst_n),
    .pix_valid          (pix_valid),
    .pix_sof            (pix_sof),
    .pix_sor            (pix_sor),
    .pix_data           (pix_data),
    .running            (running),
    .bist_active        (bist_active),
    .buffer_full        (buffer_full),
    .write_en           (write_en),
    .write_buffer       (write_buffer),
    .write_bank         (write_bank),
    .write_addr         (write_addr),
    .write_data         (write_data),
    .frame_take         (frame_take),
    .frame_take_buffer  (frame_take_buffer),
    .frame_pass         (frame_pass),
    .frame_pass_sweep   (frame_pass_sweep),
    .frame_pass_buffer  (frame_pass_buffer),
    .count_dropped      (count_dropped),
    .count_malformed    (count_malformed),
    .count_overrun      (count_overrun),
    .count_bist_dropped (count_bist_dropped)
  );

  // Sequencer
  tdi_pkg::token_t tok;
  logic            hclk_alive;
  logic [1:0]      row_read_en;
  logic [1:0][8:0] row_read_addr;
  logic            row_read_buffer;
  logic            kernel_read;
  logic [5:0]      kernel_phase;
  logic            line_done;

  sequencer u_sequencer (
    .clk                (clk),
    .rst_n              (clk_rst_n),
    .hclk_up            (hclk_up),
    .enc_valid          (enc_valid),
    .enc_x              (enc_x),
    .enc_y              (enc_y),
    .ctrl_req           (ctrl_req),
    .ctrl_data          (ctrl_data),
    .ctrl_ack           (ctrl_ack),
    .snap_req           (snap_req),
    .snap_ack           (snap_ack),
    .snap_data          (snap_data),
    .events             (events),
    .clk_up             (clk_up),
    .hclk_alive         (hclk_alive),
    .bist_active        (bist_active),
    .running            (running),
    .buffer_full        (buffer_full),
    .frame_take         (frame_take),
    .frame_take_buffer  (frame_take_buffer),
    .frame_pass         (frame_pass),
    .frame_pass_sweep   (frame_pass_sweep),
    .frame_pass_buffer  (frame_pass_buffer),
    .count_dropped      (count_dropped),
    .count_malformed    (count_malformed),
    .count_overrun      (count_overrun),
    .count_bist_dropped (count_bist_dropped),
    .line_done          (line_done),
    .line_partial       (line_partial),
    .tok                (tok),
    .row_read_en        (row_read_en),
    .row_read_addr      (row_read_addr),
    .row_read_buffer    (row_read_buffer),
    .kernel_read        (kernel_read),
    .kernel_phase       (kernel_phase)
  );

  // Kernel table
  logic        kmem_men;
  logic        kmem_wen;
  logic        kmem_ren;
  logic [8:0]  kmem_addr;
  logic [63:0] kmem_din;
  logic [47:0] kmem_rdata;
  logic [47:0] taps_hold;

  kernel_table u_kernel_table (
    .clk           (clk),
    .rst_n         (clk_rst_n),
    .hclk_alive    (hclk_alive),
    .bist_active   (bist_active),
    .table_req     (table_req),
    .table_write   (table_write),
    .table_entry   (table_entry),
    .table_wdata   (table_wdata),
    .table_ack     (table_ack),
    .table_refused (table_refused),
    .table_rdata   (table_rdata),
    .kernel_read   (kernel_read),
    .kernel_phase  (kernel_phase),
    .kmem_men      (kmem_men),
    .kmem_wen      (kmem_wen),
    .kmem_ren      (kmem_ren),
    .kmem_addr     (kmem_addr),
    .kmem_din      (kmem_din),
    .kmem_rdata    (kmem_rdata),
    .taps_hold     (taps_hold)
  );

  // Datapath
  logic [3:0][63:0] row_rdata;
  logic [1:0]       acc_men;
  logic [1:0]       acc_wen;
  logic [1:0]       acc_ren;
  logic [1:0][8:0]  acc_addr;
  logic [1:0][63:0] acc_din;
  logic [1:0][63:0] acc_rdata;

  tdi_datapath #(
    .LANES (LANES)
  ) u_datapath (
    .clk          (clk),
    .rst_n        (clk_rst_n),
    .scan_en      (scan_en),
    .tok          (tok),
    .row_rdata    (row_rdata),
    .taps_hold    (taps_hold),
    .acc_men      (acc_men),
    .acc_wen      (acc_wen),
    .acc_ren      (acc_ren),
    .acc_addr     (acc_addr),
    .acc_din      (acc_din),
    .acc_rdata    (acc_rdata),
    .line_valid   (line_valid),
    .line_sol     (line_sol),
    .line_eol     (line_eol),
    .line_partial (line_partial),
    .line_data    (line_data),
    .line_done    (line_done),
    .busy         ()
  );

  // BIST port
  logic             sram_bist_en;
  logic             sram_hold;
  logic [6:0]       sram_bist_men;
  logic             sram_bist_wen;
  logic             sram_bist_ren;
  logic [8:0]       sram_bist_addr;
  logic [63:0]      sram_bist_din;
  logic [63:0]      sram_bist_bm;
  logic [6:0][63:0] sram_rdata;

  bist_port u_bist_port (
    .clk            (clk),
    .rst_n          (clk_rst_n),
    .bist_en        (bist_en),
    .bist_men       (bist_men),
    .bist_wen       (bist_wen),
    .bist_ren       (bist_ren),
    .bist_sel       (bist_sel),
    .bist_addr      (bist_addr),
    .bist_wdata     (bist_wdata),
    .bist_mask      (bist_mask),
    .bist_rdata     (bist_rdata),
    .bist_active    (bist_active),
    .sram_bist_en   (sram_bist_en),
    .sram_hold      (sram_hold),
    .sram_bist_men  (sram_bist_men),
    .sram_bist_wen  (sram_bist_wen),
    .sram_bist_ren  (sram_bist_ren),
    .sram_bist_addr (sram_bist_addr),
    .sram_bist_din  (sram_bist_din),
    .sram_bist_bm   (sram_bist_bm),
    .sram_rdata     (sram_rdata)
  );

  // Row-memory inputs
  // Index 2*buffer + bank, in the order of the row_rdata port.
  logic [3:0]       row_men;
  logic [3:0]       row_wen;
  logic [3:0]       row_ren;
  logic [3:0][8:0]  row_addr;

  for (genvar m = 0; m < 4; m++) begin : g_row_select
    localparam bit BUFFER = 1'(m / 2);
    localparam int BANK = m % 2;
    logic sweep_owner;
    logic write_hit;

    assign sweep_owner = (row_read_en != 2'b00) & (row_read_buffer == BUFFER);
    assign write_hit = write_en & (write_buffer == BUFFER) & (write_bank == 1'(BANK));
    assign row_men[m] = sweep_owner ? row_read_en[BANK] : write_hit;
    assign row_wen[m] = ~sweep_owner & write_hit;
    assign row_ren[m] = sweep_owner & row_read_en[BANK];
    assign row_addr[m] = sweep_owner ? row_read_addr[BANK] : write_addr;
  end

  // Row memories
  sram_sp #(.DEPTH(512)) u_row_mem_f0_p0 (
    .clk       (clk),
    .men       (row_men[0]),
    .wen       (row_wen[0]),
    .ren       (row_ren[0]),
    .addr      (row_addr[0]),
    .din       (write_data),
    .bm        ({64{1'b1}}),
    .bist_en   (sram_bist_en),
    .bist_men  (sram_bist_men[0]),
    .bist_wen  (sram_bist_wen),
    .bist_ren  (sram_bist_ren),
    .bist_addr (sram_bist_addr),
    .bist_din  (sram_bist_din),
    .bist_bm   (sram_bist_bm),
    .hold      (sram_hold),
    .rdata_q   (sram_rdata[0])
  );

  sram_sp #(.DEPTH(512)) u_row_mem_f0_p1 (
    .clk       (clk),
    .men       (row_men[1]),
    .wen       (row_wen[1]),
    .ren       (row_ren[1]),
    .addr      (row_addr[1]),
    .din       (write_data),
    .bm        ({64{1'b1}}),
    .bist_en   (sram_bist_en),
    .bist_men  (sram_bist_men[1]),
    .bist_wen  (sram_bist_wen),
    .bist_ren  (sram_bist_ren),
    .bist_addr (sram_bist_addr),
    .bist_din  (sram_bist_din),
    .bist_bm   (sram_bist_bm),
    .hold      (sram_hold),
    .rdata_q   (sram_rdata[1])
  );

  sram_sp #(.DEPTH(512)) u_row_mem_f1_p0 (
    .clk       (clk),
    .men       (row_men[2]),
    .wen       (row_wen[2]),
    .ren       (row_ren[2]),
    .addr      (row_addr[2]),
    .din       (write_data),
    .bm        ({64{1'b1}}),
    .bist_en   (sram_bist_en),
    .bist_men  (sram_bist_men[2]),
    .bist_wen  (sram_bist_wen),
    .bist_ren  (sram_bist_ren),
    .bist_addr (sram_bist_addr),
    .bist_din  (sram_bist_din),
    .bist_bm   (sram_bist_bm),
    .hold      (sram_hold),
    .rdata_q   (sram_rdata[2])
  );

  sram_sp #(.DEPTH(512)) u_row_mem_f1_p1 (
    .clk       (clk),
    .men       (row_men[3]),
    .wen       (row_wen[3]),
    .ren       (row_ren[3]),
    .addr      (row_addr[3]),
    .din       (write_data),
    .bm        ({64{1'b1}}),
    .bist_en   (sram_bist_en),
    .bist_men  (sram_bist_men[3]),
    .bist_wen  (sram_bist_wen),
    .bist_ren  (sram_bist_ren),
    .bist_addr (sram_bist_addr),
    .bist_din  (sram_bist_din),
    .bist_bm   (sram_bist_bm),
    .hold      (sram_hold),
    .rdata_q   (sram_rdata[3])
  );

  assign row_rdata = sram_rdata[3:0];

  // Accumulator memories
  sram_sp #(.DEPTH(512)) u_acc_mem_b0 (
    .clk       (clk),
    .men       (acc_men[0]),
    .wen       (acc_wen[0]),
    .ren       (acc_ren[0]),
    .addr      (acc_addr[0]),
    .din       (acc_din[0]),
    .bm        ({64{1'b1}}),
    .bist_en   (sram_bist_en),
    .bist_men  (sram_bist_men[4]),
    .bist_wen  (sram_bist_wen),
    .bist_ren  (sram_bist_ren),
    .bist_addr (sram_bist_addr),
    .bist_din  (sram_bist_din),
    .bist_bm   (sram_bist_bm),
    .hold      (sram_hold),
    .rdata_q   (sram_rdata[4])
  );

  sram_sp #(.DEPTH(512)) u_acc_mem_b1 (
    .clk       (clk),
    .men       (acc_men[1]),
    .wen       (acc_wen[1]),
    .ren       (acc_ren[1]),
    .addr      (acc_addr[1]),
    .din       (acc_din[1]),
    .bm        ({64{1'b1}}),
    .bist_en   (sram_bist_en),
    .bist_men  (sram_bist_men[5]),
    .bist_wen  (sram_bist_wen),
    .bist_ren  (sram_bist_ren),
    .bist_addr (sram_bist_addr),
    .bist_din  (sram_bist_din),
    .bist_bm   (sram_bist_bm),
    .hold      (sram_hold),
    .rdata_q   (sram_rdata[5])
  );

  assign acc_rdata = sram_rdata[5:4];

  // Kernel memory
  sram_sp #(.DEPTH(64)) u_kernel_mem (
    .clk       (clk),
    .men       (kmem_men),
    .wen       (kmem_wen),
    .ren       (kmem_ren),
    .addr      (kmem_addr),
    .din       (kmem_din),
    .bm        ({64{1'b1}}),
    .bist_en   (sram_bist_en),
    .bist_men  (sram_bist_men[6]),
    .bist_wen  (sram_bist_wen),
    .bist_ren  (sram_bist_ren),
    .bist_addr (sram_bist_addr),
    .bist_din  (sram_bist_din),
    .bist_bm   (sram_bist_bm),
    .hold      (sram_hold),
    .rdata_q   (sram_rdata[6])
  );

  assign kmem_rdata = sram_rdata[6][47:0];

endmodule
