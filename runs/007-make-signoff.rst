007: make signoff from a clean checkout
=======================================

``make signoff`` was run in a fresh clone of commit 639b464 with an empty
build folder. It rebuilt both levels from synthesis to GDS, ran the sign-off
command at the lane and then at the top, flat timing, and every check of our
own, and exited 0. The figures equal those of run 006 (the layout flow repeats
exactly at its fixed thread count), and the ``record`` check held them to
runs/signoff.csv.

::

   SIGNOFF PASS cae_lane: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
   SIGNOFF PASS cae_top: 31 passed; not applicable: frozen, rebuilt, faults
   FLAT slow setup_slack_ns 0.779 hold_slack_ns 0.225
   FLAT fast setup_slack_ns 3.001 hold_slack_ns 0.069
   scan_shift: 12 chains traced
   scan_shift: every chain passed
   four_state: every control output known

Unlike run 006, this run used the testbench as committed (with the reworked
``late_fill`` run). What run 006 lists as open still stands: the thin flat
hold margin at the fast corner, the surviving mutants, and the stricter
antenna deck and the density rules, which were not run.
