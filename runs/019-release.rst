019: release 1.3 from a clean checkout
======================================

Release 1.3 is commit 23d63b3. It was cloned afresh beside the project's
other folders, with an empty build folder, and four commands were run in
order, on 8 threads:

=========================================================== ======= ===========
command                                                     exit    time
=========================================================== ======= ===========
``make signoff``                                            0       5,542 s
``make handoff``                                            0       210 s
``signoff run signoff/cae_lane_140mhz.toml --release``      0       634 s
``signoff run signoff/cae_top_140mhz.toml --release``       0       581 s
=========================================================== ======= ===========

``make signoff`` rebuilt release 1.0 from synthesis to GDS, the ECO of
release 1.1 on its top, release 1.2's top and both levels of release 1.3,
and ran the sign-off command at each level of each release, flat timing and
every check of our own for the four releases, with the targets of releases
1.2 and 1.3 and the lane budgets and port-register window of release 1.3.
All six layouts came out equal to those of runs 009, 011, 014 and 018 (the
same DEF, byte for byte), and the ``record`` check held every figure of the
six configurations to runs/signoff.csv. The hand-off gathered release 1.3's
42 views with their manifest. The release runs passed every bar, the
``lock`` check against the locked limits of both grades included.

::

   SIGNOFF PASS cae_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS cae_top: 32 passed; not applicable: frozen, rebuilt
   SIGNOFF PASS cae_top_eco: 33 passed; not applicable: rebuilt
   SIGNOFF PASS cae_top_r12: 33 passed; not applicable: rebuilt
   SIGNOFF PASS cae_lane_140mhz: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS cae_top_140mhz: 33 passed; not applicable: rebuilt
   FLAT slow setup_slack_ns 0.351 hold_slack_ns 0.301      (release 1.3)
   FLAT fast setup_slack_ns 2.040 hold_slack_ns 0.119      (release 1.3)
   BUDGET PASS slow, BUDGET PASS fast, WINDOW PASS slow, WINDOW PASS fast (release 1.3)
   PASS hold cells: 625, under 1000
   PASS ROUTE_USE_WORST west Metal4 adjusted 88.9% use 75.6% under the limit of 90%
   check_release_targets: clean                                       (release 1.3)
   check_release_targets: 1 open, listed in signoff/pending           (release 1.2)
   scan_shift: every chain passed, four_state: every control output known,
   check_tm2_spacing: 0 violations, check_targets ir: clean (every release)
   handoff: release 1.3, 42 views in build/handoff, each listed in MANIFEST.txt
   SIGNOFF PASS cae_lane_140mhz: 30 passed; not applicable: frozen, rebuilt, levels, faults   (--release)
   SIGNOFF PASS cae_top_140mhz: 33 passed; not applicable: rebuilt                        (--release)

Releases 1.0 to 1.2 gave the figures of runs 010, 012 and 015. Not run, or
run in part, as the reports say: the kit's extra DRC rules at the top, which
a release run leaves out at this size and which release 1.3's configuration
leaves out in every run; they passed on the same GDS in a run of their own
(``make r13-extra-rules``, run 018). Density was not checked at any level,
since fill is left to chip finishing. The hand-offs of releases 1.0 to 1.2
(``make handoff HANDOFF_RELEASE=1.2`` and so on) were not gathered in this
run.
