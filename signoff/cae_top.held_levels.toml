# The crossing of the core status levels from release 1.6 on and in the 1K derivative, where the
# levels with sticky copies pass the status hold first
[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_status_reset.stage1", "u_status_reset.stage2"]
modes = ["func"]
reason = "the ring reset pin is asserted at once and released through the two-flop reset synchronizer of clk that clears the held status levels"

[[crossing]]
scheme = "synchroniser"
from = ["u_status_hold.held", "u_arbiter.fill_busy", "u_sequencer.ready", "u_sequencer.core_up"]
reason = "core status levels read by the ring node through its two-flop status synchronizer; the hold keeps every set of a level with a sticky copy for at least 10 core cycles, over two ring periods, READY and FILL_BUSY are read as live levels, and the core's up level is low for a whole core reset, at least 200 ns"
