# ---------------------------------------------------------------------------
# slvt_bad.def   Two of three logic cells SLVT, for the share check
# ---------------------------------------------------------------------------
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN slvt_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 6 ;
    - u_and AND2x2_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
    - u_inv INVx1_ASAP7_75t_SL + PLACED ( 1000 0 ) N ;
    - u_buf BUFx2_ASAP7_75t_R + PLACED ( 2000 0 ) N ;
    - u_tap TAPCELL_ASAP7_75t_R + PLACED ( 3000 0 ) N ;
    - u_fill1 FILLER_ASAP7_75t_R + PLACED ( 4000 0 ) N ;
    - u_fill2 FILLERxp5_ASAP7_75t_R + PLACED ( 5000 0 ) N ;
END COMPONENTS
END DESIGN
