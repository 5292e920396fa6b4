VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN skewed_tree ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 60000 ) ;
COMPONENTS 12 ;
    - root BUFx4_ASAP7_75t_R + PLACED ( 2160 2700 ) N ;
    - near_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 3240 2700 ) N ;
    - near_1 DFFHQNx1_ASAP7_75t_R + PLACED ( 4860 2700 ) N ;
    - near_2 DFFHQNx1_ASAP7_75t_R + PLACED ( 6480 2700 ) N ;
    - delay_0 BUFx2_ASAP7_75t_R + PLACED ( 2160 5400 ) N ;
    - delay_1 BUFx2_ASAP7_75t_R + PLACED ( 3240 5400 ) N ;
    - delay_2 BUFx2_ASAP7_75t_R + PLACED ( 4320 5400 ) N ;
    - delay_3 BUFx2_ASAP7_75t_R + PLACED ( 5400 5400 ) N ;
    - delay_4 BUFx2_ASAP7_75t_R + PLACED ( 6480 5400 ) N ;
    - delay_5 BUFx2_ASAP7_75t_R + PLACED ( 7560 5400 ) N ;
    - late DFFHQNx1_ASAP7_75t_R + PLACED ( 9720 5400 ) N ;
    - ram fakeram_256x64 + PLACED ( 20000 1080 ) N ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -36 0 ) ( 36 72 )
      + PLACED ( 0 2700 ) E ;
END PINS
NETS 8 ;
    - clk ( PIN clk ) ( root A ) + USE CLOCK ;
    - clk_root ( near_0 CLK ) ( near_1 CLK ) ( near_2 CLK ) ( root Y ) ( delay_0 A ) ( ram clk ) + USE CLOCK ;
    - clk_delay_0 ( delay_0 Y ) ( delay_1 A ) + USE CLOCK ;
    - clk_delay_1 ( delay_1 Y ) ( delay_2 A ) + USE CLOCK ;
    - clk_delay_2 ( delay_2 Y ) ( delay_3 A ) + USE CLOCK ;
    - clk_delay_3 ( delay_3 Y ) ( delay_4 A ) + USE CLOCK ;
    - clk_delay_4 ( delay_4 Y ) ( delay_5 A ) + USE CLOCK ;
    - clk_delay_5 ( delay_5 Y ) ( late CLK ) + USE CLOCK ;
END NETS
END DESIGN
