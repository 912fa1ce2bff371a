Contagem-CAE integration notes
==============================

Contagem-CAE sits between the sensor front end and the detector. It takes the
four sensor taps' pixels on its west edge and gives every pixel back on its
east edge, six cycles later, with its region ID and threshold pair. It fetches
the care-area maps from the frame-memory controller on its north edge, and the
host configures it over the register ring on its south edge. The block is one
hard macro of 1,927.2 x 2,458.48 um with four lane partitions inside. Its
ports, registers and map format are specified in "Contagem-CAE interface
specification". How it is built is in "Contagem-CAE design plan". These notes
give what the chip around it must do.

Pin sides and tap order
-----------------------

====== ====================================================================== ======
edge   ports                                                                  pins
====== ====================================================================== ======
west   ``pix_in_*``, taps in order north to south (tap 0 northmost), and       406
       ``clk`` and ``rst_n`` at mid-height
east   ``pix_out_*``, taps in the same order                                   1,428
north  ``fetch_*``                                                             109
south  ``ring_in_*``, ``ring_out_*``, ``ring_clk``, ``ring_rst_n``,            46
       ``scan_in[11:0]``, ``scan_out[11:0]``, ``scan_en``, ``test_mode``
====== ====================================================================== ======

The tap order follows the sensor board's routing, and each tap's pins lie
beside its own lane. The front end abuts the west edge and the detector sits
across the die from the east edge. The block uses every layer up to TopMetal1
for signals and TopMetal2 for power, so chip nets go around it. The exact pin
positions and the order for each neighbour are hand-off views (see
`Hand-off views`_).

Clocks and resets
-----------------

``clk`` runs at 118 MHz (8.47 ns) and ``ring_clk`` at 40 MHz (25 ns), with no
relation between them. In scan shift both run at 25 MHz with ``test_mode`` and
``scan_en`` at 1. The block's port budgets (input 3.4 ns for the pixels,
output 4.2 ns, 3.8 ns each way on the fetch port and 12.5 ns on the ring)
count from the mean arrival of the clock at its registers. The chip's clock
must therefore be balanced to the block's insertion delay, which the routed
top puts at 3.40 ns for ``clk`` (run 005).

``rst_n`` resets the core and ``ring_rst_n`` the ring node. Each is active
low, asserted asynchronously and released through the block's own
synchronizer. Each must be held low for at least 200 ns. They may be asserted
alone or together, in any order. While a reset is low, the ports behind it
take nothing. What each reset clears and keeps is given in the interface
specification, section "Clocks, resets and modes".

The frame-memory controller
---------------------------

The controller's fetch channel must be reset by the same ``rst_n`` as the
block. No response to a request from before a core reset may then arrive after
it. The block has no way to tell such a stale beat from the answer to its next
request, and it would write it into a map.

The fetch port has one request outstanding at a time and expects the answer
in address order, ``fetch_req_len`` + 1 beats of 64 bits. It takes at most one
beat every other cycle, since each beat is written as two words. A swath's
fill is eight requests, 1,536 beats in all.

The front end
-------------

The pixel stream is valid-only. The block never stalls it, and the front end
must keep to these rules, on which the block's throughput and labels depend:

- The four taps are driven in step. Valid and every marker are equal on all
  taps in every cycle, and only the pixel data differ.
- A line is a whole number of beats and at least 8 beats (64 pixels) on each
  tap.
- Between the last beat of a swath and the first beat of the next there are at
  least 64 cycles without a valid beat.
- The first swath after a core reset, and the next swath after a missed one,
  start only once ``READY`` is 1. ``READY`` is read by the host from the
  ring's STATUS register, so the host tells the front end.
- The recipe gives runs of at least 16 pixels in every care-area map.

A beat that breaks one of these rules is passed on unmapped and sets a lane
error flag, as the interface specification gives under "Pixel path".

The host
--------

The host configures each swath over the ring while the swath before it runs,
one swath ahead:

1. Write every lane's RUN_BASE and THR_BASE, and the swath's number to
   SWATH_TAG.
2. Write COMMIT. The block takes the commit once the previous fill has been
   swapped in or passed. The next commit waits until ``COMMIT_PENDING`` is 0
   again, because a commit while it is 1 is dropped and sets ``OVERRUN``.
3. Commit early enough for the fill to end before the previous swath does. A
   fill takes about 3,090 cycles plus eight memory latencies, 26 us plus the
   latencies at 8.47 ns. That is an estimate from "Contagem-CAE design plan",
   section "Swath sequencing", since no run has timed a whole fill.

After ``CORE_RESET`` is set the host clears it, commits again with the number
of the next swath to run, and tells the front end once ``READY`` is 1. The
first commit after a core reset sets the block's swath count from its tag.

When a lane flags a swath as missed (bit 3 of its LANE_ERR nibble), that
swath's fill was passed and never used. The block then waits for ``READY``
again, as after a core reset. The host commits for a later swath, and the
front end holds the next swath until ``READY`` is 1. A commit whose tag has
already gone by (in 16-bit serial order) is passed as well, so the host must
always tag a swath that is still to come. ``OVERRUN``, ``FETCH_ERROR`` and the
lane flags stay set until the host writes 1 to them.

The maps must not hold a repeat of count 0 right after another repeat. Such a
code plays nothing but costs the decoder a cycle, and a chain of them can
starve the expander at any FIFO depth. The interface specification's
throughput guarantee excludes such maps ("Care-area maps").

Power
-----

The supply enters on the block's TopMetal2 straps (4.8 um wide at a 50.4 um
pitch) at its west and east edges, where the chip grid continues them. The
block keeps its static IR drop within 3% per rail counted from those edges,
1.5% in the lanes and 1.5% in the top. The chip's own drop up to the edges is
not part of that. Neither share has been measured yet.

Lane port budgets
-----------------

The lane is hardened once and placed four times, and it must close against
these budgets on the top's side of each port, counted from the mean clock
arrival.
They come from flat timing of the routed top (``make lane-budgets``). The
lane's side is 8.47 - 0.25 ns less the budget.

=================================================== ======= ===================
ports                                               budget  lane side
=================================================== ======= ===================
``pix_in_*``                                        2.8 ns  5.42 ns
``wr_*``                                            2.1 ns  6.12 ns
``seq_swap``, ``seq_clear``                         2.2 ns  6.02 ns
``rst_n``                                           5.4 ns  2.82 ns
``scan_en``                                         3.9 ns  4.32 ns
``scan_in*``, ``scan_out*``                         4.7 ns  3.52 ns
``pix_out_*``                                       1.7 ns  6.52 ns
``seq_idle``                                        1.8 ns  6.42 ns
``seq_full*``                                       1.4 ns  6.82 ns
``seq_error*``                                      1.2 ns  7.02 ns
=================================================== ======= ===================

A change to the top's placement must be checked against these with ``make
lane-budgets`` again. Flat timing over both levels (``make flat-timing``)
gives +0.750 ns of setup at the slow corner but only +0.029 ns of hold at the
fast corner (run 005). That hold margin is thin, and any change to the clock
at the block's edge or to the top's tree should be followed by flat timing
again.

Hand-off views
--------------

``make handoff`` gathers every view that the chip needs into build/handoff/,
with MANIFEST.txt naming the checkout, the routed results that each file was
taken from and the script that wrote it. On a clean checkout it routes both
levels first. Where routed results already lie in build/ and the checkout is
younger than them, ``make handoff HANDOFF_ROUTED=keep`` takes them as they are,
and then it takes about two minutes. The target fails when a view is missing,
empty or older than the routed database it comes from, and ``make
check-handoff-fault`` shows it failing on a missing abstract.

============ ====================================== ============================================
folder       files                                  contents
============ ====================================== ============================================
gds/         ``cae_top.gds``, ``cae_lane.gds``      the block with its four lanes and 16 SRAMs
                                                    merged under the one top cell ``cae_top``,
                                                    and the lane alone
lef/         ``cae_top.lef``, ``cae_lane.lef``      abstracts with every signal pin, the supply
                                                    pins (TopMetal2 straps of the block,
                                                    TopMetal1 of the lane) and each used layer
                                                    blocked over the outline
lib/         ``cae_top_<corner>.lib``,              the block and the lane each as one macro,
             ``cae_lane_<corner>.lib``              at the slow, typ and fast corners
netlist/     ``cae_top.v``, ``cae_top_pg.v``,       both levels as routed, without and with
             ``cae_lane.v``, ``cae_lane_pg.v``      ``VDD`` and ``VSS``, antenna diodes kept
spef/        ``<level>_slow.spef``,                 parasitics of each level
             ``<level>_fast.spef``
sdc/         ``<level>.<mode>.<corner>.sdc``        constraints of each level in ``func`` and
                                                    ``shift`` mode, for the slow and the fast
                                                    corner
budgets/     ``lane_budgets.txt``                   the top's side of each lane port group
timing/      ``flat_summary_<corner>.txt``,         flat timing across both levels, with the
             ``flat_setup_<corner>.rpt``,           worst paths into and out of each lane
             ``flat_hold_<corner>.rpt``,
             ``flat_lanes_<corner>.rpt``
pins/        ``cae_top_pins.csv``,                  each pin's name, direction, edge, layer
             ``cae_lane_pins.csv``,                 and centre, and the order of the pins on
             ``cae_top_<edge>_<neighbour>.order``   each edge of the block
============ ====================================== ============================================

Each timing view is written in a session with only its own corner loaded,
because with several corners the fast view takes the slow corner's delays. The
block's views carry no path exception that ends on a clock (the crossings
between ``clk`` and ``ring_clk``), since the layout program leaves those out of
a timing model. They are internal to the block and reach no port. The slow and
fast SPEF are one nominal extraction with the wire capacitance scaled by 1.12
and 0.88, with the same resistance in both.

Our own constraints count the port budgets from the mean clock arrival at the
level's registers, through a helper of the sign-off tools that another team's
timer does not have. The hand-off SDC has that arrival resolved into plain
numbers. The helper is evaluated on the routed level with one corner's SPEF,
and the clock arrival at the register that it chooses as reference is added to
every input delay and taken off every output delay, the late arrival for
``-max`` and the early one for ``-min``. Each file therefore holds for its own
corner and this layout only. For example, on the routed top whose
6_final.odb has the sha256 7ae7c5a84029d08a (the hand-off of checkout
ecd63ea), the reference register for ``clk`` had an arrival of 3.498 ns early
and 3.866 ns late at the slow corner, so the pixel inputs' budget of 3.4 ns
became ``-max 7.266`` and ``-min 3.498``. That hand-off read each file alone in
``sta`` on the routed netlist with no warning or error. Timed once in ``sta``
against the project's SDC on that layout, the top's plain SDC gave port slacks
within 4 ps at both corners, the difference being the reference register that
each tool picks. The lane's plain SDC was not compared in this way.

The pin orders list 406 pins for the west neighbour (front end), 1,428 for
the east (detector), 109 for the north (frame memory) and 46 for the south
(ring and test), read from the routed DEF. The lane's pin assignment holds its
519 pins. Note that ``make pin-orders`` on its own writes into
build/handoff/pins/ from the placed DEF, so ``make handoff`` should be run
again after it.

The block's rows start at its outline, so its drawn shapes reach past it: the
TopMetal1 grid by up to 0.63 um on the south edge and the wells by 0.24 um on
the west and east edges. The abstract blocks the south overhang. The chip must
keep that margin clear of other shapes.

What is not done yet
--------------------

The design is not signed off. Both levels have been taken to GDS and through
one trial sign-off each (runs 004 and 005). Every layout, timing, DRC and LVS
check passed there. Both runs failed on the checks that need the testbench
and on the record of the run, and the top also because the lane had not
passed. Sign-off's power and IR drop checks have not produced a figure yet,
so the block's current and its static IR drop are unknown. The stricter
antenna deck for partitions was not run on the top's GDS.

No run in runs/ records the testbench's throughput and latency figures yet.
The file signoff/pending lists one open testbench failure: in a core reset with beats
in flight, the east data outputs take the next beat while ``pix_out_valid``
is 0, against the interface specification's "Pixel path" section.

The Makefile writes the lane's abstract and timing views but none yet for the
top as one macro, so the chip has no LEF or Liberty of the whole block from
make.
