# keep-out case: every layer obstructed over the whole block, the corner too
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO opuwo_pfe
  FOREIGN opuwo_pfe 0 0 ;
  CLASS BLOCK ;
  SIZE 236.736 BY 183.6 ;
  PIN cfg_ack
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  187.536 0 187.56 0.084 ;
    END
  END cfg_ack
  PIN cfg_req
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  186.48 0 186.504 0.084 ;
    END
  END cfg_req
  PIN core_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  183.504 0 183.528 0.084 ;
    END
  END core_clk
  PIN core_rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  187.456 0 187.488 0.069 ;
    END
  END core_rst_n
  PIN desc_data[62]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 174.576 0.084 174.6 ;
    END
  END desc_data[62]
  PIN desc_data[63]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 174.528 0.069 174.56 ;
    END
  END desc_data[63]
  PIN desc_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 76.272 0.084 76.296 ;
    END
  END desc_valid
  PIN hit_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  236.652 99.216 236.736 99.24 ;
    END
  END hit_valid
  PIN mgmt_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  183.6 0 183.624 0.084 ;
    END
  END mgmt_clk
  PIN pf_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  236.667 88.128 236.736 88.16 ;
    END
  END pf_valid
  PIN scan_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  183.744 0 183.776 0.069 ;
    END
  END scan_clk
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  177.936 0 177.96 0.084 ;
    END
  END scan_en
  PIN test_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  183.616 0 183.648 0.069 ;
    END
  END test_mode
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  224.76 2.151 226.36 181.449 ;
        RECT  213.96 2.151 215.56 181.449 ;
      LAYER M8 ;
        RECT  8.76 170.76 234.232 172.36 ;
        RECT  8.76 159.96 234.232 161.56 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT  230.16 2.151 231.76 181.449 ;
        RECT  219.36 2.151 220.96 181.449 ;
      LAYER M8 ;
        RECT  3.36 176.16 231.76 177.76 ;
        RECT  3.36 165.36 231.76 166.96 ;
    END
  END VSS
  OBS
    LAYER LVTN ;
     RECT  0 0 236.736 183.6 ;
    LAYER LVTP ;
     RECT  0 0 236.736 183.6 ;
    LAYER SLVTN ;
     RECT  0 0 236.736 183.6 ;
    LAYER SLVTP ;
     RECT  0 0 236.736 183.6 ;
    LAYER M1 ;
     RECT  0 0 236.736 183.6 ;
    LAYER M2 ;
     RECT  0 0 236.736 183.6 ;
    LAYER M3 ;
     RECT  0 0 236.736 183.6 ;
    LAYER M4 ;
     RECT  0 0 236.736 183.6 ;
    LAYER M5 ;
     RECT  0 0 236.736 183.6 ;
    LAYER M6 ;
     RECT  0 0 236.736 183.6 ;
    LAYER M7 ;
     RECT  0 0 236.736 183.6 ;
  END
END opuwo_pfe
END LIBRARY
