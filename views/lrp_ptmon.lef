VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO lrp_ptmon
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN lrp_ptmon 0 0 ;
  SIZE 400.000 BY 400.000 ;
  SYMMETRY X Y ;

  PIN MON_A
    DIRECTION INOUT ;
    USE ANALOG ;
    PORT
      LAYER Metal4 ;
        RECT 148.000 396.000 152.000 400.000 ;
    END
  END MON_A

  PIN MON_B
    DIRECTION INOUT ;
    USE ANALOG ;
    PORT
      LAYER Metal4 ;
        RECT 248.000 396.000 252.000 400.000 ;
    END
  END MON_B

  # Supply bars on the west edge, where the chip's TopMetal2 straps end on them
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT 4.000 20.000 12.000 380.000 ;
    END
  END VDD

  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal1 ;
        RECT 18.000 20.000 26.000 380.000 ;
    END
  END VSS

  OBS
    LAYER Metal1 ;
      RECT 0.000 0.000 400.000 400.000 ;
    LAYER Metal2 ;
      RECT 0.000 0.000 400.000 400.000 ;
    LAYER Metal3 ;
      RECT 0.000 0.000 400.000 400.000 ;
    LAYER Metal4 ;
      RECT 0.000 0.000 400.000 394.000 ;
      RECT 0.000 394.000 146.000 400.000 ;
      RECT 154.000 394.000 246.000 400.000 ;
      RECT 254.000 394.000 400.000 400.000 ;
    LAYER Metal5 ;
      RECT 0.000 0.000 400.000 400.000 ;
    LAYER TopMetal1 ;
      RECT 0.000 0.000 400.000 16.000 ;
      RECT 0.000 384.000 400.000 400.000 ;
      RECT 30.000 16.000 400.000 384.000 ;
    LAYER TopMetal2 ;
      RECT 30.000 0.000 400.000 400.000 ;
  END
END lrp_ptmon

END LIBRARY
