# Hold cell case: two of the four cells are hold buffers, a fifth of the area
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN langen_ffs ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 4 ;
    - hold1 BUFx2_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - hold2 BUFx2_ASAP7_75t_R + PLACED ( 1080 1350 ) N ;
    - u_nand NAND2x1_ASAP7_75t_R + PLACED ( 1080 1620 ) N ;
    - u_flop SDFHx1_ASAP7_75t_R + PLACED ( 1080 1890 ) N ;
END COMPONENTS
END DESIGN
