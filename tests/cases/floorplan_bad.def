VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN peafowl_smbd ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 349488 232740 ) ;
ROW ROW_0 asap7sc7p5t 2160 200070 N DO 5000 BY 1 STEP 54 0 ;
COMPONENTS 21 ;
- u_credit_unit.g_bank\[0\].u_bank.u_macro fakeram_256x128 + FIXED ( 200000 130000 ) FS ;
- u_desc_unit.g_bank\[0\].u_bank.u_macro fakeram_256x128 + FIXED ( 257472 4320 ) N ;
- u_desc_unit.g_bank\[1\].u_bank.u_macro fakeram_256x128 + FIXED ( 265000 4500 ) N ;
- halo_buffer BUFx2_ASAP7_75t_R + PLACED ( 256500 20250 ) N ;
- u_ahb_regs.u_request_sync.stage1 SDFHx1_ASAP7_75t_R + PLACED ( 120000 20250 ) N ;
- u_ahb_regs.u_request_sync.q SDFHx1_ASAP7_75t_R + PLACED ( 121080 20250 ) N ;
- spare_g000_inv_0 INVx2_ASAP7_75t_R + FIXED ( 50000 20250 ) N ;
- spare_g000_inv_1 INVx2_ASAP7_75t_R + PLACED ( 50216 20250 ) N ;
- spare_g000_buf_0 BUFx2_ASAP7_75t_R + FIXED ( 50432 20250 ) N ;
- spare_g000_nand2_0 NAND2x1_ASAP7_75t_R + FIXED ( 50702 20250 ) N ;
- spare_g000_nand2_1 NAND2x1_ASAP7_75t_R + FIXED ( 51026 20250 ) N ;
- spare_g000_nor2_0 NOR2x1_ASAP7_75t_R + FIXED ( 51350 20250 ) N ;
- spare_g000_nor2_1 NOR2x1_ASAP7_75t_R + FIXED ( 51674 20250 ) N ;
- spare_g000_aoi21_0 AOI21x1_ASAP7_75t_R + FIXED ( 51998 20250 ) N ;
- spare_g000_oai21_0 OAI21x1_ASAP7_75t_R + FIXED ( 52430 20250 ) N ;
- spare_g000_ao22_0 AO22x1_ASAP7_75t_R + FIXED ( 52862 20250 ) N ;
- spare_g000_dff_0 DFFHQNx1_ASAP7_75t_R + FIXED ( 53348 20250 ) N ;
- spare_g000_dff_1 SDFHx1_ASAP7_75t_R + FIXED ( 54428 20250 ) N ;
- spare_g000_tiehi_0 TIEHIx1_ASAP7_75t_R + FIXED ( 55778 20250 ) N ;
- spare_g000_tielo_0 TIELOx1_ASAP7_75t_R + FIXED ( 55940 20250 ) N ;
- spare_g001_nand3_0 NAND3x1_ASAP7_75t_R + FIXED ( 60000 20250 ) N ;
END COMPONENTS
PINS 5 ;
- stor_tdata[0] + NET stor_tdata[0] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 0 ) ( 12 500 ) + PLACED ( 100020 0 ) N ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 0 ) ( 12 500 ) + PLACED ( 30012 0 ) N ;
- scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M8 ( -20 0 ) ( 20 500 ) + PLACED ( 31116 0 ) N ;
- core_clk + NET core_clk + DIRECTION INPUT + USE CLOCK ;
- hclk + NET hclk + DIRECTION INPUT + USE CLOCK ;
END PINS
NETS 9 ;
- scan_in[0] ( PIN scan_in[0] ) ( u_ahb_regs.u_request_sync.q SI ) ;
- chain_0 ( u_ahb_regs.u_request_sync.q QN ) ( spare_g000_dff_1 SI ) ;
- scan_out[0] ( PIN scan_out[0] ) ( u_ahb_regs.u_request_sync.stage1 QN ) ;
- stor_tdata[0] ( PIN stor_tdata[0] ) ( halo_buffer A )
  + ROUTED M8 ( 100020 0 ) ( 100020 150000 )
  NEW M7 ( 100020 150000 ) ( 200000 * ) ;
- spare_g000_low_0 ( spare_g000_tielo_0 L )
  ( spare_g000_inv_0 A ) ( spare_g000_inv_1 A ) ( spare_g000_buf_0 A ) ( spare_g000_nand2_0 A ) ( spare_g000_nand2_0 B ) ( spare_g000_nand2_1 A ) ( spare_g000_nor2_0 A ) ( spare_g000_nor2_0 B ) ( spare_g000_nor2_1 A ) ( spare_g000_nor2_1 B ) ( spare_g000_aoi21_0 A1 ) ( spare_g000_aoi21_0 A2 )
  ( spare_g000_aoi21_0 B ) ( spare_g000_oai21_0 A1 ) ( spare_g000_oai21_0 A2 ) ( spare_g000_oai21_0 B ) ( spare_g000_ao22_0 A1 ) ( spare_g000_ao22_0 A2 ) ( spare_g000_ao22_0 B1 ) ( spare_g000_ao22_0 B2 ) ( spare_g000_dff_0 D ) ( spare_g000_dff_1 D ) ( spare_g000_dff_1 SE ) ;
- spare_used ( spare_g000_inv_0 Y ) ( u_ahb_regs.u_request_sync.q D ) ;
- chain_1 ( spare_g000_dff_1 QN ) ( u_ahb_regs.u_request_sync.stage1 SI ) ;
- core_clk ( PIN core_clk ) ( spare_g000_dff_1 CLK ) ;
- hclk ( PIN hclk ) ( spare_g000_dff_0 CLK ) ;
END NETS
END DESIGN
