025: release 1.5, MASKED from spare cells
=========================================

Release 1.5 adds MASKED (FLAGS bit 3) and REV ``0x15`` to release 1.4's
routed top by metal and via edits alone, from the spare cells of clusters 8,
10, 13, 14 and 15 ("Contagem-CAE design plan", section "Release 1.5: MASKED
from spare cells"). ``make r15-eco`` runs flow/cae_top/eco_r15.tcl with the
edit list flow/cae_top/eco_r15_edits.tcl on a copy of release 1.4's
6_final.odb, and ``make r15-final r15-views`` writes the report, GDS, SPEF
and timing netlist of the variant ``eco``. The whole ECO takes 2.5 s on 8
threads, the detailed router 1.0 s of it.

Builds
------

The first build stopped in the script's own check after the edits::

   [ERROR FLW-1507] ECO: spare_c13_tielo_2_net has 1 drivers and 0 loads after the edits.

Cluster 13 gives every one of its gates to the change, so one of its tie-low
cells is left with no load. That is a spare tie and harmless, so the check
now lets a spare tie cell end with no load, and the build went through. The
second build added the global routes' guide file, which the strips' routing
use is read from, and the third split the report's rerouted nets into the
ECO's own and those that the router moved to make room. The three builds
give the same wires.

The plan's figures were taken from the second build (wire lengths, paths
through the ECO's nets), and the build that was signed off gives the same
ones:

=================================== ============================== ==============================
figure                              plan                           signed-off build
=================================== ============================== ==============================
spare cells used                    23 gates and 1 register in     the same 24, listed by name
                                    clusters 8, 10, 13, 14, 15     (``make r15-spares``)
live pins moved                     2 (``_03146_/A2``,             2
                                    ``_03116_/A2``)
new nets                            24                             24
longest new nets                    685, 492, 378, 362 um          685.2, 491.7, 378.0, 361.6 um
nets with changed wires             n/a                            129: the ECO's own 71, others
                                                                   the router moved 58
worst setup through the ECO, slow   +6.46 ns                       +6.463 ns (``ring_in_frame``
                                                                   to the register)
worst hold through the ECO, fast    +0.26 ns                       +0.260 ns (the register's own
                                                                   loop)
least hold from the synchronizers   +0.54 ns                       +0.544 ns (LANE_MASK bit 0)
=================================== ============================== ==============================

The router's own antenna check found nothing on the touched nets, so no
jumper was needed, and it left no violation. No cell was added, removed,
moved or resized (the script compares every cell's master and place).

The live nets before and after
------------------------------

``make r15-live-paths`` times every live net that the ECO taps, in release
1.4 and in release 1.5, in flat timing in functional mode::

   r14: ECO_PATH slow func setup worst 6.081 ns through net4528 (ring_in_data[3] -> u_ring.address_outside$_DFFE_PP0P_/D)
   r14: ECO_PATH fast func hold worst 0.181 ns through u_ring.u_status_sync.stage2[7] (... -> u_ring.u_status_sync.stage1[4]$_DFF_P_/SCD)
   r15: ECO_PATH slow func setup worst 6.072 ns through net4528 (ring_in_data[3] -> u_ring.address_outside$_DFFE_PP0P_/D)
   r15: ECO_PATH fast func hold worst 0.218 ns through u_ring.u_status_sync.stage2[7] (... -> u_ring.u_status_sync.stage1[4]$_DFF_P_/SCD)

The new loads cost 9 ps of setup on the worst live path and add 37 ps of hold
on the synchronizers' scan hops. The paths through the ECO's own nets
(``make r15-eco-paths``), at both corners and in both modes:

========== ====== ================ ================================================================
corner     mode   worst setup      worst hold
========== ====== ================ ================================================================
slow       func   +6.463 ns        +0.722 ns, the register's loop
slow       shift  +23.963 ns       +0.722 ns
fast       func   +10.142 ns       +0.260 ns, the register's loop; +0.544 ns from LANE_MASK bit 0
fast       shift  +27.642 ns       +0.260 ns
========== ====== ================ ================================================================

Flat timing over both levels gives +0.219 ns of setup at the slow corner and
+0.109 ns of hold at the fast one (release 1.4: +0.220 and +0.109 ns), and
the lane budgets and the port registers' window pass at both corners (``make
r15-budget-checks``). The release targets of release 1.4 hold (``make
r15-release-targets``): 797 hold cells at the top and 206 in a lane, and the
strips' worst layer on the ECO's own global routes is west Metal2 at 87.9%,
under 90%. The ECO routes every net again globally before its incremental
pass, so its guides are not release 1.4's (west Metal4 86.5% there).

Masks
-----

``make r15-masks`` compares release 1.4's and 1.5's top GDS cell by cell,
lanes included::

   CHANGED Metal1.drawing 8/0 metal: 158 differing shapes (56 only in r14, 102 only in r15), in cae_top
   ...
   CHANGED TopMetal1.drawing 126/0 metal: 4 differing shapes (2 only in r14, 2 only in r15), in cae_top
   VERDICT PASS: no layer below Metal1 changed (11 metal and via layers and 0 other layers changed)

Metal1 to Metal5, Via1 to Via4, TopVia1 and TopMetal1 change. TopMetal1 holds
one of the nets that the router moved, a wire 0.42 um longer near x = 50.8 um
with its TopVia1. Release 1.4's GDS with one inverter moved a site fails the
comparison on Activ, GatPoly, Cont, pSD and NWell (``make r15-masks-fault``).

Sign-off
--------

The first whole sign-off ran with a placeholder of the testbench patch that
changed three of the bench's four REV checks, and failed ``bench``,
``coverage``, ``gatesim`` and ``mutants`` on the fourth (``frames at the end
of the map answer 09a9 0057 09f3 15fd, want 09a9 0057 09f3 11fd``); the
netlists already answered ``0x15``. Every other check passed. With the
testbench patch of release 1.5, ``signoff run signoff/cae_top_r15.toml
--record``::

   PASS  equiv        6 of 6 items passed, 81 s
   PASS  rtl          6 of 6 items passed, 114 s
   PASS  frozen       5 of 5 items passed, 134 s
   PASS  bench        16 of 16 items passed, 338 s
   PASS  coverage     3 of 3 items passed, 434 s
   PASS  gatesim      24 of 24 items passed, 492 s
   PASS  mutants      2 of 2 items passed, 585 s
           note: survivor 11 (all): ...cae_station.v:38: u_hop0.out_data[24] stuck at 1
           note: survivor 26 (all): ...cae_run_decoder.v:203: u_lane3.u_decoder.held_valid is never reset
   PASS  goals        12 of 12 items passed, 0 s
   PASS  faults       2 of 2 items passed, 360 s
   SIGNOFF PASS cae_top_r15: 32 passed; not applicable: rebuilt, record

The ``[frozen]`` table holds release 1.4's base layers, pins, their order,
outline and clock tree, and the goals hold cells added, removed, moved and
resized to 0 (all 0), the mean arrival at the slow corner (1.926 ns) and the
static drop (0.209%). The two surviving mutants are those of every release
since 1.1, proved invisible at the ports by ``make prove-mutants``. The 13
mutants of the new logic are all caught (``make r15-mutants``, 10 s).

========================================== ==================== ====================
figure                                     release 1.4 (022)    release 1.5 (025)
========================================== ==================== ====================
top setup, slow corner                     +0.311 ns            +0.311 ns
top hold, fast corner                      +0.096 ns            +0.096 ns
flat setup, slow corner                    +0.220 ns            +0.219 ns
flat hold, fast corner                     +0.109 ns            +0.109 ns
mean ``clk`` arrival, slow                 1.926 ns             1.926 ns
mean ``ring_clk`` arrival, slow            2.642 ns             2.643 ns
hold cells at the top                      797                  797
power on the workload                      88.52 mW             88.53 mW
static IR drop                             0.209%               0.209%
wire length                                1,412,786 um         1,419,623 um
cell area                                  297,177 um2          297,177 um2
spare gates and registers left             370                  346
========================================== ==================== ====================

The kit's extra DRC rules run in a configuration of their own (``make
r15-extra-rules``), as in releases 1.3 and 1.4, and passed on the same GDS in
738 s (the lanes taken as the blocks that their own run checked)::

   PASS  drc          3 of 3 items passed, 738 s
           note: density was not checked

The stricter antenna deck for partitions (the kit's antenna deck with a diode
counted only where one of over 0.16 um2 is on the net itself) was run by hand
in KLayout on the same GDS, outside make, and found no violation (0 items,
615 s).

Design review F1 found the register's place off the chains an exception
to full scan. After the release run had started on this build, the fix that
the review proposed was tried outside make on a copy: the same edits and
three more (the register's SCE on ``clknet_leaf_333_scan_en``, its SCD on
``u_ring.lane_error[4]`` and ``u_ring.ring_out_data[6]/SCD`` on
``u_ring.masked``). It routed with no violation and 127 nets with changed
wires, and the new shift hop keeps +0.217 ns of hold at the fast corner and
+0.625 ns at the slow one, so no delay is needed. The scan check traced
chain 11 with 630 registers and failed, as it must, on ``spare_c13_dff_0``,
which its list still names as a spare to stay off the chains. The trial was
not signed off and is not release 1.5.

.. image:: 025-eco.png

The north-west of release 1.5's top, with the ECO's new nets highlighted:
lane 3's term from cluster 8 in the west strip (bottom left) up to cluster 10,
and the two halves of the set term along the north band to cluster 13.
