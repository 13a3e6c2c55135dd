VERSION 5.8 ;
DESIGN splice_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 40000 ) ;
NETS 2 ;
    - held ( u_driver X ) ( u_load A ) + USE SIGNAL
      + ROUTED Metal2 ( 1000 1000 ) ( 1000 9000 ) Via2_VH
      NEW Metal3 ( 1000 9000 ) ( 12000 * ) ;
    - feed ( u_pad p2c ) ( u_register D ) + USE SIGNAL
      + ROUTED Metal3 ( 2000 2000 ) ( 30000 * )
      NEW Metal2 ( 30000 2000 ) ( * 15000 ) ;
END NETS
END DESIGN
