VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO small_block
  FOREIGN small_block 0 0 ;
  CLASS BLOCK ;
  SIZE 40 BY 30 ;
  SYMMETRY X Y ;
  PIN clk
    DIRECTION INPUT ;
    USE CLOCK ;
    ANTENNAPARTIALMETALAREA 0.144000 LAYER Metal2 ;
    ANTENNAPARTIALMETALSIDEAREA 0.655000 LAYER Metal2 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT  19.9 29.28 20.1 30 ;
    END
  END clk
  PIN d_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.144000 LAYER Metal2 ;
    ANTENNAPARTIALMETALSIDEAREA 0.655000 LAYER Metal2 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT  9.9 0 10.1 0.72 ;
    END
  END d_in[0]
  PIN d_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.144000 LAYER Metal2 ;
    ANTENNAPARTIALMETALSIDEAREA 0.655000 LAYER Metal2 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT  11.9 0 12.1 0.72 ;
    END
  END d_in[1]
  PIN q
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.144000 LAYER Metal2 ;
    ANTENNAPARTIALMETALSIDEAREA 0.655000 LAYER Metal2 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT  24.9 29.28 25.1 30 ;
    END
  END q
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal2 ;
        RECT  2 13 38 15 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal2 ;
        RECT  2 5 38 7 ;
        RECT  2 21 38 23 ;
    END
  END VSS
  OBS
    LAYER Metal1 ;
     RECT  0 0 40 30 ;
    LAYER Via1 ;
     RECT  0 0 40 30 ;
    LAYER Metal2 ;
     RECT  0 0 11.69 0.93 ;
     RECT  12.31 0 40 0.93 ;
     RECT  0 0.93 40 29.07 ;
     RECT  0 29.07 19.69 30 ;
     RECT  20.31 29.07 24.69 30 ;
     RECT  25.31 29.07 40 30 ;
    LAYER Via2 ;
     RECT  0 0 40 30 ;
    LAYER Metal3 ;
     RECT  0 0 40 30 ;
    LAYER Via3 ;
     RECT  0 0 40 30 ;
    LAYER Metal4 ;
     RECT  0 0 40 30 ;
    LAYER Via4 ;
     RECT  0 0 40 30 ;
    LAYER Metal5 ;
     RECT  0 0 40 30 ;
    LAYER TopVia1 ;
     RECT  0 0 40 30 ;
    LAYER TopMetal1 ;
     RECT  0 0 40 30 ;
    LAYER TopVia2 ;
     RECT  0 0 40 30 ;
  END
END small_block
END LIBRARY
