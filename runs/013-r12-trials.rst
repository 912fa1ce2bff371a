013: where release 1.1's hold cells and power went, and the trial builds of release 1.2
======================================================================================

Release 1.2 lays the patched RTL out again on release 1.0's floorplan, to cut
the top's hold cells, area, power and clock insertion (the plan's "Release
1.2 clock structure"). Before any change we broke release 1.1's figures down
by group, and then judged each idea on trial builds of the top, mostly at
global route. This record gives the breakdown, the trials in the order they
were run and what each decided. The build that was signed off is run 014.

Breakdown of release 1.1 (run 011)
----------------------------------

Hold cells at the top, by the port or pin beyond each cell (``make
hold-groups HOLD_RESULTS=...`` on the ECO'd top's 6_final.def):

============================================ ======
group                                        cells
============================================ ======
lanes to the east stations                   722
east stations to the ``pix_out_*`` pins      718
``pix_in_*`` pins to the west stations       391
fetch port                                   107
scan paths                                   106
ring node                                    65
other top logic                              33
total                                        2,142
============================================ ======

Power on the sign-off's sustained workload, by group (``make power-groups``
on the sign-off reports of cae_top_eco and cae_lane of run 012; the SRAMs
have slow, typical and fast views, and power is read at the typical corner):

=========================== =========== ========= =============
group                       top, mW     share     one lane, mW
=========================== =========== ========= =============
clock network               6.819       8.7%      3.330
clock delay buffers         1.668       2.1%      0
registers                   13.768      17.5%     7.526
SRAMs                       n/a                   1.123
hold cells                  1.144       1.5%      0.014
other logic                 2.193       2.8%      1.246
the four lanes              52.954      67.4%     n/a
total                       78.546                13.239
=========================== =========== ========= =============

The top's own 25.6 mW is where a 5% cut (3.95 mW) can come from without laying
the lane out again. The delay buffers (156 ``sg13g2_buf_8``: five ahead of
each lane pin and up to eleven ahead of each strip tap) and the hold cells
are 2.8 mW, and the tree's 569 buffers of sizes 8 and 16 are 5.1 mW, of which
2.9 mW is their own internal power. The lane's clock network is 3.3 mW of its
13.2 mW, so a leaner lane tree could save about as much again, and is left
for a later release.

Cause of each group
-------------------

In flat and top-level timing of release 1.1 at the fast corner, each group's
hold cells trace to where its registers sit in time:

* West stations: clocked 0.05 to 0.09 ns after the mean arrival that the
  ``pix_in_*`` budgets count from, against a minimum input delay of 0. Without
  its cell every bit read -0.06 to 0 ns of hold slack (the data gates' taps had
  up to ten delay buffers, put there to balance them to the lanes at the slow
  corner).
* East stations: east 2 and 3 sat 0.05 to 0.10 ns before the mean, so their
  outputs missed, and east 1 sat level with its lane, so its inputs missed.
  East 0, 0.07 ns before its lane and near the mean, needed no cell on either
  side.
* The hold repair pads ends that already meet its margin narrowly. Trial D
  below shows that most cells came from this.

Trials
------

Each trial is a build of release 1.2's top with release 1.0's lane, counted
by ``make hold-groups``. Hold counts at global route are after the repair of
that stage.

===== ================================================== ================================= ===========================
trial change                                             figures                           decided
===== ================================================== ================================= ===========================
A     lanes' delay chain gone, taps set on the           424 cells on the placement's      judge taps on the global
      placement's estimate, small leaf cells             estimate, 1,225 to 1,804 cells    routes
                                                         at global route
B     taps also raised up the east branches (on the      +0.47 to +0.70 ns on the global   no tap moves along a
      placement's estimate)                              routes, 2,185 cells, hold         branch; delay buffers only,
                                                         -0.63 ns                          behind each tap
C     top's registers one trunk level ahead              with D: lanes to east stations    the structure of
      (clock_ahead.tcl), delay buffers on global         from 599 (A) to 77 cells, 293     release 1.2
      routes                                             in all
D     hold repaired without padding                      321 ends under the margin:        ``-hold_missed_only``
                                                         1,931 cells with padding, 290
                                                         without
E     constraints' reference register kept from          98 and 243 cells on the west      the reference picked
      before the taps moved                              pins                              anew after each step
F     pins left to the pin placer                        1,920 pins moved (the frozen      release 1.0's pins fixed
                                                         check failed)                     (pins_r12.tcl)
G     release 1.0's pins, east branches one level        890 cells lanes to east           east branches to the root
      ahead                                              stations                          where their stations come
                                                                                           late
H     west strip's long nets off Metal2, the tallest     west Metal2 82 to 87%, Metal4     dropped
      on TopMetal1                                       93 to 95% of the adjusted
                                                         capacity; 10,544 router
                                                         violations
I     release 1.0's leaf cells (sizes 8 and 16)          267 hold cells, 75.42 mW          small leaf cells kept
J     the core reset as repair buffered it               recovery slack +0.476 ns at the   a buffer tree on the core
                                                         slow corner, over 20 buffers      reset (reset_tree.tcl):
                                                         deep                              +0.720 ns
===== ================================================== ================================= ===========================

Trial A read the clock wires on the placement's estimate, which put the lane
pins 0.08 ns earlier at the fast corner and 0.31 ns earlier at the slow one
than the global routes did, and the east stations up to 0.06 ns later. Those
errors are as large as the windows that the stations have, so the offsets
step runs on the global routes. Each of its edits is routed again before it
is timed, and its delay buffers stand behind a tap, so that an edit never
reroutes the trunk's own nets, which trial B showed to move by half a
nanosecond.

Trial D is the largest single cause in release 1.1 as well: its flow let the
repair pad narrow ends.

Trials H and the strip's routing use are in run 014's section on the target
that stays missed.

What was not run
----------------

The lane was not laid out again. The trials were not signed off; their
figures are the flow's own and ``make hold-groups``, and trial I's power and
trial J's slack come from the sign-off's power and slack checks on those
builds alone.
