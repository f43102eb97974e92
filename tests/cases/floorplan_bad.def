VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN peafowl_smbd ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 349488 232740 ) ;
ROW ROW_0 asap7sc7p5t 2160 200070 N DO 5000 BY 1 STEP 54 0 ;
COMPONENTS 6 ;
- u_credit_unit.g_bank\[0\].u_bank.u_macro fakeram_256x128 + FIXED ( 200000 130000 ) FS ;
- u_desc_unit.g_bank\[0\].u_bank.u_macro fakeram_256x128 + FIXED ( 257472 4320 ) N ;
- u_desc_unit.g_bank\[1\].u_bank.u_macro fakeram_256x128 + FIXED ( 265000 4500 ) N ;
- halo_buffer BUFx2_ASAP7_75t_R + PLACED ( 256500 20250 ) N ;
- u_ahb_regs.u_request_sync.stage1 SDFHx1_ASAP7_75t_R + PLACED ( 120000 20250 ) N ;
- u_ahb_regs.u_request_sync.q SDFHx1_ASAP7_75t_R + PLACED ( 121080 20250 ) N ;
END COMPONENTS
PINS 3 ;
- stor_tdata[0] + NET stor_tdata[0] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 0 ) ( 12 500 ) + PLACED ( 100020 0 ) N ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 0 ) ( 12 500 ) + PLACED ( 30012 0 ) N ;
- scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M8 ( -20 0 ) ( 20 500 ) + PLACED ( 31116 0 ) N ;
END PINS
NETS 4 ;
- scan_in[0] ( PIN scan_in[0] ) ( u_ahb_regs.u_request_sync.q SI ) ;
- chain_0 ( u_ahb_regs.u_request_sync.q QN ) ( u_ahb_regs.u_request_sync.stage1 SI ) ;
- scan_out[0] ( PIN scan_out[0] ) ( u_ahb_regs.u_request_sync.stage1 QN ) ;
- stor_tdata[0] ( PIN stor_tdata[0] ) ( halo_buffer A )
  + ROUTED M8 ( 100020 0 ) ( 100020 150000 )
  NEW M7 ( 100020 150000 ) ( 200000 * ) ;
END NETS
END DESIGN
