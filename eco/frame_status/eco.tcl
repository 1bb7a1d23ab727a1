# Metal revision 3: bit 0 moves from its low tie to its high tie
revision 0 1

# ANSWER SELECT AND CLEAR
# _03163_ is hop 0, not a response and FRAME's address; net19238 is ring_in_valid after its input buffer.
# The select answers reads and writes alike, while the clear leaves writes out.
create_net frame_select_n
disconnect spare_04_nand2 A
disconnect spare_04_nand2 B
connect spare_04_nand2 A _03163_
connect spare_04_nand2 B net19238
connect spare_04_nand2 Y frame_select_n

create_net frame_select
disconnect spare_04_inv_0 A
connect spare_04_inv_0 A frame_select_n
connect spare_04_inv_0 Y frame_select

# net19225 is ring_in_data[27], the write flag, after its input buffer
create_net frame_clear
disconnect spare_04_nor2 A
disconnect spare_04_nor2 B
connect spare_04_nor2 A frame_select_n
connect spare_04_nor2 B net19225
connect spare_04_nor2 Y frame_clear

# NEW
# NEW is spare_04_flop_0 (Q on scan_spare_04_flop_0); _03635_ is the snapshot capture.
# next = capture ? 1 : (clear ? 0 : NEW), built as clear ? capture : (NEW | capture)
create_net frame_new_or_capture
disconnect spare_04_or2 A
disconnect spare_04_or2 B
connect spare_04_or2 A scan_spare_04_flop_0
connect spare_04_or2 B _03635_
connect spare_04_or2 X frame_new_or_capture

create_net frame_new_next
disconnect spare_04_mux2 A0
disconnect spare_04_mux2 A1
disconnect spare_04_mux2 S
connect spare_04_mux2 A0 frame_new_or_capture
connect spare_04_mux2 A1 _03635_
connect spare_04_mux2 S frame_clear
connect spare_04_mux2 X frame_new_next
disconnect spare_04_flop_0 D
connect spare_04_flop_0 D frame_new_next

# LOST
# LOST is spare_04_flop_1 (Q on scan_spare_04_flop_1); next = !clear & (LOST | capture & NEW).
# The O21AI with B1 on the group's high tie serves as a NOR2.
create_net frame_lost_hold_n
disconnect spare_04_a21oi A1
disconnect spare_04_a21oi A2
disconnect spare_04_a21oi B1
connect spare_04_a21oi A1 _03635_
connect spare_04_a21oi A2 scan_spare_04_flop_0
connect spare_04_a21oi B1 scan_spare_04_flop_1
connect spare_04_a21oi Y frame_lost_hold_n

create_net frame_lost_next
disconnect spare_04_o21ai A1
disconnect spare_04_o21ai A2
connect spare_04_o21ai A1 frame_clear
connect spare_04_o21ai A2 frame_lost_hold_n
connect spare_04_o21ai Y frame_lost_next
disconnect spare_04_flop_1 D
connect spare_04_flop_1 D frame_lost_next

# ANSWER BITS 13 AND 14
# Both answer flops load on ring_in_valid, and for FRAME's address their old data input is 0,
# so each status bit is ORed in ahead of its D pin by spare gates of group 08, beside the flops.
create_net frame_answer13_n
disconnect spare_08_a21oi A1
disconnect spare_08_a21oi A2
disconnect spare_08_a21oi B1
connect spare_08_a21oi A1 frame_select
connect spare_08_a21oi A2 scan_spare_04_flop_0
connect spare_08_a21oi B1 _03299_
connect spare_08_a21oi Y frame_answer13_n

create_net frame_answer13
disconnect spare_08_inv_0 A
connect spare_08_inv_0 A frame_answer13_n
connect spare_08_inv_0 Y frame_answer13
disconnect {ring.ring_out_data[13]$_DFFE_PP_} D
connect {ring.ring_out_data[13]$_DFFE_PP_} D frame_answer13

create_net frame_lost_answer
disconnect spare_08_and2 A
disconnect spare_08_and2 B
connect spare_08_and2 A frame_select
connect spare_08_and2 B scan_spare_04_flop_1
connect spare_08_and2 X frame_lost_answer

create_net frame_answer14
disconnect spare_08_or2 A
disconnect spare_08_or2 B
connect spare_08_or2 A _03304_
connect spare_08_or2 B frame_lost_answer
connect spare_08_or2 X frame_answer14
disconnect {ring.ring_out_data[14]$_DFFE_PP_} D
connect {ring.ring_out_data[14]$_DFFE_PP_} D frame_answer14
