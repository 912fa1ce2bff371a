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
and margins, and it marks every figure that rests on a run not yet made as an
estimate or as pending.

Levels, clocks and modes
------------------------

=============== ============== ================================ ===================== =======
level           module         placed as                        own cells (estimate)  SRAMs
=============== ============== ================================ ===================== =======
lane partition  ``cae_lane``   ``u_lane0`` to ``u_lane3``       15,000 each           4 each
top             ``cae_top``    the block                        15,000                none
=============== ============== ================================ ===================== =======

Lane k serves tap k, and lane 0 is the northernmost. The lane is hardened once
and placed four times, so the whole block holds about 75,000 cells and 16
SRAMs. The cell counts are estimates until trial synthesis.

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
and 5. The
lane's own work needs two stages, one to expand and one to join. That uses
the whole 6-cycle limit, so no further station can be added anywhere on the
path. All four lanes are the same netlist and the top's stations are alike,
so the latency is the same on every tap.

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

The 512x32 bank's data arrive about 6.4 ns after the clock at the slow corner
(see `Memories`_), too late to be decoded in the cycle in which they are read.
Each bank's DOUT therefore goes straight into the code register at its pins,
and the decoder chooses the next address in the cycle after. The read in
between has already gone to the next sequential address. When the decoder
jumps instead, that read is dropped, and each jump costs one bubble.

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
3 cycles, in which up to 2 more runs may be taken. About 4 entries besides the
window's two slots therefore cover the worst moment of any line (estimate, by
hand). That is well below the smallest accepted depth of 16, so by this count
no depth from 16 to 48 stalls, die-end jumps included.

The last row is the exception. A repeat with N = 0 plays nothing, and when it
follows another repeat it costs a code cycle with no beat to match. The
interface specification allows any number of them in a row, and a chain
longer than the decoder's lead drains it at every depth. The count above
therefore holds for streams in which a repeat with N = 0 follows only an end of
line. An encoder has no reason to write such a chain, since it plays nothing,
but the specification does not yet forbid it.

The reference model's depth check runs every depth from 16 to 48 against the
worst legal stream, die-end jumps after worst-case lines included. A depth
that stalls is taken out of the sizing range. The model has not been run for
this yet, so its figures are pending.

======= ====================================== ===========================
depth   smallest FIFO level seen (model)       stalls (model)
======= ====================================== ===========================
16      pending (depth check)                  pending (depth check)
32      pending (depth check)                  pending (depth check)
48      pending (depth check)                  pending (depth check)
======= ====================================== ===========================

``LOOKAHEAD_DEPTH`` is planned at 32 and is set after trial synthesis, within
the range that the model shows free of stalls.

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
wire from the pin come out of that. Both figures rest on the kit's timing
model and are estimates until placed timing reports them.

The two banks of a pair sit 416.64 + 20 = 436.64 um apart, so DOUT[i] of one
bank is 437 um from DOUT[i] of the other. A select mux in front of one register
would put at least 218 um of wire on one leg, which the 1.44 ns can't carry
with margin. Each bank's DOUT is therefore registered within 50 um of its own
pins, and the bank select follows these registers.

Top units
---------

===================== ======================== ============================ ==========================================================
unit                  module                   placed in                    job
===================== ======================== ============================ ==========================================================
fetch port            ``cae_fetch``            north strip                  request and response channels, one request at a time
prefetch arbiter      ``cae_prefetch_arbiter`` north strip, west end        the lanes' fill jobs in turn, each 64-bit beat as two writes
swath sequencer       ``cae_swath_sequencer``  north strip                  fill on commit, the one swap decision, ``READY``, swath count
register-ring node    ``cae_ring_node``        south strip                  frames, registers, pass-through, handshakes to the core
pipeline stations     ``cae_station``          west and east strips, spine  pixel in and out registers, hop registers
reset synchronizers   ``cae_reset_sync``       west strip (``rst_n``),      assert at once, release after two clock edges
                                               south strip (``ring_rst_n``)
===================== ======================== ============================ ==========================================================

The write spine is one shared bus (``wr_valid``, ``wr_lane``, ``wr_bank``,
``wr_addr``, ``wr_data`` and ``wr_last``, 46 bits) that runs down the west
strip and is registered once at each lane. The hops sit at each lane's pins,
270 um from the arbiter for lane 0 and one lane pitch (640 um) apart after
that, so every segment is under 700 um. The last write to each bank carries
``wr_last`` on the same path, so a lane marks its shadow full only after every
write has reached it, and the unequal depths of the lanes need no care.

Configuration lives in the ring domain. Ring writes go to staging registers,
a commit copies them into hold registers in one ring cycle, and a four-phase
request (two-flop synchronizers each way) has the core copy them. The hold
registers and the core's snapshot register have no reset and load only while
their handshake is idle. These handshakes are the only crossings between the
clocks, and each has a maximum delay of one core period (8.47 ns).

The core's copy of the configuration is 8 x 32 bits of bases and a 16-bit tag,
272 bits. It stays in the south strip beside the ring node, and the arbiter
reads one 32-bit base at a time through a select, because 272 wires can't
climb the block in a strip (see `Top`_ under `Floorplan`_).

Swath sequencing
----------------

A swath's maps are 4 x (512 + 256) = 3,072 words, which the frame memory
delivers as 3,072 / 2 = 1,536 beats of 64 bits in eight requests. The write
spine takes one 32-bit word per cycle, so the fetch port takes at most one
beat every other cycle and a fill needs at least 3,072 cycles of spine time.
Each of the eight requests adds its handshake (about 2 cycles) and the
controller's latency L\ :sub:`m`, since only one is outstanding at a time:

  fill time = 3,072 + 8 (2 + L\ :sub:`m`) cycles = about 3,090 cycles + 8 L\ :sub:`m`

That is 26.0 us plus eight memory latencies at 8.47 ns (estimate until a
testbench run measures it). A commit must be taken at least that long before
the previous swath ends for its fill to be swapped in.

The sequencer takes one swap decision for all four lanes. It swaps when every
shadow bank is full, the fill's tag is the next swath's number and no swath is
running, and only within 32 cycles after the swath-end beat was on the west
pins (or at any time before the first swath after a core reset). The planned
register depths are these:

======================================================== =====================================
path                                                     registers (planned)
======================================================== =====================================
sequencer to ``seq_swap`` of every lane                  4 top hops and the lane port register
``seq_full`` and ``seq_idle`` back to the sequencer      the lane's output register and 4 top
                                                         hops for lane 3, fewer for the others
arbiter to the write port of lane k                      arbiter output, k + 1 top hops and the
                                                         lane port register
======================================================== =====================================

The swap goes through the same depth to every lane. Lane 3, the farthest,
needs four hops to keep each wire segment under 700 um, and the nearer lanes
take theirs through padding registers. With the swath-end beat on the west
pins in cycle t, the latest swap runs like this:

================ =====================================================================
cycle            event
================ =====================================================================
t                last beat of the swath on the west pins
t + 32           last cycle in which the sequencer may decide
t + 33           swap pulse in the sequencer's output register
t + 34 to t + 37 four top hops
t + 38           lane port register, both bank pairs change at the end of the cycle
t + 39           first read of address 0 of the new run-code bank
t + 65           earliest first beat of the next swath on the west pins (64 idle cycles)
t + 67           that beat in the lane's input register, expanded in this cycle
================ =====================================================================

The prime must fill the window and read its records in cycles t + 39 to
t + 66, which is 28 cycles. It takes about 8 (code register, end-of-line
check, FIFO, window, threshold read and its register), so about 20 cycles are
left, in which the decoder already runs ahead into the FIFO (estimate until
the RTL fixes the prime).

The fill's own path decides when a late fill still makes it. From the cycle f
in which the fetch port takes the fill's last beat, the second word leaves the
arbiter at f + 2, reaches lane 3 after four hops and its port register, sets
the full flag, and comes back through the lane's output register and four hops
to the decision at about f + 14 (estimate from the planned depths). For the
nearest lane the same count is about f + 8. So:

- a fill complete at f <= t + 8 is decided by t + 22, 10 cycles inside the
  window, and is always swapped in,
- a fill whose last beat is taken at f >= t + 40 can't be decided before t + 48,
  16 cycles after the window closed, and is never swapped in.

These are the 8 and 40 cycles of the interface specification ("Swaths, fills
and swaps"). Its bound of 40 cycles from the last beat to ``READY``, where
nothing else holds the swap back (before the first swath after a core reset),
has the same origin: about 14 cycles to the decision and one more to the
status, with about 25 cycles to spare.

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
as a synchronous input with the same budget. The starting budget gives the top
side of each lane port 3.0 ns, which leaves the lane 8.47 - 0.25 - 3.0 =
5.22 ns from its pin to its port register, or from its port register to its
pin.

===================================================== ====== ===== ========== ==========
ports                                                 dir    pins  top side   lane side
===================================================== ====== ===== ========== ==========
``pix_in_*``                                          in     101   3.0 ns     5.22 ns
``wr_*``                                              in     44    3.0 ns     5.22 ns
``seq_swap``, ``seq_clear``                           in     2     3.0 ns     5.22 ns
``rst_n``                                             in     1     3.0 ns     5.22 ns
``seq_idle``, ``seq_full``, ``seq_error``             out    7     3.0 ns     5.22 ns
``pix_out_*``                                         out    357   3.0 ns     5.22 ns
===================================================== ====== ===== ========== ==========

Each top-side path is a register in a strip and a short wire to the lane's
edge, so 3.0 ns is generous. These are starting budgets. The final ones follow
from the placed top, and the lane is closed against them in all four placed
contexts.

Floorplan
---------

Lane
~~~~

The lane is planned at 1,830 x 610 um, 3:1 with the long axis west to east. Its
outline is fixed at RTL freeze from trial placement, at 53% utilization of the
core by standard cells (scan, tree and repair buffers included) plus SRAMs.

The core keeps about 10 um from each edge and is snapped to whole rows and
sites (3.78 um and 0.48 um). That gives 3,770 sites by 156 rows,
1,809.6 x 589.68 um = 1,067,085 um\ :sup:`2`. The arithmetic of the outline is
this:

================================================ ===================================================
quantity                                         value
================================================ ===================================================
SRAM area                                        2 x 416.64 x 191.34 + 2 x 416.64 x 118.78
                                                 = 258,417 um\ :sup:`2` (24.2% of the core)
cells and SRAMs at 53%                           0.53 x 1,067,085 = 565,555 um\ :sup:`2`
room for standard cells                          565,555 - 258,417 = 307,138 um\ :sup:`2`
per cell at 15,000 cells                         20.5 um\ :sup:`2`, 11.3 sites (estimate)
placeable area (core less SRAMs and gaps)        1,067,085 - 258,417 - 10,029 = 798,639 um\ :sup:`2`
mean placement density                           307,138 / 798,639 = 38%
================================================ ===================================================

The registers alone take a good share of that. The pipeline stages 2 to 5
hold 101 + 165 + 357 + 357 flops, the FIFO 32 x 25, the code and threshold
registers 64 + 48 and the write port 44, which makes about 1,940. As
``sg13g2_sdfrbpq_1`` scan flops (16.80 x 3.78 um) they cover about
123,000 um\ :sup:`2`, 40% of the room (estimate). Trial synthesis will tell
whether 15,000 cells fit, and the outline is set from it.

The four SRAMs form one row flush with the south edge of the core, mirrored so
that their pins face north. From west to east they are run bank 0, run bank 1,
threshold bank 0 and threshold bank 1, 20 um apart. The row is
4 x 416.64 + 3 x 20 = 1,726.56 um long, which leaves 83 um of the core's width,
41.5 um at each end. Those end rows hold cells. The gaps are hard placement
blockages, since cells in a 20 um slot between two macros would have little
track access.

================= ====================== ================
macro             x in the core (um)     top edge (um)
================= ====================== ================
run bank 0        41.5 to 458.2          191.34
run bank 1        478.2 to 894.8         191.34
threshold bank 0  914.8 to 1,331.4       118.78
threshold bank 1  1,351.4 to 1,768.1     118.78
================= ====================== ================

The floorplan script snaps these to the site grid. The logic band runs above
the row, 589.68 - 191.34 = 398 um high (105 whole rows). From west to east it
holds the input and write-port registers, the decoder over the run banks, the
FIFO, then the expander, lookup and join over the threshold banks, and the
output registers at the east edge. The threshold banks are 191.34 - 118.78 =
72.56 um lower than the run banks, which opens a pocket 853.28 um wide (two
banks and their gap) and 72 um high, 19 whole rows and about
61,900 um\ :sup:`2`. The threshold DOUT registers sit there, right at the
pins. The macros' placement halo on the pin side must stay well under the
50 um within which these registers must sit, or it eats the pocket.

The west edge carries ``pix_in_*``, ``wr_*``, ``seq_*``, test, ``clk`` and
``rst_n``, 162 pins. The east edge carries ``pix_out_*``, 357 pins. All pins
lie within the logic band on Metal3 and Metal5, and none go on the north or
south edges. On the east edge, 357 pins over two layers in about 398 um is one
pin every 2.2 um on each layer, about 5 tracks of 0.42 um. ``clk`` sits at the
middle of the band, about 401 um above the lane's south edge, so that the top's
trunk reaches the four lanes alike.

Lane signals use Metal1 to Metal5. The SRAMs block Metal1 to Metal4 over their
area, so over the row only Metal5 is free.

Top
~~~

The top is planned at 1,970 x 2,720 um. The lanes stand in one column, north
to south, all R0, with 30 um channels between them.

============= ============= ========================================================================
part          size (um)     contents
============= ============= ========================================================================
west strip    60 wide       pixel-in stations, write spine and hops, sequencer hops, clock trunk,
                            ``clk`` and ``rst_n`` at mid-height
lanes         1,830 x 610   four, at x = 60 and y = 1,980, 1,340, 700 and 60 (lane 0 to lane 3)
channels      30 high       repeaters only, the middle one also a clock branch
east strip    80 wide       1,428 pixel-out station flops, configuration and status buses
north strip   130 high      fetch port, arbiter above the spine, sequencer
south strip   60 high       ring node, the core's copy of the configuration, ring and test pins
============= ============= ========================================================================

The sums are 60 + 1,830 + 80 = 1,970 um wide and 60 + 4 x 610 + 3 x 30 + 130 =
2,720 um high. The lanes cover 4 x 1,116,300 = 4.47 mm\ :sup:`2` of the top's
5.36 mm\ :sup:`2`, 83%. The specification allows channels of at most 40 um, and
30 um leaves 10 um of that unused while holding seven rows for repeaters. No
top signal crosses a lane (the lanes keep Metal1 to Metal5 and their
TopMetal1 grid), so every top net runs in the strips and channels.

The east strip is the densest. Its 1,428 station flops (4 taps x 357) cover
about 90,700 um\ :sup:`2` as ``sg13g2_sdfrbpq_1``, which is 45% of the strip's
80 x 2,530 um beside the lanes before clock gates and buffers (estimate). The
west strip's 404 pixel-in flops and 4 x 46 spine hops are about 25% of its
60 x 2,530 um (estimate).

The strips also carry the nets that run north to south. The west strip has
about 276 vertical tracks (125 on Metal2, 125 on Metal4 and 26 on TopMetal1,
at 0.48 um and 2.28 um pitch), and Metal2 is partly taken by the cells' pins.
The spine, the sequencer hops, the lanes' status and the clock and reset use
about 80 of them. The configuration copy would add 272 more, so it stays in
the south strip, and only a 32-bit base with its select, the tag, the swath
count and the status levels (about 70 wires) climb the block, in the east
strip (estimate, until the placed top's congestion report).

The top's pins, and the order that a neighbour must follow, are these:

====== ============================================================================== ======
edge   ports, in order                                                                pins
====== ============================================================================== ======
west   ``pix_in_*`` by tap, tap 0 at the north, each tap beside its lane's west pins,   406
       and ``clk`` and ``rst_n`` at mid-height
east   ``pix_out_*`` by tap, tap 0 at the north, each tap beside its lane's east pins   1,428
north  ``fetch_*``, request channel west of the response channel                      109
south  ``ring_*``, ``ring_clk``, ``ring_rst_n``, ``scan_*``, ``test_mode``              46
====== ============================================================================== ======

On the east edge each tap's 357 pins lie within its lane's 610 um, one every
3.4 um on each of two layers.

Power grid
----------

The static IR drop limit of 3% per rail is shared between the levels, since
their drops add: 1.5% in the lane and 1.5% in the top. That is 18 mV of the
1.2 V nominal supply on each level, or 16.2 mV at the slow corner's 1.08 V.

The lane's grid has Metal1 rails in every row, TopMetal1 straps that run north
to south over the whole lane and are the lane's supply pins, and Metal5 straps
west to east over the SRAM row. The SRAMs bring their supply up on upright
Metal4 stripes, VDD and VSS alternating every 11.24 um across each macro, and
the Metal5 straps cross every one of them. Because the supply pins run the
full height of the lane, any top strap that crosses the lane meets all of them,
and the lanes need no alignment to the top's grid.

The top's grid is TopMetal2, west to east over everything, joined to the lanes'
TopMetal1 by TopVia2 wherever they cross. The top's own rows in the strips and
channels get a local grid below it. The supply enters on the TopMetal2 straps
at the west and east edges, where the chip grid continues them, and sign-off
feeds it there. TopMetal2 lines wider than 5 um keep 5 um from a neighbour
that runs beside them for more than 50 um (the kit's TM2.bR), power straps
included. The project measures that spacing itself on the final layout.

For the top's share, a strap fed at both ends with its load spread along it
drops I x R / 8 at the middle, where R is its end-to-end resistance. A
TopMetal2 strap (14.5 mOhm per square) 10 um wide, for example, and 1,970 um long has
R = 0.0145 x 1,970 / 10 = 2.86 Ohm, so it may carry 0.018 x 8 / 2.86 = 50 mA
for 18 mV. At a 100 um pitch per net there are 27 straps on each rail, which
would carry 1.35 A, and the straps of the two rails stay 40 um apart, far
more than the 5 um that TM2.bR asks. The block's current is not known yet. It comes from a
power run on the sustained workload's activity (pending), and the strap width
and pitch are set from it. The lane's share is checked in the lane's own IR
run (pending).

Clock tree
----------

``clk`` enters at the west edge at mid-height (y = 1,360 um). The lanes'
clock pins lie at about y = 460.7, 1,100.7, 1,740.7 and 2,380.7 um, symmetric
about 1,420.7 um. The trunk runs 61 um north from the pin to that point along
the west strip and then splits as an H: 640 um north and south, then 320 um
each way to the lane pins. Every lane pin is thus 960 um from the split, and
the common 61 um adds no skew. The trunk also feeds the west stations on its
way.

A branch runs east along the middle channel (y = 1,310 to 1,340 um) and along
the north and south strips to reach the east strip, which is fed from these
three points, so no east station is more than about 665 um along the strip
from a feed. Inside a lane, the tree runs 1,830 um from the west pin to the
output registers, and the east stations are reached after a similar 1,830 um
run, so the two ends of each lane port are about equally far from the root.
The top tree is balanced to the lanes' insertion delay as their timing views
give it. The insertion delays and the skew at the port registers are pending
the first clock-tree run.

Clock gates (``cae_clock_gate``, wrapping ``sg13g2_slgcp_1`` with its test
enable on ``test_mode``) sit on the FIFO entries, on the pipeline stages by
valid and on the configuration registers. ``ring_clk`` enters on the south
edge and serves the ring node alone.

Test
----

The design has full scan with muxed-D scan flops, swapped in after the
floorplan and stitched by location after global placement. Each lane has two
chains. The top has twelve: chains 0 to 7 are the lanes' (lane k has 2k and
2k + 1), 8 to 10 hold the top's ``clk`` flops by region, and 11 holds the
``ring_clk`` flops. No chain crosses a domain or ends on a synchronizer's first
stage. ``test_mode`` holds the clock gates open and makes each synchronized
reset follow its pin. With about 1,940 flops per lane, a lane chain is about
970 flops, which takes about 39 us to load at 25 MHz (estimate). ``scan_en``
gets its own buffer tree.

Sizing and verification
-----------------------

After trial synthesis ``LOOKAHEAD_DEPTH`` is set within 16 to 48, and within
the range that the model's depth check shows free of stalls, so that the
block comes nearest 75,000 cells. If the count is still off at the end of the
range, the planned size is corrected and nothing is padded or cut.

The reference model and the testbench are written from the interface
specification. The sustained workload run prints ``FIGURE pixels_per_cycle``,
and every run prints ``FIGURE latency_cycles`` (the largest seen on any tap)
and ``FIGURE latency_spread_cycles`` (largest less smallest over all taps and
beats). They are held to 32, 6 and 0.

Figures and their sources
-------------------------

================================== ================== ==================================================
figure                             value              source
================================== ================== ==================================================
SRAM sizes                         see `Memories`_    the kit's LEF
SRAM access times                  6.46 ns, 5.22 ns   the kit's slow-corner Liberty (estimate)
lane core, SRAM row, band, pocket  see `Lane`_        arithmetic on the planned outline
cells per lane that fit            20.5 um2 per cell  arithmetic (estimate until trial synthesis)
strip densities and tracks         see `Top`_         arithmetic (estimate until placement)
fill time                          3,090 + 8 L_m      arithmetic (estimate until a testbench run)
swap timing                        see above          planned register depths (estimate until the RTL)
FIFO depth range                   16 to 48           hand count above, model's depth check pending
IR drop and strap sizing           1.5% + 1.5%        the limits, block current pending a power run
insertion delay, skew              none yet           pending the first clock-tree run
================================== ================== ==================================================
