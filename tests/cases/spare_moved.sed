# One spare cell loses its fixed place and another changes kind
s/^\(    - spare_05_nand2_0 sky130_fd_sc_hd__nand2_1 + \)FIXED/\1PLACED/
s/^\(    - spare_07_mux2_0 sky130_fd_sc_hd__\)mux2_1/\1mux2i_1/
