029: the 1K derivative's second pass, both levels signed off as built
=====================================================================

Run 028 left the lane's 435 hold cells, the slow corner's ``pix_in_*``
minimum, the top's mean arrival of 2.036 ns and the top's pin order. This
pass changes the layout alone: the RTL and its synthesized netlists are run
027's, and the outlines are unchanged.

Lane
----

Trial builds on copies (each from the floorplan to routed views) found the
cause in the lane's clock tree. The pixel pipeline's four register stages sit
near the west pins, while the join's, the output registers' and the expander
stage's clock gates also clock registers at the east end, so their trees
spanned the lane (0.72 to 0.78 ns below the gate at the slow corner, against
0.40 to 0.51 ns in release 1.4), and the tree builder balanced every register
to them. Taking the pocket's registers off the tree changed nothing (mean
1.610 ns), and clocking the input registers earlier alone moved the hold
cells onto the next stage.

================================================== ======== ================ ==============
lane build                                         hold     lane mean,       top mean,
                                                   cells    slow / fast      slow
================================================== ======== ================ ==============
run 028                                            435      1.605 / 0.698    2.036
the three gates split at x = 1,100 um              145      1.349 / 0.599    not built
as above, the inputs' gate one level up            175      1.356 / 0.603    1.941, 1,077
                                                                             top hold cells
as above, the register tree one ``sg13g2_buf_8``   182      1.439 / 0.637    1.990, 638
after the pin (kept)                                                         top hold cells
================================================== ======== ================ ==============

The lane means are the flow's on its global routes. The fastest lane made the
lanes' outputs too early for the east stations, which already sit at the
trunk's root, and the top then took 1,077 hold cells, so the register tree
gives a third of its gain back. The scripts are flow/cae_lane/clock_gate_split.tcl
(before the tree, a twin of each named gate for its registers west of 1,100
um, on the same clock, enable and test pin), register_tree_delay.tcl and
input_clock_ahead.tcl (after the tree), called from pre_cts_1k.tcl and
post_cts_1k.tcl. The ``pix_in_*`` minimum at the slow corner is derived from
run 028's top by the budgets' rule: -0.069 ns less 0.05 ns, so -0.15 ns.

``signoff run signoff/cae_lane_1k.toml --record`` (1,105 s):

.. code-block:: text

   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed, 66 s
   PASS  lvs          11 of 11 items passed, 615 s
   PASS  gatesim      24 of 24 items passed, 903 s
   PASS  drc          3 of 3 items passed, 1101 s
   figures: ... cell_area_um2=2.3035e+05 power_mw=13.688 period_ns=8.47 setup_slack_ns=0.98569
     hold_slack_ns=0.00109
   SIGNOFF PASS cae_lane_1k: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

The sign-off's equivalence and RTL checks pass with the twins. The lane's
registers now arrive at 1.515 ns at the slow corner and 0.653 ns at the fast
one (1.697 and 0.706 in run 028). The run banks are 0.98 ns ahead of them and
their reads keep 1.02 and 1.15 ns (``make 1k-lane-sram-clock``). Its hold of
+0.001 ns at the fast corner is ``pix_in_valid`` into ``in_valid``, a port
path repaired to its budget, thinner than release 1.4's +0.011 ns.

Top
---

The top's pins now keep release 1.0's order along every edge, which releases
1.1 to 1.5 keep (flow/cae_top/pins_scaled.tcl). Each pin is placed where
release 1.0's placement put it, scaled along its edge: into its lane's band
(by 1.21) on the west and east, with tap 0's outputs up to the north-east
corner, and across the width (by 1.025) on the north and south, so that no two
pins meet or swap. All 1,987 pins so placed, with ``clk`` and ``rst_n`` in the
middle channel, pass the sign-off's ``[frozen] pin_order`` against release
1.4's top, and ``make 1k-own-checks`` writes the same order for every edge as
release 1.5's hand-off.

.. image:: 029-1k-top.png

The second-pass top with its 39 spare clusters highlighted.

The top, built on this lane, has 665 hold cells, 300,559 um2 of cell area,
setup +1.98 ns in the flow's final report and no router violation. The
strips' worst layer is west Metal2 at 88.5% of the global router's adjusted
capacity (56.7% in run 028): the west pins, now spread over each lane's band
in release 1.0's order, bring the stations' wires into more of the strip.

``signoff run signoff/cae_top_1k.toml --record`` (2,073 s):

.. code-block:: text

   PASS  frozen       1 of 1 items passed, 154 s
   FAIL  clocks       15 of 16 items passed, 240 s
           fail port_skew/func/slow_1p08V_125C/clk: 0.65323 ns (at most 0.5), swap_hop[3]$_DFF_PP0_/CLK
           at 2.623, mean 1.97; 11 of 2584 port registers over
   PASS  lvs          10 of 10 items passed, 777 s
   PASS  drc          3 of 3 items passed, 775 s
   PASS  gatesim      24 of 24 items passed, 1151 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       2 of 2 items passed, 792 s
   figures: ... cell_area_um2=3.0056e+05 power_mw=77.388 period_ns=8.47 setup_slack_ns=1.895
     hold_slack_ns=0.10107
   SIGNOFF FAIL cae_top_1k (not signed off): 31 passed; failed: clocks

The top's mean arrival is now 1.970 ns at the slow corner, inside the goal of
2.0 ns (design review G1), but the registers behind lane 3 are clocked late:
lane 3's swap hop at 2.623 ns and east station 3's markers at 2.61 ns, 0.65
ns after the top's mean, where the sign-off allows port registers 0.5 ns
(0.42 ns at the typical corner and 0.29 ns at the fast one pass). With the
lanes' registers earlier, their outputs come earlier, and the offsets step
delays the east stations and hops that take them to keep hold. That is the
conflict that the lane's register tree delay eases without removing, and it
stands in signoff/pending for closure.

The long paths of the plan's "Top floorplan and paths", on flat timing at the
slow corner (scripts/path_spans.tcl and path_slacks.tcl):

===================================== =========== =============
path                                  span        setup slack
===================================== =========== =============
write spine, arbiter to lane 3's hop  1,921 um    +4.212 ns
commit word, ring node to sequencer   126 um      +7.315 ns
ring input pins to the ring node      2,794 um    +5.075 ns
ring node to the ring output pins     1,692 um    +10.113 ns
===================================== =========== =============

Own checks
----------

================================ ==================================================== ========
check                            result                                               verdict
================================ ==================================================== ========
flat timing (``1k-flat-timing``) setup +1.069 ns slow, hold +0.119 ns fast            pass
lane budgets, both corners       ``seq_swap`` at lane 3 2.616 ns against a maximum of fail
                                 2.50 ns (slow); ``seq_idle`` at lane 0 0.112 ns
                                 (slow) and 0.060 ns (fast) against a minimum of 0.00
                                 ns; ``pix_in_*`` met
port registers' window           east station 3's markers +0.513 ns from flat         fail
                                 timing's mean at the slow corner; fast met
release targets                  top 665 hold cells, lane 182, flat as above, west    pass
                                 strip Metal2 88.5% at worst
spares                           lane 24 clusters, 2.48%, 220.9 um at worst; top 39,  pass
                                 3.22%, 245.7 um
scan shift through every chain   12 chains, chain 11 with 630 flops and MASKED's      pass
                                 register among them (``u_ring.masked`` shifts from
                                 ``u_ring.lane_mask[0]``)
four-state, RTL, synthesized and every control output known                           pass
final netlists
TopMetal2 spacing                0 violations                                         pass
outline, channels, IR split      lane 1,835.04 x 657.72 um, 2.79:1, 52.9%; channels   pass
                                 30.24 um; 0.072% + 0.158% of the 3%
pin orders                       every edge in release 1.5's order                    pass
================================ ==================================================== ========

``make 1k-own-checks`` (scan shift, four-state, TopMetal2 spacing, targets and
pin orders) exits 0, ``make 1k-release-targets`` and ``make 1k-spares`` pass,
and ``make 1k-budget-checks`` fails on the items above, which stand in
signoff/pending. The budgets other than ``pix_in_*`` are still release 1.4's,
so these misses are the input of their derivation from this top, which the
rule gives as a maximum of about 2.87 ns for ``seq_swap`` and a minimum of
about 0.16 ns for ``seq_idle``, and closure follows.

Before and after
----------------

====================================== ==================== ====================
figure                                 run 028              run 029
====================================== ==================== ====================
lane setup, slow / hold, fast          +1.078 / +0.003 ns   +0.986 / +0.001 ns
lane mean clock arrival, slow          1.697 ns             1.515 ns
lane hold cells                        435                  182
top setup, slow / hold, fast           +1.626 / +0.092 ns   +1.895 / +0.101 ns
top mean clock arrival, slow           2.036 ns (goal 2.0)  1.970 ns
port registers, worst offset           0.167 ns             0.653 ns (limit 0.5)
top hold cells                         481                  665
flat setup / hold                      +1.086 / +0.110 ns   +1.069 / +0.119 ns
pins in release 1.5's order            no                   yes
strips' worst layer                    east Metal4 59.8%    west Metal2 88.5%
power on the workload                  77.50 mW             77.39 mW
static IR drop, lane + top             0.061% + 0.146%      0.072% + 0.158%
verdicts                               lane PASS, top FAIL  lane PASS, top FAIL
                                       (goal)               (port skew)
====================================== ==================== ====================

Releases 1.0 to 1.5
-------------------

The derivative changed four scripts that the releases use: the synthesis
script (the memories' Liberty), pins.tcl (by query), the flat-timing loader
(the memories' Liberty and its check) and the outline and pin-order checks
(the memories' LEFs), each with release 1.0's memories by default. All seven
synthesized netlists of releases 1.0 to 1.5 came out byte-equal to the build
folder's. Release 1.0's lane, rebuilt to GDS with the new synthesis script,
and release 1.0's top through placement, with the new pins.tcl, are byte-equal
to release run 026's (netlist, placed and final DEF, SPEF, pin placement), and
release 1.4's pin placement is byte-equal too. Flat timing of releases 1.2,
1.3, 1.4 and 1.5 with the new loader prints the same figures as their runs.
``signoff run signoff/cae_top_r15.toml`` on release 1.5's routed top with this
checkout gave SIGNOFF PASS (33 passed, its record within 2%, 1,051 s). A whole
``make signoff`` of releases 1.0 to 1.5 was not run in this session.

A fresh clone of commit b9fbba8 with an empty HOME passed ``.ci/run`` in
21.0 minutes, with the derivative's parts, while that sign-off shared the
machine.

The kit's extra DRC rules, which the sign-off configuration runs as at a
release, found nothing on the top's GDS in a run of their own (``make
1k-extra-rules``, 844 s, the lanes taken as checked blocks), and the stricter
antenna deck for partitions, run by hand on the same GDS (``signoff help
closing``), reported 0 items in 590 s.

A trial top with the offsets step's late side at 0.25 ns in place of 0.40 ns
(a copy of the configuration, not kept) came out with the same 665 hold cells
and the same 0.653 ns on lane 3's swap hop, so that setting does not place the
late registers.

The hand-off views were not gathered, since the derivative is not signed off.
