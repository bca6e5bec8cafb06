VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tsf_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 100000 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 97740 FS DO 1000 BY 1 STEP 54 0 ;
COMPONENTS 7 ;
    - u_ingress.u_buffer.u_bank_a_low.u_macro fakeram_256x128 + FIXED ( 2160 8640 ) FS ;
    - u_egress.u_buffer.u_bank_a0.u_macro fakeram_256x128 + FIXED ( 38880 8640 ) N ;
    - u_ingress.valid_q SDFHx1_ASAP7_75t_L + PLACED ( 19000 20000 ) N ;
    - u_egress.valid_q SDFHx1_ASAP7_75t_L + PLACED ( 30000 50000 ) N ;
    - u_ingress.fill_0 INVx1_ASAP7_75t_R + PLACED ( 30000 60000 ) N ;
    - clockgate$_1 ICGx1_ASAP7_75t_L + PLACED ( 30000 70000 ) N ;
    - tie_0 TIELOx1_ASAP7_75t_L + PLACED ( 34000 70000 ) N ;
END COMPONENTS
PINS 7 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 192 ) + FIXED ( 30012 0 ) N ;
    - ing_valid + NET ing_valid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 192 ) + FIXED ( 20012 0 ) N ;
    - egr_valid + NET egr_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M7 ( -16 -96 ) ( 16 96 ) + FIXED ( 40016 99904 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 192 ) + FIXED ( 25012 0 ) N ;
    - ring_clk + NET ring_clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 192 ) + FIXED ( 26012 0 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 192 ) + FIXED ( 27012 0 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 192 ) + FIXED ( 28012 0 ) N ;
END PINS
NETS 8 ;
    - clk ( PIN clk ) ( u_ingress.valid_q CLK ) ( clockgate$_1 CLK ) + USE SIGNAL ;
    - ring_clk ( PIN ring_clk ) ( u_egress.valid_q CLK ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( u_ingress.valid_q SE ) ( u_egress.valid_q SE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_ingress.valid_q SI ) + USE SIGNAL ;
    - link_0 ( u_ingress.valid_q QN ) ( u_egress.valid_q SI ) ( u_ingress.fill_0 A ) + USE SIGNAL ;
    - scan_out[0] ( u_egress.valid_q QN ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - ing_valid ( PIN ing_valid ) ( u_egress.valid_q D ) + USE SIGNAL ;
    - tie_low ( tie_0 L ) ( clockgate$_1 SE ) + USE SIGNAL ;
END NETS
END DESIGN
