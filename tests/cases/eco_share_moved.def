VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN eco_share_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;

COMPONENTS 22 ;
    - u_credit_unit.c3_entry\[0\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_R + PLACED ( 2160 2430 ) N ;
    - u_credit_unit.c3_entry\[1\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_R + PLACED ( 3240 2430 ) N ;
    - u_credit_unit.c3_entry\[2\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_R + PLACED ( 4320 2430 ) N ;
    - u_credit_unit.c3_entry\[3\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_R + PLACED ( 5400 2430 ) N ;
    - u_credit_unit.c3_entry\[4\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_R + PLACED ( 6480 2430 ) N ;
    - u_credit_unit.c3_entry\[5\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_R + PLACED ( 7560 2430 ) N ;
    - u_credit_unit.c3_entry\[6\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_R + PLACED ( 8640 2430 ) N ;
    - u_credit_unit.c3_entry\[7\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_R + PLACED ( 9720 2430 ) N ;
    - _058760_ AND2x2_ASAP7_75t_R + PLACED ( 10800 2430 ) N ;
    - _058761_ AO32x1_ASAP7_75t_R + PLACED ( 12420 2430 ) N ;
    - _058762_ INVx1_ASAP7_75t_R + PLACED ( 2160 4590 ) N ;
    - _058763_ OA332x1_ASAP7_75t_R + PLACED ( 3240 4590 ) N ;
    - _058764_ NOR2x1_ASAP7_75t_R + PLACED ( 4320 4590 ) N ;
    - _058765_ AO21x1_ASAP7_75t_R + PLACED ( 5400 4590 ) N ;
    - _058766_ NAND2x1_ASAP7_75t_R + PLACED ( 6480 4590 ) N ;
    - _058767_ OR2x2_ASAP7_75t_R + PLACED ( 7560 4590 ) N ;
    - spare_nand2_0 NAND2x1_ASAP7_75t_R + PLACED ( 8640 4590 ) N ;
    - spare_nand2_1 NAND2x1_ASAP7_75t_R + PLACED ( 9720 4590 ) N ;
    - spare_inv_0 INVx2_ASAP7_75t_R + PLACED ( 10800 4590 ) N ;
    - spare_inv_1 INVx2_ASAP7_75t_R + PLACED ( 11880 4590 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + FIXED ( 2160 8910 ) N ;
    - FILLER_0 FILLER_ASAP7_75t_R + PLACED ( 3240 8910 ) N ;
END COMPONENTS

END DESIGN
