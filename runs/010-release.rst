010: release 1.0 from a clean checkout
======================================

Release 1.0 is commit 0e7405d. It was tagged ``v1.0`` in the checkout that
made this run, but the tag did not travel with the repository, so releases are
named by commit. It was cloned afresh beside the project's other folders,
with an empty build folder, and four commands were run in order, on 8
threads:

======================================================= ======= ===========
command                                                 exit    time
======================================================= ======= ===========
``make signoff``                                        0       1,432 s
``make handoff``                                        0       101 s
``signoff run signoff/cae_lane.toml --release``         0       545 s
``signoff run signoff/cae_top.toml --release``          0       350 s
======================================================= ======= ===========

``make signoff`` rebuilt both levels from synthesis to GDS, ran the sign-off
command at both levels, flat timing and every check of our own. The layouts
came out equal to run 009's, and the ``record`` check held every figure to
runs/signoff.csv. ``make handoff`` took the routed results as they were (no
source had changed) and gathered 41 views with their manifest. The release
runs passed every bar, the ``lock`` check against the locked limits
included.

::

   SIGNOFF PASS cae_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS cae_top: 31 passed; not applicable: frozen, rebuilt, faults
   FLAT slow setup_slack_ns 0.851 hold_slack_ns 0.238
   FLAT fast setup_slack_ns 3.242 hold_slack_ns 0.090
   scan_shift: every chain passed
   four_state: every control output known
   check_tm2_spacing: 0 violations
   check_targets ir: clean
   handoff: 41 views in build/handoff, each listed in MANIFEST.txt

Not run, or run in part, as the reports say: the kit's extra DRC rules at
the top ("the kit's extra rules were not run: this is a release of over
10,000 cells"), and density at both levels ("density was not checked"),
since the block is not filled and fill is left to chip finishing. The
stricter antenna deck was not part of this run; runs 008 and 009 ran it by
hand. The open items of run 009 stand: flat hold at the fast corner
(+0.090 ns against the +0.10 ns aimed at), 2,142 hold buffers at the top
(against under 1,000), the top's insertion at the slow corner (2.28 to 2.59
ns against about 2 ns), and the four mutants that the sign-off command lists
as survivors and make proves invisible.
