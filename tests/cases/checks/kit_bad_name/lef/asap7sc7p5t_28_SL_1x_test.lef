VERSION 5.8 ;
MACRO BUFx2_ASAP7_75t_SL
  CLASS CORE ;
  SIZE 0.216 BY 0.270 ;
END BUFx2_ASAP7_75t_SL
MACRO NAND2xp5_ASAP7_75t_SL
  CLASS CORE ;
  SIZE 0.216 BY 0.270 ;
END NAND2xp5_ASAP7_75t_SL
MACRO NAND2x1_ASAP7_75t_SL
  CLASS CORE ;
  SIZE 0.216 BY 0.270 ;
END NAND2x1_ASAP7_75t_SL
MACRO DFFHQNx1_ASAP7_75t_SL
  CLASS CORE ;
  SIZE 0.216 BY 0.270 ;
END DFFHQNx1_ASAP7_75t_SL
MACRO TAPCELL_ASAP7_75t_SL
  CLASS CORE WELLTAP ;
  SIZE 0.216 BY 0.270 ;
END TAPCELL_ASAP7_75t_SL
END LIBRARY
