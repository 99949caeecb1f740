# Bad lane abstract for the pin order check
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

# ref_valid stands inside the outline, clk_en sits on the south-west corner
# and dbg_probe belongs to no port group.
MACRO dmc_lane
  FOREIGN dmc_lane 0 0 ;
  CLASS BLOCK ;
  SIZE 1708.32 BY 895.86 ;
  PIN core_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1688.06 0 1688.26 0.8 ;
    END
  END core_clk
  PIN clk_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  0 0 0.8 0.2 ;
    END
  END clk_en
  PIN ref_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1500.02 40.0 1500.22 40.8 ;
    END
  END ref_valid
  PIN dbg_probe
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  900.02 895.06 900.22 895.86 ;
    END
  END dbg_probe
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT  1193.9 7.34 1196.1 888.93 ;
    END
  END VDD
END dmc_lane

END LIBRARY
