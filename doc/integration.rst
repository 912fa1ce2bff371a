Contagem-CAE integration notes
==============================

Contagem-CAE sits between the sensor front end and the detector. It takes the
four sensor taps' pixels on its west edge and gives every pixel back on its
east edge, six cycles later, with its region ID and threshold pair. It fetches
the care-area maps from the frame-memory controller on its north edge, and the
host configures it over the register ring on its south edge. The block is one
hard macro of 1,927.2 x 2,458.48 um with four lane partitions inside. Its
ports, registers and map format are specified in "Contagem-CAE interface
specification". How it is built is in "Contagem-CAE design plan". These notes
give what the chip around it must do.

Releases
--------

================ ========== ===========================================================
release          commit     what it is
================ ========== ===========================================================
1.0              0e7405d    the block as first signed off (runs 009 and 010)
1.1              0d6a955    release 1.0's routed top with an ECO in the ring node: the
                            registers REV (0x2B) and LANE_MASK (0x2C)
1.2              e157957    release 1.1's function with the top laid out again: fewer hold
                            cells, less power and area, a shorter clock insertion
1.3              23d63b3    the 140 MHz grade of release 1.2: the same function, outline
                            and pins, with the lane laid out again for 7.14 ns
1.4              e381f94    release 1.3 with spare cells in both levels for metal-only
                            ECOs, laid out again on the same function, outline and pins
1.5              48bd0a1    release 1.4 with FLAGS bit 3 (MASKED) and REV 0x15, a
                            metal-only ECO on release 1.4's routed top made from its
                            spare cells
1.6              4fdb23f    release 1.5 with two faults mended: a swath-end marker between
                            swaths ends nothing, and the status levels with sticky
                            copies are held until the ring has seen them; REV 0x16
================ ========== ===========================================================

Release 1.1 changes the register map and nothing else. REV reads 0x11, and
LANE_MASK holds one bit for each lane, which keeps that lane's four flags from
setting anything in LANE_ERR0 and LANE_ERR1 ("Contagem-CAE interface
specification", section "Register ring"). A frame to 0x2B or 0x2C no longer
gets the outside-the-map bit; 0x2D and above still do. The host's firmware and
the chip's register description must take the two registers in. Ports, pins,
outline, clocks, budgets and the lane are as in release 1.0, and so are
the supply straps and the pin orders.

The ECO added cells to the top and moved none, so the chip must take release
1.1's top GDS, abstract (LEF), Liberty per corner, netlists and SPEF from the
hand-off. The abstract's pins and obstructions are as before, and only the
antenna figures of pins whose nets were routed again differ. The ECO's
registers also moved the mean clock arrival that the block's budgets count
from by about 0.01 ns, so the plain SDC of each corner, written with that
arrival folded into each port delay, differs by as much, and the top's side of
the lane budgets by up to 0.05 ns (``make handoff`` against ``make handoff
HANDOFF_RELEASE=1.0``). The constraints themselves, the lane's views and the
pin orders are unchanged.

Pin sides and tap order
-----------------------

====== ====================================================================== ======
edge   ports                                                                  pins
====== ====================================================================== ======
west   ``pix_in_*``, taps in order north to south (tap 0 northmost), and       406
       ``clk`` and ``rst_n`` at mid-height
east   ``pix_out_*``, taps in the same order                                   1,428
north  ``fetch_*``                                                             109
south  ``ring_in_*``, ``ring_out_*``, ``ring_clk``, ``ring_rst_n``,            46
       ``scan_in[11:0]``, ``scan_out[11:0]``, ``scan_en``, ``test_mode``
====== ====================================================================== ======

The tap order follows the sensor board's routing, and each tap's pins lie
beside its own lane. The front end abuts the west edge and the detector sits
across the die from the east edge. The block uses every layer up to TopMetal1
for signals and TopMetal2 for power, so chip nets go around it. The exact pin
positions and the order for each neighbour are hand-off views (see
`Hand-off views`_).

Release 1.2 keeps release 1.1's function, register map (REV still reads
0x11) and release 1.0's lane, outline, pins, pin orders, supply straps and
constraints. Its top is laid out again, with the top's registers clocked on
purpose against the lanes ("Contagem-CAE design plan", section "Release 1.2
clock structure"), so the chip must take every view of the top from release
1.2's hand-off: GDS, abstract, Liberty per corner, netlists, SPEF and plain
SDC. What the chip sees change is the clock: the mean arrival of ``clk`` at
the top's registers, which the port budgets count from, is 0.5 ns earlier at
the slow corner, and that of ``ring_clk`` later (table below). The block's
Liberty views carry both, and the chip's clock tree must be balanced to them
again. The lane's views are release 1.0's.

The 140 MHz grade
-----------------

Release 1.3 is a faster grade of release 1.2 that drops into the same place
on the chip. Its function, register map (REV reads 0x11), outline, pins and
their positions and order, supply straps, port delays in ns, ring clock, scan
clock and pixel latency in cycles are release 1.2's. What changes for the
chip is this:

* ``clk`` runs at up to 140 MHz (7.14 ns) with the same 0.25 ns of setup and
  0.05 ns of hold uncertainty. The port budgets are the same in ns, so the
  block keeps 1.33 ns less of each period inside. In functional mode the
  tester's strobe on the core scan ports is at a quarter of the period,
  1.78 ns (2.12 ns in the 118 MHz grade).
* Every view is the grade's own: the top's and the lane's GDS, abstracts,
  Liberty per corner, netlists, SPEF and plain SDC, and the lane's budgets
  (``make handoff``). The two grades' views must not be mixed.
* The lane is laid out again. Inside it the SRAMs are clocked about 1.1 ns
  (run banks) and 0.8 ns (threshold banks) ahead of its registers at the slow
  corner, by a clock branch of their own, and its sequencer ports moved to
  its east edge. The block's own pins do not move.
* The mean arrival of ``clk`` at the top's registers is in the table below;
  the chip's clock must be balanced to it again.
* Power is higher in proportion to the clock (see `Power`_).

The lane's timing view gives the memory branch as its shortest clock path
(about 0.34 ns at the slow corner) and its registers as the longest (about
1.35 ns). The lane's registers sit at its pin plus the longest path, not at
the middle of the two, so a flow that balances to the view must read the
longest clock path.

Spare cells and metal-only ECOs
-------------------------------

Release 1.4 is release 1.3 laid out again with spare cells, so that a bug
found after the masks are made can be fixed by a change of the metal and via
layers alone. To the chip it is release 1.3: the same function (REV reads
0x11), grade, outline, pins and their order, supply straps, port delays and
latency. Its views are its own and must not be mixed with release 1.3's.
The mean arrival of ``clk`` at the top's registers is 1.93 ns at the slow
corner (table below), so the chip's clock must be balanced to it again.

Each lane holds 24 spare clusters and the top 37, 14 cells each: two
inverters, a NAND2, a NOR2, an AOI21, an OAI21, a MUX2, an XOR2, a buffer and
a scan flip-flop of the design's own kind (``sg13g2_sdfrbpq_1``), with three
tie-low cells and a tie-high cell that tie every input. The spare registers'
clock pins are on the clock tree: ``clk`` everywhere but the two western
clusters of the top's north band, over the ring node, which are on
``ring_clk``. Their reset is held off through the tie-high cell, and they are
in no scan chain. Every register of either level lies within 254 um of a
cluster. The hand-off's spares/ folder lists each spare cell with its cell,
level, position and cluster (generated from the routed DEFs by
scripts/check_spares.py).

A metal-only ECO is made on a copy of the released routed database of the
level that holds the bug, the top or the lane (a lane fix goes into all four
lanes at once, since the lane is one macro):

1. Write the change as gates of the cluster kinds, and pick the cluster
   nearest the logic that it touches.
2. Cut the spare cells' inputs loose from their tie nets, connect them into
   the live nets, and move the loads that change onto the spare outputs. A
   spare register needs no clock edit, and its D can take a spare MUX2 for an
   enable.
3. Take out the wires of the touched nets alone and route them again, with
   global routing in incremental mode and the detailed router, and repair an
   antenna violation with jumpers, never with a diode (a new cell).
4. Sign the result off with a configuration whose ``[frozen]`` table keeps
   ``base_layers``, ``pins``, ``outline`` and ``logic`` against the released
   database, and re-run flat timing, the lane budgets and, for a lane fix,
   the top's sign-off on the new lane views.

``make r14-rehearsal-lane`` and ``make r14-rehearsal-top`` (flow/rehearsal.tcl)
do steps 2 and 3 for a spare inverter pair, which release 1.4 used to prove
the spares at each level: four nets rerouted, no cell moved, added or
removed, and SIGNOFF PASS with the base layers, pins, outline and logic
frozen (runs 021 and 022). The rehearsals are not releases.

The spare cells draw 0.79 mW of the block's 88.5 mW on the sign-off's
workload at 140 MHz, mostly in the spare registers' clock pins (run 022).

Release 1.5: MASKED
-------------------

Release 1.5 is release 1.4's routed top with one change of function, made
as it would be after masks: the ring node's FLAGS register (0x27) gains bit
3, MASKED, which is set while a masked lane's error level is 1, and REV
(0x2B) reads ``0x15`` ("Contagem-CAE interface specification", section
"Register ring"). Software can now see that a masked lane reported
something without unmasking it. The host's firmware and the chip's register
description must take the new bit and REV value in. Everything else is
release 1.4's: the lanes, the grade (7.14 ns), the pins and their order, the
outline, the supply straps, the clocks and their insertion, the port delays
and the latency.

The change is 23 spare gates and one spare register of the top's clusters
8, 10, 13, 14 and 15, wired into live nets by metal and via edits alone
("Contagem-CAE design plan", section "Release 1.5: MASKED from spare
cells"). No cell was added, removed, moved or resized, so the base layers
(every layer below Metal1, Cont included) are release 1.4's, and only Metal1
and above and their vias change; the hand-off's masks/ folder lists the
layers whose shapes differ between the two releases' GDS. The top's GDS,
netlists, SPEF, abstract, Liberty and plain SDC are release 1.5's own and
must replace release 1.4's; the lane's views are release 1.4's.

The MASKED register is a spare register that was already on ``ring_clk``,
and it is reset by the ring reset alone. It is in no scan chain, so the
chains and their lengths are release 1.4's; its logic is reached only by
functional patterns (a LANE_MASK write and reads of FLAGS and REV with a
lane's error level up), which the chip's test program must add. 346 of the
top's 370 spare gates and registers are left, in 32 clusters that still
hold every kind; the hand-off's spare list marks the used ones.

Release 1.6: swath ends and held status levels
----------------------------------------------

Release 1.6 mends two faults that releases 1.0 to 1.5 keep ("Contagem-CAE
interface specification", sections "Pixel path" and "Register ring"):

- A valid beat with ``swath_end`` between swaths ended a swath that was not
  running. The front end does not see a core reset, so the rest of a swath
  that a core reset cut reaches the block as such beats, and in the
  documented recovery (below, "The host") the maps swapped in after the reset
  were dropped and the next swath came out unmapped and missed on every lane.
  Release 1.6 passes such beats unmapped with the marker flag set, keeps the
  maps, and no longer restarts the sequencer's 32-cycle swap window on them.
  With releases 1.0 to 1.5 the front end must drop the rest of a cut swath,
  or send it without ``swath_end``.
- FETCH_ERROR and the lane flags could miss a core level that was 1 for less
  than a ring period, such as a stray fetch beat just before a fill starts or
  a valid beat just before a swath starts. Release 1.6 holds each set for at
  least 10 core cycles on its way to the ring.

What the host sees changes in two ways. REV reads ``0x16``. And a clear of
FETCH_ERROR or a lane flag sticks from three ring cycles after the held level
falls, which is one core cycle after the level for a level that was up 17
core cycles or more, and up to 17 core cycles after a shorter one was set.
So a host that clears FETCH_ERROR right after seeing ``FILL_BUSY`` rise, less
than about 200 ns after the fill start that cleared a short error level, can
find it set again. Everything else of release 1.5 stands: the grade (7.14 ns),
the pins and their order, the outline, the supply straps, the clocks, the
port delays and the latency.

The lane is release 1.4's with two spare cells wired in by metal edits alone,
so only its Metal1 and above change. The top is release 1.5's with 382 cells
added and 14 buffers taken out, and no start cell moved or resized
("Contagem-CAE design plan", section "Release 1.6: swath ends and held status
levels"), so its base layers change too. The chip must take both levels'
GDS, abstracts, Liberty, netlists, SPEF and plain SDC of release 1.6. The new
registers are on the scan chains of the leaves they joined, which changes
chains of release 1.5 in length and order, so the test patterns must be
generated again from release 1.6's netlists.

The 1K derivative
-----------------

The 1K derivative has release 1.6's function, its two mends included, and
no hand-off views yet. A chip that plans for it can count on these, which its
RTL freeze fixes:

- its outline is 1,975.2 x 2,912.08 um, 48 um wider and 453.6 um taller than
  the block's, with its lanes at 1,835.04 x 657.72 um,
- its pins have release 1.5's and 1.6's names, widths, edges and order along
  each edge, at new places: each pin lies where release 1.0's does, scaled along
  its edge into its lane's band on the west and east and across the width on
  the north and south. Tap 0's outputs reach up to the north-east corner,
  beside the north strip, so the detector's wires for tap 0 must reach that
  far,
- REV reads ``0x20``, by which the host can tell the 1,024-word map format
  from the block's 512-word one,
- a fill makes twelve requests and moves 5,120 words, so it takes at least
  5,144 + 12 L\ :sub:`m` core cycles (43.6 us plus twelve memory latencies),
  and the host must commit that long before the swath before its own ends
  (the design plan, "Fill and swap").

Clocks and resets
-----------------

``clk`` runs at 118 MHz (8.47 ns) and ``ring_clk`` at 40 MHz (25 ns), with no
relation between them. In scan shift both run at 25 MHz with ``test_mode`` and
``scan_en`` at 1. The block's port budgets (input 3.4 ns for the pixels,
output 4.2 ns, 3.8 ns each way on the fetch port and 12.5 ns on the ring)
count from the mean arrival of the clock at its registers, so the chip's
clock must be balanced to the block's insertion delay. The sign-off command
measured these mean arrivals at the top level of the block (release 1.0 in
run 009, release 1.2 in run 014, release 1.3 in run 018, release 1.4 in run
022):

============== ========= ============ ============ ============
clock          release   slow corner  typical      fast corner
============== ========= ============ ============ ============
``clk``        1.0, 1.1  2.39 ns      1.54 ns      1.06 ns
``ring_clk``   1.0, 1.1  2.36 ns      1.51 ns      1.04 ns
``clk``        1.2       1.91 ns      1.23 ns      0.85 ns
``ring_clk``   1.2       3.02 ns      1.87 ns      1.23 ns
``clk``        1.3       1.99 ns      1.27 ns      0.87 ns
``ring_clk``   1.3       2.99 ns      1.84 ns      1.18 ns
``clk``        1.4       1.93 ns      1.22 ns      0.83 ns
``ring_clk``   1.4       2.64 ns      1.64 ns      1.06 ns
============== ========= ============ ============ ============

The registers of ``clk`` lie within 0.49 ns of each other in release 1.0 and
0.79 ns in release 1.2, where the top's registers are clocked apart on
purpose (the sign-off's skew figure); every register on a port path stays
within 0.42 ns of the mean, against the 0.5 ns that the sign-off allows. Inside the block the clock runs from the pin through a
trunk of equal buffers to each lane and to taps in the strips around the
lanes ("Contagem-CAE design plan", section "Clock tree"), so the chip sees
one clock pin with one insertion delay at each corner. The hand-off's Liberty
view of the block carries that insertion, and its plain SDC files give the
port delays with the arrival already added (see `Hand-off views`_).

``rst_n`` resets the core and ``ring_rst_n`` the ring node. Each is active
low, asserted asynchronously and released through the block's own
synchronizer. Each must be held low for at least 200 ns. They may be asserted
alone or together, in any order. While a reset is low, the ports behind it
take nothing. What each reset clears and keeps is given in the interface
specification, section "Clocks, resets and modes".

The frame-memory controller
---------------------------

The controller's fetch channel must be reset by the same ``rst_n`` as the
block. No response to a request from before a core reset may then arrive after
it. The block has no way to tell such a stale beat from the answer to its next
request, and it would write it into a map.

The fetch port has one request outstanding at a time and expects the answer
in address order, ``fetch_req_len`` + 1 beats of 64 bits. It takes at most one
beat every other cycle, since each beat is written as two words. A swath's
fill is eight requests, 1,536 beats in all.

The front end
-------------

The pixel stream is valid-only. The block never stalls it, and the front end
must keep to these rules, on which the block's throughput and labels depend:

- The four taps are driven in step. Valid and every marker are equal on all
  taps in every cycle, and only the pixel data differ.
- A line is a whole number of beats and at least 8 beats (64 pixels) on each
  tap.
- Between the last beat of a swath and the first beat of the next there are at
  least 64 cycles without a valid beat.
- The first swath after a core reset, and the next swath after a missed one,
  start only once ``READY`` is 1. ``READY`` is read by the host from the
  ring's STATUS register, so the host tells the front end.
- The recipe gives runs of at least 16 pixels in every care-area map.

A beat that breaks one of these rules is passed on unmapped and sets a lane
error flag, as the interface specification gives under "Pixel path".

The host
--------

The host configures each swath over the ring while the swath before it runs,
one swath ahead:

1. Write every lane's RUN_BASE and THR_BASE, and the swath's number to
   SWATH_TAG.
2. Write COMMIT. The block takes the commit once the previous fill has been
   swapped in or passed. The next commit waits until ``COMMIT_PENDING`` is 0
   again, because a commit while it is 1 is dropped and sets ``OVERRUN``.
3. Commit early enough for the fill to end before the previous swath does. A
   fill takes about 3,090 cycles plus eight memory latencies, 26 us plus the
   latencies at 8.47 ns. That is an estimate from "Contagem-CAE design plan",
   section "Swath sequencing", since no run has timed a whole fill.

After ``CORE_RESET`` is set the host clears it, commits again with the number
of the next swath to run, and tells the front end once ``READY`` is 1. The
first commit after a core reset sets the block's swath count from its tag.

When a lane flags a swath as missed (bit 3 of its LANE_ERR nibble), that
swath's fill was passed and never used. The block then waits for ``READY``
again, as after a core reset. The host commits for a later swath, and the
front end holds the next swath until ``READY`` is 1. A commit whose tag has
already gone by (in 16-bit serial order) is passed as well, so the host must
always tag a swath that is still to come. ``OVERRUN``, ``FETCH_ERROR`` and the
lane flags stay set until the host writes 1 to them.

The maps must not hold a repeat of count 0 right after another repeat. Such a
code plays nothing but costs the decoder a cycle, and a chain of them can
starve the expander at any FIFO depth. The interface specification's
throughput guarantee excludes such maps ("Care-area maps").

Power
-----

The supply enters on the block's TopMetal2 straps (4.8 um wide at a 50.4 um
pitch) at its west and east edges, where the chip grid continues them. The
block keeps its static IR drop within 3% per rail counted from those edges,
1.5% in the lanes and 1.5% in the top. The chip's own drop up to the edges is
not part of that. On the sign-off's workload (the testbench's sustained run,
at the typical corner) the block draws 78.5 mW, of which each lane
takes 13.2 mW, and the static drop is 0.275% in the top and
0.063% in a lane (run 009). At 1.2 V that is about 65 mA.

Release 1.3 at 140 MHz draws 87.6 mW on the same workload, 15.1 mW in each
lane, with a static drop of 0.210% in the top and 0.075% in a lane (run 018).
That is about 73 mA at 1.2 V. Release 1.4 draws 88.5 mW, 15.1 mW in each
lane, with a static drop of 0.209% in the top and 0.068% in a lane (run 022).
The power is read at the typical corner from the kit's Liberty, the SRAMs'
included (they have slow, typical and fast views).

The block is not filled. Metal fill and the kit's density rules are left to
chip finishing, which fills the whole die at once; the sign-off runs the
kit's decks without the density rules.

Lane port budgets
-----------------

The lane is hardened once and placed four times, and it must close against
these budgets on the top's side of each port, counted from the mean clock
arrival. They come from flat timing of the routed top (``make lane-budgets``),
the larger of two builds plus 0.25 ns. The lane's side is 8.47 - 0.25 ns less
the budget.

=================================================== ======= ===================
ports                                               budget  lane side
=================================================== ======= ===================
``pix_in_*``                                        2.8 ns  5.42 ns
``wr_*``                                            2.2 ns  6.02 ns
``seq_swap``, ``seq_clear``                         2.2 ns  6.02 ns
``rst_n``                                           5.4 ns  2.82 ns
``scan_en``                                         4.9 ns  3.32 ns
``scan_in*``                                        4.7 ns  3.52 ns
``pix_out_*``                                       2.2 ns  6.02 ns
``seq_idle``                                        1.8 ns  6.42 ns
``seq_full*``                                       1.4 ns  6.82 ns
``seq_error*``                                      1.2 ns  7.02 ns
``scan_out*``                                       5.1 ns  3.12 ns
=================================================== ======= ===================

Release 1.3's lane has budgets of its own, given by corner for the minima,
which the plan's section "Lane budgets of the 140 MHz grade" lists and derives.
``make r13-budget-checks`` holds the routed top to them at both corners in
all four lanes, and fails on any port over its budget.

A change to the top's placement must be checked against these with ``make
lane-budgets`` again, and with flat timing over both levels (``make
flat-timing``), which is the check that counts. In run 009 it gave +0.851
ns of setup and +0.238 ns of hold at the slow corner, and +3.242 ns and
+0.090 ns at the fast one.

Scan and test
-------------

``test_mode`` at 1 holds every clock gate open and makes each synchronized
reset follow its pin. With ``scan_en`` at 1 as well, ``scan_in[i]`` shifts
through chain i to ``scan_out[i]`` at 25 MHz. Chains 0 to 7 are the lanes'
(lane k holds chains 2k and 2k + 1, 1,298 flops each), chains 8 to 10 hold
the top's ``clk`` flops (848 to 851 each) and chain 11 the ``ring_clk`` flops
(625 in release 1.0, and 629 from release 1.1 on, whose ECO stitched
LANE_MASK's registers in), so a full load takes 1,298 shifts, 52 us. No chain crosses a clock or
ends on a synchronizer's first stage. ``make scan-shift`` traces and shifts
every chain of the routed netlists of both levels. The spare registers are in
no chain, and from release 1.5 that includes the one that holds MASKED. In functional mode
``test_mode`` must be 0, and ``scan_en`` is timed as an input at the core
period so that the shift paths get hold repair.

Hand-off views
--------------

``make handoff`` gathers every view that the chip needs into build/handoff/,
with MANIFEST.txt naming the checkout, the routed results that each file was
taken from and the script that wrote it. On a clean checkout it routes both
levels first. Synthesis and layout are redone only when the content of their
sources changes, so with routed results already in build/ it takes about two
minutes. ``make handoff HANDOFF_ROUTED=keep`` takes the routed results as they
are, without looking at their sources. The target fails when a view is missing,
empty or older than the routed database it comes from, and ``make
check-handoff-fault`` shows it failing on a missing abstract.

Each release is gathered on its own. ``make handoff`` gathers release 1.6
into build/handoff/, and ``make handoff HANDOFF_RELEASE=1.5``, ``1.4``,
``1.3``, ``1.2``, ``1.1`` or ``1.0`` gathers that release into
build/handoff-1.5/ and so on, each through a work folder of its own
(build/handoff-work-1.6/ and so on). Release 1.4 adds the spare list of both
levels (spares/), release 1.5 marks the top's spares that its ECO used and
adds the list of changed mask layers (masks/), and release 1.6 marks the
lane's used spares too and lists the lane's changed mask layers.
For release 1.2 every view that depends on the top (GDS, abstract, Liberty,
netlists, SPEF, plain SDC, flat timing, lane budgets and pin orders) is
written from release 1.2's routed top in
build/r12/flow/results/ihp-sg13g2/cae_top/base/, and for release 1.1 from the
ECO'd top in build/eco/flow/results/ihp-sg13g2/cae_top/eco/, so on a clean
checkout that top is built first. The lane's views are release 1.0's in
releases 1.0 to 1.2, each release's own lane's in releases 1.3 and 1.4, and release
1.4's in release 1.5; the top views, flat timing and plain SDC of releases 1.3 to 1.5
are written at 7.14 ns. For release 1.5 every view that depends on the top is written
from the ECO'd top in build/r15/top/flow/results/ihp-sg13g2/cae_top/eco/. Releases 1.1 to 1.5
keep every pin where release 1.0 has it, so their pin orders match release
1.0's. MANIFEST.txt names
the release in its title. Under ``make -n handoff`` a layout stage is listed
only when its sources have changed.

============ ====================================== ============================================
folder       files                                  contents
============ ====================================== ============================================
gds/         ``cae_top.gds``, ``cae_lane.gds``      the block with its four lanes and 16 SRAMs
                                                    merged under the one top cell ``cae_top``,
                                                    and the lane alone
lef/         ``cae_top.lef``, ``cae_lane.lef``      abstracts with every signal pin, the supply
                                                    pins (TopMetal2 straps of the block,
                                                    TopMetal1 of the lane) and each used layer
                                                    blocked over the outline
lib/         ``cae_top_<corner>.lib``,              the block and the lane each as one macro,
             ``cae_lane_<corner>.lib``              at the slow, typ and fast corners
netlist/     ``cae_top.v``, ``cae_top_pg.v``,       both levels as routed, without and with
             ``cae_lane.v``, ``cae_lane_pg.v``      ``VDD`` and ``VSS``, antenna diodes kept
spef/        ``<level>_slow.spef``,                 parasitics of each level
             ``<level>_fast.spef``
sdc/         ``<level>.<mode>.<corner>.sdc``        constraints of each level in ``func`` and
                                                    ``shift`` mode, for the slow and the fast
                                                    corner
budgets/     ``lane_budgets.txt``                   the top's side of each lane port group
             (1.3: and ``flat_window.txt``)         (1.3: at both corners against the lane's
                                                    budgets, and the port registers' window
                                                    on flat timing)
timing/      ``flat_summary_<corner>.txt``,         flat timing across both levels, with the
             ``flat_setup_<corner>.rpt``,           worst paths into and out of each lane
             ``flat_hold_<corner>.rpt``,
             ``flat_lanes_<corner>.rpt``
pins/        ``cae_top_pins.csv``,                  each pin's name, direction, edge, layer
             ``cae_lane_pins.csv``,                 and centre, and the order of the pins on
             ``cae_top_<edge>_<neighbour>.order``   each edge of the block
spares/      ``cae_top_spares.csv``,                (1.4) each spare cell's instance, cell,
             ``cae_lane_spares.csv``                level, origin (x, y in um) and cluster
                                                    (1.5: and whether the ECO used it)
masks/       ``cae_top_changed_layers.txt``         (1.5) the GDS layers whose shapes differ
                                                    from release 1.4's top, lanes included
============ ====================================== ============================================

Each timing view is written in a session with only its own corner loaded,
because with several corners the fast view takes the slow corner's delays. The
block's views carry no path exception that ends on a clock (the crossings
between ``clk`` and ``ring_clk``), since the layout program leaves those out of
a timing model. They are internal to the block and reach no port. The slow and
fast SPEF are one nominal extraction with the wire capacitance scaled by 1.12
and 0.88, with the same resistance in both.

Our own constraints count the port budgets from the mean clock arrival at the
level's registers, through a helper of the sign-off tools that another team's
timer does not have. The hand-off SDC has that arrival resolved into plain
numbers. The helper is evaluated on the routed level with one corner's SPEF,
and the clock arrival at the register that it chooses as reference is added to
every input delay and taken off every output delay, the late arrival for
``-max`` and the early one for ``-min``. Each file therefore holds for its own
corner and this layout only. For example, where the reference register for
``clk`` arrives at 2.2 ns early and 2.6 ns late, the pixel inputs' budget of
3.4 ns becomes ``-max 6.0`` and ``-min 2.2``. Each file is read alone in
``sta`` on the routed netlist, and the gathering fails on any warning or
error there. In one comparison on an earlier layout, the top's plain SDC gave
port slacks within 4 ps of the project's SDC at both corners, the difference
being the reference register that each tool picks. The lane's plain SDC was
not compared in this way.

The pin orders list 406 pins for the west neighbour (front end), 1,428 for
the east (detector), 109 for the north (frame memory) and 46 for the south
(ring and test), read from the routed DEF. The lane's pin assignment holds its
519 pins (in release 1.3, 153 on the west edge and 366 on the east). Note that ``make pin-orders`` on its own writes into
build/handoff/pins/ from the placed DEF, so ``make handoff`` should be run
again after it.

The block's rows start at its outline, so its drawn shapes reach past it: the
TopMetal1 grid by up to 0.63 um on the south edge and the wells by 0.24 um on
the west and east edges. The abstract blocks the south overhang. The chip must
keep that margin clear of other shapes.

What is signed off and what is open
-----------------------------------

Both levels of release 1.0 passed the sign-off command (SIGNOFF PASS) in run
009, with flat timing and every check of our own passing, and again in the
release run 010 from a clean checkout of 0e7405d, with ``--release``. Release
1.1's ECO'd top passed it in run 011 with its own configuration, whose
``[frozen]`` table holds it to release 1.0's database, and again in the
release run 012. Against release 1.0 its setup slack at the slow corner is
0.036 ns less (+0.896 ns) and its hold slack at the fast corner 0.004 ns less
(+0.059 ns), flat timing gives +0.822 ns of setup and +0.091 ns of hold, and
the kit's extra DRC rules found nothing on its GDS.

Release 1.2's top passed it in run 014 with its own configuration, whose
``[frozen]`` table holds its pins, their order and the outline to release
1.0's, and whose goals hold its area, power and insertion. Against release
1.1 its setup slack at the slow corner is +0.925 ns (the shift mode's) and
its hold slack at the fast corner +0.090 ns, and flat timing gives +0.910 ns
of setup and +0.107 ns of hold. What is open in release 1.2:

- The west strip's global-route use is 96.5% on Metal2 and 92.1% on Metal4 of
  the router's adjusted capacity, over the 90% aimed at, so an ECO there
  has little room; the east strip is under half full (run 014).
- The top's side of the lane port ``seq_idle`` takes 2.30 ns, against the
  lane's budget of 1.8 ns. Flat timing meets the path. A chip team that
  lays the lane out again must take 2.3 ns as that port's budget.
- The kit's extra DRC rules found nothing on release 1.2's top GDS in a run
  of their own (``make r12-extra-rules``), and the stricter antenna deck for
  partitions, run by hand in KLayout outside make, found no violation on it.

Release 1.3's lane and top passed it in run 018 with their own
configurations, the top's ``[frozen]`` table holding its pins, their order and
the outline to release 1.0's. At 7.14 ns the lane keeps +0.213 ns of setup and
+0.105 ns of hold, the top +0.706 ns and +0.094 ns, and flat timing gives
+0.351 ns of setup and +0.119 ns of hold. The lane's budgets hold in all four
lanes at both corners, and every port register of the top lies within 0.36 ns
of flat timing's mean. What is open in release 1.3:

- The run banks' reads keep 0.37 to 0.55 ns of setup at the slow corner and
  their address paths about 1.0 ns. Centring them needs the memories clocked
  earlier, not later (run 021).
- The top's mean arrival at the slow corner is 1.988 ns, 0.012 ns under its
  aim, and the lane carries 551 hold cells that its budgets' minima and its
  post-route repair ask for.
- The kit's extra DRC rules run in a configuration of their own (``make
  r13-extra-rules``, clean), and the stricter antenna deck for partitions
  was run by hand on the top's GDS (run 018).

Release 1.4's lane, top and both metal-only rehearsals passed the sign-off
command in runs 021 and 022, and again in the release run 024 from a clean
checkout, in one ``make signoff`` (with ``--release`` on both levels after
it), with flat timing (+0.220 ns of setup at the slow corner, +0.109 ns of
hold at the fast one), the lane budgets and the port
registers' window at both corners, the spare check and every check of our
own passing. What is open in release 1.4:

- The lane alone keeps +0.011 ns of hold at the fast corner on a port path,
  since its ports are repaired to their budgets, which hold the flat margin.
  The top and flat timing give the margin.
- The port registers use 0.493 ns of the sign-off's 0.5 ns window at the
  slow corner (a west station), and the lane budgets keep 0.011 ns on
  ``scan_en``'s maximum.
- The run banks' offset stays as in release 1.3. Centring the reads against
  the address paths would need the memories about 0.25 ns earlier, not later
  as release 1.3's notes said (run 021).
- The kit's extra DRC rules run in a configuration of their own (``make
  r14-extra-rules``).

Release 1.5's top passed the sign-off command in run 025 on release 1.4's
lane, with its ``[frozen]`` table and goals (no cell added, removed, moved or
resized), flat timing (+0.219 ns of setup at the slow corner, +0.109 ns of
hold at the fast one), the lane budgets and the port registers' window at
both corners, release 1.4's targets, the spare check after the ECO, the mask
layer comparison and every check of our own passing, and again in the
release run 026 from a clean checkout of 48bd0a1, in one ``make signoff``
for releases 1.0 to 1.5 (with ``--release`` after it). What is open in
release 1.5:

- MASKED is in no scan chain (see `Release 1.5: MASKED`_), an exception to
  full scan, so the chip's test program must reach its logic by functional
  patterns. Three metal edits would join it to chain 11 in a later change
  ("Contagem-CAE design plan", section "Release 1.5: MASKED from spare
  cells").
- The testbench raises a lane's underrun and code levels only together, so
  a fault that dropped one of them alone from MASKED would pass it.
- With three clusters of the north band partly used, 810 of the top's
  registers lie over 300 um from a complete spare cluster (711.5 um at
  worst), so a further ECO in the north band needs spare buffers as
  repeaters.
- The lane budgets keep 0.008 ns on ``scan_en``'s maximum (release 1.4:
  0.011 ns), and release 1.4's other open items carry over.

What is open in releases 1.0 and 1.1:

- Flat hold at the fast corner is +0.090 ns, short of the 0.10 ns aimed
  at. Its worst paths run from the east stations to ``pix_out_*``, against
  the mean arrival, which in flat timing the lanes' 10,400 registers set and
  which the top's own repair does not see.
- The top's hold repair added 2,142 buffers, against an aim of under
  1,000. Most are one delay cell for a bit of a port or station whose minimum
  budget is 0 ns ("Contagem-CAE design plan", section "Clock tree").
- The top's insertion delay at the slow corner is over 2 ns, because the four
  lane pins are delayed by 0.53 ns to meet the east stations at the fast
  corner.
- Four mutants survive the sign-off's mutant check (bit 24 of the write
  spine's hop register, ``held_valid`` of lane 3's decoder, the join's
  ``swath_end_q`` and the decoder's ``resume_die``). Each is proved invisible
  at the ports by a proof that make runs (``make prove-mutants``,
  tests/mutants/README.rst). The sign-off command reads no proof, so it still
  lists them.
- The stricter antenna deck for partitions (the kit's antenna deck with a
  diode counted only where one of over 0.16 um2 is on the net itself) found no
  violation on the top's GDS of runs 008, 009 and 011 (release 1.1). It was
  run by hand in KLayout, outside make.
- Fill and the kit's density rules are left to chip finishing; the sign-off
  reports "density was not checked" at both levels.
- The kit's extra DRC rules are not part of a release run, which leaves them
  out at over 10,000 cells. They were run once on each release's top GDS in a
  run of their own and found nothing (run 011, ``make eco-extra-rules`` for
  release 1.1).
