# Gate-level patch of the frame-count and revision change, on ECO 1's routed top. Each gate is
# mapped onto the nearest unused spare of its cell; pins that a gate leaves out stay on their tie.
#   gate NAME CELL PIN=NET ...   a spare gate and its connections
#   connect INSTANCE PIN NET     an existing pin moved to another net
# A net written @INSTANCE/PIN is the one on that pin in the start database, @low is the nearest
# spare tie-low net with room for one more pin, and a net named eco2_* is new.

# FRAME NUMBER CLEAR
# Each register's next value is kept unless a frame starts with frame_started low, which loads 0:
# first_frame = new_frame & ~frame_started, where the start database has ~new_frame as the output of
# _13981_. The sixteen bits are split by place into a west and an east group, each with its own
# first_frame and its complement, which keeps those nets short.

gate frame_clear_13 sg13g2_nor2b_1 A=eco2_first_frame_west B_N=@u_tracker.frame_number[13]$_DFFE_PP0P_/D Y=eco2_frame_number_next_13
connect u_tracker.frame_number[13]$_DFFE_PP0P_ D eco2_frame_number_next_13
gate frame_clear_11 sg13g2_nor2b_1 A=eco2_first_frame_west B_N=@u_tracker.frame_number[11]$_DFFE_PP0P_/D Y=eco2_frame_number_next_11
connect u_tracker.frame_number[11]$_DFFE_PP0P_ D eco2_frame_number_next_11
gate frame_clear_15 sg13g2_mux2_1 A0=@u_tracker.frame_number[15]$_DFFE_PP0P_/D S=eco2_first_frame_west X=eco2_frame_number_next_15
connect u_tracker.frame_number[15]$_DFFE_PP0P_ D eco2_frame_number_next_15
gate frame_clear_2 sg13g2_mux2_1 A0=@u_tracker.frame_number[2]$_DFFE_PP0P_/D S=eco2_first_frame_west X=eco2_frame_number_next_2
connect u_tracker.frame_number[2]$_DFFE_PP0P_ D eco2_frame_number_next_2
gate frame_clear_1 sg13g2_and2_1 A=@u_tracker.frame_number[1]$_DFFE_PP0P_/D B=eco2_later_frame_west X=eco2_frame_number_next_1
connect u_tracker.frame_number[1]$_DFFE_PP0P_ D eco2_frame_number_next_1
gate frame_clear_0 sg13g2_and2_1 A=@u_tracker.frame_number[0]$_DFFE_PP0P_/D B=eco2_later_frame_west X=eco2_frame_number_next_0
connect u_tracker.frame_number[0]$_DFFE_PP0P_ D eco2_frame_number_next_0
gate frame_clear_9_n sg13g2_nand2_1 A=@u_tracker.frame_number[9]$_DFFE_PP0P_/D B=eco2_later_frame_west Y=eco2_frame_number_clear_n_9
gate frame_clear_9 sg13g2_inv_1 A=eco2_frame_number_clear_n_9 Y=eco2_frame_number_next_9
connect u_tracker.frame_number[9]$_DFFE_PP0P_ D eco2_frame_number_next_9
gate frame_clear_8_n sg13g2_nand2_1 A=@u_tracker.frame_number[8]$_DFFE_PP0P_/D B=eco2_later_frame_west Y=eco2_frame_number_clear_n_8
gate frame_clear_8 sg13g2_inv_1 A=eco2_frame_number_clear_n_8 Y=eco2_frame_number_next_8
connect u_tracker.frame_number[8]$_DFFE_PP0P_ D eco2_frame_number_next_8
gate first_frame_west sg13g2_nor2_1 A=@_13981_/X B=@u_tracker.frame_started$_DFFE_PP0P_/Q Y=eco2_first_frame_west
gate later_frame_west sg13g2_or2_1 A=@_13981_/X B=@u_tracker.frame_started$_DFFE_PP0P_/Q X=eco2_later_frame_west

gate frame_clear_10 sg13g2_nor2b_1 A=eco2_first_frame_east B_N=@u_tracker.frame_number[10]$_DFFE_PP0P_/D Y=eco2_frame_number_next_10
connect u_tracker.frame_number[10]$_DFFE_PP0P_ D eco2_frame_number_next_10
gate frame_clear_14 sg13g2_nor2b_1 A=eco2_first_frame_east B_N=@u_tracker.frame_number[14]$_DFFE_PP0P_/D Y=eco2_frame_number_next_14
connect u_tracker.frame_number[14]$_DFFE_PP0P_ D eco2_frame_number_next_14
gate frame_clear_7 sg13g2_mux2_1 A0=@u_tracker.frame_number[7]$_DFFE_PP0P_/D S=eco2_first_frame_east X=eco2_frame_number_next_7
connect u_tracker.frame_number[7]$_DFFE_PP0P_ D eco2_frame_number_next_7
gate frame_clear_12 sg13g2_mux2_1 A0=@u_tracker.frame_number[12]$_DFFE_PP0P_/D S=eco2_first_frame_east X=eco2_frame_number_next_12
connect u_tracker.frame_number[12]$_DFFE_PP0P_ D eco2_frame_number_next_12
gate frame_clear_4 sg13g2_and2_1 A=@u_tracker.frame_number[4]$_DFFE_PP0P_/D B=eco2_later_frame_east X=eco2_frame_number_next_4
connect u_tracker.frame_number[4]$_DFFE_PP0P_ D eco2_frame_number_next_4
gate frame_clear_6 sg13g2_and2_1 A=@u_tracker.frame_number[6]$_DFFE_PP0P_/D B=eco2_later_frame_east X=eco2_frame_number_next_6
connect u_tracker.frame_number[6]$_DFFE_PP0P_ D eco2_frame_number_next_6
gate frame_clear_3_n sg13g2_nand2_1 A=@u_tracker.frame_number[3]$_DFFE_PP0P_/D B=eco2_later_frame_east Y=eco2_frame_number_clear_n_3
gate frame_clear_3 sg13g2_inv_1 A=eco2_frame_number_clear_n_3 Y=eco2_frame_number_next_3
connect u_tracker.frame_number[3]$_DFFE_PP0P_ D eco2_frame_number_next_3
gate frame_clear_5_n sg13g2_nand2_1 A=@u_tracker.frame_number[5]$_DFFE_PP0P_/D B=eco2_later_frame_east Y=eco2_frame_number_clear_n_5
gate frame_clear_5 sg13g2_inv_1 A=eco2_frame_number_clear_n_5 Y=eco2_frame_number_next_5
connect u_tracker.frame_number[5]$_DFFE_PP0P_ D eco2_frame_number_next_5
gate first_frame_east sg13g2_nor2_1 A=@_13981_/X B=@u_tracker.frame_started$_DFFE_PP0P_/Q Y=eco2_first_frame_east
gate later_frame_east sg13g2_or2_1 A=@_13981_/X B=@u_tracker.frame_started$_DFFE_PP0P_/Q X=eco2_later_frame_east

# FRAME STARTED
# Cleared while the sequencer is idle (state 0), so that the next run's first frame restarts the
# count. _14718_ gives ~(state[1] | state[0]); its next value was frame_started | new_frame at
# _27349_'s A_N input.
gate sequence_running sg13g2_nand2b_1 A_N=@u_sequencer.state[2]$_DFFE_PP0P_/Q B=@_14718_/Y Y=eco2_sequence_running
gate frame_started_kept sg13g2_and2_1 A=@u_tracker.frame_started$_DFFE_PP0P_/Q B=eco2_sequence_running X=eco2_frame_started_kept
connect _27349_ A_N eco2_frame_started_kept

# REVISION 0x02
# _26468_ is the INFO read's select of the constant bits. Bit 8 loses it (its gate's A_N input tied
# low) and bit 9 gains it.
connect _26487_ A_N @low
gate revision_bit9 sg13g2_or2_1 A=@u_axi.s_axi_rdata[9]$_DFFE_PP0P_/D B=@_26468_/Y X=eco2_read_data_next_9
connect u_axi.s_axi_rdata[9]$_DFFE_PP0P_ D eco2_read_data_next_9
