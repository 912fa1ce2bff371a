031: the 1K derivative with release 1.6's function
==================================================

The 1K derivative carries release 1.6's mend: its RTL and testbench patches
now apply after release 1.6's (eco/1k_rtl.patch and eco/1k_tb.patch, with
only their context and REV's old value moved), and both levels are laid out
again from their synthesized netlists with the derivative's own scripts. The
outlines are those of its RTL freeze. The testbench's cases A to F pass on
the derivative's RTL at 8.47 ns, and its 16 runs pass in the sign-off's
bench group (468 s with the build).

Builds
------

The lane's netlist changed in the expander alone, but global placement came
out differently, and the clock gate split of run 029 stopped the first build::

   [ERROR FLW-1601] Clock gate split: u_join.u_join_gate.u_cell has 0 sinks west and 352 east of x = 1100 um.

The split gives a twin only to a gate whose registers lie on both sides, so a
gate with all its registers on one side now stays whole with a note. The
top's first build also failed in synthesis, whose file list lacked the status
hold. After the hold was redesigned (release 1.6's design review H1 and H2),
the status reset reached the lanes' status registers too, and the top gives
it a reset tree like the core and ring resets (``RESET_TREES``)::

   [INFO FLW-0980] Reset tree: 40 repair buffers replaced by a tree of 54 for 71 pins.

The budget check then found the lanes' status registers pulled away from
their lanes' flag pins by global placement, one of them across the block to
the west strip::

   BUDGET FAIL u_lane2 seq_error* max top side 3.4334 ns, budget 3.00 ns, margin -0.4334 ns at u_lane2/seq_error[2]

A hook after global placement (flow/cae_top/lane_status_registers.tcl) puts
the 16 registers at their pins' places in the east strip before detailed
placement, and the next build met every budget::

   [INFO FLW-1626] Lane status registers: 16 placed at their lanes' flag pins.
   BUDGET PASS slow
   WINDOW PASS slow
   BUDGET PASS fast
   WINDOW PASS fast

Sign-off
--------

``signoff run signoff/cae_lane_1k.toml --record``: SIGNOFF PASS (28 passed),
setup +1.058 ns, hold +0.017 ns, 12.98 mW, IR 0.066%, coverage 100% of lines
and branches::

   SIGNOFF PASS cae_lane_1k: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

``signoff run signoff/cae_top_1k.toml --record``: SIGNOFF FAIL, 31 passed,
on the goal of a mean clock arrival of at most 2.0 ns alone (2.093 ns; run
029: 1.970 ns). Setup +1.575 ns at the slow corner, hold +0.105 ns at the
fast one, 77.03 mW, IR 0.209%, cell area 307,071 um2, DRC, LVS and the router
clean, both fault inputs failing their runs::

   FAIL  goals        4 of 5 items passed, 0 s
           fail clock_arrival_clk_func_slow_1p08V_125C_ns: 2.0926 (at most 2)
   PASS  faults       2 of 2 items passed, 1052 s
   SIGNOFF FAIL cae_top_1k (not signed off): 31 passed; failed: goals; not applicable: rebuilt, record

   port_skew/func/slow_1p08V_125C/clk 0.43524 ns (at most 0.5), u_sequencer.snapshot_count[0]$_DFF_P_/CLK at 2.528, mean 2.093; 0 of 2640 port registers over

A first whole run failed ``clocks`` on run 029's pending row for the port
registers' skew, which nothing failed under any more, so the row and the lane
budgets' row were taken out and the run was made again. The top's tree came
out later than run 029's from the changed netlist and placement, by 0.12 ns on
the mean; the cause is not yet traced, and the miss stands in
signoff/pending. The lane was signed off a second time with ``--record``,
since its first run's figures had been dropped from runs/signoff.csv by
mistake.

Own checks
----------

=================================== ============================== ==============================
check                               run 029                        run 031
=================================== ============================== ==============================
flat setup, slow                    +1.069 ns                      +1.128 ns
flat hold, fast                     +0.119 ns                      +0.117 ns
lane budgets, all lanes, both       missed: ``seq_swap`` max at    met, 0.095 ns least
corners                             lane 3, ``seq_idle`` min at    (``seq_idle`` min, fast)
                                    lane 0
port registers against flat mean    0.513 ns at slow (missed)      -0.416 to +0.178 ns slow,
                                                                   -0.184 to +0.083 ns fast
hold cells, top and lane            665 and 182                    621 and 153
west strip, worst layer             Metal2 88.5%                   Metal2 98.2% (missed)
spares                              lane 24 clusters, top 39       lane 24 (2.56%, 230 um), top
                                                                   39 (3.05%, 246 um)
=================================== ============================== ==============================

``make 1k-own-checks`` passes: the scan shift through every chain of both
levels, the four-state runs on RTL, synthesis and the routed netlists, TopMetal2
spacing, the outline and IR targets and the pin orders.

Run 029's misses of the port registers' skew and the lane budgets did not
come back on this layout. Nothing was changed to mend them: the top's
placement and clock tree came out differently from a changed netlist, and
the lanes' status registers now sit at their pins. They are figures of this
layout, not a fix of their cause, which run 029 gives. The west strip's
Metal2 rose to 98.2% with the hold's wires, its count and the status reset's
tree, against the 90% aimed at, and stands in signoff/pending after this one
attempt; the detailed router left no violation.

Not run
-------

The kit's extra DRC rules and the stricter antenna deck on the derivative's
new top, and the hand-off views.
