# Written by tests/checks/make_top_inputs.tcl
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
MACRO lsh_merge
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 38.9 BY 155.0 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 18.000 154.916 18.024 155.000 ;
    END
  END clk
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 18.432 154.916 18.456 155.000 ;
    END
  END scan_in[0]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 18.864 154.916 18.888 155.000 ;
    END
  END scan_out[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 19.296 154.916 19.320 155.000 ;
    END
  END scan_in[1]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 19.728 154.916 19.752 155.000 ;
    END
  END scan_out[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 20.160 154.916 20.184 155.000 ;
    END
  END scan_in[2]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 20.592 154.916 20.616 155.000 ;
    END
  END scan_out[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 21.024 154.916 21.048 155.000 ;
    END
  END scan_in[3]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 21.456 154.916 21.480 155.000 ;
    END
  END scan_out[3]
END lsh_merge
END LIBRARY
