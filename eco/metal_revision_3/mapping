# THE CLEAR PULSE (island 009)
# The soft reset's D is NOR4(net2509, _02081_, net2373, ~host_write_data[0]): the first three are the
# CTRL write's decode, and net2372 is net2373 before its inverter. The spare flop's scan multiplexer
# gives next = SCE ? SCD : D with SCD on the island's tie-low, so
#   clear_pulse <= ~(~net2509 & ~_02081_ & host_write_data[1]) ? 0 : net2372
#               == write & (address == CTRL) & host_write_data[1]
gate clear_decode nor@009 A=net:net2509 B=net:_02081_ Y=new:clear_decode
gate clear_hold nand@009 A=new:clear_decode B=pin:u_core/u_spi_slave/host_write_data[1]$_DFF_PN0_/Q Y=new:clear_hold_n
# The flop takes CLK from a leaf of the CLK tree that drives no sink, and RESET_B from a CLK-domain reset
# net of 5 pins.
gate clear_flop flop@009 SCE=new:clear_hold_n D=net:net2372 CLK=net:clknet_leaf_78__00571_ RESET_B=net:net3281 Q=new:clear_pulse
# _00946_ is TEST_MODE inverted: the test modes hold the clear off, whatever the spare flop holds.
gate clear_test and_or@009 A1=new:clear_pulse A2=net:_00946_ X=new:clear_raw
gate clear_drive buffer@009 A=new:clear_raw X=new:clear

# THE COUNTERS' RESET (islands 013, 004, 006 and 018)
# Eight nets of at most 8 counter flops each, each driven from a CLK-domain reset net of the release by
# a multiplexer (clear ? 0 : reset, its A1 on the island's tie-low) or by an inverter and a NOR
# (~(~reset | clear)). The groups are a least-wire assignment of the 64 flops to the islands' gates.
gate count_reset_0 mux@013 S=new:clear A0=net:net5541 X=new:count_rst_n_0
move u_core/u_ingest/count_pixel_drop[6]$_DFF_PN0_/RESET_B new:count_rst_n_0
move u_core/u_ingest/count_pixel_drop[7]$_DFF_PN0_/RESET_B new:count_rst_n_0
move u_core/u_ingest/count_pixel_drop[9]$_DFF_PN0_/RESET_B new:count_rst_n_0
move u_core/u_ingest/count_pixel_drop[10]$_DFF_PN0_/RESET_B new:count_rst_n_0
move u_core/u_ingest/count_pixel_drop[11]$_DFF_PN0_/RESET_B new:count_rst_n_0
move u_core/u_ingest/count_range[5]$_DFF_PN0_/RESET_B new:count_rst_n_0
move u_core/u_ingest/count_range[9]$_DFF_PN0_/RESET_B new:count_rst_n_0
move u_core/u_reg_file/count_record[2]$_DFF_PN0_/RESET_B new:count_rst_n_0

gate count_reset_1_invert inverter@013 A=net:net3047 Y=new:count_rst_1
gate count_reset_1 nor@013 A=new:count_rst_1 B=new:clear Y=new:count_rst_n_1
move u_core/u_ingest/count_pixel_drop[12]$_DFF_PN0_/RESET_B new:count_rst_n_1
move u_core/u_ingest/count_pixel_drop[13]$_DFF_PN0_/RESET_B new:count_rst_n_1
move u_core/u_ingest/count_range[10]$_DFF_PN0_/RESET_B new:count_rst_n_1
move u_core/u_ingest/count_range[11]$_DFF_PN0_/RESET_B new:count_rst_n_1
move u_core/u_ingest/count_range[12]$_DFF_PN0_/RESET_B new:count_rst_n_1
move u_core/u_ingest/count_range[13]$_DFF_PN0_/RESET_B new:count_rst_n_1
move u_core/u_ingest/count_range[14]$_DFF_PN0_/RESET_B new:count_rst_n_1
move u_core/u_ingest/count_range[15]$_DFF_PN0_/RESET_B new:count_rst_n_1

gate count_reset_2 mux@004 S=new:clear A0=net:net3301 X=new:count_rst_n_2
move u_core/u_ingest/count_pixel_drop[0]$_DFF_PN0_/RESET_B new:count_rst_n_2
move u_core/u_ingest/count_pixel_drop[1]$_DFF_PN0_/RESET_B new:count_rst_n_2
move u_core/u_ingest/count_pixel_drop[2]$_DFF_PN0_/RESET_B new:count_rst_n_2
move u_core/u_ingest/count_pixel_drop[3]$_DFF_PN0_/RESET_B new:count_rst_n_2
move u_core/u_ingest/count_pixel_drop[4]$_DFF_PN0_/RESET_B new:count_rst_n_2
move u_core/u_ingest/count_pixel_drop[5]$_DFF_PN0_/RESET_B new:count_rst_n_2
move u_core/u_ingest/count_pixel_drop[14]$_DFF_PN0_/RESET_B new:count_rst_n_2
move u_core/u_ingest/count_pixel_drop[15]$_DFF_PN0_/RESET_B new:count_rst_n_2

gate count_reset_3_invert inverter@004 A=net:net3301 Y=new:count_rst_3
gate count_reset_3 nor@004 A=new:count_rst_3 B=new:clear Y=new:count_rst_n_3
move u_core/u_reg_file/count_record[4]$_DFF_PN0_/RESET_B new:count_rst_n_3
move u_core/u_reg_file/count_record[5]$_DFF_PN0_/RESET_B new:count_rst_n_3
move u_core/u_reg_file/count_record[9]$_DFF_PN0_/RESET_B new:count_rst_n_3
move u_core/u_reg_file/count_record[10]$_DFF_PN0_/RESET_B new:count_rst_n_3
move u_core/u_reg_file/count_record[12]$_DFF_PN0_/RESET_B new:count_rst_n_3
move u_core/u_reg_file/count_record[13]$_DFF_PN0_/RESET_B new:count_rst_n_3
move u_core/u_reg_file/count_record[14]$_DFF_PN0_/RESET_B new:count_rst_n_3
move u_core/u_reg_file/count_record[15]$_DFF_PN0_/RESET_B new:count_rst_n_3

gate count_reset_4 mux@006 S=new:clear A0=net:net3178 X=new:count_rst_n_4
move u_core/u_ingest/count_cap[1]$_DFF_PN0_/RESET_B new:count_rst_n_4
move u_core/u_reg_file/count_record[0]$_DFF_PN0_/RESET_B new:count_rst_n_4
move u_core/u_reg_file/count_record[1]$_DFF_PN0_/RESET_B new:count_rst_n_4
move u_core/u_reg_file/count_record[3]$_DFF_PN0_/RESET_B new:count_rst_n_4
move u_core/u_reg_file/count_record[6]$_DFF_PN0_/RESET_B new:count_rst_n_4
move u_core/u_reg_file/count_record[7]$_DFF_PN0_/RESET_B new:count_rst_n_4
move u_core/u_reg_file/count_record[8]$_DFF_PN0_/RESET_B new:count_rst_n_4
move u_core/u_reg_file/count_record[11]$_DFF_PN0_/RESET_B new:count_rst_n_4

gate count_reset_5_invert inverter@006 A=net:net3181 Y=new:count_rst_5
gate count_reset_5 nor@006 A=new:count_rst_5 B=new:clear Y=new:count_rst_n_5
move u_core/u_ingest/count_cap[2]$_DFF_PN0_/RESET_B new:count_rst_n_5
move u_core/u_ingest/count_cap[3]$_DFF_PN0_/RESET_B new:count_rst_n_5
move u_core/u_ingest/count_cap[10]$_DFF_PN0_/RESET_B new:count_rst_n_5
move u_core/u_ingest/count_cap[11]$_DFF_PN0_/RESET_B new:count_rst_n_5
move u_core/u_ingest/count_cap[12]$_DFF_PN0_/RESET_B new:count_rst_n_5
move u_core/u_ingest/count_cap[13]$_DFF_PN0_/RESET_B new:count_rst_n_5
move u_core/u_ingest/count_cap[14]$_DFF_PN0_/RESET_B new:count_rst_n_5
move u_core/u_ingest/count_cap[15]$_DFF_PN0_/RESET_B new:count_rst_n_5

gate count_reset_6 mux@018 S=new:clear A0=net:net3157 X=new:count_rst_n_6
move u_core/u_ingest/count_cap[4]$_DFF_PN0_/RESET_B new:count_rst_n_6
move u_core/u_ingest/count_cap[5]$_DFF_PN0_/RESET_B new:count_rst_n_6
move u_core/u_ingest/count_pixel_drop[8]$_DFF_PN0_/RESET_B new:count_rst_n_6
move u_core/u_ingest/count_range[3]$_DFF_PN0_/RESET_B new:count_rst_n_6
move u_core/u_ingest/count_range[4]$_DFF_PN0_/RESET_B new:count_rst_n_6
move u_core/u_ingest/count_range[6]$_DFF_PN0_/RESET_B new:count_rst_n_6
move u_core/u_ingest/count_range[7]$_DFF_PN0_/RESET_B new:count_rst_n_6
move u_core/u_ingest/count_range[8]$_DFF_PN0_/RESET_B new:count_rst_n_6

gate count_reset_7_invert inverter@018 A=net:net2904 Y=new:count_rst_7
gate count_reset_7 nor@018 A=new:count_rst_7 B=new:clear Y=new:count_rst_n_7
move u_core/u_ingest/count_cap[0]$_DFF_PN0_/RESET_B new:count_rst_n_7
move u_core/u_ingest/count_cap[6]$_DFF_PN0_/RESET_B new:count_rst_n_7
move u_core/u_ingest/count_cap[7]$_DFF_PN0_/RESET_B new:count_rst_n_7
move u_core/u_ingest/count_cap[8]$_DFF_PN0_/RESET_B new:count_rst_n_7
move u_core/u_ingest/count_cap[9]$_DFF_PN0_/RESET_B new:count_rst_n_7
move u_core/u_ingest/count_range[0]$_DFF_PN0_/RESET_B new:count_rst_n_7
move u_core/u_ingest/count_range[1]$_DFF_PN0_/RESET_B new:count_rst_n_7
move u_core/u_ingest/count_range[2]$_DFF_PN0_/RESET_B new:count_rst_n_7

# THE WEIGHT SRAM'S RESET
# Two spare flops synchronize RST_N with no asynchronous clear, so their output changes only after a
# CLK edge. Island 009's tie-high holds their RESET_B, and both take the same CLK leaf, which drives one
# sink in the release.
gate weight_sync_1 flop@021 D=net:_00599_ CLK=net:clknet_leaf_38__00571_ RESET_B=net:spare_009_high Q=new:weight_stage_1
gate weight_sync_2 flop@024 D=new:weight_stage_1 CLK=net:clknet_leaf_38__00571_ RESET_B=net:spare_009_high Q=new:weight_stage_2

# The test modes take the CLK domain's reset instead. _00947_ is TEST_MODE through two inverters, and
# net3259 is a buffered copy of the CLK domain's reset beside island 024.
# The clear must settle at the macro's pins before the next CLK edge. Its longest paths run from the
# loader's state and last read count and the arbiter's pending and waited flags, through the loader's
# request and the host's grant, to A_WEN, so those five registers take the multiplexer's output itself
# and skip the inverter pairs below; at 150 MHz and slow they missed the next edge by up to 1.054 ns
# behind the pairs.
gate weight_bypass mux@024 S=net:_00947_ A0=new:weight_stage_2 A1=net:net3259 X=new:weight_rst_n
move u_core/u_engine/u_table_loader/state[0]$_DFFE_PN0P_/RESET_B new:weight_rst_n
move u_core/u_engine/u_table_loader/state[1]$_DFFE_PN0P_/RESET_B new:weight_rst_n
move u_core/u_engine/u_table_loader/issued[4]$_DFF_PN0_/RESET_B new:weight_rst_n
move u_core/u_engine/u_weight_arbiter/waited$_DFF_PN0_/RESET_B new:weight_rst_n
move u_core/u_engine/u_weight_arbiter/pending$_DFFE_PN0P_/RESET_B new:weight_rst_n
move u_core/u_engine/u_weight_arbiter/pending_address[2]$_DFF_PN0_/RESET_B new:weight_rst_n

# Every other register takes an inverter pair: the west or east inverter below the multiplexer, then
# an inverter of its own group. The groups of at most 8 and their islands are a least-wire assignment,
# in which the five registers above give their places to issued[0], issued[1], issued[2],
# pending_address[7] and pending_data[0], whose paths to the macro are short.
gate weight_reset_west inverter@027 A=new:weight_rst_n Y=new:weight_rst_west
gate weight_reset_east inverter@005 A=new:weight_rst_n Y=new:weight_rst_east

gate weight_reset_0 inverter@021 A=new:weight_rst_west Y=new:weight_rst_n_0
move u_core/u_engine/u_table_loader/issued[3]$_DFF_PN0_/RESET_B new:weight_rst_n_0
move u_core/u_engine/u_table_loader/issued[0]$_DFF_PN0_/RESET_B new:weight_rst_n_0
move u_core/u_engine/u_table_loader/stale$_DFFE_PN0P_/RESET_B new:weight_rst_n_0
move u_core/u_engine/u_table_loader/issued[1]$_DFF_PN0_/RESET_B new:weight_rst_n_0
move u_core/u_engine/u_weight_arbiter/pending_address[1]$_DFF_PN0_/RESET_B new:weight_rst_n_0
move u_core/u_engine/u_weight_arbiter/pending_address[4]$_DFF_PN0_/RESET_B new:weight_rst_n_0
move u_core/u_engine/u_weight_arbiter/pending_address[5]$_DFF_PN0_/RESET_B new:weight_rst_n_0
move u_core/u_engine/u_weight_arbiter/pending_address[6]$_DFF_PN0_/RESET_B new:weight_rst_n_0

gate weight_reset_1 inverter@024 A=new:weight_rst_west Y=new:weight_rst_n_1
move u_core/u_reg_file/host_wt_write_data[0]$_DFF_PN0_/RESET_B new:weight_rst_n_1
move u_core/u_reg_file/host_wt_write_data[3]$_DFF_PN0_/RESET_B new:weight_rst_n_1
move u_core/u_engine/u_weight_arbiter/pending_address[0]$_DFF_PN0_/RESET_B new:weight_rst_n_1
move u_core/u_engine/u_weight_arbiter/pending_address[3]$_DFF_PN0_/RESET_B new:weight_rst_n_1
move u_core/u_engine/u_weight_arbiter/pending_data[1]$_DFF_PN0_/RESET_B new:weight_rst_n_1
move u_core/u_engine/u_weight_arbiter/pending_data[2]$_DFF_PN0_/RESET_B new:weight_rst_n_1
move u_core/u_engine/u_weight_arbiter/pending_data[3]$_DFF_PN0_/RESET_B new:weight_rst_n_1
move u_core/u_engine/u_weight_arbiter/pending_data[6]$_DFF_PN0_/RESET_B new:weight_rst_n_1

gate weight_reset_2 inverter@009 A=new:weight_rst_west Y=new:weight_rst_n_2
move u_core/u_reg_file/host_wt_write_data[2]$_DFF_PN0_/RESET_B new:weight_rst_n_2
move u_core/u_reg_file/host_wt_write_data[6]$_DFF_PN0_/RESET_B new:weight_rst_n_2
move u_core/u_reg_file/wt_address[1]$_DFF_PN0_/RESET_B new:weight_rst_n_2
move u_core/u_reg_file/wt_address[2]$_DFF_PN0_/RESET_B new:weight_rst_n_2
move u_core/u_reg_file/wt_address[3]$_DFF_PN0_/RESET_B new:weight_rst_n_2
move u_core/u_reg_file/wt_address[5]$_DFF_PN0_/RESET_B new:weight_rst_n_2
move u_core/u_reg_file/wt_address[6]$_DFF_PN0_/RESET_B new:weight_rst_n_2
move u_core/u_reg_file/wt_address[7]$_DFF_PN0_/RESET_B new:weight_rst_n_2

gate weight_reset_3 inverter@009 A=new:weight_rst_west Y=new:weight_rst_n_3
move u_core/u_reg_file/wt_address[0]$_DFF_PN0_/RESET_B new:weight_rst_n_3
move u_core/u_reg_file/wt_address[4]$_DFF_PN0_/RESET_B new:weight_rst_n_3
move u_core/u_engine/u_table_loader/issued[2]$_DFF_PN0_/RESET_B new:weight_rst_n_3

gate weight_reset_4 inverter@026 A=new:weight_rst_west Y=new:weight_rst_n_4
move u_core/u_engine/u_table_loader/ready$_DFFE_PN0P_/RESET_B new:weight_rst_n_4
move u_core/u_engine/u_table_loader/shadow_flat$_DFF_PN0_/RESET_B new:weight_rst_n_4
move u_core/u_engine/u_table_loader/shadow_index[0]$_DFF_PN0_/RESET_B new:weight_rst_n_4
move u_core/u_engine/u_table_loader/shadow_index[1]$_DFF_PN0_/RESET_B new:weight_rst_n_4
move u_core/u_engine/u_table_loader/shadow_index[2]$_DFF_PN0_/RESET_B new:weight_rst_n_4
move u_core/u_engine/u_table_loader/shadow_index[3]$_DFF_PN0_/RESET_B new:weight_rst_n_4
move u_core/u_engine/u_table_loader/shadow_valid$_DFFE_PN0P_/RESET_B new:weight_rst_n_4
move u_core/u_engine/u_weight_arbiter/pending_address[7]$_DFF_PN0_/RESET_B new:weight_rst_n_4

gate weight_reset_5 inverter@022 A=new:weight_rst_east Y=new:weight_rst_n_5
move u_core/u_reg_file/host_wt_write_data[9]$_DFF_PN0_/RESET_B new:weight_rst_n_5
move u_core/u_engine/u_table_loader/wt_all$_DFF_PN0_/RESET_B new:weight_rst_n_5
move u_core/u_engine/u_table_loader/wt_write$_DFF_PN0_/RESET_B new:weight_rst_n_5
move u_core/u_engine/u_weight_arbiter/pending_data[8]$_DFF_PN0_/RESET_B new:weight_rst_n_5
move u_core/u_engine/u_weight_arbiter/pending_data[9]$_DFF_PN0_/RESET_B new:weight_rst_n_5
move u_core/u_engine/u_weight_arbiter/pending_write$_DFF_PN0_/RESET_B new:weight_rst_n_5
move u_core/u_engine/u_weight_arbiter/pending_data[0]$_DFF_PN0_/RESET_B new:weight_rst_n_5

gate weight_reset_6 inverter@016 A=new:weight_rst_east Y=new:weight_rst_n_6
move u_core/u_reg_file/host_wt_write_data[10]$_DFF_PN0_/RESET_B new:weight_rst_n_6
move u_core/u_reg_file/host_wt_write_data[15]$_DFF_PN0_/RESET_B new:weight_rst_n_6
move u_core/u_engine/u_weight_arbiter/pending_data[10]$_DFF_PN0_/RESET_B new:weight_rst_n_6
move u_core/u_engine/u_weight_arbiter/pending_data[11]$_DFF_PN0_/RESET_B new:weight_rst_n_6
move u_core/u_engine/u_weight_arbiter/pending_data[12]$_DFF_PN0_/RESET_B new:weight_rst_n_6
move u_core/u_engine/u_weight_arbiter/pending_data[13]$_DFF_PN0_/RESET_B new:weight_rst_n_6
move u_core/u_engine/u_weight_arbiter/pending_data[14]$_DFF_PN0_/RESET_B new:weight_rst_n_6
move u_core/u_engine/u_weight_arbiter/pending_data[15]$_DFF_PN0_/RESET_B new:weight_rst_n_6

gate weight_reset_7 inverter@008 A=new:weight_rst_east Y=new:weight_rst_n_7
move u_core/u_reg_file/host_wt_request$_DFF_PN0_/RESET_B new:weight_rst_n_7
move u_core/u_reg_file/host_wt_write$_DFF_PN0_/RESET_B new:weight_rst_n_7
move u_core/u_reg_file/host_wt_write_data[8]$_DFF_PN0_/RESET_B new:weight_rst_n_7
move u_core/u_reg_file/host_wt_write_data[11]$_DFF_PN0_/RESET_B new:weight_rst_n_7
move u_core/u_reg_file/host_wt_write_data[12]$_DFF_PN0_/RESET_B new:weight_rst_n_7
move u_core/u_reg_file/host_wt_write_data[13]$_DFF_PN0_/RESET_B new:weight_rst_n_7
move u_core/u_reg_file/host_wt_write_data[14]$_DFF_PN0_/RESET_B new:weight_rst_n_7
move u_core/u_reg_file/wt_pending$_DFFE_PN0P_/RESET_B new:weight_rst_n_7

gate weight_reset_8 inverter@007 A=new:weight_rst_east Y=new:weight_rst_n_8
move u_core/u_reg_file/host_wt_write_data[1]$_DFF_PN0_/RESET_B new:weight_rst_n_8
move u_core/u_reg_file/host_wt_write_data[4]$_DFF_PN0_/RESET_B new:weight_rst_n_8
move u_core/u_reg_file/host_wt_write_data[5]$_DFF_PN0_/RESET_B new:weight_rst_n_8
move u_core/u_reg_file/host_wt_write_data[7]$_DFF_PN0_/RESET_B new:weight_rst_n_8
move u_core/u_engine/u_weight_arbiter/pending_data[4]$_DFF_PN0_/RESET_B new:weight_rst_n_8
move u_core/u_engine/u_weight_arbiter/pending_data[5]$_DFF_PN0_/RESET_B new:weight_rst_n_8
move u_core/u_engine/u_weight_arbiter/pending_data[7]$_DFF_PN0_/RESET_B new:weight_rst_n_8

# net5557 loses all four of its registers to the new nets. A CLK-domain register beside its buffer moves
# onto it from net3325, so that no net of the release is left driven with no load.
move u_core/u_reg_file/background_weight[3][2]$_DFF_PN0_/RESET_B net:net5557

# REVISION
# Chip metal revision 3
tie u_core/u_reg_file/u_metal_bit_0 high
tie u_core/u_reg_file/u_metal_bit_1 high
