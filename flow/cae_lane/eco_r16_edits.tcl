# Release 1.6: the expander's swath end gated by a running swath, from spare cells of release
# 1.4's lane
# The routed lane forms the raw end of a beat, in_valid & in_swath_end, as _00290_ and its
# complement as _00289_. Every cell that reads them as the end of a swath takes the gated end
# instead, finish = raw end & (~idle | in_swath_start): one OAI21 and one inverter of cluster 03,
# which lies between the expander's control cells. The idle register resets to 1, so it holds the
# complement, and its output _00003_ is ~idle. The stage register of the output marker keeps the
# raw end, so a stray beat still leaves with its markers.

# Cluster 03, south row under the expander
eco_pin spare_c03_oai21_0 A1 {_00003_}
eco_pin spare_c03_oai21_0 A2 {in_swath_start}
eco_pin spare_c03_oai21_0 B1 {_00290_}
eco_pin spare_c03_oai21_0 Y eco16_finish_n
eco_pin spare_c03_inv_0 A eco16_finish_n
eco_pin spare_c03_inv_0 Y eco16_finish

# Readers of the end: the flush, the window's clear, the decoder's stop, the swath state and the
# mapping register
eco_pin _03387_ B eco16_finish
eco_pin _05323_ A eco16_finish
eco_pin _06346_ A1 eco16_finish
eco_pin _06349_ A1 eco16_finish
eco_pin _05340_ A eco16_finish_n
eco_pin _06348_ B eco16_finish_n
