VERSION 5.8 ;
MACRO attn_tile
  CLASS BLOCK ;
  SIZE 10.0 BY 10.0 ;
  PIN clk
    DIRECTION INPUT ;
  END clk
  PIN key_valid
    DIRECTION INPUT ;
  END key_valid
  PIN result_valid
    DIRECTION OUTPUT ;
  END result_valid
END attn_tile
END LIBRARY
