VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN utilization_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20160 11340 ) ;
ROW ROW_0 CoreSite 2880 1890 N DO 30 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 2880 5670 FS DO 30 BY 1 STEP 480 0 ;
COMPONENTS 4 ;
    - u_flop_0 sg13g2_dfrbpq_1 + PLACED ( 2880 1890 ) N ;
    - u_flop_1 sg13g2_dfrbpq_1 + PLACED ( 9600 1890 ) N ;
    - u_flop_2 sg13g2_dfrbpq_1 + PLACED ( 2880 5670 ) FS ;
    - u_fill_0 sg13g2_fill_8 + PLACED ( 9600 5670 ) FS ;
END COMPONENTS
END DESIGN
