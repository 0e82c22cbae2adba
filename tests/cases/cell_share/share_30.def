VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN share_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 5400 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 120 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 FS DO 120 BY 1 STEP 54 0 ;
COMPONENTS 12 ;
    - inverter_0 INVx1_ASAP7_75t_SL + PLACED ( 2160 2160 ) N ;
    - inverter_1 INVx1_ASAP7_75t_SL + PLACED ( 2322 2160 ) N ;
    - inverter_2 INVx1_ASAP7_75t_SL + PLACED ( 2484 2160 ) N ;
    - inverter_3 INVx1_ASAP7_75t_R + PLACED ( 2646 2160 ) N ;
    - inverter_4 INVx1_ASAP7_75t_R + PLACED ( 2808 2160 ) N ;
    - inverter_5 INVx1_ASAP7_75t_R + PLACED ( 2970 2160 ) N ;
    - inverter_6 INVx1_ASAP7_75t_R + PLACED ( 3132 2160 ) N ;
    - inverter_7 INVx1_ASAP7_75t_R + PLACED ( 3294 2160 ) N ;
    - inverter_8 INVx1_ASAP7_75t_R + PLACED ( 3456 2160 ) N ;
    - inverter_9 INVx1_ASAP7_75t_R + PLACED ( 3618 2160 ) N ;
    - tap_0 TAPCELL_ASAP7_75t_R + PLACED ( 2160 2430 ) FS ;
    - fill_0 FILLER_ASAP7_75t_R + PLACED ( 2322 2430 ) FS ;
END COMPONENTS
END DESIGN
