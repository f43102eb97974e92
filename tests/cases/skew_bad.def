VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN skew_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 30000 10000 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 400 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 FS DO 400 BY 1 STEP 54 0 ;
COMPONENTS 14 ;
- clock_root BUFx2_ASAP7_75t_R + PLACED ( 4320 2160 ) N ;
- near_in DFFHQNx1_ASAP7_75t_R + PLACED ( 8640 2160 ) N ;
- near_out DFFHQNx1_ASAP7_75t_R + PLACED ( 12960 2160 ) N ;
- far_in DFFHQNx1_ASAP7_75t_R + PLACED ( 17280 2160 ) N ;
- clock_delay_0 BUFx2_ASAP7_75t_R + PLACED ( 4320 2430 ) FS ;
- clock_delay_1 BUFx2_ASAP7_75t_R + PLACED ( 4860 2430 ) FS ;
- clock_delay_2 BUFx2_ASAP7_75t_R + PLACED ( 5400 2430 ) FS ;
- clock_delay_3 BUFx2_ASAP7_75t_R + PLACED ( 5940 2430 ) FS ;
- clock_delay_4 BUFx2_ASAP7_75t_R + PLACED ( 6480 2430 ) FS ;
- clock_delay_5 BUFx2_ASAP7_75t_R + PLACED ( 7020 2430 ) FS ;
- clock_delay_6 BUFx2_ASAP7_75t_R + PLACED ( 7560 2430 ) FS ;
- clock_delay_7 BUFx2_ASAP7_75t_R + PLACED ( 8100 2430 ) FS ;
- clock_delay_8 BUFx2_ASAP7_75t_R + PLACED ( 8640 2430 ) FS ;
- clock_delay_9 BUFx2_ASAP7_75t_R + PLACED ( 9180 2430 ) FS ;
END COMPONENTS
PINS 4 ;
- clock + NET clock + DIRECTION INPUT + USE CLOCK
  + PORT + LAYER M4 ( -12 0 ) ( 12 500 ) + PLACED ( 1000 0 ) N ;
- in_near + NET in_near + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M4 ( -12 0 ) ( 12 500 ) + PLACED ( 2000 0 ) N ;
- in_far + NET in_far + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M4 ( -12 0 ) ( 12 500 ) + PLACED ( 3000 0 ) N ;
- out_near + NET out_near + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M4 ( -12 0 ) ( 12 500 ) + PLACED ( 4000 0 ) N ;
END PINS
NETS 17 ;
- clock ( PIN clock ) ( clock_root A ) + USE CLOCK ;
- clock_near ( clock_root Y ) ( near_in CLK ) ( near_out CLK ) ( clock_delay_0 A ) + USE CLOCK ;
- clock_delay_0 ( clock_delay_0 Y ) ( clock_delay_1 A ) + USE CLOCK ;
- clock_delay_1 ( clock_delay_1 Y ) ( clock_delay_2 A ) + USE CLOCK ;
- clock_delay_2 ( clock_delay_2 Y ) ( clock_delay_3 A ) + USE CLOCK ;
- clock_delay_3 ( clock_delay_3 Y ) ( clock_delay_4 A ) + USE CLOCK ;
- clock_delay_4 ( clock_delay_4 Y ) ( clock_delay_5 A ) + USE CLOCK ;
- clock_delay_5 ( clock_delay_5 Y ) ( clock_delay_6 A ) + USE CLOCK ;
- clock_delay_6 ( clock_delay_6 Y ) ( clock_delay_7 A ) + USE CLOCK ;
- clock_delay_7 ( clock_delay_7 Y ) ( clock_delay_8 A ) + USE CLOCK ;
- clock_delay_8 ( clock_delay_8 Y ) ( clock_delay_9 A ) + USE CLOCK ;
- clock_far ( clock_delay_9 Y ) ( far_in CLK ) + USE CLOCK ;
- in_near ( PIN in_near ) ( near_in D ) ;
- in_far ( PIN in_far ) ( far_in D ) ;
- near_q ( near_in QN ) ( near_out D ) ;
- out_near ( PIN out_near ) ( near_out QN ) ;
- far_q ( far_in QN ) ;
END NETS
END DESIGN
