VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tiny ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 3 ;
    - spare_00_nor0 NOR2x1_ASAP7_75t_L + PLACED ( 1000 1080 ) N ;
    - u_keep INVx4_ASAP7_75t_L + PLACED ( 3000 1080 ) N ;
    - u_other INVx4_ASAP7_75t_L + PLACED ( 5000 1080 ) N ;
END COMPONENTS
PINS 3 ;
    - a + NET a + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 5000 ) N ;
    - y + NET y + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 10000 5000 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER ;
END SPECIALNETS
NETS 3 ;
    - a ( PIN a ) ( spare_00_nor0 A ) ( u_keep A ) + USE SIGNAL
      + ROUTED M2 ( 1050 1215 ) ( 3050 * ) VIA23
      NEW M3 ( 3050 1215 ) ( * 5000 ) ;
    - keybits_k0 ( spare_00_nor0 Y ) ( u_other A ) + USE SIGNAL
      + ROUTED M2 ( 1150 1215 ) ( 5050 * ) ;
    - y ( PIN y ) ( u_keep Y ) + USE SIGNAL
      + ROUTED M4 ( 3200 5000 ) ( 10000 * ) ;
END NETS
END DESIGN
