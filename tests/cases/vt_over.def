# Threshold case: three of the four cells are SLVT
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN langen_ffs ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 5 ;
    - u_nand NAND2x1_ASAP7_75t_SL + PLACED ( 1080 1080 ) N ;
    - u_nor NOR2x1_ASAP7_75t_SL + PLACED ( 1080 1350 ) N ;
    - u_buffer BUFx2_ASAP7_75t_SL + PLACED ( 1080 1620 ) N ;
    - u_flop SDFHx1_ASAP7_75t_R + PLACED ( 1080 1890 ) N ;
    - u_tap TAPCELL_ASAP7_75t_R + PLACED ( 1080 2160 ) N ;
END COMPONENTS
END DESIGN
