012: release 1.1 from a clean checkout
======================================

Release 1.1 is commit 0d6a955. It was cloned afresh beside the project's
other folders, with an empty build folder, and five commands were run in
order, on 8 threads:

=========================================================== ======= ===========
command                                                     exit    time
=========================================================== ======= ===========
``make signoff``                                            0       3,057 s
``make handoff``                                            0       135 s
``make handoff HANDOFF_RELEASE=1.0``                        0       128 s
``signoff run signoff/cae_lane.toml --release``             0       710 s
``signoff run signoff/cae_top_eco.toml --release``          0       611 s
=========================================================== ======= ===========

``make signoff`` rebuilt release 1.0 from synthesis to GDS, then the ECO of
release 1.1 on its top, and ran the sign-off command at the lane, at release
1.0's top and at release 1.1's, flat timing and every check of our own for
both releases. Both layouts came out equal to those of runs 009 and 011 (the
same DEF, byte for byte), and the ``record`` check held every figure of the
three configurations to runs/signoff.csv. Both hand-offs gathered 41 views
with their manifests, release 1.1's from the ECO'd top. The release runs
passed every bar, the ``lock`` check against the locked limits included.

::

   SIGNOFF PASS cae_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS cae_top: 32 passed; not applicable: frozen, rebuilt
   SIGNOFF PASS cae_top_eco: 33 passed; not applicable: rebuilt
   FLAT slow setup_slack_ns 0.851 hold_slack_ns 0.238      (release 1.0)
   FLAT fast setup_slack_ns 3.242 hold_slack_ns 0.090      (release 1.0)
   FLAT slow setup_slack_ns 0.822 hold_slack_ns 0.238      (release 1.1)
   FLAT fast setup_slack_ns 3.244 hold_slack_ns 0.091      (release 1.1)
   scan_shift: every chain passed, four_state: every control output known,
   check_tm2_spacing: 0 violations, check_targets ir: clean (both releases)
   handoff: release 1.1, 41 views in build/handoff, each listed in MANIFEST.txt
   handoff: release 1.0, 41 views in build/handoff-1.0, each listed in MANIFEST.txt
   SIGNOFF PASS cae_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults   (--release)
   SIGNOFF PASS cae_top_eco: 33 passed; not applicable: rebuilt                        (--release)

Not run, or run in part, as the reports say: the kit's extra DRC rules at
the top ("the kit's extra rules were not run: this is a release of over
10,000 cells"), which run 011 ran on the same layout in a run of their own
(``make eco-extra-rules``, no violation), and density at both levels
("density was not checked"), since fill is left to chip finishing.

Two earlier tries failed and were fixed before this one. On b0f8649 the
sign-off of the ECO's configuration found no testbench: make signoff had
made the patched copy of the RTL, which the layout needs, but not that of
the testbench (fixed in 3a3949d). On 3a3949d release 1.0's top failed its
new ``faults`` check, because the cut-beat fault input did not say in its
first lines that it is a deliberate test bug (fixed in 0d6a955). Every
other check of those tries passed, and their layouts equalled this run's.
The second try went on to both hand-offs and both release runs, which
passed (SIGNOFF PASS at cae_lane and cae_top_eco). That try and this one
shared the machine for about 40 minutes, so the times above are longer
than on an idle machine.
