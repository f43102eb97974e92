VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN peafowl_smbd ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 0 230040 ) ( 172746 230040 ) ( 172746 115020 ) ( 345492 115020 ) ( 345492 0 ) ;
PINS 8 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M9 ( -800 -55934 ) ( 800 55935 )
        + FIXED ( 14660 58085 ) N ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -250 ) ( 12 250 )
        + FIXED ( 170004 250 ) N ;
    - stor_tdata[0] + NET stor_tdata[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -250 -12 ) ( 250 12 )
        + FIXED ( 250 200016 ) N ;
    - xport_idle + NET xport_idle + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -250 ) ( 12 250 )
        + FIXED ( 300012 114770 ) N ;
    - stor_tdata[1] + NET stor_tdata[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -250 -12 ) ( 250 12 )
        + FIXED ( 100000 100000 ) N ;
    - xport_push_tdata[0] + NET xport_push_tdata[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -250 -12 ) ( 250 12 )
        + FIXED ( 345242 200016 ) N ;
    - smb_req_data[0] + NET smb_req_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -250 -12 ) ( 250 12 )
        + FIXED ( 250 150024 ) N ;
    - smb_req_data[1] + NET smb_req_data[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -250 -16 ) ( 250 16 )
        + FIXED ( 250 150024 ) N ;
END PINS
END DESIGN
