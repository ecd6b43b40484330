// Register file: AHB-Lite slave on hclk with the control, status, interrupt and counter registers, and
// the hclk side of the three handshakes to the clk domain (control copy, kernel table, snapshot).
// The address phase is decoded into the response registers, so the response and read data of a
// plain register come from registers in the first data-phase cycle. Kernel and snapshot accesses
// wait for their handshake, and end with ERROR when the clk domain is or goes into reset.
module ahb_regs (
  input  logic                   hclk,
  input  logic                   hresetn,
  input  logic                   hsel,
  input  logic [11:0]            haddr,
  input  logic [1:0]             htrans,
  input  logic                   hwrite,
  input  logic [2:0]             hsize,
  input  logic [31:0]            hwdata,
  input  logic                   hready,
  output logic                   hreadyout,
  output logic [31:0]            hrdata,
  output logic                   hresp,
  output logic                   irq,
  output logic                   ctrl_req,
  output logic [1:0]             ctrl_data,
  input  logic                   ctrl_ack,
  output logic                   table_req,
  output logic                   table_write,
  output logic [5:0]             table_entry,
  output logic [47:0]            table_wdata,
  input  logic                   table_ack,
  input  logic                   table_refused,
  input  logic [47:0]            table_rdata,
  output logic                   snap_req,
  input  logic                   snap_ack,
  input  logic [6:0][15:0]       snap_data,
  input  logic [4:0]             events,
  input  logic                   running,
  input  logic                   clk_up,
  input  logic                   bist_active,
  output logic                   hclk_up
);

  // Synchronizers from the clk domain
  // The acknowledges start high after reset, so no request is raised before the clk side is seen idle.
  logic       ctrl_ack_sync;
  logic       table_ack_sync;
  logic       snap_ack_sync;
  logic [4:0] events_sync;
  logic       running_sync;
  logic       clk_up_sync;
  logic       bist_sync;

  sync_bit #(.RESET_VALUE(1'b1)) u_ctrl_ack_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (ctrl_ack),
    .q     (ctrl_ack_sync)
  );

  sync_bit #(.RESET_VALUE(1'b1)) u_table_ack_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (table_ack),
    .q     (table_ack_sync)
  );

  sync_bit #(.RESET_VALUE(1'b1)) u_snap_ack_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (snap_ack),
    .q     (snap_ack_sync)
  );

  for (genvar i = 0; i < 5; i++) begin : g_events_sync
    sync_bit #(.RESET_VALUE(1'b0)) u_sync (
      .clk   (hclk),
      .rst_n (hresetn),
      .d     (events[i]),
      .q     (events_sync[i])
    );
  end

  sync_bit #(.RESET_VALUE(1'b0)) u_running_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (running),
    .q     (running_sync)
  );

  // Starts as up so that a kernel access in the first cycle after hresetn is not refused
  sync_bit #(.RESET_VALUE(1'b1)) u_clk_up_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (clk_up),
    .q     (clk_up_sync)
  );

  sync_bit #(.RESET_VALUE(1'b0)) u_bist_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (bist_active),
    .q     (bist_sync)
  );

  logic clk_reset_seen;
  logic clk_blocked;
  logic clk_up_prev_q;
  logic clk_leaves_reset;

  assign clk_reset_seen = ~clk_up_sync;
  assign clk_blocked = clk_reset_seen | bist_sync;
  assign clk_leaves_reset = clk_up_sync & ~clk_up_prev_q;

  // Address-phase decode
  logic       transfer;
  logic       size_ok;
  logic       aligned;
  logic       is_ctrl;
  logic       is_status;
  logic       is_irq_enable;
  logic       is_events;
  logic       is_snapshot;
  logic       is_counter;
  logic       is_kernel;
  logic       read_only;
  logic       decode_error;
  logic       decode_handshake;

  assign transfer = hsel & hready & htrans[1];
  assign size_ok = hsize == 3'b010;
  assign aligned = haddr[1:0] == 2'b00;
  assign is_ctrl = haddr == 12'h000;
  assign is_status = haddr == 12'h004;
  assign is_irq_enable = haddr == 12'h008;
  assign is_events = haddr == 12'h00C;
  assign is_snapshot = haddr == 12'h010;
  assign is_counter = (haddr[11:5] == 7'h01) & (haddr[4:2] != 3'h7) & aligned;
  assign is_kernel = (haddr[11:9] == 3'b010) & aligned;
  assign read_only = is_status | is_events | is_counter;

  assign decode_error = ~size_ok
    | ~(is_ctrl | is_status | is_irq_enable | is_events | is_snapshot | is_counter | is_kernel)
    | (hwrite & read_only)
    | ((is_kernel | is_snapshot) & clk_blocked);
  assign decode_handshake = (is_kernel & (~hwrite | haddr[2])) | (is_snapshot & hwrite);

  // Data-phase state
  typedef enum logic [1:0] {
    RESP_OKAY,
    RESP_ERROR,
    RESP_WAIT
  } resp_state_t;

  typedef enum logic [1:0] {
    OP_TABLE_READ,
    OP_TABLE_WRITE,
    OP_SNAPSHOT
  } op_t;

  resp_state_t resp_state_q;
  logic        hreadyout_q;
  logic        hresp_q;
  logic [31:0] hrdata_q;
  logic        write_ctrl_q;
  logic        write_irq_enable_q;
  logic        write_kernel_lo_q;
  op_t         op_q;
  logic [5:0]  op_entry_q;
  logic        op_high_q;
  logic        op_started_q;

  // Registers
  logic        ctrl_enable_q;
  logic        ctrl_table_valid_q;
  logic [4:0]  irq_enable_q;
  logic        irq_q;
  logic [23:0] kernel_lo_q;
  logic        ctrl_enable_next;
  logic        ctrl_table_valid_next;
  logic [4:0]  irq_enable_next;

  always_comb begin
    ctrl_enable_next = ctrl_enable_q;
    ctrl_table_valid_next = ctrl_table_valid_q;
    irq_enable_next = irq_enable_q;
    if (write_ctrl_q) begin
      ctrl_enable_next = hwdata[0];
      ctrl_table_valid_next = hwdata[1];
    end
    if (clk_blocked) begin
      ctrl_table_valid_next = 1'b0;
    end
    if (write_irq_enable_q) begin
      irq_enable_next = hwdata[4:0];
    end
  end

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      ctrl_enable_q <= 1'b0;
      ctrl_table_valid_q <= 1'b0;
      irq_enable_q <= '0;
      irq_q <= 1'b0;
      clk_up_prev_q <= 1'b1;
    end else begin
      ctrl_enable_q <= ctrl_enable_next;
      ctrl_table_valid_q <= ctrl_table_valid_next;
      irq_enable_q <= irq_enable_next;
      irq_q <= |(events_sync & irq_enable_q);
      clk_up_prev_q <= clk_up_sync;
    end
  end

  always_ff @(posedge hclk) begin
    if (write_kernel_lo_q) begin
      kernel_lo_q <= hwdata[23:0];
    end
  end

  // Control handshake, sent after every CTRL write and when the clk domain leaves reset
  logic ctrl_req_q;
  logic ctrl_pending_q;
  logic [1:0] ctrl_data_q;
  logic ctrl_send;

  assign ctrl_send = ctrl_pending_q & ~ctrl_req_q & ~ctrl_ack_sync & ~clk_reset_seen;

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      ctrl_req_q <= 1'b0;
      ctrl_pending_q <= 1'b0;
    end else begin
      if (ctrl_send) begin
        ctrl_req_q <= 1'b1;
      end else if (ctrl_req_q && (ctrl_ack_sync || clk_reset_seen)) begin
        ctrl_req_q <= 1'b0;
      end
      if (write_ctrl_q || clk_leaves_reset || (ctrl_req_q && clk_reset_seen)) begin
        ctrl_pending_q <= 1'b1;
      end else if (ctrl_send) begin
        ctrl_pending_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge hclk) begin
    if (ctrl_send) begin
      ctrl_data_q <= {ctrl_table_valid_q, ctrl_enable_q};
    end
  end

  // Table and snapshot handshakes
  logic        table_req_q;
  logic        table_write_q;
  logic [5:0]  table_entry_q;
  logic [47:0] table_wdata_q;
  logic        snap_req_q;
  logic [6:0][15:0] snapshot_q;
  logic        op_is_table;
  logic        channel_idle;
  logic        op_start;
  logic        op_ack;
  logic        op_abort;
  logic        op_done;
  logic        op_fail;

  assign op_is_table = op_q != OP_SNAPSHOT;
  assign channel_idle = op_is_table ? (~table_req_q & ~table_ack_sync) : (~snap_req_q & ~snap_ack_sync);
  assign op_ack = op_is_table ? table_ack_sync : snap_ack_sync;
  assign op_start = (resp_state_q == RESP_WAIT) & ~op_started_q & ~clk_blocked & channel_idle;
  assign op_abort = (resp_state_q == RESP_WAIT) & ((~op_started_q & clk_blocked) | (op_started_q & clk_reset_seen));
  assign op_done = (resp_state_q == RESP_WAIT) & op_started_q & ~clk_reset_seen & op_ack;
  assign op_fail = op_abort | (op_done & op_is_table & table_refused);

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      table_req_q <= 1'b0;
      snap_req_q <= 1'b0;
    end else begin
      if (op_start && op_is_table) begin
        table_req_q <= 1'b1;
      end else if (op_done || op_abort) begin
        table_req_q <= 1'b0;
      end
      if (op_start && !op_is_table) begin
        snap_req_q <= 1'b1;
      end else if (op_done || op_abort) begin
        snap_req_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge hclk) begin
    if (op_start && op_is_table) begin
      table_write_q <= op_q == OP_TABLE_WRITE;
      table_entry_q <= op_entry_q;
      table_wdata_q <= {hwdata[23:0], kernel_lo_q};
    end
    if (op_done && !op_is_table) begin
      snapshot_q <= snap_data;
    end
  end

  // Read data
  logic [31:0] read_data;
  logic        busy;

  assign busy = ctrl_req_q | ctrl_pending_q | ctrl_ack_sync | write_ctrl_q
    | table_req_q | table_ack_sync | snap_req_q | snap_ack_sync;

  always_comb begin
    read_data = '0;
    if (is_ctrl) begin
      read_data[1:0] = {ctrl_table_valid_next, ctrl_enable_next};
    end
    if (is_status) begin
      read_data[3:0] = {busy, bist_sync, clk_reset_seen, running_sync};
    end
    if (is_irq_enable) begin
      read_data[4:0] = irq_enable_next;
    end
    if (is_events) begin
      read_data[4:0] = events_sync;
    end
    if (is_counter) begin
      case (haddr[4:2])
        3'd0: read_data[15:0] = snapshot_q[0];
        3'd1: read_data[15:0] = snapshot_q[1];
        3'd2: read_data[15:0] = snapshot_q[2];
        3'd3: read_data[15:0] = snapshot_q[3];
        3'd4: read_data[15:0] = snapshot_q[4];
        3'd5: read_data[15:0] = snapshot_q[5];
        3'd6: read_data[15:0] = snapshot_q[6];
        default: read_data[15:0] = '0;
      endcase
    end
  end

  // Response
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      resp_state_q <= RESP_OKAY;
      hreadyout_q <= 1'b1;
      hresp_q <= 1'b0;
      hrdata_q <= '0;
      write_ctrl_q <= 1'b0;
      write_irq_enable_q <= 1'b0;
      write_kernel_lo_q <= 1'b0;
      op_q <= OP_TABLE_READ;
      op_entry_q <= '0;
      op_high_q <= 1'b0;
      op_started_q <= 1'b0;
    end else begin
      write_ctrl_q <= 1'b0;
      write_irq_enable_q <= 1'b0;
      write_kernel_lo_q <= 1'b0;
      case (resp_state_q)
        RESP_WAIT: begin
          if (op_start) begin
            op_started_q <= 1'b1;
          end
          if (op_fail) begin
            resp_state_q <= RESP_ERROR;
            hresp_q <= 1'b1;
          end else if (op_done) begin
            resp_state_q <= RESP_OKAY;
            hreadyout_q <= 1'b1;
            if (op_high_q) begin
              hrdata_q <= {8'h00, table_rdata[47:24]};
            end else begin
              hrdata_q <= {8'h00, table_rdata[23:0]};
            end
          end
        end
        RESP_ERROR: begin
          resp_state_q <= RESP_OKAY;
          hreadyout_q <= 1'b1;
        end
        default: begin
          hresp_q <= 1'b0;
          if (transfer) begin
            if (decode_error) begin
              resp_state_q <= RESP_ERROR;
              hreadyout_q <= 1'b0;
              hresp_q <= 1'b1;
            end else if (decode_handshake) begin
              resp_state_q <= RESP_WAIT;
              hreadyout_q <= 1'b0;
              op_started_q <= 1'b0;
              op_entry_q <= haddr[8:3];
              op_high_q <= haddr[2];
              if (is_snapshot) begin
                op_q <= OP_SNAPSHOT;
              end else if (hwrite) begin
                op_q <= OP_TABLE_WRITE;
              end else begin
                op_q <= OP_TABLE_READ;
              end
            end else begin
              hreadyout_q <= 1'b1;
              hrdata_q <= read_data;
              write_ctrl_q <= hwrite & is_ctrl;
              write_irq_enable_q <= hwrite & is_irq_enable;
              write_kernel_lo_q <= hwrite & is_kernel;
            end
          end else begin
            hreadyout_q <= 1'b1;
          end
        end
      endcase
    end
  end

  assign hreadyout = hreadyout_q;
  assign hresp = hresp_q;
  assign hrdata = hrdata_q;
  assign irq = irq_q;
  assign ctrl_req = ctrl_req_q;
  assign ctrl_data = ctrl_data_q;
  assign table_req = table_req_q;
  assign table_write = table_write_q;
  assign table_entry = table_entry_q;
  assign table_wdata = table_wdata_q;
  assign snap_req = snap_req_q;

  // Reset state seen by the clk side
  // The clk side synchronizes this register rather than the hresetn port, so the crossing
  // starts at a register and not at the AHB input budget.
  logic hclk_up_q;

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      hclk_up_q <= 1'b0;
    end else begin
      hclk_up_q <= 1'b1;
    end
  end

  assign hclk_up = hclk_up_q;

endmodule
