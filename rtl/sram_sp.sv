// Single-port SRAM wrapper with the BIST pins and the read-data register.
// The read-data register is the only load of the macro's data output, because the slow-corner
// read leaves well under a nanosecond for the wire into it. It loads in the cycle after a read
// that the macro executed, functional or BIST, and holds otherwise.
module sram_sp #(
  parameter int DEPTH = 512
) (
  input  logic        clk,
  input  logic        men,
  input  logic        wen,
  input  logic        ren,
  input  logic [8:0]  addr,
  input  logic [63:0] din,
  input  logic [63:0] bm,
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [8:0]  bist_addr,
  input  logic [63:0] bist_din,
  input  logic [63:0] bist_bm,
  input  logic        hold,
  output logic [63:0] rdata_q
);

  logic        macro_men;
  logic        macro_bist_men;
  logic [63:0] macro_dout;
  logic        read_exec;
  logic        read_q;

  assign macro_men = men & ~hold;
  assign macro_bist_men = bist_men & ~hold;

  // Macro
  if (DEPTH == 64) begin : g_macro
    RM_IHPSG13_1P_64x64_c2_bm_bist u_macro (
      .A_CLK       (clk),
      .A_MEN       (macro_men),
      .A_WEN       (wen),
      .A_REN       (ren),
      .A_ADDR      (addr[5:0]),
      .A_DIN       (din),
      .A_DLY       (1'b1),
      .A_DOUT      (macro_dout),
      .A_BM        (bm),
      .A_BIST_CLK  (clk),
      .A_BIST_EN   (bist_en),
      .A_BIST_MEN  (macro_bist_men),
      .A_BIST_WEN  (bist_wen),
      .A_BIST_REN  (bist_ren),
      .A_BIST_ADDR (bist_addr[5:0]),
      .A_BIST_DIN  (bist_din),
      .A_BIST_BM   (bist_bm)
    );
  end else begin : g_macro
    RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
      .A_CLK       (clk),
      .A_MEN       (macro_men),
      .A_WEN       (wen),
      .A_REN       (ren),
      .A_ADDR      (addr),
      .A_DIN       (din),
      .A_DLY       (1'b1),
      .A_DOUT      (macro_dout),
      .A_BM        (bm),
      .A_BIST_CLK  (clk),
      .A_BIST_EN   (bist_en),
      .A_BIST_MEN  (macro_bist_men),
      .A_BIST_WEN  (bist_wen),
      .A_BIST_REN  (bist_ren),
      .A_BIST_ADDR (bist_addr),
      .A_BIST_DIN  (bist_din),
      .A_BIST_BM   (bist_bm)
    );
  end

  // Read-data register
  // The wrapper has no reset pin, so read_q starts unknown and is defined after the first clock
  // from the enables, which come from reset registers.
  assign read_exec = bist_en ? (macro_bist_men & bist_ren) : (macro_men & ren);

  always_ff @(posedge clk) begin
    read_q <= read_exec;
  end

  always_ff @(posedge clk) begin
    if (read_q) begin
      rdata_q <= macro_dout;
    end
  end

  // Idle rule around A_BIST_EN
  // No access in the cycle before, the cycle of and the cycle after a change of A_BIST_EN.
  logic macro_access;

  assign macro_access = macro_men | macro_bist_men;

  a_bist_en_idle_before: assert property (@(posedge clk)
    (($past(bist_en) === 1'b0) && (bist_en === 1'b1)) || (($past(bist_en) === 1'b1) && (bist_en === 1'b0))
    |-> !$past(macro_access) && !macro_access);

  a_bist_en_idle_after: assert property (@(posedge clk)
    (($past(bist_en, 2) === 1'b0) && ($past(bist_en) === 1'b1)) || (($past(bist_en, 2) === 1'b1) && ($past(bist_en) === 1'b0))
    |-> !macro_access);

endmodule
