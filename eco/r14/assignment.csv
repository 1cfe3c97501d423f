instance,pin,net,use
spare_g54_inv_2,A,_018485_,status address select
spare_g54_inv_2,Y,eco14_status_n,status address select inverted
spare_g54_dff_1,CLK,clknet_leaf_6_net4832,lane 0 (STATUS bit 12) register clock
spare_g54_dff_1,D,eco14_next_0,lane 0 (STATUS bit 12) register next state
spare_g54_dff_1,QN,eco14_bit_n_0,lane 0 (STATUS bit 12) register output inverted
spare_g54_oai22_1,A1,_019339_,lane 0 (STATUS bit 12) overflow event inverted
spare_g54_oai22_1,A2,net3006,lane 0 (STATUS bit 12) register reset
spare_g54_oai22_1,B1,eco14_bit_n_0,lane 0 (STATUS bit 12) hold
spare_g54_oai22_1,B2,eco14_clear_0,lane 0 (STATUS bit 12) clear or reset
spare_g54_oai22_1,Y,eco14_next_0,lane 0 (STATUS bit 12) next state
spare_g54_aoi22_1,A1,_019320_,lane 0 (STATUS bit 12) status write with strobe 1
spare_g54_aoi22_1,A2,net1439,lane 0 (STATUS bit 12) write data bit 12
spare_g54_aoi22_1,B1,net3006,lane 0 (STATUS bit 12) register reset
spare_g54_aoi22_1,B2,spare_g54_tiehi,lane 0 (STATUS bit 12) tied high
spare_g54_aoi22_1,Y,eco14_clear_n_0,lane 0 (STATUS bit 12) clear or reset inverted
spare_g54_inv_1,A,eco14_clear_n_0,lane 0 (STATUS bit 12) clear or reset
spare_g54_inv_1,Y,eco14_clear_0,lane 0 (STATUS bit 12) clear or reset
spare_g54_nor2_1,A,eco14_status_n,lane 0 (STATUS bit 12) read at the status address
spare_g54_nor2_1,B,eco14_bit_n_0,lane 0 (STATUS bit 12) read at the status address
spare_g54_nor2_1,Y,eco14_read_0,lane 0 (STATUS bit 12) read at the status address
spare_g54_xor2_1,A,_018672_,lane 0 (STATUS bit 12) read data bit 12 of release 1.3
spare_g54_xor2_1,B,eco14_read_0,lane 0 (STATUS bit 12) read data bit 12 added
spare_g54_xor2_1,Y,eco14_rdata_0,lane 0 (STATUS bit 12) read data bit 12
_053315_,A1,eco14_rdata_0,lane 0 (STATUS bit 12) read data bit 12 into its register
spare_g00_dff_1,CLK,clknet_leaf_8_net4832,lane 1 (STATUS bit 13) register clock
spare_g00_dff_1,D,eco14_next_1,lane 1 (STATUS bit 13) register next state
spare_g00_dff_1,QN,eco14_bit_n_1,lane 1 (STATUS bit 13) register output inverted
spare_g00_oai22_1,A1,_019337_,lane 1 (STATUS bit 13) overflow event inverted
spare_g00_oai22_1,A2,net3006,lane 1 (STATUS bit 13) register reset
spare_g00_oai22_1,B1,eco14_bit_n_1,lane 1 (STATUS bit 13) hold
spare_g00_oai22_1,B2,eco14_clear_1,lane 1 (STATUS bit 13) clear or reset
spare_g00_oai22_1,Y,eco14_next_1,lane 1 (STATUS bit 13) next state
spare_g00_aoi22_1,A1,_019320_,lane 1 (STATUS bit 13) status write with strobe 1
spare_g00_aoi22_1,A2,net1441,lane 1 (STATUS bit 13) write data bit 13
spare_g00_aoi22_1,B1,net3006,lane 1 (STATUS bit 13) register reset
spare_g00_aoi22_1,B2,spare_g00_tiehi,lane 1 (STATUS bit 13) tied high
spare_g00_aoi22_1,Y,eco14_clear_n_1,lane 1 (STATUS bit 13) clear or reset inverted
spare_g00_inv_1,A,eco14_clear_n_1,lane 1 (STATUS bit 13) clear or reset
spare_g00_inv_1,Y,eco14_clear_1,lane 1 (STATUS bit 13) clear or reset
spare_g00_nor2_1,A,eco14_status_n,lane 1 (STATUS bit 13) read at the status address
spare_g00_nor2_1,B,eco14_bit_n_1,lane 1 (STATUS bit 13) read at the status address
spare_g00_nor2_1,Y,eco14_read_1,lane 1 (STATUS bit 13) read at the status address
spare_g00_xor2_1,A,_018683_,lane 1 (STATUS bit 13) read data bit 13 of release 1.3
spare_g00_xor2_1,B,eco14_read_1,lane 1 (STATUS bit 13) read data bit 13 added
spare_g00_xor2_1,Y,eco14_rdata_1,lane 1 (STATUS bit 13) read data bit 13
_053326_,A3,eco14_rdata_1,lane 1 (STATUS bit 13) read data bit 13 into its register
spare_g01_dff_1,CLK,clknet_leaf_2_net4832,lane 2 (STATUS bit 14) register clock
spare_g01_dff_1,D,eco14_next_2,lane 2 (STATUS bit 14) register next state
spare_g01_dff_1,QN,eco14_bit_n_2,lane 2 (STATUS bit 14) register output inverted
spare_g01_oai22_1,A1,_019335_,lane 2 (STATUS bit 14) overflow event inverted
spare_g01_oai22_1,A2,net3006,lane 2 (STATUS bit 14) register reset
spare_g01_oai22_1,B1,eco14_bit_n_2,lane 2 (STATUS bit 14) hold
spare_g01_oai22_1,B2,eco14_clear_2,lane 2 (STATUS bit 14) clear or reset
spare_g01_oai22_1,Y,eco14_next_2,lane 2 (STATUS bit 14) next state
spare_g01_aoi22_1,A1,_019320_,lane 2 (STATUS bit 14) status write with strobe 1
spare_g01_aoi22_1,A2,_018394_,lane 2 (STATUS bit 14) write data bit 14
spare_g01_aoi22_1,B1,net3006,lane 2 (STATUS bit 14) register reset
spare_g01_aoi22_1,B2,spare_g01_tiehi,lane 2 (STATUS bit 14) tied high
spare_g01_aoi22_1,Y,eco14_clear_n_2,lane 2 (STATUS bit 14) clear or reset inverted
spare_g01_inv_1,A,eco14_clear_n_2,lane 2 (STATUS bit 14) clear or reset
spare_g01_inv_1,Y,eco14_clear_2,lane 2 (STATUS bit 14) clear or reset
spare_g01_nor2_1,A,eco14_status_n,lane 2 (STATUS bit 14) read at the status address
spare_g01_nor2_1,B,eco14_bit_n_2,lane 2 (STATUS bit 14) read at the status address
spare_g01_nor2_1,Y,eco14_read_2,lane 2 (STATUS bit 14) read at the status address
spare_g01_xor2_1,A,_018695_,lane 2 (STATUS bit 14) read data bit 14 of release 1.3
spare_g01_xor2_1,B,eco14_read_2,lane 2 (STATUS bit 14) read data bit 14 added
spare_g01_xor2_1,Y,eco14_rdata_2,lane 2 (STATUS bit 14) read data bit 14
_053338_,A3,eco14_rdata_2,lane 2 (STATUS bit 14) read data bit 14 into its register
spare_g54_dff_2,CLK,clknet_leaf_6_net4832,lane 3 (STATUS bit 15) register clock
spare_g54_dff_2,D,eco14_next_3,lane 3 (STATUS bit 15) register next state
spare_g54_dff_2,QN,eco14_bit_n_3,lane 3 (STATUS bit 15) register output inverted
spare_g55_oai22_1,A1,_019333_,lane 3 (STATUS bit 15) overflow event inverted
spare_g55_oai22_1,A2,net3006,lane 3 (STATUS bit 15) register reset
spare_g55_oai22_1,B1,eco14_bit_n_3,lane 3 (STATUS bit 15) hold
spare_g55_oai22_1,B2,eco14_clear_3,lane 3 (STATUS bit 15) clear or reset
spare_g55_oai22_1,Y,eco14_next_3,lane 3 (STATUS bit 15) next state
spare_g55_aoi22_1,A1,_019320_,lane 3 (STATUS bit 15) status write with strobe 1
spare_g55_aoi22_1,A2,net1445,lane 3 (STATUS bit 15) write data bit 15
spare_g55_aoi22_1,B1,net3006,lane 3 (STATUS bit 15) register reset
spare_g55_aoi22_1,B2,spare_g55_tiehi,lane 3 (STATUS bit 15) tied high
spare_g55_aoi22_1,Y,eco14_clear_n_3,lane 3 (STATUS bit 15) clear or reset inverted
spare_g55_inv_1,A,eco14_clear_n_3,lane 3 (STATUS bit 15) clear or reset
spare_g55_inv_1,Y,eco14_clear_3,lane 3 (STATUS bit 15) clear or reset
spare_g55_nor2_1,A,eco14_status_n,lane 3 (STATUS bit 15) read at the status address
spare_g55_nor2_1,B,eco14_bit_n_3,lane 3 (STATUS bit 15) read at the status address
spare_g55_nor2_1,Y,eco14_read_3,lane 3 (STATUS bit 15) read at the status address
spare_g55_xor2_1,A,_018705_,lane 3 (STATUS bit 15) read data bit 15 of release 1.3
spare_g55_xor2_1,B,eco14_read_3,lane 3 (STATUS bit 15) read data bit 15 added
spare_g55_xor2_1,Y,eco14_rdata_3,lane 3 (STATUS bit 15) read data bit 15
_053348_,A1,eco14_rdata_3,lane 3 (STATUS bit 15) read data bit 15 into its register
_053152_,C,spare_g00_tielo,ID bit 0 cleared
spare_g00_xnor2_1,A,_018528_,ID bit 1 read data of release 1.3
spare_g00_xnor2_1,B,_018509_,ID bit 1 ID address select
spare_g00_xnor2_1,Y,eco14_id1_n,ID bit 1 read data inverted
spare_g00_inv_2,A,eco14_id1_n,ID bit 1 read data
spare_g00_inv_2,Y,eco14_id1,ID bit 1 read data
_053171_,A1,eco14_id1,ID bit 1 read data into its register
