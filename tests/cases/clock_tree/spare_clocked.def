VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spare_clocked ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 60000 ) ;
COMPONENTS 8 ;
    - root BUFx4_ASAP7_75t_R + PLACED ( 2160 2700 ) N ;
    - near_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 3240 2700 ) N ;
    - near_1 DFFHQNx1_ASAP7_75t_R + PLACED ( 4860 2700 ) N ;
    - spare_c01_sdff_2 SDFHx1_ASAP7_75t_R + PLACED ( 6480 2700 ) N ;
    - spare_c01_tielo TIELOx1_ASAP7_75t_R + PLACED ( 9720 5400 ) N ;
    - spare_c01_sdff_1 SDFHx1_ASAP7_75t_R + PLACED ( 10260 5400 ) N ;
    - spare_c01_inv_1 INVx2_ASAP7_75t_R + PLACED ( 11880 5400 ) N ;
    - ram fakeram_256x64 + PLACED ( 20000 1080 ) N ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -36 0 ) ( 36 72 )
      + PLACED ( 0 2700 ) E ;
END PINS
NETS 3 ;
    - clk ( PIN clk ) ( root A ) + USE CLOCK ;
    - clk_root ( near_0 CLK ) ( near_1 CLK ) ( spare_c01_sdff_2 CLK ) ( root Y ) ( ram clk ) + USE CLOCK ;
    - spare_c01_tie0 ( spare_c01_tielo L ) ( spare_c01_sdff_1 CLK ) ( spare_c01_sdff_1 D ) ( spare_c01_sdff_1 SE )
      ( spare_c01_sdff_1 SI ) ( spare_c01_inv_1 A ) + USE SIGNAL ;
END NETS
END DESIGN
