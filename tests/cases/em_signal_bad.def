# ============================================================================
#  em_signal_bad.def   Routing of the nets of em_signal_bad.tsv
# ============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN em_signal_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
NETS 3 ;
    - clk_heavy ( u_clock X ) ( u_flop CLK ) + USE CLOCK
      + ROUTED Metal1 ( 1000 1000 ) ( 50000 * )
      NEW Metal1 ( 50000 1000 ) Via1_XY
      NEW Metal2 ( 50000 1000 ) ( * 40000 ) ;
    - data_heavy ( u_drive X ) ( u_load A ) + USE SIGNAL
      + ROUTED TopMetal1 ( 20000 5000 ) ( * 90000 )
      NEW Metal5 ( 20000 5000 ) TopVia1EWNS ;
    - data_light ( u_light X ) ( u_sink A ) + USE SIGNAL
      + ROUTED Metal2 ( 70000 1000 ) ( * 30000 )
      NEW Metal1 ( 70000 1000 ) Via1_XY ;
END NETS
END DESIGN
