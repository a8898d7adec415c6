# ===========================================================================
# floorplan_misplaced.def
# Bank 2 W0 against the west edge, fr_ready on the west edge
# ===========================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN valance_sched ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2271940 1523200 ) ;
ROW ROW_0 unithd 10120 10880 N DO 4895 BY 1 STEP 460 0 ;
ROW ROW_551 unithd 10120 1509600 FS DO 4895 BY 1 STEP 460 0 ;
COMPONENTS 10 ;
    - u_frame_builder.u_frame_list.u_ram sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 1731900 562400 ) N ;
    - u_queue_mgr.u_bank0_w0.u_ram sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 60260 1059200 ) FS ;
    - u_queue_mgr.u_bank0_w1.u_ram sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 610420 1059200 ) FS ;
    - u_queue_mgr.u_bank1_w0.u_ram sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 1181740 1059200 ) FS ;
    - u_queue_mgr.u_bank1_w1.u_ram sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 1731900 1059200 ) FS ;
    - u_queue_mgr.u_bank2_w0.u_ram sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 10580 65600 ) N ;
    - u_queue_mgr.u_bank2_w1.u_ram sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 610420 65600 ) N ;
    - u_queue_mgr.u_bank3_w0.u_ram sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 1181740 65600 ) N ;
    - u_queue_mgr.u_bank3_w1.u_ram sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 1731900 65600 ) N ;
    - u_term_map.u_map.u_ram sky130_sram_1kbyte_1rw1r_8x1024_8 + FIXED ( 60260 541040 ) N ;
END COMPONENTS
PINS 177 ;
    - acm_update[0] + NET acm_update[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
      + LAYER met3 ( -400 -150 ) ( 400 150 )
      + PLACED ( 400 1011500 ) N ;
    - acm_update[10] + NET acm_update[10] + DIRECTION INPUT + USE SIGNAL
      + PORT
      + LAYER met3 ( -400 -150 ) ( 400 150 )
      + PLACED ( 400 1058420 ) N ;
    - acm_update[11] + NET acm_update[11] + DIRECTION INPUT + USE SIGNAL
      + PORT
      + LAYER met3 ( -400 -150 ) ( 400 150 )
      + PLACED ( 400 1056380 ) N ;
    - acm_update[12] + NET acm_update[12] + DIRECTION INPUT + USE SIGNAL
      + PORT
      + LAYER met3 ( -400 -150 ) ( 400 150 )
      + PLACED ( 400 1054340 ) N ;
    - acm_update[13] + NET acm_update[13] + DIRECTION INPUT + USE SIGNAL
      + PORT
      + LAYER met3 ( -400 -150 ) ( 400 150 )
      + PLACED ( 400 1031900 ) N ;
    - acm_update[14] + NET acm_update[14] + DIRECTION INPUT + USE SIGNAL
      + PORT
      + LAYER met3 ( -400 -150 ) ( 400 150 )
      + PLACED ( 400 532100 ) N ;
    - acm_update[15] + NET acm_update[15] + DIRECTION INPUT + USE SIGNAL
      + PORT
      + LAYER met3 ( -400 -150 ) ( 400 150 )
      + PLACED ( 400 530060 ) N ;
    - acm_update[1] + NET acm_update[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
      + LAYER met3 ( -400 -150 ) ( 400 150 )
      + PLACED ( 400 968660 ) N ;
    - acm_update[2] + NET acm_update[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
      + LAYER met3 ( -400 -150 ) ( 400 150 )
      + PLACED ( 400 978860 ) N ;
    - acm_update[3] + NET acm_update[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
      + LAYER met3 ( -400 -150 ) ( 400 150 )
      + PLACED ( 400 1019660 ) N ;
    - acm_update[4] + NET acm_update[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
      + LAYER met3 ( -400 -150 ) ( 400 150 )
      + PLACED ( 400 956420 ) N ;
    - acm_update[5] + NET acm_update[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
      + LAYER met3 ( -400 -150 ) ( 400 150 )
      + PLACED ( 400 991100 ) N ;
    - acm_update[6] + NET acm_update[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
      + LAYER met3 ( -400 -150 ) ( 400 150 )
      + PLACED ( 400 1050260 ) N ;
    - acm_update[7] + NET acm_update[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
      + LAYER met3 ( -400 -150 ) ( 400 150 )
      + PLACED ( 400 1042100 ) N ;
    - acm_update[8] + NET acm_update[8] + DIRECTION INPUT + USE SIGNAL
      + PORT
      + LAYER met3 ( -400 -150 ) ( 400 150 )
      + PLACED ( 400 946220 ) N ;
    - acm_update[9] + NET acm_update[9] + DIRECTION INPUT + USE SIGNAL
      + PORT
      + LAYER met3 ( -400 -150 ) ( 400 150 )
      + PLACED ( 400 1001300 ) N ;
    - acm_valid + NET acm_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
      + LAYER met3 ( -400 -150 ) ( 400 150 )
      + PLACED ( 400 1029860 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
      + LAYER met2 ( -70 -242 ) ( 70 243 )
      + PLACED ( 1127690 1522957 ) N ;
    - fr_data[0] + NET fr_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
      + LAYER met3 ( -400 -150 ) ( 400 150 )
      + PLACED ( 2271540 1023740 ) N ;
    - fr_data[10] + NET fr_data[10] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
      + LAYER met3 ( -400 -150 ) ( 400 150 )
      + PLACED ( 2271540 1052300 ) N ;
    - fr_data[11] + NET fr_data[11] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
      + LAYER met3 ( -400 -150 ) ( 400 150 )
      + PLACED ( 2271540 1038020 ) N ;
    - fr_data[12] + NET fr_data[12] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
      + LAYER met3 ( -400 -150 ) ( 400 150 )
      + PLACED ( 2271540 1029860 ) N ;
    - fr_data[13] + NET fr_data[13] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
      + LAYER met3 ( -400 -150 ) ( 400 150 )
      + PLACED ( 2271540 1046180 ) N ;
    - fr_data[14] + NET fr_data[14] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
      + LAYER met3 ( -400 -150 ) ( 400 150 )
      + PLACED ( 2271540 1027820 ) N ;
    - fr_data[15] + NET fr_data[15] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
      + LAYER met3 ( -400 -150 ) ( 400 150 )
      + PLACED ( 2271540 1058420 ) N ;
    - fr_data[16] + NET fr_data[16] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
      + LAYER met3 ( -400 -150 ) ( 400 150 )
      + PLACED ( 2271540 1035980 ) N ;
    - fr_data[17] + NET fr_data[17] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
      + LAYER met3 ( -400 -150 ) ( 400 150 )
      + PLACED ( 2271540 1021700 ) N ;
    - fr_data[18] + NET fr_data[18] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
      + LAYER met3 ( -400 -150 ) ( 400 150 )
      + PLACED ( 2271540 1007420 ) N ;
    - fr_data[19] + NET fr_data[19] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
      + LAYER met3 ( -400 -150 ) ( 400 150 )
      + PLACED ( 2271540 1042100 ) N ;
    - fr_data[1] + NET fr_data[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
      + LAYER met3 ( -400 -150 ) ( 400 150 )
      + PLACED ( 2271540 1048220 ) N ;
    - fr_data[20] + NET fr_data[20] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
      + LAYER met3 ( -400 -150 ) ( 400 150 )
      + PLACED ( 2271540 995180 ) N ;
    - fr_data[21] + NET fr_data[21] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
      + LAYER met3 ( -400 -150 ) ( 400 150 )
      + PLACED ( 2271540 1044140 ) N ;
    - fr_data[22] + NET fr_data[22] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
      + LAYER met3 ( -400 -150 ) ( 400 150 )
      + PLACED ( 2271540 989060 ) N ;
    - fr_data[23] + NET fr_data[23] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
      + LAYER met3 ( -400 -150 ) ( 400 150 )
      + PLACED ( 2271540 997220 ) N ;
    - fr_data[24] + NET fr_data[24] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
      + LAYER met3 ( -400 -150 ) ( 400 150 )
      + PLACED ( 2271540 1005380 ) N ;
    - fr_data[25] + NET fr_data[25] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
      + LAYER met3 ( -400 -150 ) ( 400 150 )
      + PLACED ( 2271540 1019660 ) N ;
    - fr_data[26] + NET fr_data[26] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
      + LAYER met3 ( -400 -150 ) ( 400 150 )
      + PLACED ( 2271540 1033940 ) N ;
    - fr_data[27] + NET fr_data[27] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
      + LAYER met3 ( -400 -150 ) ( 400 150 )
      + PLACED ( 2271540 1001300 ) N ;
    - fr_data[28] + NET fr_data[28] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
      + LAYER met3 ( -400 -150 ) ( 400 150 )
      + PLACED ( 2271540 993140 ) N ;
    - fr_data[29] + NET fr_data[29] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
      + LAYER met3 ( -400 -150 ) ( 400 150 )
      + PLACED ( 2271540 987020 ) N ;
    - fr_data[2] + NET fr_data[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
      + LAYER met3 ( -400 -150 ) ( 400 150 )
      + PLACED ( 2271540 1056380 ) N ;
    - fr_data[30] + NET fr_data[30] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
      + LAYER met3 ( -400 -150 ) ( 400 150 )
      + PLACED ( 2271540 1011500 ) N ;
    - fr_data[31] + NET fr_data[31] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
      + LAYER met3 ( -400 -150 ) ( 400 150 )
      + PLACED ( 2271540 976820 ) N ;
    - fr_data[32] + NET fr_data[32] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
      + LAYER met3 ( -400 -150 ) ( 400 150 )
      + PLACED ( 2271540 974780 ) N ;
    - fr_data[33] + NET fr_data[33] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
      + LAYER met3 ( -400 -150 ) ( 400 150 )
      + PLACED ( 2271540 999260 ) N ;
    - fr_data[34] + NET fr_data[34] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
      + LAYER met3 ( -400 -150 ) ( 400 150 )
      + PLACED ( 2271540 1003340 ) N ;
    - fr_data[35] + NET fr_data[35] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
      + LAYER met3 ( -400 -150 ) ( 400 150 )
      + PLACED ( 2271540 982940 ) N ;
    - fr_data[36] + NET fr_data[36] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
      + LAYER met3 ( -400 -150 ) ( 400 150 )
      + PLACED ( 2271540 978860 ) N ;
    - fr_data[37] + NET fr_data[37] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
      + LAYER met3 ( -400 -150 ) ( 400 150 )
      + PLACED ( 2271540 972740 ) N ;
    - fr_data[38] + NET fr_data[38] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
      + LAYER met3 ( -400 -150 ) ( 400 150 )
      + PLACED ( 2271540 1017620 ) N ;
    - fr_data[39] + NET fr_data[39] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
      + LAYER met3 ( -400 -150 ) ( 400 150 )
      + PLACED ( 2271540 1013540 ) N ;
    - fr_data[3] + NET fr_data[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
      + LAYER met3 ( -400 -150 ) ( 400 150 )
      + PLACED ( 2271540 1040060 ) N ;
    - fr_data[40] + NET fr_data[40] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
      + LAYER met3 ( -400 -150 ) ( 400 150 )
      + PLACED ( 2271540 991100 ) N ;
    - fr_data[41] + NET fr_data[41] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
      + LAYER met3 ( -400 -150 ) ( 400 150 )
      + PLACED ( 2271540 970700 ) N ;
    - fr_data[42] + NET fr_data[42] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
      + LAYER met3 ( -400 -150 ) ( 400 150 )
      + PLACED ( 2271540 984980 ) N ;
    - fr_data[43] + NET fr_data[43] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
      + LAYER met3 ( -400 -150 ) ( 400 150 )
      + PLACED ( 2271540 1015580 ) N ;
    - fr_data[44] + NET fr_data[44] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
      + LAYER met3 ( -400 -150 ) ( 400 150 )
      + PLACED ( 2271540 980900 ) N ;
    - fr_data[45] + NET fr_data[45] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
      + LAYER met3 ( -400 -150 ) ( 400 150 )
      + PLACED ( 2271540 1054340 ) N ;
    - fr_data[46] + NET fr_data[46] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
      + LAYER met3 ( -400 -150 ) ( 400 150 )
      + PLACED ( 2271540 1050260 ) N ;
    - fr_data[47] + NET fr_data[47] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
      + LAYER met3 ( -400 -150 ) ( 400 150 )
      + PLACED ( 2271540 1031900 ) N ;
    - fr_data[4] + NET fr_data[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
      + LAYER met3 ( -400 -150 ) ( 400 150 )
      + PLACED ( 2271540 1025780 ) N ;
    - fr_data[5] + NET fr_data[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
      + LAYER met3 ( -400 -150 ) ( 400 150 )
      + PLACED ( 2271540 1009460 ) N ;
    - fr_data[6] + NET fr_data[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
      + LAYER met3 ( -400 -150 ) ( 400 150 )
      + PLACED ( 2271540 968660 ) N ;
    - fr_data[7] + NET fr_data[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
      + LAYER met3 ( -400 -150 ) ( 400 150 )
      + PLACED ( 2271540 966620 ) N ;
    - fr_data[8] + NET fr_data[8] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
      + LAYER met3 ( -400 -150 ) ( 400 150 )
      + PLACED ( 2271540 964580 ) N ;
    - fr_data[9] + NET fr_data[9] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
      + LAYER met3 ( -400 -150 ) ( 400 150 )
      + PLACED ( 2271540 962540 ) N ;
    - fr_ready + NET fr_ready + DIRECTION INPUT + USE SIGNAL
      + PORT
      + LAYER met3 ( -400 -150 ) ( 400 150 )
      + PLACED ( 400 960500 ) E ;
    - fr_valid + NET fr_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
      + LAYER met3 ( -400 -150 ) ( 400 150 )
      + PLACED ( 2271540 958460 ) N ;
    - ring_clk + NET ring_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
      + LAYER met2 ( -70 -242 ) ( 70 243 )
      + PLACED ( 1136890 1522957 ) N ;
    - ring_in_data[0] + NET ring_in_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
      + LAYER met2 ( -70 -242 ) ( 70 243 )
      + PLACED ( 1173690 1522957 ) N ;
    - ring_in_data[1] + NET ring_in_data[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
      + LAYER met2 ( -70 -242 ) ( 70 243 )
      + PLACED ( 1171390 1522957 ) N ;
    - ring_in_data[2] + NET ring_in_data[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
      + LAYER met2 ( -70 -242 ) ( 70 243 )
      + PLACED ( 1169090 1522957 ) N ;
    - ring_in_data[3] + NET ring_in_data[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
      + LAYER met2 ( -70 -242 ) ( 70 243 )
      + PLACED ( 1162190 1522957 ) N ;
    - ring_in_data[4] + NET ring_in_data[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
      + LAYER met2 ( -70 -242 ) ( 70 243 )
      + PLACED ( 1178290 1522957 ) N ;
    - ring_in_data[5] + NET ring_in_data[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
      + LAYER met2 ( -70 -242 ) ( 70 243 )
      + PLACED ( 1180590 1522957 ) N ;
    - ring_in_data[6] + NET ring_in_data[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
      + LAYER met2 ( -70 -242 ) ( 70 243 )
      + PLACED ( 1175990 1522957 ) N ;
    - ring_in_data[7] + NET ring_in_data[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
      + LAYER met2 ( -70 -242 ) ( 70 243 )
      + PLACED ( 1166790 1522957 ) N ;
    - ring_in_valid + NET ring_in_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
      + LAYER met2 ( -70 -242 ) ( 70 243 )
      + PLACED ( 1123090 1522957 ) N ;
    - ring_out_data[0] + NET ring_out_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
      + LAYER met2 ( -70 -242 ) ( 70 243 )
      + PLACED ( 1157590 1522957 ) N ;
    - ring_out_data[1] + NET ring_out_data[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
      + LAYER met2 ( -70 -242 ) ( 70 243 )
      + PLACED ( 1164490 1522957 ) N ;
    - ring_out_data[2] + NET ring_out_data[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
      + LAYER met2 ( -70 -242 ) ( 70 243 )
      + PLACED ( 1159890 1522957 ) N ;
    - ring_out_data[3] + NET ring_out_data[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
      + LAYER met2 ( -70 -242 ) ( 70 243 )
      + PLACED ( 1152990 1522957 ) N ;
    - ring_out_data[4] + NET ring_out_data[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
      + LAYER met2 ( -70 -242 ) ( 70 243 )
      + PLACED ( 1148390 1522957 ) N ;
    - ring_out_data[5] + NET ring_out_data[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
      + LAYER met2 ( -70 -242 ) ( 70 243 )
      + PLACED ( 1146090 1522957 ) N ;
    - ring_out_data[6] + NET ring_out_data[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
      + LAYER met2 ( -70 -242 ) ( 70 243 )
      + PLACED ( 1150690 1522957 ) N ;
    - ring_out_data[7] + NET ring_out_data[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
      + LAYER met2 ( -70 -242 ) ( 70 243 )
      + PLACED ( 1155290 1522957 ) N ;
    - ring_out_valid + NET ring_out_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
      + LAYER met2 ( -70 -242 ) ( 70 243 )
      + PLACED ( 1139190 1522957 ) N ;
    - ring_rst_n + NET ring_rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
      + LAYER met2 ( -70 -242 ) ( 70 243 )
      + PLACED ( 1141490 1522957 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
      + LAYER met2 ( -70 -242 ) ( 70 243 )
      + PLACED ( 1143790 1522957 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
      + LAYER met2 ( -70 -242 ) ( 70 243 )
      + PLACED ( 1090890 242 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
      + LAYER met2 ( -70 -242 ) ( 70 243 )
      + PLACED ( 1113890 242 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
      + LAYER met2 ( -70 -242 ) ( 70 243 )
      + PLACED ( 1093190 242 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
      + LAYER met2 ( -70 -242 ) ( 70 243 )
      + PLACED ( 1095490 242 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
      + LAYER met2 ( -70 -242 ) ( 70 243 )
      + PLACED ( 1097790 242 ) N ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
      + LAYER met2 ( -70 -242 ) ( 70 243 )
      + PLACED ( 1100090 242 ) N ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
      + LAYER met2 ( -70 -242 ) ( 70 243 )
      + PLACED ( 1102390 242 ) N ;
    - scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
      + LAYER met2 ( -70 -242 ) ( 70 243 )
      + PLACED ( 1104690 242 ) N ;
    - scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
      + LAYER met2 ( -70 -242 ) ( 70 243 )
      + PLACED ( 1106990 242 ) N ;
    - scan_in[8] + NET scan_in[8] + DIRECTION INPUT + USE SIGNAL
      + PORT
      + LAYER met2 ( -70 -242 ) ( 70 243 )
      + PLACED ( 1109290 242 ) N ;
    - scan_in[9] + NET scan_in[9] + DIRECTION INPUT + USE SIGNAL
      + PORT
      + LAYER met2 ( -70 -242 ) ( 70 243 )
      + PLACED ( 1111590 242 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
      + LAYER met2 ( -70 -242 ) ( 70 243 )
      + PLACED ( 1125390 242 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
      + LAYER met2 ( -70 -242 ) ( 70 243 )
      + PLACED ( 1134590 242 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
      + LAYER met2 ( -70 -242 ) ( 70 243 )
      + PLACED ( 1132290 242 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
      + LAYER met2 ( -70 -242 ) ( 70 243 )
      + PLACED ( 1136890 242 ) N ;
    - scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
      + LAYER met2 ( -70 -242 ) ( 70 243 )
      + PLACED ( 1139190 242 ) N ;
    - scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
      + LAYER met2 ( -70 -242 ) ( 70 243 )
      + PLACED ( 1129990 242 ) N ;
    - scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
      + LAYER met2 ( -70 -242 ) ( 70 243 )
      + PLACED ( 1141490 242 ) N ;
    - scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
      + LAYER met2 ( -70 -242 ) ( 70 243 )
      + PLACED ( 1127690 242 ) N ;
    - scan_out[8] + NET scan_out[8] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
      + LAYER met2 ( -70 -242 ) ( 70 243 )
      + PLACED ( 1123090 242 ) N ;
    - scan_out[9] + NET scan_out[9] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
      + LAYER met2 ( -70 -242 ) ( 70 243 )
      + PLACED ( 1143790 242 ) N ;
    - test_mode + NET test_mode + DIRECTION INPUT + USE SIGNAL
      + PORT
      + LAYER met2 ( -70 -242 ) ( 70 243 )
      + PLACED ( 1148390 242 ) N ;
    - tm_desc[0] + NET tm_desc[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
      + LAYER met3 ( -400 -150 ) ( 400 150 )
      + PLACED ( 400 497420 ) N ;
    - tm_desc[10] + NET tm_desc[10] + DIRECTION INPUT + USE SIGNAL
      + PORT
      + LAYER met3 ( -400 -150 ) ( 400 150 )
      + PLACED ( 400 1052300 ) N ;
    - tm_desc[11] + NET tm_desc[11] + DIRECTION INPUT + USE SIGNAL
      + PORT
      + LAYER met3 ( -400 -150 ) ( 400 150 )
      + PLACED ( 400 491300 ) N ;
    - tm_desc[12] + NET tm_desc[12] + DIRECTION INPUT + USE SIGNAL
      + PORT
      + LAYER met3 ( -400 -150 ) ( 400 150 )
      + PLACED ( 400 509660 ) N ;
    - tm_desc[13] + NET tm_desc[13] + DIRECTION INPUT + USE SIGNAL
      + PORT
      + LAYER met3 ( -400 -150 ) ( 400 150 )
      + PLACED ( 400 495380 ) N ;
    - tm_desc[14] + NET tm_desc[14] + DIRECTION INPUT + USE SIGNAL
      + PORT
      + LAYER met3 ( -400 -150 ) ( 400 150 )
      + PLACED ( 400 1038020 ) N ;
    - tm_desc[15] + NET tm_desc[15] + DIRECTION INPUT + USE SIGNAL
      + PORT
      + LAYER met3 ( -400 -150 ) ( 400 150 )
      + PLACED ( 400 503540 ) N ;
    - tm_desc[16] + NET tm_desc[16] + DIRECTION INPUT + USE SIGNAL
      + PORT
      + LAYER met3 ( -400 -150 ) ( 400 150 )
      + PLACED ( 400 1027820 ) N ;
    - tm_desc[17] + NET tm_desc[17] + DIRECTION INPUT + USE SIGNAL
      + PORT
      + LAYER met3 ( -400 -150 ) ( 400 150 )
      + PLACED ( 400 980900 ) N ;
    - tm_desc[18] + NET tm_desc[18] + DIRECTION INPUT + USE SIGNAL
      + PORT
      + LAYER met3 ( -400 -150 ) ( 400 150 )
      + PLACED ( 400 987020 ) N ;
    - tm_desc[19] + NET tm_desc[19] + DIRECTION INPUT + USE SIGNAL
      + PORT
      + LAYER met3 ( -400 -150 ) ( 400 150 )
      + PLACED ( 400 970700 ) N ;
    - tm_desc[1] + NET tm_desc[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
      + LAYER met3 ( -400 -150 ) ( 400 150 )
      + PLACED ( 400 1048220 ) N ;
    - tm_desc[20] + NET tm_desc[20] + DIRECTION INPUT + USE SIGNAL
      + PORT
      + LAYER met3 ( -400 -150 ) ( 400 150 )
      + PLACED ( 400 1003340 ) N ;
    - tm_desc[21] + NET tm_desc[21] + DIRECTION INPUT + USE SIGNAL
      + PORT
      + LAYER met3 ( -400 -150 ) ( 400 150 )
      + PLACED ( 400 995180 ) N ;
    - tm_desc[22] + NET tm_desc[22] + DIRECTION INPUT + USE SIGNAL
      + PORT
      + LAYER met3 ( -400 -150 ) ( 400 150 )
      + PLACED ( 400 997220 ) N ;
    - tm_desc[23] + NET tm_desc[23] + DIRECTION INPUT + USE SIGNAL
      + PORT
      + LAYER met3 ( -400 -150 ) ( 400 150 )
      + PLACED ( 400 982940 ) N ;
    - tm_desc[24] + NET tm_desc[24] + DIRECTION INPUT + USE SIGNAL
      + PORT
      + LAYER met3 ( -400 -150 ) ( 400 150 )
      + PLACED ( 400 1046180 ) N ;
    - tm_desc[25] + NET tm_desc[25] + DIRECTION INPUT + USE SIGNAL
      + PORT
      + LAYER met3 ( -400 -150 ) ( 400 150 )
      + PLACED ( 400 993140 ) N ;
    - tm_desc[26] + NET tm_desc[26] + DIRECTION INPUT + USE SIGNAL
      + PORT
      + LAYER met3 ( -400 -150 ) ( 400 150 )
      + PLACED ( 400 1005380 ) N ;
    - tm_desc[27] + NET tm_desc[27] + DIRECTION INPUT + USE SIGNAL
      + PORT
      + LAYER met3 ( -400 -150 ) ( 400 150 )
      + PLACED ( 400 929900 ) N ;
    - tm_desc[28] + NET tm_desc[28] + DIRECTION INPUT + USE SIGNAL
      + PORT
      + LAYER met3 ( -400 -150 ) ( 400 150 )
      + PLACED ( 400 938060 ) N ;
    - tm_desc[29] + NET tm_desc[29] + DIRECTION INPUT + USE SIGNAL
      + PORT
      + LAYER met3 ( -400 -150 ) ( 400 150 )
      + PLACED ( 400 940100 ) N ;
    - tm_desc[2] + NET tm_desc[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
      + LAYER met3 ( -400 -150 ) ( 400 150 )
      + PLACED ( 400 493340 ) N ;
    - tm_desc[30] + NET tm_desc[30] + DIRECTION INPUT + USE SIGNAL
      + PORT
      + LAYER met3 ( -400 -150 ) ( 400 150 )
      + PLACED ( 400 931940 ) N ;
    - tm_desc[31] + NET tm_desc[31] + DIRECTION INPUT + USE SIGNAL
      + PORT
      + LAYER met3 ( -400 -150 ) ( 400 150 )
      + PLACED ( 400 927860 ) N ;
    - tm_desc[32] + NET tm_desc[32] + DIRECTION INPUT + USE SIGNAL
      + PORT
      + LAYER met3 ( -400 -150 ) ( 400 150 )
      + PLACED ( 400 942140 ) N ;
    - tm_desc[33] + NET tm_desc[33] + DIRECTION INPUT + USE SIGNAL
      + PORT
      + LAYER met3 ( -400 -150 ) ( 400 150 )
      + PLACED ( 400 936020 ) N ;
    - tm_desc[34] + NET tm_desc[34] + DIRECTION INPUT + USE SIGNAL
      + PORT
      + LAYER met3 ( -400 -150 ) ( 400 150 )
      + PLACED ( 400 944180 ) N ;
    - tm_desc[35] + NET tm_desc[35] + DIRECTION INPUT + USE SIGNAL
      + PORT
      + LAYER met3 ( -400 -150 ) ( 400 150 )
      + PLACED ( 400 660620 ) N ;
    - tm_desc[36] + NET tm_desc[36] + DIRECTION INPUT + USE SIGNAL
      + PORT
      + LAYER met3 ( -400 -150 ) ( 400 150 )
      + PLACED ( 400 652460 ) N ;
    - tm_desc[37] + NET tm_desc[37] + DIRECTION INPUT + USE SIGNAL
      + PORT
      + LAYER met3 ( -400 -150 ) ( 400 150 )
      + PLACED ( 400 648380 ) N ;
    - tm_desc[38] + NET tm_desc[38] + DIRECTION INPUT + USE SIGNAL
      + PORT
      + LAYER met3 ( -400 -150 ) ( 400 150 )
      + PLACED ( 400 656540 ) N ;
    - tm_desc[39] + NET tm_desc[39] + DIRECTION INPUT + USE SIGNAL
      + PORT
      + LAYER met3 ( -400 -150 ) ( 400 150 )
      + PLACED ( 400 674900 ) N ;
    - tm_desc[3] + NET tm_desc[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
      + LAYER met3 ( -400 -150 ) ( 400 150 )
      + PLACED ( 400 505580 ) N ;
    - tm_desc[40] + NET tm_desc[40] + DIRECTION INPUT + USE SIGNAL
      + PORT
      + LAYER met3 ( -400 -150 ) ( 400 150 )
      + PLACED ( 400 681020 ) N ;
    - tm_desc[41] + NET tm_desc[41] + DIRECTION INPUT + USE SIGNAL
      + PORT
      + LAYER met3 ( -400 -150 ) ( 400 150 )
      + PLACED ( 400 687140 ) N ;
    - tm_desc[42] + NET tm_desc[42] + DIRECTION INPUT + USE SIGNAL
      + PORT
      + LAYER met3 ( -400 -150 ) ( 400 150 )
      + PLACED ( 400 528020 ) N ;
    - tm_desc[43] + NET tm_desc[43] + DIRECTION INPUT + USE SIGNAL
      + PORT
      + LAYER met3 ( -400 -150 ) ( 400 150 )
      + PLACED ( 400 525980 ) N ;
    - tm_desc[44] + NET tm_desc[44] + DIRECTION INPUT + USE SIGNAL
      + PORT
      + LAYER met3 ( -400 -150 ) ( 400 150 )
      + PLACED ( 400 523940 ) N ;
    - tm_desc[45] + NET tm_desc[45] + DIRECTION INPUT + USE SIGNAL
      + PORT
      + LAYER met3 ( -400 -150 ) ( 400 150 )
      + PLACED ( 400 521900 ) N ;
    - tm_desc[46] + NET tm_desc[46] + DIRECTION INPUT + USE SIGNAL
      + PORT
      + LAYER met3 ( -400 -150 ) ( 400 150 )
      + PLACED ( 400 519860 ) N ;
    - tm_desc[47] + NET tm_desc[47] + DIRECTION INPUT + USE SIGNAL
      + PORT
      + LAYER met3 ( -400 -150 ) ( 400 150 )
      + PLACED ( 400 517820 ) N ;
    - tm_desc[48] + NET tm_desc[48] + DIRECTION INPUT + USE SIGNAL
      + PORT
      + LAYER met3 ( -400 -150 ) ( 400 150 )
      + PLACED ( 400 515780 ) N ;
    - tm_desc[49] + NET tm_desc[49] + DIRECTION INPUT + USE SIGNAL
      + PORT
      + LAYER met3 ( -400 -150 ) ( 400 150 )
      + PLACED ( 400 513740 ) N ;
    - tm_desc[4] + NET tm_desc[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
      + LAYER met3 ( -400 -150 ) ( 400 150 )
      + PLACED ( 400 499460 ) N ;
    - tm_desc[50] + NET tm_desc[50] + DIRECTION INPUT + USE SIGNAL
      + PORT
      + LAYER met3 ( -400 -150 ) ( 400 150 )
      + PLACED ( 400 511700 ) N ;
    - tm_desc[51] + NET tm_desc[51] + DIRECTION INPUT + USE SIGNAL
      + PORT
      + LAYER met3 ( -400 -150 ) ( 400 150 )
      + PLACED ( 400 507620 ) N ;
    - tm_desc[52] + NET tm_desc[52] + DIRECTION INPUT + USE SIGNAL
      + PORT
      + LAYER met3 ( -400 -150 ) ( 400 150 )
      + PLACED ( 400 487220 ) N ;
    - tm_desc[53] + NET tm_desc[53] + DIRECTION INPUT + USE SIGNAL
      + PORT
      + LAYER met3 ( -400 -150 ) ( 400 150 )
      + PLACED ( 400 485180 ) N ;
    - tm_desc[54] + NET tm_desc[54] + DIRECTION INPUT + USE SIGNAL
      + PORT
      + LAYER met3 ( -400 -150 ) ( 400 150 )
      + PLACED ( 400 483140 ) N ;
    - tm_desc[55] + NET tm_desc[55] + DIRECTION INPUT + USE SIGNAL
      + PORT
      + LAYER met3 ( -400 -150 ) ( 400 150 )
      + PLACED ( 400 481100 ) N ;
    - tm_desc[56] + NET tm_desc[56] + DIRECTION INPUT + USE SIGNAL
      + PORT
      + LAYER met3 ( -400 -150 ) ( 400 150 )
      + PLACED ( 400 479060 ) N ;
    - tm_desc[57] + NET tm_desc[57] + DIRECTION INPUT + USE SIGNAL
      + PORT
      + LAYER met3 ( -400 -150 ) ( 400 150 )
      + PLACED ( 400 477020 ) N ;
    - tm_desc[58] + NET tm_desc[58] + DIRECTION INPUT + USE SIGNAL
      + PORT
      + LAYER met3 ( -400 -150 ) ( 400 150 )
      + PLACED ( 400 474980 ) N ;
    - tm_desc[59] + NET tm_desc[59] + DIRECTION INPUT + USE SIGNAL
      + PORT
      + LAYER met3 ( -400 -150 ) ( 400 150 )
      + PLACED ( 400 472940 ) N ;
    - tm_desc[5] + NET tm_desc[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
      + LAYER met3 ( -400 -150 ) ( 400 150 )
      + PLACED ( 400 489260 ) N ;
    - tm_desc[60] + NET tm_desc[60] + DIRECTION INPUT + USE SIGNAL
      + PORT
      + LAYER met3 ( -400 -150 ) ( 400 150 )
      + PLACED ( 400 470900 ) N ;
    - tm_desc[61] + NET tm_desc[61] + DIRECTION INPUT + USE SIGNAL
      + PORT
      + LAYER met3 ( -400 -150 ) ( 400 150 )
      + PLACED ( 400 468860 ) N ;
    - tm_desc[62] + NET tm_desc[62] + DIRECTION INPUT + USE SIGNAL
      + PORT
      + LAYER met3 ( -400 -150 ) ( 400 150 )
      + PLACED ( 400 466820 ) N ;
    - tm_desc[63] + NET tm_desc[63] + DIRECTION INPUT + USE SIGNAL
      + PORT
      + LAYER met3 ( -400 -150 ) ( 400 150 )
      + PLACED ( 400 464780 ) N ;
    - tm_desc[6] + NET tm_desc[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
      + LAYER met3 ( -400 -150 ) ( 400 150 )
      + PLACED ( 400 729980 ) N ;
    - tm_desc[7] + NET tm_desc[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
      + LAYER met3 ( -400 -150 ) ( 400 150 )
      + PLACED ( 400 501500 ) N ;
    - tm_desc[8] + NET tm_desc[8] + DIRECTION INPUT + USE SIGNAL
      + PORT
      + LAYER met3 ( -400 -150 ) ( 400 150 )
      + PLACED ( 400 1044140 ) N ;
    - tm_desc[9] + NET tm_desc[9] + DIRECTION INPUT + USE SIGNAL
      + PORT
      + LAYER met3 ( -400 -150 ) ( 400 150 )
      + PLACED ( 400 1040060 ) N ;
    - tm_ready + NET tm_ready + DIRECTION OUTPUT + USE SIGNAL
      + PORT
      + LAYER met3 ( -400 -150 ) ( 400 150 )
      + PLACED ( 400 989060 ) N ;
    - tm_valid + NET tm_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
      + LAYER met3 ( -400 -150 ) ( 400 150 )
      + PLACED ( 400 999260 ) N ;
END PINS
END DESIGN
