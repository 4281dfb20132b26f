# release 1.4 on release 1.3's final top: each row puts a pin on a net, new nets start with eco2_
# instance	pin	net

# decode of word 0x08 on a top access (request word bits are flop QN, so a 1 means the bit is 0)
spare_30_nand2	A	_00289_
spare_30_nand2	B	_00290_
spare_30_nand2	Y	eco2_word_low_n
spare_41_nand2	A	_00291_
spare_41_nand2	B	_00293_
spare_41_nand2	Y	eco2_word_mid_n
spare_30_nor2	A	eco2_word_low_n
spare_30_nor2	B	eco2_word_mid_n
spare_30_nor2	Y	eco2_word_zero
spare_40_nand2	A	eco2_word_zero
spare_40_nand2	B	_00294_
spare_40_nand2	Y	eco2_word_zero_n
spare_41_or2	A	_00292_
spare_41_or2	B	_02931_
spare_41_or2	Y	eco2_access_n
spare_32_or2	A	eco2_word_zero_n
spare_32_or2	B	eco2_access_n
spare_32_or2	Y	eco2_hold_access_n

# write of ERROR_POWER_HOLD, and the register on the spare flop of group 40 with its synchronous reset
spare_32_nor2	A	eco2_hold_access_n
spare_32_nor2	B	_02932_
spare_32_nor2	Y	eco2_hold_write
spare_32_nand2	A	eco2_hold_write
spare_32_nand2	B	_03730_
spare_32_nand2	Y	eco2_hold_set_n
spare_32_oai21	A1	eco2_hold_write
spare_32_oai21	A2	spare_40_sdfh_scan
spare_32_oai21	B	eco2_hold_set_n
spare_32_oai21	Y	eco2_hold_mux
spare_32_inv	A	_14593_
spare_32_inv	Y	eco2_register_reset_n
spare_32_and2	A	eco2_hold_mux
spare_32_and2	B	eco2_register_reset_n
spare_32_and2	Y	eco2_hold_next
spare_40_sdfh	D	eco2_hold_next

# response at word 0x08 from the top: no SLVERR, read data bit 0 is hold
spare_41_and2	A	_04761_
spare_41_and2	B	_04802_
spare_41_and2	Y	eco2_bus_answer
spare_40_or2	A	eco2_hold_access_n
spare_40_or2	B	eco2_bus_answer
spare_40_or2	Y	eco2_hold_access_end_n
spare_30_and2	A	_25958_
spare_30_and2	B	eco2_hold_access_end_n
spare_30_and2	Y	eco2_response_error
spare_40_nor2	A	eco2_hold_access_end_n
spare_40_nor2	B	spare_40_sdfh_scan
spare_40_nor2	Y	eco2_hold_read
spare_40_and2	A	eco2_hold_read
spare_40_and2	B	_02932_
spare_40_and2	Y	eco2_hold_rdata
spare_30_or2	A	_05876_
spare_30_or2	B	eco2_hold_rdata
spare_30_or2	Y	eco2_response_rdata
u_master.response_error$_DFF_P_	D	eco2_response_error
u_master.response_rdata[0]$_DFF_P_	D	eco2_response_rdata

# window end that stores, sum_last with hold clear, and the count's clear and keep terms
spare_39_nand2	A	_14531_
spare_39_nand2	B	spare_40_sdfh_scan
spare_39_nand2	Y	eco2_window_store_n
spare_12_inv	A	eco2_window_store_n
spare_12_inv	Y	eco2_window_store
spare_12_nand2	A	eco2_window_store_n
spare_12_nand2	B	_05552_
spare_12_nand2	Y	eco2_count_clear
spare_12_and2	A	eco2_window_store_n
spare_12_and2	B	_05552_
spare_12_and2	Y	eco2_count_keep

# sink pins of the count that take the window end: sum_last, its inverse, and the clear (sum_last or reset or control write) in both polarities; the accumulators keep theirs
_36181_	A3	eco2_window_store
_36185_	A3	eco2_window_store
_36192_	A3	eco2_window_store
_36204_	A1	eco2_window_store
_36208_	A3	eco2_window_store
_36216_	A1	eco2_window_store
_36220_	A3	eco2_window_store
_36223_	A3	eco2_window_store
_36232_	A3	eco2_window_store
_36235_	A3	eco2_window_store
_36178_	A1	eco2_count_clear
_36188_	A1	eco2_count_clear
_36196_	A1	eco2_count_clear
_36199_	A1	eco2_count_clear
_36211_	A2	eco2_count_clear
_36211_	A3	eco2_count_clear
_36227_	A2	eco2_count_clear
_36227_	A3	eco2_count_clear
_36178_	B2	eco2_count_keep
_36181_	B2	eco2_count_keep
_36185_	B2	eco2_count_keep
_36192_	B2	eco2_count_keep
_36196_	B2	eco2_count_keep
_36204_	B2	eco2_count_keep
_36208_	B2	eco2_count_keep
_36216_	B2	eco2_count_keep
_36220_	B2	eco2_count_keep
_36223_	B2	eco2_count_keep
_36232_	B2	eco2_count_keep
_36235_	B2	eco2_count_keep
_36188_	B3	eco2_window_store_n
_36199_	B3	eco2_window_store_n
_36211_	B3	eco2_window_store_n
_36227_	B3	eco2_window_store_n

# load of the three results: the keep term of power_x and power_y takes the inverse of the stored window end
_36426_	B2	eco2_window_store_n
