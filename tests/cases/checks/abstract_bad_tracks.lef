VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO small
    CLASS BLOCK ;
    FOREIGN small 0 0 ;
    ORIGIN 0 0 ;
    SIZE 2.000 BY 1.000 ;
    SYMMETRY X ;
    PIN a
        DIRECTION INPUT ;
        USE SIGNAL ;
        PORT
            LAYER M4 ;
                RECT 0.000 0.488 0.384 0.512 ;
        END
    END a
    PIN clk
        DIRECTION INPUT ;
        USE CLOCK ;
        PORT
            LAYER M5 ;
                RECT 0.988 0.000 1.012 0.384 ;
        END
    END clk
    PIN y
        DIRECTION OUTPUT ;
        USE SIGNAL ;
        PORT
            LAYER M4 ;
                RECT 1.616 0.488 2.000 0.512 ;
        END
    END y
    PIN VDD
        DIRECTION INOUT ;
        USE POWER ;
        PORT
            LAYER M9 ;
                RECT 0.200 0.100 1.800 0.300 ;
        END
    END VDD
    OBS
        LAYER M1 ;
            RECT 0.000 0.000 2.000 1.000 ;
        LAYER M2 ;
            RECT 0.000 0.000 2.000 1.000 ;
        LAYER M3 ;
            RECT 0.000 0.000 2.000 1.000 ;
        LAYER M4 ;
            RECT 0.500 0.000 1.500 1.000 ;
        LAYER M5 ;
            RECT 0.500 0.000 1.500 1.000 ;
        LAYER M6 ;
            RECT 0.000 0.000 2.000 1.000 ;
        LAYER M7 ;
            RECT 0.000 0.000 2.000 1.000 ;
        LAYER M8 ;
            RECT 0.000 0.000 2.000 1.000 ;
    END
END small

END LIBRARY
