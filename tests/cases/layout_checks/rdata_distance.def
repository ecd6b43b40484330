# Broken on purpose: rdata_q[1] lies 1.8 mm from its A_DOUT pin, so the read-data check must fail
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tdi_corrector ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3346560 836640 ) ;
ROW ROW_0 CoreSite 30240 30240 N DO 6846 BY 1 STEP 480 0 ;
COMPONENTS 3 ;
    - u_row_mem_f0_p0.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 30240 612360 ) N ;
    - u_row_mem_f0_p0.rdata_q\[0\]$_DFFE_PP_ sg13g2_sdfrbpq_1 + PLACED ( 33120 586260 ) N ;
    - u_row_mem_f0_p0.rdata_q\[1\]$_DFFE_PP_ sg13g2_sdfrbpq_1 + PLACED ( 1500000 300000 ) N ;
END COMPONENTS
END DESIGN
