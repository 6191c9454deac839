VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ipr ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 195000 122000 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 3000 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 FS DO 185 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 2160 119570 N DO 3000 BY 1 STEP 54 0 ;
TRACKS X 16 DO 1015 STEP 64 LAYER M7 ;
COMPONENTS 3 ;
    - u_ram fakeram7_128x64 + FIXED ( 50000 2160 ) S ;
    - u_gate NAND2x1_ASAP7_75t_R + PLACED ( 3000 2160 ) N ;
    - u_flop DFFHQNx1_ASAP7_75t_L + PLACED ( 4000 2160 ) N ;
END COMPONENTS
PINS 4 ;
    - coef_valid + NET coef_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 194988 61000 ) N ;
    - recon_valid + NET recon_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 194988 60000 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 97500 12 ) N ;
    - reg_req + NET reg_req + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 55000 12 ) N ;
END PINS
END DESIGN
