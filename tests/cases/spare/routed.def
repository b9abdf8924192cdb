VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tiny ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 3 ;
    - spare_00_tielo0 TIELOx1_ASAP7_75t_L + PLACED ( 1000 1080 ) N ;
    - spare_00_inv0 INVx4_ASAP7_75t_L + PLACED ( 1162 1080 ) N ;
    - u_keep INVx4_ASAP7_75t_L + PLACED ( 3000 1080 ) N ;
END COMPONENTS
PINS 3 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER ;
    - a + NET a + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 5000 ) N ;
    - y + NET y + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 10000 5000 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER ;
END SPECIALNETS
NETS 3 ;
    - a ( PIN a ) ( u_keep A ) + USE SIGNAL
      ;
    - spare_00_lo ( spare_00_inv0 A ) ( spare_00_tielo0 L ) + USE SIGNAL
      + ROUTED M2 ( 1050 1215 ) ( 1250 * ) VIA12
      NEW M3 ( 1250 1215 ) ( * 1300 ) ;
    - y ( PIN y ) ( u_keep Y ) + USE SIGNAL
      + ROUTED M4 ( 3200 5000 ) ( 10000 * ) ;
END NETS
END DESIGN
