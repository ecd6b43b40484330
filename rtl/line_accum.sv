// Line accumulation: read-modify-write of the line slots and the line output.
// A word's slot is read at the pins four cycles before its pixels are summed, and written five cycles after
// its read, on the bank of the word's parity, so the read and the write of a steady pass never meet on a bank.
// The SRAM pins and the line port are driven straight from registers, because each wire is a cycle of its own.
module line_accum #(
  parameter int LANES = 4
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       read_request,
  input  logic [6:0]                 read_word,
  input  logic [2:0]                 read_slot,
  input  logic                       lane_load,
  input  logic                       lane_read,
  input  logic                       lane_bank,
  input  logic                       sum_load,
  input  logic [LANES-1:0][12:0]     pixel,
  input  logic                       write_request,
  input  logic [6:0]                 store_word,
  input  logic [2:0]                 store_slot,
  input  logic                       out_request,
  input  logic                       out_partial,
  input  logic [1:0][63:0]           acc_rdata,
  output logic [1:0]                 acc_men,
  output logic [1:0]                 acc_wen,
  output logic [1:0]                 acc_ren,
  output logic [1:0][8:0]            acc_addr,
  output logic [1:0][63:0]           acc_din,
  output logic                       line_valid,
  output logic                       line_sol,
  output logic                       line_eol,
  output logic                       line_partial,
  output logic [63:0]                line_data,
  output logic                       line_done
);

  logic [1:0]      ctl_acc_men_q;
  logic [1:0]      ctl_acc_wen_q;
  logic [1:0]      ctl_acc_ren_q;
  logic [1:0][8:0] ctl_acc_addr_q;
  logic            line_valid_q;
  logic            line_sol_q;
  logic            line_eol_q;
  logic            line_partial_q;
  logic            line_done_q;
  logic [63:0]     line_data_q;
  logic [63:0]     write_data;
  logic [63:0]     out_data;

  // SRAM address and enables, read and write on opposite banks
  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic read_here;
    logic write_here;

    assign read_here = read_request && (read_word[0] == 1'(b));
    assign write_here = write_request && (store_word[0] == 1'(b));

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        ctl_acc_men_q[b] <= 1'b0;
        ctl_acc_wen_q[b] <= 1'b0;
        ctl_acc_ren_q[b] <= 1'b0;
        ctl_acc_addr_q[b] <= '0;
      end else begin
        ctl_acc_men_q[b] <= read_here || write_here;
        ctl_acc_wen_q[b] <= write_here;
        ctl_acc_ren_q[b] <= read_here;
        if (write_here) begin
          ctl_acc_addr_q[b] <= {store_slot, store_word[6:1]};
        end else if (read_here) begin
          ctl_acc_addr_q[b] <= {read_slot, read_word[6:1]};
        end
      end
    end

    // A steady pass reads and writes words five apart, which always fall on opposite banks
    assert property (@(posedge clk) disable iff (!rst_n) !(read_here && write_here));

    assign acc_men[b] = ctl_acc_men_q[b];
    assign acc_wen[b] = ctl_acc_wen_q[b];
    assign acc_ren[b] = ctl_acc_ren_q[b];
    assign acc_addr[b] = ctl_acc_addr_q[b];
    assign acc_din[b] = write_data;
  end

  // Per-lane read, sum and write data
  for (genvar L = 0; L < LANES; L++) begin : g_lane
    logic [15:0] acc_read_q;
    logic [15:0] acc_sum_q;
    logic [15:0] acc_wdata_q;

    // A slot with no contributions yet reads as zero
    always_ff @(posedge clk) begin
      if (lane_load) begin
        acc_read_q <= lane_read ? acc_rdata[lane_bank][16*L +: 16] : '0;
      end
    end

    always_ff @(posedge clk) begin
      if (sum_load) begin
        acc_sum_q <= acc_read_q + 16'(pixel[L]);
      end
    end

    always_ff @(posedge clk) begin
      if (write_request) begin
        acc_wdata_q <= acc_sum_q;
      end
    end

    assign write_data[16*L +: 16] = acc_wdata_q;
    assign out_data[16*L +: 16] = acc_sum_q;
  end

  // Line port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_valid_q <= 1'b0;
      line_sol_q <= 1'b0;
      line_eol_q <= 1'b0;
      line_partial_q <= 1'b0;
      line_done_q <= 1'b0;
    end else begin
      line_valid_q <= out_request;
      line_sol_q <= out_request && (store_word == 7'd0);
      line_eol_q <= out_request && (store_word == 7'd127);
      line_partial_q <= out_request && out_partial;
      line_done_q <= out_request && (store_word == 7'd127);
    end
  end

  always_ff @(posedge clk) begin
    if (out_request) begin
      line_data_q <= out_data;
    end
  end

  assign line_valid = line_valid_q;
  assign line_sol = line_sol_q;
  assign line_eol = line_eol_q;
  assign line_partial = line_partial_q;
  assign line_data = line_data_q;
  assign line_done = line_done_q;

endmodule
