// Kernel table: serves the table handshake from the register file and the sweep's entry read on the
// kernel SRAM, and keeps the entry of the current sweep in a hold register.
// A commit writes the whole 48-bit entry in one SRAM write, so a sweep never sees half an entry. When
// the sweep's read and a table access want the same cycle, the sweep goes first and the table
// access waits one cycle.
module kernel_table (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hclk_alive,
  input  logic        bist_active,
  input  logic        table_req,
  input  logic        table_write,
  input  logic [5:0]  table_entry,
  input  logic [47:0] table_wdata,
  output logic        table_ack,
  output logic        table_refused,
  output logic [47:0] table_rdata,
  input  logic        kernel_read,
  input  logic [5:0]  kernel_phase,
  output logic        kmem_men,
  output logic        kmem_wen,
  output logic        kmem_ren,
  output logic [8:0]  kmem_addr,
  output logic [63:0] kmem_din,
  input  logic [47:0] kmem_rdata,
  output logic [47:0] taps_hold
);

  logic        req_sync;
  logic        ack_q;
  logic        armed_q;
  logic        act;
  logic        op_pending_q;
  logic        op_write_q;
  logic [5:0]  op_entry_q;
  logic [47:0] op_wdata_q;
  logic        op_issue;
  logic [1:0]  op_read_q;
  logic [1:0]  sweep_read_q;
  logic        refused_q;
  logic [47:0] rdata_q;
  logic [47:0] taps_hold_q;

  // Table handshake
  sync_bit #(.RESET_VALUE(1'b0)) u_table_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (table_req),
    .q     (req_sync)
  );

  assign act = req_sync & ~ack_q & armed_q & hclk_alive & ~op_pending_q & ~op_read_q[0] & ~op_read_q[1];
  assign op_issue = op_pending_q & ~kernel_read;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack_q <= 1'b0;
      armed_q <= 1'b0;
      op_pending_q <= 1'b0;
      op_read_q <= 2'b00;
    end else begin
      armed_q <= armed_q | ~req_sync;
      op_read_q <= {op_read_q[0], op_issue & ~op_write_q};
      if (act && !bist_active) begin
        op_pending_q <= 1'b1;
      end else if (op_issue) begin
        op_pending_q <= 1'b0;
      end
      if ((act && bist_active) || (op_issue && op_write_q) || op_read_q[1]) begin
        ack_q <= 1'b1;
      end else if (!req_sync) begin
        ack_q <= 1'b0;
      end
    end
  end

  // Request data, held from the register file while its request is up
  always_ff @(posedge clk) begin
    if (act) begin
      op_write_q <= table_write;
      op_entry_q <= table_entry;
      op_wdata_q <= table_wdata;
      refused_q <= bist_active;
    end
  end

  // Kernel SRAM
  assign kmem_men = kernel_read | op_pending_q;
  assign kmem_wen = ~kernel_read & op_pending_q & op_write_q;
  assign kmem_ren = kernel_read | ~op_write_q;
  assign kmem_addr = {3'b000, kernel_read ? kernel_phase : op_entry_q};
  assign kmem_din = {16'h0000, op_wdata_q};

  // Read data
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_read_q <= 2'b00;
    end else begin
      sweep_read_q <= {sweep_read_q[0], kernel_read};
    end
  end

  always_ff @(posedge clk) begin
    if (sweep_read_q[1]) begin
      taps_hold_q <= kmem_rdata;
    end
    if (op_read_q[1]) begin
      rdata_q <= kmem_rdata;
    end
  end

  assign table_ack = ack_q;
  assign table_refused = refused_q;
  assign table_rdata = rdata_q;
  assign taps_hold = taps_hold_q;

endmodule
