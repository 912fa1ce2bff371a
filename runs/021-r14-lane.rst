021: release 1.4's lane, trials and sign-off
============================================

Release 1.4's lane is release 1.3's synthesized lane laid out again with 24
spare clusters, and with its hold cells fixed at the causes that run 020
found. Each build went from the floorplan to routed views in about four
minutes, and ``make hold-causes`` broke its hold cells down as run 020 did.
The figures below are from those builds; the last one is signed off.

Trials
------

================================================== ======= =================================================
build                                              hold    what it showed
                                                   cells
================================================== ======= =================================================
release 1.3's lane (run 018)                       551     396 on the outputs, 90 on the write port
spares, a delay cell of about 0.15 ns at the       840     424 cells on the paths from the join into the
fast corner before each output registers' leaf,            output registers (bare hold 0.05 to 0.10 ns);
one more buffer on the run banks' branch                   the run banks' reads fell to 0.28 to 0.31 ns
                                                           and their data inputs kept 0.10 ns of hold
ports repaired to their budgets with 0.02 ns       670     no cell left on the outputs, 434 into them
over them, two buffers as the delay
one buffer as the delay (0.10 ns)                  367     152 into the output registers, 34 on the run
                                                           banks' data inputs
run banks' extra buffer dropped, a larger buffer   412     the delay stays about 0.10 ns
as the delay
the output registers' own leaves made weaker       173     the sign-off found a clock net driving 9 pins:
(``sg13g2_buf_2``), mixed leaves by a delay cell           the delay cells of mixed leaves hung on their
on their parent net                                        parent net
mixed leaves by a ``sg13g2_buf_2`` behind the      189     the sign-off found the write port's valid
leaf                                                       0.0017 ns short of hold at the fast corner
as above with 0.05 ns over the budgets             343     not kept
as above with 0.02 ns over the budgets and the     206     signed off
budgets' reference register picked again before
a last post-route round
================================================== ======= =================================================

The first trial is design review E1 seen in a build: the later the output
registers' clock, the more hold the paths into them need, and per bit the
two sides add up to as little as 0.16 ns, less than two full margins. The
weaker leaf cells move the output registers about 0.05 ns, which both sides
can give.

The write port's miss in the sign-off came from the budgets' reference
register. The constraints count the budgets from the register nearest the
mean arrival, which the flow picked on the global routes and the sign-off on
the extracted wires, 0.02 ns apart at the write port. The post-route repair
now reads the constraints again after its first rounds, so that it picks the
register on the extracted wires too, and runs one more round (hold went from
0.109 to 0.120 ns in the flow's own timing).

The run banks' extra buffer (the plan's first proposal) moved the offset from
-1.00 to -0.78 ns at the slow corner, and the reads lost slack while the
address paths gained it, on the global routes:

==================== =========== =============== =============== ================
build                offset      reads           address         data in, hold
                     (slow)      (setup, slow)   (setup, slow)   (fast)
==================== =========== =============== =============== ================
release 1.3          -1.00 ns    0.37, 0.55 ns   1.02, 1.06 ns   0.21, 0.28 ns
extra buffer         -0.78 ns    0.28, 0.31 ns   1.29, 1.33 ns   0.10, 0.15 ns
release 1.4, routed  -0.92 ns    0.41, 0.43 ns   1.08, 1.21 ns   0.16, 0.21 ns
==================== =========== =============== =============== ================

Centring would need the run banks earlier, not later, and their branch can
not give that, so release 1.4 keeps release 1.3's branch. The offset of the
routed lane (``make r14-sram-clock R14_STAGE=6_final``) differs from
release 1.3's because the register tree came out 0.08 ns faster.

Hold cells of the signed-off lane
---------------------------------

::

   HOLDGROUP    20  internal register to register
   HOLDGROUP    21  lane inputs pix_*
   HOLDGROUP     2  lane inputs seq_*
   HOLDGROUP    44  lane inputs wr_*
   HOLDGROUP    83  lane outputs pix_*
   HOLDGROUP     5  lane outputs seq_*
   HOLDGROUP     6  memory inputs
   HOLDGROUP    25  scan
   HOLDTOTAL 206 margin 0.12

The outputs keep 83 cells, one on each bit whose bare slack is still under
0.02 ns over its budget, and the write port 44, one a bit where it had two.
The causes that remain are the budgets' own minima, which the top's side of
each port sets.

Sign-off
--------

``signoff run signoff/cae_lane_r14.toml --record``::

   PASS  slack        42 of 42 items passed
   PASS  clocks       10 of 10 items passed
   PASS  drc          3 of 3 items passed, 697 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS cae_lane_r14: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The structure check finds nothing in the spare clusters to list, so the
configuration lists none (an entry that matches nothing would fail).

==================================== ==================== ====================
figure                               release 1.3 (018)    release 1.4 (021)
==================================== ==================== ====================
setup, slow corner                   +0.213 ns            +0.383 ns
hold, fast corner                    +0.105 ns            +0.011 ns
hold cells                           551                  206
mean clock arrival, slow / fast      1.578 / 0.656 ns     1.486 / 0.619 ns
placed cells                         9,717                9,595, 336 of them
                                                          spare cells
spare gates and registers            none                 240 (2.5%)
power on the workload                15.136 mW            15.134 mW
hold cells' power                    0.313 mW             0.062 mW
spare cells' power                   none                 0.144 mW
static IR drop                       0.075%               0.068%
utilization                          53.3%                53.1%
==================================== ==================== ====================

The lane's own hold at the fast corner is 0.011 ns, on a port path: the ports
are repaired to their budgets, which already hold the flat margin, and flat
timing of the top (run 022) gives the margin itself. Power by group comes
from ``make power-groups POWER_REPORT=build/signoff/cae_lane_r14``. The spare
cells' 0.144 mW is mostly the spare registers' clock pins.

Metal-only rehearsal
--------------------

``make r14-rehearsal-lane`` put the inverters of cluster 7 into the output
net of a lookahead FIFO entry, ``u_fifo.gen_entry[36].entry[20]``, which has
3.6 ns of setup at the slow corner. It cut both inverters loose from their
tie net, rewired the register's two loads behind them and routed the four
touched nets again, in 0.9 s of the router's time on 8 threads::

   nets with changed wires 4
   cells 43765 before, 43765 after
   antenna repair rounds 0, antenna violations 0
   router violations 0

``signoff run signoff/cae_lane_r14_rehearsal.toml --record`` signed it off,
its ``[frozen]`` table holding the base layers, pins, outline and logic to
the released lane::

   PASS  frozen       4 of 4 items passed
   SIGNOFF PASS cae_lane_r14_rehearsal: 30 passed; not applicable: rebuilt, levels, faults, record

with 0 cells added, removed, resized or moved and 4 nets rerouted.
