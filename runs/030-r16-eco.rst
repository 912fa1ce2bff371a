030: release 1.6, swath ends and held status levels
===================================================

Release 1.6 mends two faults that releases 1.0 to 1.5 keep at the ports of
``cae_top``, at both grades. A valid beat with ``swath_end`` between swaths
ended a swath that was not running: the expander dropped the maps that a swap
had primed, so after the documented recovery from a core reset (the cut
swath's tail reaches the block as such beats) the next swath came out
unmapped and missed on every lane, and the sequencer restarted its 32-cycle
swap window on such a beat. And FETCH_ERROR and the lane flags missed a core
level that was 1 for less than a ring period: 3 or 4 of 12 stray fetch beats
taken 1 or 2 cycles before a fill start, and up to 9 of 9 stray pixel beats
one cycle before a swath start, never reached their sticky copies. The cause
of the second fault was the crossing: the two-flop status synchronizer on
``ring_clk`` (25 ns) samples levels that the core can clear one core cycle
after it sets them.

The mend is in eco/r16_rtl.patch (the expander's and the sequencer's swath
end gated by a running swath, ``cae_status_hold`` between the levels with
sticky copies and the synchronizer, REV ``0x16``), laid out as an ECO on both
of release 1.5's routed levels ("Contagem-CAE design plan", section "Release
1.6: swath ends and held status levels"). The testbench's cases A to F
(eco/r16_tb.patch), written from the specification by someone who wrote no
RTL, each fail on release 1.5's RTL and pass on release 1.6's.

.. image:: 030-r16-top.png

Release 1.6's top as routed, the cells that the ECO added highlighted in the
strips, bands and channels around the four lanes (``make r16-picture``).

Builds
------

The lane ECO (``make r16-lane-eco``) is 12 metal edits on a copy of release
1.4's routed lane: cluster 03's OAI21 and one inverter make the gated end,
and six live pins move to it. Its first build read the idle register's
output ``_00003_`` as idle; synthesis keeps that register's complement, since
it resets to 1, and the sign-off's ``equiv`` check failed on 172 registers
(the decoder's and the window's) until the OAI21 took ``_00003_`` as NOT idle.
The build that was signed off routed 9 nets again, with no violation, in 1.2 s.

The top ECO (``make r16-eco``) went through eight builds, each fixing what the
one before showed:

============================================= ==============================================
build showed                                  fix
============================================= ==============================================
overlaps after repair: the repair's own       the fill comes out, start cells are held
legalizing moved fill cells                   FIRM, and the legalizer places the new cells
slew and load over the limits on the lanes'   every start net that the logic reads gets a
status registers' outputs, which the repair   tap buffer of the ECO's own beside its driver
could not touch
``equiv`` failed on ``ring_out_data[0:1]``:   the logic takes REV's two low read bits over
REV still read 0x15
flat setup -0.115 ns, ``scan_en`` to a new    the new scan enables hang on tap buffers, so
register and to a synchronizer: the ECO had   the start net gains one pin
loaded the scan enable leaves
flat hold +0.089 ns: the status registers'    the repair may also act on the start nets
outputs lost their long wire to the           whose pins the ECO changed
synchronizer
design review H1 and H2 (below): the hold     the hold's second mark and the status
redesigned                                    reset on the lanes' status registers
shift-mode recovery -0.133 ns, ``ring_rst_n`` the reset synchronizer and its test-mode mux
through the mux to the far status registers:  go beside the ring reset pin's buffer
the mux sat mid-block, so the path ran up the
block and back (7.0 ns in 7.14 ns)
flat setup +0.089 ns inside the hold, its     each level's three registers share one
registers spread over the block               clock leaf
============================================= ==============================================

The build that was signed off added 382 cells (199 of the synthesized logic,
34 net taps, 3 port taps and 13 scan enable taps, with 169 repair buffers,
which took out 36 of the logic's), took out 14 (five buffers on the old level
wires and the marker, nine leaf buffers of the core reset tree that fed only
the lanes' status registers), moved or resized no start cell, and routed 470
nets again with no router or antenna violation::

   cells added 382 (logic 199, net taps 34, port taps 3 and scan enable taps 13, of which the repair took out 36, and repair 169)
   cells taken out 14 (buffers left without a load)
   nets routed again 470 (routed before 60)
   antenna violations 0, router violations 0

Sign-off
--------

``signoff run signoff/cae_lane_r16.toml --record``: SIGNOFF PASS (30 passed,
15 min), setup +0.383 ns, hold +0.011 ns, 15.13 mW, as release 1.4's lane.
The frozen table holds release 1.4's base layers, pins, outline and clock
tree, and the goals no cell added, removed, moved or resized::

   PASS  frozen       4 of 4 items passed, 108 s
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF PASS cae_lane_r16: 30 passed; not applicable: rebuilt, levels, faults, record

``signoff run signoff/cae_top_r16.toml --record``, after the lane's, on
release 1.6's lane: SIGNOFF PASS (32 passed, 27 min with CI sharing the
machine), setup +0.290 ns at the slow corner and hold +0.097 ns at the fast
one (release 1.5: +0.311 and +0.096 ns), mean clock arrival 1.942 ns (1.926),
89.15 mW (88.53), IR 0.211% (0.209%), cell area 303,636 um2 (297,177). The
frozen table holds release 1.5's pins, their order and outline; the
goals hold what the ECO may change, and both fault inputs of the testbench
fail their runs::

   PASS  frozen       3 of 3 items passed, 147 s
   PASS  clocks       16 of 16 items passed, 203 s
   PASS  goals        12 of 12 items passed, 0 s
   PASS  faults       2 of 2 items passed, 455 s
   SIGNOFF PASS cae_top_r16: 32 passed; not applicable: rebuilt, record

   cells_moved 0 (at most 0)
   cells_removed 14 (at most 14)
   cells_resized 0 (at most 0)
   cells_added 382 (at most 500)
   port_skew/func/slow_1p08V_125C/clk 0.42714 ns (at most 0.5), lane_error_port[2]$_DFF_PP0_/CLK at 2.37, mean 1.942; 0 of 2603 port registers over

The frozen check counts 1,884 nets whose wires changed, against the 470 that
the ECO routed again: the router moved wires beside the new ones. The
testbench's coverage is 100% of lines and 99.6% of branches, and the draw of
mutants catches 28 of 30 and 20 of 20 in control logic, with release 1.0's
two survivors. A first whole run of the top stopped in ``lvs``: the lane's GDS
had been written again after the lane's sign-off, and the top needs the lane
signed off on the GDS that it reads, so the lane was signed off again first.
A run before that failed ``slack`` on the shift-mode recovery above.

Own checks
----------

=================================== ============================== ==============================
check (make target)                 release 1.5 (runs 025, 026)    release 1.6
=================================== ============================== ==============================
flat setup, slow                    +0.219 ns                      +0.204 ns
(``r16-flat-timing``)
flat hold, fast                     +0.109 ns                      +0.107 ns
lane budgets, all lanes, both       met, 0.008 ns least            met, 0.000 ns least
corners (``r16-budget-checks``)     (``scan_en`` max)              (``scan_en`` max, lane 0)
port registers against flat mean    -0.493 to +0.237 ns slow       -0.496 to +0.250 ns slow,
                                                                   -0.210 to +0.111 ns fast
ECO nets, least setup and hold      +6.463 and +0.260 ns           +0.709 and +0.172 ns; shift
(``r16-eco-paths``)                                                recovery from ``ring_rst_n``
                                                                   +1.570 ns
hold cells, top and lane            797 and 206                    797 and 206
west and east strips, worst layer   west Metal2 87.9%              west Metal2 109.8%, east
                                                                   Metal2 91.3% (missed)
spares (``r16-spares``)             top 24 used                    lane 2 used (both named by
                                                                   the edits), top as 1.5
lane masks (``r16-masks``)          n/a                            9 metal and via layers,
                                                                   nothing below Metal1
scan shift, every chain             passed                         passed; chains 8 to 10 hold
                                                                   856, 873 and 874 registers
four-state, RTL, synthesis, final   every control output known     every control output known
TopMetal2 spacing                   0 violations                   0 violations
=================================== ============================== ==============================

The strips' routing use is release 1.4's target of under 90% of the global
router's adjusted capacity, read on the ECO's global routes. The hold's wires
run along the strips between the four lanes' status registers, the
synchronizer and the hold's registers, and its count and reset reach all of
them, so the west strip's Metal2 rose from 87.9% to 109.8%. The detailed
router left no violation. The miss stands in signoff/pending after this one
attempt. ``make r16-eco-paths`` failed without its list of nets that are
untimed by design (the ``test_mode`` and ring reset taps, the scan enable
taps in shift mode, the status reset in shift mode), as design review H3
found, and passes with it.

Design review
-------------

The plan of the first top build was reviewed by someone with no part in it
(doc/design_review.rst, rows H1 to H5). H1: a lane flag that a core reset
cleared one cycle after it rose was lost, since the lanes' status registers
took the core reset; they now take the status reset. H2: the first hold let
a copy fall only at the second tick after its level, so a host's clear of
FETCH_ERROR just after FILL_BUSY rose was undone in 18 of 80 cases at
8.47 ns; the hold now follows a level that was up 17 cycles or more one cycle
late. H3 is the ECO path check above, H4 the plan's figures, and H5 says why
design review F1 is not taken.

Not run
-------

A release run from a clean checkout (``make signoff`` over releases 1.0 to
1.6) was not made in this run. The kit's extra DRC rules on release 1.6's top
(``make r16-extra-rules``) and the stricter antenna deck were not run.
