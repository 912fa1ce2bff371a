024: release 1.4 from a clean checkout, in one run
==================================================

Commit e0601e8 was cloned afresh beside the project's other folders, with an
empty build folder, and run on 8 threads by one script, each command after
the last, with no step run by hand. Its build files are those of release 1.4
(commit e381f94): the commits between them change only the README, the plan,
the integration notes and the run records.

=============================================================== ======= ========
command                                                         exit    time
=============================================================== ======= ========
``make signoff`` (releases 1.0 to 1.4 and both rehearsals)      0       10,728 s
``make handoff``                                                0       252 s
``signoff run signoff/cae_lane_r14.toml --release``             0       883 s
``signoff run signoff/cae_top_r14.toml --release``              0       806 s
=============================================================== ======= ========

``make signoff`` rebuilt release 1.0 from synthesis to GDS, the ECO of
release 1.1 on its top, release 1.2's top, both levels of releases 1.3 and
1.4 and release 1.4's two rehearsals. All ten layouts came out equal to
those of runs 009, 011, 014, 018, 021 and 022 (the same DEF, byte for byte,
compared with the project's working build), so the pictures of runs 021
and 022 show them; the top:

.. image:: 022-top-spares.png

Excerpts of the log
(make_signoff.log of the run; report lines in the order they came)::

   SIGNOFF PASS cae_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS cae_top: 32 passed; not applicable: frozen, rebuilt
   FLAT slow setup_slack_ns 0.851 hold_slack_ns 0.238      (release 1.0)
   FLAT fast setup_slack_ns 3.242 hold_slack_ns 0.090      (release 1.0)
   SIGNOFF PASS cae_top_eco: 33 passed; not applicable: rebuilt
   SIGNOFF PASS cae_top_r12: 33 passed; not applicable: rebuilt
   SIGNOFF PASS cae_lane_140mhz: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS cae_top_140mhz: 33 passed; not applicable: rebuilt
   FLAT slow setup_slack_ns 0.351 hold_slack_ns 0.301      (release 1.3)
   FLAT fast setup_slack_ns 2.040 hold_slack_ns 0.119      (release 1.3)
   SIGNOFF PASS cae_lane_r14: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS cae_top_r14: 33 passed; not applicable: rebuilt
   FLAT slow setup_slack_ns 0.220 hold_slack_ns 0.293      (release 1.4)
   FLAT fast setup_slack_ns 2.036 hold_slack_ns 0.109      (release 1.4)
   BUDGET PASS slow, WINDOW PASS slow, BUDGET PASS fast, WINDOW PASS fast
   PASS hold cells: 797, under 1000
   PASS lane hold cells: 206, under 300
   check_release_targets: clean
   SPARES share: 240 spare gates and registers of 9595 placed standard cells, 2.50% (3.50% with the 96 ties), minimum 2.0%
   SPARES distance: 2596 registers, 0 farther than 300 um from a complete cluster; worst out_threshold\[166\]$_DFF_P_ at 253.4 um from c05 at (1628.3, 243.5)
   SPARES PASS lane
   SPARES share: 370 spare gates and registers of 12478 placed standard cells, 2.97% (4.15% with the 148 ties), minimum 2.0%
   SPARES distance: 3176 registers, 0 farther than 300 um from a complete cluster; worst u_east1.out_data\[89\]$_DFF_P_ at 240.5 um from c07 at (1885.6, 1460.7)
   SPARES PASS top
   scan_shift: every chain passed (lane, top)
   four_state: every control output known (RTL, synthesized, final)
   check_tm2_spacing: 0 violations
   check_targets lane: clean, top: clean, ir: clean
   SIGNOFF PASS cae_lane_r14_rehearsal: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS cae_top_r14_rehearsal: 33 passed; not applicable: rebuilt
   handoff: release 1.4, 44 views in build/handoff, each listed in MANIFEST.txt
   SIGNOFF PASS cae_lane_r14: 30 passed; not applicable: frozen, rebuilt, levels, faults   (--release)
   SIGNOFF PASS cae_top_r14: 33 passed; not applicable: rebuilt   (--release)

Releases 1.1 and 1.2 passed their flat timing and own checks in the same
command, as in run 023 (release 1.1: setup +0.822 ns, hold +0.091 ns;
release 1.2: +0.910 ns, +0.107 ns, 471 hold cells, and its target script's
one open item, the west strip's use, listed in signoff/pending as before). The ``record`` check held every figure of the
ten configurations to runs/signoff.csv, so each figure equals that of the
run that recorded it. Both ``--release`` runs passed every bar, the ``lock``
check against the locked limits of both grades included.

This run closes what run 023 left open: ``make signoff`` went through from a
clean checkout as one command, exit 0. Before it started, no ``signoff run``
process of an earlier attempt was left on the machine, and the clone and its
build folder were made new.

Not run, or run in part, as the reports say: the kit's extra DRC rules at
the top, which release 1.3's and 1.4's configurations leave out in every
run; they passed on the same GDS in a run of their own (``make
r14-extra-rules``, run 022). Density was not checked at any level, since
fill is left to chip finishing. The hand-offs of releases 1.0 to 1.3 were
not gathered in this run.
