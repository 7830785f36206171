VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN gds_missing_layout ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 120000 120000 ) ;
COMPONENTS 2 ;
    - u_buffer sg13g2_buf_4 + PLACED ( 10080 11340 ) N ;
    - u_macro RM_IHPSG13_1P_256x16_c2_bm_bist + PLACED ( 20160 22680 ) N ;
END COMPONENTS
END DESIGN
