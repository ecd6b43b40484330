VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tdi_corrector ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 40000 ) ;
COMPONENTS 12 ;
    - clkbuf_0_clk sg13g2_buf_1 + PLACED ( 10080 15120 ) N ;
    - clkbuf_0_hclk sg13g2_buf_1 + PLACED ( 12000 15120 ) N ;
    - _1_ sg13g2_tiehi + PLACED ( 14400 15120 ) N ;
    - input1 sg13g2_buf_1 + PLACED ( 10080 18900 ) FS ;
    - u_datapath.u_x_interp.g_lane\[0\].window_q\[0\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 16320 18900 ) FS ;
    - u_datapath.u_x_interp.g_lane\[1\].operand_q\[0\]\[0\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 30720 18900 ) FS ;
    - u_datapath.ctl_word_q\[0\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 30720 22680 ) N ;
    - _2_ sg13g2_nand2_1 + PLACED ( 26400 22680 ) N ;
    - rebuffer3 sg13g2_buf_1 + PLACED ( 24000 22680 ) N ;
    - _4_ sg13g2_nand2_1 + PLACED ( 21600 22680 ) N ;
    - output5 sg13g2_buf_1 + PLACED ( 48000 18900 ) FS ;
    - FILLER_0_0 sg13g2_fill_2 + PLACED ( 19200 15120 ) N ;
END COMPONENTS
PINS 5 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
    - hclk + NET hclk + DIRECTION INPUT + USE SIGNAL ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL ;
    - din + NET din + DIRECTION INPUT + USE SIGNAL ;
    - dout + NET dout + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 15 ;
    - clk ( PIN clk ) ( clkbuf_0_clk A ) + USE CLOCK ;
    - clknet_0_clk ( clkbuf_0_clk X ) ( u_datapath.u_x_interp.g_lane\[0\].window_q\[0\]$_DFF_P_ CLK )
      ( u_datapath.u_x_interp.g_lane\[1\].operand_q\[0\]\[0\]$_DFF_P_ CLK ) + USE CLOCK ;
    - hclk ( PIN hclk ) ( clkbuf_0_hclk A ) + USE CLOCK ;
    - clknet_0_hclk ( clkbuf_0_hclk X ) ( u_datapath.ctl_word_q\[0\]$_DFF_P_ CLK ) + USE CLOCK ;
    - one ( _1_ L_HI ) ( u_datapath.u_x_interp.g_lane\[0\].window_q\[0\]$_DFF_P_ RESET_B )
      ( u_datapath.u_x_interp.g_lane\[0\].window_q\[0\]$_DFF_P_ SCD )
      ( u_datapath.u_x_interp.g_lane\[1\].operand_q\[0\]\[0\]$_DFF_P_ RESET_B )
      ( u_datapath.ctl_word_q\[0\]$_DFF_P_ RESET_B ) + USE SIGNAL ;
    - din ( PIN din ) ( input1 A ) + USE SIGNAL ;
    - net1 ( input1 X ) ( u_datapath.u_x_interp.g_lane\[0\].window_q\[0\]$_DFF_P_ D ) + USE SIGNAL ;
    - w0 ( u_datapath.u_x_interp.g_lane\[0\].window_q\[0\]$_DFF_P_ Q ) ( _2_ A ) ( _4_ B )
      ( u_datapath.u_x_interp.g_lane\[1\].operand_q\[0\]\[0\]$_DFF_P_ SCD ) + USE SIGNAL ;
    - c0 ( u_datapath.ctl_word_q\[0\]$_DFF_P_ Q ) ( _2_ B ) ( rebuffer3 A ) + USE SIGNAL ;
    - n2 ( _2_ Y ) ( u_datapath.u_x_interp.g_lane\[1\].operand_q\[0\]\[0\]$_DFF_P_ D ) + USE SIGNAL ;
    - net3 ( rebuffer3 X ) ( _4_ A ) + USE SIGNAL ;
    - n4 ( _4_ Y ) ( u_datapath.ctl_word_q\[0\]$_DFF_P_ D ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( u_datapath.u_x_interp.g_lane\[0\].window_q\[0\]$_DFF_P_ SCE )
      ( u_datapath.u_x_interp.g_lane\[1\].operand_q\[0\]\[0\]$_DFF_P_ SCE )
      ( u_datapath.ctl_word_q\[0\]$_DFF_P_ SCE ) + USE SIGNAL ;
    - o1 ( u_datapath.u_x_interp.g_lane\[1\].operand_q\[0\]\[0\]$_DFF_P_ Q ) ( output5 A )
      ( u_datapath.ctl_word_q\[0\]$_DFF_P_ SCD ) + USE SIGNAL ;
    - dout ( output5 X ) ( PIN dout ) + USE SIGNAL ;
END NETS
END DESIGN
