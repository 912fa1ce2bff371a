015: release 1.2 from a clean checkout
======================================

Release 1.2 is commit e157957. It was cloned afresh beside the project's
other folders, with an empty build folder, and four commands were run in
order, on 8 threads:

=========================================================== ======= ===========
command                                                     exit    time
=========================================================== ======= ===========
``make signoff``                                            0       3,209 s
``make handoff``                                            0       92 s
``signoff run signoff/cae_lane.toml --release``             0       539 s
``signoff run signoff/cae_top_r12.toml --release``          0       471 s
=========================================================== ======= ===========

``make signoff`` rebuilt release 1.0 from synthesis to GDS, the ECO of
release 1.1 on its top and release 1.2's top, and ran the sign-off command at
the lane and at each release's top, flat timing and every check of our own
for the three releases, and release 1.2's own targets. All four layouts came
out equal to those of runs 009, 011 and 014 (the same DEF, byte for byte),
and the ``record`` check held every figure of the four configurations to
runs/signoff.csv. The hand-off gathered release 1.2's 41 views with their
manifest. The release runs passed every bar, the ``lock`` check against the
locked limits included.

::

   SIGNOFF PASS cae_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS cae_top: 32 passed; not applicable: frozen, rebuilt
   SIGNOFF PASS cae_top_eco: 33 passed; not applicable: rebuilt
   SIGNOFF PASS cae_top_r12: 33 passed; not applicable: rebuilt
   FLAT slow setup_slack_ns 0.851 hold_slack_ns 0.238      (release 1.0)
   FLAT fast setup_slack_ns 3.242 hold_slack_ns 0.090      (release 1.0)
   FLAT slow setup_slack_ns 0.822 hold_slack_ns 0.238      (release 1.1)
   FLAT fast setup_slack_ns 3.244 hold_slack_ns 0.091      (release 1.1)
   FLAT slow setup_slack_ns 0.910 hold_slack_ns 0.298      (release 1.2)
   FLAT fast setup_slack_ns 3.320 hold_slack_ns 0.107      (release 1.2)
   OPEN ROUTE_USE_WORST west Metal2 adjusted 96.5% use 33.8% not under the limit of 90%
        (listed in signoff/pending)
   check_release_targets: 1 open, listed in signoff/pending
   scan_shift: every chain passed, four_state: every control output known,
   check_tm2_spacing: 0 violations, check_targets ir: clean (every release)
   handoff: release 1.2, 41 views in build/handoff, each listed in MANIFEST.txt
   SIGNOFF PASS cae_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults   (--release)
   SIGNOFF PASS cae_top_r12: 33 passed; not applicable: rebuilt                        (--release)

Release 1.1's top was signed off with the testbench as it now stands, with
the checks that answer the further mutant draws, and passed as in run 012.

Not run, or run in part, as the reports say: the kit's extra DRC rules at
the top ("the kit's extra rules were not run: this is a release of over
10,000 cells"), which ran on the same layout in a run of their own (``make
r12-extra-rules``, no violation, run 014), and density at both levels
("density was not checked"), since fill is left to chip finishing. The hand-offs of releases 1.0 and 1.1
(``make handoff HANDOFF_RELEASE=1.0`` and ``1.1``) were not gathered in this
run; their layouts are the ones that run 012 gathered.
