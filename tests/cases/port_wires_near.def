# ===========================================================================
# port_wires_near.def
# Two ports, each buffered within 11 um of its pin
# ===========================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN port_wires_near ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 100000 ) ;
ROW ROW_0 unithd 10120 48960 N DO 391 BY 1 STEP 460 0 ;
COMPONENTS 3 ;
    - ANTENNA_1 sky130_fd_sc_hd__diode_2 + PLACED ( 11960 48960 ) N ;
    - u_a_in sky130_fd_sc_hd__buf_2 + PLACED ( 10120 48960 ) N ;
    - u_z_out sky130_fd_sc_hd__buf_2 + SOURCE TIMING + PLACED ( 190000 48960 ) FS ;
END COMPONENTS
PINS 4 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER met5 ( -95000 -800 ) ( 95000 800 )
        + FIXED ( 100000 80000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER met5 ( -95000 -800 ) ( 95000 800 )
        + FIXED ( 100000 20000 ) N ;
    - a_in + NET a_in + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + PLACED ( 400 50000 ) N ;
    - z_out + NET z_out + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + PLACED ( 199600 50000 ) N ;
END PINS
NETS 3 ;
    - a_in ( PIN a_in ) ( ANTENNA_1 DIODE ) ( u_a_in A ) + USE SIGNAL
      + ROUTED met3 ( 400 50000 ) ( 10350 * )
      NEW met2 ( 10350 50000 ) ( * 50130 )
      NEW met1 ( 10350 50130 ) ( 12190 * )
      NEW met3 ( 10350 50000 ) M2M3_PR
      NEW met2 ( 10350 50130 ) M1M2_PR
      NEW li1 ( 10350 50130 ) L1M1_PR
      NEW li1 ( 12190 50130 ) L1M1_PR ;
    - a_buffered ( u_a_in X ) ( u_z_out A ) + USE SIGNAL
      + ROUTED met1 ( 11310 50320 ) ( 190260 * )
      NEW li1 ( 11310 50320 ) L1M1_PR
      NEW li1 ( 190260 50320 ) L1M1_PR ;
    - z_out ( PIN z_out ) ( u_z_out X ) + USE SIGNAL
      + ROUTED met3 ( 191190 50000 ) ( 199600 * )
      NEW met2 ( 191190 50000 ) ( * 50320 )
      NEW met3 ( 191190 50000 ) M2M3_PR
      NEW met2 ( 191190 50320 ) M1M2_PR
      NEW li1 ( 191190 50320 ) L1M1_PR ;
END NETS
END DESIGN
