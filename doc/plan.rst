Contagem-CAE design plan
========================

Contagem-CAE is the care-area decoder and threshold-map expander of the
inspector's detection ASIC. Every pixel of the 32-pixel stream leaves it with
the 8-bit region ID of the care area it falls in and with that region's 24-bit
bright/dark threshold pair. The care-area map of one die, for one swath and one
sensor tap, is stored run-length coded. Four identical lane partitions, one
per tap, expand their maps in step with the pixels. The top fetches the next
swath's maps from frame memory into the lanes' shadow banks, sequences the
swaths and carries the register-ring node.

What is seen at the ports and registers is given in "Contagem-CAE interface
specification". This plan is the design behind it. It derives the main sizes
and margins. A measured figure names the run that made it (runs 001 to 005
in runs/, or a make target), and a figure that no run has measured yet is
marked as an estimate.

Levels, clocks and modes
------------------------

=============== ============== ================================ ====================== =======
level           module         placed as                        synthesized cells (a)  SRAMs
=============== ============== ================================ ====================== =======
lane partition  ``cae_lane``   ``u_lane0`` to ``u_lane3``       5,727 each             4 each
top             ``cae_top``    the block                        4,426                  none
=============== ============== ================================ ====================== =======

(a) First synthesis at ``LOOKAHEAD_DEPTH`` = 48, run 002.

Lane k serves tap k, and lane 0 is the northernmost. The lane is hardened once
and placed four times, so the whole block holds 27,334 synthesized cells
(lane x 4 + top) and 16 SRAMs. The plan started from about 75,000 cells, an
estimate made before any synthesis. That size is corrected to the synthesized
one, and nothing is padded to reach it (see `Sizing and verification`_).

============ ========= ========= ==================================================
clock        func      shift     domain
============ ========= ========= ==================================================
``clk``      8.47 ns   40 ns     every lane and every top unit but the ring node
``ring_clk`` 25 ns     40 ns     ring node only, asynchronous to ``clk``
============ ========= ========= ==================================================

There are two modes. In ``func`` both clocks run at their own rates. In
``shift`` the tester drives both clock pins at 25 MHz with ``test_mode`` and
``scan_en`` at 1. The two domains meet only in the ring node's handshakes,
which are described under `Top units`_.

Lane data flow
--------------

Pixel path
~~~~~~~~~~

The pixel path is a fixed pipeline of six registers from the west pins to the
east pins. It advances in every cycle and valid travels with the data, so a
beat that is on the west pins in cycle n is on the east pins in cycle n + 6,
whatever the gaps in the stream.

===== ====== ================================================================
stage level  register
===== ====== ================================================================
1     top    west station, at the pins
2     lane   input port register, near the lane's west edge
3     lane   expand: the run boundary of the beat and its 8 region IDs
4     lane   join: each pixel's threshold pair, joined with the pixel
5     lane   output port register, near the lane's east edge
6     top    east station, at the pins
===== ====== ================================================================

The six cycles follow from the boundaries. The top registers every pixel port
at its pins (stations 1 and 6), so that its port budgets (3.4 ns in, 4.2 ns
out) are met within the strips and don't depend on the lanes' placement. Every
lane port is registered on both sides of the boundary, which gives stages 2
and 5. The lane's own work needs two stages, one to expand and one to join.
That uses the whole 6-cycle limit, so no further station can be added anywhere
on the path. All four lanes are the same netlist and the top's stations are
alike, so the latency is the same on every tap.

Map path
~~~~~~~~

The map path runs ahead of the pixels and is decoupled from them by the
lookahead FIFO::

  active run-code bank -> code register -> run decoder -> lookahead FIFO
    -> expander window -> threshold lookup -> join

The run decoder (``cae_run_decoder``) reads one code in every cycle at
sequential addresses. The end-of-line code is folded into the run before it as
a line-end flag, so the FIFO holds runs only (region, length and flag, 25
bits). The expander (``cae_expander``) keeps a window of the current and the
next run and the current run's remaining length. Runs are at least 16 pixels,
so a beat holds at most one run boundary and the window takes at most one run
from the FIFO per beat. The remaining-length update is a 16-bit subtract and
compare, which must close in one cycle.

The threshold lookup (``cae_threshold_join``) reads a run's record when the
run enters the window's next slot. The record is registered at the bank's
pins at the end of the following cycle. The run is needed by the expand stage
two beats after it entered the slot at the earliest, and the join is one stage
later still, so the record is in place with a cycle to spare.

Decoder timing
~~~~~~~~~~~~~~

The 512x32 bank's data arrive 6.77 ns after the clock at the slow corner with
OCV (placed timing, run 003), too late to be decoded in the cycle in which they
are read. Each bank's DOUT therefore goes straight into the code register at
its pins, and the decoder chooses the next address in the cycle after. The
read in between has already gone to the next sequential address. When the
decoder jumps instead, that read is dropped, and each jump costs one bubble.

The example die of the interface specification ("Care-area maps", four runs,
an end of line and a repeat of 1,999 with the die-end bit) is read like this:

===== ============ ================== ===========================================
cycle address read code register      decoder
===== ============ ================== ===========================================
1     1            run (address 0)    run 0
2     2            run (1)            run 1
3     3            run (2)            run 2
4     4            run (3)            run 3
5     5            end of line (4)    sets the line-end flag of run 3
6     6            repeat (5)         jumps to 0, the line's first code
7     0            code 6             dropped (bubble)
8     1            run (0)            first replay, run 0
...
12    5            end of line (4)    replay done, jumps to 0 again
13    0            repeat (5)         dropped (bubble)
===== ============ ================== ===========================================

During a replay the decoder jumps back at the line's end-of-line code, so the
repeat is read only once (cycle 6) and a replay costs the line's runs, its end
of line and one bubble. After the last replay it goes on after the repeat, or
to address 0 when the die ends, at the cost of the same one bubble.

FIFO depth and why it does not stall
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The pixel input has no ready, so the expander must never wait for a run. We
compare, for each kind of line, the decoder's code cycles with the beats in
which the expander uses the same runs. A line has L beats and r runs. The
interface specification sets L at 8 or more, and runs of at least 16 pixels
(2 beats) give r at most L/2, so L - r is at least 4.

================================== ================ ========= =================
part of the code stream            code cycles      beats     decoder gains
================================== ================ ========= =================
line coded once                    r + 1            L         L - r - 1 >= 3
line coded once, die ends          r + 2            L         L - r - 2 >= 2
first pass of a repeated line      r + 3            L         L - r - 3 >= 1
each replay                        r + 2            L         L - r - 2 >= 2
a repeat after a repeat, N >= 1    N(r + 2) + 2     N L       N(L - r - 2) - 2 >= 0
a repeat after a repeat, N = 0     1                0         -1
================================== ================ ========= =================

The first pass of a repeated line is its runs, the end of line, the repeat and
the bubble. With the shortest line (L = 8, r = 4) that is 7 code cycles
against 8 beats. So on every row but the last the decoder keeps level or
gains, and it can only run ahead until the FIFO is full.

Within a line the decoder falls behind only while it reads codes that carry no
run. The longest such stretch is 4 cycles (end of line, bubble, a repeat after
a repeat, bubble). In 4 beats (32 pixels) the expander can take at most 2 runs,
because run boundaries are at least 16 pixels apart. The decoder's write path
(code register, the hold for the end-of-line check, the FIFO write) adds about
3 cycles, in which up to 2 more runs may be taken. By this hand count about 4
entries besides the window's two slots cover the worst moment of any line,
well below the smallest accepted depth of 16.

The reference model's depth check (``python3 -m model.depth --range 16 48``,
run 002) runs every depth from 16 to 48 against the worst legal streams,
die-end jumps after worst-case lines included. It finds no underrun at any
depth in the range. The lowest FIFO fill it sees is this:

=============== ================================
depth           lowest FIFO fill (entries)
=============== ================================
16 and 17       10
18              11
19              12
20              13
21 to 48        14
=============== ================================

The same run gives the prime: the first beat of a swath can be taken 5 cycles
after the swap reaches the decoder.

The last row of the first table is outside this guarantee. A repeat with
N = 0 plays nothing, and when it follows another repeat it costs a code cycle
with no beat to match. A chain of them longer than the decoder's lead starves
the expander at every depth, which the depth check shows as well. The
interface specification states the caveat, in that its throughput guarantee
holds only for maps in which every repeat that follows a repeat has N of at
least 1. An encoder has no reason to write such a chain, since it plays
nothing.

``LOOKAHEAD_DEPTH`` is 48, the largest depth that the check accepts, because
it comes nearest the planned size (run 002).

Memories
--------

Each lane holds two ``RM_IHPSG13_1P_512x32_c2_bm_bist`` run-code banks and two
``RM_IHPSG13_1P_256x32_c2_bm_bist`` threshold banks, behind the wrappers
``cae_sram_512x32`` and ``cae_sram_256x32``. The wrappers tie the BIST inputs
inactive and ``A_DLY`` to 1. Single-port macros serve because a bank is
either read by its lane or written by a fill, never both within one swath.

================ ================== =========================== =====================
macro            size (kit's LEF)   access, slow corner         left of 8.47 ns
================ ================== =========================== =====================
512x32 run code  416.64 x 191.34 um 6.46 ns (6.78 ns with OCV)  1.44 ns
256x32 threshold 416.64 x 118.78 um 5.22 ns (5.48 ns with OCV)  2.74 ns
================ ================== =========================== =====================

The access times are read from the macros' slow-corner Liberty at 0.19 ns clock
slew and 10 fF load, and the last column is 8.47 ns less the 0.25 ns setup
uncertainty and the access time with 5% OCV. The register setup time and the
wire from the pin come out of that. Placed timing agrees with the table. The
run-bank DOUT arrives at 6.77 ns, and the worst read path into its register
has +0.914 ns of slack (run 003). After routing and sign-off extraction the
worst read path has +1.036 ns (run 004). Both rest on the kit's Liberty model
of the SRAMs.

The two banks of a pair sit 416.64 + 20 = 436.64 um apart, so DOUT[i] of one
bank is 437 um from DOUT[i] of the other. A select mux in front of one register
would put at least 218 um of wire on one leg, which the 1.44 ns can't carry
with margin. Each bank's DOUT is therefore registered near its own pins, and
the bank select follows these registers.

Top units
---------

===================== ======================== ============================ ==========================================================
unit                  module                   planned in                   job
===================== ======================== ============================ ==========================================================
fetch port            ``cae_fetch``            north strip                  request and response channels, one request at a time
prefetch arbiter      ``cae_prefetch_arbiter`` north strip, west end        the lanes' fill jobs in turn, each 64-bit beat as two writes
swath sequencer       ``cae_swath_sequencer``  north strip                  fill on commit, the one swap decision, ``READY``, swath count
register-ring node    ``cae_ring_node``        south strip (placed north)   frames, registers, pass-through, handshakes to the core
pipeline stations     ``cae_station``          west and east strips, spine  pixel in and out registers, hop registers
reset synchronizers   ``cae_reset_sync``       west strip (``rst_n``),      assert at once, release after two clock edges
                                               south strip (``ring_rst_n``)
status hold           ``cae_status_hold``      north strip (from 1.6)       each set of a level with a sticky copy for 10 to 17 cycles
===================== ======================== ============================ ==========================================================

The write spine is one shared bus (``wr_valid``, ``wr_lane``, ``wr_bank``,
``wr_addr``, ``wr_data`` and ``wr_last``, 46 bits). The arbiter registers it
once, and a hop register for each lane, fed from that spine register, sits at
the lane's west edge. Every lane is therefore one hop from the arbiter. The
plan had chains of hops with segments under 700 um, but the single hop meets
timing, although the trunk to lane 3 is one segment of about 2 mm (run 005).
The last write to each bank carries ``wr_last`` on the same path, so a lane
marks its shadow full only after every write has reached it.

Configuration lives in the ring domain. Ring writes go to staging registers,
a commit copies them into hold registers in one ring cycle, and a four-phase
request (two-flop synchronizers each way) has the core copy them. The hold
registers and the core's snapshot register have no reset and load only while
their handshake is idle. Besides these handshakes, the ring node reads the
core's status levels (READY, FILL_BUSY, the core's up level, the fetch error
level and the sixteen lane flags) through a two-flop synchronizer of its own.
From release 1.6 the levels that it keeps sticky copies of pass the status
hold first ("Release 1.6: swath ends and held status levels"). Each crossing
has a maximum delay of one core period (8.47 ns).

The core's copy of the configuration is 8 x 32 bits of bases and a 16-bit tag,
272 bits, and the arbiter reads one 32-bit base at a time through a select.
The ring node was planned in the south strip beside the ring pins. Placement
regions for the units failed in global placement, and the node was placed in
the north strip with the sequencer and the arbiter instead. Its ring pins stay
on the south edge, so the ring nets run the height of the block to it, which
the ring's 12.5 ns budget allows. Its crossings and its port timing pass there
(run 005), and the configuration copy no longer has to climb the block.

Swath sequencing
----------------

A swath's maps are 4 x (512 + 256) = 3,072 words, which the frame memory
delivers as 3,072 / 2 = 1,536 beats of 64 bits in eight requests. The write
spine takes one 32-bit word per cycle, so the fetch port takes at most one
beat every other cycle and a fill needs at least 3,072 cycles of spine time.
Each of the eight requests adds its handshake (about 2 cycles) and the
controller's latency L\ :sub:`m`, since only one is outstanding at a time:

  fill time = 3,072 + 8 (2 + L\ :sub:`m`) cycles = about 3,090 cycles + 8 L\ :sub:`m`

That is 26.0 us plus eight memory latencies at 8.47 ns (estimate, no run has
measured a whole fill yet). The host commits a swath's configuration while
the swath before it runs, so that the fill is done before that swath ends.

The sequencer takes one swap decision for all four lanes. It swaps when every
shadow bank is full, the fill's tag is the next swath's number and no swath is
running, and only within 32 cycles after the swath-end beat was on the west
pins. The limit does not apply while the sequencer waits for the first swath,
which it does after a core reset and again after a missed swath. A fill whose
tag has gone by in 16-bit serial order is passed and never swapped in. The
interface specification gives these rules in full ("Swaths, fills and swaps").

The registers between the sequencer and the lanes are these, as built:

======================================================== =====================================
path                                                     registers
======================================================== =====================================
sequencer to ``seq_swap`` and ``seq_clear`` of each lane the sequencer's output register, one hop
                                                         at the lane's west edge and the lane
                                                         port register
``seq_full``, ``seq_idle`` and ``seq_error`` back        the lane's output register and one
                                                         return register in the top
arbiter to the write port of each lane                   the spine register, one hop and the
                                                         lane port register
======================================================== =====================================

Every lane sees the same depth, so the swap reaches all four in the same
cycle. The plan had four hops on each path, one for every 640 um of the west
strip. Because one hop meets timing (run 005), the swap and the status come
back three cycles sooner than planned.

With the swath-end beat on the west pins in cycle t, the latest decision is
in cycle t + 32. The swap then passes the sequencer's output register, the
hop and the lane's port register, and the decoder primes in the 5 cycles
after that (run 002). The earliest first beat of the next swath is on the
west pins at t + 65, after the 64 idle cycles, so about 25 cycles are left
(by the register count).

The fill's timing was measured on the RTL with a short simulation of the top,
which has no record in runs/:

=============================================================== ===========================
case                                                            result
=============================================================== ===========================
``READY`` after the fill's last response beat, nothing holding  7 cycles
the swap back
earliest swap after the swath-end beat                          4 cycles
fill whose last beat comes up to 22 cycles after the            swapped in
swath-end beat
fill whose last beat comes 26 to 46 cycles after it             not swapped in
=============================================================== ===========================

The interface specification promises a swap for a fill whose last beat is
taken up to 8 cycles after the swath-end beat and none from 40 cycles on, and
``READY`` within 40 cycles of the last beat. The measured edge, between 22
and 26 cycles, and the 7 cycles to ``READY`` lie inside those bounds.

Ports and budgets
-----------------

Budgets count from the mean arrival of the clock at the registers, so the
tree's insertion delay is not part of them. Every top input is driven by
``sg13g2_buf_4`` and every top output is loaded with 20 fF. The specification's
budgets leave this much of the period inside the block:

================ ============== ============================= ================================
interface        top edge       external budget               left inside (period - 0.25 ns)
================ ============== ============================= ================================
pixel in         west           input 3.4 ns                  4.82 ns, pins to west station
pixel out        east           output 4.2 ns                 4.02 ns, east station to pins
fetch            north          3.8 ns each way               4.42 ns each way
ring             south          12.5 ns each way (25 ns)      12.25 ns each way
test (shift)     south          25% of 40 ns each way         29.75 ns
================ ============== ============================= ================================

The pin sides and orders are listed under `Floorplan`_ and in "Contagem-CAE
integration notes".

Lane ports
~~~~~~~~~~

Every lane port but clock, reset and test is registered on both sides of the
boundary. The lane's ``rst_n`` comes from the top's synchronizer and is timed
as a synchronous input. The lane's first runs used a starting budget of
3.0 ns on the top side of every port.

The final budgets come from flat timing of the routed top (``make
lane-budgets``). For each port group we take the latest top side as measured
from the mean clock arrival in two builds of the top, add 0.25 ns and round
up to 0.1 ns. The lane side is what is left, 8.47 - 0.25 ns less the budget.
The budgets were first set after run 005. The clock trunk moved the top's
registers against the lanes', and the top sides of run 008 and of the build
after it (on budgets raised once) took ``wr_*``, ``scan_en``, ``pix_out_*``
and ``scan_out*`` past their budgets less the margin, so those were raised.
Run 009 is within every budget less its margin:

=================== ====== ===== ============== ============== ============= ==========
ports               dir    pins  top side, 008  top side, 009  budget        lane side
=================== ====== ===== ============== ============== ============= ==========
``pix_in_*``        in     101   2.08 ns        2.20 ns        2.8 ns        5.42 ns
``wr_*``            in     44    1.53 ns        1.21 ns        2.2 ns        6.02 ns
``seq_swap``,       in     2     0.79 ns        0.79 ns        2.2 ns        6.02 ns
``seq_clear``
``rst_n``           in     1     3.84 ns        2.22 ns        5.4 ns        2.82 ns
``scan_en``         in     1     4.59 ns        4.55 ns        4.9 ns        3.32 ns
``scan_in*``        in     2     4.39 ns        4.10 ns        4.7 ns        3.52 ns
``pix_out_*``       out    357   1.62 ns        1.86 ns        2.2 ns        6.02 ns
``seq_idle``        out    1     0.97 ns        0.99 ns        1.8 ns        6.42 ns
``seq_full*``       out    2     0.69 ns        0.70 ns        1.4 ns        6.82 ns
``seq_error*``      out    4     0.75 ns        0.80 ns        1.2 ns        7.02 ns
``scan_out*``       out    2     4.42 ns        4.37 ns        5.1 ns        3.12 ns
=================== ====== ===== ============== ============== ============= ==========

The minimum budgets stay at 0 ns. The top's earliest arrival was below that
on ``pix_in_*`` and ``wr_*`` in run 008 (by 0.05 and 0.06 ns) and on
``wr_*`` and ``seq_swap`` in run 009 (by 0.004 and 0.04 ns). A lane built to
-0.1 ns missed hold from ``pix_in`` by 0.007 ns in its own sign-off, so these
few hundredths are left to flat timing, which checks the paths across the
boundary as they are.

The lane must close against these budgets in all four placed contexts, and
the lane's constraints carry them. The lane of run 004 was built before they
were derived, since they come from the top built on it.

Floorplan
---------

Lane
~~~~

The lane is 1,787.04 x 544.32 um (3.28:1), long axis west to east, with a core
of 1,766.88 x 521.64 um (3,681 sites by 138 rows of 0.48 x 3.78 um). The
outline was derived from the synthesized area of run 002 at 53% utilization
of the core by standard cells and SRAMs:

================================================ ===================================================
quantity                                         value
================================================ ===================================================
SRAM area                                        2 x 416.64 x 191.34 + 2 x 416.64 x 118.78
                                                 = 258,417 um\ :sup:`2`
standard cells, without buffers                  153,952 um\ :sup:`2`
scan swap (2,596 flops from 48.99 to 63.50 um2)  + 37,681 um\ :sup:`2`
clock tree, repair and ties                      + 20%, giving 229,960 um\ :sup:`2`
core at 53%                                      (258,417 + 229,960) / 0.53 = 921,465 um\ :sup:`2`
================================================ ===================================================

The SRAM row fixes the width. Four macros of 416.64 um and three 20 um gaps
make 1,726.56 um, and 20 um of cells at each end, snapped to whole sites,
give the core's 1,766.88 um.
The height then follows from the area, so the aspect is 3.28:1 and not the
3:1 that the specification asks for about. At 3:1 the utilization would fall
to about 46%. The placed lane fills 51.1% of its core (run 003), and the
routed one 52.3% with the tree, repair buffers and ties (run 004).

The four SRAMs form one row along the south edge of the core, at
y = 11.34 um, mirrored (MX) so that their pins face north. From west to east
they are run bank 0, run bank 1, threshold bank 0 and threshold bank 1, 20 um
apart. The gaps are hard placement blockages, since cells in a 20 um slot
between two macros would have little track access.

================= ====================== ================
macro             x (um)                 top edge (um)
================= ====================== ================
run bank 0        30.24 to 446.88        202.68
run bank 1        466.88 to 883.52       202.68
threshold bank 0  903.52 to 1,320.16     130.12
threshold bank 1  1,340.16 to 1,756.80   130.12
================= ====================== ================

The logic band runs above the row, 532.98 - 202.68 = 330.3 um high. From west
to east it holds the input and write-port registers, the decoder over the run
banks, the FIFO, then the expander, lookup and join over the threshold banks,
and the output registers at the east edge. The threshold banks are
191.34 - 118.78 = 72.56 um lower than the run banks, which opens a pocket
853.28 um wide (two banks and their gap) and 72.56 um high, about
61,900 um\ :sup:`2`. The threshold DOUT registers sit there, right at the
pins.

The west edge carries ``pix_in_*``, ``wr_*``, ``seq_*``, test, ``clk`` and
``rst_n``, 162 pins. The east edge carries ``pix_out_*``, 357 pins. None go on
the north or south edges. Of the 519 pins, 340 are on Metal3 and 179 on
Metal5. ``clk`` sits at y = 370.4 um, near the middle of the logic band, so
that the top's tree reaches the four lanes alike.

Lane signals use Metal1 to Metal5. The SRAMs block Metal1 to Metal4 over their
area, so over the row only Metal5 is free.

Top
~~~

The top is 1,927.2 x 2,458.48 um, and every release has this floorplan and
these pins (release 1.2 fixes each pin where release 1.0's placed top has it).
The lanes stand in one column, north to south, all R0, with 30.24 um channels
between them (run 005).

============= ============= ========================================================================
part          size (um)     contents
============= ============= ========================================================================
west strip    60 wide       pixel-in stations, write spine hops, sequencer hops, ``clk`` and
                            ``rst_n`` pins
lanes         1,787.04 x    four, at x = 60 and y = 1,784.16, 1,209.6, 635.04 and 60.48 (lane 0
              544.32        to lane 3)
channels      30.24 high    repeaters and buffers, 8 rows
east strip    80.16 wide    1,428 pixel-out station flops, status
north strip   130 high      fetch port, arbiter, sequencer, ring node
south strip   60.48 high    ring and test pins
============= ============= ========================================================================

The sums are 60 + 1,787.04 + 80.16 = 1,927.2 um wide and
60.48 + 4 x 544.32 + 3 x 30.24 + 130 = 2,458.48 um high. The lanes cover
4 x 972,722 = 3.89 mm\ :sup:`2` of the top's 4.74 mm\ :sup:`2`, 82%. The
specification allows channels of at most 40 um. No top signal crosses a lane
(the lanes keep Metal1 to Metal5 and their TopMetal1 grid), so every top net
runs in the strips and channels. The placed top fills 89.0% of its core with
the lanes counted as macros (run 005).

The east strip is the densest. Its 1,428 station flops (4 taps x 357) cover
about 90,700 um\ :sup:`2` as ``sg13g2_sdfrbpq_1``, half of the strip's
80.16 x 2,268 um beside the lanes before clock gates and buffers (estimate).
At a placement density of 0.40 the stations spilled into the corners and
global routing failed. At 0.65 they stay beside their lanes and the top routes
with no overflow (run 005).

Two units sit away from where the first plan put them, and both are kept
after measuring the paths they serve (``make data-paths``, run 009, centre of
the launching registers to centre of the capturing ones, and the setup slack
at the slow corner in flat timing):

=================================== ============ ===========
path                                span         slack
=================================== ============ ===========
write spine, arbiter to hop 0       284 um       +5.802 ns
write spine, arbiter to hop 1       946 um       +4.118 ns
write spine, arbiter to hop 2       1,460 um     +3.229 ns
write spine, arbiter to hop 3       1,917 um     +3.992 ns
commit word, ring node to sequencer 293 um       +6.971 ns
ring input pins to the ring node    2,365 um     +2.980 ns
ring node to the ring output pins   817 um       +10.320 ns
=================================== ============ ===========

The ring node stands in the north strip, not in the south strip beside its
pins. Unit regions for it failed at placement, and the placer put it next to
the sequencer and the fetch port that it talks to. That is the better place:
the ring is 9 bits each way at 40 MHz, while the commit word that the node
hands to the sequencer is 272 bits at the core clock. The narrow ring now
crosses the die and the wide word stays within 300 um, and the ring's input
path still has 3.0 ns to spare.

The write spine is one register stage in the arbiter feeding one hop per
lane, at each lane's west edge, instead of segments under 700 um. The longest
run, 1,917 um to lane 3's hop, is buffered by repair and leaves 3.99 ns
of its 8.47 ns period, so a second stage would add a cycle of fill latency
and 44 registers for nothing.

The top's pins, and the order that a neighbour must follow, are these
(``make pin-orders``):

====== ============================================================================== ======
edge   ports, in order                                                                pins
====== ============================================================================== ======
west   ``pix_in_*`` by tap, tap 0 at the north, each tap beside its lane's west pins,   406
       and ``clk`` and ``rst_n`` at mid-height
east   ``pix_out_*`` by tap, tap 0 at the north, each tap beside its lane's east pins   1,428
north  ``fetch_*``, request channel west of the response channel                      109
south  ``ring_*``, ``ring_clk``, ``ring_rst_n``, ``scan_*``, ``test_mode``              46
====== ============================================================================== ======

Power grid
----------

The static IR drop limit of 3% per rail is shared between the levels, since
their drops add: 1.5% in the lane and 1.5% in the top. That is 18 mV of the
1.2 V nominal supply on each level, or 16.2 mV at the slow corner's 1.08 V.

The lane's grid has Metal1 rails in every row and TopMetal1 straps 2.2 um wide
at a 75.6 um pitch that run north to south over the whole lane and are the
lane's supply pins. Metal5 straps 2 um wide at a 15 um pitch run west to east
over each SRAM. The SRAMs bring their supply up on upright Metal4 stripes, VDD
and VSS alternating every 11.24 um across each macro, and the Metal5 straps
cross every one of them. Because the supply pins run the full height of the
lane, any top strap that crosses the lane meets all of them, and the lanes
need no alignment to the top's grid.

The top's grid is TopMetal2, 4.8 um wide at a 50.4 um pitch, west to east over
everything, joined to the lanes' TopMetal1 by TopVia2 wherever they cross. The
top's own rows in the strips and channels get Metal1 rails and TopMetal1
straps below it. The supply enters on the TopMetal2 straps at the west and
east edges, where the chip grid continues them. The kit's TM2.bR rule (5 um
between lines wider than 5 um that run side by side for over 50 um) does not
apply to straps of 4.8 um. The project's own spacing check (``make
tm2-spacing``) found no violation on the top's GDS (run 005).

For the top's share, a strap fed at both ends with its load spread along it
drops I x R / 8 at the middle, where R is its end-to-end resistance. One
TopMetal2 strap (14.5 mOhm per square) of 4.8 x 1,927.2 um has
R = 0.0145 x 1,927.2 / 4.8 = 5.82 Ohm, so it may carry
0.018 x 8 / 5.82 = 25 mA for 18 mV. With about 48 straps of each rail that is
about 1.2 A (estimate). The block draws 78.5 mW on the sign-off's workload,
about 65 mA at 1.2 V, far below that, and the sign-off measured a static drop
of 0.275% in the top and 0.063% in a lane (run 009).

Clock tree
----------

``clk`` enters at the west edge at mid-height, in the channel between lanes 1
and 2. Every lane has its own tree below its clock pin, and the top has a
trunk that reaches the four lane pins alike and strip taps that feed the top's
registers. ``ring_clk`` enters on the south edge and serves the ring node
alone, through a tree that the clock-tree step builds.

This section describes releases 1.0 and 1.1. Release 1.2 keeps the lane tree
and the trunk, takes the lanes' delay chain out and clocks the top's registers
on purpose against the lanes, as the section `Release 1.2 clock structure`_
derives.

Lane tree
~~~~~~~~~

The lane's pin sits on its west edge at y = 370.4 um, so its tree must reach
1,787 um to the east. The library's fanout limit of 8 binds clock nets too, so
the leaf clusters hold 8 sinks at most. With the stock settings (inverter
pairs of every size, a buffer every 160 um) the tree had 17 to 20 levels and
delayed the registers by 1.87 ns at the slow corner. We build it from buffers
of size 8 and 16 alone, up to 450 um apart, which reach the far end in 8 or 9
levels. ``make clock-report`` gives, over the lane's registers:

========== ======== =================== =================== ==================
tree       levels   insertion, slow     insertion, fast     spread, slow/fast
========== ======== =================== =================== ==================
stock      17 to 20 1.85 to 1.87 ns     0.75 to 0.76 ns     0.28 / 0.12 ns
as built   8 to 9   1.53 to 1.57 ns     0.61 to 0.63 ns     0.25 / 0.10 ns
========== ======== =================== =================== ==================

Insertion is the mean late arrival of a group (decoder, FIFO, expander, join,
the lane's own registers), and the spread runs from the earliest early to the
latest late arrival of all registers, OCV derates included (stock: run 007,
as built: run 009). The SRAMs are clocked about 0.1 ns before the registers.
The lane's timing views give its insertion as 1.33 ns at the slow corner and
0.54 ns at the fast one (the mean of their earliest and latest register,
without derates), a ratio of 0.40.

Top trunk
~~~~~~~~~

``flow/cae_top/clock_trunk.tcl`` builds the trunk before the clock-tree step,
finding the lanes, their clock pins and the strips by query. It is an H of
``sg13g2_buf_16`` in the west strip at x = 40 um: a root at the middle of the
four lane pins, one buffer for each pair, and one tap beside each lane's pin,
so that each lane pin is three equal buffers from ``clk`` (and the five delay
buffers of the balancing step below). Every top register and clock gate
belongs to the band of the lane beside it (the channels split at their
middle, the north strip joins lane 0 and the south strip lane 3) and hangs on
one of that band's strip taps:

* the west tap, beside the lane tap, for the west strip (pixel-in stations,
  write hops, sequencer, fetch and arbiter in the north-west corner),
* the east tap, at the end of a branch that drops from the lane tap to the
  channel under the lane and runs east in it with a repeater every 450 um at
  most (four repeaters and the tap over about 2,230 um), for the east strip,
* a tap of its own for every clock gate with more than 64 registers behind it
  (the stations' data gates, the sequencer's configuration gate and the
  fetch port's beat gate), beside the strip tap of its side, so that a deep
  gated tree neither waits for nor holds back the rest of its strip.

A lane and the stations that trade data with it thus share the trunk down to
their lane tap. The clock-tree step then builds only the trees behind the
clock gates (first) and below the strip taps (second), so that the second
pass counts the time behind each gate. ``ring_clk`` gets its tree in the
second pass.

Balance point
~~~~~~~~~~~~~

The lanes' registers are clocked at their pin plus the insertion delay of
their view. The top's registers must meet them at both corners, because the
top's stations launch into the lanes and capture from them, and because the
port budgets count from the mean arrival, which the lanes' 10,400 registers
dominate in flat timing. ``flow/cae_top/clock_balance.tcl`` reads the arrival
of every strip tap's registers with both corners loaded and compares it with
its lane's pin plus the view's insertion. As the tree step left them (run
009), most taps were early, by 0.42 to 0.70 ns at the slow corner and 0.04 to
0.24 ns at the fast one. The east stations' data gates and the sequencer's
gate were late, by 0.15 to 0.77 ns slow and 0.17 to 0.42 ns fast.

The two kinds scale differently between the corners. A chain of buffers
delays by 0.41 times as much at the fast corner as at the slow one, the same
ratio as the lane's own tree, which is cells too. The east gates were late by
0.55 to 1.1 times as much at the fast corner as at the slow one: their branch
is 2,230 um of wire with five buffers, and wire delay barely changes between
the corners. A tap that is balanced at the slow corner is then still late at
the fast one, where hold is decided.

So the balance is struck at the fast corner. The error weighed for each tap
is the larger of the fast corner's error and a fifth of the slow corner's. A
fifth, because flat timing has 0.85 ns of setup slack at the slow corner
(run 009), while every 0.1 ns of hold missed at the fast corner costs a delay
cell on each bit of a station. The step then:

#. delays the four lane pins alike by the chain of ``sg13g2_buf_8`` that
   leaves the fewest registers late at the fast corner, counted by how late,
   within 0.6 ns at the slow corner: five buffers, 0.536 ns slow,
#. moves a tap that is still late up the trunk, one buffer at a time, while
   that lowers its weighed error (the sequencer's gate by one buffer, east
   station 1's by two),
#. puts a chain of delay buffers ahead of each tap that is early, as long as
   lowers its weighed error (0 to 11 buffers).

After it, every tap is within 0.04 ns of its lane at the fast corner but east
station 1's gate, which is 0.15 ns late, and within -0.04 to +0.23 ns at the
slow corner. In flat timing the top's registers arrive at 2.30 to 2.59 ns
(slow) and 0.97 to 1.10 ns (fast), the lanes' at 2.30 to 2.38 ns and 0.94 to
0.97 ns (run 009). The lane pins' chain is what takes the top's insertion over
2 ns: it trades 0.54 ns of insertion at the slow corner for the east
stations' hold.

========================= ====================== ======================
figure                    run 007                run 009
========================= ====================== ======================
insertion, slow           3.63 to 3.91 ns        2.28 to 2.59 ns
insertion, fast           1.50 to 1.61 ns        0.92 to 1.10 ns
hold buffers at the top   3,700 (at the limit)   2,142
flat hold, fast           +0.069 ns              +0.090 ns
========================= ====================== ======================

The hold buffers that remain are mostly one delay cell for each bit of a port
or station: the port budgets' minimum delay is 0 ns against the mean arrival,
so each pixel-in and pixel-out bit and each station bit needs about 0.15 ns
(the 0.05 ns hold uncertainty and the 0.1 ns repair margin) beyond its own
clock-to-output delay. About 1,900 of the top's flops sit on such paths.
Flat hold at the fast corner stays 0.010 ns short of the 0.10 ns aimed at:
its worst paths run from the east stations to ``pix_out_*``, whose budget
counts from the mean arrival, and that mean moves by a few tens of ps between
the top's own timing (the lanes as macros) and flat timing (the lanes'
registers counted). Raising the top's hold margin to 0.12 ns to cover it ran
hold repair into its buffer limit in a trial build.

``scan_en`` reaches about 3,100 scan flops of the top. Repair buffered it as
one chain, up to 55 buffers and 6.7 ns deep, which missed its budget by up to
1.34 ns in flat timing depending on placement.
``flow/cae_top/scan_enable_tree.tcl`` takes that chain out after detailed
placement and has the tree builder put a tree of about 500 buffers on it.

Clock gates (``cae_clock_gate``, wrapping ``sg13g2_slgcp_1`` with its test
enable on ``test_mode``) sit on the FIFO entries, on the pipeline stages by
valid and on the configuration registers, 59 in each lane (run 002).

Test
----

The design has full scan with muxed-D scan flops, swapped in after the
floorplan and stitched by location after global placement. No chain crosses a
domain or ends on a synchronizer's first stage. ``test_mode`` holds the clock
gates open and makes each synchronized reset follow its pin. ``scan_en`` gets
its own buffer tree.

======== =============================== ==================
chains   contents                        flops per chain
======== =============================== ==================
0 to 7   the lanes, lane k has 2k, 2k+1  1,298
8 to 10  the top's ``clk`` flops         848, 851, 848
11       the top's ``ring_clk`` flops    625
======== =============================== ==================

The longest chain takes 1,298 x 40 ns = 52 us to load at 25 MHz. ``make
scan-shift`` traces and shifts every chain of the final netlists of both
levels.

Sizing and verification
-----------------------

``LOOKAHEAD_DEPTH`` was to be set within 16 to 48, within the range that the
depth check shows free of stalls, so that the block comes nearest the planned
75,000 cells. At depth 32 the lane synthesized to 4,834 cells and the top to
4,426 with the lanes as black boxes (run 001). At 48 the lane is 5,727 cells
(5,346 without buffers, 2,596 flops, 59 clock gates) and all levels count
27,334 (run 002). Depth 48 is the largest that the check accepts and comes
nearest, so the planned size is corrected to the synthesized one, and nothing
is padded.

The reference model and the testbench are written from the interface
specification. The sustained workload run prints ``FIGURE pixels_per_cycle``,
and every run prints ``FIGURE latency_cycles`` (the largest seen on any tap)
and ``FIGURE latency_spread_cycles`` (largest less smallest over all taps and
beats). They are held to 32, 6 and 0.

RTL freeze
----------

The RTL is frozen at commit 3bd96a4, with these outlines:

=========== ======================== ==================================================
level       outline                  set from
=========== ======================== ==================================================
lane        1,787.04 x 544.32 um     its placed cell area at 53% utilization
top         1,927.2 x 2,458.48 um    its floorplan
=========== ======================== ==================================================

From the freeze on, an RTL change needs a reason from a report, a review or a
failing test.

Release 1.1 ECO
---------------

Release 1.1 adds REV and LANE_MASK to the ring node ("Contagem-CAE interface
specification", section "Register ring"). It is built as an ECO on release
1.0's routed top, so the RTL of the freeze and every script of release 1.0
stay as they are and still rebuild it. The RTL change is a patch
(eco/rtl.patch) that make applies to a copy under build/eco/src, together
with the testbench's patch. The lane does not change.

We write the logic difference as a small module on the nets of the routed
top (eco/cae_ring_node_eco.v), because release 1.0 reads 0 at 0x2B and 0x2C,
so the new read data can be ORed into the old next state of
``ring_out_data``. The module holds the four mask registers, decodes
0x2B and 0x2C from ``reg_address``, gates each lane's synchronized levels
before they reach the sticky flags, and moves the end of the map by clearing
the outside bit for the two new addresses. It synthesizes alone to 51 cells
with 4 flops. The ring node synthesized alone grows from 1,243 to 1,280
cells between the releases (make eco-difference), so the splice costs about
14 cells more than a resynthesis would, and moves nothing.

flow/cae_top/eco.tcl then works on release 1.0's 6_final database in this
order:

#. Find the nets that the module reads by query: the Q nets of the ring
   node's registers by their RTL names, the status synchronizer's outputs 19
   to 4 (the lane levels), and the D inputs of ``ring_out_data[4:0]`` and
   ``address_outside``. Bits 7 to 5 of both new registers read 0, so those bits
   of ``ring_out_data`` are left alone.
#. Create the module's cells, its registers under the names that synthesis
   of the patched top gives them, as scan flops.
#. Hand the D inputs and the sticky flags' level inputs to the module's
   outputs. The synchronizer outputs keep their scan connection.
#. Put each cell that drives a taken-over pin at that pin's register, and the
   rest at the middle of what they connect to.
#. Hang each new register on the ring clock leaf with room (under the fanout
   limit of 8) whose buffer is nearest, and take its reset and scan enable
   from the nearest drivers with room. Stitch it into chain 11 behind a
   register of the same leaf that is no synchronizer's first stage.
#. Tap each ring input pin on the buffered copy nearest to its new loads,
   through a buffer of the ECO's own.
#. Place each new cell in the nearest run of fill cells wide enough for it.
   Those fill cells come out and no start cell moves.
#. Repair with every start cell and net held: wires over 800 um are
   buffered, and the ECO's own paths get 1.5 ns of setup margin and the
   flow's hold margin.
#. Route again only the nets whose pins changed, incrementally, then fill
   the gaps and write 6_1_fill, from which the flow's report and GDS stages
   write the ECO'd top.

The mask nets run the height of the west strip, from the flops beside lane 1
to each lane's status registers, and the read data runs from the frame decode
in the north strip to ``ring_out_data`` beside lane 2, so repair buffers
them. The west strip's routing is full, so the router moves
neighbouring wires when it routes them: the frozen check counts every net
whose wires changed, and the ECO's own nets are about an eighth of them (run
011).

Release 1.2 clock structure
---------------------------

Release 1.2 has release 1.1's function and release 1.0's floorplan, grid,
pins and trunk, laid out again from the patched RTL
(flow/cae_top/config_r12.mk). Every pin is fixed where release 1.0's placed
top has it (pins_r12.tcl), so the chip sees the same outline and pin order.
What changes is where the top's registers sit in time against the lanes, and
how hold is repaired. Release 1.0's scripts are untouched and still rebuild
its top.

Where release 1.1's hold cells were
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make hold-groups`` puts each hold cell of a routed top in the group of the
port or pin beyond it. Release 1.1's 2,142 cells (run 011) were 722 from the
lanes to the east stations, 718 from the east stations to the ``pix_out_*``
pins, 391 from the ``pix_in_*`` pins to the west stations, and 311 on the
fetch port, scan paths, the ring node and other logic (run 013).

Two causes account for nearly all of them. First, the taps were balanced to
the lanes, so each station met hold on one side by a few tens of ps at best.
The west stations sat 0.05 to 0.09 ns after the mean arrival that the input
budgets count from, east stations 2 and 3 0.05 to 0.10 ns before it, and hold
repair then gave every bit of those stations a cell. Second, the hold repair
pads ends that meet its margin only narrowly: on a trial build it found 321
ends under the margin of 0.1 ns and inserted 1,931 cells with the padding,
against 290 without it (run 013).

Clock arrival by design
~~~~~~~~~~~~~~~~~~~~~~~

The lanes keep their pins on their trunk taps, with no delay chain (release
1.0 put five ``sg13g2_buf_8`` there, 0.536 ns at the slow corner). The top's
registers are moved against them in two steps.

After the clock trees are built, flow/cae_top/clock_ahead.tcl moves the east
branches and the taps of the clock gates one trunk level up, from the output
of their lane tap to its input. One ``sg13g2_buf_16`` of the trunk is about
0.09 ns at the fast corner and 0.27 ns at the slow one. A lane's outputs come
0.79 ns after its pin at the fast corner at the earliest (its timing view),
and an east station must be clocked 0.15 ns before that for hold with the
repair's margin, so at most 0.64 ns after its lane's pin. The stations sit
at the end of a 2 mm branch (four repeaters, the gate tap, the gate and four
tree levels), and a branch whose stations still come later than that moves
to the trunk's root. In run 014 that was the branches of lanes 0 to 2 (0.67
to 0.74 ns), and lane 3's stayed (0.59 ns). A gated tree that comes more than
0.3 ns after the top's mean at the slow corner also moves to the root: the
sequencer's configuration copy is 248 registers along a millimetre of the
north strip, and its tree is ten levels deep (1.6 ns). The west strip taps
stay on the lane taps, because the hops and station controls on them launch
into the lanes. The step counts every trunk buffer's pins afterwards and
stops over the fanout limit of 8 (run 014: the root drives 6 pins, the two
pair buffers 5 each and each lane tap 3).

After global routing, flow/cae_top/clock_offsets.tcl delays each strip tap by
whole ``sg13g2_buf_4`` cells placed behind it (0.05 to 0.06 ns fast, 0.14 to
0.15 ns slow each), or takes such cells away, on the global routes' wires.
The placement's estimate put the trunk and the east branches up to 0.3 ns
apart from their global routes at the slow corner (run 013), which is more
than the windows that the stations have. For each tap the step times every
end that the tap's clock moves, once as it stands and once with one buffer
more, so that each end's share of the shift is measured (-1 where the tap
captures, +1 where it launches). It then chooses the number of buffers that
leaves the fewest ends under the hold margin, with these prices:

* a delay buffer counts as ten hold cells, since it switches with the clock,
* an end that would fall under 0.5 ns of setup slack at the slow corner
  counts as 1,000,
* every 10 ps by which a register of the tap would leave a window from
  0.35 ns before to 0.40 ns after the top's mean arrival counts as 100 hold
  cells. The sign-off allows 0.5 ns either side (3% of the period or 500 ps,
  with macros). The window keeps 0.1 ns for the change from global routes to
  extraction, and 0.15 ns on the early side, where flat timing's mean, which
  the lanes move later, leaves less room.

Port paths are timed against the mean arrival, which the taps move as they
move, so the step keeps the constraints' reference register and corrects
each port path by the distance from that register to the mean as it stands;
the constraints pick their reference anew once the step is done. Passes over
the taps repeat until one changes nothing, four at most (three in run 014).

Hold repair and its margins
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Hold is repaired once the taps are set, on the global routes, with the
flow's margin of 0.1 ns and only at ends that miss it. After detailed
routing, flow/cae_top/post_route_r12.tcl repairs once more on the extracted
wires, with a margin of 0.12 ns: flat timing's aim of 0.10 ns, plus the
0.02 ns by which the hop-to-lane paths came out of routing worse than their
global routes. Flat timing counts the port budgets from the mean of the
registers of both levels, and the lanes hold 10,384 of the 12,931. For this
repair the ports of ``clk`` are timed as flat timing reads them, later by the
lanes' share of the distance between the lanes' registers and the top's own
mean (lane_arrival.tcl, from each lane's pin and its view's latest
insertion).

Tree cells and the core reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The trees below the taps drive their sink clusters with ``sg13g2_buf_2`` or
``sg13g2_buf_4`` in place of the lane's sizes 8 and 16, with the same limit of
0.18 ns on register clock pins at the slow corner. A cluster of the top spans
a few tens of microns in a strip. A trial with release 1.0's sizes drew
1.2 mW more (run 013).

The synchronized core reset reaches the top's registers and the lanes'
``rst_n``. Repair buffered it for slew as a chain over 20 buffers deep, whose
recovery check at the far hops kept 0.48 ns of slack at the slow corner, so
flow/cae_top/reset_tree.tcl replaces that chain by a tree, as
scan_enable_tree.tcl does for ``scan_en`` (run 013).

Routing room in the strips
~~~~~~~~~~~~~~~~~~~~~~~~~~

``make strip-route-use`` reads the global router's guides and gives, for each
layer of each strip, the share of the capacity that the router had (after its
layer adjustments) that the guides use. The west strip is 60 um wide and
2.3 mm tall, and carries the write spine, the ring, the scan chains and the
status levels along its whole height beside the station and hop registers.
Its Metal2 and Metal4 were at 99.6% and 92.8% in release 1.0, and are at the
figures of run 014 in release 1.2. The east strip's layers are under 50%.

The 140 MHz grade
-----------------

Release 1.3 is a faster grade of release 1.2 that drops into the same place
on the chip: ``clk`` at 7.14 ns (140 MHz) in place of 8.47 ns, with the same
function, outline, pins, port delays in ns, ring, scan and latency in cycles.
The RTL is release 1.1's (rtl/ with eco/rtl.patch), synthesized again at the
shorter period. The top's constraints read the period from ``CORE_PERIOD``
(8.47 ns unless it is set), so both grades share them. The lane has
constraints of its own, since its budgets differ, and is laid out again with
its own pins and clock structure (flow/cae_lane/config_140mhz.mk). The top
keeps release 1.2's floorplan, pins and scripts (flow/cae_top/config_140mhz.mk).

Where 7.14 ns fails on release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Timed at 7.14 ns as it stands, release 1.2 misses in three places (run 016).
Flat timing at the slow corner fails only on the run banks' reads (216
endpoints, 54 in each lane, worst -0.420 ns) and on one recovery check of
the core reset at a far write hop (-0.351 ns). Flat hold is unchanged at
+0.107 ns. The lane alone also fails its own boundary and reset paths, but
only because release 1.0's budgets give the top most of a period that is now
1.33 ns shorter. The top alone fails the core reset's recovery at the same
hop, the ring reset's recovery in shift mode (-0.405 ns, a test-mode path
from the south pins to the ring node in the north strip, held to one core
period) and the lane view's minimum period.

The run banks' read is the one path that no placement closes with the
clock as it is. The worst one in run 016 starts at the bank's clock pin at
1.513 ns, takes 6.795 ns to ``A_DOUT`` (6.47 ns in the kit's slow Liberty at
its 29 fF of load, with the 5% derate), 0.207 ns through a buffer, and must
meet the scan flop's setup of 0.355 ns before its clock at 1.449 ns (early
derate) of the next cycle, less 0.25 ns of uncertainty. The two clock paths
share the lane's tree down to its fourth level, which gives back 0.107 ns of
reconvergence pessimism, so the slack is -0.425 ns and not -0.531 ns. The
bank's address path has 1.02 ns to spare at the same corner, of which
0.93 ns is two hold delay cells in front of ``A_ADDR``, and the rest of its
fanin is the decoder's next-address logic, which has to finish in the cycle.

Lane clock structure
~~~~~~~~~~~~~~~~~~~~

The lane's clock now has two parts below its pin:

* the register tree, which the clock-tree step builds over every register
  and clock gate of the lane, from ``sg13g2_buf_8`` and ``sg13g2_buf_16`` up
  to 450 um apart, with clusters of 8 sinks driven by ``sg13g2_buf_4`` and
  clock pins no slower than 0.18 ns at the slow corner. Its skew bound of
  0.15 ns is the step's aim, and the step has reported up to 0.19 ns,
* the memory branch (flow/cae_lane/sram_clock.tcl), built after the tree: a
  ``sg13g2_buf_16`` at the clock pin starts two chains of ``sg13g2_buf_16``
  with a repeater every 400 um at most, one to a buffer midway between the
  two run banks' clock pins and one to a buffer midway between the two
  threshold banks' pins. Both chains run down to the row just above the run
  banks and across it, and the threshold chain drops into the threshold
  banks' pocket at its end, so that no repeater lands on a memory. The
  memories' clock pins are taken off the net before the tree is built
  (sram_clock_detach.tcl), so that the tree does not balance them with the
  registers, and the branch is held against repair.

The memories are thus clocked ahead of the registers on purpose. A run bank
needs its clock early by the 0.42 ns that its read misses by, the 0.11 ns of
reconvergence credit that a branch of its own loses, and margin. Its address
path can give the 1.02 ns that it has only because the hold delay cells in
front of it go: with the memory clocked early, hold into the memories gains
the offset at the fast corner and needs no padding, so sram_hold.tcl is left
out of this grade. The branch puts the run banks two ``sg13g2_buf_16`` from
the pin and the threshold banks four, which gives these offsets in the lane
that was signed off (run 018, on its global routes):

================= ========= =========== =========== =========== ===========
memory            branch    clock, slow offset,     clock, fast offset,
                  buffers               slow                    fast
================= ========= =========== =========== =========== ===========
run banks         3         0.48 ns     -1.00 ns    0.22 ns     -0.43 ns
threshold banks   5         0.74 ns     -0.73 ns    0.35 ns     -0.30 ns
================= ========= =========== =========== =========== ===========

The offset is the memory's clock arrival less the mean arrival of the lane's
2,596 registers (1.48 ns slow, 0.65 ns fast), early and late averaged.
Against its registers each memory then keeps this slack (ns, setup at the
slow corner and hold at the fast one, worst pin of each group):

================= ========== ========== ========== ========== ===========
memory            address    data in    write en   enable     data out
================= ========== ========== ========== ========== ===========
run bank 0        1.02/0.42  5.31/0.21  2.53/0.59  1.40/0.62  0.55/1.74
run bank 1        1.06/0.35  4.82/0.28  3.39/0.60  1.87/0.59  0.37/1.75
threshold bank 0  4.53/0.20  4.61/0.31  4.28/0.47  1.73/0.53  1.43/1.47
threshold bank 1  4.60/0.29  4.10/0.43  4.22/0.49  1.69/0.54  1.75/1.45
================= ========== ========== ========== ========== ===========

``make r13-sram-clock`` gives these tables on a saved stage. The run banks'
reads keep 0.55 and 0.37 ns and their address paths about 1.0 ns, so an
offset 0.3 ns smaller would balance them better, and the threshold banks
have more than a nanosecond on every side but hold. The data outputs lose
the offset on hold and keep more than 1.4 ns, since the memories' fastest
read is 1.84 ns.

The tree cells trade power against insertion. Trial builds at the clock
tree (run 017) gave, with the kit's typical Liberty and a default activity:

============================================ =============== ================
leaf cells of the register tree              mean insertion  clock network
                                             (slow corner)   power
============================================ =============== ================
``sg13g2_buf_8`` and ``sg13g2_buf_16`` (1.0)  1.50 ns         3.82 mW
``sg13g2_buf_4``                             1.59 ns         3.06 mW
``sg13g2_buf_2`` and ``sg13g2_buf_4``        1.87 ns         2.71 mW
============================================ =============== ================

The top balances its registers to the lanes' registers and must keep its
own mean arrival within 2.0 ns at the slow corner, which release 1.2 met with
1.91 ns on a lane of 1.55 ns (flat clock report, run 009). The smallest
cells would put the top near 2.2 ns, so the leaves are ``sg13g2_buf_4``. The
signed-off lane's registers sit 1.58 ns after its pin at the slow corner and
0.66 ns at the fast one (the sign-off's mean arrival, run 018), and its
timing view gives the longest clock path as about 1.35 and 0.52 ns without
derates, which is what the top's scripts read. The top then came to 1.988 ns
(run 018).

Listed offsets
~~~~~~~~~~~~~~

The four memories are the only cells of the lane clocked apart on purpose.
They are on no port path, so the sign-off's window for port registers does
not apply to them. Their offsets are timed by the sign-off at both corners
and in both modes. In shift mode the memories are not in a chain and their
paths have the 40 ns period.

Lane pins
~~~~~~~~~

The sequencer's ports (``seq_*``) move from the lane's west edge to its east
edge, beside ``pix_out_*``, so that the top's status levels and swap and
clear signals run down the east strip, whose layers were under half full in
release 1.2. The west edge keeps ``pix_in_*``, the write port ``wr_*``,
``clk``, ``rst_n`` and the test ports, 153 pins, and the east edge has 366.
A first trial also moved the write port east (run 017). The top then placed
the write hops beside the lanes' east edges and its spine turned the north
east corner beside lane 0, where global routing stopped at 661% of capacity,
so the write port stays west. The top's own pins do not move. With the
sequencer's ports east, the west strip's worst layer is Metal4 at 88.9% of
the global router's adjusted capacity and Metal2 at 82.7%, and the east
strip's worst is Metal2 at 79.3% (run 018), against release 1.2's 96.5%
west and 45.1% east.

Lane budgets of the 140 MHz grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The budgets are the lane's constraints (constraints/cae_lane_140mhz.func.sdc)
and were derived from routed 140 MHz tops, over all four lanes, as
scripts/check_lane_budgets.tcl measures the top's side of each port from the
lane's mean clock arrival (``make r13-budget-checks``). The same script then
holds the routed top to them at both corners and fails on any port that is
over. The top's side of a port moved by up to 0.4 ns from one build of the
top to the next (``seq_idle`` 1.0 to 1.8 ns, ``scan_en`` 3.7 to 4.5 ns), so a
maximum is the latest top side seen plus at least 0.25 ns, and more where
the lane's own path from or to the pin has room: at its budget every lane
port still keeps 0.3 ns or more of setup in the lane alone. The minimum is
given at each corner, since the top's registers sit up to 0.2 ns later
against the lanes' at the slow corner than at the fast one. A minimum of one
value for both corners cost the lane 694 hold cells (run 017), against 47 now.
The sign-off names the corner that it times, and a session with the slow
corner alone takes the slow value. The flow, with both corners in one
session, takes the fast one, where hold binds.

=================== ====== ===== =========== ============ ============
ports               dir    pins  maximum     minimum,     minimum,
                                             slow         fast
=================== ====== ===== =========== ============ ============
``pix_in_*``        in     101   2.8 ns      0.0 ns       -0.1 ns
``wr_*``            in     44    2.2 ns      -0.3 ns      -0.2 ns
``seq_swap``        in     1     2.5 ns      -0.1 ns      -0.1 ns
``seq_clear``       in     1     2.5 ns      -0.1 ns      -0.1 ns
``rst_n``           in     1     4.2 ns      0.0 ns       0.0 ns
``scan_en``         in     1     4.8 ns      0.0 ns       0.0 ns
``scan_in*``        in     2     4.8 ns      0.0 ns       -0.1 ns
``pix_out_*``       out    357   2.8 ns      -0.25 ns     -0.1 ns
``seq_idle``        out    1     3.0 ns      0.0 ns       0.0 ns
``seq_full*``       out    2     3.0 ns      -0.3 ns      -0.2 ns
``seq_error*``      out    4     3.0 ns      -0.3 ns      -0.2 ns
``scan_out*``       out    2     4.8 ns      0.0 ns       0.0 ns
=================== ====== ===== =========== ============ ============

An output's minimum is the hold that the top may ask of the pin, so -0.1 ns
means that the lane holds the output until 0.1 ns after its mean arrival
plus the hold uncertainty. It took eight passes, each building the lane on
the budgets of the one before and the top on that lane, before every budget
held at both corners (run 017 gives each pass). The lane of the ninth pass,
which only raised its own hold margin, is the one signed off, and the
budgets held on it and on the six builds of the top that followed, with
0.087 ns or more on every minimum and 0.4 ns or more on every maximum
(run 018).

Top of the 140 MHz grade
~~~~~~~~~~~~~~~~~~~~~~~~

The top keeps release 1.2's floorplan, trunk, strip taps and scripts, with
these settings of its own (flow/cae_top/config_140mhz.mk):

* The ring reset gets a buffer tree as the core reset does, and both trees
  are kept as built, since later repairs had resized and chained them past
  one core period from the pin in shift mode (design review D1).
* A clock net over the library's fanout limit of 8 is split by place
  (clock_fanout.tcl). With the sequencer's ports on the lanes' east edge, an
  east strip tap drove 14 status and station registers directly.
* Every east branch starts at the trunk's root, since the lane's budget of
  ``pix_out_*`` lets its outputs change from its mean arrival on, about
  0.55 ns after its pin in its view at the fast corner.
* The strip taps' offsets are priced against flat timing's mean at each
  corner, from 0.3 ns before to 0.4 ns after it, where release 1.2 used the
  top's own mean. Flat timing's mean lies 0.1 ns or more after the top's
  own, and release 1.2's west stations sat 0.550 ns before it (design review
  C2). Ends behind lane outputs are priced with 0.10 ns more hold slack.
* The core scan ports' strobe in functional mode is a quarter of the core
  period, 1.78 ns, as the 118 MHz grade's 2.12 ns is.
* The post-route hold repair runs four rounds with a margin of 0.13 ns, where
  two rounds at release 1.2's 0.12 ns left flat hold at 0.088 ns on the west
  stations' port paths. At 0.15 ns its rounds were undone, since the east
  strip's wires gave it too little room.
* The offsets step prices the top's mean arrival at the slow corner ten times
  as high as release 1.2 does. Its estimate lay over the price point in every
  choice, so the step kept adding delay buffers for hold, and the first
  build's mean came out at 2.059 ns in the sign-off. At ten times the price it
  adds fewer, and the repairs after it add hold cells instead (625 in all).

Release 1.4: spare cells and the lane's hold cells
--------------------------------------------------

Release 1.4 is the 140 MHz grade of release 1.3 with spare cells in both
levels, so that a bug found after the masks are made can be fixed by a
change of the metal and via layers alone. The function, grade, outline and
pins stay as in release 1.3. Since the lane is laid out again, its hold
cells are also fixed at their cause.

Hold cells of release 1.3's lane
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The routed lane of release 1.3 holds 551 hold cells. ``make hold-causes``
follows the worst hold path through each cell at the fast corner with the
lane's extracted parasitics, and takes the cell's own delay off the path's
slack to find the bare slack that the endpoint would have without it (run
020). A cell whose endpoint would miss hold bare is put down to the port's
minimum budget, or to the memories' offset, the tree's skew or a short path
inside the lane. A cell whose endpoint would meet hold bare, but not the
repair's margin, is put down to the margin:

================================ ======= ================= =============== =========
endpoint group                   cells   port budget       repair margin   estimate
                                         (misses bare)     (meets bare)    (a)
================================ ======= ================= =============== =========
outputs ``pix_out_*``            396     177               219
inputs ``wr_*``                  90      90
scan (``SCD``, ``scan_in``)      30      2                 28
internal, register to register   22                        22
inputs ``pix_in_*``              5                         5
``seq_*`` inputs and outputs     4       2                 2
memory inputs                    4                                         4
================================ ======= ================= =============== =========

(a) The routed endpoint meets even the margin without the cell, which the
tree stage's repair placed on the placement's estimate.

No cell is due to the memories' offset or to skew between leaf clusters.
396 cells were placed by the tree stage's repair, 96 by the repair after
global routing and 59 by the post-route repair. Seven cells in ten sit on
the outputs. There the budget asks the lane to hold each output until
0.15 ns after its mean arrival (the minimum of -0.1 ns and the hold
uncertainty), which already holds the top's need at the worst lane
(0.056 ns, run 018) and the flat margin of 0.10 ns. The repair then adds its
own margin of 0.10 ns (0.12 ns after routing) on top of that, and the output
registers, clocked up to 0.07 ns before the lane's mean at the fast corner,
put their data on the pins about 0.1 ns after it. The write port's 90 cells
come from its minimum of -0.2 ns at the fast corner, which also holds the
top's need and a guard (the top's write hops launched between -0.098 and
+0.012 ns of the lane's mean in the fifteen builds of run 017), with the
repair's margin on top.

The fix is in two parts, and both were needed (run 021):

* The flow repairs every port whose minimum is given by corner to its
  budget, with 0.02 ns over it, where it used to add its full margin on
  top. Its constraints see each such minimum eased by the tree stage's
  margin of 0.10 ns (``LANE_PORT_HOLD_CREDIT``), so the post-route margin of
  0.12 ns leaves 0.02 ns. The sign-off and every session of one corner read
  the budgets themselves. The post-route repair picks the budgets' reference
  register again on the extracted wires before its last round, as the
  sign-off does: with the first pick alone, the write port's valid missed
  hold by 0.002 ns in the sign-off.
* The output registers are clocked about 0.05 ns later at the fast corner.
  Their 44 leaf cells of their own become ``sg13g2_buf_2``, and the five
  output registers on mixed leaves move to an ``sg13g2_buf_2`` behind their
  leaf. A larger delay moves the hold cells onto the paths into them: a
  delay cell of 0.15 ns gave 840 hold cells, 424 of them there, since per
  bit the hold of the path into the register and of the path to the pin add
  up to as little as 0.16 ns (design review E1). Their setup budget keeps
  over 2 ns.

Run banks' offset
~~~~~~~~~~~~~~~~~

In release 1.3 the run banks are clocked 1.00 ns before the lane's
registers at the slow corner, their reads keep 0.37 to 0.55 ns and their
address paths 1.02 to 1.06 ns. The plan of release 1.3 proposed a smaller
offset, but a later memory clock moves slack the other way. A trial with
one more buffer in the run banks' branch (run 021) took the offset to
-0.78 ns, and the reads fell to 0.28 to 0.31 ns while the address paths rose
to 1.29 to 1.33 ns, on the global routes. Centring them needs the run banks
about 0.25 ns earlier, at an offset of about -1.25 ns, and their branch is
already a root buffer and two repeaters from the lane's pin over some
600 um, with 0.48 ns of insertion at the slow corner. Release 1.4 keeps
release 1.3's branch, and the offset stays as it is.

Spare cells
~~~~~~~~~~~

Each level carries clusters of spare cells from the kit's library, all named
``spare_c<NN>_<kind>_<k>``. A cluster is the smallest set from which the
usual metal-only fixes can be made (an inverted or missed term, a changed
enable, a delayed or added register):

================== ==================== ======= ========================================
kind               cell                 count   use
================== ==================== ======= ========================================
inverter           ``sg13g2_inv_1``     2       polarity, inverter pairs for delay
NAND2              ``sg13g2_nand2_1``   1       AND and OR terms with the inverters
NOR2               ``sg13g2_nor2_1``    1
AOI21              ``sg13g2_a21oi_1``   1       a term added to an existing one
OAI21              ``sg13g2_o21ai_1``   1
MUX2               ``sg13g2_mux2_1``    1       a select, or an enable on a spare
                                                register
XOR2               ``sg13g2_xor2_1``    1       a comparison or a parity term
buffer             ``sg13g2_buf_2``     1       a repeater for a longer ECO wire
flip-flop          ``sg13g2_sdfrbpq_1`` 1       the design's own register kind, with
                                                scan and reset
tie low            ``sg13g2_tielo``     3       ties every spare input
tie high           ``sg13g2_tiehi``     1       holds the spare register's reset off
================== ==================== ======= ========================================

That is 10 spare gates and registers and 4 tie cells a cluster, stacked in
three rows of at most 20 um. Every input is tied through a tie cell and none
to a supply rail, so that a metal edit can cut an input loose and connect it
elsewhere. A tie cell drives at most 7 pins, under the library's fanout
limit of 8. Outputs are left open.

The lane has 24 clusters, in 4 rows and 6 columns over its logic band: rows
at y = 245, 325, 405 and 485 um, above the run banks, which reach
y = 202.68 um, and columns 295 um apart from x = 157 um. The registers in
the pocket above the threshold banks are the farthest, about 255 um from a
cluster's centre. That is 240 spare gates and registers and 96 tie cells,
2.5% of the lane's placed cells. The top has 37 clusters: 6 in each of the
west and east strips, 420 um apart from y = 200 um, and 5 in each of the
north and south bands and of the three channels between lanes, 350 um apart
from x = 250 um. That is 370 spare gates and registers, 3.0% of the top's
placed cells, and every register of the top lies within 241 um of a cluster
(run 022).

The clusters are placed by script right after the scan chains are stitched
on the first global placement, so that no chain takes a spare register, at
their grid points, snapped to the rows and marked FIXED, so that the placers
and legalizers work around them. A point on a macro stops the script. The
spare gates, tie cells and tie nets are set dont_touch, so that the resizer
and the repairs neither size, buffer nor remove them. The registers get
dont_touch once the clock tree is built, since the tree builder stops on a
dont_touch sink. The fill step fills only free sites. The sign-off's
structure check finds nothing in the clusters to list (run 021), and a listed
name that matches nothing fails, so they are not listed.

The spare register's clock pin is on the functional clock of its place,
connected before the tree is built, so that it is a sink of the tree like
any register: ``clk`` in the lane and at the top, and ``ring_clk`` for the
two western clusters of the top's north band, over the ring node. A
metal-only ECO then needs no edit of the clock network, whose leaves already
drive up to the library's fanout limit and whose balance a hand-routed clock
wire would upset. The register's D, SCD and SCE are tied low and its reset
is held off through a tie cell, so it has no timed data path and is in no
scan chain. Its cost is one more clock pin on the tree per cluster, 24 in a
lane of 2,596 registers and 37 at the top. Design review rows E1 to E8 give
the cases that this choice and the output registers' clock were tested
with.

A metal-only ECO on this block is made on a copy of the routed database: the
nearest cluster's cells are cut from their tie nets and connected into the
live nets, and only the touched nets' wires are taken out and routed again.
``make r14-rehearsal-lane`` and ``make r14-rehearsal-top`` do this at each
level with a spare inverter pair put into one live net, and their sign-off
configurations hold every cell, the base layers, the pins and the outline to
the release's database.

Release 1.5: MASKED from spare cells
------------------------------------

Release 1.5 adds MASKED (FLAGS bit 3) to the ring node and makes REV read
``0x15`` (interface specification, "Register ring"). It is made as a change
of release 1.4's routed top after masks would be: spare cells are cut from
their tie nets and wired into live nets by metal and via edits alone, on a
copy of the database. No cell is added, removed, moved or resized, the lanes
are release 1.4's, and the pins, their order, the outline and the clock tree
stay as they are. The RTL change is a short patch on release 1.1's ring node,
and the ECO is proved against it.

The function to add is small. With ``level[4k + j]`` the synchronized levels of
lane k (``u_ring.u_status_sync.stage2[4 + 4k + j]``):

* set = OR over k of (LANE_MASK[k] AND (OR over j of level[4k + j])),
* clear = (FLAGS written) AND ``ring_in_data[3]``,
* MASKED next = (MASKED AND NOT clear) OR set, reset by the ring reset,
* FLAGS bit 3 of the read data ORs MASKED in where the address is 0x27, and
  REV's bit 2 is ORed in where it is 0x2B. Both bits read 0 there in release
  1.4, so no term of the old read data has to be taken out.

Live nets that the change taps
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each net was found in release 1.4's routed netlist by simulating the ring
node's cone over random register states and matching every net against the
wanted function, and the whole change is proved by the sign-off's ``equiv``
and ``rtl`` checks against the patched RTL (run 025). Places are the
driver's, in um.

=========================== =============================== =====================================
function                    net (driver)                    where
=========================== =============================== =====================================
lane 0 levels 0 and 1,      ``_02070_``, ``_02074_``        (1031, 2344), (1048, 2344)
inverted                    (inverters on ``stage2[4]``,
                            ``stage2[5]``)
lane 0 levels 2 and 3       ``stage2[6]``, ``stage2[7]``    (1065, 2340), (1023, 2340)
lane 1 levels 0 to 3        ``stage2[8]``, ``stage2[9]``,   north band over the ring node;
                            ``net4475`` (a buffer on        ``stage2[10]`` sits in the west
                            ``stage2[10]``), ``stage2[11]`` strip and its buffer at (172, 2332)
lane 2 levels 0 to 3        ``net4476``, ``_02103_``        buffered or inverted copies that
                            (inverted), ``net4477``,        run up the west strip at x = 47 to
                            ``_02109_`` (inverted)          52 um from the synchronizers at
                                                            y = 903 to 930 um
lane 3 levels 0 to 3        ``net4479``, ``net6019``,       the same, from y = 53 to 714 um
                            ``_02119_`` (inverted),
                            ``_02122_`` (inverted)
LANE_MASK bits 0 to 3       ``u_ring.lane_mask[k]``         (864 to 927, 2336 to 2347); bits 2
                                                            and 3 already reach the north-west
                                                            corner
FLAGS written               ``_02643_`` (``_03859_``,       (938, 2359)
                            write_now and address 0x27)
``ring_in_data[3]``         ``net4528`` (a buffered copy)   (554, 2347) to (919, 2351)
address is 0x27             ``_01793_`` (``_03009_``)       (921, 2370)
FLAGS bit 3 of the read     ``_01929_`` (``_03145_``) into  (404, 2419) and (400, 2374)
data, low active            ``_03146_`` pin A2
address is 0x2B             ``_01788_`` (``_03004_``)       (951, 2385)
REV bit 2 of the read       ``_01899_`` (``_03115_``) into  (647, 2415) and (643, 2362)
data, low active            ``_03116_`` pin A2
ring reset                  ``clknet_leaf_5__01554_``       (325, 2366), 7 loads before and 8
                                                            after
=========================== =============================== =====================================

The read data's bit 3 is ``_03146_`` = NOT(``_01918_`` AND ``_01929_``) while
``read_now`` is 1, so ``_01929_`` AND NOT(address 0x27 AND MASKED) in place of
``_01929_`` ORs MASKED into exactly the read of FLAGS. REV's bit 2 works the
same way through ``_01899_``. The reset leaf is the only one of the ring
reset's tree in the north band with a load free under the library's fanout
limit of 8. The core reset reaches no pin of the change.

Mapping onto the spares
~~~~~~~~~~~~~~~~~~~~~~~

Each lane's term needs a three-input gate (an OAI21 with the mask bit as B1
and two pair ORs as A1 and A2) and two two-input gates for the pairs. A
cluster has one OAI21, so the four lanes take four clusters. A MUX2 with A1
moved to the cluster's tie high is an OR, and one with A0 left on its tie low
is an AND of S and A1; an AOI21 with B1 left on its tie low is a NAND2, and an
XOR2 with B on the tie high is an inverter.

============ ============== ================================================================
cluster      place (um)     cells
============ ============== ================================================================
``c08``      (28, 1880),    lane 3: MUX2 as OR of two levels, NAND2 of the two inverted
             west strip     ones, OAI21 with LANE_MASK[3] (low when lane 3 is masked and up)
``c10``      (28, 2300),    lane 2 the same way with LANE_MASK[2]; AOI21 as NAND2 of lanes
             north-west     2 and 3 (high when either is masked and up)
``c14``      (949, 2394),   lane 0: NAND2 of two inverted levels, MUX2 as OR of two, OAI21
             north band     with LANE_MASK[0]; AOI21 as NAND2 of lanes 0 and 1
``c15``      (1299, 2394),  lane 1: MUX2 as OR of two levels, NOR2 and an inverter for the
             north band     other two, OAI21 with LANE_MASK[1]
``c13``      (599, 2394),   NOR2 of the two halves (set, low active); NAND2 of FLAGS written
             north band,    and ``ring_in_data[3]`` and an inverter (clear); an inverter on
             ``ring_clk``   MASKED and an OAI21 for the next state; the register; XOR2 as an
                            inverter of ``_01929_`` and AOI21 for FLAGS bit 3; MUX2 with A1
                            on its tie low for REV bit 2
============ ============== ================================================================

That is 23 gates and one register from five clusters, with no repeater. The
register is ``spare_c13_dff_0``, already a sink of ``ring_clk`` (design
review E6); its output net is named ``u_ring.masked``. Cluster 13 lies 50 um
from the REV term, 195 um from the FLAGS term and 270 um from the reset leaf,
and between the halves of the set term. The west strip's clusters sit on
lanes 2 and 3's level wires, which pass them on their way to the lane flags
in the north-west corner, and clusters 14 and 15 lie 100 to 330 um from
lanes 0 and 1's synchronizers. The longest new wires are the lanes 2 and 3
half to cluster 13 (685 um), lane 3's term to cluster 10 (492 um), the lanes
0 and 1 half to cluster 13 (378 um) and lane 1's term to cluster 14 (362 um),
in the first build (run 025). At 25 ns none needs a repeater: the x1 gates
drive them within the library's limits of 0.3 pF and 2.5 ns.

Timing
~~~~~~

Every path of the change is in ``ring_clk`` (25 ns in functional mode, 40 ns
in shift mode). In flat timing of the first build (``make r15-eco-paths``,
run 025) the worst setup path is ``ring_in_frame`` through the frame decode
and the clear into the register, +6.46 ns at the slow corner in functional
mode, since the ring ports' input delay takes half the period. The worst hold
path is the register's own loop through the inverter and the OAI21, +0.26 ns
at the fast corner in both modes; from the synchronizers and the mask the
least is +0.54 ns, and into ``ring_out_data[2]`` and ``[3]`` +0.67 and
+0.78 ns. No hold cell is needed.

Scan
~~~~

The register stays off every chain, as every spare register is, so chain 11
and the scan check's chain table stay as in release 1.4. The test patterns
must be generated again from release 1.5's netlist anyway, since the read
data of FLAGS and REV change. Left off the chain, the register can be
neither loaded nor unloaded by shift: it and the 20 gates of the set, clear
and hold terms are reached by functional patterns alone (a LANE_MASK write
and a FLAGS read with a lane's error level up), which the chip's test
program must add, and a pattern generator sees FLAGS bit 3 as unknown
unless the ring reset has cleared it first. The REV MUX2, the XOR2 and the
AOI21 of the FLAGS term (but for its pin from the register) lie between
chain 11's registers and stay reachable by scan. In shift mode the register
captures its D at each ``ring_clk`` edge and feeds no chain. This is an
exception to full scan (design review F1).

The register can join chain 11 by metal edits alone in a later change: its
SCE on ``clknet_leaf_333_scan_en`` (4 loads, 22 um away), its SCD on
``u_ring.lane_error[4]``, and ``u_ring.ring_out_data[6]/SCD`` (75 um away,
on the same ``ring_clk`` leaf) moved to ``u_ring.masked``. Chain 11 then
holds 630 registers instead of 629. A trial build of these three edits on top
of release 1.5's (outside make, run 025) routed with no violation, 127 nets
with changed wires, and the new shift hop kept +0.217 ns of hold at the fast
corner, so it needs no delay; the scan check then needs the register taken
off its list of spare registers that stay off the chains.

Spares left
~~~~~~~~~~~

346 of the 370 spare gates and registers are left, and 32 of the 37 clusters
still hold every kind. Clusters 8, 10, 13, 14 and 15 keep their inverters,
buffers, NOR2s, XOR2s and registers where unused, but with three clusters
of the north band partly used, 810 of the top's registers now lie farther than
300 um from a complete cluster, the worst 711.5 um (``make r15-spares``, run
025). The limits of 2% and 300 um were release 1.4's and are not judged after
an ECO, but a second ECO in the north band would need repeaters.

Release 1.6: swath ends and held status levels
----------------------------------------------

Release 1.6 mends two faults of releases 1.0 to 1.5 (interface specification,
"Pixel path" and "Register ring"). A swath-end marker on a beat between
swaths, such as the tail of a swath that a core reset cut, ended a swath
that was not running: the expander cleared ``map_ready`` and flushed the
window, so the maps that a swap had primed were lost, and the sequencer
restarted its 32-cycle count. Now a marker ends a swath only while one runs,
in both units. And the fetch error level and the lane flags could be 1 for a
single core cycle, which the ring node's two-flop status synchronizer on
``ring_clk`` misses. Now they pass a status hold first. REV reads ``0x16``.

It is an ECO on release 1.5's routed databases: the lane of release 1.4 and
the top of release 1.5. The RTL change is a patch on release 1.5's RTL, and
each level's ECO is proved against it by the sign-off's ``equiv`` and ``rtl``
checks.

Status hold
~~~~~~~~~~~

``cae_status_hold`` sits between the core levels with sticky copies
(``lane_error_port`` and ``u_fetch.error``) and the synchronizer. Its held
copy of a level rises in the cycle after the level and falls in the cycle after
the level falls, but not before two ticks of a free-running count of 8 core
cycles have passed while it was up. A one-cycle set is therefore held for 10
to 17 core cycles, and a level that has been up for 17 cycles or more is
followed one cycle late, so the host's clear of its sticky copy sticks as
soon as it did without the hold. The synchronizer's first stage must see the
copy at 1 across a whole ring period with its setup and hold around the edge,
and the copy's wire to it may take up to a core period (the crossings'
maximum delay). At the 140 MHz grade that needs 25 + 7.14 ns plus the flop's
window, about 33 ns, and 10 cycles give 71.4 ns, so a ring period of up to
about 64 ns would still be covered. A count per level would cost three
registers a level. We share one count and keep two marks a level instead
(one tick seen, two ticks seen), 56 registers in all: 17 held, 34 marks, 3 for
the count and 2 for the reset synchronizer.

The hold belongs to the ring's view of the core, so ``ring_rst_n`` clears it,
through a reset synchronizer of ``clk`` of its own (``u_status_reset``), and a
core reset does not. The lanes' status registers of the top
(``lane_error_port``), which hold a lane's flags one cycle on their way in,
feed the hold alone and take the same reset, so a lane flag that a core reset
clears one cycle after it rose still reaches its sticky copy, as the fetch
error does. A core reset that comes before the next rising edge of ``clk``
can still cut a set, and may leave a hold register metastable, which settles
before the ring's second stage. READY, FILL_BUSY and the core's up level keep
their direct path: the first two are read live, and the up level is low for
a whole core reset, at least 200 ns.

Lane: metal edits from spares
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The routed lane forms the raw end of a beat, ``in_valid & in_swath_end``, as
``_00290_`` and its complement as ``_00289_``. Six pins read them as the end
of a swath: the flush, the window's clear, the decoder's stop, the swath state
(idle and ``map_ready``) and the mapping register. Those pins move to the
gated end, finish = raw end AND (NOT idle OR ``in_swath_start``), made by the
OAI21 and one inverter of spare cluster 03 at (1039, 244) um, between the
expander's control cells. The idle register resets to 1, so synthesis keeps
its complement and its output ``_00003_`` is NOT idle. The output marker's
stage register keeps the raw end, so a stray beat still leaves with its
markers. The edit list is ``flow/cae_lane/eco_r16_edits.tcl``, run by release
1.5's metal-only ECO script (``make r16-lane-eco``): 12 edits, 9 nets
routed again, no cell added, moved or removed (run 030).

Top: new cells
~~~~~~~~~~~~~~

The hold's 56 registers are more than the 36 spare registers left in the top,
so the top's ECO adds cells (``flow/cae_top/eco_r16.tcl``, ``make r16-eco``),
in the way of release 1.1's ECO. The logic is synthesized alone
(``eco/cae_top_r16_eco.v``: the hold, its reset synchronizer, the sequencer's
gated end, and REV's two low read bits), 199 cells, and the script

* taps every start net that the logic reads with a buffer of its own beside
  the net's driver, 34 nets and the ports ``ring_rst_n``, ``test_mode`` and
  ``ring_in_frame``, so that the repair can buffer the new wires,
* takes over the D pins of the synchronizer's bits 2 and 4 to 19, the reset
  pins of the 16 ``lane_error_port`` registers, the four sequencer pins that
  read the tap-0 swath-end marker (lane 0's pin keeps it), and the D pins of
  ``u_ring.ring_out_data[0]`` and ``[1]``, and takes out the buffers that then
  feed nothing: five on the old level wires and the marker, and nine of the
  core reset tree that fed only the ``lane_error_port`` registers,
* puts each level's three registers, the count's three and the reset
  synchronizer's two together on an ungated ``clk`` leaf with room under the
  fanout of 8, at the leaf's registers, hangs their scan enables on taps of
  the nearest scan enable nets with room, and stitches each group into the
  chain of a live register of that leaf, the reset synchronizer's first
  stage ahead of its second,
* places the reset synchronizer and its test-mode mux beside the ring reset
  pin's buffer, since in shift mode the pin reaches every register of the
  status reset through the mux within a core period,
* legalizes the new cells among the start cells, which are held in place,
  repairs slew, load and timing on the new nets and on the start nets whose
  pins it changed, routes the changed nets again and refills the gaps.

The registers land where leaves have room, some far from the synchronizer,
since their ``clk`` paths to it are crossings with a maximum delay of one core
period. The build that was signed off (run 030) added 382 cells (169 of them
repair buffers, which also took out 36 of the logic's) and took out 14, with
470 nets routed again and no router or antenna violation. Its flat timing
keeps +0.204 ns of setup at the slow corner and +0.107 ns of hold at the fast
one (release 1.5: +0.219 and +0.109 ns). The least margins through the ECO's
nets are +0.709 ns of setup (``scan_en`` to a hold register's scan enable in
functional mode) and +0.172 ns of hold, and in shift mode the ring reset pin
reaches the status registers with +1.570 ns (``make r16-eco-paths``).

Scan and what is left open
~~~~~~~~~~~~~~~~~~~~~~~~~~

The 56 new registers join the chains in 19 places, behind live registers of
their leaves, so those chains grow and the test patterns must be generated
again, as they must for REV anyway. Design review F1, which would join release 1.5's MASKED
register to chain 11 by three metal edits, is not taken: release 1.6 changes
only what its mends need, and the exception to full scan stays listed.

1K derivative
-------------

The 1K derivative gives every lane 1,024 words in each run-code bank, so that
a die's map can hold twice as many codes. It has release 1.6's function, pins,
clocks, modes and port budgets' structure at 118 MHz, with the changes that
"Contagem-CAE interface specification" marks "1K derivative": a bank of
1,024 words that wraps from 1,023 to 0, a fill of twelve requests, one more
``wr_addr`` bit at the lane, and REV ``0x20``. Its levels are ``cae_lane_1k``
and ``cae_top_1k``, built from the same module names. Its RTL and testbench
changes are patches applied after release 1.6's to a copy, and its layouts
are new builds with release 1.4's scripts and settings of their own.

There is no 140 MHz grade of the derivative. The 1024x32 macro reads in 7.25
to 7.55 ns at the slow corner over its Liberty's table (7.34 ns at this
design's slew and load, below), which with 5% OCV and 0.25 ns uncertainty is
already more than the 7.14 ns period, whatever the clock offset, since the
read has to fit between two edges of one memory clock and its register.

Memories of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~

================ ================== ============== ============== ========== ============
macro            size (kit's LEF)   access, slow   with 5% OCV    left of    access, fast
                                                                  8.47 ns
================ ================== ============== ============== ========== ============
1024x32 run code 416.64 x 336.46 um 7.34 ns        7.70 ns        0.52 ns    2.71 ns
512x32 (1.5)     416.64 x 191.34 um 6.46 ns        6.78 ns        1.44 ns    2.39 ns
256x32 threshold 416.64 x 118.78 um 5.22 ns        5.48 ns        2.74 ns    unchanged
================ ================== ============== ============== ========== ============

The access times are the rising output's at 0.19 ns clock slew and 10 fF in
the kit's slow and fast Liberty, as in `Memories`_, and "left" is 8.47 ns less
the 0.25 ns setup uncertainty and the access with OCV. The 1024x32 has the
512x32's pins on the same south edge, with ``A_ADDR[9:0]`` in place of
``A_ADDR[8:0]``, and its Liberty gives the same setup and hold tables on every
input within 4 ps, and no minimum period. Only the read is slower, by 0.88 ns
at every slew and load of the table (0.92 ns with OCV). The wrapper
``cae_sram_1024x32`` ties the same pins as ``cae_sram_512x32``.

With the memories on the register tree, the read would keep 0.52 ns less the
register's setup (0.36 ns for the scan flop that holds the code) and the wire
from the pin, and lose the tree's reconvergence credit, so it would not close. We therefore clock the memories ahead of the registers as release 1.3's
lane does (`Lane clock structure`_), with release 1.4's branch unchanged. In
release 1.3's signed-off lane that branch put the run banks 1.00 ns ahead at
the slow corner, and at 7.14 ns their reads kept 0.37 to 0.55 ns and their
address paths about 1.02 ns (run 018). At 8.47 ns both sides gain 1.33 ns and
the read loses the 0.92 ns, so with an offset x (ns, the memory ahead of the
registers' mean) the read keeps about x - 0.13 ns and the address path about
3.35 - x ns. These use the mean of the two run banks. The worse bank keeps
0.09 ns less on its read, and 0.78 ns at x = 1.00:

========== ============ ==============
offset x   read, slow   address, slow
========== ============ ==============
0 (tree)   -0.13 ns     +3.35 ns
0.50 ns    +0.37 ns     +2.85 ns
1.00 ns    +0.87 ns     +2.35 ns
1.74 ns    +1.61 ns     +1.61 ns
========== ============ ==============

These are estimates from run 018's paths and the Liberty. Release 1.4's
routed branch puts the run banks 0.92 ns ahead, which leaves both sides of the
worse bank with more than 0.7 ns, so the read pipeline stays as it is: one read a cycle, the code registered at the
macro's pins, 32 pixels a cycle, six cycles of latency and no stall at a
rewind. At the fast corner the memory is also ahead (0.43 ns in run 018), so
hold into its inputs gains the offset, and the data outputs keep the fastest
read of 2.65 ns less the offset and the register's hold, about 2.07 ns.

The decoder's address counters grow from 9 to 10 bits and wrap from 1,023 to
0 by their own width, as the 9-bit ones wrap from 511. The address logic
before the macro gains one bit of carry, inside a path with more than 2 ns
to spare. The lookahead FIFO and its depth of 48 do not change: the depth
check counts code cycles against beats, which the bank's size does not enter
(`FIFO depth and why it does not stall`_).

Trial synthesis
~~~~~~~~~~~~~~~

Both levels were synthesized at 8.47 ns from the derivative's RTL
(``make 1k-counts``, run 027):

========= ================ ================ ================ ==========================
level     cells            without buffers  flops            estimate, ceiling (locked)
========= ================ ================ ================ ==========================
lane      5,745            5,382            2,603            15,000, 30,000
top       4,600            4,523            3,214            15,000, 30,000
block     27,580           26,051           13,626           75,000 (the plan's start)
========= ================ ================ ================ ==========================

The lane has 18 cells more than release 1.0's, for the address bits, and the
top 135 more than release 1.5's, for the twelve jobs and the upper half's
base. Both are far under their ceilings, and nothing is padded to reach the
estimates. The lookahead depth stays 48: the lane's slowest paths are the run
banks' reads, which the memory branch closes, and the FIFO is not on them.

The first trial of the top added the 2,048 bytes to the lane's base behind
the lane select, a 21-bit ripple carry from the job counter to the fetch
port's address register that kept only +0.26 ns at synthesis. The arbiter
now registers the selected base first and starts a request one cycle after
each change of job, which a request of 128 or 256 beats never notices, and
the top's worst path at synthesis is then the fetch port's beat counter with
+1.38 ns.

Fill and swap
~~~~~~~~~~~~~

A swath's maps are now 4 x (1,024 + 256) = 5,120 words, 2,560 beats in twelve
requests, and the write spine carries 47 bits. The arbiter takes the lanes' lower run-code halves first (lanes 0
to 3, words 0 to 511 from the run-map base), then their upper halves (words
512 to 1,023 from the base plus 2,048 bytes), then the threshold banks, so a
lane's two run-code requests always come in address order. Each beat still
becomes two writes on the spine, and ``wr_addr`` gains a top bit that is 1
for the upper half. Only the final beat of a lane's upper request and of its
threshold request carries ``wr_last``, so the lane marks its run-code shadow
full only after all 1,024 words, with no change to the lane's full flags. The
arbiter's job counter grows from 3 to 4 bits and counts to 11.

  fill time = 5,120 + 12 (2 + L\ :sub:`m`) cycles = about 5,144 cycles + 12 L\ :sub:`m`

That is 43.6 us plus twelve memory latencies at 8.47 ns (estimate), against
26.0 us plus eight for release 1.5. A fill is in time only if it completes
during the swath before its own (interface specification, "Swaths, fills
and swaps"), so the host must commit at least that long before the previous
swath ends. A swath of 2,000 lines of 16 beats lasts 32,000 cycles (271 us),
so a commit in its first 80% is in time for L\ :sub:`m` up to about 100
cycles. A swath shorter than about 5,144 + 12 L\ :sub:`m` cycles can't be
followed by a swath with fresh maps, however early the host commits, since a
commit is taken only once the shadow banks are free, which is at the swap.
The swap rules, the 32-cycle limit and the timing of ``READY`` depend on when
the fill ends, not on its length, so the tables of `Swath sequencing`_ hold
for the derivative. A passed fill drains all twelve requests before the shadow
banks are free again.

Lane floorplan
~~~~~~~~~~~~~~

The lane keeps release 1.0's width and its row of four macros along the south
edge of the core, west to east run bank 0, run bank 1, threshold bank 0 and
threshold bank 1, 20 um apart and mirrored so that their pins face north.
The data flow is unchanged: pixels and writes enter at the west edge, the
decoder sits over the run banks with each bank's code register at its pins,
and the FIFO, expander, lookup and join run east to the output registers at
the east edge. A wider lane would only lengthen the pixel path and the top,
and a narrower arrangement (the threshold banks stacked at the east end) would
leave a lane of about 1.5:1. The row's length and the aspect set the width,
and the height follows from the area at 53% utilization.

================================================ ===================================================
quantity                                         value (trial synthesis)
================================================ ===================================================
SRAM area                                        2 x 416.64 x 336.46 + 2 x 416.64 x 118.78
                                                 = 379,342 um\ :sup:`2`
standard cells, without buffers                  154,452 um\ :sup:`2`
scan swap (2,603 flops)                          + 37,783 um\ :sup:`2`
clock tree, repair and ties                      + 20%, giving 230,682 um\ :sup:`2`
core at 53%                                      (379,342 + 230,682) / 0.53 = 1,150,990 um\ :sup:`2`
core                                             1,814.88 um (3,781 sites) x 635.04 um (168 rows),
                                                 52.9%
lane                                             1,835.04 x 657.72 um, 2.79:1
================================================ ===================================================

At release 1.0's width the same area gives 173 rows and a lane of 2.64:1,
under the 2.7 to 3.3 that the project's outline check (``make check-targets``)
holds "about 3:1" to. We widen the core by 48 um instead, which puts 44 um of
cells at each end of the row, under the west and east pins, where the input,
write and output registers sit. A full 3:1 (1,901 x 634 um) would widen the
top by another 66 um and lengthen every pixel-path wire by as much, for no
gain in the lane. The outline is fixed at the derivative's RTL freeze.

The run banks' top edge lies at 11.34 + 336.46 = 347.80 um and the threshold
banks' at 130.12 um, so the threshold banks are 217.68 um lower. The logic
band above the run banks is about 299 um high, and the pocket over the
threshold banks is 853.28 um wide and 217.68 um high, about
185,700 um\ :sup:`2`, three times release 1.0's. The threshold data registers
sit at those pins, at the pocket's floor, with the join above them, so the
record address and data run up to about 220 um vertically inside a path with
2.7 ns to spare. The lane's pins stay in the band above the run banks, on the
west edge (154 pins with the new ``wr_addr`` bit) and the east edge (366), and
``clk`` stays at the band's middle. The grid is release 1.0's: Metal5 straps at
a 15 um pitch over each macro cross its upright Metal4 supply stripes over the
taller run banks too, and TopMetal1 straps at 75.6 um run the lane's height.
Spare clusters are placed over the band and in the pocket, at least 2% of the
placed cells with every register within 300 um of a complete cluster, as in
release 1.4.

Lane clock tree of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The lane keeps release 1.4's clock structure: the memories' own branch,
clocked ahead, and the output registers on weaker leaf cells. As built, the
run banks are 0.98 ns and the threshold banks about 0.6 ns ahead of the
registers at the slow corner, and the run banks' reads keep 1.02 and 1.15 ns
(run 029).

The first build showed what the taller lane does to the register tree. The
placer puts the pixel pipeline's four register stages (``in_pixels`` to
``out_pixels``, 96 bits each) near the west pins, while the join's, the
output registers' and the expander stage's clock gates also clock registers
at the east end. Those three gates' trees then spanned the lane, 0.72 to 0.78
ns below the gate at the slow corner against 0.40 to 0.51 ns in release 1.4,
and the tree builder balanced every register to them, so the lane's registers
came 1.605 ns after its pin (release 1.4: 1.393 ns). The top, which balances
its own registers to the lanes', then missed its 2.0 ns aim (2.036 ns), and
the lane took 435 hold cells, 183 of them on ``pix_in_*``, whose registers
now sit right at their pins (run 028).

Three steps fix it (run 029):

* before the tree, each of those three gates gets a twin at the centre of its
  registers west of x = 1,100 um, on the same clock, enable and test pin, so
  no gate's tree crosses the lane (flow/cae_lane/clock_gate_split.tcl),
* the register tree starts one ``sg13g2_buf_8`` after the lane's clock pin,
  since a lane 0.26 ns earlier brought its outputs too early for the top's
  east stations, which already sit at the trunk's root, and the top then took
  1,077 hold cells (register_tree_delay.tcl),
* the pixel inputs' clock gate hangs one level up the tree, so that their
  short paths from the pins meet the inputs' minimum budget with fewer
  cells (input_clock_ahead.tcl).

The lane's registers then arrive at 1.515 ns (slow) and 0.653 ns (fast) in
the sign-off, and the lane has 182 hold cells.

Top floorplan and paths
~~~~~~~~~~~~~~~~~~~~~~~

The top keeps release 1.0's column, strips and channels around the taller
lanes: 60 + 1,835.04 + 80.16 = 1,975.2 um wide and
60.48 + 4 x 657.72 + 3 x 30.24 + 130 = 2,912.08 um high. Its pins keep
release 1.5's names, widths, edges and order along each edge. Each is placed
where release 1.0's placement put it, scaled along its edge
(flow/cae_top/pins_scaled.tcl): into its lane's band on the west and east
edges and across the width on the north and south. Tap 0's outputs spread up
to the north-east corner, beside the north strip, since lane 0's east station
spills over the lane there and global routing overflowed at that corner with
the pins held below it (run 027). ``clk`` and ``rst_n`` stay in the middle
channel. What the taller
column changes, from `Top`_'s measured spans (run 009) with 113 um more per
lane (estimates):

==================================== ============== ============= ===============================
path                                 release 1.0    derivative    what it leaves
==================================== ============== ============= ===============================
write spine, arbiter to hop 3        1,917 um       about 2,270   about 3.7 ns of 8.47 ns, one hop
                                                    um            still enough
ring input pins to the ring node     2,365 um       about 2,820   about 2.6 ns of the ring's
                                                    um            12.5 ns budget
clock trunk, pin to farthest tap     about 1,200 um about 1,430   a repeater more, about 0.1 ns
                                                    um            more insertion
==================================== ============== ============= ===============================

The pixel path keeps its stations: one west station beside each lane's west
pins, the lane's four cycles and one east station beside its east pins, six
cycles on every tap. The stations follow their lane's band, which now lies
higher in each lane. The lane budgets start from release 1.4's (the top's
side of each port is mostly wire and station clocking), and are derived again
from the derivative's routed top and held to it in all four lanes at both
corners.

The top's mean clock arrival at the slow corner keeps release 1.2's goal of
2.0 ns, which the derivative's sign-off configuration carries. Release 1.4's
top read 1.926 ns, and the taller trunk adds about 0.1 ns, so the offsets step
prices every 10 ps of the top's mean over its aim ten times, as release 1.3's
does, at a cost in hold cells (run 017 traded 483 against 625 cells so).

Power and IR drop
~~~~~~~~~~~~~~~~~

The derivative reads and writes as many words per cycle as release 1.2. A
read of the 1024x32 costs 48.27 against 36.01 in the kit's typical Liberty
(34% more), a write 58.92 against 42.32, and its leakage is twice the
512x32's at 396 nW. The four memories of a lane drew 1.12 mW in run 013, so
the larger run banks add up to about 0.4 mW a lane and the block should draw
up to about 75.7 mW on the sustained workload against release 1.2's 74.2 mW,
a little more for the taller trunk (estimate, typical Liberty and the
workload's read rate). The lane's TopMetal1 straps run 113 um longer but are
fed from the top's TopMetal2 every 50.4 um, and the top has 57 straps of each
rail of the same length as before against 48, so the drops should stay near
release 1.2's 0.063% and 0.195% (estimates), against 1.5% in each level.

Scan
~~~~

The derivative synthesizes the ring node with MASKED's register like every
other register, so it is a scan flop in chain 11 with the rest of the
``ring_clk`` flops (design review F1 does not apply). The scan shift check
shows it there.

RTL freeze of the 1K derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative's first full pass (runs 027 to 029) asked for no change of its
RTL: the bench passes on the RTL and on both levels' netlists, both levels
keep more than a nanosecond of setup, and every miss that the pass left lies
in the layout. The derivative's RTL is frozen at commit d821ca1 (release 1.5's
RTL with eco/rtl.patch, eco/r15_rtl.patch and eco/1k_rtl.patch, and its
testbench with eco/1k_tb.patch after release 1.5's), with these outlines:

=========== ======================= ==================== =============================================
level       outline                 die area             set from
=========== ======================= ==================== =============================================
lane        1,835.04 x 657.72 um    1,206,942.5 um2      its synthesized area at 53% utilization,
                                                         2.79:1 (`Lane floorplan`_)
top         1,975.2 x 2,912.08 um   5,751,940.4 um2      four lanes in one column, channels of
                                                         30.24 um and release 1.0's strips
=========== ======================= ==================== =============================================

From the freeze on, a change of the derivative's RTL needs a reason from a
report, a review or a failing test, and the outlines join the
specification's limits of the derivative.

The first such change is release 1.6's mend, whose failing tests are the
testbench's cases A to F ("Release 1.6: swath ends and held status levels").
The derivative's patch now applies after release 1.6's (eco/r16_rtl.patch
and eco/r16_tb.patch), its outlines stay, and both levels are laid out again
from their synthesized netlists with the derivative's scripts (run 031). Its
top gives the status reset a tree, as the core and ring resets have, and puts
the lanes' status registers at their lanes' flag pins after global placement,
since the placer had pulled one of them across the block toward the hold
(``seq_error``'s top side 3.43 ns at lane 2, over its 3.0 ns budget).

Figures and their sources
-------------------------

=================================== ========================= ==================================================
figure                              value                     source
=================================== ========================= ==================================================
SRAM sizes and access times         see `Memories`_           the kit's LEF and slow-corner Liberty
SRAM read paths                     +0.914 ns placed          run 003, +1.036 ns after sign-off extraction in
                                                              run 004
cell counts                         27,334 at depth 48        runs 001 and 002
FIFO depth range, lowest fill       16 to 48, 10 to 14        depth check, run 002
prime                               5 cycles                  depth check, run 002
lane outline, utilization           see `Lane`_               runs 003 and 004
lane timing                         +0.903 ns, +0.063 ns      run 009
top outline, utilization            see `Top`_                run 005
top timing                          +0.932 ns, +0.063 ns      run 009
flat timing                         +0.851 ns, +0.090 ns      ``make flat-timing``, run 009
lane port budgets                   see `Lane ports`_         ``make lane-budgets``, runs 008 and 009
insertion delay and skew            see `Clock tree`_         ``make clock-report``, runs 007 and 009
swap and fill timing                see `Swath sequencing`_   a short simulation of the RTL, no run record
fill time                           3,090 + 8 L_m cycles      arithmetic (estimate)
east strip density                  about half                arithmetic (estimate)
IR drop and strap sizing            0.275% + 0.063%           sign-off, run 009, against 1.5% + 1.5%
release 1.1 ECO                     74 cells added, 0 moved   run 011; logic difference 51 cells
                                                              (``make eco-difference``)
release 1.1's hold cells and power  in the section on         ``make hold-groups`` and ``make power-groups``,
by group                            release 1.2's clock       run 013
                                    structure
release 1.2 top timing              +0.925 ns, +0.090 ns      sign-off, run 014
release 1.2 flat timing             +0.910 ns, +0.107 ns      ``make r12-flat-timing``, run 014
release 1.2 hold cells, power,      471, 74.24 mW, 1.91 ns    ``make hold-groups`` and the sign-off, run 014
insertion
release 1.2 strip routing use       west Metal2 96.5%         ``make strip-route-use``, run 014
release 1.2 at 7.14 ns              flat -0.420 ns            run 016
memory clock offsets, 1.3           see `Lane clock           ``make r13-sram-clock``, run 018
                                    structure`_
lane budgets, 1.3                   see `Lane budgets of the  ``make r13-budget-checks``, runs 017 and 018
                                    140 MHz grade`_
release 1.3 lane and top timing     +0.213, +0.105 ns; +0.706 sign-off, run 018
                                    ns, +0.094 ns
release 1.3 flat timing             +0.351 ns, +0.119 ns      ``make r13-flat-timing``, run 018
release 1.3 hold cells, power,      625, 87.55 mW, 1.988 ns   ``make hold-groups`` and the sign-off, run 018
insertion
release 1.3 strip routing use       west Metal4 88.9%         ``make r13-release-targets``, run 018
hold cells of release 1.3's lane    551 by group and cause    ``make hold-causes HOLD_LANE=r13``, run 020
release 1.4 lane and top timing     +0.383, +0.011 ns; +0.311 sign-off, runs 021 and 022
                                    ns, +0.096 ns
release 1.4 flat timing             +0.220 ns, +0.109 ns      ``make r14-flat-timing``, run 022
release 1.4 hold cells, power,      206 a lane, 797 top,      ``make hold-causes``, ``make hold-groups``
insertion                           88.52 mW, 1.926 ns        and the sign-off, runs 021 and 022
spare cells, share and distance     see `Spare cells`_        ``make r14-spares``, run 022
metal-only rehearsals               4 nets each, no cell      ``make r14-rehearsal-lane`` and
                                    changed                   ``r14-rehearsal-top``, runs 021 and 022
release 1.5 ECO: spares, nets       24 spares, 129 nets       ``make r15-eco`` and ``make r15-spares``, run 025
                                    rerouted (71 of its own)
release 1.5 paths through the ECO   +6.463 ns, +0.260 ns      ``make r15-eco-paths``, run 025
release 1.5 flat timing             +0.219 ns, +0.109 ns      ``make r15-flat-timing``, run 025
1K derivative cell counts           lane 5,745, top 4,600     ``make 1k-counts``, run 027
1K derivative memory offsets        see `Lane clock tree of   ``make 1k-lane-sram-clock``, runs 027 and 029
                                    the derivative`_
1K derivative lane and top timing   +0.986, +0.001 ns;        sign-off, run 029
                                    +1.895 ns, +0.101 ns
1K derivative flat timing           +1.069 ns, +0.119 ns      ``make 1k-flat-timing``, run 029
1K derivative hold cells, power,    182 a lane, 665 top,      ``make 1k-release-targets`` and the sign-off,
insertion                           77.39 mW, 1.970 ns        run 029
1K derivative fill time             5,144 + 12 L_m cycles     arithmetic (estimate)
=================================== ========================= ==================================================
