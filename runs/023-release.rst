023: release 1.4 from a clean checkout
======================================

Release 1.4 is commit e381f94. It was cloned afresh beside the project's
other folders, with an empty build folder, and run on 8 threads in two
parts:

============================================================= ======= ===========
command                                                       exit    time
============================================================= ======= ===========
``make signoff``, releases 1.0 to 1.3 and the first sign-off  (a)     6,080 s
of release 1.4                                                        (to the
                                                                      error)
``signoff run signoff/cae_lane_r14.toml``                     0       616 s
``signoff run signoff/cae_top_r14.toml``                      0       736 s
``make r14-flat-timing r14-budget-checks r14-release-targets  0       151 s
r14-spares``
``make r14-own-checks``                                       0       14 s
``signoff run signoff/cae_lane_r14_rehearsal.toml``           0       771 s
``signoff run signoff/cae_top_r14_rehearsal.toml``            0       802 s
``make handoff``                                              0       226 s
``signoff run signoff/cae_lane_r14.toml --release``           0       720 s
``signoff run signoff/cae_top_r14.toml --release``            0       893 s
============================================================= ======= ===========

(a) Stopped by hand at release 1.4's top. A first attempt at the release
run, 14 minutes earlier, had stopped on a missing prerequisite of ``make
signoff`` (the rehearsals' folders were set after the rule; commit e381f94
fixes that), and its ``signoff run --release`` of the lane, which went on
after its script was stopped, wrote a failed report into the new clone's
``build/signoff/cae_lane_r14/`` after that folder had been made anew. The
sign-off command then refused that folder (``SIGNOFF ERROR: ... holds files
that signoff did not write``) at release 1.4's first sign-off. The stale
folder was removed, and release 1.4's steps of ``make signoff`` were run by
their own commands in the same clone and build folder, as the table gives
them, followed by the hand-off and the release bars.

``make signoff`` rebuilt release 1.0 from synthesis to GDS, the ECO of
release 1.1 on its top, release 1.2's top, both levels of releases 1.3 and
1.4 and release 1.4's two rehearsals. All ten layouts came out equal to
those of runs 009, 011, 014, 018, 021 and 022 (the same DEF, byte for byte).
The sign-off, flat timing and every check of our own passed for releases
1.0 to 1.3 inside ``make signoff``, and for release 1.4 in the second part::

   SIGNOFF PASS cae_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS cae_top: 32 passed; not applicable: frozen, rebuilt
   SIGNOFF PASS cae_top_eco: 33 passed; not applicable: rebuilt
   SIGNOFF PASS cae_top_r12: 33 passed; not applicable: rebuilt
   SIGNOFF PASS cae_lane_140mhz: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS cae_top_140mhz: 33 passed; not applicable: rebuilt
   SIGNOFF PASS cae_lane_r14: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS cae_top_r14: 33 passed; not applicable: rebuilt
   FLAT slow setup_slack_ns 0.220 hold_slack_ns 0.293      (release 1.4)
   FLAT fast setup_slack_ns 2.036 hold_slack_ns 0.109      (release 1.4)
   BUDGET PASS slow, BUDGET PASS fast, WINDOW PASS slow, WINDOW PASS fast (release 1.4)
   PASS hold cells: 797, under 1000
   PASS lane hold cells: 206, under 300
   check_release_targets: clean                                       (release 1.4)
   SPARES PASS lane, SPARES PASS top
   scan_shift: every chain passed, four_state: every control output known,
   check_tm2_spacing: 0 violations, check_targets ir: clean (release 1.4)
   SIGNOFF PASS cae_lane_r14_rehearsal: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS cae_top_r14_rehearsal: 33 passed; not applicable: rebuilt
   handoff: release 1.4, 44 views in build/handoff, each listed in MANIFEST.txt
   SIGNOFF PASS cae_lane_r14: 30 passed; not applicable: frozen, rebuilt, levels, faults   (--release)
   SIGNOFF PASS cae_top_r14: 33 passed; not applicable: rebuilt   (--release)

The ``record`` check held every figure of the ten configurations to
runs/signoff.csv. The release runs passed every bar, the ``lock`` check
against the locked limits of both grades included. Releases 1.0 to 1.3 gave
the figures of runs 010, 012, 015 and 019.

Not run, or run in part, as the reports say: the kit's extra DRC rules at
the top, which release 1.3's and 1.4's configurations leave out in every run;
they passed on the same GDS in a run of their own (``make r14-extra-rules``,
run 022). Density was not checked at any level, since fill is left to chip
finishing. The hand-offs of releases 1.0 to 1.3 were not gathered in this
run.
