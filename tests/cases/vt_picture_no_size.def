VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vt_picture_no_size ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 5400 ) ;
COMPONENTS 4 ;
    - FILLER_0_0 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 0 0 ) N ;
    - _0001_ INVx1_ASAP7_75t_R + PLACED ( 1080 270 ) N ;
    - _0002_ NAND2x1_ASAP7_75t_L + PLACED ( 2160 270 ) FS ;
    - _0003_ INVx7_ASAP7_75t_R + PLACED ( 3240 540 ) N ;
END COMPONENTS
END DESIGN
