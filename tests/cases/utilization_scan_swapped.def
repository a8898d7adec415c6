# ===========================================================================
# utilization_scan_swapped.def
# Core sized for plain flops, then scan flops swapped in
# ===========================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN valance_sched ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100280 27200 ) ;
ROW ROW_0 unithd 10120 10880 N DO 174 BY 1 STEP 460 0 ;
ROW ROW_1 unithd 10120 13600 FS DO 174 BY 1 STEP 460 0 ;
COMPONENTS 10 ;
    - u_ring_node.frame_byte_reg\[0\] sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 10120 10880 ) N ;
    - u_ring_node.frame_byte_reg\[1\] sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 21620 10880 ) N ;
    - u_ring_node.frame_byte_reg\[2\] sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 33120 10880 ) N ;
    - u_ring_node.frame_byte_reg\[3\] sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 44620 10880 ) N ;
    - u_ring_node.frame_byte_reg\[4\] sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 56120 10880 ) N ;
    - u_ring_node.frame_byte_reg\[5\] sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 10120 13600 ) FS ;
    - u_ring_node.frame_byte_reg\[6\] sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 21620 13600 ) FS ;
    - u_ring_node.frame_byte_reg\[7\] sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 33120 13600 ) FS ;
    - u_ring_node.frame_byte_reg\[8\] sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 44620 13600 ) FS ;
    - u_ring_node.frame_byte_reg\[9\] sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 56120 13600 ) FS ;
END COMPONENTS
END DESIGN
