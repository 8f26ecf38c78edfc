VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cce_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10800 ) ;
COMPONENTS 12 ;
    - PHY_EDGE_ROW_0_Left_0 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 0 0 ) N ;
    - PHY_EDGE_ROW_0_Right_1 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 19784 0 ) FN ;
    - FILLER_0_0_2 FILLERxp5_ASAP7_75t_R + SOURCE DIST + PLACED ( 216 0 ) N ;
    - u_bank0 fakeram_256x128 + FIXED ( 2000 2160 ) N ;
    - u_command.valid_q SDFHx1_ASAP7_75t_R + PLACED ( 270 0 ) N ;
    - u_command.bank_q SDFHx1_ASAP7_75t_R + PLACED ( 1566 0 ) N ;
    - _101_ INVx1_ASAP7_75t_R + PLACED ( 2862 0 ) N ;
    - _102_ AND2x2_ASAP7_75t_R
      + PLACED ( 3078 0 ) N ;
    - _103_ NAND2x1_ASAP7_75t_L + PLACED ( 3510 0 ) N ;
    - _104_ BUFx2_ASAP7_75t_SL + PLACED ( 3834 0 ) N ;
    - _105_ OR2x2_ASAP7_75t_SL + PLACED ( 4158 0 ) N ;
    - _106_ AO21x1_ASAP7_75t_SL + PLACED ( 4590 0 ) N ;
END COMPONENTS
NETS 0 ;
END NETS
END DESIGN
