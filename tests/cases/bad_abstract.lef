# ==============================================================================
# bad_abstract.lef : abstract with a misplaced pin and open layers
# ==============================================================================

VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO myrtle_vfi
  FOREIGN myrtle_vfi 0 0 ;
  CLASS BLOCK ;
  SIZE 2770.56 BY 1847.04 ;
  PIN me_prev_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  759.26 1846.32 759.46 1847.04 ;
    END
  END me_prev_valid
  PIN me_prev_ready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 920.06 0.72 920.26 ;
    END
  END me_prev_ready
  PIN out_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal1 ;
        RECT  2769.84 915.02 2770.56 915.22 ;
    END
  END out_valid
  PIN apb_sel
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  750.62 1846.32 750.82 1847.04 ;
    END
  END apb_sel
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT  264.056 7.34 270.056 1841.08 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal1 ;
        RECT  284.056 7.34 290.056 1841.08 ;
    END
  END VSS
  OBS
    LAYER Metal1 ;
     RECT  0 0 2770.56 1847.04 ;
    LAYER Metal2 ;
     RECT  0 0 2770.56 1847.04 ;
    LAYER Metal3 ;
     RECT  0 0 2770.56 1847.04 ;
    LAYER Metal5 ;
     RECT  0 0 2770.56 1847.04 ;
    LAYER TopMetal1 ;
     RECT  0 0 2770.56 1847.04 ;
    LAYER TopMetal2 ;
     RECT  0 0 2770.56 1847.04 ;
  END
END myrtle_vfi

END LIBRARY
