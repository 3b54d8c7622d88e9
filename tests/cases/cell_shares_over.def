VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN amadora_rob ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
ROW ROW_0 asap7sc7p5t 1000 1000 N DO 333 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1000 1270 FS DO 333 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1000 1540 N DO 333 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1000 1810 N DO 333 BY 1 STEP 54 0 ;
COMPONENTS 10 ;
    - TAP_TAPCELL_ROW_0_1 TAPCELL_ASAP7_75t_L + PLACED ( 1000 1000 ) N ;
    - u_state\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 2000 1000 ) N ;
    - u_state\[1\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 4000 1000 ) N ;
    - _101_ NAND2x1_ASAP7_75t_SL + PLACED ( 6000 1000 ) N ;
    - _102_ NOR2x1_ASAP7_75t_SL + PLACED ( 7000 1000 ) N ;
    - hold1 BUFx2_ASAP7_75t_L + PLACED ( 2000 1270 ) FS ;
    - hold2 BUFx2_ASAP7_75t_L + PLACED ( 3000 1270 ) FS ;
    - hold_release BUFx2_ASAP7_75t_L + PLACED ( 4000 1270 ) FS ;
    - FILLER_0_1 FILLER_ASAP7_75t_L + PLACED ( 5000 1270 ) FS ;
    - clkbuf_0_core_clock BUFx4_ASAP7_75t_SL + PLACED ( 6000 1270 ) FS ;
END COMPONENTS
END DESIGN
