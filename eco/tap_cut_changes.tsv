# release 1.5 on release 1.3's final partition: each row puts a pin on a net, new nets start with eco3_
# instance	pin	net

# early block start, beat_start and framing_error from the framing's own nets (_02105_ is the inverse of
# beat_start, _02106_ of framing_error); the NOR2 that drove the error response's D is free for it
remap1255	A	_02105_
remap1255	B	_02106_

# a waiting read that the start cuts off, in both polarities (_13709_ is the next pending state)
spare_6_and2	A	_13763_
spare_6_and2	B	_13709_
spare_6_and2	Y	eco3_cut
spare_6_nand2	A	_13763_
spare_6_nand2	B	_13709_
spare_6_nand2	Y	eco3_cut_n

# the read no longer waits
spare_6_xor2	A	_13709_
spare_6_xor2	B	eco3_cut
spare_6_xor2	Y	eco3_pending_next
u_tap_readback.pending_q$_SDFF_PP0_	D	eco3_pending_next

# and is answered with an error; the error's D was NOR2(_12650_, net1238)
spare_6_or2	A	_13772_
spare_6_or2	B	eco3_cut
spare_6_or2	Y	eco3_response_valid
u_registers.response_valid$_SDFF_PP0_	D	eco3_response_valid
spare_6_oai21	A1	_12650_
spare_6_oai21	A2	net1238
spare_6_oai21	B	eco3_cut_n
spare_6_oai21	Y	eco3_response_error
u_registers.response_error$_SDFF_PP0_	D	eco3_response_error
