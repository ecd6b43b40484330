// BIST port: registers the east-edge BIST bus, switches the seven macros into and out of BIST and
// returns the read word of the selected macro.
// On entry the sequencer is stopped at once, and after the pipeline has drained the switch holds
// every memory enable low while A_BIST_EN rises, so the macros see no access in the cycle before,
// of and after the change. Accesses are executed from 32 cycles after bist_en is first presented.
// Exit mirrors this, and function may resume 8 cycles after bist_en is first presented low.
module bist_port (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              bist_en,
  input  logic              bist_men,
  input  logic              bist_wen,
  input  logic              bist_ren,
  input  logic [2:0]        bist_sel,
  input  logic [8:0]        bist_addr,
  input  logic [7:0]        bist_wdata,
  input  logic [7:0]        bist_mask,
  output logic [63:0]       bist_rdata,
  output logic              bist_active,
  output logic              sram_bist_en,
  output logic              sram_hold,
  output logic [6:0]        sram_bist_men,
  output logic              sram_bist_wen,
  output logic              sram_bist_ren,
  output logic [8:0]        sram_bist_addr,
  output logic [63:0]       sram_bist_din,
  output logic [63:0]       sram_bist_bm,
  input  logic [6:0][63:0]  sram_rdata
);

  // Cycle counts of the switch, counted from the first cycle in state ENTER or EXIT
  localparam logic [4:0] ENTER_HOLD_ON = 5'd21;
  localparam logic [4:0] ENTER_BIST_ON = 5'd22;
  localparam logic [4:0] ENTER_HOLD_OFF = 5'd24;
  localparam logic [4:0] ENTER_READY = 5'd30;
  localparam logic [4:0] EXIT_BIST_OFF = 5'd0;
  localparam logic [4:0] EXIT_HOLD_OFF = 5'd2;
  localparam logic [4:0] EXIT_DONE = 5'd5;

  typedef enum logic [1:0] {
    OFF,
    ENTER,
    READY,
    EXIT
  } switch_state_t;

  logic          en_q;
  logic          men_q;
  logic          wen_q;
  logic          ren_q;
  logic [2:0]    sel_q;
  logic [8:0]    addr_q;
  logic [7:0]    wdata_q;
  logic [7:0]    mask_q;

  switch_state_t state_q;
  logic [4:0]    count_q;
  logic          active_q;
  logic          hold_q;
  logic          macro_en_q;
  logic          ready_q;

  logic          access;
  logic          read_access;
  logic [1:0]    read_valid_q;
  logic [2:0]    read_sel_d1_q;
  logic [2:0]    read_sel_d2_q;
  logic [63:0]   rdata_q;

  // Port registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      en_q <= 1'b0;
      men_q <= 1'b0;
      wen_q <= 1'b0;
      ren_q <= 1'b0;
      sel_q <= 3'd7;
    end else begin
      en_q <= bist_en;
      men_q <= bist_men;
      wen_q <= bist_wen;
      ren_q <= bist_ren;
      sel_q <= bist_sel;
    end
  end

  always_ff @(posedge clk) begin
    addr_q <= bist_addr;
    wdata_q <= bist_wdata;
    mask_q <= bist_mask;
  end

  // Switch sequencing
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= OFF;
      count_q <= '0;
      active_q <= 1'b0;
      hold_q <= 1'b0;
      macro_en_q <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      case (state_q)
        OFF: begin
          if (en_q) begin
            state_q <= ENTER;
            count_q <= '0;
            active_q <= 1'b1;
          end
        end
        ENTER: begin
          count_q <= count_q + 5'd1;
          if (count_q == ENTER_HOLD_ON) begin
            hold_q <= 1'b1;
          end
          if (count_q == ENTER_BIST_ON) begin
            macro_en_q <= 1'b1;
          end
          if (count_q == ENTER_HOLD_OFF) begin
            hold_q <= 1'b0;
          end
          if (count_q == ENTER_READY) begin
            if (en_q) begin
              state_q <= READY;
              ready_q <= 1'b1;
            end else begin
              state_q <= EXIT;
              count_q <= '0;
              hold_q <= 1'b1;
            end
          end
        end
        READY: begin
          if (!en_q) begin
            state_q <= EXIT;
            count_q <= '0;
            hold_q <= 1'b1;
            ready_q <= 1'b0;
          end
        end
        EXIT: begin
          count_q <= count_q + 5'd1;
          if (count_q == EXIT_BIST_OFF) begin
            macro_en_q <= 1'b0;
          end
          if (count_q == EXIT_HOLD_OFF) begin
            hold_q <= 1'b0;
          end
          if (count_q == EXIT_DONE) begin
            state_q <= OFF;
            active_q <= 1'b0;
          end
        end
        default: begin
          state_q <= OFF;
        end
      endcase
    end
  end

  // Access decode
  // en_q gates the enables directly so that an access presented with bist_en low never executes.
  assign access = men_q & en_q & ready_q;
  assign read_access = access & ren_q & (sel_q != 3'd7);

  for (genvar i = 0; i < 7; i++) begin : g_men
    assign sram_bist_men[i] = access & (sel_q == 3'(i));
  end

  assign sram_bist_wen = wen_q;
  assign sram_bist_ren = ren_q;
  assign sram_bist_addr = addr_q;
  assign sram_bist_din = {8{wdata_q}};
  assign sram_bist_bm = {8{mask_q}};

  // Read word select
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid_q <= 2'b00;
      read_sel_d1_q <= '0;
      read_sel_d2_q <= '0;
    end else begin
      read_valid_q <= {read_valid_q[0], read_access};
      read_sel_d1_q <= sel_q;
      read_sel_d2_q <= read_sel_d1_q;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid_q[1]) begin
      case (read_sel_d2_q)
        3'd0: rdata_q <= sram_rdata[0];
        3'd1: rdata_q <= sram_rdata[1];
        3'd2: rdata_q <= sram_rdata[2];
        3'd3: rdata_q <= sram_rdata[3];
        3'd4: rdata_q <= sram_rdata[4];
        3'd5: rdata_q <= sram_rdata[5];
        3'd6: rdata_q <= sram_rdata[6];
        default: rdata_q <= '0;
      endcase
    end
  end

  assign bist_rdata = rdata_q;
  assign bist_active = active_q;
  assign sram_bist_en = macro_en_q;
  assign sram_hold = hold_q;

endmodule
