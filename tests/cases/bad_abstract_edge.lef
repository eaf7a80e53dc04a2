# ------------------------------------------------------------------------------
#  bad_abstract_edge.lef : abstract with host_irq on the north edge
# ------------------------------------------------------------------------------
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO fcrx
  CLASS BLOCK ;
  FOREIGN fcrx 0 0 ;
  SIZE 2479.44 BY 1652.96 ;
  PIN apb_psel
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  400.00 0.00 400.20 0.72 ;
    END
  END apb_psel
  PIN core_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2419.90 1652.24 2420.30 1652.96 ;
    END
  END core_clk
  PIN core_rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2410.00 1652.24 2410.20 1652.96 ;
    END
  END core_rst_n
  PIN host_irq
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1500.00 1652.24 1500.20 1652.96 ;
    END
  END host_irq
  PIN host_rd_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2478.72 900.00 2479.44 900.20 ;
    END
  END host_rd_valid
  PIN line_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  0.00 779.90 0.72 780.30 ;
    END
  END line_clk
  PIN line_rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0.00 785.00 0.72 785.20 ;
    END
  END line_rst_n
  PIN pcs_a_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0.00 1000.00 0.72 1000.20 ;
    END
  END pcs_a_data[0]
  PIN pcs_b_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0.00 500.00 0.72 500.20 ;
    END
  END pcs_b_data[0]
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  800.00 0.00 800.20 0.72 ;
    END
  END scan_en
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT  50.48 9.78 52.68 1643.18 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal1 ;
        RECT  12.80 9.37 15.00 1643.59 ;
    END
  END VSS
  OBS
    LAYER Metal1 ;
     RECT  0 0 2479.44 1652.96 ;
    LAYER Metal2 ;
     RECT  0 2 2477.44 1650.96 ;
    LAYER Metal3 ;
     RECT  2 0 2477.44 1652.96 ;
    LAYER Metal4 ;
     RECT  0 2 2479.44 1650.96 ;
    LAYER Metal5 ;
     RECT  2 0 2479.44 1652.96 ;
  END
END fcrx

END LIBRARY
