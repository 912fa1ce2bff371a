022: release 1.4's top, trials and sign-off
===========================================

Release 1.4's top is release 1.3's synthesized top laid out again with 37
spare clusters on release 1.4's lane (run 021), with release 1.3's scripts
and settings otherwise. It took three builds; each went from the floorplan to
routed views in five to eight minutes.

Trials
------

=============================================== ====== ========= ========= ================================
build                                           hold   flat      flat      what decided it
                                                cells  setup     hold
                                                       (slow)    (fast)
=============================================== ====== ========= ========= ================================
spares, release 1.3's settings, on a trial lane 643    +0.299    +0.066    the post-route repair undid its
                                                                           third and fourth rounds, and the
                                                                           east stations' scan hops kept
                                                                           0.066 ns
six post-route rounds, the ring_clk clusters    459    +0.315    +0.075    the repair undid both rounds
moved north (design review E6), on the                                     that it made ("the wires are
signed-off lane                                                            crowded"), so the west stations'
                                                                           port paths kept 0.076 to
                                                                           0.085 ns
the repair after global routing at the          797    +0.220    +0.109    signed off
post-route margin of 0.13 ns
=============================================== ====== ========= ========= ================================

With the strips full, the post-route repair of release 1.3 changes few cells
a round and keeps a round only when it wins more than it loses. In the second
build it found 449 ends under its margin, placed 140 and then 77 hold cells,
and undid both rounds, since the worst end did not move. The third build
holds every end to the post-route margin already in the repair after global
routing (``HOLD_SLACK_MARGIN`` of 0.13 ns in the top's settings of release
1.4), where the cells can still move and the wires are not yet laid. The
post-route repair then kept all three rounds it made and reached 0.130 ns in
the flow's own timing. It costs 338 more hold cells than the second build,
under the target of 1,000.

Sign-off
--------

``signoff run signoff/cae_top_r14.toml --record``, after the lane's::

   PASS  slack        45 of 45 items passed
   PASS  frozen       3 of 3 items passed, 114 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  faults       2 of 2 items passed, 280 s
   SIGNOFF PASS cae_top_r14: 32 passed; not applicable: rebuilt, record

The ``[frozen]`` table holds the pins, their order and the outline to release
1.0's. The goals include the top's mean arrival at the slow corner (1.926 ns, at
most 2.0 ns) and its static drop (0.209%, at most 1.5%). The kit's extra DRC
rules run in a configuration of their own (``make r14-extra-rules``), as in
release 1.3, and passed on the same GDS in 644 s (the lanes taken as the
blocks that their own run checked)::

   PASS  drc          3 of 3 items passed, 644 s
           note: black boxes, not checked inside: cae_lane (passed in build/signoff/cae_lane_r14/report.json)
           note: density was not checked

The stricter antenna deck for partitions (the kit's antenna deck with a diode
counted only where one of over 0.16 um2 is on the net itself, as the
sign-off's notes give it) was run by hand in KLayout on the same GDS, outside
make, and found no violation (0 items, 421 s).

Figures
-------

========================================== ==================== ====================
figure                                     release 1.3 (018)    release 1.4 (022)
========================================== ==================== ====================
top setup, slow corner                     +0.706 ns            +0.311 ns
top hold, fast corner                      +0.094 ns            +0.096 ns
flat setup, slow corner                    +0.351 ns            +0.220 ns
flat hold, fast corner                     +0.119 ns            +0.109 ns
lane budgets, four lanes, both corners     met, 0.087 ns least  met, 0.011 ns least
                                                                (``scan_en``, slow)
port registers against flat timing's mean  -0.355 to +0.129 ns  -0.493 to +0.237 ns
                                           slow                 slow, -0.209 to
                                                                +0.107 ns fast
hold cells at the top                      625                  797
hold cells in a lane                       551                  206
top mean clock arrival, slow corner        1.988 ns             1.926 ns
west strip, worst layer                    Metal4 88.9%         Metal4 86.5%
east strip, worst layer                    Metal2 79.3%         Metal2 81.6%
static IR drop, lane and top               0.075%, 0.210%       0.068%, 0.209%
power on the workload                      87.55 mW             88.52 mW
spare gates and registers, lane and top    none                 240 (2.5%), 370
                                                                (3.0%)
top placed cells                           12,128               12,478
DRC, LVS, router violations                clean, clean, 0      clean, clean, 0
kit's extra DRC rules, top GDS             clean (620 s)        clean (644 s)
========================================== ==================== ====================

The worst flat setup path runs from ``scan_en`` to the ring node's commit
registers (+0.220 ns); the run banks' reads, release 1.3's worst, keep more.
The worst flat hold is on the east stations' outputs (+0.109 ns). The port
registers' window uses 0.493 of the sign-off's 0.5 ns at the slow corner, on
a west station. ``make r14-release-targets``::

   PASS hold cells: 797, under 1000
   PASS lane hold cells: 206, under 300
   PASS flat setup at slow: 0.220 ns, at least 0.00
   PASS flat hold at fast: 0.109 ns, at least 0.10
   PASS ROUTE_USE_WORST west Metal4 adjusted 86.5% use 73.5% under the limit of 90%

Power by group on the sign-off's workload (``make power-groups`` on each
level's report, the typical corner):

=========================== ============= ==============
group                       top, mW       one lane, mW
=========================== ============= ==============
clock network               7.348         3.297
clock delay buffers         0.251         0
registers                   16.410        8.844
SRAMs                       n/a           1.319
hold cells                  0.339         0.062
spare cells                 0.214         0.144
other logic                 3.427         1.468
the four lanes              60.535        n/a
total                       88.525        15.134
=========================== ============= ==============

The spare cells draw 0.214 mW at the top and 0.144 mW in each lane, 0.79 mW
of the block's 88.5 mW (0.9%), most of it in the spare registers' clock pins.
The top's hold cells by group (``make hold-groups``): 236 from the lanes'
outputs to the east stations, 207 from the west pins to the west stations,
158 from the east stations to the pins, 111 on scan paths, 47 on the fetch
port and 38 in other top logic and the ring node.

Spare cells
-----------

``make r14-spares`` on both routed levels::

   SPARES count: 24 clusters (c00 to c23, 14 cells each), 24 complete, 24 expected; 240 gates and registers (inv 48 nand2 24 nor2 24 aoi21 24 oai21 24 mux2 24 xor2 24 buf 24 dff 24) and 96 ties (tielo 72 tiehi 24)
   SPARES share: 240 spare gates and registers of 9595 placed standard cells, 2.50% (3.50% with the 96 ties), minimum 2.0%
   SPARES distance: 2596 registers, 0 farther than 300 um from a complete cluster; worst out_threshold\[166\]$_DFF_P_ at 253.4 um from c05 at (1628.3, 243.5)
   SPARES PASS lane
   SPARES count: 37 clusters (c00 to c36, 14 cells each), 37 complete, 37 expected; 370 gates and registers (inv 74 nand2 37 nor2 37 aoi21 37 oai21 37 mux2 37 xor2 37 buf 37 dff 37) and 148 ties (tielo 111 tiehi 37)
   SPARES share: 370 spare gates and registers of 12478 placed standard cells, 2.97% (4.15% with the 148 ties), minimum 2.0%
   SPARES distance: 3176 registers, 0 farther than 300 um from a complete cluster; worst u_east1.out_data\[89\]$_DFF_P_ at 240.5 um from c07 at (1885.6, 1460.7)
   SPARES PASS top

Its fault inputs fail as they must (``make r14-spares-fault``): the lane
without cluster 7 fails the count, and the top without cluster 2 (the west
strip at y = 620 um) the distance rule::

   SPARES FAIL count 23 complete clusters, 24 expected
   SPARES FAIL distance u_west3.out_data\[12\]$_DFF_P_ 342.1 um from the nearest complete cluster c22, limit 300 um

The release targets' new count of the lane's hold cells fails on release
1.3's lane (``make r14-release-targets-fault``: ``FAIL lane hold cells: 551,
not under 300``).

Our own checks
--------------

``make r14-own-checks`` on the routed levels: the scan shift through all 12
chains of the top and both of the lane (the spare registers stay off every
chain: ``off chain: 37 flops of cae_top``, 24 of each lane), the four-state
run on the RTL and on the synthesized and routed netlists, the TopMetal2
spacing check, the floorplan and IR split targets and the pin orders, all
passing. Without the spare registers named, the scan trace fails on them
(``make r14-scan-off-chain-fault``: ``FAIL clk: 2620 flops, 2596 of them on
its chains``, in the lane), as it must.

Metal-only rehearsal
--------------------

``make r14-rehearsal-top`` put the inverters of cluster 12, in the north band
over the ring node and on ``ring_clk``, into the output net of a ring node
staging register, ``u_ring.g_staging[14].value[1]``, in the ring clock's
25 ns domain. It rewired the net's three loads (a read mux input, a commit
register and the next scan register) behind the pair and routed the four
touched nets again, in 1.7 s of the router's time on 8 threads::

   spare_c12_inv_0 19.8 um from the driver
   nets with changed wires 4
   cells 52390 before, 52390 after
   antenna repair rounds 0, antenna violations 0
   router violations 0

``signoff run signoff/cae_top_r14_rehearsal.toml --record``, with release
1.4's routed top as its ``[frozen]`` start::

   PASS  frozen       4 of 4 items passed, 127 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        8 of 8 items passed, 0 s
   SIGNOFF PASS cae_top_r14_rehearsal: 32 passed; not applicable: rebuilt, record

with 0 cells added, removed, resized or moved, 4 nets rerouted, and the
top's setup and hold as before (+0.311 and +0.096 ns).

Not run here: fill and the kit's density rules, which are left to chip
finishing.
