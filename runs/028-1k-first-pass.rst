028: the 1K derivative's first full pass, signed off as built
=============================================================

The lane and top of run 027 (the lane at 1,835.04 x 657.72 um, top build R5)
were run through the sign-off command with ``--record`` and through the
project's own checks. The lane gave SIGNOFF PASS and the top SIGNOFF FAIL on
one goal. The own checks then found two more misses and a fault of the top's
pins, which run 029 takes up.

Sign-off
--------

``signoff run signoff/cae_lane_1k.toml --record`` (1,066 s):

.. code-block:: text

   PASS  lvs          11 of 11 items passed, 553 s
   PASS  bench        15 of 15 items passed, 584 s
   PASS  mutants      2 of 2 items passed, 780 s
   PASS  gatesim      24 of 24 items passed, 864 s
   PASS  ir           2 of 2 items passed, 881 s
   PASS  drc          3 of 3 items passed, 1065 s
   figures: bench_pixels_per_cycle=32 bench_latency_cycles=6 bench_latency_spread_cycles=0
     synth_cells=5741 die_area_um2=1.2069e+06 cell_area_um2=2.3346e+05 power_mw=13.884
     period_ns=8.47 setup_slack_ns=1.0782 hold_slack_ns=0.003489
   SIGNOFF PASS cae_lane_1k: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

``signoff run signoff/cae_top_1k.toml --record`` (1,688 s):

.. code-block:: text

   PASS  lvs          10 of 10 items passed, 644 s
   PASS  drc          3 of 3 items passed, 737 s
   PASS  gatesim      24 of 24 items passed, 892 s
   PASS  ir           2 of 2 items passed, 916 s
   PASS  levels       1 of 1 items passed, 0 s
   FAIL  goals        4 of 5 items passed, 0 s
           fail clock_arrival_clk_func_slow_1p08V_125C_ns: 2.0364 (at most 2)
   PASS  faults       2 of 2 items passed, 769 s
   figures: ... die_area_um2=5.7519e+06 cell_area_um2=3.0375e+05 power_mw=77.502 period_ns=8.47
     setup_slack_ns=1.6259 hold_slack_ns=0.092018
   SIGNOFF FAIL cae_top_1k (not signed off): 30 passed; failed: goals

The block draws 77.5 mW on the sustained workload, against the plan's
estimate of up to 75.7 mW: the clock network alone is 6.36 mW of the top's
own power. The static drop is 0.061% in the lane and 0.146% at the top.

Own checks
----------

================================ ==================================================== ========
check                            result                                               verdict
================================ ==================================================== ========
flat timing (``1k-flat-timing``) setup +1.086 ns slow, hold +0.110 ns fast            pass
lane budgets, both corners       ``pix_in_*`` minimum at the slow corner: the top's   fail
                                 side -0.069 ns (lane 2) and -0.068 ns (lane 3)
                                 against release 1.4's 0.00 ns; fast corner met
port registers' window           within 0.5 ns of flat timing's mean at both corners  pass
release targets                  top 481 hold cells, lane 435 (not under 300), flat   fail
                                 as above, east strip Metal4 59.8% at worst
spares                           lane 24 clusters, 2.48%, 220.9 um at worst; top 39,  pass
                                 3.22%, 239.5 um
scan shift through every chain   12 chains at the top, chain 11 with 630 flops and    pass
                                 MASKED's register among them
four-state, RTL, synthesized and every control output known                           pass
final netlists
TopMetal2 spacing                0 violations                                         pass
outline, channels, IR split      lane 1,835.04 x 657.72 um, 2.79:1, 53.2%; channels   pass
                                 30.24 um; 0.061% + 0.146% of the 3%
pin orders                       pins in release 1.5's sides, but not in its order    fail
                                 along any edge
================================ ==================================================== ========

The outline and pin-order checks first stopped on the lane's DEF, since they
read release 1.0's memories' LEFs. They now read the memories that the
derivative names. The pin order is a fault of the top's pins: the first pass
placed each edge's pins by band and left their order within the band to the
pin placer, where the derivative must keep release 1.5's order. The
sign-off's configuration did not hold the order then, so nothing failed
there; it now holds it to release 1.4's top (``[frozen] pin_order``).

The lane's hold cells, the slow corner's ``pix_in_*`` minimum and the top's
mean arrival share one cause, found by trial builds on copies: the placer,
which is not timing-driven here, put the pixel pipeline's four register stages
near the west pins, while three of their clock gates also clock registers at
the east end, so those gates' trees spanned the lane and set its insertion
(1.605 ns mean at the slow corner against release 1.4's 1.393 ns). The
offsets step then delayed the west stations by four or five buffers to meet
hold into the lanes, which raised the top's mean. Run 029 splits those gates
by side.

The SDC sets no slew limit on clock paths, so the project has no clock-slew
check of its own. The sign-off's clocks check read 91 ps (lane) and 94 ps
(top) of clock-pin slew at the typical corner against its 150 ps.
