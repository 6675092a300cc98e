# Abstract of the pvt_sensor macro
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO pvt_sensor
  CLASS BLOCK ;
  FOREIGN pvt_sensor 0 0 ;
  ORIGIN 0 0 ;
  SIZE 24.000 BY 18.000 ;
  PIN clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M4 ;
      RECT 2.748 0.000 2.844 0.024 ;
    END
  END clk
  PIN enable
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
      RECT 3.900 0.000 3.996 0.024 ;
    END
  END enable
  PIN select[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
      RECT 5.052 0.000 5.148 0.024 ;
    END
  END select[0]
  PIN select[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
      RECT 6.204 0.000 6.300 0.024 ;
    END
  END select[1]
  PIN valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
      RECT 7.356 0.000 7.452 0.024 ;
    END
  END valid
  PIN code[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
      RECT 8.508 0.000 8.604 0.024 ;
    END
  END code[0]
  PIN code[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
      RECT 9.660 0.000 9.756 0.024 ;
    END
  END code[1]
  PIN code[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
      RECT 10.812 0.000 10.908 0.024 ;
    END
  END code[2]
  PIN code[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
      RECT 11.964 0.000 12.060 0.024 ;
    END
  END code[3]
  PIN code[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
      RECT 13.116 0.000 13.212 0.024 ;
    END
  END code[4]
  PIN code[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
      RECT 14.268 0.000 14.364 0.024 ;
    END
  END code[5]
  PIN code[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
      RECT 15.420 0.000 15.516 0.024 ;
    END
  END code[6]
  PIN code[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
      RECT 16.572 0.000 16.668 0.024 ;
    END
  END code[7]
  PIN code[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
      RECT 17.724 0.000 17.820 0.024 ;
    END
  END code[8]
  PIN code[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
      RECT 18.876 0.000 18.972 0.024 ;
    END
  END code[9]
  PIN code[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
      RECT 20.028 0.000 20.124 0.024 ;
    END
  END code[10]
  PIN code[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
      RECT 21.180 0.000 21.276 0.024 ;
    END
  END code[11]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M5 ;
      RECT 4.704 0.480 4.920 17.520 ;
      RECT 14.304 0.480 14.520 17.520 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M5 ;
      RECT 9.504 0.480 9.720 17.520 ;
      RECT 19.104 0.480 19.320 17.520 ;
    END
  END VSS
  OBS
    LAYER M1 ;
      RECT 0.000 0.000 24.000 18.000 ;
    LAYER M2 ;
      RECT 0.000 0.000 24.000 18.000 ;
    LAYER M3 ;
      RECT 0.000 0.000 24.000 18.000 ;
    LAYER M4 ;
      RECT 0.000 0.072 24.000 18.000 ;
      RECT 0.000 0.000 2.700 0.072 ;
      RECT 2.892 0.000 3.852 0.072 ;
      RECT 4.044 0.000 5.004 0.072 ;
      RECT 5.196 0.000 6.156 0.072 ;
      RECT 6.348 0.000 7.308 0.072 ;
      RECT 7.500 0.000 8.460 0.072 ;
      RECT 8.652 0.000 9.612 0.072 ;
      RECT 9.804 0.000 10.764 0.072 ;
      RECT 10.956 0.000 11.916 0.072 ;
      RECT 12.108 0.000 13.068 0.072 ;
      RECT 13.260 0.000 14.220 0.072 ;
      RECT 14.412 0.000 15.372 0.072 ;
      RECT 15.564 0.000 16.524 0.072 ;
      RECT 16.716 0.000 17.676 0.072 ;
      RECT 17.868 0.000 18.828 0.072 ;
      RECT 19.020 0.000 19.980 0.072 ;
      RECT 20.172 0.000 21.132 0.072 ;
      RECT 21.324 0.000 24.000 0.072 ;
    LAYER M5 ;
      RECT 0.000 0.240 4.608 18.000 ;
      RECT 5.016 0.240 9.408 18.000 ;
      RECT 9.816 0.240 14.208 18.000 ;
      RECT 14.616 0.240 19.008 18.000 ;
      RECT 19.416 0.240 24.000 18.000 ;
  END
END pvt_sensor

END LIBRARY
