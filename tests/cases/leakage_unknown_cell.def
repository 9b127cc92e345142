VERSION 5.8 ;
DESIGN leakage_unknown_cell ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 2 ;
- u_known INVx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
- u_unknown INVx99_ASAP7_75t_L + PLACED ( 1000 0 ) N ;
END COMPONENTS
END DESIGN
