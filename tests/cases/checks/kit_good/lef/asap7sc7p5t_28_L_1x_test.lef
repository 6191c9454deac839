VERSION 5.8 ;
MACRO BUFx2_ASAP7_75t_L
  CLASS CORE ;
  SIZE 0.216 BY 0.270 ;
END BUFx2_ASAP7_75t_L
MACRO NAND2xp5_ASAP7_75t_L
  CLASS CORE ;
  SIZE 0.216 BY 0.270 ;
END NAND2xp5_ASAP7_75t_L
MACRO NAND2x1_ASAP7_75t_L
  CLASS CORE ;
  SIZE 0.216 BY 0.270 ;
END NAND2x1_ASAP7_75t_L
MACRO DFFHQNx1_ASAP7_75t_L
  CLASS CORE ;
  SIZE 0.216 BY 0.270 ;
END DFFHQNx1_ASAP7_75t_L
MACRO TAPCELL_ASAP7_75t_L
  CLASS CORE WELLTAP ;
  SIZE 0.216 BY 0.270 ;
END TAPCELL_ASAP7_75t_L
END LIBRARY
