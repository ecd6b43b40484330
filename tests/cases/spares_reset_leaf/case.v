// Spare check case, written by make_case.py: the spares of the case's group
module tdi_corrector;
 sg13g2_tielo spare_g00_tielo_0 (.L_LO(spare_g00_lo0));
 sg13g2_tielo spare_g00_tielo_1 (.L_LO(spare_g00_lo1));
 sg13g2_tielo spare_g00_tielo_2 (.L_LO(spare_g00_lo2));
 sg13g2_tielo spare_g00_tielo_3 (.L_LO(spare_g00_lo3));
 sg13g2_tielo spare_g00_tielo_4 (.L_LO(spare_g00_lo4));
 sg13g2_inv_1 spare_g00_inv_0 (.A(spare_g00_lo0));
 sg13g2_inv_1 spare_g00_inv_1 (.A(spare_g00_lo0));
 sg13g2_buf_2 spare_g00_buf_0 (.A(spare_g00_lo0));
 sg13g2_nand2_1 spare_g00_nand2_0 (.A(spare_g00_lo0), .B(spare_g00_lo0));
 sg13g2_nand2_1 spare_g00_nand2_1 (.A(spare_g00_lo0), .B(spare_g00_lo0));
 sg13g2_nor2_1 spare_g00_nor2_0 (.A(spare_g00_lo0), .B(spare_g00_lo1));
 sg13g2_nor2_1 spare_g00_nor2_1 (.A(spare_g00_lo1), .B(spare_g00_lo1));
 sg13g2_a21oi_1 spare_g00_a21oi_0 (.A1(spare_g00_lo1), .A2(spare_g00_lo1), .B1(spare_g00_lo1));
 sg13g2_o21ai_1 spare_g00_o21ai_0 (.A1(spare_g00_lo1), .A2(spare_g00_lo1), .B1(spare_g00_lo2));
 sg13g2_mux2_1 spare_g00_mux2_0 (.A0(spare_g00_lo2), .A1(spare_g00_lo2), .S(spare_g00_lo2));
 sg13g2_xor2_1 spare_g00_xor2_0 (.A(spare_g00_lo2), .B(spare_g00_lo2));
 sg13g2_sdfrbpq_1 spare_g00_sdfrbpq_0 (.CLK(spare_g00_lo3), .D(spare_g00_lo2), .RESET_B(spare_g00_lo3), .SCD(spare_g00_lo2), .SCE(spare_g00_lo3));
 sg13g2_sdfrbpq_1 spare_g00_sdfrbpq_1 (.CLK(spare_g00_lo3), .D(spare_g00_lo3), .RESET_B(spare_g00_lo3), .SCD(spare_g00_lo3), .SCE(spare_g00_lo3));
 sg13g2_slgcp_1 spare_g00_slgcp_0 (.CLK(spare_g00_lo4), .GATE(spare_g00_lo4), .SCE(spare_g00_lo4));
 sg13g2_dlygate4sd3_1 spare_g00_dlygate4sd3_0 (.A(spare_g00_lo4));
 sg13g2_tiehi spare_g00_tiehi_0 ();
endmodule
