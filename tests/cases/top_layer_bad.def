VERSION 5.8 ;
DESIGN top_layer_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
PINS 1 ;
    - data_out + NET data_out + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 50000 50000 ) N ;
END PINS
NETS 2 ;
    - data_in ( u_buffer A ) ( u_flop Q ) + USE SIGNAL
      + ROUTED Metal2 ( 1000 1000 ) ( 1000 9000 )
      NEW Metal3 ( 1000 9000 ) ( 8000 9000 ) ;
    - data_out ( PIN data_out ) ( u_buffer X ) + USE SIGNAL
      + ROUTED Metal4 ( 2000 2000 ) ( 2000 6000 )
      NEW TopMetal2 ( 2000 6000 ) ( 40000 6000 ) ;
END NETS
END DESIGN
