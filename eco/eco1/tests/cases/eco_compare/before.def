VERSION 5.8 ;
DESIGN tiny ;
UNITS DISTANCE MICRONS 1000 ;
NETS 3 ;
    - n1 ( a Y ) ( b A ) + USE SIGNAL
      + ROUTED M2 ( 100 200 ) ( 300 * ) VIA23
      NEW M3 ( 300 200 ) ( * 500 ) ;
    - n2 ( c Y ) ( d A ) + USE SIGNAL
      + ROUTED M4 ( 100 900 ) ( 700 * ) ;
    - spare_low ( tie L ) ( e A ) + USE SIGNAL
      + ROUTED M1 ( 10 10 ) VIA12 NEW M2 ( 10 10 ) ( 50 * ) ;
END NETS
END DESIGN
