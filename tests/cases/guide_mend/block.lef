# block.lef
# A 10 x 10 um hardened block for the guide mend's test case
# (Makefile: check-guide-mend-case). Like a slice, it obstructs M1 to M5
# whole and M6 but for a band along its north edge, and has one pin on M5
# at that edge.
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
  DATABASE MICRONS 1000 ;
END UNITS
MACRO caseblk
  CLASS BLOCK ;
  FOREIGN caseblk 0 0 ;
  ORIGIN 0 0 ;
  SIZE 10 BY 10 ;
  PIN a
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 3.012 9.76 3.036 10 ;
    END
  END a
  OBS
    LAYER M1 ;
      RECT 0 0 10 10 ;
    LAYER M2 ;
      RECT 0 0 10 10 ;
    LAYER M3 ;
      RECT 0 0 10 10 ;
    LAYER M4 ;
      RECT 0 0 10 10 ;
    LAYER M5 ;
      RECT 0 0 10 10 ;
    LAYER M6 ;
      RECT 0 0 10 7 ;
  END
END caseblk
END LIBRARY
