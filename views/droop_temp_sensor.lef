VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO droop_temp_sensor
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN droop_temp_sensor 0 0 ;
  SIZE 10.000 BY 8.000 ;
  SYMMETRY X Y ;
  PIN temp_code[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
      RECT 0.000 0.528 0.096 0.552 ;
    END
  END temp_code[0]
  PIN temp_code[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
      RECT 0.000 0.912 0.096 0.936 ;
    END
  END temp_code[1]
  PIN temp_code[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
      RECT 0.000 1.296 0.096 1.320 ;
    END
  END temp_code[2]
  PIN temp_code[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
      RECT 0.000 1.680 0.096 1.704 ;
    END
  END temp_code[3]
  PIN temp_code[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
      RECT 0.000 2.064 0.096 2.088 ;
    END
  END temp_code[4]
  PIN temp_code[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
      RECT 0.000 2.448 0.096 2.472 ;
    END
  END temp_code[5]
  PIN temp_code[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
      RECT 0.000 2.832 0.096 2.856 ;
    END
  END temp_code[6]
  PIN temp_code[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
      RECT 0.000 3.216 0.096 3.240 ;
    END
  END temp_code[7]
  PIN temp_code[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
      RECT 0.000 3.600 0.096 3.624 ;
    END
  END temp_code[8]
  PIN temp_code[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
      RECT 0.000 3.984 0.096 4.008 ;
    END
  END temp_code[9]
  PIN temp_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
      RECT 0.000 4.368 0.096 4.392 ;
    END
  END temp_valid
  PIN alarm
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
      RECT 0.000 4.752 0.096 4.776 ;
    END
  END alarm
  PIN clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M4 ;
      RECT 0.000 5.136 0.096 5.160 ;
    END
  END clk
  PIN threshold[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
      RECT 0.000 5.520 0.096 5.544 ;
    END
  END threshold[0]
  PIN threshold[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
      RECT 0.000 5.904 0.096 5.928 ;
    END
  END threshold[1]
  PIN threshold[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
      RECT 0.000 6.288 0.096 6.312 ;
    END
  END threshold[2]
  PIN threshold[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
      RECT 0.000 6.672 0.096 6.696 ;
    END
  END threshold[3]
  PIN threshold[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
      RECT 0.000 7.056 0.096 7.080 ;
    END
  END threshold[4]
  PIN threshold[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
      RECT 0.000 7.440 0.096 7.464 ;
    END
  END threshold[5]
  PIN VDDS
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M5 ;
      RECT 3.888 0.300 4.104 7.700 ;
      RECT 7.872 0.300 8.088 7.700 ;
    END
  END VDDS
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M5 ;
      RECT 1.872 0.300 2.088 7.700 ;
      RECT 5.904 0.300 6.120 7.700 ;
    END
  END VSS
  OBS
    LAYER M1 ;
      RECT 0.000 0.000 10.000 8.000 ;
    LAYER M2 ;
      RECT 0.000 0.000 10.000 8.000 ;
    LAYER M3 ;
      RECT 0.000 0.000 10.000 8.000 ;
    LAYER M4 ;
      RECT 0.144 0.000 10.000 8.000 ;
    LAYER M5 ;
      RECT 0.000 0.000 10.000 8.000 ;
  END
END droop_temp_sensor

END LIBRARY
