# ===========================================================================
# port_wires_far.def
# Far buffer, shared output, unconnected and netless inputs
# ===========================================================================
# a_in's buffer stands 130 um inside the core, z_out also feeds u_spy, b_in
# reaches no cell and c_in names a net that NETS does not hold.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN port_wires_far ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 100000 ) ;
ROW ROW_0 unithd 10120 48960 N DO 391 BY 1 STEP 460 0 ;
COMPONENTS 4 ;
    - ANTENNA_1 sky130_fd_sc_hd__diode_2 + PLACED ( 11960 48960 ) N ;
    - u_a_in sky130_fd_sc_hd__buf_2 + PLACED ( 130120 48960 ) N ;
    - u_spy sky130_fd_sc_hd__buf_2 + PLACED ( 185000 48960 ) N ;
    - u_z_out sky130_fd_sc_hd__buf_2 + SOURCE TIMING + PLACED ( 190000 48960 ) FS ;
END COMPONENTS
PINS 6 ;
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
    - b_in + NET b_in + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + PLACED ( 400 60000 ) N ;
    - c_in + NET c_in + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + PLACED ( 400 70000 ) N ;
    - z_out + NET z_out + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + PLACED ( 199600 50000 ) N ;
END PINS
NETS 4 ;
    - a_in ( PIN a_in ) ( ANTENNA_1 DIODE ) ( u_a_in A ) + USE SIGNAL
      + ROUTED met3 ( 400 50000 ) ( 130350 * )
      NEW met2 ( 130350 50000 ) ( * 50130 )
      NEW met3 ( 130350 50000 ) M2M3_PR
      NEW met2 ( 130350 50130 ) M1M2_PR
      NEW li1 ( 130350 50130 ) L1M1_PR
      NEW li1 ( 12190 50000 ) L1M1_PR ;
    - a_buffered ( u_a_in X ) ( u_z_out A ) + USE SIGNAL
      + ROUTED met1 ( 131310 50320 ) ( 190260 * )
      NEW li1 ( 131310 50320 ) L1M1_PR
      NEW li1 ( 190260 50320 ) L1M1_PR ;
    - b_in ( PIN b_in ) + USE SIGNAL ;
    - z_out ( PIN z_out ) ( u_z_out X ) ( u_spy A ) + USE SIGNAL
      + ROUTED met3 ( 191190 50000 ) ( 199600 * )
      NEW met2 ( 191190 50000 ) ( * 50320 )
      NEW met1 ( 185260 50130 ) ( 191190 * )
      NEW met3 ( 191190 50000 ) M2M3_PR
      NEW met2 ( 191190 50320 ) M1M2_PR
      NEW li1 ( 191190 50320 ) L1M1_PR
      NEW li1 ( 185260 50130 ) L1M1_PR ;
END NETS
END DESIGN
