014: release 1.2's top signed off
=================================

Release 1.2 is release 1.1's function with the top laid out again on release
1.0's floorplan, pins and lane (the plan's "Release 1.2 clock structure").
This run built the top from the patched RTL's netlist with the flow of commit
88b7864 (``make r12-final r12-views``) and signed it off with
signoff/cae_top_r12.toml, with ``--record``. The lane is release 1.0's, signed
off in run 009 and unchanged. Run 013 gives the trials that led here.

::

   SIGNOFF PASS cae_top_r12: 32 passed; not applicable: rebuilt, record
   figures: bench_pixels_per_cycle=32 bench_latency_cycles=6 bench_latency_spread_cycles=0
     cell_area_um2=2.7946e+05 power_mw=74.237 setup_slack_ns=0.92536 hold_slack_ns=0.089949
   FLAT slow setup_slack_ns 0.910 hold_slack_ns 0.298
   FLAT fast setup_slack_ns 3.320 hold_slack_ns 0.107
   PASS hold cells: 471, under 1000
   OPEN ROUTE_USE_WORST west Metal2 adjusted 96.5% use 33.8% not under the limit of 90%
   scan_shift: every chain passed (both levels), four_state: every control output known
   (RTL, synthesized and final netlists), check_targets top: clean, ir: clean

The ``frozen`` check held the top's pins, their order and the outline to
release 1.0's 6_final.def, and the ``goals`` check the area, power and
insertion targets below. The testbench is release 1.1's with the checks that
answer the further mutant draws (tests/mutants/README.rst).

Before and after
----------------

Release 1.1 is run 011, release 1.2 this run. Slack is in ns; the lane is
release 1.0's in both (run 009: setup +0.903 ns at the slow corner, hold
+0.063 ns at the fast one).

=============================================== ==================== ==================== ==========
figure                                          release 1.1          release 1.2          target
=============================================== ==================== ==================== ==========
hold-repair cells at the top                    2,142                471                  under 1,000
top cell area                                   307,265 um2          279,465 um2          296,000 um2
block power on the sustained workload           78.55 mW             74.24 mW             74.6 mW
top clock insertion, slow corner (mean)         2.41 ns              1.91 ns              2.0 ns
flat timing, hold at the fast corner            +0.091               +0.107               +0.10
flat timing, setup at the slow corner           +0.822               +0.910               +0.60
west strip, worst layer's global-route use      not measured (a)     Metal2 96.5%         under 90%
east strip, worst layer's global-route use      not measured (a)     Metal2 45.1%         under 90%
pixels per cycle, latency, spread over taps     32, 6, 0             32, 6, 0             32, 6, 0
top setup, slow corner, func / shift            +0.896 / +1.863      +1.092 / +0.925
top hold, fast corner, func / shift             +0.059 / +0.059      +0.090 / +0.090
top setup, fast corner, func                    +3.255               +3.387
top hold, slow corner, func                     +0.202               +0.319
clock skew, port registers' spread (sign-off)   0.52, 0.26 ns        0.79, 0.42 ns        0.5 (port)
clock pin slew at the typical corner            78 ps                88 ps                150 ps
static IR drop at the top                       0.277%               0.195%               1.5%
DRC, LVS, router violations                     clean, clean, 0      clean, clean, 0      clean
placed cells at the top                         13,163               11,734
=============================================== ==================== ==================== ==========

(a) The ECO wrote no guide file. Release 1.0's top, whose strips the ECO
kept, measured west Metal2 99.6% and Metal4 92.8%.

Where the figures came from
---------------------------

Hold cells by group (``make hold-groups``): 122 east stations to pins, 74
lanes to east stations, 63 hops to lanes, 118 scan paths, 93 ring node and
1 into a lane's ``seq_clear``, none on the west pins or the fetch port. The taps' offsets
(FLW-0977, FLW-0962) put east stations 0 to 2 on the trunk's root, since
they came 0.67 to 0.74 ns after their lanes' pins, and left 24 delay buffers
behind the taps after three passes. The post-route repair timed the ports
0.020 ns later, as flat timing reads them.

Power by group (``make power-groups``), against run 011's in run 013:

=========================== ============= =============
group                       release 1.1   release 1.2
=========================== ============= =============
clock network               6.819 mW      5.038 mW
clock delay buffers         1.668 mW      0.193 mW
registers                   13.768 mW     13.722 mW
hold cells                  1.144 mW      0.083 mW
other logic                 2.193 mW      2.247 mW
the four lanes              52.954 mW     52.954 mW
total                       78.546 mW     74.237 mW
=========================== ============= =============

The 4.31 mW saved are the lanes' delay chain and most strip-tap chains
(1.48 mW), the hold cells (1.06 mW) and the clock network's own cells, most
of it the smaller leaf cells of the trees (1.78 mW). The SRAMs' Liberty has slow, typical and fast views, and power is
read at the typical corner.

The core reset's tree (101 buffers for 166 that repair had chained) raised
the top's worst setup from +0.476 ns, a recovery check at the far hops, to
+0.925 ns. Its first build put the mean arrival at 2.005 ns, which failed
the goal, so the offsets step now prices the mean above 1.93 ns.

The target that stays missed
----------------------------

The west strip's Metal2 is at 96.5% and its Metal4 at 92.1% of the global
router's adjusted capacity (33.8% and 78.3% of the raw tracks); the east
strip's layers are at 45% or less. 88.7% of the west strip's demand is
signal nets other than clocks and hold cells: the write spine, the ring, the
scan chains, the status levels, the resets and the scan enable's tree run the
strip's whole height beside the station and hop registers. Three attempts
missed it:

#. Fewer hold cells in the strip: the west pins' cells went from 391 to 0,
   which took Metal2 from 99.6% to 89.5 to 93.5% in the builds of run 013,
   with Metal4 at 91.4 to 93.0%.
#. Nets that span 600 um or more of the strip's height kept off Metal2, and
   the 9 that span 1,400 um or more on TopMetal1: Metal2 82.3%, but Metal4
   94.5% at global route (run 013, trial H).
#. The same with the 67 nets that span 1,000 um or more on TopMetal1, to take
   load off Metal4: Metal2 87.1% and Metal4 92.7%, and the detailed router
   left 10,544 violations (run 013, trial H). Both were dropped.

The remaining demand is the strip's own long traffic, which only a wider
strip (the outline is frozen) or moving some of it to the east strip, whose
layers are under half full, would relieve. The item stands in
signoff/pending and ``make release-targets`` reports it as open.

Lane budgets
------------

Flat timing is the check that counts across the boundary, and it passes.
The top's side of the lanes' ports (``lane-budgets``' script on this build)
stays within every budget of release 1.0 but one: ``seq_idle`` needs 2.30 ns
on the top's side, against its budget of 1.8 ns, because the status
registers on the west strip taps now sit later against the lanes. The lane
was not laid out again, so its budget stands, and flat timing shows the path
met (setup +0.910 ns at the slow corner over both levels). The minimum side
is -0.19 to -0.20 ns on ``pix_in_*`` and ``wr_*``, against 0 ns, and flat
hold covers these paths too (+0.107 ns).

Not run
-------

Density was not checked ("density was not checked"), since fill is left to
chip finishing. The stricter antenna deck for partitions (the kit's antenna
deck with a diode counted only where one of over 0.16 um2 is on the net
itself), run by hand in KLayout on this layout's GDS outside make, found no
violation in 371 s.
The kit's extra DRC rules, which the sign-off leaves out at this size, ran
afterwards on this layout in a run of their own (``make r12-extra-rules``):
"PASS drc 3 of 3 items passed, 518 s", with the lanes taken as blocks that
passed their own run.
