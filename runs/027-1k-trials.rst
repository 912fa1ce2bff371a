027: the 1K derivative, trial synthesis and first layouts
=========================================================

The 1K derivative's RTL (release 1.5's with eco/1k_rtl.patch) was synthesized
at 8.47 ns and both levels were laid out with release 1.4's scripts and
settings of their own (flow/cae_lane/config_1k.mk, flow/cae_top/config_1k.mk).
A lane takes about 70 s from the floorplan to routed views at 8 threads, and
the top about 10 minutes, so each idea below was built through routing.

.. image:: 027-1k-lane.png

The routed lane with its 24 spare clusters highlighted: the two run banks of
336.46 um at the west, the threshold banks 217.68 um lower at the east, and
the logic band and the pocket above them.

Synthesis
---------

``make 1k-counts``: the lane has 5,745 cells (5,382 without buffers, 2,603
flops), the top 4,600 (4,523, 3,214), against estimates of 15,000 each and
locked ceilings of 30,000. The first top kept only +0.26 ns at synthesis on
a 21-bit ripple carry that added 2,048 bytes to the lane's base behind the
lane select (7.74 ns from the job counter to the fetch port's address
register). The arbiter now registers the selected base first and waits one
cycle after each change of job, and the top's worst path at synthesis is the
fetch port's beat counter with +1.38 ns. The lane's worst path at synthesis is
a run bank's read, +0.39 ns with the memory on the ideal clock, which the
memory branch closes in layout.

Lane
----

===================================== ============ ========= ======== ======== ========= =========
build                                 outline (um) placed    tree     global   routed    hold
                                                   setup     setup,   route    setup,    cells
                                                             hold              hold
===================================== ============ ========= ======== ======== ========= =========
release 1.0's width                   1,787.04 x   +0.103    +1.063,  0 over-  +1.034,   not
                                      676.62                 +0.100   flow     +0.120    counted
widened core (design review G2)       1,835.04 x   +0.102    +1.022,  0 over-  +1.061,   435
                                      657.72                 +0.100   flow     +0.119
===================================== ============ ========= ======== ======== ========= =========

Setup is at the slow corner and hold at the fast one, in the flow's own
timing. Placed setup uses ideal clocks, so the run banks' reads, which the
memory branch closes, stand at +0.10 ns there. At release 1.0's width the lane
is 2.64:1, under the 2.7 to 3.3 of the outline check, and the core was made
48 um wider (the plan's "Lane floorplan"). Every script of release 1.4's lane
found the taller macros and the new outline by query, and none changed.

The memories' branch builds as in release 1.4: the run chain drops to the row
above the run banks at y = 355 um, and the threshold chain drops 217 um into
the pocket to a tap at (1,348, 136) um. On the routed lane (``make
1k-lane-sram-clock``, global-route estimate, setup at slow / hold at fast, ns):

================= =============== ============ ============ ============ ============
memory            offset slow,    address      data in      enable       data out
                  fast
================= =============== ============ ============ ============ ============
run bank 0        -1.134, -0.486  2.225/0.480  6.727/0.258  1.829/0.538  1.037/2.011
run bank 1        -1.134, -0.487  2.724/0.403  6.106/0.275  2.816/0.581  1.312/1.985
threshold bank 0  -0.760, -0.308  5.330/0.271  5.811/0.393  3.261/0.672  2.752/1.461
threshold bank 1  -0.757, -0.306  4.795/0.388  5.399/0.446  3.009/0.683  3.052/1.445
================= =============== ============ ============ ============ ============

The plan estimated 0.78 to 0.96 ns on the reads and 2.35 to 2.54 ns on the
address paths at 0.92 ns of offset. The branch came out 1.13 ns ahead, and
the reads keep 1.04 and 1.31 ns, the address paths 2.23 and 2.72 ns.

The lane has 9,669 placed cells, 233,455 um2 of cell area, 53.2% of its core,
and 240 spare gates and registers (2.48%), every register within 221 um of a
complete cluster (``make 1k-lane-spares``). Its pins lie between y = 358 and
640 um, above the run banks, with ``clk`` at 499.8 um.

Its 435 hold cells miss release 1.4's aim of under 300: 183 on ``pix_in_*``
(21 in release 1.4), 86 on ``pix_out_*``, 62 on scan, 51 between registers,
44 on ``wr_*`` and 9 others. The input registers now sit at their pins, 0.04
ns from them where release 1.4 had 0.14 ns of wire and buffer, and are clocked
about 0.07 ns after the budgets' reference register at the fast corner, so
release 1.4's minimum of -0.1 ns on ``pix_in_*`` needs padding there.

Top
---

.. image:: 027-1k-top.png

The top's builds, on the real netlist and the lane above:

===== ============================================== =============== ============================================
build change                                         setup, hold     result
===== ============================================== =============== ============================================
R1    release 1.4's settings on the new outline      placed +0.986   61 global-route edges over capacity at lane
                                                                     0's north-east corner: its east station
                                                                     spills over the lane into the north strip
R2    tap 0's output pins held below lane 0's top    placed +1.305   global routing stopped (GRT-0116), 914
                                                                     edges over along the east strip; reverted
R3    tap 0's output pins up the east edge beside    +1.626, +0.092  routed, 0 violations, 438 hold cells, mean
      the north strip (``PIX_OUT_NORTH``)                            arrival 2.036 ns
R4    R3 with three times the offsets step's price   +1.691, +0.071  mean arrival 1.966 ns, but west station 3
      on the top's mean                                              0.533 ns from flat timing's mean, over the
                                                                     window of 0.5 ns; reverted
R5    R3 with the post-route hold repair's output    +1.626, +0.092  routed, 0 violations, 481 hold cells, mean
      side corrected (post_route_1k.tcl)                             arrival 2.036 ns; kept
===== ============================================== =============== ============================================

The flow's placed report shows -1.13 ns on ``scan_en`` into a hop's enable
before the enable's tree is built. The placed database, with the tree
(post_place_1k.tcl), keeps +1.058 ns of setup at the slow corner and +0.057
ns of hold on ideal clocks (flow/report_place.tcl on it, which then stops at
its SRAM step, since the top holds none).

Release 1.2's post-route repair gives the outputs' minimum delay the shift
between the lanes' and the top's registers with the wrong sign, which reads
their hold better by twice the shift: east station 3's outputs kept 0.137 ns
in the top's own timing and 0.072 ns in flat timing, where that repair saw
0.210 ns. The derivative's own copy corrects the sign. Releases 1.2 to 1.4
use the script as it is, and their flat hold is met.

R5 has 12,118 placed cells, 303,745 um2 of cell area, 481 hold cells, and 390
spare gates and registers in 39 clusters (3.22%), every register within 240
um of a complete cluster. The strips' worst layers are west Metal2 at 56.7%
and east Metal4 at 59.8% of the global router's adjusted capacity. The long
paths of the plan's "Top floorplan and paths", as built (flat timing at the
slow corner):

===================================== =========== ======================
path                                  span        setup slack
===================================== =========== ======================
write spine, arbiter to lane 3's hop  1,982 um    +4.190 ns (hold +0.527)
ring input pins to the ring node      3,013 um    +4.354 ns
ring node to the ring output pins     about 2.8   +8.965 ns
                                      mm
===================================== =========== ======================

The arbiter's spine registers sit in the west strip beside lane 0, so the
spine to lane 3 is shorter than the plan's 2,270 um. The trunk reaches the
lanes' clock pins at 0.713 to 0.740 ns at the slow corner, as in release 1.4.
The top's mean arrival misses the 2.0 ns goal (design review G1) because the
lanes' registers are later: the offsets step delays the west stations' clock
to meet hold into the lanes, and a higher price on the mean moved west
station 3 out of the port registers' window (R4).

Flat timing and the pins script
-------------------------------

Flat timing first gave +1.423 ns of setup: it read release 1.0's memories'
Liberty, linked the derivative's run banks as black boxes, and left their
reads out. It now reads the memories that the level names and fails on a
memory without Liberty (``make 1k-flat-timing-fault``), and gives +1.086 ns
and +0.110 ns on R5.

flow/cae_top/pins.tcl held release 1.0's lane height for the middle channel.
It now finds the bands and the channel from the placed lanes. Release 1.0's
and release 1.4's floorplans and pin placements were rebuilt with it in a
scratch folder: 3_2_place_iop.tcl and the pins of the DEF are byte-equal to
the build folder's.

Not run here: DRC, LVS, IR drop, power, the testbench on netlists and the
project's own checks, which run 028 covers.
