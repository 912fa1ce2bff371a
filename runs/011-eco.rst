011: the ECO of release 1.1 on release 1.0's routed top
=======================================================

Release 1.1 adds REV (0x2B) and LANE_MASK (0x2C) to the ring node. The RTL
change is eco/rtl.patch and the testbench's is eco/tb.patch, both applied by
make to a copy under build/eco/src. The layout change is the scripted stage
flow/cae_top/eco.tcl on release 1.0's 6_final database (the plan's section
"Release 1.1 ECO"). Every figure here comes from that stage as make builds
it, signed off with signoff/cae_top_eco.toml.

Logic difference
----------------

The ring node synthesized alone is 1,243 cells in release 1.0 and 1,280 in
release 1.1, 4 of the 37 more being the mask flops (``make
eco-difference``). We wrote the difference as a module on the nets of the
routed top (eco/cae_ring_node_eco.v): release 1.0 reads 0 at 0x2B and 0x2C,
so REV and LANE_MASK are ORed into the old next state of
``ring_out_data[4:0]``, the outside bit is cleared for the two new addresses,
and each lane's four synchronized levels pass an AND with the inverted mask
bit before they reach the sticky flags. It synthesizes alone to 51 cells.

============================ ======= ===================================================
cells added                  count   what
============================ ======= ===================================================
ECO logic                    51      4 scan flops (``u_ring.lane_mask[3:0]``), 16
                                     level gates, the address decode, read data and
                                     outside bit
ring input taps              9       one buffer on each of ``ring_in_frame`` and
                                     ``ring_in_data[7:0]``, where a buffered copy passes
                                     nearest to its new loads
repair                       14      buffers on the new wires over 800 um, and the
                                     ECO's setup margin of 1.5 ns
total                        74      the goal allows 102, twice the logic difference
============================ ======= ===================================================

No cell was removed or moved: the old next-state logic of the response
registers stays in use as an input of the new OR, and the synchronizer's
outputs keep their scan connection while the sticky flags read the gated
levels. 136 fill cells came out under the new cells and 103 went back
around them. Equivalence (the sign-off's ``equiv`` against the resynthesized
patched top, and ``rtl`` against the patched RTL) passed.

Testbench
---------

eco/tb.patch tests both registers from the interface specification within
the bench's twelve runs: reset values, REV read-only, LANE_MASK written with
nine values and read back with bits 7:4 at 0, the map's end (writes and reads
of 0x2D to 0xFF answer the outside bit and change nothing), frames to other
nodes passed byte for byte, a mask over flags already set, each lane unmasked
in turn while its levels are 1 (the flag back at the first read that can
follow), W1C while masked, two lanes masked through a whole swath of marker
errors, all four masked across a core reset, and a ring reset in mid-frame.
On a failure the bench now exits 1. The sign-off run of ``cae_top_eco`` gave:

::

   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed       (lines 100%, branches 99.6%)
   PASS  mutants      2 of 2 items passed       (28 of 30, 20 of 20 in control logic)
   PASS  gatesim      24 of 24 items passed
   PASS  faults       2 of 2 items passed
   SIGNOFF PASS cae_top_eco: 32 passed; not applicable: rebuilt, record

The two mutant survivors are release 1.0's (bit 24 of ``u_hop0.out_data``
and lane 3's ``held_valid``), proved invisible by ``make prove-mutants``; no
mutant drawn in the ring node survived. The faults are the mask left off lane
3 (tests/faults/eco_mask_ignored.patch, first error "W1C with every lane
masked: lane flags 5000, want 0000") and release 1.0's cut beat on the
patched copy. Two more draws with other seeds left ten survivors in
unchanged lane and arbiter logic, listed in tests/mutants/README.rst and not
answered.

The simulator's warning on the bench's reset-edge block was a race: that
block stored ``fetch_req_ready`` and ``fetch_rsp_valid`` with blocking
assignments at the falling edge of ``rst_n``, and the core registers, whose
reset follows ``rst_n`` straight through in test mode, count as triggered by
that same edge. No run
lowers ``rst_n`` on a clock edge, so no result of release 1.0 depended on it.
Release 1.1's bench drives its chip inputs with nonblocking assignments from
their own blocks, and builds with no warning under the sign-off's options.
Release 1.0's bench keeps the race, and its exit status of 0 on a failure.

Placement, clock and scan
-------------------------

Each cell that drives a taken-over pin sits beside that pin's register, the
others at the middle of what they connect to, each in the nearest run of fill
wide enough for it. The four mask flops hang on ``clknet_leaf_15_ring_clk``,
which had four free places under the fanout limit of 8, and sit among its
registers beside lane 1 (x 26 to 64 um, y 1,720 to 1,766 um). They take
their reset from a ring reset net with room and their scan enable from the
nearest drivers with room, and are stitched into chain 11 behind
``u_ring.swath_count[2]``, which grows from 625 to 629 flops.

.. image:: 011-ring-before.png
.. image:: 011-ring-after.png

The top's north-west corner (x 0 to 460 um, y 1,650 to 2,458 um) before and
after the ECO, cells alone, the added ones in green (``make eco-picture``).
The address decode and read data cells lie in the north strip beside
``reg_address``, the mask flops in the west strip beside lane 1, and the level
gates of lanes 0 and 1 beside their status registers.

Routing
-------

The nets whose pins changed (122, of which 48 had been routed) were routed
again incrementally. The west strip's global routing was full, and the
incremental global route left an overflow of 513 before it moved the nets
beside the new ones. Detailed routing started with 1,288 violations and
ended with none after six iterations. The frozen check counts 948 nets whose
wires changed, about 830 of them release 1.0's own nets moved aside, and the
goal holds that figure.

Before and after
----------------

Run 009 is release 1.0 (the release run 010 repeated its figures). The lane
is not changed, so its figures stand.

=========================================== ===================== =====================
figure                                      run 009 (1.0)         run 011 (1.1)
=========================================== ===================== =====================
top setup, slow / typical / fast            +0.932 / 2.698 /      +0.896 / 2.701 /
                                            3.262 ns              3.255 ns
top hold, fast / typical / slow             +0.063 / 0.117 /      +0.059 / 0.110 /
                                            0.208 ns              0.202 ns
lane setup slow, hold fast                  +0.903, +0.063 ns     unchanged
flat setup / hold, slow                     +0.851 / +0.238 ns    +0.822 / +0.238 ns
flat setup / hold, fast                     +3.242 / +0.090 ns    +3.244 / +0.091 ns
clock latency, skew (sign-off), top         2.394, 0.494 ns       2.411, 0.516 ns
clock slew at registers, typical            53 ps                 78 ps
static IR drop, top                         0.275%                0.277%
power on the workload, block                78.47 mW              78.55 mW
cell area, top                              306,354 um2           307,265 um2
wire length, top                            1,176,967 um          1,206,796 um
DRC, LVS, router violations                 clean, clean, 0       clean, clean, 0
kit's extra DRC rules, top                  not run (a)           0 (708 s)
stricter antenna deck, top, by hand         0                     0 (518 s)
=========================================== ===================== =====================

(a) The release run leaves them out at over 10,000 cells. Run by hand on
release 1.0's top GDS during this run, they found nothing either (705 s).

The top's worst setup path is the same in both, from ``scan_en`` to a
``ring_clk`` register's scan enable under the 8.47 ns crossing bound. It lost
36 ps because the mask flops' scan enables were added to two of its nets. The
worst hold path is the core reset's removal check at
``u_sequencer.seq_clear``, 4 ps less than before where the router moved
wires beside it. The clock slew rose where four sinks joined leaf 15, and
stays under the 150 ps limit.

Not run or not met here: density was not checked, as in release 1.0; the
ECO's paths were timed by the flow on placement estimates before routing,
and the figures above come from the sign-off's extraction.
