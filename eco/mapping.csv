# ECO 2 connection changes on release 1.4's routed top: each row moves one
# pin from the net it must be on in release 1.4 (empty: an open spare
# output) to its net after the change. New nets start with eco2_.
instance,pin,release_net,eco_net,function
spare_g01_nor0,A,spare_g01_low,_18482_,is_id | is_status
spare_g01_nor0,B,spare_g01_low,_10923_,is_id | is_status
spare_g01_nor0,Y,,eco2_not_id_status,is_id | is_status
spare_g01_nand0,A,spare_g01_high,eco2_not_id_status,read_only
spare_g01_nand0,B,spare_g01_high,_10928_,read_only
spare_g01_nand0,Y,,eco2_read_only,read_only
spare_g01_nor1,A,spare_g01_low,_10931_,word write
spare_g01_nor1,B,spare_g01_low,_10933_,word write
spare_g01_nor1,Y,,eco2_word_write,word write
spare_g01_nand1,A,spare_g01_high,eco2_word_write,ignored write (low)
spare_g01_nand1,B,spare_g01_high,eco2_read_only,ignored write (low)
spare_g01_nand1,Y,,eco2_not_ignored,ignored write (low)
spare_g01_inv0,A,spare_g01_low,eco2_not_ignored,ignored write
spare_g01_inv0,Y,,eco2_ignored,ignored write
spare_g00_nand0,A,spare_g00_high,_10938_,transfer mask of the state machine
spare_g00_nand0,B,spare_g00_high,eco2_not_ignored,transfer mask of the state machine
spare_g00_nand0,Y,,eco2_no_transfer,transfer mask of the state machine
_33156_,B1,_19056_,eco2_no_transfer,transfer mask of the state machine
_33156_,B2,_19056_,eco2_no_transfer,transfer mask of the state machine
spare_g00_nand1,A,spare_g00_high,_21873_,set of WRITE_IGNORED (low)
spare_g00_nand1,B,spare_g00_high,eco2_ignored,set of WRITE_IGNORED (low)
spare_g00_nand1,Y,,eco2_ignored_set_n,set of WRITE_IGNORED (low)
spare_g01_inv1,A,spare_g01_low,eco2_ignored_set_n,set of WRITE_IGNORED
spare_g01_inv1,Y,,eco2_ignored_set,set of WRITE_IGNORED
spare_g01_xor2,A,spare_g01_low,_21873_,refusal of the response
spare_g01_xor2,B,spare_g01_low,eco2_ignored_set,refusal of the response
spare_g01_xor2,Y,,eco2_refused_transfer,refusal of the response
_35940_,B3,_21873_,eco2_refused_transfer,refusal of the response
spare_g00_inv0,A,spare_g00_low,_18476_,STATUS read select
spare_g00_inv0,Y,,eco2_status_read,STATUS read select
spare_g00_aoi22,A1,spare_g00_high,_10939_,WRITE_IGNORED kept
spare_g00_aoi22,A2,spare_g00_high,eco2_status_read,WRITE_IGNORED kept
spare_g00_aoi22,B1,spare_g00_high,eco2_write_ignored_n,WRITE_IGNORED kept
spare_g00_aoi22,B2,spare_g00_high,eco2_write_ignored_n,WRITE_IGNORED kept
spare_g00_aoi22,Y,,eco2_write_ignored_kept,WRITE_IGNORED kept
spare_g00_nor0,A,spare_g00_low,eco2_ignored_set,WRITE_IGNORED set or kept (low)
spare_g00_nor0,B,spare_g00_low,eco2_write_ignored_kept,WRITE_IGNORED set or kept (low)
spare_g00_nor0,Y,,eco2_write_ignored_hold_n,WRITE_IGNORED set or kept (low)
spare_g00_nor1,A,spare_g00_low,_10911_,WRITE_IGNORED next state
spare_g00_nor1,B,spare_g00_low,eco2_write_ignored_hold_n,WRITE_IGNORED next state
spare_g00_nor1,Y,,eco2_write_ignored_next,WRITE_IGNORED next state
spare_g00_dff,D,spare_g00_low,eco2_write_ignored_next,WRITE_IGNORED
spare_g00_dff,QN,,eco2_write_ignored_n,WRITE_IGNORED
spare_g01_oai22,B2,spare_g01_low,_18476_,read data bit 6
spare_g01_oai22,B1,spare_g01_low,eco2_write_ignored_n,read data bit 6
spare_g01_oai22,A1,spare_g01_low,_18526_,read data bit 6
spare_g01_oai22,A2,spare_g01_low,_18526_,read data bit 6
spare_g01_oai22,Y,,eco2_read_bit6,read data bit 6
u_ctrl.u_regs.u_hrdata_bank.g_slice[0].bits[6]$_SDFF_PP0_,D,_18527_,eco2_read_bit6,read data bit 6
spare_g01_aoi22,A1,spare_g01_high,_18454_,read data bit 0
spare_g01_aoi22,B1,spare_g01_high,_18483_,read data bit 0
spare_g01_aoi22,A2,spare_g01_high,_18454_,read data bit 0
spare_g01_aoi22,B2,spare_g01_high,_18483_,read data bit 0
spare_g01_aoi22,Y,,eco2_read_bit0_n,read data bit 0
_32555_,C1,_18455_,eco2_read_bit0_n,read data bit 0
