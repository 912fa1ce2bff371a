004: the lane from placement to GDS, first whole sign-off
=========================================================

The lane (RTL 8a71998) was taken from detailed placement through the clock
tree, hold repair at the fast corner, global routing with antenna repair,
detailed routing and fill to GDS by ``make lane-final``, then signed off once
with a trial configuration (``signoff-cae_lane-full2``) whose design
description carried no testbench yet.

.. image:: lane-final.png

========================= ========= ===== =========== ========= ========== ======= =======
stage                     WNS (ns)  TNS   hold (ns)   overflow  router DRC cells   util.
========================= ========= ===== =========== ========= ========== ======= =======
placement, after repair   +0.939    0     -0.435 (a)  n/a       n/a        8,076   51.3%
clock tree and repair     +0.900    0     +0.101      n/a       n/a        8,823   52.0%
global route              +0.996    0     +0.100      0         n/a        8,980   52.3%
sign-off, extracted       +0.997    0     +0.065      n/a       0          9,075   52.3%
========================= ========= ===== =========== ========= ========== ======= =======

(a) Ideal clocks, before hold repair.

The clock tree was built in clusters of eight (IHP's fanout limit binds the
tree too) with 160 um between buffers: latency 1.80 ns, skew 0.114 ns. The
constraints are read again behind the tree, so that the port budgets count
from the tree's mean arrival. Sign-off lines:

::

   pass setup/func/slow_1p08V_125C | 1.0356 ns, u_run_bank1.u_macro/A_DOUT[29] to u_decoder.bank1_code[29]/D
   pass recovery/func/slow_1p08V_125C | 0.99711 ns, rst_n to u_fifo.prefetch_pointer[4]/RESET_B
   pass hold/func/slow_1p08V_125C | 0.22684 ns, write_data[1]/Q to u_run_bank0.u_macro/A_DIN[1]
   pass port_skew/func/slow_1p08V_125C/clk | 0.056926 ns (at most 0.5); 0 of 2596 port registers over
   pass slew/func/typ_1p20V_25C | 58.551 ps (at most 150); 0 of 2596 pins over
   PASS  drc          3 of 3 items passed
   PASS  lvs          11 of 11 items passed
   PASS  routing      6 of 6 items passed

Every layout, timing, DRC and LVS check passed. The run failed on what needs
the testbench (design, bench, coverage, mutants, gatesim, power, ir) and on
``record`` (no row in runs/signoff.csv yet). A first run
(``signoff-cae_lane-full1``) also failed ``rtl`` because the trial design
description called the lane's reset synchronous, while the lane's flops
reset asynchronously from the top's synchronized reset; the description must
say ``"sync": false``.
