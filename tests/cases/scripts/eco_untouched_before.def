VERSION 5.8 ;
DESIGN top ;
NETS 3 ;
    - n1 ( u1 A ) ( u2 Y ) + USE SIGNAL
      + ROUTED M2 ( 100 200 ) ( 100 400 ) ;
    - n2 ( u3 A ) ( u1 Y ) + USE SIGNAL
      + ROUTED M3 ( 300 200 ) ( 500 200 ) ;
    - clk ( PIN clk ) ( u1 CLK ) + USE CLOCK
      + ROUTED M5 ( 10 20 ) ( 10 400 ) ;
END NETS
END DESIGN
