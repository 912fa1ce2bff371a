Contagem-CAE integration notes
==============================

Contagem-CAE sits between the sensor front end and the detector. It takes the
four sensor taps' pixels on its west edge and gives every pixel back on its
east edge, six cycles later, with its region ID and threshold pair. It fetches
the care-area maps from the frame-memory controller on its north edge, and the
host configures it over the register ring on its south edge. The block is one
hard macro with four lane partitions inside, planned at about
1,970 x 2,720 um. Its ports, registers and map format are specified in
"Contagem-CAE interface specification". How it is built is in "Contagem-CAE
design plan". These notes give what the chip around it must do.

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
       ``scan_in``, ``scan_out``, ``scan_en`` and ``test_mode``
====== ====================================================================== ======

The tap order follows the sensor board's routing, and each tap's pins lie
beside its own lane. The front end abuts the west edge and the detector sits
across the die from the east edge. The block uses every layer up to TopMetal1
for signals and TopMetal2 for power, so chip nets go around it. The pin order
for each neighbour is one of the hand-off views.

Clocks and resets
-----------------

``clk`` runs at 118 MHz (8.47 ns) and ``ring_clk`` at 40 MHz (25 ns), with no
relation between them. In scan shift both run at 25 MHz with ``test_mode`` and
``scan_en`` at 1. The block's port budgets (input 3.4 ns for the pixels,
output 4.2 ns, 3.8 ns each way on the fetch port and 12.5 ns on the ring)
count from the mean arrival of the clock at its registers, so the chip's clock
must be balanced to the block's insertion delay as its timing views give it.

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
- After every core reset the first swath waits until ``READY`` is 1. ``READY``
  is read by the host from the ring's STATUS register, so the host tells the
  front end.
- The recipe gives runs of at least 16 pixels in every care-area map.

A beat that breaks one of these rules is passed on unmapped and sets a lane
error flag, as the interface specification gives under "Pixel path".

The host
--------

The host configures each swath over the ring before the swath starts:

1. Write every lane's RUN_BASE and THR_BASE, and the swath's number to
   SWATH_TAG.
2. Write COMMIT. The block takes the commit once the previous fill has been
   swapped in or passed. The next commit waits until ``COMMIT_PENDING`` is 0
   again, because a commit while it is 1 is dropped and sets ``OVERRUN``.
3. Commit early enough for the fill to end before the previous swath does. A
   fill takes about 3,090 cycles plus eight memory latencies, 26 us plus the
   latencies at 8.47 ns (an estimate from "Contagem-CAE design plan",
   section "Swath sequencing").

After ``CORE_RESET`` is set the host clears it, commits again with the number
of the next swath to run, and tells the front end once ``READY`` is 1. The
first commit after a core reset sets the block's swath count from its tag.
When a lane flags a swath as missed (bit 3 of its LANE_ERR nibble), that
swath's fill was passed and never used. The host then commits for a later
swath. ``OVERRUN``, ``FETCH_ERROR`` and the lane flags stay set until the host
writes 1 to them.

The maps must not hold a repeat of count 0 right after another repeat. Such a
code plays nothing but costs the decoder a cycle, and a chain of them can
starve the expander ("Contagem-CAE design plan", section "FIFO depth and why
it does not stall").

Power
-----

The supply enters on the block's TopMetal2 straps at its west and east edges,
where the chip grid continues them. The block keeps its static IR drop within
3% per rail counted from those edges, 1.5% in the lanes and 1.5% in the top.
The chip's own drop up to the edges is not part of that.

Hand-off views
--------------

The Makefile will build these views from a clean checkout:

=================== =================================================================
view                contents
=================== =================================================================
GDS                 the top with its four lane instances, merged
LEF                 the top's abstract, pins and blockages
Liberty             timing view of the top at each corner (slow and fast), each mode
netlist             the routed top and lane netlists, with scan
SPEF                parasitics of the top and the lane at each corner
SDC                 the top's constraints for the ``func`` and ``shift`` modes
budgets             the lane port budgets derived from the placed top
pin orders          one for each neighbour (front end, detector, frame memory, ring)
=================== =================================================================

What is not done yet
--------------------

None of the views above exists yet, and the Makefile has no target for them.
The block has not been synthesized, placed or routed, so there is no measured
figure for timing, area, power, IR drop or the clock's insertion delay. The
outlines (1,830 x 610 um for a lane, 1,970 x 2,720 um for the top) and the pin
positions are planned, not fixed, and are fixed at RTL freeze. The lane port
budgets are starting values. The RTL, the reference model and the testbench
are being written and have not yet passed a run. The block is not signed off.
