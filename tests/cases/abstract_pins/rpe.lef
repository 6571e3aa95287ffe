VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO rpe
  FOREIGN rpe 0 0 ;
  CLASS BLOCK ;
  SIZE 2375.52 BY 1409.94 ;
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT  13.6 0 17.6 1409.94 ;
    END
    PORT
      LAYER TopMetal1 ;
        RECT  89.2 0 93.2 1409.94 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal1 ;
        RECT  51.4 0 55.4 1409.94 ;
    END
    PORT
      LAYER TopMetal1 ;
        RECT  127 0 131 704.97 ;
        RECT  127 704.97 131 1409.94 ;
    END
  END VSS
  PIN cam_a_tdata[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 597.91 0.6 598.11 ;
    END
  END cam_a_tdata[0]
  PIN cam_b_tready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2374.92 716.67 2375.52 716.87 ;
    END
  END cam_b_tready
  PIN clk_core
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1187.42 0 1187.62 0.6 ;
    END
  END clk_core
  PIN host_tready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1186.46 0 1186.66 0.6 ;
    END
  END host_tready
  PIN meas_tvalid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1189.34 0 1189.54 0.6 ;
    END
  END meas_tvalid
  PIN rst_core_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1188.38 0 1188.58 0.6 ;
    END
  END rst_core_n
  OBS
    LAYER Metal1 ;
     RECT  0 0 2375.52 1409.94 ;
    LAYER Metal2 ;
     RECT  0 0 2375.52 1209.94 ;
     RECT  0 1209.94 2175.52 1409.94 ;
    LAYER TopMetal1 ;
     RECT  0 0 2375.52 1409.94 ;
  END
END rpe
END LIBRARY
