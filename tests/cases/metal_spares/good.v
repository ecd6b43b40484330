// Spare check case, written by make_case.py from a routed build's netlist
module tdi_corrector;
 sg13g2_a21oi_1 spare_g00_a21oi_0 (.A1(spare_g00_lo1),
    .A2(spare_g00_lo1),
    .B1(spare_g00_lo1));
 sg13g2_buf_2 spare_g00_buf_0 (.A(spare_g00_lo0));
 sg13g2_dlygate4sd3_1 spare_g00_dlygate4sd3_0 (.A(spare_g00_lo4));
 sg13g2_inv_1 spare_g00_inv_0 (.A(spare_g00_lo0));
 sg13g2_inv_1 spare_g00_inv_1 (.A(spare_g00_lo0));
 sg13g2_mux2_1 spare_g00_mux2_0 (.A0(spare_g00_lo2),
    .A1(spare_g00_lo2),
    .S(spare_g00_lo2));
 sg13g2_nand2_1 spare_g00_nand2_0 (.A(spare_g00_lo0),
    .B(spare_g00_lo0));
 sg13g2_nand2_1 spare_g00_nand2_1 (.A(spare_g00_lo0),
    .B(spare_g00_lo0));
 sg13g2_nor2_1 spare_g00_nor2_0 (.A(spare_g00_lo0),
    .B(spare_g00_lo1));
 sg13g2_nor2_1 spare_g00_nor2_1 (.A(spare_g00_lo1),
    .B(spare_g00_lo1));
 sg13g2_o21ai_1 spare_g00_o21ai_0 (.B1(spare_g00_lo2),
    .A1(spare_g00_lo1),
    .A2(spare_g00_lo1));
 sg13g2_sdfrbpq_1 spare_g00_sdfrbpq_0 (.CLK(spare_g00_lo3),
    .RESET_B(spare_g00_lo3),
    .SCD(spare_g00_lo2),
    .D(spare_g00_lo2),
    .SCE(spare_g00_lo3));
 sg13g2_sdfrbpq_1 spare_g00_sdfrbpq_1 (.CLK(spare_g00_lo3),
    .RESET_B(spare_g00_lo3),
    .SCD(spare_g00_lo3),
    .D(spare_g00_lo3),
    .SCE(spare_g00_lo3));
 sg13g2_slgcp_1 spare_g00_slgcp_0 (.GATE(spare_g00_lo4),
    .SCE(spare_g00_lo4),
    .CLK(spare_g00_lo4));
 sg13g2_tiehi spare_g00_tiehi_0 ();
 sg13g2_tielo spare_g00_tielo_0 (.L_LO(spare_g00_lo0));
 sg13g2_tielo spare_g00_tielo_1 (.L_LO(spare_g00_lo1));
 sg13g2_tielo spare_g00_tielo_2 (.L_LO(spare_g00_lo2));
 sg13g2_tielo spare_g00_tielo_3 (.L_LO(spare_g00_lo3));
 sg13g2_tielo spare_g00_tielo_4 (.L_LO(spare_g00_lo4));
 sg13g2_xor2_1 spare_g00_xor2_0 (.B(spare_g00_lo2),
    .A(spare_g00_lo2));
 sg13g2_a21oi_1 spare_g01_a21oi_0 (.A1(spare_g01_lo1),
    .A2(spare_g01_lo1),
    .B1(spare_g01_lo1));
 sg13g2_buf_2 spare_g01_buf_0 (.A(spare_g01_lo0));
 sg13g2_dlygate4sd3_1 spare_g01_dlygate4sd3_0 (.A(spare_g01_lo4));
 sg13g2_inv_1 spare_g01_inv_0 (.Y(eco_partial_line),
    .A(_01235_));
 sg13g2_inv_1 spare_g01_inv_1 (.A(spare_g01_lo0));
 sg13g2_mux2_1 spare_g01_mux2_0 (.A0(spare_g01_lo2),
    .A1(spare_g01_lo2),
    .S(spare_g01_lo2));
 sg13g2_nand2_1 spare_g01_nand2_0 (.A(spare_g01_lo0),
    .B(spare_g01_lo0));
 sg13g2_nand2_1 spare_g01_nand2_1 (.Y(eco_partial_event_n),
    .A(eco_partial_line),
    .B(eco_full_seen_far));
 sg13g2_nor2_1 spare_g01_nor2_0 (.A(spare_g01_lo0),
    .B(spare_g01_lo1));
 sg13g2_nor2_1 spare_g01_nor2_1 (.A(spare_g01_lo1),
    .B(spare_g01_lo1));
 sg13g2_o21ai_1 spare_g01_o21ai_0 (.B1(spare_g01_lo2),
    .A1(spare_g01_lo1),
    .A2(spare_g01_lo1));
 sg13g2_sdfrbpq_1 spare_g01_sdfrbpq_0 (.CLK(spare_g01_lo3),
    .RESET_B(spare_g01_lo3),
    .SCD(spare_g01_lo2),
    .D(spare_g01_lo2),
    .SCE(spare_g01_lo3));
 sg13g2_sdfrbpq_1 spare_g01_sdfrbpq_1 (.CLK(spare_g01_lo3),
    .RESET_B(spare_g01_lo3),
    .SCD(spare_g01_lo3),
    .D(spare_g01_lo3),
    .SCE(spare_g01_lo3));
 sg13g2_slgcp_1 spare_g01_slgcp_0 (.GATE(spare_g01_lo4),
    .SCE(spare_g01_lo4),
    .CLK(spare_g01_lo4));
 sg13g2_tiehi spare_g01_tiehi_0 ();
 sg13g2_tielo spare_g01_tielo_0 (.L_LO(spare_g01_lo0));
 sg13g2_tielo spare_g01_tielo_1 (.L_LO(spare_g01_lo1));
 sg13g2_tielo spare_g01_tielo_2 (.L_LO(spare_g01_lo2));
 sg13g2_tielo spare_g01_tielo_3 (.L_LO(spare_g01_lo3));
 sg13g2_tielo spare_g01_tielo_4 (.L_LO(spare_g01_lo4));
 sg13g2_xor2_1 spare_g01_xor2_0 (.B(spare_g01_lo2),
    .A(spare_g01_lo2));
 sg13g2_a21oi_1 spare_g02_a21oi_0 (.A1(spare_g02_lo1),
    .A2(spare_g02_lo1),
    .B1(spare_g02_lo1));
 sg13g2_buf_2 spare_g02_buf_0 (.A(spare_g02_lo0));
 sg13g2_dlygate4sd3_1 spare_g02_dlygate4sd3_0 (.A(spare_g02_lo4));
 sg13g2_inv_1 spare_g02_inv_0 (.A(spare_g02_lo0));
 sg13g2_inv_1 spare_g02_inv_1 (.A(spare_g02_lo0));
 sg13g2_mux2_1 spare_g02_mux2_0 (.A0(spare_g02_lo2),
    .A1(spare_g02_lo2),
    .S(spare_g02_lo2));
 sg13g2_nand2_1 spare_g02_nand2_0 (.A(spare_g02_lo0),
    .B(spare_g02_lo0));
 sg13g2_nand2_1 spare_g02_nand2_1 (.A(spare_g02_lo0),
    .B(spare_g02_lo0));
 sg13g2_nor2_1 spare_g02_nor2_0 (.A(spare_g02_lo0),
    .B(spare_g02_lo1));
 sg13g2_nor2_1 spare_g02_nor2_1 (.A(spare_g02_lo1),
    .B(spare_g02_lo1));
 sg13g2_o21ai_1 spare_g02_o21ai_0 (.B1(spare_g02_lo2),
    .A1(spare_g02_lo1),
    .A2(spare_g02_lo1));
 sg13g2_sdfrbpq_1 spare_g02_sdfrbpq_0 (.CLK(spare_g02_lo3),
    .RESET_B(spare_g02_lo3),
    .SCD(spare_g02_lo2),
    .D(spare_g02_lo2),
    .SCE(spare_g02_lo3));
 sg13g2_sdfrbpq_1 spare_g02_sdfrbpq_1 (.CLK(spare_g02_lo3),
    .RESET_B(spare_g02_lo3),
    .SCD(spare_g02_lo3),
    .D(spare_g02_lo3),
    .SCE(spare_g02_lo3));
 sg13g2_slgcp_1 spare_g02_slgcp_0 (.GATE(spare_g02_lo4),
    .SCE(spare_g02_lo4),
    .CLK(spare_g02_lo4));
 sg13g2_tiehi spare_g02_tiehi_0 ();
 sg13g2_tielo spare_g02_tielo_0 (.L_LO(spare_g02_lo0));
 sg13g2_tielo spare_g02_tielo_1 (.L_LO(spare_g02_lo1));
 sg13g2_tielo spare_g02_tielo_2 (.L_LO(spare_g02_lo2));
 sg13g2_tielo spare_g02_tielo_3 (.L_LO(spare_g02_lo3));
 sg13g2_tielo spare_g02_tielo_4 (.L_LO(spare_g02_lo4));
 sg13g2_xor2_1 spare_g02_xor2_0 (.B(spare_g02_lo2),
    .A(spare_g02_lo2));
 sg13g2_a21oi_1 spare_g03_a21oi_0 (.A1(spare_g03_lo1),
    .A2(spare_g03_lo1),
    .B1(spare_g03_lo1));
 sg13g2_buf_2 spare_g03_buf_0 (.A(spare_g03_lo0));
 sg13g2_dlygate4sd3_1 spare_g03_dlygate4sd3_0 (.A(spare_g03_lo4));
 sg13g2_inv_1 spare_g03_inv_0 (.A(spare_g03_lo0));
 sg13g2_inv_1 spare_g03_inv_1 (.A(spare_g03_lo0));
 sg13g2_mux2_1 spare_g03_mux2_0 (.A0(spare_g03_lo2),
    .A1(spare_g03_lo2),
    .S(spare_g03_lo2));
 sg13g2_nand2_1 spare_g03_nand2_0 (.A(spare_g03_lo0),
    .B(spare_g03_lo0));
 sg13g2_nand2_1 spare_g03_nand2_1 (.A(spare_g03_lo0),
    .B(spare_g03_lo0));
 sg13g2_nor2_1 spare_g03_nor2_0 (.A(spare_g03_lo0),
    .B(spare_g03_lo1));
 sg13g2_nor2_1 spare_g03_nor2_1 (.A(spare_g03_lo1),
    .B(spare_g03_lo1));
 sg13g2_o21ai_1 spare_g03_o21ai_0 (.B1(spare_g03_lo2),
    .A1(spare_g03_lo1),
    .A2(spare_g03_lo1));
 sg13g2_sdfrbpq_1 spare_g03_sdfrbpq_0 (.CLK(spare_g03_lo3),
    .RESET_B(spare_g03_lo3),
    .SCD(spare_g03_lo2),
    .D(spare_g03_lo2),
    .SCE(spare_g03_lo3));
 sg13g2_sdfrbpq_1 spare_g03_sdfrbpq_1 (.CLK(spare_g03_lo3),
    .RESET_B(spare_g03_lo3),
    .SCD(spare_g03_lo3),
    .D(spare_g03_lo3),
    .SCE(spare_g03_lo3));
 sg13g2_slgcp_1 spare_g03_slgcp_0 (.GATE(spare_g03_lo4),
    .SCE(spare_g03_lo4),
    .CLK(spare_g03_lo4));
 sg13g2_tiehi spare_g03_tiehi_0 ();
 sg13g2_tielo spare_g03_tielo_0 (.L_LO(spare_g03_lo0));
 sg13g2_tielo spare_g03_tielo_1 (.L_LO(spare_g03_lo1));
 sg13g2_tielo spare_g03_tielo_2 (.L_LO(spare_g03_lo2));
 sg13g2_tielo spare_g03_tielo_3 (.L_LO(spare_g03_lo3));
 sg13g2_tielo spare_g03_tielo_4 (.L_LO(spare_g03_lo4));
 sg13g2_xor2_1 spare_g03_xor2_0 (.B(spare_g03_lo2),
    .A(spare_g03_lo2));
 sg13g2_a21oi_1 spare_g04_a21oi_0 (.A1(spare_g04_lo1),
    .A2(spare_g04_lo1),
    .B1(spare_g04_lo1));
 sg13g2_buf_2 spare_g04_buf_0 (.A(spare_g04_lo0));
 sg13g2_dlygate4sd3_1 spare_g04_dlygate4sd3_0 (.A(spare_g04_lo4));
 sg13g2_inv_1 spare_g04_inv_0 (.A(spare_g04_lo0));
 sg13g2_inv_1 spare_g04_inv_1 (.A(spare_g04_lo0));
 sg13g2_mux2_1 spare_g04_mux2_0 (.A0(spare_g04_lo2),
    .A1(spare_g04_lo2),
    .S(spare_g04_lo2));
 sg13g2_nand2_1 spare_g04_nand2_0 (.A(spare_g04_lo0),
    .B(spare_g04_lo0));
 sg13g2_nand2_1 spare_g04_nand2_1 (.A(spare_g04_lo0),
    .B(spare_g04_lo0));
 sg13g2_nor2_1 spare_g04_nor2_0 (.A(spare_g04_lo0),
    .B(spare_g04_lo1));
 sg13g2_nor2_1 spare_g04_nor2_1 (.A(spare_g04_lo1),
    .B(spare_g04_lo1));
 sg13g2_o21ai_1 spare_g04_o21ai_0 (.B1(spare_g04_lo2),
    .A1(spare_g04_lo1),
    .A2(spare_g04_lo1));
 sg13g2_sdfrbpq_1 spare_g04_sdfrbpq_0 (.CLK(spare_g04_lo3),
    .RESET_B(spare_g04_lo3),
    .SCD(spare_g04_lo2),
    .D(spare_g04_lo2),
    .SCE(spare_g04_lo3));
 sg13g2_sdfrbpq_1 spare_g04_sdfrbpq_1 (.CLK(spare_g04_lo3),
    .RESET_B(spare_g04_lo3),
    .SCD(spare_g04_lo3),
    .D(spare_g04_lo3),
    .SCE(spare_g04_lo3));
 sg13g2_slgcp_1 spare_g04_slgcp_0 (.GATE(spare_g04_lo4),
    .SCE(spare_g04_lo4),
    .CLK(spare_g04_lo4));
 sg13g2_tiehi spare_g04_tiehi_0 ();
 sg13g2_tielo spare_g04_tielo_0 (.L_LO(spare_g04_lo0));
 sg13g2_tielo spare_g04_tielo_1 (.L_LO(spare_g04_lo1));
 sg13g2_tielo spare_g04_tielo_2 (.L_LO(spare_g04_lo2));
 sg13g2_tielo spare_g04_tielo_3 (.L_LO(spare_g04_lo3));
 sg13g2_tielo spare_g04_tielo_4 (.L_LO(spare_g04_lo4));
 sg13g2_xor2_1 spare_g04_xor2_0 (.B(spare_g04_lo2),
    .A(spare_g04_lo2));
 sg13g2_a21oi_1 spare_g05_a21oi_0 (.A1(spare_g05_lo1),
    .A2(spare_g05_lo1),
    .B1(spare_g05_lo1));
 sg13g2_buf_2 spare_g05_buf_0 (.A(spare_g05_lo0));
 sg13g2_dlygate4sd3_1 spare_g05_dlygate4sd3_0 (.A(spare_g05_lo4));
 sg13g2_inv_1 spare_g05_inv_0 (.A(spare_g05_lo0));
 sg13g2_inv_1 spare_g05_inv_1 (.A(spare_g05_lo0));
 sg13g2_mux2_1 spare_g05_mux2_0 (.A0(spare_g05_lo2),
    .A1(spare_g05_lo2),
    .S(spare_g05_lo2));
 sg13g2_nand2_1 spare_g05_nand2_0 (.A(spare_g05_lo0),
    .B(spare_g05_lo0));
 sg13g2_nand2_1 spare_g05_nand2_1 (.A(spare_g05_lo0),
    .B(spare_g05_lo0));
 sg13g2_nor2_1 spare_g05_nor2_0 (.A(spare_g05_lo0),
    .B(spare_g05_lo1));
 sg13g2_nor2_1 spare_g05_nor2_1 (.A(spare_g05_lo1),
    .B(spare_g05_lo1));
 sg13g2_o21ai_1 spare_g05_o21ai_0 (.B1(spare_g05_lo2),
    .A1(spare_g05_lo1),
    .A2(spare_g05_lo1));
 sg13g2_sdfrbpq_1 spare_g05_sdfrbpq_0 (.CLK(spare_g05_lo3),
    .RESET_B(spare_g05_lo3),
    .SCD(spare_g05_lo2),
    .D(spare_g05_lo2),
    .SCE(spare_g05_lo3));
 sg13g2_sdfrbpq_1 spare_g05_sdfrbpq_1 (.CLK(spare_g05_lo3),
    .RESET_B(spare_g05_lo3),
    .SCD(spare_g05_lo3),
    .D(spare_g05_lo3),
    .SCE(spare_g05_lo3));
 sg13g2_slgcp_1 spare_g05_slgcp_0 (.GATE(spare_g05_lo4),
    .SCE(spare_g05_lo4),
    .CLK(spare_g05_lo4));
 sg13g2_tiehi spare_g05_tiehi_0 ();
 sg13g2_tielo spare_g05_tielo_0 (.L_LO(spare_g05_lo0));
 sg13g2_tielo spare_g05_tielo_1 (.L_LO(spare_g05_lo1));
 sg13g2_tielo spare_g05_tielo_2 (.L_LO(spare_g05_lo2));
 sg13g2_tielo spare_g05_tielo_3 (.L_LO(spare_g05_lo3));
 sg13g2_tielo spare_g05_tielo_4 (.L_LO(spare_g05_lo4));
 sg13g2_xor2_1 spare_g05_xor2_0 (.B(spare_g05_lo2),
    .A(spare_g05_lo2));
 sg13g2_a21oi_1 spare_g06_a21oi_0 (.A1(spare_g06_lo1),
    .A2(spare_g06_lo1),
    .B1(spare_g06_lo1));
 sg13g2_buf_2 spare_g06_buf_0 (.A(spare_g06_lo0));
 sg13g2_dlygate4sd3_1 spare_g06_dlygate4sd3_0 (.A(spare_g06_lo4));
 sg13g2_inv_1 spare_g06_inv_0 (.A(spare_g06_lo0));
 sg13g2_inv_1 spare_g06_inv_1 (.A(spare_g06_lo0));
 sg13g2_mux2_1 spare_g06_mux2_0 (.A0(spare_g06_lo2),
    .A1(spare_g06_lo2),
    .S(spare_g06_lo2));
 sg13g2_nand2_1 spare_g06_nand2_0 (.A(spare_g06_lo0),
    .B(spare_g06_lo0));
 sg13g2_nand2_1 spare_g06_nand2_1 (.A(spare_g06_lo0),
    .B(spare_g06_lo0));
 sg13g2_nor2_1 spare_g06_nor2_0 (.A(spare_g06_lo0),
    .B(spare_g06_lo1));
 sg13g2_nor2_1 spare_g06_nor2_1 (.A(spare_g06_lo1),
    .B(spare_g06_lo1));
 sg13g2_o21ai_1 spare_g06_o21ai_0 (.B1(spare_g06_lo2),
    .A1(spare_g06_lo1),
    .A2(spare_g06_lo1));
 sg13g2_sdfrbpq_1 spare_g06_sdfrbpq_0 (.CLK(spare_g06_lo3),
    .RESET_B(spare_g06_lo3),
    .SCD(spare_g06_lo2),
    .D(spare_g06_lo2),
    .SCE(spare_g06_lo3));
 sg13g2_sdfrbpq_1 spare_g06_sdfrbpq_1 (.CLK(spare_g06_lo3),
    .RESET_B(spare_g06_lo3),
    .SCD(spare_g06_lo3),
    .D(spare_g06_lo3),
    .SCE(spare_g06_lo3));
 sg13g2_slgcp_1 spare_g06_slgcp_0 (.GATE(spare_g06_lo4),
    .SCE(spare_g06_lo4),
    .CLK(spare_g06_lo4));
 sg13g2_tiehi spare_g06_tiehi_0 ();
 sg13g2_tielo spare_g06_tielo_0 (.L_LO(spare_g06_lo0));
 sg13g2_tielo spare_g06_tielo_1 (.L_LO(spare_g06_lo1));
 sg13g2_tielo spare_g06_tielo_2 (.L_LO(spare_g06_lo2));
 sg13g2_tielo spare_g06_tielo_3 (.L_LO(spare_g06_lo3));
 sg13g2_tielo spare_g06_tielo_4 (.L_LO(spare_g06_lo4));
 sg13g2_xor2_1 spare_g06_xor2_0 (.B(spare_g06_lo2),
    .A(spare_g06_lo2));
 sg13g2_a21oi_1 spare_g07_a21oi_0 (.A1(spare_g07_lo1),
    .A2(spare_g07_lo1),
    .B1(spare_g07_lo1));
 sg13g2_buf_2 spare_g07_buf_0 (.A(spare_g07_lo0));
 sg13g2_dlygate4sd3_1 spare_g07_dlygate4sd3_0 (.A(spare_g07_lo4));
 sg13g2_inv_1 spare_g07_inv_0 (.A(spare_g07_lo0));
 sg13g2_inv_1 spare_g07_inv_1 (.A(spare_g07_lo0));
 sg13g2_mux2_1 spare_g07_mux2_0 (.A0(spare_g07_lo2),
    .A1(spare_g07_lo2),
    .S(spare_g07_lo2));
 sg13g2_nand2_1 spare_g07_nand2_0 (.A(spare_g07_lo0),
    .B(spare_g07_lo0));
 sg13g2_nand2_1 spare_g07_nand2_1 (.A(spare_g07_lo0),
    .B(spare_g07_lo0));
 sg13g2_nor2_1 spare_g07_nor2_0 (.A(spare_g07_lo0),
    .B(spare_g07_lo1));
 sg13g2_nor2_1 spare_g07_nor2_1 (.A(spare_g07_lo1),
    .B(spare_g07_lo1));
 sg13g2_o21ai_1 spare_g07_o21ai_0 (.B1(spare_g07_lo2),
    .A1(spare_g07_lo1),
    .A2(spare_g07_lo1));
 sg13g2_sdfrbpq_1 spare_g07_sdfrbpq_0 (.CLK(spare_g07_lo3),
    .RESET_B(spare_g07_lo3),
    .SCD(spare_g07_lo2),
    .D(spare_g07_lo2),
    .SCE(spare_g07_lo3));
 sg13g2_sdfrbpq_1 spare_g07_sdfrbpq_1 (.CLK(spare_g07_lo3),
    .RESET_B(spare_g07_lo3),
    .SCD(spare_g07_lo3),
    .D(spare_g07_lo3),
    .SCE(spare_g07_lo3));
 sg13g2_slgcp_1 spare_g07_slgcp_0 (.GATE(spare_g07_lo4),
    .SCE(spare_g07_lo4),
    .CLK(spare_g07_lo4));
 sg13g2_tiehi spare_g07_tiehi_0 ();
 sg13g2_tielo spare_g07_tielo_0 (.L_LO(spare_g07_lo0));
 sg13g2_tielo spare_g07_tielo_1 (.L_LO(spare_g07_lo1));
 sg13g2_tielo spare_g07_tielo_2 (.L_LO(spare_g07_lo2));
 sg13g2_tielo spare_g07_tielo_3 (.L_LO(spare_g07_lo3));
 sg13g2_tielo spare_g07_tielo_4 (.L_LO(spare_g07_lo4));
 sg13g2_xor2_1 spare_g07_xor2_0 (.B(spare_g07_lo2),
    .A(spare_g07_lo2));
 sg13g2_a21oi_1 spare_g08_a21oi_0 (.A1(spare_g08_lo1),
    .A2(spare_g08_lo1),
    .B1(spare_g08_lo1));
 sg13g2_buf_2 spare_g08_buf_0 (.A(spare_g08_lo0));
 sg13g2_dlygate4sd3_1 spare_g08_dlygate4sd3_0 (.A(spare_g08_lo4));
 sg13g2_inv_1 spare_g08_inv_0 (.A(spare_g08_lo0));
 sg13g2_inv_1 spare_g08_inv_1 (.A(spare_g08_lo0));
 sg13g2_mux2_1 spare_g08_mux2_0 (.A0(spare_g08_lo2),
    .A1(spare_g08_lo2),
    .S(spare_g08_lo2));
 sg13g2_nand2_1 spare_g08_nand2_0 (.A(spare_g08_lo0),
    .B(spare_g08_lo0));
 sg13g2_nand2_1 spare_g08_nand2_1 (.A(spare_g08_lo0),
    .B(spare_g08_lo0));
 sg13g2_nor2_1 spare_g08_nor2_0 (.A(spare_g08_lo0),
    .B(spare_g08_lo1));
 sg13g2_nor2_1 spare_g08_nor2_1 (.A(spare_g08_lo1),
    .B(spare_g08_lo1));
 sg13g2_o21ai_1 spare_g08_o21ai_0 (.B1(spare_g08_lo2),
    .A1(spare_g08_lo1),
    .A2(spare_g08_lo1));
 sg13g2_sdfrbpq_1 spare_g08_sdfrbpq_0 (.CLK(spare_g08_lo3),
    .RESET_B(spare_g08_lo3),
    .SCD(spare_g08_lo2),
    .D(spare_g08_lo2),
    .SCE(spare_g08_lo3));
 sg13g2_sdfrbpq_1 spare_g08_sdfrbpq_1 (.CLK(spare_g08_lo3),
    .RESET_B(spare_g08_lo3),
    .SCD(spare_g08_lo3),
    .D(spare_g08_lo3),
    .SCE(spare_g08_lo3));
 sg13g2_slgcp_1 spare_g08_slgcp_0 (.GATE(spare_g08_lo4),
    .SCE(spare_g08_lo4),
    .CLK(spare_g08_lo4));
 sg13g2_tiehi spare_g08_tiehi_0 ();
 sg13g2_tielo spare_g08_tielo_0 (.L_LO(spare_g08_lo0));
 sg13g2_tielo spare_g08_tielo_1 (.L_LO(spare_g08_lo1));
 sg13g2_tielo spare_g08_tielo_2 (.L_LO(spare_g08_lo2));
 sg13g2_tielo spare_g08_tielo_3 (.L_LO(spare_g08_lo3));
 sg13g2_tielo spare_g08_tielo_4 (.L_LO(spare_g08_lo4));
 sg13g2_xor2_1 spare_g08_xor2_0 (.B(spare_g08_lo2),
    .A(spare_g08_lo2));
 sg13g2_a21oi_1 spare_g09_a21oi_0 (.A1(spare_g09_lo1),
    .A2(spare_g09_lo1),
    .B1(spare_g09_lo1));
 sg13g2_buf_2 spare_g09_buf_0 (.A(spare_g09_lo0));
 sg13g2_dlygate4sd3_1 spare_g09_dlygate4sd3_0 (.A(spare_g09_lo4));
 sg13g2_inv_1 spare_g09_inv_0 (.A(spare_g09_lo0));
 sg13g2_inv_1 spare_g09_inv_1 (.A(spare_g09_lo0));
 sg13g2_mux2_1 spare_g09_mux2_0 (.A0(spare_g09_lo2),
    .A1(spare_g09_lo2),
    .S(spare_g09_lo2));
 sg13g2_nand2_1 spare_g09_nand2_0 (.A(spare_g09_lo0),
    .B(spare_g09_lo0));
 sg13g2_nand2_1 spare_g09_nand2_1 (.A(spare_g09_lo0),
    .B(spare_g09_lo0));
 sg13g2_nor2_1 spare_g09_nor2_0 (.A(spare_g09_lo0),
    .B(spare_g09_lo1));
 sg13g2_nor2_1 spare_g09_nor2_1 (.A(spare_g09_lo1),
    .B(spare_g09_lo1));
 sg13g2_o21ai_1 spare_g09_o21ai_0 (.B1(spare_g09_lo2),
    .A1(spare_g09_lo1),
    .A2(spare_g09_lo1));
 sg13g2_sdfrbpq_1 spare_g09_sdfrbpq_0 (.CLK(spare_g09_lo3),
    .RESET_B(spare_g09_lo3),
    .SCD(spare_g09_lo2),
    .D(spare_g09_lo2),
    .SCE(spare_g09_lo3));
 sg13g2_sdfrbpq_1 spare_g09_sdfrbpq_1 (.CLK(spare_g09_lo3),
    .RESET_B(spare_g09_lo3),
    .SCD(spare_g09_lo3),
    .D(spare_g09_lo3),
    .SCE(spare_g09_lo3));
 sg13g2_slgcp_1 spare_g09_slgcp_0 (.GATE(spare_g09_lo4),
    .SCE(spare_g09_lo4),
    .CLK(spare_g09_lo4));
 sg13g2_tiehi spare_g09_tiehi_0 ();
 sg13g2_tielo spare_g09_tielo_0 (.L_LO(spare_g09_lo0));
 sg13g2_tielo spare_g09_tielo_1 (.L_LO(spare_g09_lo1));
 sg13g2_tielo spare_g09_tielo_2 (.L_LO(spare_g09_lo2));
 sg13g2_tielo spare_g09_tielo_3 (.L_LO(spare_g09_lo3));
 sg13g2_tielo spare_g09_tielo_4 (.L_LO(spare_g09_lo4));
 sg13g2_xor2_1 spare_g09_xor2_0 (.B(spare_g09_lo2),
    .A(spare_g09_lo2));
 sg13g2_a21oi_1 spare_g10_a21oi_0 (.A1(spare_g10_lo1),
    .A2(spare_g10_lo1),
    .B1(spare_g10_lo1));
 sg13g2_buf_2 spare_g10_buf_0 (.A(spare_g10_lo0));
 sg13g2_dlygate4sd3_1 spare_g10_dlygate4sd3_0 (.A(spare_g10_lo4));
 sg13g2_inv_1 spare_g10_inv_0 (.A(spare_g10_lo0));
 sg13g2_inv_1 spare_g10_inv_1 (.A(spare_g10_lo0));
 sg13g2_mux2_1 spare_g10_mux2_0 (.A0(spare_g10_lo2),
    .A1(spare_g10_lo2),
    .S(spare_g10_lo2));
 sg13g2_nand2_1 spare_g10_nand2_0 (.A(spare_g10_lo0),
    .B(spare_g10_lo0));
 sg13g2_nand2_1 spare_g10_nand2_1 (.A(spare_g10_lo0),
    .B(spare_g10_lo0));
 sg13g2_nor2_1 spare_g10_nor2_0 (.A(spare_g10_lo0),
    .B(spare_g10_lo1));
 sg13g2_nor2_1 spare_g10_nor2_1 (.A(spare_g10_lo1),
    .B(spare_g10_lo1));
 sg13g2_o21ai_1 spare_g10_o21ai_0 (.B1(spare_g10_lo2),
    .A1(spare_g10_lo1),
    .A2(spare_g10_lo1));
 sg13g2_sdfrbpq_1 spare_g10_sdfrbpq_0 (.CLK(spare_g10_lo3),
    .RESET_B(spare_g10_lo3),
    .SCD(spare_g10_lo2),
    .D(spare_g10_lo2),
    .SCE(spare_g10_lo3));
 sg13g2_sdfrbpq_1 spare_g10_sdfrbpq_1 (.CLK(spare_g10_lo3),
    .RESET_B(spare_g10_lo3),
    .SCD(spare_g10_lo3),
    .D(spare_g10_lo3),
    .SCE(spare_g10_lo3));
 sg13g2_slgcp_1 spare_g10_slgcp_0 (.GATE(spare_g10_lo4),
    .SCE(spare_g10_lo4),
    .CLK(spare_g10_lo4));
 sg13g2_tiehi spare_g10_tiehi_0 ();
 sg13g2_tielo spare_g10_tielo_0 (.L_LO(spare_g10_lo0));
 sg13g2_tielo spare_g10_tielo_1 (.L_LO(spare_g10_lo1));
 sg13g2_tielo spare_g10_tielo_2 (.L_LO(spare_g10_lo2));
 sg13g2_tielo spare_g10_tielo_3 (.L_LO(spare_g10_lo3));
 sg13g2_tielo spare_g10_tielo_4 (.L_LO(spare_g10_lo4));
 sg13g2_xor2_1 spare_g10_xor2_0 (.B(spare_g10_lo2),
    .A(spare_g10_lo2));
 sg13g2_a21oi_1 spare_g11_a21oi_0 (.A1(spare_g11_lo1),
    .A2(spare_g11_lo1),
    .B1(spare_g11_lo1));
 sg13g2_buf_2 spare_g11_buf_0 (.A(spare_g11_lo0));
 sg13g2_dlygate4sd3_1 spare_g11_dlygate4sd3_0 (.A(spare_g11_lo4));
 sg13g2_inv_1 spare_g11_inv_0 (.A(spare_g11_lo0));
 sg13g2_inv_1 spare_g11_inv_1 (.A(spare_g11_lo0));
 sg13g2_mux2_1 spare_g11_mux2_0 (.A0(spare_g11_lo2),
    .A1(spare_g11_lo2),
    .S(spare_g11_lo2));
 sg13g2_nand2_1 spare_g11_nand2_0 (.A(spare_g11_lo0),
    .B(spare_g11_lo0));
 sg13g2_nand2_1 spare_g11_nand2_1 (.A(spare_g11_lo0),
    .B(spare_g11_lo0));
 sg13g2_nor2_1 spare_g11_nor2_0 (.A(spare_g11_lo0),
    .B(spare_g11_lo1));
 sg13g2_nor2_1 spare_g11_nor2_1 (.A(spare_g11_lo1),
    .B(spare_g11_lo1));
 sg13g2_o21ai_1 spare_g11_o21ai_0 (.B1(spare_g11_lo2),
    .A1(spare_g11_lo1),
    .A2(spare_g11_lo1));
 sg13g2_sdfrbpq_1 spare_g11_sdfrbpq_0 (.CLK(spare_g11_lo3),
    .RESET_B(spare_g11_lo3),
    .SCD(spare_g11_lo2),
    .D(spare_g11_lo2),
    .SCE(spare_g11_lo3));
 sg13g2_sdfrbpq_1 spare_g11_sdfrbpq_1 (.CLK(spare_g11_lo3),
    .RESET_B(spare_g11_lo3),
    .SCD(spare_g11_lo3),
    .D(spare_g11_lo3),
    .SCE(spare_g11_lo3));
 sg13g2_slgcp_1 spare_g11_slgcp_0 (.GATE(spare_g11_lo4),
    .SCE(spare_g11_lo4),
    .CLK(spare_g11_lo4));
 sg13g2_tiehi spare_g11_tiehi_0 ();
 sg13g2_tielo spare_g11_tielo_0 (.L_LO(spare_g11_lo0));
 sg13g2_tielo spare_g11_tielo_1 (.L_LO(spare_g11_lo1));
 sg13g2_tielo spare_g11_tielo_2 (.L_LO(spare_g11_lo2));
 sg13g2_tielo spare_g11_tielo_3 (.L_LO(spare_g11_lo3));
 sg13g2_tielo spare_g11_tielo_4 (.L_LO(spare_g11_lo4));
 sg13g2_xor2_1 spare_g11_xor2_0 (.B(spare_g11_lo2),
    .A(spare_g11_lo2));
 sg13g2_a21oi_1 spare_g12_a21oi_0 (.A1(spare_g12_lo1),
    .A2(spare_g12_lo1),
    .B1(spare_g12_lo1));
 sg13g2_buf_2 spare_g12_buf_0 (.A(spare_g12_lo0));
 sg13g2_dlygate4sd3_1 spare_g12_dlygate4sd3_0 (.A(spare_g12_lo4));
 sg13g2_inv_1 spare_g12_inv_0 (.A(spare_g12_lo0));
 sg13g2_inv_1 spare_g12_inv_1 (.A(spare_g12_lo0));
 sg13g2_mux2_1 spare_g12_mux2_0 (.A0(spare_g12_lo2),
    .A1(spare_g12_lo2),
    .S(spare_g12_lo2));
 sg13g2_nand2_1 spare_g12_nand2_0 (.A(spare_g12_lo0),
    .B(spare_g12_lo0));
 sg13g2_nand2_1 spare_g12_nand2_1 (.A(spare_g12_lo0),
    .B(spare_g12_lo0));
 sg13g2_nor2_1 spare_g12_nor2_0 (.A(spare_g12_lo0),
    .B(spare_g12_lo1));
 sg13g2_nor2_1 spare_g12_nor2_1 (.A(spare_g12_lo1),
    .B(spare_g12_lo1));
 sg13g2_o21ai_1 spare_g12_o21ai_0 (.B1(spare_g12_lo2),
    .A1(spare_g12_lo1),
    .A2(spare_g12_lo1));
 sg13g2_sdfrbpq_1 spare_g12_sdfrbpq_0 (.CLK(spare_g12_lo3),
    .RESET_B(spare_g12_lo3),
    .SCD(spare_g12_lo2),
    .D(spare_g12_lo2),
    .SCE(spare_g12_lo3));
 sg13g2_sdfrbpq_1 spare_g12_sdfrbpq_1 (.CLK(spare_g12_lo3),
    .RESET_B(spare_g12_lo3),
    .SCD(spare_g12_lo3),
    .D(spare_g12_lo3),
    .SCE(spare_g12_lo3));
 sg13g2_slgcp_1 spare_g12_slgcp_0 (.GATE(spare_g12_lo4),
    .SCE(spare_g12_lo4),
    .CLK(spare_g12_lo4));
 sg13g2_tiehi spare_g12_tiehi_0 ();
 sg13g2_tielo spare_g12_tielo_0 (.L_LO(spare_g12_lo0));
 sg13g2_tielo spare_g12_tielo_1 (.L_LO(spare_g12_lo1));
 sg13g2_tielo spare_g12_tielo_2 (.L_LO(spare_g12_lo2));
 sg13g2_tielo spare_g12_tielo_3 (.L_LO(spare_g12_lo3));
 sg13g2_tielo spare_g12_tielo_4 (.L_LO(spare_g12_lo4));
 sg13g2_xor2_1 spare_g12_xor2_0 (.B(spare_g12_lo2),
    .A(spare_g12_lo2));
 sg13g2_a21oi_1 spare_g13_a21oi_0 (.A1(spare_g13_lo1),
    .A2(spare_g13_lo1),
    .B1(spare_g13_lo1));
 sg13g2_buf_2 spare_g13_buf_0 (.A(spare_g13_lo0));
 sg13g2_dlygate4sd3_1 spare_g13_dlygate4sd3_0 (.A(spare_g13_lo4));
 sg13g2_inv_1 spare_g13_inv_0 (.A(spare_g13_lo0));
 sg13g2_inv_1 spare_g13_inv_1 (.A(spare_g13_lo0));
 sg13g2_mux2_1 spare_g13_mux2_0 (.A0(spare_g13_lo2),
    .A1(spare_g13_lo2),
    .S(spare_g13_lo2));
 sg13g2_nand2_1 spare_g13_nand2_0 (.A(spare_g13_lo0),
    .B(spare_g13_lo0));
 sg13g2_nand2_1 spare_g13_nand2_1 (.A(spare_g13_lo0),
    .B(spare_g13_lo0));
 sg13g2_nor2_1 spare_g13_nor2_0 (.A(spare_g13_lo0),
    .B(spare_g13_lo1));
 sg13g2_nor2_1 spare_g13_nor2_1 (.A(spare_g13_lo1),
    .B(spare_g13_lo1));
 sg13g2_o21ai_1 spare_g13_o21ai_0 (.B1(spare_g13_lo2),
    .A1(spare_g13_lo1),
    .A2(spare_g13_lo1));
 sg13g2_sdfrbpq_1 spare_g13_sdfrbpq_0 (.CLK(spare_g13_lo3),
    .RESET_B(spare_g13_lo3),
    .SCD(spare_g13_lo2),
    .D(spare_g13_lo2),
    .SCE(spare_g13_lo3));
 sg13g2_sdfrbpq_1 spare_g13_sdfrbpq_1 (.CLK(spare_g13_lo3),
    .RESET_B(spare_g13_lo3),
    .SCD(spare_g13_lo3),
    .D(spare_g13_lo3),
    .SCE(spare_g13_lo3));
 sg13g2_slgcp_1 spare_g13_slgcp_0 (.GATE(spare_g13_lo4),
    .SCE(spare_g13_lo4),
    .CLK(spare_g13_lo4));
 sg13g2_tiehi spare_g13_tiehi_0 ();
 sg13g2_tielo spare_g13_tielo_0 (.L_LO(spare_g13_lo0));
 sg13g2_tielo spare_g13_tielo_1 (.L_LO(spare_g13_lo1));
 sg13g2_tielo spare_g13_tielo_2 (.L_LO(spare_g13_lo2));
 sg13g2_tielo spare_g13_tielo_3 (.L_LO(spare_g13_lo3));
 sg13g2_tielo spare_g13_tielo_4 (.L_LO(spare_g13_lo4));
 sg13g2_xor2_1 spare_g13_xor2_0 (.B(spare_g13_lo2),
    .A(spare_g13_lo2));
 sg13g2_a21oi_1 spare_g14_a21oi_0 (.A1(_01218_),
    .A2(_01116_),
    .Y(eco_full_seen_next),
    .B1(eco_full_seen_keep_n));
 sg13g2_buf_2 spare_g14_buf_0 (.A(eco_full_seen),
    .X(eco_full_seen_far));
 sg13g2_dlygate4sd3_1 spare_g14_dlygate4sd3_0 (.A(spare_g14_lo4));
 sg13g2_inv_1 spare_g14_inv_0 (.A(spare_g14_lo0));
 sg13g2_inv_1 spare_g14_inv_1 (.A(spare_g14_lo0));
 sg13g2_mux2_1 spare_g14_mux2_0 (.A0(\u_datapath.u_line_accum.line_done_q ),
    .A1(spare_g14_lo2),
    .S(net6214),
    .X(eco_full_line));
 sg13g2_nand2_1 spare_g14_nand2_0 (.A(spare_g14_lo0),
    .B(spare_g14_lo0));
 sg13g2_nand2_1 spare_g14_nand2_1 (.A(spare_g14_lo0),
    .B(spare_g14_lo0));
 sg13g2_nor2_1 spare_g14_nor2_0 (.A(eco_full_seen),
    .B(eco_full_line),
    .Y(eco_full_seen_keep_n));
 sg13g2_nor2_1 spare_g14_nor2_1 (.A(spare_g14_lo1),
    .B(spare_g14_lo1));
 sg13g2_o21ai_1 spare_g14_o21ai_0 (.B1(spare_g14_lo2),
    .A1(spare_g14_lo1),
    .A2(spare_g14_lo1));
 sg13g2_sdfrbpq_1 spare_g14_sdfrbpq_0 (.Q(eco_full_seen),
    .CLK(clknet_leaf_167_clk),
    .RESET_B(reset_tree_net_0_58),
    .SCD(\u_datapath.ctl_acc_write_q[10] ),
    .D(eco_full_seen_next),
    .SCE(net1081));
 sg13g2_sdfrbpq_1 spare_g14_sdfrbpq_1 (.CLK(spare_g14_lo3),
    .RESET_B(spare_g14_lo3),
    .SCD(spare_g14_lo3),
    .D(spare_g14_lo3),
    .SCE(spare_g14_lo3));
 sg13g2_slgcp_1 spare_g14_slgcp_0 (.GATE(spare_g14_lo4),
    .SCE(spare_g14_lo4),
    .CLK(spare_g14_lo4));
 sg13g2_tiehi spare_g14_tiehi_0 ();
 sg13g2_tielo spare_g14_tielo_0 (.L_LO(spare_g14_lo0));
 sg13g2_tielo spare_g14_tielo_1 (.L_LO(spare_g14_lo1));
 sg13g2_tielo spare_g14_tielo_2 (.L_LO(spare_g14_lo2));
 sg13g2_tielo spare_g14_tielo_3 (.L_LO(spare_g14_lo3));
 sg13g2_tielo spare_g14_tielo_4 (.L_LO(spare_g14_lo4));
 sg13g2_xor2_1 spare_g14_xor2_0 (.B(spare_g14_lo2),
    .A(spare_g14_lo2));
 sg13g2_a21oi_1 spare_g15_a21oi_0 (.A1(spare_g15_lo1),
    .A2(spare_g15_lo1),
    .B1(spare_g15_lo1));
 sg13g2_buf_2 spare_g15_buf_0 (.A(spare_g15_lo0));
 sg13g2_dlygate4sd3_1 spare_g15_dlygate4sd3_0 (.A(spare_g15_lo4));
 sg13g2_inv_1 spare_g15_inv_0 (.A(spare_g15_lo0));
 sg13g2_inv_1 spare_g15_inv_1 (.A(spare_g15_lo0));
 sg13g2_mux2_1 spare_g15_mux2_0 (.A0(spare_g15_lo2),
    .A1(spare_g15_lo2),
    .S(spare_g15_lo2));
 sg13g2_nand2_1 spare_g15_nand2_0 (.A(spare_g15_lo0),
    .B(spare_g15_lo0));
 sg13g2_nand2_1 spare_g15_nand2_1 (.A(spare_g15_lo0),
    .B(spare_g15_lo0));
 sg13g2_nor2_1 spare_g15_nor2_0 (.A(spare_g15_lo0),
    .B(spare_g15_lo1));
 sg13g2_nor2_1 spare_g15_nor2_1 (.A(spare_g15_lo1),
    .B(spare_g15_lo1));
 sg13g2_o21ai_1 spare_g15_o21ai_0 (.B1(spare_g15_lo2),
    .A1(spare_g15_lo1),
    .A2(spare_g15_lo1));
 sg13g2_sdfrbpq_1 spare_g15_sdfrbpq_0 (.CLK(spare_g15_lo3),
    .RESET_B(spare_g15_lo3),
    .SCD(spare_g15_lo2),
    .D(spare_g15_lo2),
    .SCE(spare_g15_lo3));
 sg13g2_sdfrbpq_1 spare_g15_sdfrbpq_1 (.CLK(spare_g15_lo3),
    .RESET_B(spare_g15_lo3),
    .SCD(spare_g15_lo3),
    .D(spare_g15_lo3),
    .SCE(spare_g15_lo3));
 sg13g2_slgcp_1 spare_g15_slgcp_0 (.GATE(spare_g15_lo4),
    .SCE(spare_g15_lo4),
    .CLK(spare_g15_lo4));
 sg13g2_tiehi spare_g15_tiehi_0 ();
 sg13g2_tielo spare_g15_tielo_0 (.L_LO(spare_g15_lo0));
 sg13g2_tielo spare_g15_tielo_1 (.L_LO(spare_g15_lo1));
 sg13g2_tielo spare_g15_tielo_2 (.L_LO(spare_g15_lo2));
 sg13g2_tielo spare_g15_tielo_3 (.L_LO(spare_g15_lo3));
 sg13g2_tielo spare_g15_tielo_4 (.L_LO(spare_g15_lo4));
 sg13g2_xor2_1 spare_g15_xor2_0 (.B(spare_g15_lo2),
    .A(spare_g15_lo2));
 sg13g2_a21oi_1 spare_g16_a21oi_0 (.A1(spare_g16_lo1),
    .A2(spare_g16_lo1),
    .B1(spare_g16_lo1));
 sg13g2_buf_2 spare_g16_buf_0 (.A(spare_g16_lo0));
 sg13g2_dlygate4sd3_1 spare_g16_dlygate4sd3_0 (.A(spare_g16_lo4));
 sg13g2_inv_1 spare_g16_inv_0 (.A(spare_g16_lo0));
 sg13g2_inv_1 spare_g16_inv_1 (.A(spare_g16_lo0));
 sg13g2_mux2_1 spare_g16_mux2_0 (.A0(spare_g16_lo2),
    .A1(_23533_),
    .S(_00038_),
    .X(eco_irq_next));
 sg13g2_nand2_1 spare_g16_nand2_0 (.A(spare_g16_lo0),
    .B(spare_g16_lo0));
 sg13g2_nand2_1 spare_g16_nand2_1 (.A(spare_g16_lo0),
    .B(spare_g16_lo0));
 sg13g2_nor2_1 spare_g16_nor2_0 (.A(spare_g16_lo0),
    .B(spare_g16_lo1));
 sg13g2_nor2_1 spare_g16_nor2_1 (.A(spare_g16_lo1),
    .B(spare_g16_lo1));
 sg13g2_o21ai_1 spare_g16_o21ai_0 (.B1(spare_g16_lo2),
    .A1(spare_g16_lo1),
    .A2(spare_g16_lo1));
 sg13g2_sdfrbpq_1 spare_g16_sdfrbpq_0 (.CLK(spare_g16_lo3),
    .RESET_B(spare_g16_lo3),
    .SCD(spare_g16_lo2),
    .D(spare_g16_lo2),
    .SCE(spare_g16_lo3));
 sg13g2_sdfrbpq_1 spare_g16_sdfrbpq_1 (.CLK(spare_g16_lo3),
    .RESET_B(spare_g16_lo3),
    .SCD(spare_g16_lo3),
    .D(spare_g16_lo3),
    .SCE(spare_g16_lo3));
 sg13g2_slgcp_1 spare_g16_slgcp_0 (.GATE(spare_g16_lo4),
    .SCE(spare_g16_lo4),
    .CLK(spare_g16_lo4));
 sg13g2_tiehi spare_g16_tiehi_0 ();
 sg13g2_tielo spare_g16_tielo_0 (.L_LO(spare_g16_lo0));
 sg13g2_tielo spare_g16_tielo_1 (.L_LO(spare_g16_lo1));
 sg13g2_tielo spare_g16_tielo_2 (.L_LO(spare_g16_lo2));
 sg13g2_tielo spare_g16_tielo_3 (.L_LO(spare_g16_lo3));
 sg13g2_tielo spare_g16_tielo_4 (.L_LO(spare_g16_lo4));
 sg13g2_xor2_1 spare_g16_xor2_0 (.B(spare_g16_lo2),
    .A(spare_g16_lo2));
 sg13g2_a21oi_1 spare_g17_a21oi_0 (.A1(spare_g17_lo1),
    .A2(spare_g17_lo1),
    .B1(spare_g17_lo1));
 sg13g2_buf_2 spare_g17_buf_0 (.A(spare_g17_lo0));
 sg13g2_dlygate4sd3_1 spare_g17_dlygate4sd3_0 (.A(spare_g17_lo4));
 sg13g2_inv_1 spare_g17_inv_0 (.A(spare_g17_lo0));
 sg13g2_inv_1 spare_g17_inv_1 (.A(spare_g17_lo0));
 sg13g2_mux2_1 spare_g17_mux2_0 (.A0(spare_g17_lo2),
    .A1(spare_g17_lo2),
    .S(spare_g17_lo2));
 sg13g2_nand2_1 spare_g17_nand2_0 (.A(spare_g17_lo0),
    .B(spare_g17_lo0));
 sg13g2_nand2_1 spare_g17_nand2_1 (.A(spare_g17_lo0),
    .B(spare_g17_lo0));
 sg13g2_nor2_1 spare_g17_nor2_0 (.A(spare_g17_lo0),
    .B(spare_g17_lo1));
 sg13g2_nor2_1 spare_g17_nor2_1 (.A(spare_g17_lo1),
    .B(spare_g17_lo1));
 sg13g2_o21ai_1 spare_g17_o21ai_0 (.B1(spare_g17_lo2),
    .A1(spare_g17_lo1),
    .A2(spare_g17_lo1));
 sg13g2_sdfrbpq_1 spare_g17_sdfrbpq_0 (.CLK(spare_g17_lo3),
    .RESET_B(spare_g17_lo3),
    .SCD(spare_g17_lo2),
    .D(spare_g17_lo2),
    .SCE(spare_g17_lo3));
 sg13g2_sdfrbpq_1 spare_g17_sdfrbpq_1 (.CLK(spare_g17_lo3),
    .RESET_B(spare_g17_lo3),
    .SCD(spare_g17_lo3),
    .D(spare_g17_lo3),
    .SCE(spare_g17_lo3));
 sg13g2_slgcp_1 spare_g17_slgcp_0 (.GATE(spare_g17_lo4),
    .SCE(spare_g17_lo4),
    .CLK(spare_g17_lo4));
 sg13g2_tiehi spare_g17_tiehi_0 ();
 sg13g2_tielo spare_g17_tielo_0 (.L_LO(spare_g17_lo0));
 sg13g2_tielo spare_g17_tielo_1 (.L_LO(spare_g17_lo1));
 sg13g2_tielo spare_g17_tielo_2 (.L_LO(spare_g17_lo2));
 sg13g2_tielo spare_g17_tielo_3 (.L_LO(spare_g17_lo3));
 sg13g2_tielo spare_g17_tielo_4 (.L_LO(spare_g17_lo4));
 sg13g2_xor2_1 spare_g17_xor2_0 (.B(spare_g17_lo2),
    .A(spare_g17_lo2));
 sg13g2_a21oi_1 spare_g18_a21oi_0 (.A1(spare_g18_lo1),
    .A2(spare_g18_lo1),
    .B1(spare_g18_lo1));
 sg13g2_buf_2 spare_g18_buf_0 (.A(spare_g18_lo0));
 sg13g2_dlygate4sd3_1 spare_g18_dlygate4sd3_0 (.A(spare_g18_lo4));
 sg13g2_inv_1 spare_g18_inv_0 (.A(spare_g18_lo0));
 sg13g2_inv_1 spare_g18_inv_1 (.A(spare_g18_lo0));
 sg13g2_mux2_1 spare_g18_mux2_0 (.A0(spare_g18_lo2),
    .A1(spare_g18_lo2),
    .S(spare_g18_lo2));
 sg13g2_nand2_1 spare_g18_nand2_0 (.A(spare_g18_lo0),
    .B(spare_g18_lo0));
 sg13g2_nand2_1 spare_g18_nand2_1 (.A(spare_g18_lo0),
    .B(spare_g18_lo0));
 sg13g2_nor2_1 spare_g18_nor2_0 (.A(spare_g18_lo0),
    .B(spare_g18_lo1));
 sg13g2_nor2_1 spare_g18_nor2_1 (.A(spare_g18_lo1),
    .B(spare_g18_lo1));
 sg13g2_o21ai_1 spare_g18_o21ai_0 (.B1(spare_g18_lo2),
    .A1(spare_g18_lo1),
    .A2(spare_g18_lo1));
 sg13g2_sdfrbpq_1 spare_g18_sdfrbpq_0 (.CLK(spare_g18_lo3),
    .RESET_B(spare_g18_lo3),
    .SCD(spare_g18_lo2),
    .D(spare_g18_lo2),
    .SCE(spare_g18_lo3));
 sg13g2_sdfrbpq_1 spare_g18_sdfrbpq_1 (.CLK(spare_g18_lo3),
    .RESET_B(spare_g18_lo3),
    .SCD(spare_g18_lo3),
    .D(spare_g18_lo3),
    .SCE(spare_g18_lo3));
 sg13g2_slgcp_1 spare_g18_slgcp_0 (.GATE(spare_g18_lo4),
    .SCE(spare_g18_lo4),
    .CLK(spare_g18_lo4));
 sg13g2_tiehi spare_g18_tiehi_0 ();
 sg13g2_tielo spare_g18_tielo_0 (.L_LO(spare_g18_lo0));
 sg13g2_tielo spare_g18_tielo_1 (.L_LO(spare_g18_lo1));
 sg13g2_tielo spare_g18_tielo_2 (.L_LO(spare_g18_lo2));
 sg13g2_tielo spare_g18_tielo_3 (.L_LO(spare_g18_lo3));
 sg13g2_tielo spare_g18_tielo_4 (.L_LO(spare_g18_lo4));
 sg13g2_xor2_1 spare_g18_xor2_0 (.B(spare_g18_lo2),
    .A(spare_g18_lo2));
 sg13g2_a21oi_1 spare_g19_a21oi_0 (.A1(spare_g19_lo1),
    .A2(spare_g19_lo1),
    .B1(spare_g19_lo1));
 sg13g2_buf_2 spare_g19_buf_0 (.A(spare_g19_lo0));
 sg13g2_dlygate4sd3_1 spare_g19_dlygate4sd3_0 (.A(spare_g19_lo4));
 sg13g2_inv_1 spare_g19_inv_0 (.A(spare_g19_lo0));
 sg13g2_inv_1 spare_g19_inv_1 (.A(spare_g19_lo0));
 sg13g2_mux2_1 spare_g19_mux2_0 (.A0(spare_g19_lo2),
    .A1(spare_g19_lo2),
    .S(spare_g19_lo2));
 sg13g2_nand2_1 spare_g19_nand2_0 (.A(spare_g19_lo0),
    .B(spare_g19_lo0));
 sg13g2_nand2_1 spare_g19_nand2_1 (.A(spare_g19_lo0),
    .B(spare_g19_lo0));
 sg13g2_nor2_1 spare_g19_nor2_0 (.A(spare_g19_lo0),
    .B(spare_g19_lo1));
 sg13g2_nor2_1 spare_g19_nor2_1 (.A(spare_g19_lo1),
    .B(spare_g19_lo1));
 sg13g2_o21ai_1 spare_g19_o21ai_0 (.B1(spare_g19_lo2),
    .A1(spare_g19_lo1),
    .A2(spare_g19_lo1));
 sg13g2_sdfrbpq_1 spare_g19_sdfrbpq_0 (.CLK(spare_g19_lo3),
    .RESET_B(spare_g19_lo3),
    .SCD(spare_g19_lo2),
    .D(spare_g19_lo2),
    .SCE(spare_g19_lo3));
 sg13g2_sdfrbpq_1 spare_g19_sdfrbpq_1 (.CLK(spare_g19_lo3),
    .RESET_B(spare_g19_lo3),
    .SCD(spare_g19_lo3),
    .D(spare_g19_lo3),
    .SCE(spare_g19_lo3));
 sg13g2_slgcp_1 spare_g19_slgcp_0 (.GATE(spare_g19_lo4),
    .SCE(spare_g19_lo4),
    .CLK(spare_g19_lo4));
 sg13g2_tiehi spare_g19_tiehi_0 ();
 sg13g2_tielo spare_g19_tielo_0 (.L_LO(spare_g19_lo0));
 sg13g2_tielo spare_g19_tielo_1 (.L_LO(spare_g19_lo1));
 sg13g2_tielo spare_g19_tielo_2 (.L_LO(spare_g19_lo2));
 sg13g2_tielo spare_g19_tielo_3 (.L_LO(spare_g19_lo3));
 sg13g2_tielo spare_g19_tielo_4 (.L_LO(spare_g19_lo4));
 sg13g2_xor2_1 spare_g19_xor2_0 (.B(spare_g19_lo2),
    .A(spare_g19_lo2));
 sg13g2_a21oi_1 spare_g20_a21oi_0 (.A1(spare_g20_lo1),
    .A2(spare_g20_lo1),
    .B1(spare_g20_lo1));
 sg13g2_buf_2 spare_g20_buf_0 (.A(spare_g20_lo0));
 sg13g2_dlygate4sd3_1 spare_g20_dlygate4sd3_0 (.A(spare_g20_lo4));
 sg13g2_inv_1 spare_g20_inv_0 (.A(spare_g20_lo0));
 sg13g2_inv_1 spare_g20_inv_1 (.A(spare_g20_lo0));
 sg13g2_mux2_1 spare_g20_mux2_0 (.A0(spare_g20_lo2),
    .A1(spare_g20_lo2),
    .S(spare_g20_lo2));
 sg13g2_nand2_1 spare_g20_nand2_0 (.A(spare_g20_lo0),
    .B(spare_g20_lo0));
 sg13g2_nand2_1 spare_g20_nand2_1 (.A(spare_g20_lo0),
    .B(spare_g20_lo0));
 sg13g2_nor2_1 spare_g20_nor2_0 (.A(spare_g20_lo0),
    .B(spare_g20_lo1));
 sg13g2_nor2_1 spare_g20_nor2_1 (.A(spare_g20_lo1),
    .B(spare_g20_lo1));
 sg13g2_o21ai_1 spare_g20_o21ai_0 (.B1(spare_g20_lo2),
    .A1(spare_g20_lo1),
    .A2(spare_g20_lo1));
 sg13g2_sdfrbpq_1 spare_g20_sdfrbpq_0 (.CLK(spare_g20_lo3),
    .RESET_B(spare_g20_lo3),
    .SCD(spare_g20_lo2),
    .D(spare_g20_lo2),
    .SCE(spare_g20_lo3));
 sg13g2_sdfrbpq_1 spare_g20_sdfrbpq_1 (.CLK(spare_g20_lo3),
    .RESET_B(spare_g20_lo3),
    .SCD(spare_g20_lo3),
    .D(spare_g20_lo3),
    .SCE(spare_g20_lo3));
 sg13g2_slgcp_1 spare_g20_slgcp_0 (.GATE(spare_g20_lo4),
    .SCE(spare_g20_lo4),
    .CLK(spare_g20_lo4));
 sg13g2_tiehi spare_g20_tiehi_0 ();
 sg13g2_tielo spare_g20_tielo_0 (.L_LO(spare_g20_lo0));
 sg13g2_tielo spare_g20_tielo_1 (.L_LO(spare_g20_lo1));
 sg13g2_tielo spare_g20_tielo_2 (.L_LO(spare_g20_lo2));
 sg13g2_tielo spare_g20_tielo_3 (.L_LO(spare_g20_lo3));
 sg13g2_tielo spare_g20_tielo_4 (.L_LO(spare_g20_lo4));
 sg13g2_xor2_1 spare_g20_xor2_0 (.B(spare_g20_lo2),
    .A(spare_g20_lo2));
 sg13g2_a21oi_1 spare_g21_a21oi_0 (.A1(spare_g21_lo1),
    .A2(spare_g21_lo1),
    .B1(spare_g21_lo1));
 sg13g2_buf_2 spare_g21_buf_0 (.A(spare_g21_lo0));
 sg13g2_dlygate4sd3_1 spare_g21_dlygate4sd3_0 (.A(spare_g21_lo4));
 sg13g2_inv_1 spare_g21_inv_0 (.A(spare_g21_lo0));
 sg13g2_inv_1 spare_g21_inv_1 (.A(spare_g21_lo0));
 sg13g2_mux2_1 spare_g21_mux2_0 (.A0(spare_g21_lo2),
    .A1(spare_g21_lo2),
    .S(spare_g21_lo2));
 sg13g2_nand2_1 spare_g21_nand2_0 (.A(spare_g21_lo0),
    .B(spare_g21_lo0));
 sg13g2_nand2_1 spare_g21_nand2_1 (.A(spare_g21_lo0),
    .B(spare_g21_lo0));
 sg13g2_nor2_1 spare_g21_nor2_0 (.A(spare_g21_lo0),
    .B(spare_g21_lo1));
 sg13g2_nor2_1 spare_g21_nor2_1 (.A(spare_g21_lo1),
    .B(spare_g21_lo1));
 sg13g2_o21ai_1 spare_g21_o21ai_0 (.B1(spare_g21_lo2),
    .A1(spare_g21_lo1),
    .A2(spare_g21_lo1));
 sg13g2_sdfrbpq_1 spare_g21_sdfrbpq_0 (.CLK(spare_g21_lo3),
    .RESET_B(spare_g21_lo3),
    .SCD(spare_g21_lo2),
    .D(spare_g21_lo2),
    .SCE(spare_g21_lo3));
 sg13g2_sdfrbpq_1 spare_g21_sdfrbpq_1 (.CLK(spare_g21_lo3),
    .RESET_B(spare_g21_lo3),
    .SCD(spare_g21_lo3),
    .D(spare_g21_lo3),
    .SCE(spare_g21_lo3));
 sg13g2_slgcp_1 spare_g21_slgcp_0 (.GATE(spare_g21_lo4),
    .SCE(spare_g21_lo4),
    .CLK(spare_g21_lo4));
 sg13g2_tiehi spare_g21_tiehi_0 ();
 sg13g2_tielo spare_g21_tielo_0 (.L_LO(spare_g21_lo0));
 sg13g2_tielo spare_g21_tielo_1 (.L_LO(spare_g21_lo1));
 sg13g2_tielo spare_g21_tielo_2 (.L_LO(spare_g21_lo2));
 sg13g2_tielo spare_g21_tielo_3 (.L_LO(spare_g21_lo3));
 sg13g2_tielo spare_g21_tielo_4 (.L_LO(spare_g21_lo4));
 sg13g2_xor2_1 spare_g21_xor2_0 (.B(spare_g21_lo2),
    .A(spare_g21_lo2));
 sg13g2_a21oi_1 spare_g22_a21oi_0 (.A1(spare_g22_lo1),
    .A2(spare_g22_lo1),
    .B1(spare_g22_lo1));
 sg13g2_buf_2 spare_g22_buf_0 (.A(spare_g22_lo0));
 sg13g2_dlygate4sd3_1 spare_g22_dlygate4sd3_0 (.A(spare_g22_lo4));
 sg13g2_inv_1 spare_g22_inv_0 (.A(spare_g22_lo0));
 sg13g2_inv_1 spare_g22_inv_1 (.A(spare_g22_lo0));
 sg13g2_mux2_1 spare_g22_mux2_0 (.A0(spare_g22_lo2),
    .A1(spare_g22_lo2),
    .S(spare_g22_lo2));
 sg13g2_nand2_1 spare_g22_nand2_0 (.A(spare_g22_lo0),
    .B(spare_g22_lo0));
 sg13g2_nand2_1 spare_g22_nand2_1 (.A(spare_g22_lo0),
    .B(spare_g22_lo0));
 sg13g2_nor2_1 spare_g22_nor2_0 (.A(spare_g22_lo0),
    .B(spare_g22_lo1));
 sg13g2_nor2_1 spare_g22_nor2_1 (.A(spare_g22_lo1),
    .B(spare_g22_lo1));
 sg13g2_o21ai_1 spare_g22_o21ai_0 (.B1(spare_g22_lo2),
    .A1(spare_g22_lo1),
    .A2(spare_g22_lo1));
 sg13g2_sdfrbpq_1 spare_g22_sdfrbpq_0 (.CLK(spare_g22_lo3),
    .RESET_B(spare_g22_lo3),
    .SCD(spare_g22_lo2),
    .D(spare_g22_lo2),
    .SCE(spare_g22_lo3));
 sg13g2_sdfrbpq_1 spare_g22_sdfrbpq_1 (.CLK(spare_g22_lo3),
    .RESET_B(spare_g22_lo3),
    .SCD(spare_g22_lo3),
    .D(spare_g22_lo3),
    .SCE(spare_g22_lo3));
 sg13g2_slgcp_1 spare_g22_slgcp_0 (.GATE(spare_g22_lo4),
    .SCE(spare_g22_lo4),
    .CLK(spare_g22_lo4));
 sg13g2_tiehi spare_g22_tiehi_0 ();
 sg13g2_tielo spare_g22_tielo_0 (.L_LO(spare_g22_lo0));
 sg13g2_tielo spare_g22_tielo_1 (.L_LO(spare_g22_lo1));
 sg13g2_tielo spare_g22_tielo_2 (.L_LO(spare_g22_lo2));
 sg13g2_tielo spare_g22_tielo_3 (.L_LO(spare_g22_lo3));
 sg13g2_tielo spare_g22_tielo_4 (.L_LO(spare_g22_lo4));
 sg13g2_xor2_1 spare_g22_xor2_0 (.B(spare_g22_lo2),
    .A(spare_g22_lo2));
 sg13g2_a21oi_1 spare_g23_a21oi_0 (.A1(spare_g23_lo1),
    .A2(spare_g23_lo1),
    .B1(spare_g23_lo1));
 sg13g2_buf_2 spare_g23_buf_0 (.A(spare_g23_lo0));
 sg13g2_dlygate4sd3_1 spare_g23_dlygate4sd3_0 (.A(spare_g23_lo4));
 sg13g2_inv_1 spare_g23_inv_0 (.A(spare_g23_lo0));
 sg13g2_inv_1 spare_g23_inv_1 (.A(spare_g23_lo0));
 sg13g2_mux2_1 spare_g23_mux2_0 (.A0(spare_g23_lo2),
    .A1(spare_g23_lo2),
    .S(spare_g23_lo2));
 sg13g2_nand2_1 spare_g23_nand2_0 (.A(spare_g23_lo0),
    .B(spare_g23_lo0));
 sg13g2_nand2_1 spare_g23_nand2_1 (.A(spare_g23_lo0),
    .B(spare_g23_lo0));
 sg13g2_nor2_1 spare_g23_nor2_0 (.A(spare_g23_lo0),
    .B(spare_g23_lo1));
 sg13g2_nor2_1 spare_g23_nor2_1 (.A(spare_g23_lo1),
    .B(spare_g23_lo1));
 sg13g2_o21ai_1 spare_g23_o21ai_0 (.B1(spare_g23_lo2),
    .A1(spare_g23_lo1),
    .A2(spare_g23_lo1));
 sg13g2_sdfrbpq_1 spare_g23_sdfrbpq_0 (.CLK(spare_g23_lo3),
    .RESET_B(spare_g23_lo3),
    .SCD(spare_g23_lo2),
    .D(spare_g23_lo2),
    .SCE(spare_g23_lo3));
 sg13g2_sdfrbpq_1 spare_g23_sdfrbpq_1 (.CLK(spare_g23_lo3),
    .RESET_B(spare_g23_lo3),
    .SCD(spare_g23_lo3),
    .D(spare_g23_lo3),
    .SCE(spare_g23_lo3));
 sg13g2_slgcp_1 spare_g23_slgcp_0 (.GATE(spare_g23_lo4),
    .SCE(spare_g23_lo4),
    .CLK(spare_g23_lo4));
 sg13g2_tiehi spare_g23_tiehi_0 ();
 sg13g2_tielo spare_g23_tielo_0 (.L_LO(spare_g23_lo0));
 sg13g2_tielo spare_g23_tielo_1 (.L_LO(spare_g23_lo1));
 sg13g2_tielo spare_g23_tielo_2 (.L_LO(spare_g23_lo2));
 sg13g2_tielo spare_g23_tielo_3 (.L_LO(spare_g23_lo3));
 sg13g2_tielo spare_g23_tielo_4 (.L_LO(spare_g23_lo4));
 sg13g2_xor2_1 spare_g23_xor2_0 (.B(spare_g23_lo2),
    .A(spare_g23_lo2));
 sg13g2_a21oi_1 spare_g24_a21oi_0 (.A1(spare_g24_lo1),
    .A2(spare_g24_lo1),
    .B1(spare_g24_lo1));
 sg13g2_buf_2 spare_g24_buf_0 (.A(spare_g24_lo0));
 sg13g2_dlygate4sd3_1 spare_g24_dlygate4sd3_0 (.A(spare_g24_lo4));
 sg13g2_inv_1 spare_g24_inv_0 (.A(spare_g24_lo0));
 sg13g2_inv_1 spare_g24_inv_1 (.A(spare_g24_lo0));
 sg13g2_mux2_1 spare_g24_mux2_0 (.A0(spare_g24_lo2),
    .A1(spare_g24_lo2),
    .S(spare_g24_lo2));
 sg13g2_nand2_1 spare_g24_nand2_0 (.A(spare_g24_lo0),
    .B(spare_g24_lo0));
 sg13g2_nand2_1 spare_g24_nand2_1 (.A(spare_g24_lo0),
    .B(spare_g24_lo0));
 sg13g2_nor2_1 spare_g24_nor2_0 (.A(spare_g24_lo0),
    .B(spare_g24_lo1));
 sg13g2_nor2_1 spare_g24_nor2_1 (.A(spare_g24_lo1),
    .B(spare_g24_lo1));
 sg13g2_o21ai_1 spare_g24_o21ai_0 (.B1(spare_g24_lo2),
    .A1(spare_g24_lo1),
    .A2(spare_g24_lo1));
 sg13g2_sdfrbpq_1 spare_g24_sdfrbpq_0 (.CLK(spare_g24_lo3),
    .RESET_B(spare_g24_lo3),
    .SCD(spare_g24_lo2),
    .D(spare_g24_lo2),
    .SCE(spare_g24_lo3));
 sg13g2_sdfrbpq_1 spare_g24_sdfrbpq_1 (.CLK(spare_g24_lo3),
    .RESET_B(spare_g24_lo3),
    .SCD(spare_g24_lo3),
    .D(spare_g24_lo3),
    .SCE(spare_g24_lo3));
 sg13g2_slgcp_1 spare_g24_slgcp_0 (.GATE(spare_g24_lo4),
    .SCE(spare_g24_lo4),
    .CLK(spare_g24_lo4));
 sg13g2_tiehi spare_g24_tiehi_0 ();
 sg13g2_tielo spare_g24_tielo_0 (.L_LO(spare_g24_lo0));
 sg13g2_tielo spare_g24_tielo_1 (.L_LO(spare_g24_lo1));
 sg13g2_tielo spare_g24_tielo_2 (.L_LO(spare_g24_lo2));
 sg13g2_tielo spare_g24_tielo_3 (.L_LO(spare_g24_lo3));
 sg13g2_tielo spare_g24_tielo_4 (.L_LO(spare_g24_lo4));
 sg13g2_xor2_1 spare_g24_xor2_0 (.B(spare_g24_lo2),
    .A(spare_g24_lo2));
 sg13g2_a21oi_1 spare_g25_a21oi_0 (.A1(spare_g25_lo1),
    .A2(spare_g25_lo1),
    .B1(spare_g25_lo1));
 sg13g2_buf_2 spare_g25_buf_0 (.A(spare_g25_lo0));
 sg13g2_dlygate4sd3_1 spare_g25_dlygate4sd3_0 (.A(spare_g25_lo4));
 sg13g2_inv_1 spare_g25_inv_0 (.A(spare_g25_lo0));
 sg13g2_inv_1 spare_g25_inv_1 (.A(spare_g25_lo0));
 sg13g2_mux2_1 spare_g25_mux2_0 (.A0(spare_g25_lo2),
    .A1(spare_g25_lo2),
    .S(spare_g25_lo2));
 sg13g2_nand2_1 spare_g25_nand2_0 (.A(spare_g25_lo0),
    .B(spare_g25_lo0));
 sg13g2_nand2_1 spare_g25_nand2_1 (.A(spare_g25_lo0),
    .B(spare_g25_lo0));
 sg13g2_nor2_1 spare_g25_nor2_0 (.A(spare_g25_lo0),
    .B(spare_g25_lo1));
 sg13g2_nor2_1 spare_g25_nor2_1 (.A(spare_g25_lo1),
    .B(spare_g25_lo1));
 sg13g2_o21ai_1 spare_g25_o21ai_0 (.B1(spare_g25_lo2),
    .A1(spare_g25_lo1),
    .A2(spare_g25_lo1));
 sg13g2_sdfrbpq_1 spare_g25_sdfrbpq_0 (.CLK(spare_g25_lo3),
    .RESET_B(spare_g25_lo3),
    .SCD(spare_g25_lo2),
    .D(spare_g25_lo2),
    .SCE(spare_g25_lo3));
 sg13g2_sdfrbpq_1 spare_g25_sdfrbpq_1 (.CLK(spare_g25_lo3),
    .RESET_B(spare_g25_lo3),
    .SCD(spare_g25_lo3),
    .D(spare_g25_lo3),
    .SCE(spare_g25_lo3));
 sg13g2_slgcp_1 spare_g25_slgcp_0 (.GATE(spare_g25_lo4),
    .SCE(spare_g25_lo4),
    .CLK(spare_g25_lo4));
 sg13g2_tiehi spare_g25_tiehi_0 ();
 sg13g2_tielo spare_g25_tielo_0 (.L_LO(spare_g25_lo0));
 sg13g2_tielo spare_g25_tielo_1 (.L_LO(spare_g25_lo1));
 sg13g2_tielo spare_g25_tielo_2 (.L_LO(spare_g25_lo2));
 sg13g2_tielo spare_g25_tielo_3 (.L_LO(spare_g25_lo3));
 sg13g2_tielo spare_g25_tielo_4 (.L_LO(spare_g25_lo4));
 sg13g2_xor2_1 spare_g25_xor2_0 (.B(spare_g25_lo2),
    .A(spare_g25_lo2));
 sg13g2_a21oi_1 spare_g26_a21oi_0 (.A1(spare_g26_lo1),
    .A2(spare_g26_lo1),
    .B1(spare_g26_lo1));
 sg13g2_buf_2 spare_g26_buf_0 (.A(spare_g26_lo0));
 sg13g2_dlygate4sd3_1 spare_g26_dlygate4sd3_0 (.A(spare_g26_lo4));
 sg13g2_inv_1 spare_g26_inv_0 (.A(spare_g26_lo0));
 sg13g2_inv_1 spare_g26_inv_1 (.A(spare_g26_lo0));
 sg13g2_mux2_1 spare_g26_mux2_0 (.A0(spare_g26_lo2),
    .A1(spare_g26_lo2),
    .S(spare_g26_lo2));
 sg13g2_nand2_1 spare_g26_nand2_0 (.A(spare_g26_lo0),
    .B(spare_g26_lo0));
 sg13g2_nand2_1 spare_g26_nand2_1 (.A(spare_g26_lo0),
    .B(spare_g26_lo0));
 sg13g2_nor2_1 spare_g26_nor2_0 (.A(spare_g26_lo0),
    .B(spare_g26_lo1));
 sg13g2_nor2_1 spare_g26_nor2_1 (.A(spare_g26_lo1),
    .B(spare_g26_lo1));
 sg13g2_o21ai_1 spare_g26_o21ai_0 (.B1(spare_g26_lo2),
    .A1(spare_g26_lo1),
    .A2(spare_g26_lo1));
 sg13g2_sdfrbpq_1 spare_g26_sdfrbpq_0 (.CLK(spare_g26_lo3),
    .RESET_B(spare_g26_lo3),
    .SCD(spare_g26_lo2),
    .D(spare_g26_lo2),
    .SCE(spare_g26_lo3));
 sg13g2_sdfrbpq_1 spare_g26_sdfrbpq_1 (.CLK(spare_g26_lo3),
    .RESET_B(spare_g26_lo3),
    .SCD(spare_g26_lo3),
    .D(spare_g26_lo3),
    .SCE(spare_g26_lo3));
 sg13g2_slgcp_1 spare_g26_slgcp_0 (.GATE(spare_g26_lo4),
    .SCE(spare_g26_lo4),
    .CLK(spare_g26_lo4));
 sg13g2_tiehi spare_g26_tiehi_0 ();
 sg13g2_tielo spare_g26_tielo_0 (.L_LO(spare_g26_lo0));
 sg13g2_tielo spare_g26_tielo_1 (.L_LO(spare_g26_lo1));
 sg13g2_tielo spare_g26_tielo_2 (.L_LO(spare_g26_lo2));
 sg13g2_tielo spare_g26_tielo_3 (.L_LO(spare_g26_lo3));
 sg13g2_tielo spare_g26_tielo_4 (.L_LO(spare_g26_lo4));
 sg13g2_xor2_1 spare_g26_xor2_0 (.B(spare_g26_lo2),
    .A(spare_g26_lo2));
 sg13g2_a21oi_1 spare_g27_a21oi_0 (.A1(spare_g27_lo1),
    .A2(spare_g27_lo1),
    .B1(spare_g27_lo1));
 sg13g2_buf_2 spare_g27_buf_0 (.A(spare_g27_lo0));
 sg13g2_dlygate4sd3_1 spare_g27_dlygate4sd3_0 (.A(spare_g27_lo4));
 sg13g2_inv_1 spare_g27_inv_0 (.A(spare_g27_lo0));
 sg13g2_inv_1 spare_g27_inv_1 (.A(spare_g27_lo0));
 sg13g2_mux2_1 spare_g27_mux2_0 (.A0(spare_g27_lo2),
    .A1(spare_g27_lo2),
    .S(spare_g27_lo2));
 sg13g2_nand2_1 spare_g27_nand2_0 (.A(spare_g27_lo0),
    .B(spare_g27_lo0));
 sg13g2_nand2_1 spare_g27_nand2_1 (.A(spare_g27_lo0),
    .B(spare_g27_lo0));
 sg13g2_nor2_1 spare_g27_nor2_0 (.A(spare_g27_lo0),
    .B(spare_g27_lo1));
 sg13g2_nor2_1 spare_g27_nor2_1 (.A(spare_g27_lo1),
    .B(spare_g27_lo1));
 sg13g2_o21ai_1 spare_g27_o21ai_0 (.B1(spare_g27_lo2),
    .A1(spare_g27_lo1),
    .A2(spare_g27_lo1));
 sg13g2_sdfrbpq_1 spare_g27_sdfrbpq_0 (.CLK(spare_g27_lo3),
    .RESET_B(spare_g27_lo3),
    .SCD(spare_g27_lo2),
    .D(spare_g27_lo2),
    .SCE(spare_g27_lo3));
 sg13g2_sdfrbpq_1 spare_g27_sdfrbpq_1 (.CLK(spare_g27_lo3),
    .RESET_B(spare_g27_lo3),
    .SCD(spare_g27_lo3),
    .D(spare_g27_lo3),
    .SCE(spare_g27_lo3));
 sg13g2_slgcp_1 spare_g27_slgcp_0 (.GATE(spare_g27_lo4),
    .SCE(spare_g27_lo4),
    .CLK(spare_g27_lo4));
 sg13g2_tiehi spare_g27_tiehi_0 ();
 sg13g2_tielo spare_g27_tielo_0 (.L_LO(spare_g27_lo0));
 sg13g2_tielo spare_g27_tielo_1 (.L_LO(spare_g27_lo1));
 sg13g2_tielo spare_g27_tielo_2 (.L_LO(spare_g27_lo2));
 sg13g2_tielo spare_g27_tielo_3 (.L_LO(spare_g27_lo3));
 sg13g2_tielo spare_g27_tielo_4 (.L_LO(spare_g27_lo4));
 sg13g2_xor2_1 spare_g27_xor2_0 (.B(spare_g27_lo2),
    .A(spare_g27_lo2));
 sg13g2_a21oi_1 spare_g28_a21oi_0 (.A1(spare_g28_lo1),
    .A2(spare_g28_lo1),
    .B1(spare_g28_lo1));
 sg13g2_buf_2 spare_g28_buf_0 (.A(spare_g28_lo0));
 sg13g2_dlygate4sd3_1 spare_g28_dlygate4sd3_0 (.A(spare_g28_lo4));
 sg13g2_inv_1 spare_g28_inv_0 (.A(spare_g28_lo0));
 sg13g2_inv_1 spare_g28_inv_1 (.A(spare_g28_lo0));
 sg13g2_mux2_1 spare_g28_mux2_0 (.A0(spare_g28_lo2),
    .A1(spare_g28_lo2),
    .S(spare_g28_lo2));
 sg13g2_nand2_1 spare_g28_nand2_0 (.A(spare_g28_lo0),
    .B(spare_g28_lo0));
 sg13g2_nand2_1 spare_g28_nand2_1 (.A(spare_g28_lo0),
    .B(spare_g28_lo0));
 sg13g2_nor2_1 spare_g28_nor2_0 (.A(spare_g28_lo0),
    .B(spare_g28_lo1));
 sg13g2_nor2_1 spare_g28_nor2_1 (.A(spare_g28_lo1),
    .B(spare_g28_lo1));
 sg13g2_o21ai_1 spare_g28_o21ai_0 (.B1(spare_g28_lo2),
    .A1(spare_g28_lo1),
    .A2(spare_g28_lo1));
 sg13g2_sdfrbpq_1 spare_g28_sdfrbpq_0 (.CLK(spare_g28_lo3),
    .RESET_B(spare_g28_lo3),
    .SCD(spare_g28_lo2),
    .D(spare_g28_lo2),
    .SCE(spare_g28_lo3));
 sg13g2_sdfrbpq_1 spare_g28_sdfrbpq_1 (.CLK(spare_g28_lo3),
    .RESET_B(spare_g28_lo3),
    .SCD(spare_g28_lo3),
    .D(spare_g28_lo3),
    .SCE(spare_g28_lo3));
 sg13g2_slgcp_1 spare_g28_slgcp_0 (.GATE(spare_g28_lo4),
    .SCE(spare_g28_lo4),
    .CLK(spare_g28_lo4));
 sg13g2_tiehi spare_g28_tiehi_0 ();
 sg13g2_tielo spare_g28_tielo_0 (.L_LO(spare_g28_lo0));
 sg13g2_tielo spare_g28_tielo_1 (.L_LO(spare_g28_lo1));
 sg13g2_tielo spare_g28_tielo_2 (.L_LO(spare_g28_lo2));
 sg13g2_tielo spare_g28_tielo_3 (.L_LO(spare_g28_lo3));
 sg13g2_tielo spare_g28_tielo_4 (.L_LO(spare_g28_lo4));
 sg13g2_xor2_1 spare_g28_xor2_0 (.B(spare_g28_lo2),
    .A(spare_g28_lo2));
 sg13g2_a21oi_1 spare_g29_a21oi_0 (.A1(spare_g29_lo1),
    .A2(spare_g29_lo1),
    .B1(spare_g29_lo1));
 sg13g2_buf_2 spare_g29_buf_0 (.A(spare_g29_lo0));
 sg13g2_dlygate4sd3_1 spare_g29_dlygate4sd3_0 (.A(spare_g29_lo4));
 sg13g2_inv_1 spare_g29_inv_0 (.A(spare_g29_lo0));
 sg13g2_inv_1 spare_g29_inv_1 (.A(spare_g29_lo0));
 sg13g2_mux2_1 spare_g29_mux2_0 (.A0(spare_g29_lo2),
    .A1(spare_g29_lo2),
    .S(spare_g29_lo2));
 sg13g2_nand2_1 spare_g29_nand2_0 (.A(spare_g29_lo0),
    .B(spare_g29_lo0));
 sg13g2_nand2_1 spare_g29_nand2_1 (.A(spare_g29_lo0),
    .B(spare_g29_lo0));
 sg13g2_nor2_1 spare_g29_nor2_0 (.A(spare_g29_lo0),
    .B(spare_g29_lo1));
 sg13g2_nor2_1 spare_g29_nor2_1 (.A(spare_g29_lo1),
    .B(spare_g29_lo1));
 sg13g2_o21ai_1 spare_g29_o21ai_0 (.B1(spare_g29_lo2),
    .A1(spare_g29_lo1),
    .A2(spare_g29_lo1));
 sg13g2_sdfrbpq_1 spare_g29_sdfrbpq_0 (.CLK(spare_g29_lo3),
    .RESET_B(spare_g29_lo3),
    .SCD(spare_g29_lo2),
    .D(spare_g29_lo2),
    .SCE(spare_g29_lo3));
 sg13g2_sdfrbpq_1 spare_g29_sdfrbpq_1 (.CLK(spare_g29_lo3),
    .RESET_B(spare_g29_lo3),
    .SCD(spare_g29_lo3),
    .D(spare_g29_lo3),
    .SCE(spare_g29_lo3));
 sg13g2_slgcp_1 spare_g29_slgcp_0 (.GATE(spare_g29_lo4),
    .SCE(spare_g29_lo4),
    .CLK(spare_g29_lo4));
 sg13g2_tiehi spare_g29_tiehi_0 ();
 sg13g2_tielo spare_g29_tielo_0 (.L_LO(spare_g29_lo0));
 sg13g2_tielo spare_g29_tielo_1 (.L_LO(spare_g29_lo1));
 sg13g2_tielo spare_g29_tielo_2 (.L_LO(spare_g29_lo2));
 sg13g2_tielo spare_g29_tielo_3 (.L_LO(spare_g29_lo3));
 sg13g2_tielo spare_g29_tielo_4 (.L_LO(spare_g29_lo4));
 sg13g2_xor2_1 spare_g29_xor2_0 (.B(spare_g29_lo2),
    .A(spare_g29_lo2));
 sg13g2_a21oi_1 spare_g30_a21oi_0 (.A1(spare_g30_lo1),
    .A2(spare_g30_lo1),
    .B1(spare_g30_lo1));
 sg13g2_buf_2 spare_g30_buf_0 (.A(spare_g30_lo0));
 sg13g2_dlygate4sd3_1 spare_g30_dlygate4sd3_0 (.A(spare_g30_lo4));
 sg13g2_inv_1 spare_g30_inv_0 (.A(spare_g30_lo0));
 sg13g2_inv_1 spare_g30_inv_1 (.A(spare_g30_lo0));
 sg13g2_mux2_1 spare_g30_mux2_0 (.A0(spare_g30_lo2),
    .A1(spare_g30_lo2),
    .S(spare_g30_lo2));
 sg13g2_nand2_1 spare_g30_nand2_0 (.A(spare_g30_lo0),
    .B(spare_g30_lo0));
 sg13g2_nand2_1 spare_g30_nand2_1 (.A(spare_g30_lo0),
    .B(spare_g30_lo0));
 sg13g2_nor2_1 spare_g30_nor2_0 (.A(spare_g30_lo0),
    .B(spare_g30_lo1));
 sg13g2_nor2_1 spare_g30_nor2_1 (.A(spare_g30_lo1),
    .B(spare_g30_lo1));
 sg13g2_o21ai_1 spare_g30_o21ai_0 (.B1(spare_g30_lo2),
    .A1(spare_g30_lo1),
    .A2(spare_g30_lo1));
 sg13g2_sdfrbpq_1 spare_g30_sdfrbpq_0 (.CLK(spare_g30_lo3),
    .RESET_B(spare_g30_lo3),
    .SCD(spare_g30_lo2),
    .D(spare_g30_lo2),
    .SCE(spare_g30_lo3));
 sg13g2_sdfrbpq_1 spare_g30_sdfrbpq_1 (.CLK(spare_g30_lo3),
    .RESET_B(spare_g30_lo3),
    .SCD(spare_g30_lo3),
    .D(spare_g30_lo3),
    .SCE(spare_g30_lo3));
 sg13g2_slgcp_1 spare_g30_slgcp_0 (.GATE(spare_g30_lo4),
    .SCE(spare_g30_lo4),
    .CLK(spare_g30_lo4));
 sg13g2_tiehi spare_g30_tiehi_0 ();
 sg13g2_tielo spare_g30_tielo_0 (.L_LO(spare_g30_lo0));
 sg13g2_tielo spare_g30_tielo_1 (.L_LO(spare_g30_lo1));
 sg13g2_tielo spare_g30_tielo_2 (.L_LO(spare_g30_lo2));
 sg13g2_tielo spare_g30_tielo_3 (.L_LO(spare_g30_lo3));
 sg13g2_tielo spare_g30_tielo_4 (.L_LO(spare_g30_lo4));
 sg13g2_xor2_1 spare_g30_xor2_0 (.B(spare_g30_lo2),
    .A(spare_g30_lo2));
 sg13g2_a21oi_1 spare_g31_a21oi_0 (.A1(spare_g31_lo1),
    .A2(spare_g31_lo1),
    .B1(spare_g31_lo1));
 sg13g2_buf_2 spare_g31_buf_0 (.A(spare_g31_lo0));
 sg13g2_dlygate4sd3_1 spare_g31_dlygate4sd3_0 (.A(spare_g31_lo4));
 sg13g2_inv_1 spare_g31_inv_0 (.A(spare_g31_lo0));
 sg13g2_inv_1 spare_g31_inv_1 (.A(spare_g31_lo0));
 sg13g2_mux2_1 spare_g31_mux2_0 (.A0(spare_g31_lo2),
    .A1(spare_g31_lo2),
    .S(spare_g31_lo2));
 sg13g2_nand2_1 spare_g31_nand2_0 (.A(spare_g31_lo0),
    .B(spare_g31_lo0));
 sg13g2_nand2_1 spare_g31_nand2_1 (.A(spare_g31_lo0),
    .B(spare_g31_lo0));
 sg13g2_nor2_1 spare_g31_nor2_0 (.A(spare_g31_lo0),
    .B(spare_g31_lo1));
 sg13g2_nor2_1 spare_g31_nor2_1 (.A(spare_g31_lo1),
    .B(spare_g31_lo1));
 sg13g2_o21ai_1 spare_g31_o21ai_0 (.B1(spare_g31_lo2),
    .A1(spare_g31_lo1),
    .A2(spare_g31_lo1));
 sg13g2_sdfrbpq_1 spare_g31_sdfrbpq_0 (.CLK(spare_g31_lo3),
    .RESET_B(spare_g31_lo3),
    .SCD(spare_g31_lo2),
    .D(spare_g31_lo2),
    .SCE(spare_g31_lo3));
 sg13g2_sdfrbpq_1 spare_g31_sdfrbpq_1 (.CLK(spare_g31_lo3),
    .RESET_B(spare_g31_lo3),
    .SCD(spare_g31_lo3),
    .D(spare_g31_lo3),
    .SCE(spare_g31_lo3));
 sg13g2_slgcp_1 spare_g31_slgcp_0 (.GATE(spare_g31_lo4),
    .SCE(spare_g31_lo4),
    .CLK(spare_g31_lo4));
 sg13g2_tiehi spare_g31_tiehi_0 ();
 sg13g2_tielo spare_g31_tielo_0 (.L_LO(spare_g31_lo0));
 sg13g2_tielo spare_g31_tielo_1 (.L_LO(spare_g31_lo1));
 sg13g2_tielo spare_g31_tielo_2 (.L_LO(spare_g31_lo2));
 sg13g2_tielo spare_g31_tielo_3 (.L_LO(spare_g31_lo3));
 sg13g2_tielo spare_g31_tielo_4 (.L_LO(spare_g31_lo4));
 sg13g2_xor2_1 spare_g31_xor2_0 (.B(spare_g31_lo2),
    .A(spare_g31_lo2));
 sg13g2_o21ai_1 _24550_ (.B1(eco_partial_event_n),
    .Y(_01697_),
    .A1(_01696_),
    .A2(_01114_));
 sg13g2_sdfrbpq_1 \u_ahb_regs.irq_q$_DFF_PN0_  (.Q(net6150),
    .CLK(clknet_leaf_10_hclk),
    .RESET_B(net1556),
    .SCD(_00038_),
    .D(eco_irq_next),
    .SCE(net1529));
 sg13g2_sdfrbpq_1 \u_datapath.ctl_acc_write_q[9]$_DFF_PP0_  (.Q(\u_datapath.ctl_acc_write_q[9] ),
    .CLK(clknet_leaf_167_clk),
    .RESET_B(reset_tree_net_0_58),
    .SCD(eco_full_seen),
    .D(\u_datapath.ctl_acc_write_q[8] ),
    .SCE(net1081));
endmodule
