VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN caqueta_dsp ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 13000 ) ;
COMPONENTS 12 ;
    - tap_0 TAPCELL_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - tap_1 TAPCELL_ASAP7_75t_L + PLACED ( 0 270 ) FS ;
    - u_bank0.u_ram fakeram_256x64 + FIXED ( 1000 1000 ) N ;
    - cell_0 INVx1_ASAP7_75t_SL + PLACED ( 540 0 ) N ;
    - cell_1 NAND2x1_ASAP7_75t_SL + PLACED ( 648 0 ) N ;
    - cell_2 AO21x1_ASAP7_75t_SL + PLACED ( 756 0 ) N ;
    - cell_3 BUFx2_ASAP7_75t_SL + PLACED ( 918 0 ) N ;
    - cell_4 INVx1_ASAP7_75t_R + PLACED ( 540 270 ) FS ;
    - cell_5 NAND2x1_ASAP7_75t_R + PLACED ( 648 270 ) FS ;
    - cell_6 SDFHx1_ASAP7_75t_R + PLACED ( 756 270 ) FS ;
    - cell_7 OR2x2_ASAP7_75t_L + PLACED ( 1566 270 ) FS ;
    - cell_8 AND2x2_ASAP7_75t_L + PLACED ( 1728 270 ) FS ;
END COMPONENTS
END DESIGN
