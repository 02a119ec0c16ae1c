# Written by tests/checks/make_top_inputs.tcl
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
MACRO lsh_tile
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 91.0 BY 155.0 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 85.000 154.916 85.024 155.000 ;
    END
  END clk
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 85.432 154.916 85.456 155.000 ;
    END
  END scan_in[0]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 85.864 154.916 85.888 155.000 ;
    END
  END scan_out[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 86.296 154.916 86.320 155.000 ;
    END
  END scan_in[1]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 86.728 154.916 86.752 155.000 ;
    END
  END scan_out[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 87.160 154.916 87.184 155.000 ;
    END
  END scan_in[2]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 87.592 154.916 87.616 155.000 ;
    END
  END scan_out[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 88.024 154.916 88.048 155.000 ;
    END
  END scan_in[3]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 88.456 154.916 88.480 155.000 ;
    END
  END scan_out[3]
END lsh_tile
END LIBRARY
