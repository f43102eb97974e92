VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN gates_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 0 40000 ) ( 30000 40000 ) ( 30000 20000 ) ( 60000 20000 ) ( 60000 0 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 FS DO 200 BY 1 STEP 54 0 ;
COMPONENTS 5 ;
- bank_a fakeregfile_128x64 + FIXED ( 20000 3240 ) N ;
- bank_b fakeregfile_128x64 + FIXED ( 25000 3240 ) N ;
- bank_c fakeregfile_128x64 + FIXED ( 45000 3240 ) N ;
- held DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 2160 ) N ;
- drive BUFx2_ASAP7_75t_R + PLACED ( 2700 2160 ) N ;
END COMPONENTS
PINS 6 ;
- VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
  + PORT + LAYER M2 ( 0 -36 ) ( 1000 36 ) + FIXED ( 2160 2160 ) N ;
- VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
  + PORT + LAYER M2 ( 0 -36 ) ( 1000 36 ) + FIXED ( 2160 2430 ) N ;
- clock + NET clock + DIRECTION INPUT + USE CLOCK
  + PORT + LAYER M4 ( -12 0 ) ( 12 500 ) + PLACED ( 1000 0 ) N ;
- strobe + NET strobe + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M4 ( -12 0 ) ( 12 500 ) + PLACED ( 2000 0 ) N ;
- data + NET data + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M4 ( -12 0 ) ( 12 500 ) + PLACED ( 3000 0 ) N ;
- result + NET result + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M4 ( -12 0 ) ( 12 500 ) + PLACED ( 4000 0 ) N ;
END PINS
SPECIALNETS 2 ;
- VDD ( PIN VDD ) ( held VDD ) + USE POWER
  + ROUTED M2 72 ( 2160 2160 ) ( 12960 2160 )
  NEW M2 72 ( 14000 2160 ) ( 19000 2160 ) ;
- VSS ( PIN VSS ) ( held VSS ) + USE GROUND
  + ROUTED M2 72 ( 2160 2430 ) ( 12960 2430 ) ;
END SPECIALNETS
NETS 4 ;
- clock ( PIN clock ) ;
- strobe ( PIN strobe ) ( held CLK ) ;
- data ( PIN data ) ( held D ) ;
- result ( PIN result ) ( held QN ) ( drive A ) ;
END NETS
END DESIGN
