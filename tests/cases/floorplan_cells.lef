VERSION 5.8 ;
# Outlines of the kit's cells and macros for the floorplan check's test cases, and one large
# stand-in cell that gives the cases their standard-cell area.

SITE asap7sc7p5t
  CLASS CORE ;
  SIZE 0.054 BY 0.270 ;
END asap7sc7p5t

MACRO fakeram_256x128
  CLASS BLOCK ;
  SIZE 16.720 BY 84.000 ;
END fakeram_256x128

MACRO fakeregfile_64x64
  CLASS BLOCK ;
  SIZE 8.360 BY 28.000 ;
END fakeregfile_64x64

MACRO SDFHx1_ASAP7_75t_L
  CLASS CORE ;
  SIZE 1.350 BY 0.270 ;
END SDFHx1_ASAP7_75t_L

MACRO BUFx2_ASAP7_75t_L
  CLASS CORE ;
  SIZE 0.324 BY 0.270 ;
END BUFx2_ASAP7_75t_L

MACRO BLOCKOFCELLS
  CLASS CORE ;
  SIZE 20.000 BY 20.000 ;
END BLOCKOFCELLS
