008 and 009: the top's clock trunk, the lane's shorter tree and sign-off
========================================================================

The top's clock tree had been left to the clock-tree step: 3.6 to 3.9 ns of
insertion at the slow corner, inverter pairs every 200 um, balanced at the
slow corner only. At the fast corner hold repair added 3,700 buffers at the
top and stopped at its limit in the first pass (RSZ-0508), and flat hold was
+0.069 ns. These runs replace it with a scripted trunk and a balancing step
(the plan's "Clock tree" section), and give the lane a tree of buffers
alone. Both levels were rebuilt by make from the checkout, with the RTL of
the freeze (3bd96a4) and the testbench and proofs of 73008bb.

Run 008 (checkout 6bce1a6, ``make signoff``) passed every check at both
levels but ``record``: the new layouts moved cell area, power, wire length
and the top's setup slack by more than the 2% that the record allows against
runs/signoff.csv, and the top's ``levels`` check failed with the lane. Its
flat timing passed (slow setup +0.531 ns, fast hold +0.108 ns). ``make
lane-budgets`` on it found the top's side of ``scan_en`` at 4.59 ns and of
``pix_out_*`` at 1.62 ns, past the lane's budgets less their 0.25 ns margin,
so the budgets were raised (697d53c). The rebuild on the new budgets then
missed setup on ``scan_en`` by 1.34 ns in flat timing: repair had buffered
that net as one chain of 55 buffers to the east stations, and the chain's
length depended on placement. A tree built on it by the tree builder
(1a20305, 675 chain buffers replaced by 522) took flat setup to +0.851 ns.
Run 009 is that layout, signed off with ``--record`` at both levels.
The rebuild also came out with five pins of the ring node's logic up to
0.2 ns over the slew limit at the slow corner after extraction, and with each
lane's ``pix_out_valid`` at 12 loads against the fanout limit of 8 in flat
timing. A slew margin over the whole flow cured the first but ran hold
repair into its limit (RSZ-0508), so it was taken back. Slew is now repaired
to 80% of the limits once, after global routing, where the lanes' busiest
outputs are also split among buffers (b1a6311). Run 009 was built from
b1a6311 (the lane from a604370, which it did not change), then
``signoff run signoff/cae_lane.toml --record``, the same for ``cae_top``,
``make flat-timing own-checks clock-report data-paths lane-budgets``:

::

   SIGNOFF PASS cae_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS cae_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   FLAT slow setup_slack_ns 0.851 hold_slack_ns 0.238
   FLAT fast setup_slack_ns 3.242 hold_slack_ns 0.090
   scan_shift: every chain passed
   check_targets ir: clean (0.338% of the 3% limit over both levels)
   check_tm2_spacing: 0 violations
   four_state: every control output known

.. image:: 009-top-clock.png

The top's clock wiring alone (``make top-clock-picture``, run 009): the H
trunk and the strip taps in the west strip, the east branches along the
channels under each lane, and the trees in the north and east strips.

Before and after
----------------

Run 007 is the last layout with the stock trees (its figures equal run
006's). Insertion is the mean late arrival over each group of registers in
flat timing (``make clock-report``; run 007's from the same script on its
layout), and spread runs from the earliest early to the latest late arrival,
derates included.

========================================== ======================= =======================
figure                                     run 007                 run 009
========================================== ======================= =======================
lane tree, levels                          17 to 20                8 to 9
lane insertion, slow / fast                1.85-1.87 / 0.75-0.76   1.53-1.57 / 0.61-0.63
lane spread, slow / fast                   0.28 / 0.12 ns          0.25 / 0.10 ns
top insertion, flat, slow                  3.63 to 3.91 ns         2.28 to 2.59 ns
top insertion, flat, fast                  1.50 to 1.61 ns         0.92 to 1.10 ns
clock latency, skew (sign-off), lane       1.80, 0.114 ns          1.51, 0.111 ns
clock latency, skew (sign-off), top        3.69, 0.207 ns          2.39, 0.494 ns
hold buffers, lane                         154                     129, and 213 delay
                                                                   cells into the SRAMs
hold buffers, top                          3,700, at the limit     2,142, within it
cells placed, lane / top                   9,075 / 15,588          9,067 / 13,089
setup, slow, lane / top                    +0.997 / +0.483 ns      +0.903 / +0.932 ns
hold, fast, lane / top                     +0.065 / +0.104 ns      +0.063 / +0.063 ns
flat setup / hold, slow                    +0.779 / +0.225 ns      +0.851 / +0.238 ns
flat hold, fast                            +0.069 ns               +0.090 ns
power, lane / top                          12.66 / 74.55 mW        13.24 / 78.47 mW
static IR drop, lane / top                 0.060 / 0.223%          0.063 / 0.275%
========================================== ======================= =======================

The sign-off's skew figure for the top rose to 0.494 ns: it spans the lanes'
pins, which are now clocked 0.54 ns later than before against the trunk, and
the top's own registers. Between a lane's registers and the stations that
trade data with it, flat timing puts the difference within 0.05 ns at the
fast corner but east station 1 (0.15 ns, the plan's "Clock tree" section).
Power rose by 0.6 mW a lane and 3.9 mW at the top; how much of it is in
the clock trees was not compared between the runs.

Aims and their outcome: the top's insertion at the slow corner is 2.28 to
2.59 ns, over the 2 ns aimed at, because the lane pins carry a delay of
0.54 ns for the east stations' hold. Hold buffers at the top are 2,142,
over the 1,000 aimed at: about 1,900 of the top's flops launch or capture on
a port or station path whose minimum budget is 0 ns, and each takes about
one delay cell. Flat hold at the fast corner is +0.090 ns, 0.010 ns short of
the +0.10 ns aimed at, on the east stations' outputs to ``pix_out_*``. Hold
repair finished inside its limits at both levels, and the one RSZ-0062 left
is from the setup repair after placement, with ideal clocks.

Also run here: the stricter antenna deck for partitions (the kit's antenna
deck with a diode counted only where one of over 0.16 um2 is on the net
itself) on the top's GDS of runs 008 and 009, by hand in KLayout: no item in
either report, 6 minutes each. Not run: the kit's density rules, since the
block is not filled.
