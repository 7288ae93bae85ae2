# tile_monitor abstract: a black box for the process and thermal monitor
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO tile_monitor
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN tile_monitor 0 0 ;
  SIZE 12 BY 12 ;
  SYMMETRY X Y ;
  PIN clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M3 ;
        RECT 2.520 11.7 2.538 12 ;
    END
  END clk
  PIN code[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT 3.240 11.7 3.258 12 ;
    END
  END code[0]
  PIN code[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT 3.960 11.7 3.978 12 ;
    END
  END code[1]
  PIN code[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT 4.680 11.7 4.698 12 ;
    END
  END code[2]
  PIN code[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT 5.400 11.7 5.418 12 ;
    END
  END code[3]
  PIN code[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT 6.120 11.7 6.138 12 ;
    END
  END code[4]
  PIN code[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT 6.840 11.7 6.858 12 ;
    END
  END code[5]
  PIN code[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT 7.560 11.7 7.578 12 ;
    END
  END code[6]
  PIN code[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT 8.280 11.7 8.298 12 ;
    END
  END code[7]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M6 ;
        RECT 0 6.144 12 6.432 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M6 ;
        RECT 0 5.760 12 6.048 ;
    END
  END VSS
  OBS
    LAYER M1 ;
      RECT 0 0 12 11.6 ;
    LAYER M2 ;
      RECT 0 0 12 11.6 ;
    LAYER M3 ;
      RECT 0 0 12 11.6 ;
    LAYER M4 ;
      RECT 0 0 12 11.6 ;
    LAYER M5 ;
      RECT 0 0 12 12 ;
    LAYER M6 ;
      RECT 0 0 12 5.68 ;
      RECT 0 6.512 12 12 ;
  END
END tile_monitor

END LIBRARY
