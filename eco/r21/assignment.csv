instance,pin,net,use
spare_g17_inv_2,A,net5434,core out of reset
spare_g17_inv_2,Y,eco21_reset,core reset
spare_g17_dff_1,CLK,clknet_leaf_259_core_clk,held error register clock (the toggle's leaf)
spare_g17_dff_1,D,eco21_held_next,held error next state
spare_g17_dff_1,QN,eco21_held_n,held error inverted
spare_g17_dff_2,CLK,clknet_leaf_259_core_clk,sent register clock (the toggle's leaf)
spare_g17_dff_2,D,eco21_sent_next,sent next state
spare_g17_dff_2,QN,eco21_sent_n,sent inverted
spare_g17_nand2_1,A,net1800,queue error inverted
spare_g17_nand2_1,B,eco21_held_n,held error inverted
spare_g17_nand2_1,Y,eco21_want,error or held error
spare_g17_oai22_1,A1,eco21_want,send
spare_g17_oai22_1,A2,spare_g17_tielo,send
spare_g17_oai22_1,B1,eco21_sent_n,send unless sent in the cycle before
spare_g17_oai22_1,B2,spare_g17_tielo,send
spare_g17_oai22_1,Y,eco21_send_n,send inverted
_72346_,A,eco21_send_n,send (its output _41952_ carried the error)
_72347_,B2,eco21_send_n,toggle next state kept without a send
spare_g17_nor2_1,A,eco21_reset,sent next state
spare_g17_nor2_1,B,eco21_send_n,sent next state
spare_g17_nor2_1,Y,eco21_sent_next,sent next state
spare_g17_xnor2_1,A,eco21_want,error waiting for the cycle after a send
spare_g17_xnor2_1,B,_41952_,error waiting for the cycle after a send
spare_g17_xnor2_1,Y,eco21_wait_n,error waiting inverted
spare_g17_aoi22_1,A1,eco21_reset,held error next state
spare_g17_aoi22_1,A2,spare_g17_tiehi,held error next state
spare_g17_aoi22_1,B1,eco21_wait_n,held error next state
spare_g17_aoi22_1,B2,spare_g17_tiehi,held error next state
spare_g17_aoi22_1,Y,eco21_held_next,held error next state
