# ------------------------------------------------------------------------------
#  bad_trunk.def : small layout whose clock trunks break the trunk rule
# ------------------------------------------------------------------------------
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN fcrx ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 400000 200000 ) ;
NONDEFAULTRULES 1 ;
    - clock_trunk
      + LAYER Metal1 WIDTH 160
      + LAYER Metal2 WIDTH 200
      + LAYER Metal3 WIDTH 200
      + LAYER Metal4 WIDTH 400 SPACING 420
      + LAYER Metal5 WIDTH 400 SPACING 420
      + LAYER TopMetal1 WIDTH 1640
      + LAYER TopMetal2 WIDTH 2000 ;
END NONDEFAULTRULES
COMPONENTS 8 ;
    - core_root sg13g2_buf_16 + PLACED ( 20160 151200 ) N ;
    - core_branch sg13g2_buf_16 + PLACED ( 200160 151200 ) N ;
    - core_flop sg13g2_sdfrbpq_1 + PLACED ( 300000 151200 ) N ;
    - line_flop sg13g2_sdfrbpq_1 + PLACED ( 100320 100800 ) N ;
    - apb_root sg13g2_buf_16 + PLACED ( 20160 50400 ) N ;
    - apb_branch sg13g2_buf_16 + PLACED ( 200160 50400 ) N ;
    - apb_flop sg13g2_sdfrbpq_1 + PLACED ( 300000 50400 ) N ;
    - spare_flop sg13g2_sdfrbpq_1 + PLACED ( 300000 100800 ) N ;
END COMPONENTS
PINS 3 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -100 -100 ) ( 100 100 )
        + PLACED ( 100 153300 ) N ;
    - line_clk + NET line_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -100 -100 ) ( 100 100 )
        + PLACED ( 100 102900 ) N ;
    - apb_clk + NET apb_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -100 -100 ) ( 100 100 )
        + PLACED ( 100 52500 ) N ;
END PINS
NETS 10 ;
    - core_clk ( PIN core_clk ) ( core_root A ) + USE CLOCK
      + NONDEFAULTRULE clock_trunk
      + ROUTED Metal5 ( 10000 160020 ) ( 19920 * ) ;
    - core_trunk ( core_root X ) ( core_branch A ) + USE CLOCK
      + ROUTED Metal3 ( 30000 154980 ) ( 200000 * ) ;
    - core_leaf ( core_branch X ) ( core_flop CLK ) + USE CLOCK
      + ROUTED Metal2 ( 210000 153300 ) ( 300500 * ) ;
    - line_clk ( PIN line_clk ) ( line_flop CLK ) + USE CLOCK
      + ROUTED Metal2 ( 100 102900 ) ( 100800 * ) ;
    - apb_clk ( PIN apb_clk ) ( apb_root A ) + USE CLOCK
      + ROUTED Metal4 ( 10080 10000 ) ( * 50000 ) ;
    - apb_trunk ( apb_root X ) ( apb_branch A ) + USE CLOCK
      + NONDEFAULTRULE clock_trunk
      + ROUTED Metal5 ( 30000 60060 ) ( 200000 * )
      NEW Metal4 ( 120000 90000 ) ( * 60060 ) Via4_YX
      NEW Metal4 ( 150000 95000 ) ( * 60060 ) Via4_YX ;
    - spare_q ( spare_flop Q ) + USE SIGNAL
      + ROUTED Metal5 ( 60000 60660 ) ( 180000 * ) ;
# The branch at x 120 um runs 0.45 um from spare_d over 5 um and must fail;
# the branch at x 150 um ends 0.45 um beside the end of spare_scd, over a
# 0.5 um run, and must pass
    - spare_d ( spare_flop D ) + USE SIGNAL
      + ROUTED Metal4 ( 120750 75100 ) ( * 79900 ) ;
    - spare_scd ( spare_flop SCD ) + USE SIGNAL
      + ROUTED Metal4 ( 150750 94800 ) ( * 109900 ) ;
    - apb_leaf ( apb_branch X ) ( apb_flop CLK ) + USE CLOCK
      + ROUTED Metal2 ( 210000 52500 ) ( 300500 * ) ;
END NETS
END DESIGN
