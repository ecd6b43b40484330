# Broken on purpose: fetch_a_q[0] of lane 0 (column 1) lies in lane 2, so the slice check must fail
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tdi_corrector ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3346560 836640 ) ;
ROW ROW_0 CoreSite 30240 30240 N DO 6846 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 30240 801360 FS DO 6846 BY 1 STEP 480 0 ;
COMPONENTS 3 ;
    - u_datapath.u_row_fetch.g_lane\[0\].fetch_a_q\[0\]$_DFF_PN0_ sg13g2_sdfrbpq_1 + PLACED ( 2000160 400000 ) N ;
    - u_datapath.u_row_fetch.g_lane\[0\].fetch_a_q\[1\]$_DFF_PN0_ sg13g2_sdfrbpq_1 + PLACED ( 145440 400000 ) N ;
    - u_datapath.u_y_blend.g_lane\[0\].blend_q\[1\]$_DFF_PN0_ sg13g2_sdfrbpq_1 + PLACED ( 97440 400000 ) N ;
END COMPONENTS
END DESIGN
