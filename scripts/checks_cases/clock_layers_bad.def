VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN clock_layers_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 40000 ) ;
COMPONENTS 6 ;
    - root BUFx12f_ASAP7_75t_L + PLACED ( 2000 20000 ) N ;
    - leaf_0 BUFx4f_ASAP7_75t_L + PLACED ( 20000 10000 ) N ;
    - leaf_1 BUFx4f_ASAP7_75t_L + PLACED ( 20000 30000 ) N ;
    - flop_0 SDFHx1_ASAP7_75t_R + PLACED ( 30000 10000 ) N ;
    - flop_1 SDFHx1_ASAP7_75t_R + PLACED ( 30000 30000 ) N ;
    - gate NAND2xp5_ASAP7_75t_R + PLACED ( 30000 20000 ) N ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -24 0 ) ( 24 48 )
        + PLACED ( 0 20000 ) N ;
END PINS
NETS 5 ;
    - clk ( PIN clk ) ( root A ) + USE CLOCK
      + ROUTED M4 ( 0 20000 ) ( 2000 * ) ;
    - trunk ( root Y ) ( leaf_0 A ) ( leaf_1 A ) + USE CLOCK
      + ROUTED M3 ( 2000 10000 ) ( * 30000 )
      NEW M2 ( 2000 10000 ) ( 20000 * ) VIA23
      NEW M6 ( 2000 30000 ) ( 20000 * ) ;
    - leaf_net_0 ( leaf_0 Y ) ( flop_0 CLK ) + USE CLOCK
      + ROUTED M2 ( 20000 10000 ) ( 30000 * ) ;
    - leaf_net_1 ( leaf_1 Y ) ( flop_1 CLK ) ( gate A ) + USE CLOCK
      + ROUTED M2 ( 20000 30000 ) ( 30000 * )
      NEW M3 ( 30000 30000 ) ( * 20000 ) ;
    - data ( gate Y ) ( flop_0 D ) + USE SIGNAL ;
END NETS
END DESIGN
