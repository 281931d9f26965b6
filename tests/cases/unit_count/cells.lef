VERSION 5.8 ;
MACRO INVx1_ASAP7_75t_L
  CLASS CORE ;
  SIZE 1 BY 1 ;
END INVx1_ASAP7_75t_L
MACRO AND2x2_ASAP7_75t_L
  CLASS CORE ;
  SIZE 2 BY 1 ;
END AND2x2_ASAP7_75t_L
MACRO AND3x1_ASAP7_75t_L
  CLASS CORE ;
  SIZE 3 BY 1 ;
END AND3x1_ASAP7_75t_L
MACRO OR2x2_ASAP7_75t_L
  CLASS CORE ;
  SIZE 2 BY 1 ;
END OR2x2_ASAP7_75t_L
MACRO TIELOx1_ASAP7_75t_L
  CLASS CORE TIELOW ;
  SIZE 1 BY 1 ;
END TIELOx1_ASAP7_75t_L
MACRO DFFHQNx1_ASAP7_75t_L
  CLASS CORE ;
  SIZE 4 BY 1 ;
END DFFHQNx1_ASAP7_75t_L
MACRO ICGx1_ASAP7_75t_R
  CLASS CORE ;
  SIZE 5 BY 1 ;
END ICGx1_ASAP7_75t_R
END LIBRARY
