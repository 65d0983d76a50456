VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO RM_IHPSG13_1P_2048x64_c2_bm_bist
  CLASS BLOCK ;
  FOREIGN RM_IHPSG13_1P_2048x64_c2_bm_bist 0 0 ;
  SIZE 100 BY 100 ;
  PIN A_CLK
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 10 0 10.2 1 ;
    END
  END A_CLK
END RM_IHPSG13_1P_2048x64_c2_bm_bist

END LIBRARY
