Runs
====

One line for each run that decided something. Slack is in ns, at the slow
corner for setup and the fast corner for hold, with 5% OCV and the
specification's uncertainty. Figures before the clock tree use ideal clocks.

===== ========= ========= ===================== ========= ======== ============= ========== ========= ===========================
run   RTL       level     stage reached         WNS       TNS      hold          overflow   DRC       area, cells
===== ========= ========= ===================== ========= ======== ============= ========== ========= ===========================
001   48e728f   both      synthesis             n/a       n/a      n/a           n/a        n/a       lane 4,834, top 4,426 cells
002   33af60c   both      synthesis             n/a       n/a      n/a           n/a        n/a       lane 5,727, top 4,426 cells
003   33af60c   cae_lane  detailed placement    +0.914    0.000    -0.483 (a)    0          n/a       51.1% of the core
004   8a71998   cae_lane  GDS, sign-off         +0.997    0.000    +0.065        0          0         52.3%, 9,075 placed
005   8a71998   cae_top   GDS, sign-off         +0.604    0.000    +0.077        0          0         89.0% (b), 14,287 placed
006   3bd96a4   cae_lane  SIGNOFF PASS          +0.997    0.000    +0.065        0          0         52.3%, 9,075 placed
006   3bd96a4   cae_top   SIGNOFF PASS          +0.483    0.000    +0.104        0          0         89.2% (b), 15,588 placed
007   3bd96a4   both      make signoff, PASS    as 006    0.000    as 006        0          0         as 006, from a clean clone
008   3bd96a4   both      make signoff, FAIL    +0.140    0.000    +0.052        0          0         top figures; record only failed
009   3bd96a4   cae_lane  SIGNOFF PASS          +0.903    0.000    +0.063        0          0         52.9%, 9,067 placed
009   3bd96a4   cae_top   SIGNOFF PASS          +0.932    0.000    +0.063        0          0         88.6% (b), 13,089 placed
010   3bd96a4   both      release, PASS         as 009    0.000    as 009        0          0         as 009, 0e7405d from a clean clone
011   1.1       cae_top   ECO, SIGNOFF PASS     +0.896    0.000    +0.059        0          0         88.7% (b), 74 cells added, none moved
012   1.1       both      release, PASS         as 011    0.000    as 011        0          0         as 009 and 011, 0d6a955 from a clean clone
013   1.1       cae_top   trials, global route  n/a       n/a      n/a           0          n/a       release 1.2's trials; 267 to 2,185 hold cells
014   1.1       cae_top   SIGNOFF PASS          +0.925    0.000    +0.090        0          0         88.1% (b), 11,734 placed, release 1.2
015   1.2       both      release, PASS         as 014    0.000    as 014        0          0         as 009 and 014, e157957 from a clean clone
016   1.1       both      timing at 7.14 ns     -0.420    n/a      +0.107 (c)    n/a        n/a       release 1.2's layouts as they stand
017   1.1       both      trials, routed        +0.351    0.000    +0.070 (c)    0 (e)      n/a       release 1.3's passes, (c) ranges
                                                                                                      to +0.529 and +0.119
018   1.1       cae_lane  SIGNOFF PASS (1.3)    +0.213    0.000    +0.105        0          0         53.3%, 9,717 placed
018   1.1       cae_top   SIGNOFF PASS (1.3)    +0.706    0.000    +0.094        0          0         88.3% (b), 12,128 placed
019   1.3       both      release, PASS         as 018    0.000    as 018        0          0         as 009 to 018, 23d63b3 from a clean clone
020   1.1       cae_lane  hold cells of 018     n/a       n/a      n/a           n/a        n/a       551 hold cells by group and cause
021   1.1       cae_lane  SIGNOFF PASS (1.4)    +0.383    0.000    +0.011        0          0         53.1%, 9,595 placed, 206 hold cells;
                                                                                                      8 trial builds; rehearsal PASS
022   1.1       cae_top   SIGNOFF PASS (1.4)    +0.311    0.000    +0.096        0          0         88.4% (b), 12,478 placed, 797 hold
                                                                                                      cells; 3 trial builds; rehearsal PASS
023   1.4       both      release, PASS         as 022    0.000    as 022        0          0         as 009 to 022, e381f94 from a clean clone
024   1.4       both      release, PASS         as 022    0.000    as 022        0          0         as 009 to 022, e0601e8 in one run
025   1.5       cae_top   ECO, SIGNOFF PASS     +0.311    0.000    +0.096        0          0         88.4% (b), 24 spares used, no cell
                                                                                                      added, moved or resized
026   1.5       both      release, PASS         as 025    0.000    as 025        0          0         as 009 to 025, 48bd0a1 from a clean clone
027   1K        both      trials, routed        +1.626    0.000    +0.092        0          0         lane 5,745 and top 4,600 cells
                                                                                                      synthesized; 2 lane and 5 top builds
028   1K        cae_lane  SIGNOFF PASS (1K)     +1.078    0.000    +0.003        0          0         53.2%, 9,669 placed, 435 hold cells
028   1K        cae_top   SIGNOFF FAIL (1K)     +1.626    0.000    +0.092        0          0         mean arrival 2.036 ns over the goal;
                                                                                                      481 hold cells; pins out of order
029   1K        cae_lane  SIGNOFF PASS (1K)     +0.986    0.000    +0.001        0          0         52.9%, 182 hold cells
029   1K        cae_top   SIGNOFF FAIL (1K)     +1.895    0.000    +0.101        0          0         port registers 0.653 ns from the
                                                                                                      mean; 665 hold cells; pins in order
030   1.6       cae_lane  ECO, SIGNOFF PASS     +0.383    0.000    +0.011        0          0         2 spares used, no cell added, moved
                                                                                                      or removed; 9 nets routed again
030   1.6       cae_top   ECO, SIGNOFF PASS     +0.290    0.000    +0.097        0          0         382 cells added, 14 taken out, none
                                                                                                      moved; 8 builds
031   1K        cae_lane  SIGNOFF PASS (1K)     +1.058    0.000    +0.017        0          0         release 1.6's function, laid out
                                                                                                      again; 153 hold cells
031   1K        cae_top   SIGNOFF FAIL (1K)     +1.575    0.000    +0.105        0          0         mean arrival 2.093 ns over the goal;
                                                                                                      621 hold cells; skew and budgets met
===== ========= ========= ===================== ========= ======== ============= ========== ========= ===========================

(a) Before the clock tree and hold repair. The misses are into the SRAMs'
``A_DIN`` pins, which hold repair after the tree takes care of.
(b) With the lanes counted as macros.
(c) Flat timing over both levels at 7.14 ns. (e) Trial 4a of run 017 stopped
in global routing with congestion; every other build routed.
Run 011 is release 1.0's routed top with the ECO of release 1.1 (RTL 3bd96a4
and eco/rtl.patch); the lane is release 1.0's. Runs 013 and 014 lay the same
RTL out again as release 1.2, on release 1.0's floorplan, pins and lane. Runs
016 to 018 are release 1.3, the 140 MHz grade of the same RTL, with a lane
of its own, and runs 020 to 024 release 1.4, both levels of release 1.3 laid
out again with spare cells. Runs 025 and 026 are release 1.5, a metal-only
ECO on release 1.4's routed top (RTL 3bd96a4 with eco/rtl.patch and
eco/r15_rtl.patch); the lane is release 1.4's. Runs 027 to 029 are the 1K
derivative (RTL 1K: release 1.5's with eco/1k_rtl.patch, commit d821ca1),
with 1024x32 run-code banks at 118 MHz; it is not signed off. Run 030 is
release 1.6, an ECO on release 1.4's routed lane (metal edits alone) and on
release 1.5's routed top (RTL 3bd96a4 with eco/rtl.patch, eco/r15_rtl.patch
and eco/r16_rtl.patch). Run 031 is the 1K derivative on release 1.6's RTL,
both levels laid out again.

Records: `001 and 002, first synthesis and sizing <001-sizing.rst>`_,
`003, trial placement of the lane <003-lane-placement.rst>`_,
`004, the lane to GDS <004-lane-final.rst>`_,
`005, the top to GDS <005-top-final.rst>`_,
`006, sign-off of both levels <006-signoff-pass.rst>`_,
`007, make signoff from a clean checkout <007-make-signoff.rst>`_,
`008 and 009, the clock trunk and sign-off <008-clock-trunk.rst>`_,
`010, release 1.0 <010-release.rst>`_,
`011, the ECO of release 1.1 <011-eco.rst>`_,
`012, release 1.1 <012-release.rst>`_,
`013, release 1.1's hold cells and power by group, and release 1.2's trials <013-r12-trials.rst>`_,
`014, release 1.2's top signed off <014-r12-signoff.rst>`_,
`015, release 1.2 <015-release.rst>`_,
`016, release 1.2 timed at 7.14 ns <016-r12-at-140mhz.rst>`_,
`017, trial builds of the 140 MHz grade <017-r13-trials.rst>`_,
`018, release 1.3 signed off at 140 MHz <018-r13-signoff.rst>`_,
`019, release 1.3 <019-release.rst>`_,
`020, hold cells of release 1.3's lane <020-r13-lane-hold-cells.rst>`_,
`021, release 1.4's lane <021-r14-lane.rst>`_,
`022, release 1.4's top <022-r14-top.rst>`_,
`023, release 1.4 <023-release.rst>`_,
`024, release 1.4 in one run <024-release.rst>`_,
`025, release 1.5's ECO from spare cells <025-r15-eco.rst>`_,
`026, release 1.5 <026-release.rst>`_,
`027, the 1K derivative's trial synthesis and first layouts <027-1k-trials.rst>`_,
`028, the 1K derivative's first full pass <028-1k-first-pass.rst>`_,
`029, the 1K derivative's second pass <029-1k-second-pass.rst>`_,
`030, release 1.6's ECOs <030-r16-eco.rst>`_,
`031, the 1K derivative with release 1.6's function <031-1k-r16.rst>`_.
