Contagem-CAE design review
==========================

The plan was reviewed against the specification's targets before any design work, by
working concrete cases through it, and a second time once swaths, fills and
swaps were specified. Each row below gives a failing case that was shown, its
severity, the fix now in the design and the test or run that covers it. The
testbench runs are named by their ``+test=`` argument. Row S5 was found
later, by the testbench, and was reviewed the same way.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - case
     - failing case
     - severity
     - fix in the design
     - covered by
   * - R1
     - A slow fetch fills lanes 0 to 2 before the swath-end beat and lane 3 one
       cycle after it. Lanes 0 to 2 swap and lane 3 swaps a swath late, so tap 3
       expands the wrong map and nothing flags it.
     - serious
     - One swap decision for all four lanes, taken only when every shadow is
       full for the next swath, and sent through hops of equal depth. A lane
       marks its shadow full from ``wr_last`` on the write spine itself.
     - ``+test=late_fill``, a fetch stall that makes one lane's fill late at a
       swath boundary: no lane swaps, all four flag the swath as missed, and
       the late fill is never used.
   * - R2
     - After reset a commit and swath 1 never start a fill, because fills
       started only after a swap and a swap needed a full shadow. Every beat
       underruns.
     - serious
     - Reset leaves the lanes idle between swaths. A commit starts the fill, an
       idle set of lanes swaps once every shadow is full, and ``READY`` tells
       the front end that the first swath may start.
     - Every run starts from reset through a commit and ``READY``.
       ``+test=early_swath`` starts a swath before ``READY`` and checks that it
       is flagged as missed, in ``+test=registers``.
   * - R3
     - A 256-beat burst is outstanding when ``rst_n`` falls after beat 90. After
       release the port takes beats 91 to 255 as the answer to its new request
       and a wrong map is swapped in.
     - serious
     - The frame-memory controller's fetch channel shares ``rst_n``, which the
       integration notes state, and ``fetch_req_valid`` comes from a register.
     - ``+test=core_reset``, ``rst_n`` asserted at beat 90 of a 256-beat
       burst with the memory model keeping the contract, then a map that uses
       all 512 run-code words and all 256 regions, checked through the
       outputs.
   * - R4
     - ``ring_rst_n`` falls just before the core copies a committed
       configuration. The copy registers see the reset within their setup
       window, and the core runs on a configuration that is neither the
       committed one nor the default.
     - serious
     - Hold and snapshot registers have no reset and load only while their
       handshake is idle. Only the request and acknowledge flops are reset. A
       core reset sets the sticky ``CORE_RESET`` flag.
     - ``+test=reset_commit`` and ``+test=reset_snapshot``, each reset in
       each cycle of a commit and of a snapshot, and ``+test=reset_min``, both
       resets at 200 ns from a random start state.
   * - R5
     - The pixel input has no ready, so the one stall cycle once accepted at
       depth 16 is an underrun and wrong labels. An idle beat demanded of the
       front end would miss the 32 pixels per cycle target.
     - serious
     - The model checks every depth from 16 to 48 against the worst legal code
       stream, and a depth that stalls is taken out of the sizing range.
     - The reference model's depth check (no underrun at any depth from 16
       to 48, run 002), and ``+test=workload`` at depth 48 with die-end jumps
       after worst-case lines, measuring 32 pixels per cycle.
   * - R6
     - A 32-pixel line of two 16-pixel runs repeated 1,000 times costs five code
       cycles per replay against four beats, so the FIFO drains within about 80
       lines at any depth.
     - minor
     - During a replay the decoder jumps back at the end-of-line code, so the
       repeat is read once. A tap line is at least 64 pixels.
     - ``+test=workload`` and the model's case ``short_lines`` in
       ``+test=cases``: minimum lines of four minimum runs, repeated, with
       die-end jumps, at depth 48.
   * - R7
     - A commit frame followed at once by a configuration write: the write came
       while writes were blocked and was dropped without trace.
     - minor
     - Writes go to staging registers, a commit copies them into hold
       registers in one ring cycle, and a commit while one is pending sets the
       sticky ``OVERRUN`` flag.
     - ``+test=registers``, commit and write frames back to back, and two
       commits in a row.
   * - R8
     - DOUT[i] of the two banks of a pair lie 437 um apart, so a bank-select mux
       in front of one register has a leg of at least 218 um and can't be
       within 50 um of both.
     - minor
     - Each bank's DOUT is registered at its own pins and the bank select comes
       after these registers. The pocket above the threshold banks stays free
       for them.
     - Placed timing of every SRAM read path at the slow corner (run 003,
       worst +0.914 ns), and the sign-off timing of the routed lane (run 004).
   * - S1
     - A commit taken while a fill runs, or waits for its swap, overwrites the
       shadow maps and no flag shows it.
     - serious
     - The core takes a commit only while the shadow banks are free (swapped
       in, or passed and drained). Until then the commit stays pending, and a
       further commit sets ``OVERRUN``.
     - ``+test=commit_fill``, commits during a fill, while a fill waits and
       after it was passed, and a fill tagged for a later swath.
   * - S2
     - A swap decided just before a swath starts reaches some lanes too late,
       and the lanes no longer agree on which bank is active.
     - serious
     - The sequencer swaps only within 32 cycles after the swath-end beat on
       the west pins, or at any time before the first swath after a core
       reset. The hops and the prime then fit in the 64 idle cycles, and a
       later fill is passed.
     - ``+test=late_fill``, fills whose last beat comes 0, 8, 24 and 40
       cycles after a mapped swath's end: swapped at 0 and 8, either at 24,
       never at 40; and the model's case ``missed`` in ``+test=cases``.
   * - S3
     - After a core reset in mid-swath, the swath tags and the sequencer's count
       disagree, so fills wait for ever or are passed.
     - serious
     - The first commit taken after a core reset sets the next swath number
       from its tag. The front end waits for ``READY`` after every core reset.
     - ``+test=core_reset``, a core reset in mid-swath followed by a commit
       with a new tag, ``READY`` and the next swath checked.
   * - S4
     - A die that ends in repeated lines can't be coded directly, since only
       the end-of-line code carried the die-end bit.
     - minor
     - The repeat code carries the die-end bit as well (bit 29), and after the
       last replay the decoder goes to address 0.
     - ``+test=workload`` (dies ended by a repeat with and without replays)
       and the model's case ``die_end`` in ``+test=cases``.
   * - S5
     - A swath started before ``READY`` is missed, and a fill for the next swath
       that completed more than 32 cycles after its end was never swapped, so a
       front end that waited for ``READY`` waited for ever.
     - serious
     - A missed swath puts the sequencer back to waiting, as after a core
       reset: the next fill swaps as soon as no swath is running, and the front
       end waits for ``READY`` before the next swath after a missed one.
     - ``+test=registers``, a swath started before ``READY``, then a fill that
       completes over 1,000 cycles after its end, swapped and mapped, and
       ``+test=late_fill``, a fill 150 cycles after a missed swath's end.
       Both checks fail on the sequencer as it was before the fix.

Release 1.2 clock structure
---------------------------

Release 1.2 clocks the top's registers on purpose against the lanes (the plan's
"Release 1.2 clock structure"). That structure was reviewed the same way, by
working cases through flat and top-level timing of a trial build at both
corners and in both modes. The trial builds of run 013 came before the
review, and its rows were fixed in the build of run 014.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - case
     - failing case
     - severity
     - fix in the design
     - covered by
   * - C1
     - The post-route repair times the top's ports against flat timing's mean,
       which it estimates. On a routed database it read the arrivals from the
       placement's estimate and put the shift at 0.000 ns, while flat timing
       measured the mean 0.043 ns after the top's own at the fast corner. The
       lanes' insertion was taken as the middle of their view's range, 0.023 ns
       short of where flat timing puts their registers.
     - medium
     - The shift is read on the global routes, and the lanes are taken at their
       view's latest insertion, which flat timing's mean comes nearest. Run 014
       reads 0.020 ns.
     - ``make release-targets``: flat hold at the fast corner of at least
       0.10 ns (+0.107 ns in run 014). The estimate is not compared with flat
       timing's measured mean by any check.
   * - C2
     - At the slow corner flat timing's mean lies 0.126 ns after the top's own.
       East taps 0 and 1 held their station controls 0.42 and 0.39 ns before
       the top's mean, which is 0.55 and 0.51 ns before flat timing's, beyond
       the 0.5 ns that the sign-off allows port registers at the top.
     - medium
     - The offsets step keeps each register within 0.35 ns before and
       0.40 ns after the top's mean, so that flat timing's later mean still
       leaves it inside 0.5 ns.
     - The sign-off's clocks check at the top, on the top's own mean (0.42 ns
       in run 014). No check judges the window against flat timing's mean, and
       it is still missed there: in run 014 flat timing's mean at the slow
       corner is 0.164 ns after the top's own, and west station 1's data
       registers sit 0.550 ns before it (0.39 ns before the top's). Listed as
       open.
   * - C3
     - The offsets step reads each end's worst slack over both loaded corners,
       but corrects port paths with the fast corner's mean for hold and the
       slow corner's for setup. A port whose worst hold is at the slow corner
       is then corrected by the wrong step, and its share of a tap's shift reads
       near 0 (one output read -0.016 where its raw slack moved by -1).
     - medium
     - None. The correction stays per figure, not per corner. The step's choices
       are made on these prices and can be off for such ports; the repairs that
       follow time every corner.
     - The sign-off's slack check at both corners and in both modes, and flat
       timing (run 014). Listed as open.
   * - C4
     - The ring node gained hold cells: 129 on staging-to-commit paths and 76
       on scan paths of ``ring_clk``, against 65 in release 1.1. The small leaf
       cells serve ``ring_clk``'s tree too, and the offsets step sets only
       ``clk``'s taps.
     - low
     - None. A build with release 1.0's leaf cells gave the ring 29 hold cells,
       but the block 75.42 mW, over the power target, so the small leaf cells
       stay.
     - ``make hold-groups`` in the run records (run 014).
   * - C5
     - The offsets step ran two passes, and the second still changed taps, so
       its result was no fixed point and depended on the order of the taps.
     - low
     - Passes repeat until one changes nothing, at most four, and the log
       counts the taps each pass changed.
     - The step's log (FLW-0973) in run 014: three passes, the last changing
       none. Two builds from the same inputs gave the same decisions.
   * - C6
     - The "top's registers" counted the lanes' four clock pins, which put the
       lanes' pins 0.5 to 1.3 ns from the mean into its average.
     - low
     - The lanes' pins are left out (2,547 registers of ``clk``).
     - The figures of run 014.
   * - C7
     - The step that moves taps up the trunk claimed a fanout of 8 at most
       without counting it; one more large clock gate in lane band 0 or 1 would
       have given the upper trunk buffer 9 loads.
     - low
     - The pins of every trunk buffer are counted after the moves, and the
       step stops with an error over 8.
     - The electrical check of the sign-off (fanout), and the step's own stop.

The 140 MHz grade
-----------------

Release 1.3 clocks the lane's memories ahead of its registers and moves the
lane's sequencer ports to its east edge (the plan's "The 140 MHz grade").
That structure was reviewed the same way before the builds that were signed
off, by timing the first trial builds of run 017 in flat and lane timing at
both corners, in both modes, with scan shift, the ring crossing, the resets
and the memories' offsets worked through. Rows D1 to D5 are its findings.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - case
     - failing case
     - severity
     - fix in the design
     - covered by
   * - D1
     - In shift mode at the slow corner, ``ring_rst_n`` reached
       ``u_ring.ring_out_frame`` through about 38 buffers in series, 8.84 ns
       against 6.91 ns allowed (one core period less the recovery time). The
       tree that the placement step had built on the ring reset was resized
       and chained again by the later repairs. The core reset's tree had the
       same form and passed only because its far register is clocked late.
       Flat timing of our own reads the functional constraints alone and did
       not see it.
     - high
     - Each reset tree is kept as built (``RESET_TREE_KEEP``), so the repairs
       leave it alone.
     - The sign-off's slack check in shift mode at the slow corner (run 018).
   * - D2
     - With the write port on the lane's east edge, the write spine turned
       the top's north-east corner beside lane 0: global routing stopped at
       661% of capacity there, with 799 nets to cross a band that has 520
       tracks.
     - high
     - The write port stays on the west edge, and only the sequencer's ports
       move east. The plan and the integration notes give the pin sides.
     - Run 017, the trial that failed global routing, and ``make
       r13-release-targets`` for the strips' use on the routed top.
   * - D3
     - The plan's arithmetic of the run banks' read did not add up: the read
       is 6.45 to 6.52 ns at 29 fF in the slow Liberty, the listed path leaves
       out 0.11 ns of reconvergence credit that a branch of its own loses,
       the run banks' offset exceeds the address path's own 1.02 ns spare, and
       the tree step reported 0.19 ns of skew against its bound of 0.15 ns.
     - low
     - The plan corrects the figures and says that the offset closes only
       because the hold padding before the memories (0.93 ns on the address)
       is left out.
     - ``make r13-sram-clock`` on the routed lane (run 018).
   * - D4
     - The threshold banks' chain was laid down first and across at the
       threshold banks' height, so its first repeaters fell inside the run
       banks and only the legalizer moved them out.
     - low
     - The chain runs across above the run banks and drops into the threshold
       banks' pocket at its end.
     - The branch's placement in the routed lane (run 018).
   * - D5
     - The lane's timing view now gives its shortest clock path as the memory
       branch (0.34 ns slow, 0.15 ns fast), so the mean of its shortest and
       longest clock paths no longer tells where its registers sit (1.49 ns
       slow, 0.60 ns fast).
     - low
     - The top reads the lane's insertion as the view's longest clock path
       (lane_arrival.tcl), as it did. The integration notes say how to read
       the view.
     - Flat timing of release 1.3 at both corners (run 018).

Release 1.4 puts spare clusters into both levels and changes the lane's clock
at its output registers (the plan's "Release 1.4: spare cells and the lane's
hold cells"). Before they were built into the layouts that were signed off,
the spare registers' clock pins and the output registers' clock were reviewed
the same way, with release 1.3's routed lane and top timed one corner at a
time in OpenSTA and the kit's Liberty tables. Run 021 records the builds.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - case
     - failing case
     - severity
     - fix in the design
     - covered by
   * - E1
     - A delay cell of 0.105 ns (fast) in front of the output registers'
       leaves moves their hold cells onto the paths into them: the 357 D pins
       had 0.146 to 0.252 ns of hold, and 355 of them fall under the repair's
       margin, so about 463 cells replace 396. Per bit, the hold of the path
       into the register and of the path to the pin add up to 0.163 ns or
       more, which no clock position alone splits into two full margins.
     - serious
     - No delay cell. The output registers' own leaf cells become
       ``sg13g2_buf_2`` (about 0.05 ns later at the fast corner), and the
       flow repairs the port paths to their budgets, which hold the flat
       margin already, with 0.02 ns over them, where it used to add its full
       margin of 0.12 ns on top (``LANE_PORT_HOLD_CREDIT``).
     - ``make hold-causes`` on the trial builds and the signed-off lane
       (run 021): a first build with a delay cell gave 840 hold cells, 424 of
       them on the paths into the output registers.
   * - E2
     - The step that finds the output registers drops every register whose
       output reaches anything but a buffer. Every output register also
       drives the next register's scan input, so the step finds none and the
       build goes on with only an information line.
     - serious
     - The scan input of the next register is not counted, and the step
       stops with an error when it finds no output register.
     - The step's log line in every lane build (357 output registers on 47
       leaves, run 021).
   * - E3
     - A later output register becomes the lane view's longest clock path,
       which the top reads as the lanes' insertion, so the top's offsets step
       would place flat timing's mean about 0.04 ns (fast) and 0.11 ns (slow)
       later than it is, with a delay cell of 0.105 ns.
     - minor
     - The delay is halved by E1's fix. The top's mean arrival and the port
       registers' window are measured on flat timing, not on the estimate.
     - The sign-off's goal on the top's mean arrival and ``make
       r14-budget-checks`` (window at both corners), run 022.
   * - E4
     - The plan placed the spare clusters before global placement. The scan
       stitcher takes every register with scan pins, so a spare register
       would join a chain with its scan enable tied low and cut it in shift
       mode.
     - minor
     - The clusters are placed right after the chains are stitched, and the
       plan says so.
     - The scan shift simulation through every chain of both levels (``make
       r14-own-checks``, run 022).
   * - E5
     - The lowest row of lane clusters (y = 172 um) lay on the run banks,
       which reach y = 202.68 um, so the placement script would stop.
     - minor
     - The rows are at y = 245 to 485 um, above the run banks.
     - The placement step and ``make r14-spares`` (distance rule).
   * - E6
     - The plan put the ``ring_clk`` spare registers in the top's south band,
       but the ring node's registers lie in the north band, so an ECO with
       such a register needs two wires of over 2 mm.
     - serious
     - The two ``ring_clk`` clusters are the north band's two western ones,
       over the ring node.
     - The spare list that ``make r14-spares`` writes, with each register's
       clock in the plan.
   * - E7
     - All 352 gated output registers sit behind one clock gate, so one
       delay cell there would serve 44 leaves.
     - minor
     - Not taken: no delay cell is used (E1).
     - Run 021.
   * - E8
     - The run banks' new offset was quoted against a mean that the output
       registers' delay also moves.
     - minor
     - The run banks' extra buffer was dropped, since the trial showed that
       a later memory clock moves slack from the reads to the address paths
       (plan, "Run banks' offset").
     - ``make r14-sram-clock`` on the routed lane (run 021).

Release 1.5 adds MASKED to the ring node by a metal-only ECO on release 1.4's
top (the plan's "Release 1.5: MASKED from spare cells"). The plan was
reviewed against the interface specification and the first build of the
ECO, whose wires and timing the plan quotes: the ring node and the routed
netlists were simulated through the specification's cases (the mask-write
and unmask edges, a set and a clear in one cycle, a level still at 1 after a
clear, each reset alone and in mid-frame), every address was read on both
routed netlists side by side, and the build was extracted and timed again
at both corners. Those cases held. Two faults were found, and run 025
records the build that was signed off.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - case
     - failing case
     - severity
     - fix in the design
     - covered by
   * - F1
     - The plan left the register that holds MASKED off every chain so that
       the test patterns would not change, but they change anyway: a read of
       REV captures 0 into ``ring_out_data[2]`` on release 1.4 and 1 on 1.5,
       and a read of FLAGS with MASKED set 0x00 against 0x08. A functional
       register that shift can neither load nor unload goes against full
       scan, and a pattern generator sees ``ring_out_data[3]`` as unknown in
       a capture of a FLAGS read unless the ring reset has cleared MASKED.
       The plan's list of lost faults was also too long: the REV MUX2, the
       XOR2 and the AOI21 of the FLAGS term lie between chain 11's registers
       and stay reachable by scan.
     - minor
     - Not taken in release 1.5, whose sign-off and release run had been
       made on the build with the register off the chains. The plan now
       gives the right reason and list: the register and the 20 gates of
       the set, clear and hold terms are reached by functional patterns
       alone. The fix for the next metal change is recorded in the plan: SCE
       on ``clknet_leaf_333_scan_en`` (4 loads, 22 um away), SCD on
       ``u_ring.lane_error[4]`` and ``u_ring.ring_out_data[6]/SCD`` moved to
       ``u_ring.masked``, which makes chain 11 one register longer. The
       exception to full scan is listed as open.
     - The scan shift through every chain of release 1.5 (chains as in
       release 1.4, ``make r15-own-checks``, run 025).
   * - F2
     - The four-state bench sends no ring frame, so it cannot see the new
       register or the FLAGS and REV read paths. A copy of the routed
       netlist with the register's reset put back on its tie cell still gave
       "every control output known" over 890 samples, while a FLAGS read
       after reset on the same copy returned ``0X``.
     - low
     - No change to the four-state bench, which is locked with release
       1.0's testbench. A register whose reset is lost fails the sign-off's
       ``equiv`` and ``rtl`` checks (their resets item), and the testbench
       reads FLAGS exactly after each reset, also on the routed netlist from
       random and all-ones starts (``gatesim``).
     - The sign-off of release 1.5 (``equiv``, ``rtl`` and ``gatesim``, run
       025). The four-state check's gap is listed in the README.

The 1K derivative (the plan's "1K derivative") was reviewed against the
requirements, the interface specification's "1K derivative" paragraphs, the
kit's Liberty and LEF of the three memories and release 1.5's RTL, before the
derivative's RTL was written. These cases held: the 1024x32 reads in 7.34 ns
at the slow corner (0.88 ns slower than the 512x32 at every slew and load,
with equal input tables), so the run banks' reads keep 0.78 to 0.96 ns and
their address paths 2.35 to 2.54 ns on release 1.4's branch, and no 140 MHz
grade exists; 10-bit address registers wrap from 1,023 to 0, and a line or a
repeat across the wrap costs one bubble as at any die end; the bank's size
enters neither the depth check nor the read credit, so depth 48 keeps its
lowest fill of 14 and its 5-cycle prime; a wrong ``fetch_rsp_last`` in any of
the twelve requests sets the fetch error and the fill still completes, a core
reset clears both sides, a passed fill frees the banks only after job 11
drains, and ``wr_last`` rides on jobs 4 to 11 alone; the fill takes
5,144 + 12 L\ :sub:`m` cycles; the spine (about 2,355 um) and the ring (about
2,894 um) keep their margins, the latency stays six cycles, and the pins fit
their edges. Six faults were found.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - case
     - failing case
     - severity
     - fix in the design
     - covered by
   * - G1
     - Every top since release 1.2 keeps its mean clock arrival at the slow
       corner within 2.0 ns, and release 1.4's reads 1.926 ns. The plan's own
       estimate of the taller trunk (about 0.1 ns more) puts the derivative
       at about 2.03 ns, and the plan did not say whether the goal carries.
     - minor
     - The goal carries: signoff/cae_top_1k.toml holds the top's mean
       arrival to 2.0 ns, and the offsets step keeps release 1.3's price on
       every 10 ps over its aim (plan, "Top floorplan and paths").
     - The top's sign-off goal ``clock_arrival_clk_func_slow_1p08V_125C_ns``.
   * - G2
     - At release 1.0's width the derived lane is 1,787.04 x 676.62 um,
       2.64:1, against "about 3:1", and the plan's reasons against a wider
       lane were wrong: the cells beside the row's ends lie under the pins,
       and the stacked arrangement gives 1.5:1, not 2:1.
     - minor
     - The core is 48 um wider: the lane is 1,835.04 x 657.72 um, 2.79:1 at
       52.9%, inside the 2.7 to 3.3 of the project's outline check. The
       plan gives the cost of a full 3:1 (66 um more of top width).
     - ``make 1k-own-checks`` (outline, aspect and utilization of the
       routed lane).
   * - G3
     - REV reads ``0x20`` in the derivative, but the specification said the
       value changes only with a release that changes the "Register ring"
       section, which the derivative does not touch. A testbench written
       from the specification could not meet both.
     - low
     - The rule now covers what the host programs and reads: the register
       map, the map format and the fill. REV stays ``0x20``.
     - The derivative testbench's ``registers`` run, which reads REV.
   * - G4
     - The plan's power estimate read the 1024x32's clock energy with the
       memory disabled (0.53 against 0.54). A read costs 48.27 against 36.01
       (34% more) and a write 58.92 against 42.32.
     - low
     - The estimate is redone from the access energies: up to about
       75.7 mW for the block (plan, "Power and IR drop").
     - The sign-off's power figure on the sustained workload.
   * - G5
     - The specification let the port hold ``fetch_rsp_ready`` low in any
       cycle and gave only a lower bound on the fill, so neither the host
       nor a testbench could tell whether a commit 6,400 cycles before a
       swath's end with a latency of 100 cycles is in time (the plan says
       it is).
     - low
     - The specification's 1K derivative paragraph under "Fetch port"
       gives the port's rate (ready in every cycle but the one after a kept
       beat) and the bound 5,120 + 12 (2 + L\ :sub:`m`) cycles, and cites
       the plan's "Fill and swap".
     - The specification alone. The derivative's testbench takes every
       fill at a random rate and latency and does not measure a fill's
       cycles against the bound or the port's ready pattern (listed as
       open).
   * - G6
     - The plan's offset table used the mean of the two run banks (the worse
       keeps 0.78 ns at 1.00 ns of offset, not more than 0.8), took the
       code register's setup as 0.1 ns (0.36 ns for its scan flop), the
       data outputs' hold as 2.2 ns (2.07) and the fast access times as 2.70
       and 2.37 ns (2.71 and 2.39).
     - low
     - The figures are corrected in the plan.
     - ``make 1k-lane-sram-clock`` on the routed lane: each memory's offset
       and the slack of every pin group at both corners.

Release 1.6 mends the swath-end marker between swaths and the short status
levels (the plan's "Release 1.6: swath ends and held status levels"). The
plan of its first build was reviewed against the interface specification,
the RTL patch and the top's ECO: the hold was simulated over every phase of
its count and of the ring clock at both grades, with each reset alone around
a level's set and clear, a stray swath-end marker was worked through every
position against swaps, fills and the 32-cycle window, and the build was timed
again at both corners in both modes. The hold's length, the ring period it
covers and the register count were recomputed. Five faults were found; the
build that was signed off (run 030) carries the fixes.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - case
     - failing case
     - severity
     - fix in the design
     - covered by
   * - H1
     - The hold read the top's return registers of the lane flags, which the
       core reset cleared. A lane flag that rose at edge E reached the return
       register at E + 1, and a core reset a quarter cycle later cleared it
       before the hold sampled it at E + 2, so the set never reached the ring,
       though the specification said it would.
     - minor
     - The return registers (``lane_error_port``) feed the hold alone, so they
       take the hold's reset, the ring reset through ``u_status_reset``, and
       keep a flag that a core reset cuts after the next clock edge.
     - The testbench's sets cut by a core reset at every offset and seven
       ring phases (``reset_min``), and the mutant that gives the hold and the
       return registers the core reset (caught). No test tells a core reset
       on the return registers alone from the ring reset (listed open).
   * - H2
     - The first hold let a copy fall only at the second tick after its
       level fell, up to 16 cycles late. A host that wrote 1 to FETCH_ERROR in
       the frame after FILL_BUSY rose found it set again, though the fill
       start had cleared a level that had been up for a long time: 18 of 80
       cases of ring and count phase at 8.47 ns.
     - minor
     - The hold keeps two marks a level and lets a copy fall with its level
       once two ticks have passed since it rose, so a level that was up 17
       cycles or more is followed one cycle late, and a clear sticks as it did
       without the hold. The specification gives when a clear sticks.
     - The testbench's clear after a long level, 2 core and 3 ring cycles
       after a core reset, at four count phases (``reset_min``), and the
       mutant that lets a copy fall only at a tick (caught).
   * - H3
     - ``make r16-eco-paths`` failed on a build that met timing: nets that
       case analysis holds constant (the ``test_mode`` tap, a tie net, the
       scan enable taps in shift mode) and the ring reset tap's hold check,
       a false path, have no timed path.
     - minor
     - The script takes a list of such nets with their reasons, and a net
       that a tie cell drives, and still fails on any other untimed net.
     - ``make r16-eco-paths`` at both corners in both modes (run 030).
   * - H4
     - The plan's figures did not match the builds on disk: the hold's
       length (a one-cycle set was held 9 to 16 cycles, not 17), the lane
       ECO's edits and nets, and the top ECO's cells and nets.
     - minor
     - The figures are taken from the build that was signed off, and the
       hold's new length (10 to 17 cycles) from the RTL.
     - Run 030's record.
   * - H5
     - Design review F1 left MASKED's register off every chain, with the
       fix recorded for the next metal change. Release 1.6 does not take it
       and did not say why, though its own registers change the chains.
     - minor
     - Not taken: release 1.6 changes only what its mends need. The plan
       says so, and F1 stays listed as open.
     - The scan shift through every chain of release 1.6, with the spares
       off the chains (``make r16-own-checks``, run 030).

