# The crossing of the core status levels in releases 1.0 to 1.5, whose levels reach the ring node
# as the core sets them
[[crossing]]
scheme = "synchroniser"
from = ["lane_error_port", "u_arbiter.fill_busy", "u_fetch.error", "u_sequencer.ready", "u_sequencer.core_up"]
reason = "core status levels sampled by the ring node through its two-flop status synchronizer; a level set for less than a ring period can be missed there"
