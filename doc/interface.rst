Contagem-CAE interface specification
====================================

Contagem-CAE labels every pixel of the inspector's 32-pixel stream with the
8-bit region ID of the care area it falls in and with that region's 24-bit
bright/dark threshold pair. This document gives everything that can be seen at
the ports and registers of ``cae_top`` and of the lane partition ``cae_lane``,
with enough detail to verify the design from it. Sizes and the floorplan are
derived in the Contagem-CAE design plan.

The 1K derivative (levels ``cae_lane_1k`` and ``cae_top_1k``, modules still
``cae_lane`` and ``cae_top``) holds 1,024 words in each run-code bank, where
the block holds 512, so that a die's map can be twice as long. It has release
1.6's function, pins, clocks and modes, at 118 MHz only. Where it differs,
this document says so in paragraphs marked "1K derivative": the run-code
bank's size and wrap, the fill's requests, the lane's write address and REV.

Clocks, resets and modes
------------------------

============== ============ =========== ========= ===============================================
port           direction    func        shift     notes
============== ============ =========== ========= ===============================================
``clk``        in           8.47 ns     40 ns     core clock of every lane and top unit
``rst_n``      in           low active            core reset
``ring_clk``   in           25 ns       40 ns     register ring, asynchronous to ``clk``
``ring_rst_n`` in           low active            ring reset
``test_mode``  in           0           1         holds clock gates open, resets follow their pins
``scan_en``    in           0           1         shift enable of every scan flop
============== ============ =========== ========= ===============================================

Each reset is asserted asynchronously and released through a two-flop
synchronizer of its own clock (``cae_reset_sync``). A reset is said to *end*
at the second rising edge of its clock after the pin rises. The logic takes
its first transfer on the third edge, so a beat, frame or response that is
on the pins in the first cycle after the reset ends is taken.

Each reset must be held low for at least 200 ns. That covers 23 core cycles
and 8 ring cycles, so both synchronizers and every two-flop synchronizer of
the handshakes see it. The two resets may be asserted alone or together, in
any order and overlap.

While a reset is low, no port behind it accepts a transfer. In core reset
``fetch_req_valid``, ``fetch_rsp_ready`` and ``pix_out_valid`` are 0 and pixel
beats on the pins are dropped. In ring reset ``ring_out_frame`` and
``ring_out_data`` are 0 and ring bytes are dropped.

.. list-table::
   :header-rows: 1
   :widths: 14 50 36

   * - reset
     - clears
     - keeps
   * - ``rst_n``
     - lanes (pipeline valids, decoder, FIFO, expander, error flags,
       shadow-full flags, bank select to bank 0 active), sequencer (expected
       swath, swath count, ready, fill), fetch port, arbiter, spine hops,
       stations' valids and markers, the core's copy of the configuration,
       the core's acknowledge flops
     - SRAM contents, the core's snapshot register, the core's
       synchronizers of ring requests
   * - ``ring_rst_n``
     - ring node (pass-through register, frame decoder, staging registers,
       sticky flags, snapshot copy), ring request flops, the held status
       levels and the lanes' status registers of the top (from release
       1.6); sets ``CORE_RESET``
     - hold registers, the ring's synchronizers of core acknowledges

A core reset alone leaves the ring working, and the ring's ``CORE_RESET``
flag is set, so that the host commits again. A ring reset alone leaves the
pixel path working on the maps that it has. A commit that the core has not
acknowledged when it is reset is taken after its reset ends, since the hold
registers keep their value. One that it has acknowledged may be lost with its
fill, and the host commits again after ``CORE_RESET`` as usual. A ring reset
withdraws a pending commit or snapshot: if the core has not yet taken it, it
never will. A withdrawn snapshot loads nothing, so SWATH_CNT reads 0 until the
next snapshot.

Pixel path
----------

Tap ``k`` (0 to 3, north to south) occupies bits ``[96k+95:96k]`` of a pixel
bus, and pixel ``j`` (0 to 7, in line order) of the tap lies at
``[96k+12j+11:96k+12j]``. Region and threshold buses are ordered alike, with
8 and 24 bits for each pixel.

======================== ====== ======== =====================================================
port                     dir    width    meaning
======================== ====== ======== =====================================================
``pix_in_valid``         in     4        a beat of 8 pixels on tap k
``pix_in_data``          in     384      12-bit pixels
``pix_in_line_start``    in     4        first beat of a line
``pix_in_line_end``      in     4        last beat of a line
``pix_in_swath_start``   in     4        first beat of a swath (also a line start)
``pix_in_swath_end``     in     4        last beat of a swath (also a line end)
``pix_out_valid``        out    4        the beat on tap k
``pix_out_pixel``        out    384      the pixels, unchanged
``pix_out_region``       out    256      8-bit region ID of each pixel
``pix_out_threshold``    out    768      ``{dark[11:0], bright[11:0]}`` of each pixel
``pix_out_line_start``   out    4        marker of the beat, delayed with it
``pix_out_line_end``     out    4
``pix_out_swath_start``  out    4
``pix_out_swath_end``    out    4
======================== ====== ======== =====================================================

The stream is valid-only: there is no ready, and the block never stalls it.
A beat that is on the west pins in cycle n is on the east pins in cycle n + 6,
on every tap and whatever the gaps. Markers count only with valid, and an
output marker is 0 when its ``pix_out_valid`` is 0. In a cycle without a
valid beat, ``pix_out_pixel``, ``pix_out_region`` and ``pix_out_threshold``
of that tap hold the values of the tap's last valid beat. These data outputs
are not reset. A core reset takes ``pix_out_valid`` to 0 at once, so a beat
that was on the pins when the reset came counts as the last valid beat even
though its cycle was cut short, and the data outputs keep it.

The front end drives the four taps in step: valid and all markers are equal
on every tap in every cycle, and only the pixel data differ. A line is a
whole number of beats, at least 8 (64 pixels). A swath is a sequence of
lines between a swath start and a swath end. Between swaths the front end
sends at least 64 cycles without a valid beat. Before the first swath after
a core reset, and before the next swath after a missed one, it waits for
``READY`` (see `Register ring`_).

A beat is *mapped* when the lane's map covers it: each pixel then carries the
region of its run and that region's record from the active threshold bank. An
*unmapped* beat carries region 0 and threshold pair 0 on all 8 pixels. Beats
are unmapped in these cases, each of which sets a lane error flag:

============ ========= ====================================================================================
flag         bit       set by
============ ========= ====================================================================================
underrun     0         a beat reaches past the current run and the lane has no next run for it
marker       1         a line-end beat whose pixel 7 is not the end of a line-end run; a line-end run that
                       ends anywhere else than on pixel 7 of a line-end beat; a valid beat between swaths;
                       a swath start inside a swath
code         2         the decoder reads a code with opcode 3, a run shorter than 16 pixels, an end of
                       line with no run before it in its line, or a repeat with no line before it in its die
missed       3         a swath starts and the lane holds no map swapped in since the previous swath ended
============ ========= ====================================================================================

The beat that sets underrun or marker, and every later beat of the same swath,
is unmapped. A swath that is missed is unmapped from its first beat. A code
error stops the decoder for the rest of the swath, so the beats after the last
good run underrun. The decoder reads ahead of the pixels, so a code error can
be flagged for a code that lies up to ``LOOKAHEAD_DEPTH`` + 4 runs beyond the
last run that the swath uses, counted as the decoder delivers them, replays
included (end of line and repeat codes take no FIFO
entry, so they don't count). A code error that the decoder reads while it
primes, before its swath starts, is flagged from that swath's first beat. A
run that is held when a code error is read is delivered without a line end.
A valid beat between swaths passes unmapped. So does the rest of a swath
that a core reset cut, which the front end sends on because it does not see
that reset. A swath-end marker on a beat between swaths ends nothing: the lane
keeps the maps swapped in since the last swath ended, and the sequencer's
count after the last swath's end beat goes on (`Swaths, fills and swaps`_).
A swath start inside a swath
begins a new swath, which is flagged as marker and missed. After the beat
that sets underrun or marker, the lane checks nothing more in that swath, so
one beat can set both and later beats set neither. The decoder still reads
ahead, so a code error within the window above, counted from the last run used
before that beat, can still be flagged.

The flags of a lane are levels. Each is set for the rest of its swath and for
the gap after it, and is cleared when the lane's next swath starts or by a
core reset. The ring keeps sticky copies of them.

Care-area maps
--------------

Run-code bank
~~~~~~~~~~~~~

The map of one die, for one swath and one tap, is a list of 32-bit codes at
word addresses 0 to 511 of the lane's run-code bank (0 to 1,023 in the 1K
derivative).

======== ========== ========================================================================
bits     field      meaning
======== ========== ========================================================================
31:30    opcode     0 run, 1 end of line, 2 repeat, 3 unused (code error)
29       die_end    end of line and repeat: the die ends after this line
28:24    reserved   written 0, ignored
23:16    region     run: region ID; ignored otherwise
15:0     count      run: length in pixels, at least 16; repeat: N; ignored for end of line
======== ========== ========================================================================

Decoding starts at address 0 when the maps are swapped in. A run gives
``count`` pixels of ``region``. An end of line closes the line that the runs
since the previous line end (or since the die start) have built. A repeat
with count N plays the previous line N more times, and N = 0 plays it no
more. A repeat that follows a repeat plays the same line again. Such a
repeat with N = 0 gives no pixels for its code cycle, so the throughput
guarantee below holds only for maps in which every repeat that follows a
repeat has N of at least 1. After an end
of line or a repeat whose die_end bit is 1, and after every replay that the
repeat asks for, decoding continues at address 0 for the next die. Otherwise
it continues at the next address. Addresses wrap from 511 to 0.

1K derivative: the bank holds 1,024 words, and addresses wrap from 1,023 to 0.
A map may use every word, and a die may end with the code at address 1,023,
after which the next die starts at address 0 as usual. A line whose codes run
past address 1,023 continues at address 0, and a repeat of such a line plays
it from its first code through the wrap.

For example, a die of 2,000 lines of four runs each is coded in six words:

======= ============== ==================================================
address code           meaning
======= ============== ==================================================
0       ``0x00050010`` run of 16 pixels, region 5
1       ``0x00070020`` run of 32 pixels, region 7
2       ``0x00050010`` run of 16 pixels, region 5
3       ``0x00090040`` run of 64 pixels, region 9
4       ``0x40000000`` end of line (128 pixels, 16 beats)
5       ``0xA00007CF`` repeat 1,999 times, then the die ends
======= ============== ==================================================

The decoder replays a line by going back to its first code when it reads the
end of line, so the repeat is read only once. Each jump costs one cycle of
code reading. A line of at least 64 pixels has at most four runs, so even the
first pass of a line (four runs, end of line, repeat and the jump) takes seven
code cycles against its eight beats, and the decoder keeps ahead of the
pixels at every depth from 16 to 48 (the design plan, "FIFO depth and why it does not stall", derives this).

Threshold bank
~~~~~~~~~~~~~~

Word r (0 to 255) of the threshold bank is the record of region r: bright
threshold in bits 11:0, dark threshold in bits 23:12, and bits 31:24 unused.
``pix_out_threshold`` carries bits 23:0 of the record.

Swaths, fills and swaps
-----------------------

Each lane has two run-code banks and two threshold banks. In each pair one
bank is active, read by the lane, and one is shadow, written by fills. After
a core reset bank 0 of each pair is active. A swap exchanges both pairs at
once in all four lanes, and the lanes then decode from address 0 of their new
active run-code bank.

The host commits each swath's configuration over the ring, tagged with the
swath's 16-bit number. The core takes a commit only while the shadow banks
are free, which means that the last fill was swapped in, or was passed by its
swath and has drained every response and write. Until then the commit stays
pending, and a further commit sets ``OVERRUN`` and is dropped. The first
commit taken after a core reset sets the sequencer's next swath number to its
tag. Each swath start then advances that number by one.

A taken commit starts a fill of all four lanes' shadow banks from frame
memory (`Fetch port`_). When every shadow bank is full, the sequencer swaps
if the fill's tag equals the next swath number, no swath is running, and
either the sequencer is waiting for the first swath (no swath with maps has
started since the core reset, or the last swath was missed) or at most 32
cycles have passed since the end beat of the last swath was on the west pins. A swap reaches all
lanes together and they are primed well within the 64 idle cycles. A fill
that is complete when the last beat of the previous swath is on the west pins,
or up to 8 cycles later, is always swapped in for the next swath. A fill
whose last response beat is taken 40 cycles or more after that beat is never
swapped in for that swath. In between either may happen.

A fill is *passed* when its tag comes before the next swath number in 16-bit
serial order, which means that the tag minus that number, modulo 65,536, is
32,768 or more. That happens when a swath whose number equals the tag starts
before the fill was swapped in, and when the host commits a tag that has
already gone by. In the first case all four lanes flag that swath as missed.
A passed fill still makes all its requests (eight, or twelve in the 1K
derivative) and writes every word, it is never used, and the shadow banks are free once it has drained. The host then
commits again for a later swath. A fill whose tag is later than the next swath
number waits for its swath.

A fill is in time only if it completes during the swath before its own, or
within the 32-cycle limit after that swath ends. The host therefore commits a
swath's configuration while the swath before it is running, or earlier.

``READY`` is 1 from a swap until the next swath start. The front end starts
the first swath after a core reset, and the next swath after a missed one,
only once ``READY`` is 1: a fill that completes while the sequencer waits is
swapped as soon as no swath is running, whenever that is, so a swath started
without ``READY`` could meet a swap in its first cycles. Where nothing holds
the swap back (a fill that completes while the sequencer waits, or one that
completes between swaths within the 32-cycle limit), ``READY`` reaches
the core's status within 40 cycles of the fetch port taking the fill's last
response beat, and the ring's status register within 5 more ring cycles. A
fill that completes during a swath is swapped after that swath ends, and
``READY`` reaches the core's status within 40 cycles of that swath's end beat.

Fetch port
----------

======================== ====== ======= ================================================
port                     dir    width   meaning
======================== ====== ======= ================================================
``fetch_req_valid``      out    1       a request, held until taken
``fetch_req_ready``      in     1       the controller takes the request
``fetch_req_addr``       out    32      byte address, a multiple of 8
``fetch_req_len``        out    8       number of 64-bit beats, less one
``fetch_rsp_valid``      in     1       a response beat
``fetch_rsp_ready``      out    1       the port takes the beat
``fetch_rsp_data``       in     64      word 2i in bits 31:0, word 2i + 1 in bits 63:32
``fetch_rsp_last``       in     1       last beat of a request
======================== ====== ======= ================================================

Both channels are valid/ready: a transfer
happens in a cycle where valid and ready are both 1, and the sender holds its
values until then. ``fetch_req_valid`` comes straight from a register. The
port has one request outstanding at a time, and the controller answers it with
``fetch_req_len`` + 1 beats in address order. The port may hold
``fetch_rsp_ready`` low in any cycle.

A fill makes eight requests, two for each lane, in an order that is free:
256 beats (``fetch_req_len`` = 255) from the lane's run-map base for its
run-code bank, and 128 beats (127) from its threshold-table base. Bits 2:0 of
a base are ignored. Word w of a request is written to address w of the bank.

1K derivative: a fill makes twelve requests, three for each lane, in an order
that is free. Each lane's run-code bank takes two requests of 256 beats (255),
the first from the lane's run-map base to words 0 to 511 and the second from
the base plus 2,048 bytes to words 512 to 1,023, and its threshold bank one of
128 beats (127) from its threshold-table base. Word w of the second run-code
request is written to address 512 + w. The fetch error rules below apply to
each of the twelve requests alike.

1K derivative: from the second cycle after a core reset ends, the port holds
``fetch_rsp_ready`` at 1 in every cycle but the one after each beat that it
keeps, so it takes at most one beat every other cycle. In the first cycle
after the reset ends it is 0, so a beat on the pins then is taken in the next
cycle. A fill moves 5,120 words in 2,560 beats. With a controller that
takes each request at once, sends its first beat L\ :sub:`m` cycles later
and then a beat in every cycle in which the port is ready, a fill completes
within 5,120 + 12 (2 + L\ :sub:`m`) cycles of its first request. A swath shorter than
that can't be followed by fresh maps, since the next fill starts only at the
swap before it ("Contagem-CAE design plan", section "Fill and swap").

A response beat with ``fetch_rsp_last`` different from the port's own count,
or a beat with no request outstanding, sets the core's fetch error level,
which stays at 1 until the next fill starts or a core reset. The port counts
the beats itself, and drops a beat with no request outstanding.

The frame-memory controller's fetch channel is reset by the same ``rst_n``, so
no response to a request from before a core reset arrives after it.

Register ring
-------------

======================= ====== ======= ============================================
port                    dir    width   meaning
======================= ====== ======= ============================================
``ring_in_data``        in     8       byte from the previous node
``ring_in_frame``       in     1       first byte of a frame
``ring_out_data``       out    8       byte to the next node
``ring_out_frame``      out    1
======================= ====== ======= ============================================

All four ports are timed on ``ring_clk``. Every byte passes to the outputs one
ring cycle after it arrives. A frame is four bytes on consecutive cycles, the
first with ``ring_in_frame`` at 1. A frame bit inside a frame starts a new
frame, and the node ignores the rest of the old one.

====== ================================================================================
byte   content
====== ================================================================================
0      bits 7:6 operation (1 write, 2 read, 0 and 3 pass unchanged), bits 5:0 node address
1      register address
2      write data; for a read, this node puts the register's value here
3      response: this node sets bit 0 (taken), and bit 1 for an address outside the map
       (a read of such an address returns 0 in byte 2)
====== ================================================================================

The node's address is 5 (parameter ``RING_NODE``). A frame to any other node
passes unchanged. A write takes effect at the edge that passes byte 2, and a
read returns the value at that same edge. A read of a register in the cycle
in which hardware changes it returns the old or the new value; which one is
free. A write to a read-only register, or to an address outside the map,
changes nothing.

==================== ========== ======= ===========================================================
address              name       access  content
==================== ========== ======= ===========================================================
``0x00 + 8k + i``    RUN_BASE   RW      byte i (0 = least significant) of lane k's run-map base
``0x04 + 8k + i``    THR_BASE   RW      byte i of lane k's threshold-table base
``0x20``, ``0x21``   SWATH_TAG  RW      tag of the next commit, low and high byte
``0x22``             COMMIT     W       any write commits; reads 0
``0x23``             SNAPSHOT   W       any write requests a copy of the swath count; reads 0
``0x24``, ``0x25``   SWATH_CNT  R       swath starts since the core reset, from the last snapshot
``0x26``             STATUS     R       bit 0 READY, 1 COMMIT_PENDING, 2 SNAPSHOT_PENDING, 3 FILL_BUSY; bits 7:4 read 0
``0x27``             FLAGS      R/W1C   bit 0 OVERRUN, 1 CORE_RESET, 2 FETCH_ERROR, 3 MASKED (from release 1.5)
``0x28``             LANE_ERR0  R/W1C   lane 0 flags in bits 3:0, lane 1 in bits 7:4
``0x29``             LANE_ERR1  R/W1C   lane 2 flags in bits 3:0, lane 3 in bits 7:4
``0x2A``             ID         R       ``0xCA``
``0x2B``             REV        R       the register map's revision: ``0x11`` from release 1.1, ``0x15`` from release 1.5,
                                        ``0x16`` from release 1.6, ``0x20`` in the 1K derivative
``0x2C``             LANE_MASK  RW      bit k masks lane k's flags (bits 3:0); bits 7:4 read 0; from release 1.1
==================== ========== ======= ===========================================================

Release 1.0 ends its map at ID (``0x2A``), so there a frame to ``0x2B`` or
``0x2C`` gets the outside-the-map bit. From release 1.1 the map ends at
LANE_MASK: ``0x2D`` and above are outside it.

Addresses 0x00 to 0x21 are staging registers, reset to 0, and reads return
what was written. A write to COMMIT while no commit is pending copies them
into the hold registers in that ring cycle and raises the commit request.
The core takes the commit once its shadow banks are free, copies the hold
registers in one core cycle and acknowledges. ``COMMIT_PENDING`` is 1 from the
commit until the acknowledge has returned and fallen again. A write to COMMIT
while it is 1 sets ``OVERRUN`` and changes nothing else. Ring writes never
wait, and a write to the staging registers during a fill has no effect on it.

SNAPSHOT works alike with its own request: the core keeps a copy of its swath
count that follows the count while no snapshot is pending and holds still
while one is, and the ring copies it into SWATH_CNT when the acknowledge
arrives. A SNAPSHOT write while ``SNAPSHOT_PENDING`` is 1 sets ``OVERRUN``.

FLAGS and LANE_ERR bits are sticky: hardware sets them, and writing 1 to a
bit clears it. If hardware sets a bit in the cycle in which it is cleared, it
stays set. ``CORE_RESET`` is set while the core is in reset, after a ring
reset, and is cleared by writing 1. ``FETCH_ERROR`` and the lane flags are
set from synchronized core levels, in every ring cycle in which the level is
1, so a bit cleared while its level is still 1 is set again.

From release 1.6, and in the 1K derivative, the core holds the fetch error
level and the sixteen lane flags on their way to the ring. A held level rises
in the cycle after its level and falls in the cycle after its level falls, but
not before two ticks of a free-running count of 8 core cycles have passed
since it rose. It is therefore 1 for at least 10 core cycles (71 ns at
7.14 ns, more than two ring periods), at most 17 after a short set, and a
level that has been 1 for 17 core cycles or more is followed one cycle late.
Each set reaches its sticky copy within two core cycles and three ring
cycles, also when the core clears the level one cycle after setting it, by a
fill start or a swath start, or by a core reset that comes after the next
rising edge of ``clk``. A clear of the sticky copy sticks from three ring
cycles after the held level has fallen. A ring reset clears the held levels,
and a core reset leaves them to fall as above. In releases 1.0 to 1.5 the ring
samples the levels as the core sets them, so a level that is 1 for less than
a ring period can be missed.

READY and FILL_BUSY are synchronized core levels. ``FILL_BUSY`` is 1 from the core taking a commit until its fill has
written every word.

LANE_MASK (from release 1.1) holds one bit for each lane, and the ring reset
clears it; a core reset leaves it as it is. While bit k is 1, lane k's four
levels set nothing in LANE_ERR0 and LANE_ERR1, and the other lanes' flags work
as before. Bits that are already set stay set until they are written with 1,
and a write of 1 while the lane is masked clears them for as long as the mask
stays. The mask acts in every ring cycle after the edge that writes it: the
levels sampled at that edge itself still meet the old mask. So when bit k
returns to 0 while lane k's level is still 1, the flag is set again at the
next ring edge, one cycle after the write. Bits 7:4 of a write are dropped,
and a write to REV changes nothing.

MASKED (FLAGS bit 3, from release 1.5) tells that a masked lane's level was
up, so that software sees that something was suppressed without unmasking the
lane. It is set at every ring edge at which, for some lane k, LANE_MASK bit k
is 1 and at least one of lane k's four synchronized levels is 1. The mask
that counts is the one that stood before the edge, as for LANE_ERR. It is
sticky and cleared by writing 1, like bits 0 to 2, and a set in the cycle of
the clear wins, so a clear while a masked lane's level is still 1 leaves it
set. The ring reset clears it, and a core reset leaves it as it is. Bits 7:4
of FLAGS read 0.

For example, let lane 2's first synchronized level be 1 at every ring edge
from edge n on, with LANE_MASK at 0 until a write of ``0x4`` takes effect at
edge m > n. LANE_ERR1 bit 0 is set at edge n, and at edge m too, since the
levels sampled there meet the old mask. MASKED stays 0 through edge m and is
set at edge m + 1 and at every edge after it. If a write of ``0x0`` to
LANE_MASK then takes effect at edge p while the level is still 1, MASKED is
set for the last time at edge p, and a write of 1 to FLAGS bit 3 after that
clears it for good, while LANE_ERR1 bit 0 is set again from edge p + 1 on.

REV gives the revision of what the host programs and reads, not of the
layout. Releases 1.2 to 1.4 keep release 1.1's map and read ``0x11``. Release
1.5 adds MASKED and reads ``0x15``. Release 1.6 holds the status levels
(above) and reads ``0x16``. The value changes only with a release that
changes what this section specifies, the map format or the fill.

1K derivative: REV reads ``0x20``, since the derivative's map format and
fill differ from release 1.6's, so that host software can tell a 1,024-word
map from a 512-word one. ID and every other register are release 1.6's.

Write spine and sequencer (lane ports)
--------------------------------------

The lane ``cae_lane`` has the pixel ports of one tap (``pix_in_*`` and
``pix_out_*`` with widths 1, 96, 64 and 192), ``clk``, ``rst_n``,
``test_mode``, ``scan_en``, ``scan_in[1:0]``, ``scan_out[1:0]`` and these. Its
``rst_n`` comes from the top's synchronizer and is timed at the lane as a
synchronous input.

================= ====== ======= ===============================================================
port              dir    width   meaning
================= ====== ======= ===============================================================
``wr_valid``      in     1       a write to a shadow bank of this lane
``wr_bank``       in     1       0 run-code bank, 1 threshold bank (address bits 7:0)
``wr_addr``       in     9       word address (10 bits in the 1K derivative)
``wr_data``       in     32      word
``wr_last``       in     1       last write of the fill to this bank: it sets the bank's full flag
``seq_swap``      in     1       one-cycle pulse: swap both pairs and decode from address 0
``seq_clear``     in     1       one-cycle pulse at the start of a fill: clear both full flags
``seq_idle``      out    1       the lane is between swaths
``seq_full``      out    2       bit 0 run-code shadow full, bit 1 threshold shadow full
``seq_error``     out    4       the lane's error flags (underrun, marker, code, missed)
================= ====== ======= ===============================================================

Every lane port but the clock, reset and test ports is registered on both
sides of the boundary. A beat at the lane's ``pix_in_*`` ports in cycle n is
at its ``pix_out_*`` ports in cycle n + 4.

1K derivative: ``wr_addr`` is ``[9:0]``, and a run-code bank takes writes to
all 1,024 addresses. The top sends a lane's two run-code requests in address
order, and only the last write of the second one carries ``wr_last``, so the
run-code shadow is marked full once all 1,024 words are written. A swap also clears both full flags.
A lane that receives a swap during a swath applies it at once; the
sequencer's 32-cycle limit and the front end's 64 idle cycles keep that from
happening.

Scan
----

In shift mode (``test_mode`` = 1, ``scan_en`` = 1) both clocks run at 25 MHz
and ``scan_in[i]`` shifts through chain i to ``scan_out[i]``. Chains 0 to 7
are the lanes' (lane k holds chains 2k and 2k + 1, its own ``scan_in[0]`` and
``scan_in[1]``), chains 8 to 10 hold the top's ``clk`` flops by region, and
chain 11 holds the ``ring_clk`` flops. In the RTL the scan outputs are 0; the
chains are stitched in the layout. From release 1.5 the MASKED register is in
no chain: its value is not loaded or observed by shift, and it is cleared by
the ring reset.

1K derivative: the MASKED register is synthesized with the rest of the ring
node and is in chain 11 with every other ``ring_clk`` flop.
