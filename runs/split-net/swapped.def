# written by scripts/net_def.py from build/dseq/final.def: net u_core.u_tile\[3\].u_lane_1.u_term._0355_, wiring paths 3 and 4 exchanged
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dseq ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2518080 1806840 ) ;
COMPONENTS 5 ;
    - rebuffer49363 sg13g2_inv_1 + SOURCE TIMING + PLACED ( 1775520 495180 ) N ;
    - u_core.u_tile\[3\].u_lane_1.u_term._3373_ sg13g2_nand2b_1 + PLACED ( 1774560 502740 ) N ;
    - u_core.u_tile\[3\].u_lane_1.u_term._3377_ sg13g2_inv_1 + PLACED ( 1775520 498960 ) S ;
    - u_core.u_tile\[3\].u_lane_1.u_term._3406_ sg13g2_nor2_1 + PLACED ( 1773600 498960 ) FS ;
    - u_core.u_tile\[3\].u_lane_1.u_term._3407_ sg13g2_or2_1 + PLACED ( 1776960 498960 ) FS ;
END COMPONENTS
NETS 1 ;
    - u_core.u_tile\[3\].u_lane_1.u_term._0355_ ( u_core.u_tile\[3\].u_lane_1.u_term._3407_ B ) ( u_core.u_tile\[3\].u_lane_1.u_term._3406_ B ) ( u_core.u_tile\[3\].u_lane_1.u_term._3377_ A ) ( u_core.u_tile\[3\].u_lane_1.u_term._3373_ Y ) ( rebuffer49363 A ) + USE SIGNAL
      + ROUTED Metal2 ( 1777440 500470 ) RECT ( 100 -125 190 -80 )
      NEW Metal2 ( 1777440 500220 ) ( * 500490 )
      NEW Metal2 ( 1776960 500220 ) ( * 501060 )
      NEW Metal2 ( 1776480 496860 ) ( * 501060 )
      NEW Metal2 ( 1776480 501060 ) ( * 503580 )
      NEW Metal2 ( 1776480 501060 ) ( 1776960 * )
      NEW Metal2 ( 1775040 501060 ) ( 1776480 * )
      NEW Metal2 ( 1777440 500490 ) ( 1777730 * )
      NEW Metal2 ( 1776960 500220 ) ( 1777440 * )
      NEW Metal2 ( 1776000 496860 ) ( 1776480 * )
      NEW Metal1 ( 1776480 503580 ) Via1_XY
      NEW Metal1 ( 1776480 501060 ) Via1_XY
      NEW Metal1 ( 1775040 501060 ) Via1_YY
      NEW Metal1 ( 1777730 500490 ) Via1_XY
      NEW Metal1 ( 1776000 496860 ) Via1_XY ;
END NETS
END DESIGN
