# Release 1.1 change list: LOOP_SHIFT resets to 13 (5'b01101) instead of 12 (5'b01100), so only bit 0's
# synchronous reset value changes, from 0 to 1. In release 1.0 its flop takes D = rst_n & next, where rst_n is
# NAND2 _103350_ of the inverted scan_mode (A) and the inverted second stage of the cfg reset synchronizer (B).
# Release 1.1 needs D = ~rst_n | next = (A & B) | D(1.0), which one AO21 gives without touching a start cell.
# The flop keeps its release 1.0 name, whose $_SDFFE_PN0P_ suffix no longer tells its reset value.
# step	object	master or net	reason
add	eco_loop_shift_reset	AO21x1_ASAP7_75t_R	ORs the cfg reset into LOOP_SHIFT[0]'s next state, so that the bit resets to 1
connect	eco_loop_shift_reset/A1	_103350_/A	inverted scan_mode, so that the reset stays off in scan mode as rst_n does
connect	eco_loop_shift_reset/A2	_103350_/B	inverted second stage of the cfg reset synchronizer, high while the register file is in reset
connect	eco_loop_shift_reset/B	u_registers.loop_shift\[0\]$_SDFFE_PN0P_/D	release 1.0 next state, which is 0 in reset
connect	eco_loop_shift_reset/Y	new:eco_loop_shift_next	release 1.1 next state
connect	u_registers.loop_shift\[0\]$_SDFFE_PN0P_/D	new:eco_loop_shift_next	the flop takes the release 1.1 next state; its scan input and enable stay as they are
