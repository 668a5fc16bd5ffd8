# Placement of the small ECO case's start netlist, written for the case; only the places are read.
VERSION 5.8 ;
DESIGN eco_small ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 32 ;
    - r_s DFFHQNx1_ASAP7_75t_R + PLACED ( 1000 0 ) N ;
    - r_l0 DFFHQNx1_ASAP7_75t_R + PLACED ( 1540 0 ) N ;
    - r_l1 DFFHQNx1_ASAP7_75t_R + PLACED ( 2080 0 ) N ;
    - r_l2 DFFHQNx1_ASAP7_75t_R + PLACED ( 2620 0 ) N ;
    - r_l3 DFFHQNx1_ASAP7_75t_R + PLACED ( 3160 0 ) N ;
    - r_p1 DFFHQNx1_ASAP7_75t_R + PLACED ( 3700 0 ) N ;
    - r_p2 DFFHQNx1_ASAP7_75t_R + PLACED ( 4240 0 ) N ;
    - r_q DFFHQNx1_ASAP7_75t_R + PLACED ( 4780 0 ) N ;
    - r_x DFFHQNx1_ASAP7_75t_R + PLACED ( 1000 1080 ) N ;
    - i_l0 INVx1_ASAP7_75t_R + PLACED ( 1540 1080 ) N ;
    - i_l1 INVx1_ASAP7_75t_R + PLACED ( 2080 1080 ) N ;
    - i_l2 INVx1_ASAP7_75t_R + PLACED ( 2620 1080 ) N ;
    - i_l3 INVx1_ASAP7_75t_R + PLACED ( 3160 1080 ) N ;
    - g_nz01 OR2x2_ASAP7_75t_R + PLACED ( 3700 1080 ) N ;
    - g_nz23 OR2x2_ASAP7_75t_R + PLACED ( 4240 1080 ) N ;
    - g_nz OR2x2_ASAP7_75t_R + PLACED ( 4780 1080 ) N ;
    - g_a1 AND3x1_ASAP7_75t_R + PLACED ( 1000 2160 ) N ;
    - g_a2 AND2x2_ASAP7_75t_R + PLACED ( 1540 2160 ) N ;
    - g_n1 NAND2x1_ASAP7_75t_R + PLACED ( 2080 2160 ) N ;
    - r_out DFFHQNx1_ASAP7_75t_R + PLACED ( 2620 2160 ) N ;
    - i_out INVx1_ASAP7_75t_R + PLACED ( 3160 2160 ) N ;
    - g_sd AND2x2_ASAP7_75t_R + PLACED ( 3700 2160 ) N ;
    - r_side DFFHQNx1_ASAP7_75t_R + PLACED ( 4240 2160 ) N ;
    - i_side INVx1_ASAP7_75t_R + PLACED ( 4780 2160 ) N ;
    - spare_case_0_0_tie TIELOx1_ASAP7_75t_R + PLACED ( 1000 3240 ) N ;
    - spare_case_0_0_AND2 AND2x2_ASAP7_75t_R + PLACED ( 1540 3240 ) N ;
    - spare_case_0_0_AO21 AO21x1_ASAP7_75t_R + PLACED ( 2080 3240 ) N ;
    - spare_case_0_0_AO32 AO32x1_ASAP7_75t_R + PLACED ( 2620 3240 ) N ;
    - spare_case_0_0_INV INVx1_ASAP7_75t_R + PLACED ( 3160 3240 ) N ;
    - spare_case_0_0_OA211 OA211x2_ASAP7_75t_R + PLACED ( 3700 3240 ) N ;
    - spare_case_0_0_OA331 OA331x1_ASAP7_75t_R + PLACED ( 4240 3240 ) N ;
    - spare_case_0_0_OR2 OR2x2_ASAP7_75t_R + PLACED ( 4780 3240 ) N ;
END COMPONENTS
END DESIGN
