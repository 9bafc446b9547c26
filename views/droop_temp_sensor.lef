VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO droop_temp_sensor
  CLASS BLOCK ;
  FOREIGN droop_temp_sensor 0 0 ;
  ORIGIN 0 0 ;
  SIZE 14.000 BY 10.000 ;
  SYMMETRY X Y ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 3.308 0.240 3.332 ;
    END
  END clk
  PIN enable
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 3.788 0.240 3.812 ;
    END
  END enable
  PIN trim[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 4.268 0.240 4.292 ;
    END
  END trim[0]
  PIN trim[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 4.748 0.240 4.772 ;
    END
  END trim[1]
  PIN trim[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 5.228 0.240 5.252 ;
    END
  END trim[2]
  PIN trim[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 5.708 0.240 5.732 ;
    END
  END trim[3]
  PIN trim[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 6.188 0.240 6.212 ;
    END
  END trim[4]
  PIN trim[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 6.668 0.240 6.692 ;
    END
  END trim[5]
  PIN alarm
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 13.760 0.668 14.000 0.692 ;
    END
  END alarm
  PIN droop[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 13.760 1.148 14.000 1.172 ;
    END
  END droop[0]
  PIN droop[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 13.760 1.628 14.000 1.652 ;
    END
  END droop[1]
  PIN droop[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 13.760 2.108 14.000 2.132 ;
    END
  END droop[2]
  PIN droop[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 13.760 2.588 14.000 2.612 ;
    END
  END droop[3]
  PIN droop[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 13.760 3.068 14.000 3.092 ;
    END
  END droop[4]
  PIN droop[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 13.760 3.548 14.000 3.572 ;
    END
  END droop[5]
  PIN droop[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 13.760 4.028 14.000 4.052 ;
    END
  END droop[6]
  PIN droop[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 13.760 4.508 14.000 4.532 ;
    END
  END droop[7]
  PIN temperature[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 13.760 4.988 14.000 5.012 ;
    END
  END temperature[0]
  PIN temperature[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 13.760 5.468 14.000 5.492 ;
    END
  END temperature[1]
  PIN temperature[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 13.760 5.948 14.000 5.972 ;
    END
  END temperature[2]
  PIN temperature[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 13.760 6.428 14.000 6.452 ;
    END
  END temperature[3]
  PIN temperature[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 13.760 6.908 14.000 6.932 ;
    END
  END temperature[4]
  PIN temperature[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 13.760 7.388 14.000 7.412 ;
    END
  END temperature[5]
  PIN temperature[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 13.760 7.868 14.000 7.892 ;
    END
  END temperature[6]
  PIN temperature[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 13.760 8.348 14.000 8.372 ;
    END
  END temperature[7]
  PIN temperature[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 13.760 8.828 14.000 8.852 ;
    END
  END temperature[8]
  PIN temperature[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 13.760 9.308 14.000 9.332 ;
    END
  END temperature[9]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M5 ;
        RECT 5.376 0.048 5.592 9.952 ;
        RECT 11.376 0.048 11.592 9.952 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M5 ;
        RECT 2.400 0.048 2.616 9.952 ;
        RECT 8.400 0.048 8.616 9.952 ;
    END
  END VSS
  OBS
    LAYER M1 ;
      RECT 0.000 0.000 14.000 10.000 ;
    LAYER M2 ;
      RECT 0.000 0.000 14.000 10.000 ;
    LAYER M3 ;
      RECT 0.000 0.000 14.000 10.000 ;
    LAYER M4 ;
      RECT 0.000 0.000 14.000 10.000 ;
    LAYER M5 ;
      RECT 0.000 0.000 14.000 10.000 ;
  END
END droop_temp_sensor

END LIBRARY
