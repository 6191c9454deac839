VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ipr ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 40000 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 1000 BY 1 STEP 54 0 ;
COMPONENTS 3 ;
    - first_flop DFFHQNx1_ASAP7_75t_L + PLACED ( 3000 2160 ) N ;
    - second_flop DFFHQNx1_ASAP7_75t_L + PLACED ( 50000 2160 ) N ;
    - u_ram fakeram7_128x64 + FIXED ( 20000 10000 ) N ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 30000 12 ) N ;
END PINS
NETS 2 ;
    - clk ( PIN clk ) ( first_flop CLK ) ( second_flop CLK ) ( u_ram clk ) ;
    - data ( first_flop QN ) ( second_flop D ) ;
END NETS
END DESIGN
