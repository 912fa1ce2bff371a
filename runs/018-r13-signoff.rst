018: release 1.3 signed off at 140 MHz
======================================

Release 1.3 is the 140 MHz grade of release 1.2 (the plan's "The 140 MHz
grade"). Its lane is the ninth pass of run 017, and its top the last of the
builds on that lane, with the offsets step's price on the top's mean arrival
raised after the first sign-off of the top missed its insertion goal (below).
Both levels were signed off with ``--record``, the lane first, and the
figures stand in runs/signoff.csv::

   SIGNOFF PASS cae_lane_140mhz: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS cae_top_140mhz: 32 passed; not applicable: rebuilt, record

The top's configuration runs the kit's extra DRC rules as at a release: on
its GDS they ran for over 35 minutes without ending, twice, inside a whole
run, and both runs were stopped. They run in a configuration of their own
(``make r13-extra-rules``), which passed alone in 620 s on the same GDS::

   PASS  drc          3 of 3 items passed, 620 s

The stricter antenna deck for partitions (the kit's antenna deck with a diode
counted only where one of over 0.16 um2 is on the net itself, as the
sign-off's notes give it) was run by hand in KLayout on the top's GDS, outside
make, and found no violation (0 items, 478 s).

The top's first sign-off
------------------------

The first whole run of the top, on the eighth pass of run 017, failed one
goal and passed every other check::

   FAIL  goals        6 of 7 items passed
        fail clock_arrival_clk_func_slow_1p08V_125C_ns: 2.0588 (at most 2)

The offsets step prices the top's mean arrival above 1.93 ns, but its
estimate on the global routes lay above that point in every choice, so the
price moved no choice, and a lower point changed nothing either. The step
had added delay buffers behind 13 taps for hold, 0.18 ns on the top's mean
in all. At three times the price the delays stayed; at ten times the step
adds fewer, flat timing's late mean of the top's registers fell from 2.136
to 2.063 ns, and the repairs after it placed hold cells instead. The hold
cells went from 804 to 625, since the same build also took the lane
outputs' extra hold price and the flat window into account.

Figures
-------

========================================== ==================== ==================== =============
figure                                     release 1.2 (014)    release 1.3 (018)    target
========================================== ==================== ==================== =============
core clock                                 8.47 ns              7.14 ns
lane setup, slow corner                    +0.903 ns            +0.213 ns            met
lane hold, fast corner                     +0.063 ns            +0.105 ns            met
top setup, slow corner (func / shift)      +0.925 ns (a)        +0.706 / +3.342 ns   met
top hold, fast corner                      +0.090 ns            +0.094 ns            met
flat setup, slow corner                    +0.910 ns            +0.351 ns            met
flat hold, fast corner                     +0.107 ns            +0.119 ns            at least 0.10
lane budgets, four lanes, both corners     broken               met, 0.087 ns least  met
port registers against flat timing's mean  -0.550 ns (C2)       -0.355 to +0.129 ns  within 0.5
                                                                slow, -0.156 to      ns
                                                                +0.060 ns fast
hold cells at the top                      471                  625                  under 1,000
hold cells in a lane                       not counted          551
top mean clock arrival, slow corner        1.91 ns              1.988 ns             at most 2.0
lane mean clock arrival, slow corner       1.55 ns (b)          1.578 ns
west strip, worst layer                    Metal2 96.5%         Metal4 88.9%         under 90%
east strip, worst layer                    Metal2 45.1%         Metal2 79.3%         under 90%
static IR drop, lane and top               0.063%, 0.195%       0.075%, 0.210%       1.5% each
power on the workload                      74.24 mW (118 MHz)   87.55 mW (140 MHz)   measured
top cell area                              279,465 um2          289,272 um2
lane cell area                             not recorded         232,927 um2
pixels per cycle, latency, spread          32, 6, 0             32, 6, 0             32, 6, 0
DRC, LVS, router violations                clean, clean, 0      clean, clean, 0      clean
coverage, lines and branches (top)         100%, 99.6%          100%, 99.6%          90%
========================================== ==================== ==================== =============

(a) The lane of release 1.2 is release 1.0's, timed at 8.47 ns. (b) Release
1.0's lane, in the flat clock report of run 009.

Power by group on the sign-off's sustained workload (``make power-groups``
on each level's report; the SRAMs' Liberty has slow, typical and fast views,
and power is read at the typical corner):

=========================== ============= ==============
group                       top, mW       one lane, mW
=========================== ============= ==============
clock network               6.796         3.220
clock delay buffers         0.306         0
registers                   16.406        8.872
SRAMs                       n/a           1.321
hold cells                  0.334         0.313
other logic                 3.167         1.409
the four lanes              60.544        n/a
total                       87.553        15.136
=========================== ============= ==============

Release 1.0's lane drew 13.24 mW at 118 MHz, 3.33 mW of it in its clock
network (run 013). At 140 MHz the clock network of release 1.3's lane draws
3.22 mW, which is 18% less for each cycle. The lane's 551 hold cells come
from its budgets' minima and its post-route repair at 0.12 ns.

The top's hold cells by group (``make hold-groups``): 255 from the west pins
to the west stations, 136 from the east stations to the pins, 97 on the fetch
port, 84 on scan paths, 37 in the ring node and 16 in other top logic.

The memories' clock offsets in the routed lane (``make r13-sram-clock
R13_STAGE=5_1_grt``) are those of the plan's table, and the lane's own
timing passes at both corners in both modes.

Our own checks
--------------

On the routed levels of release 1.3: scan shift through all 12 chains of the
top and both of the lane, the four-state run on the RTL and on the
synthesized and routed netlists, the TopMetal2 spacing check (0 violations),
the floorplan and IR split targets (``check_targets``: 0.075% in the lane and
0.210% in the top, 0.285% of the 3% limit), the lane budgets and the window
of port registers at both corners (``make r13-budget-checks``) and the
release's targets (``make r13-release-targets``), all passing::

   BUDGET PASS slow / BUDGET PASS fast / WINDOW PASS slow / WINDOW PASS fast
   PASS hold cells: 625, under 1000
   PASS flat setup at slow: 0.351 ns, at least 0.00
   PASS flat hold at fast: 0.119 ns, at least 0.10
   PASS ROUTE_USE_WORST west Metal4 adjusted 88.9% use 75.6% under the limit of 90%

Not run here: fill and the kit's density rules, which are left to chip
finishing ("density was not checked" at both levels).
