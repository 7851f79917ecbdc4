# ==============================================================================
# broken.def
# Placed layout that misses every floorplan target
# ==============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN kilsyth_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2343840 2343840 ) ;
VIAS 1 ;
    - via2_3_broken + VIARULE via2Array + CUTSIZE 190 190 + LAYERS Metal2 Via2 Metal3 + CUTSPACING 220 220 + ENCLOSURE 5 50 50 5 + ROWCOL 1 2 ;
END VIAS
ROW ROW_0 CoreSite 550320 600000 N DO 2000 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 550320 1800000 N DO 2000 BY 1 STEP 480 0 ;
COMPONENTS 11 ;
    - u_core.u_engine.g_lane\[0\].u_lane.u_bank.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + PLACED ( 1211040 347760 ) S ;
    - u_core.u_hit_list.u_ram.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + PLACED ( 478160 1845980 ) N ;
    - u_core.stray_q$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 400000 400000 ) N ;
    - u_core.last_q$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 900000 900000 ) N ;
    - spare_00_00_inv_1 sg13g2_inv_1 + FIXED ( 600000 600000 ) N ;
    - spare_00_00_inv_1_tie sg13g2_tielo + FIXED ( 601440 600000 ) N ;
    - spare_00_01_sdfrbpq_1 sg13g2_sdfrbpq_1 + PLACED ( 1205000 400000 ) N ;
    - spare_00_01_sdfrbpq_1_tie sg13g2_tielo + FIXED ( 1221800 400000 ) N ;
    - spare_01_00_nand2_1 sg13g2_nand2_1 + FIXED ( 700000 600000 ) N ;
    - u_pad_cmd_data_0 sg13g2_IOPadIn + FIXED ( 1106000 140000 ) N ;
    - u_pad_res_data_0 sg13g2_IOPadOut16mA + FIXED ( 2023840 1106000 ) W ;
END COMPONENTS
SPECIALNETS 4 ;
    - spare_00_00_inv_1_low ( spare_00_00_inv_1_tie L_LO ) ( spare_00_00_inv_1 A ) + USE SIGNAL ;
    - spare_00_01_sdfrbpq_1_low ( spare_00_01_sdfrbpq_1_tie L_LO ) ( spare_00_01_sdfrbpq_1 D )
      ( spare_00_01_sdfrbpq_1 SCD ) ( spare_00_01_sdfrbpq_1 SCE ) ( spare_00_01_sdfrbpq_1 RESET_B ) + USE SIGNAL ;
    - spare_reused ( spare_00_00_inv_1 Y ) ( u_core.stray_q$_DFF_PP0_ D ) + USE SIGNAL ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED Metal3 2000 + SHAPE STRIPE ( 350000 450000 ) ( 1900000 450000 )
      NEW Metal2 0 + SHAPE STRIPE ( 420000 450000 ) via2_3_broken
      NEW TopMetal1 2200 + SHAPE STRIPE ( 400000 340200 ) ( 400000 2003400 ) ;
END SPECIALNETS
NETS 4 ;
    - spare_00_00_inv_1_low ( spare_00_00_inv_1_tie L_LO ) ( spare_00_00_inv_1 A ) + USE SIGNAL ;
    - spare_00_01_sdfrbpq_1_low ( spare_00_01_sdfrbpq_1_tie L_LO ) ( spare_00_01_sdfrbpq_1 D )
      ( spare_00_01_sdfrbpq_1 SCD ) ( spare_00_01_sdfrbpq_1 SCE ) ( spare_00_01_sdfrbpq_1 RESET_B ) + USE SIGNAL ;
    - spare_reused ( spare_00_00_inv_1 Y ) ( u_core.stray_q$_DFF_PP0_ D ) + USE SIGNAL ;
    - scan_out_0 ( u_core.last_q$_DFF_PP0_ Q ) ( u_pad_res_data_0 c2p )
      + ROUTED TopMetal1 ( 900000 900000 ) ( 2023840 * ) ;
END NETS
END DESIGN
