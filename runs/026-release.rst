026: release 1.5 from a clean checkout, in one run
==================================================

Commit 48bd0a1 was cloned afresh beside the project's other folders, with an
empty build folder, and run on 8 threads by one script, each command after
the last, with no step run by hand. A first attempt from commit 188c480
stopped after 984 s, once releases 1.0 to 1.4 and release 1.5's ECO were
built: the stage that writes the ECO'd top's report and GDS copies in
release 1.5's synthesized top, which no rule had made yet on a clean
checkout (``cp: cannot stat 'build/r15/synth/cae_top.v'``). Commit 48bd0a1
makes that netlist a prerequisite of the stage, and the run started again
from a new clone and an empty build folder.

=============================================================== ======= ========
command                                                         exit    time
=============================================================== ======= ========
``make signoff`` (releases 1.0 to 1.5 and the rehearsals)        0       11,710 s
``make handoff``                                                0       250 s
``signoff run signoff/cae_top_r15.toml --release``              0       952 s
=============================================================== ======= ========

``make signoff`` rebuilt release 1.0 from synthesis to GDS, the ECO of
release 1.1 on its top, release 1.2's top, both levels of releases 1.3 and
1.4, release 1.4's two rehearsals and release 1.5's ECO on release 1.4's
top. All eleven layouts came out equal to those of runs 009, 011, 014, 018,
021, 022 and 025 (the same DEF, byte for byte, compared with the project's
working build).

Excerpts of the log
(make_signoff.log of the run; report lines in the order they came)::

   SIGNOFF PASS cae_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS cae_top: 32 passed; not applicable: frozen, rebuilt
   FLAT slow setup_slack_ns 0.851 hold_slack_ns 0.238
   FLAT fast setup_slack_ns 3.242 hold_slack_ns 0.090
   scan_shift: every chain passed
   four_state: every control output known
   check_tm2_spacing: 0 violations
   check_targets lane: clean
   check_targets top: clean
   check_targets ir: clean
   SIGNOFF PASS cae_top_eco: 33 passed; not applicable: rebuilt
   FLAT slow setup_slack_ns 0.822 hold_slack_ns 0.238
   FLAT fast setup_slack_ns 3.244 hold_slack_ns 0.091
   SIGNOFF PASS cae_top_r12: 33 passed; not applicable: rebuilt
   FLAT slow setup_slack_ns 0.910 hold_slack_ns 0.298
   FLAT fast setup_slack_ns 3.320 hold_slack_ns 0.107
   check_release_targets: 1 open, listed in signoff/pending
   SIGNOFF PASS cae_lane_140mhz: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS cae_top_140mhz: 33 passed; not applicable: rebuilt
   FLAT slow setup_slack_ns 0.351 hold_slack_ns 0.301
   FLAT fast setup_slack_ns 2.040 hold_slack_ns 0.119
   BUDGET PASS fast
   WINDOW PASS fast
   check_release_targets: clean
   SIGNOFF PASS cae_lane_r14: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS cae_top_r14: 33 passed; not applicable: rebuilt
   FLAT slow setup_slack_ns 0.220 hold_slack_ns 0.293
   FLAT fast setup_slack_ns 2.036 hold_slack_ns 0.109
   BUDGET PASS fast
   WINDOW PASS fast
   check_release_targets: clean
   SPARES PASS lane
   SPARES PASS top
   SIGNOFF PASS cae_lane_r14_rehearsal: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS cae_top_r14_rehearsal: 33 passed; not applicable: rebuilt
   SIGNOFF PASS cae_top_r15: 33 passed; not applicable: rebuilt
   FLAT slow setup_slack_ns 0.219 hold_slack_ns 0.293
   FLAT fast setup_slack_ns 2.036 hold_slack_ns 0.109
   BUDGET PASS fast
   WINDOW PASS fast
   ECO_PATH slow func setup worst 6.463 ns through eco15_masked_clear (ring_in_frame -> spare_c13_dff_0/D)
   ECO_PATH slow shift setup worst 23.963 ns through eco15_masked_clear (ring_in_frame -> spare_c13_dff_0/D)
   ECO_PATH fast func hold worst 0.260 ns through eco15_masked_n (spare_c13_dff_0/Q -> spare_c13_dff_0/D)
   ECO_PATH fast shift hold worst 0.260 ns through eco15_masked_n (spare_c13_dff_0/Q -> spare_c13_dff_0/D)
   check_release_targets: clean
   SPARES used: 24 spare gates and registers wired into live nets, 24 named by the ECO's edits
   VERDICT PASS: no layer below Metal1 changed (11 metal and via layers and 0 other layers changed)
   handoff: release 1.5, 45 views in build/handoff, each listed in MANIFEST.txt
   SIGNOFF PASS cae_top_r15: 33 passed; not applicable: rebuilt   (--release)

The own checks of every release passed in the same command, each line shown
here once (scan shift through every chain, the four-state runs, TopMetal2
spacing and the targets of the outline, pins and IR split), and release
1.2's target script keeps its one open item, the west strip's routing use,
listed in signoff/pending as before. The ``record`` check held every figure of the eleven configurations to
runs/signoff.csv, so each figure equals that of the run that recorded it.
The ``--release`` run of release 1.5 passed every bar, the ``lock`` check
against the locked limits of the 140 MHz grade included. Release 1.4's lane,
which release 1.5 keeps, passed ``--release`` in run 024.

Not run, or run in part, as the reports say: the kit's extra DRC rules at
the top, which the configurations of releases 1.3 to 1.5 leave out in every
run; they passed on release 1.5's GDS in a run of their own (``make
r15-extra-rules``, run 025). Fill and density stay with chip finishing.
