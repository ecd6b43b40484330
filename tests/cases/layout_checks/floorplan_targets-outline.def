# Broken on purpose: a 4:1 die off the fixed outline, with one macro and no scan chains
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tdi_corrector ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3360000 840000 ) ;
ROW ROW_0 CoreSite 30240 30240 N DO 6937 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 30240 960120 FS DO 6937 BY 1 STEP 480 0 ;
COMPONENTS 2 ;
    - u_acc_mem_b0.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 878400 30240 ) N ;
    - u_frame_writer.pix_valid_q sg13g2_sdfrbpq_1 + PLACED ( 900000 225000 ) N ;
END COMPONENTS
END DESIGN
