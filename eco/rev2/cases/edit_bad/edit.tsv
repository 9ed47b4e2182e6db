# ============================================================================
# edit.tsv : the edit with the reset taken from a net of eight loads
# ============================================================================
#
# use      spare, the name it takes, its cluster, and the Manhattan distance
#          (um) to the farthest cell that it is wired to
# net      a net made by the edit
# connect  instance, pin, and the net that the pin is moved to
#
# Trailer bit 61: truncated = MAJ(truncated, ~count_or_clear, seed_accept),
# built as a mux whose select is truncated XOR ~count_or_clear, and the
# trailer load ORs it into out_seed_data[61]. u_seed._022119_ is
# ~count_or_clear, u_seed._022171_ is ~seed_accept, net11476 is trailer
# load, and u_seed._046795_ is release 1.2's next state of bit 61.
#
# ID register: net11644 decodes data_index 0 and _0832_ is its complement;
# net6516 is data_read. Read data bit 0 is cleared by the decode, and bit 1
# set by data_read AND the decode; net27490 and net27501 are release 1.2's
# bits ahead of their port buffers.

use	spare_s16_sdfrbpq_1_0	u_seed.u_merger.truncated$_DFF_PN0_	s16	101.0
use	spare_s16_buf_2_0	u_seed.u_merger.truncated_clock_buf	s16	177.0
use	spare_s16_xor2_1_0	u_seed.u_merger.truncated_change_xor	s16	87.6
use	spare_s16_inv_1_0	u_seed.u_merger.seed_accept_inv	s16	83.4
use	spare_s16_mux2_1_0	u_seed.u_merger.truncated_next_mux	s16	0.0
use	spare_s16_a21o_1_0	u_seed.u_merger.trailer_bit61_ao	s16	110.6
use	spare_iso_lo_a03_0	u_ahb_regs.read_data_bit0_and	a03	187.6
use	spare_a03_a21o_1_0	u_ahb_regs.read_data_bit1_ao	a03	182.2

net	u_seed.u_merger.truncated
net	u_seed.u_merger.truncated_clock
net	u_seed.u_merger.truncated_change
net	u_seed.u_merger.seed_accept
net	u_seed.u_merger.truncated_next
net	u_seed.u_merger.trailer_bit61
net	u_ahb_regs.read_data_bit0
net	u_ahb_regs.read_data_bit1

# truncated register, on a new clock leaf from the branch of seeds_sent,
# with the seed reset, stitched ahead of out_seed_data[61] in its chain
connect	u_seed.u_merger.truncated_clock_buf	A	clknet_16_4__f__0142_
connect	u_seed.u_merger.truncated_clock_buf	X	u_seed.u_merger.truncated_clock
connect	u_seed.u_merger.truncated$_DFF_PN0_	CLK	u_seed.u_merger.truncated_clock
connect	u_seed.u_merger.truncated$_DFF_PN0_	RESET_B	net19550
connect	u_seed.u_merger.truncated$_DFF_PN0_	D	u_seed.u_merger.truncated_next
connect	u_seed.u_merger.truncated$_DFF_PN0_	SCE	net32568
connect	u_seed.u_merger.truncated$_DFF_PN0_	SCD	_0051_
connect	u_seed.u_merger.truncated$_DFF_PN0_	Q	u_seed.u_merger.truncated
connect	u_seed.u_merger.out_seed_data[61]$_DFFE_PP_	SCD	u_seed.u_merger.truncated

# next state of truncated
connect	u_seed.u_merger.truncated_change_xor	A	u_seed.u_merger.truncated
connect	u_seed.u_merger.truncated_change_xor	B	u_seed._022119_
connect	u_seed.u_merger.truncated_change_xor	X	u_seed.u_merger.truncated_change
connect	u_seed.u_merger.seed_accept_inv	A	u_seed._022171_
connect	u_seed.u_merger.seed_accept_inv	Y	u_seed.u_merger.seed_accept
connect	u_seed.u_merger.truncated_next_mux	A0	u_seed.u_merger.truncated
connect	u_seed.u_merger.truncated_next_mux	A1	u_seed.u_merger.seed_accept
connect	u_seed.u_merger.truncated_next_mux	S	u_seed.u_merger.truncated_change
connect	u_seed.u_merger.truncated_next_mux	X	u_seed.u_merger.truncated_next

# trailer bit 61
connect	u_seed.u_merger.trailer_bit61_ao	A1	u_seed.u_merger.truncated
connect	u_seed.u_merger.trailer_bit61_ao	A2	net11476
connect	u_seed.u_merger.trailer_bit61_ao	B1	u_seed._046795_
connect	u_seed.u_merger.trailer_bit61_ao	X	u_seed.u_merger.trailer_bit61
connect	u_seed.u_merger.out_seed_data[61]$_DFFE_PP_	D	u_seed.u_merger.trailer_bit61

# ID read data bits 0 and 1
connect	u_ahb_regs.read_data_bit0_and	A	net27490
connect	u_ahb_regs.read_data_bit0_and	B	_0832_
connect	u_ahb_regs.read_data_bit0_and	X	u_ahb_regs.read_data_bit0
connect	output27529	A	u_ahb_regs.read_data_bit0
connect	u_ahb_regs.read_data_bit1_ao	A1	net6516
connect	u_ahb_regs.read_data_bit1_ao	A2	net11644
connect	u_ahb_regs.read_data_bit1_ao	B1	net27501
connect	u_ahb_regs.read_data_bit1_ao	X	u_ahb_regs.read_data_bit1
connect	output27540	A	u_ahb_regs.read_data_bit1
