VERSION 5.8 ;
DESIGN splice_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 40000 ) ;
NETS 3 ;
    - held ( u_driver X ) ( u_load A ) + USE SIGNAL ;
    - feed ( u_pad p2c ) ( hold_delay A ) + USE SIGNAL
      + ROUTED Metal3 ( 2000 2000 ) ( 28000 * )
      NEW Metal2 ( 28000 2000 ) ( * 14000 ) ;
    - delayed ( hold_delay X ) ( u_register D ) + USE SIGNAL
      + ROUTED Metal2 ( 29000 14000 ) ( * 15000 ) ;
END NETS
END DESIGN
