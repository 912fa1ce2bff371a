006: sign-off of both levels
============================

Both levels were rebuilt by make from the checkout (RTL 3bd96a4, the RTL
freeze; the lane's layout was unchanged, the top's was rebuilt because the
sequencer had changed) and signed off with the testbench of 6159cae:
``signoff run signoff/cae_lane.toml --record``, then the same for
``cae_top``, then ``make flat-timing own-checks``. Both runs gave SIGNOFF
PASS, and every script of our own passed.

::

   SIGNOFF PASS cae_lane: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
   SIGNOFF PASS cae_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   FLAT slow setup_slack_ns 0.779 hold_slack_ns 0.225
   FLAT fast setup_slack_ns 3.001 hold_slack_ns 0.069
   ir both levels: 0.283% of the 3% limit
   scan_shift: every chain passed

========================================= ================ ================
figure                                    cae_lane         cae_top
========================================= ================ ================
setup slack, func, slow corner            +0.997 ns        +0.483 ns
hold slack, func, fast corner             +0.065 ns        +0.104 ns
setup slack, shift, slow corner           +27.93 ns        +2.32 ns
clock latency, skew                       1.80, 0.114 ns   3.69, 0.207 ns
power on the workload                     12.66 mW         74.55 mW
static IR drop (limit 1.5% each)          0.060%           0.223%
utilization                               52.3%            89.2% (a)
cells placed                              9,075            15,588
router violations, DRC, LVS               0, clean, clean  0, clean, clean
line and branch coverage                  100%, 100%       100%, 99.6%
mutants caught, all and control           30/30, 18/20     28/30, 20/20
pixels per cycle, latency, spread         32, 6, 0         32, 6, 0
========================================= ================ ================

(a) With the lanes counted as macros.

The lane's run was the second of the evening. The first (same layout) failed
``rtl`` and ``bench`` only because the design description still called the
lane's reset synchronous and a pending row named a bench run that had begun
to pass; both were corrected before this run.

What is left uncovered: the top's one branch not taken is the test-mode arm
of ``cae_reset_sync`` (``test_mode`` is held at 0 in every run, and the scan
shift check drives it only on the netlists). The surviving mutants, with
the reason that each is thought to be invisible at the outputs (by reasoning,
not shown by a proof), are: bit 24 of the spine's hop register stuck at 1
(bit 24 of a run code and of a threshold record is reserved and ignored); the
``held_valid`` of lane 3's decoder never reset (a swap clears it before it is
read); in the lane, ``u_join.swath_end_q`` never reset (refilled in the first
cycle of a 200 ns reset and masked by valid at the outputs) and
``u_decoder.resume_die`` stuck at 0 (it only sets the decoder's "line in
this die" flag at the start of a die after a repeat with the die-end bit, and
every die starts at address 0 with the same codes as the first die after the
swap, where that flag is 0, so an orphan repeat would already have stopped
the decoder in the first die).
The figures of both runs are in runs/signoff.csv, written by the sign-off
command's ``--record``. The testbench changed after these runs (its
``late_fill`` run, ecaf2aa and later); CI reruns the bench, coverage and
mutants on every landing. The stricter antenna deck for partitions was not
run on the top's GDS, and the kit's density rules were not checked.
