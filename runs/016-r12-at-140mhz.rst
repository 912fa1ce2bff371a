016: release 1.2 timed at 7.14 ns, before any change
=====================================================

Release 1.3 is the 140 MHz grade of release 1.2. Before any change we timed
release 1.2's routed lane and top (run 014's layouts) at 7.14 ns as they
stand: the lane with release 1.0's budgets
(constraints/cae_lane_140mhz.func.sdc as first written, release 1.0's lane
constraints at the shorter period), the top with its own constraints at
``CORE_PERIOD`` = 7.14, both by the sign-off command's timing group, and flat
timing over both levels. The failing paths were sorted into classes by
scripts/path_classes.tcl, which gives each failing endpoint the class of its
worst path.

Commands::

   signoff run signoff/cae_lane_140mhz.toml --only timing -D lane=<release 1.0 lane> --out build/r13/base/signoff-lane
   signoff run signoff/cae_top_140mhz.toml --only timing -D lane=<release 1.0 lane> -D top=<release 1.2 top> --out build/r13/base/signoff-top
   CORE_PERIOD=7.14 FLAT_CORNER=slow|fast ... sta scripts/flat_timing.tcl
   PATH_LEVEL=lane|flat ... sta scripts/path_classes.tcl

Failing paths by class
----------------------

Setup and recovery at the slow corner, with 5% OCV and 0.25 ns of
uncertainty. Nothing fails at the fast corner, and hold is as at 8.47 ns.

=========================== ============================ ============================
class                       lane alone (1.0's budgets)   flat, both levels
=========================== ============================ ============================
SRAM reads                  54 endpoints, -0.420 ns      216 endpoints, -0.420 ns
lane-internal logic         none                         none
lane boundary               221 endpoints, -0.424 ns     none
ports of the top            n/a                          none
resets and recovery         43 endpoints, -0.304 ns      1 endpoint, -0.351 ns
ring crossings              n/a                          none
=========================== ============================ ============================

The sign-off's timing group at the top, which times the lanes by their
Liberty views, fails three items::

   fail recovery/func/slow_1p08V_125C: -0.2384 ns (at least 0), u_core_reset.stage2$_DFF_PN0_/Q to u_hop3.out_valid$_DFF_PP0_/RESET_B; 1 of 748 endpoints miss
   fail min_period/func/slow_1p08V_125C: -0.43306 ns (at least 0), u_lane0/clk; 4 of 4 endpoints miss
   fail recovery/shift/slow_1p08V_125C: -0.40464 ns (at least 0), ring_rst_n to u_ring.g_staging[9].value[3]$_DFF_PP0_/RESET_B; 15 of 748 endpoints miss

Flat timing::

   FLAT slow setup_slack_ns -0.420 hold_slack_ns 0.298
   FLAT fast setup_slack_ns 1.990 hold_slack_ns 0.107

Diagnosis
---------

The run banks' read is the only class that fails in flat timing because of
the design. The worst path starts at run bank 1's clock pin at 1.513 ns,
spends 6.795 ns in the read (29 fF of load, 5% derate) and 0.207 ns in a
load buffer, and meets the data register's setup of 0.355 ns behind a clock
gate at 1.449 ns of the next cycle: -0.425 ns in the lane's own report. The
threshold banks read 1.3 ns faster and pass. The bank's address path, the
decoder's next-address logic, has +1.021 ns at the same corner, of which
0.93 ns is two hold delay cells in front of ``A_ADDR`` (one from the flow's
hold repair, one from the memories' own hold padding).

The lane's boundary and reset failures are a fault of the budgets, not the
lane: release 1.0's budgets give the top up to 5.4 ns of a period that is
1.33 ns shorter, and flat timing meets those paths. The budgets are derived
again from a 140 MHz top.

The core reset's recovery at the far write hop and the ring reset's in shift
mode are the top's own. The ring reset reaches the ring node's staging
registers through 38 repair buffers in a chain (7.22 ns against 6.82 ns
allowed), as the core reset did before release 1.2 gave it a tree. The
lane view's minimum period is the lane's read path seen from the top.

What followed
-------------

The lane gets a clock structure for the memories (the plan's "The 140 MHz
grade"): the memories come off the register tree and are clocked ahead of
the registers by a branch of their own. The ring reset gets a buffer tree as
the core reset has. The lane's budgets are derived from a placed 140 MHz
top.

Not run here: the rest of the sign-off (these are timing figures only), and
hold at 7.14 ns beyond what flat timing and the timing group report.
