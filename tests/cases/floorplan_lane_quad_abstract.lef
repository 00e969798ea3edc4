VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO lane_quad
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 180.36 BY 90.18 ;
  SYMMETRY X Y ;
  PIN phy_rx_valid[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 9.988 0.000 10.012 0.240 ;
    END
  END phy_rx_valid[0]
  PIN phy_rx_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 19.988 0.000 20.012 0.240 ;
    END
  END phy_rx_data[0]
  PIN phy_rx_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 20.488 0.000 20.512 0.240 ;
    END
  END phy_rx_data[1]
  PIN phy_rx_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 20.988 0.000 21.012 0.240 ;
    END
  END phy_rx_data[2]
  PIN phy_tx_valid[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 29.988 0.000 30.012 0.240 ;
    END
  END phy_tx_valid[0]
  OBS
    LAYER M1 ;
      RECT 0.000 0.000 180.360 90.180 ;
    LAYER M2 ;
      RECT 0.000 0.000 180.360 90.180 ;
    LAYER M3 ;
      RECT 0.000 0.000 180.360 90.180 ;
    LAYER M4 ;
      RECT 0.000 0.000 180.360 90.180 ;
    LAYER M5 ;
      RECT 0.000 0.000 180.360 90.180 ;
    LAYER M6 ;
      RECT 0.000 0.000 180.360 90.180 ;
  END
END lane_quad

END LIBRARY
