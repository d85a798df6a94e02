=========================
Savanna-NLM specification
=========================

Savanna-NLM is a non-local-means denoiser for the luma of the SoC's low-light
color camera. For every output pixel it compares the 5x5 patch around the pixel
with the patches of a 7-row window in the color image and of the same window in
the mono image, shifted by the stereo disparity, and returns the weighted mean of
the candidates' centre pixels. The block is hardened in ASAP7 at 1.2 GHz
(833 ps) as a top level ``nlm_top`` with eight identical hardened tiles
(``nlm_tile``) and 24 line buffers (``fakeram_256x64``). Release 1.0 was the
1.0625 GHz grade (941 ps) of the same design, and section Speed grade 1.2 GHz
gives what the faster clock changed.

The window has W columns, where W is the parameter ``WINDOW_COLUMNS`` of both
``nlm_top`` and ``nlm_tile`` (odd, 5 to 9). W is changed only at its default,
never at an instance. The default is 9, chosen at the first layout of the tile
(section Sizes and margins), and every figure below is given at W = 9 unless it
names W. The RTL and both testbenches work for every odd W from 5 to 9.

Ports, registers and the rules where requests meet are specified in the
Savanna-NLM ports and registers document. The bit-exact reference model is the
package ``nlm_model_pkg`` (model/), which both testbenches use.


Function
========

Stripe coordinates
------------------

The block works on a vertical stripe of the image. An output row has S pixels,
where S is the programmed stripe width (a multiple of 4, from 8 to 1,460). The
sender supplies every margin the filter needs, so the block does no border
padding. Around an output pixel the filter reaches (W+3)/2 columns to each side
((W-1)/2 for the window and 2 for the patch) and 5 rows up and down (3 for the
window and 2 for the patch).

=============================  ================================  =======================
quantity                       rule                              S = 1,456, W = 9
=============================  ================================  =======================
color input row                S + W + 3 pixels                  1,468 pixels, 367 beats
mono input row                 S + W + 66 pixels                 1,531 pixels, 383 beats
color column of pixel x        x + (W+3)/2                       x + 6
mono column of pixel x         x + (W+3)/2 + d                   x + 6 + d
input rows per frame           H + 10 for H output rows
input row of output row y      y + 5 (the window's centre row)
disparity d                    min(disp, 63), one per group
=============================  ================================  =======================

Input rows are padded at the end to a whole beat of four pixels, and the pad
pixels are never used by a result that leaves the block. The mono row carries 63
extra columns to cover the largest disparity. At S = 1,460 it is 1,535 pixels,
which fits the 1,536 pixels of one line buffer.

Output pixels are computed in groups of eight adjacent pixels (x a multiple of
8), and every pixel of a group uses the group's one disparity. When S is 4 mod 8,
the last group of a row is half full, and its upper four results are dropped.

Formats
-------

All arithmetic is exact and in unsigned integers. Pixels are 10 bits.

* The distance D of a candidate is the sum of the 25 absolute differences between
  its patch and the reference patch (15 bits, at most 25 x 1,023 = 25,575).
* Its weight is ``table[min(D >> shift, 31)]``, an 8-bit entry of a 32-entry
  table. The shift is ``shift_color`` for the color window and ``shift_mono``
  for the mono window (4 bits each).
* The centre candidate of the color window is the reference pixel itself. It
  takes ``self_weight`` instead of its table entry. The mono centre takes its
  table entry like any other candidate.
* Over the 14 window rows the tile sums the weights (15 bits) and the products
  of weight and candidate centre pixel (25 bits). With 14 x 9 candidates of
  weight 255, the sums reach 32,130 and 32,868,990, so both widths hold for
  every W.
* The result is ``min(floor((2 * weighted + weights) / (2 * weights)), 1023)``,
  which is the quotient rounded half up, or the reference pixel when
  ``weights = 0``.

Every product has a pixel of at most 1,023, so ``weighted`` never exceeds
1,023 x ``weights``, and the rounded quotient is at most 1,023. The clamp can
therefore never act, and the RTL has no logic for it. The divider produces
exactly 10 quotient bits, which is exact over that whole range. No test can
reach the clamp.

Strips
------

A group is computed in 14 cycles. In each cycle the feeder broadcasts one strip
to all eight tiles. A strip is one window row of candidate patches for the whole
group, 5 pixel rows by W + 11 columns (20 columns, 1,000 bits). For the group at x,
strip column 0 is color column x (or mono column x + d). For window row dy of
output row y, strip row 0 is input row y + 3 + dy, the top row of the patches.

The strip is ordered column-major. The pixel at strip column c, row r sits at
bits ``10*(5c + r)`` and up. Tile k (0 to 7) takes strip columns k to k + W + 3,
which is the contiguous range ``strip_data[50*k +: 50*(W+4)]`` (650 bits), and
computes pixel x + k. Because each slice is one range, the bus is never crossed
on its way along the tiles.

The 14 strips of a group always go out in this order:

=====  ======  ======  ==========================================
row    camera  dy      flags
=====  ======  ======  ==========================================
0      color   0       ``strip_first``
1-3    color   -3..-1
4-6    color   +1..+3
7-13   mono    -3..+3  ``strip_mono``, and ``strip_last`` on row 13
=====  ======  ======  ==========================================

The tile captures its reference patch from row 0 (slice columns (W-1)/2 to
(W+7)/2), so no separate reference is sent. Candidate j (0 to W-1) of a strip is
the patch at slice columns j to j + 4, and its centre pixel is slice column
j + 2, row 2. On row 0, candidate (W-1)/2 is the reference itself and takes the
self weight. The reference centre pixel is slice column (W+3)/2, row 2 of row 0.

As an example, take the group at x = 16 and tile 3. Its pixel is 19, its slice
is strip columns 3 to 15 (color columns 19 to 31), its reference patch is slice
columns 4 to 8, and its reference centre is slice column 6, which is color
column 25 = 19 + 6.


Pipeline and throughput
=======================

Groups follow each other with no idle cycle, also across row ends, so within a
frame the block produces 8 pixels every 14 cycles. The feeder holds, per camera,
a cache of the 11 input rows that a group needs, W + 11 pixels each (2,200 bits
per camera). While the 7 color strips of a group are broadcast, the mono cache
is reloaded for the same group, and while the 7 mono strips go out, the color
cache is reloaded for the next group. A reload has ceil((W + 16) / 6) read
slots (4 at W = 5 and 7, and 5 at W = 9), and each slot reads one word from each
of the camera's 11 buffers in parallel, so at W = 9 the slots take 5 of its 7
cycles. The last slot reads only when a cache column takes a pixel of its word,
which depends on the start offset:

=====  =====  ===============================  =====================
W      slots  start offsets that read the      words read per reload
              last word
=====  =====  ===============================  =====================
5      4      3, 4 and 5                       3 or 4
7      4      1 to 5                           3 or 4
9      5      5                                4 or 5
=====  =====  ===============================  =====================

Color offsets are 0, 2 or 4, so at W = 9 a color reload always reads 4 words,
and a mono reload reads 5 only at offset 5. A group then takes 88 or 99 buffer
reads, against 110 if every slot read. When the last read is left out, the
slot's cycle still runs through the loader with the read mask low on every
buffer and the address held, and the loader's done, busy and release come in
the same cycles as for a full reload. A write to the twelfth buffer in that
cycle goes ahead as usual.

Tile pipeline
-------------

Cycle t is the cycle in which a strip transfers at the tile's port. Without
``hold``, the strip's contents are in the registers below in the cycles given.
The stage count is the same at every W.

==========  ================  ==================================================
cycle       stage             work
==========  ================  ==================================================
t+1         input             strip and flags as received, reference patch (row 0
                              only, loaded at the port edge), registered ``hold``
t+2         distance 1        absolute differences in ones' complement, three
                              3:2 levels (8 rows and 6 missing ones per
                              candidate)
t+3         distance 2        four more 3:2 levels and the carry-propagate add,
                              15-bit distances
t+4         weight            shift, clamp to 31, table look-up, self weight
t+5         products 1        partial products of all W candidates in one tree
                              (5 rows at W = 9), weight row sum
t+6         products 2        product row sum and weight row sum
t+7         accumulate        the two running sums include the row
t+8..t+17   normalize         restoring division, one quotient bit per cycle
t+18        output            ``result_valid`` and ``result_data`` at the port
==========  ================  ==================================================

Each absolute difference takes one 10-bit addition. For a candidate pixel a and
a reference pixel b, a + ~b equals a - b - 1 with a carry out where a > b, and
1,023 - (b - a) without one. The term passed on is the sum where the carry is
set and its complement where it is not, so the term is exactly the absolute difference except
that a positive difference lacks a 1, which is the carry itself. For example,
a = 5 and b = 3 give 1 + the carry 1, and a = 3 and b = 5 give 2 with no carry.
The 25 terms and their 25 missing ones are summed as 26 rows (one row carries a
single missing 1) through seven 3:2 levels to two rows. Every carry row of a
3:2 level has a bit 0 that would otherwise be 0, and the 24 carry rows of the
seven levels take the other 24 missing ones there, so the ones cost no level.
Distance 1 registers the 8 rows left after three levels and the 6 missing ones
that the last four levels take. Until release 1.3 each difference took a
comparator and two subtractors, and a third distance stage held the
carry-propagate add.

The accumulate stage is the critical loop of the design. It holds one 25-bit and
one 15-bit adder, each alone in a one-cycle loop with its load and hold choice.
The sums load a pixel's first row (``strip_first``) in place of adding it and
hold while the stage is frozen, and nothing else sits in that loop.

The normalizer divides ``2 * weighted + weights`` (26 bits) by ``2 * weights``.
In the cycle after row 13 is added it loads the numerator, the divisor, a flag
for ``weights = 0`` and the reference centre pixel. Ten steps follow, each of
which compares the remainder with ``weights`` (both sides of the trial
subtraction halved, so the next numerator bit just passes) and shifts in one
quotient bit. The compare is the borrow of the trial subtraction, so the
divider's one-cycle loop holds a single carry chain. The tenth step writes the quotient, or the reference pixel when
the weight sum is 0, straight into the output register. The divider is busy for
11 cycles per pixel, and pixels reach it at least 14 cycles apart.

The tile's latency, from the cycle in which the row-13 strip transfers at the
port to the cycle in which ``result_valid`` is high, is exactly 18 cycles
without ``hold``, against the 24 allowed (19 cycles up to release 1.3). The tile
testbench measures it in every run but the workload run (``FIGURE
latency_cycles 18`` in each of them).

Hold in the tile
----------------

A strip transfers only in a cycle with ``strip_valid = 1`` and ``hold = 0``, and
the input register loads the strip and its flags only then (from release 1.2;
before, it captured the port in every cycle). Between transfers it holds the
last row, which no stage takes, since every stage behind it is qualified by its
valid bit. The tile registers
``hold`` once, and every stage from distance 1 through the accumulators uses the
registered value as its freeze enable. A transferred strip is therefore always
taken by distance 1 in the next cycle, and each cycle of hold delays every row
still ahead of the accumulators by one cycle. The normalizer and the output
register never freeze, and the ``cfg_`` bus ignores ``hold``.

If ``hold`` is high at the port in cycle h, the last row that can reach the
accumulators does so at the edge that ends cycle h, so its result appears by
cycle h + 12. Results are at least 14 cycles apart, so while ``hold`` stays high
after it rises, at most one result leaves the tile. The tile testbench saw at
most one in every run.

Throughput
----------

At 1.2 GHz, 8 pixels per 14 cycles is 685.7 Mpixel/s (686.0 at an 833 ps period, and 607.1 at the
1.0625 GHz of release 1.0). That rate holds within
a frame for every S that is a multiple of 8 and at least 16. Three cases differ:

* S = 1,460 (4 mod 8). A row has 182 full groups and one half group, so it gives
  1,460 pixels in 183 x 14 = 2,562 cycles, or 684.1 Mpixel/s at 1.2 GHz.
* S = 8. An output row takes 14 cycles, but its mono input row (83 pixels,
  padded to 84) takes 21 beats at one beat per cycle. The input then sets the
  rate to 8 pixels per 21 cycles, or 457 Mpixel/s at 1.2 GHz. At S = 16 the mono row takes
  23 beats against 28 cycles, and full rate returns.
* Frame start. The last output row of a frame keeps 11 buffers of each camera,
  so only one row of the new frame can be written meanwhile. The other ten rows
  arrive after it, 10 x 384 beats = 3,840 cycles (3.2 us) at S = 1,460, about
  1.5 output rows. The ISP's vertical blanking must cover this fill, or the new
  frame starts that much later. The two cycles in which the start gate holds
  color's row 10 (section Pairing frame starts) pass while mono still writes its
  longer row, so they add nothing at full rate.

The figure ``mpixels_per_s`` is measured on the sustained workload at S = 1,456,
with every input valid and the output always ready, from the first output beat of
the second output row to the first beat of the last output row. Both ends fall at
the same phase of a group, so the window holds whole 14-cycle group periods and
leaves out the frame-start fill. (Ending the window at the frame's last beat would
leave out most of the last group's period and read above the rate the pipeline
allows.) At the bench's 833 ps clock the limit is 8 / (14 x 0.833 ns) = 686.0
Mpixel/s. The bench run ``nlm_top_tb +test=workload +period_ns=0.833`` measures
686 Mpixel/s over four output rows in the top's sign-off (run record "Release
1.1"). At 941 ps the same run measured 607.3 (run record "Top bench and the
sustained workload").

The short runs at the stripe extremes (``+test=edges``) print their rates for
information, at the period that sign-off gives the bench. At 941 ps the run read
605.6 Mpixel/s at S = 1,460 over one output row. At S = 8 it reads above the input's rate, because its frame is short and rows written during the
frame-start fill are still ahead of the feeder. The input's rate holds once that
lead is used up.


Units
=====

========================  ====================================================
unit                      job
========================  ====================================================
register port             four-phase request/acknowledge in ``reg_clk``, carried
                          into ``clk`` by two-flop synchronizers
registers                 pending and active configuration, COMMIT, STATUS
stream slaves             port registers, ``tready`` and a small FIFO per input
color and mono writers    4-pixel beats packed into 6-pixel words, written into
                          the buffer that the row control assigns
disparity input           a FIFO of one byte per group, saturation at 63
start gate                when the color and disparity ports take row ends
                          and frame starts, and the pairing after a reset
row control               a ring of 12 buffers per camera, frame ends,
                          abandoned frames and stray frame starts
feeder                    cache loaders, strip sequencer and strip register,
                          tile configuration load
collector                 eight results per group, output FIFO, the luma port,
                          ``hold``
line buffers              24 ``nlm_line_buffer`` wrappers, 12 per camera
tiles                     ``u_tile0`` to ``u_tile7``, tile k computes pixel x + k
========================  ====================================================

Stream slaves
  Each input port has a registered ``tready``, an input register and a FIFO
  (4 beats for color and mono, 8 bytes for disparity). Because ``tready`` is a
  register, a beat can still arrive in the cycle after it falls, so ``tready``
  stays high only while at least two FIFO places will be free. A camera port
  takes no beat that opens a row while 12 rows are held in its ring or queued in
  its FIFO, so a camera never sends a beat of a row that has no buffer. The
  disparity port takes nothing after a byte with ``tuser`` until that byte has
  left its FIFO. Both rules look at the beat that transfers in the same cycle, so
  no further beat follows it. The disparity port, and the color port at the
  points that the start gate chooses, take a beat only after it has been offered
  for a cycle with ``tready`` low (section Pairing frame starts).

Writers
  A writer packs three beats into two words (pixel 6k + i of a row in word k,
  bits 10i+9 to 10i, bits 63 to 60 written 0), keeping 0, 2 or 4 pixels between
  beats, and writes the buffer that follows the complete rows of its ring. A row
  starts only while the ring has a free buffer and ends on ``tlast``. A beat with
  ``tuser`` in the middle of a row also ends the row there. The row is kept as
  complete, and the ``tuser`` beat starts the next row, which is the first row of
  a new frame. Words past 255 are dropped up to ``tlast`` (STATUS bit 1 or 2,
  once per row). The writer passes each row's beat count to the row control.

Disparity input
  It queues each byte with its ``tuser`` and ``tlast`` and saturates the value
  at 63 on the way out. The feeder pops one byte per group, when the group's mono
  load starts.

Row control
  Each camera has a ring of its 12 buffers. Rows take buffers in arrival order,
  across frame boundaries, with no fixed mapping of rows to buffers. The ring
  keeps the base buffer (the oldest complete row), the count of complete rows,
  and for each buffer a flag that its row began with ``tuser`` and the row's beat
  count. The writer fills buffer base + count, which is outside the 11 rows that
  the feeder reads (base to base + 10), so a buffer is never written and read at
  once. After the last group of an output row, each loader releases its base
  row in the cycle of its last read slot, whether or not that slot reads, and
  the writer may use that buffer from the next cycle on. The frame rules that
  the row control applies are given below in section Frames.

Feeder
  It starts an output row at a row boundary (no row in progress, both loaders
  done reading, no configuration load running) when the row control offers one.
  Its pipeline is given below. At the frame start it takes a waiting commit and
  loads the tiles (section Frame start). SRAM reads and cache reloads never stop
  for ``hold``, because a reload always fills the cache that is not being
  broadcast. Only the strip sequencer and the strip register freeze.

Collector
  Each group's tags (first of frame, last of row, half) are queued when its first
  strip leaves and are matched with its results, which all eight tiles return in
  the same cycle. Results pass a one-cycle register into a FIFO of 5 groups and
  leave as two luma beats (tile 0 in bits 9:0 of the first beat, tile 4 in bits
  9:0 of the second), or one beat with ``tlast`` for a half group. At full rate
  ``luma_tvalid`` is low between groups, so the port carries 2 beats in every 14
  cycles. Groups that wait in the FIFO leave back to back. ``luma_tready``
  drives only the output register's enable and the FIFO's read pointer.

Tile
  The stages of the tile pipeline above, and its active configuration registers
  (table, both shifts, self weight), which are loaded over ``cfg_``.

Feeder pipeline
---------------

=========  ======================================================================
stage      work
=========  ======================================================================
decision   a load starts in the very cycle in which the last strip of its cache
           leaves, which W = 9 needs
read       address and read-mask registers drive the SRAM pins, each buffer's
           pins shared with its writer
rotate     the read words are rotated from buffer order to row order (shifts by
           1, 2, 4 and 8 buffers) and registered
align      two successive rotated words, a 6:1 pixel select at the start offset
           (3:1 for color, whose offsets are 0, 2 or 4), written into the cache as
           a 6-pixel chunk
strip      strip register, whose rows shift up by one with the bottom row loaded
           from a 14:1 select, or all five rows loaded from a 5:1 select (color
           dy = 0, -3 and +1, and mono dy = -3)
=========  ======================================================================

The mono start word and offset are the quotient and remainder of
(x mod 6 + d) / 6, added to the color start. Read data
is taken into the rotation register in the cycle after the read, whatever
``hold`` does. After a slot that does not read, the rotation register keeps the
word before it, because the buffers return unknown data then, and the last chunk
takes only pixels of that word.

Frames
------

The row control is either running a frame or seeking the start of the next one,
and it decides only at a row boundary. The window of a camera is ready when its
ring holds 11 complete rows with no frame flag past the base row. It is broken
when a flagged row, complete or still arriving, lies at base + 1 to base + 10,
since it can then never become ready. While running, a boundary is handled in
this order:

#. If a group of the previous row ran without its disparity, the frame is
   abandoned.
#. If the color window is broken, the frame ends. This is how a color ``tuser``
   ends a frame, and it sets no status bit.
#. If the color window is ready and the mono window is broken, the frame is
   abandoned.
#. If both windows are ready and a disparity byte is present, the row is offered
   to the feeder, unless the byte's ``tuser`` does not match "this is row 0", in
   which case the frame is abandoned.
#. Otherwise the row control waits.

At a frame end or an abandon, both cameras release their base row and the
control seeks. An abandon sets STATUS bit 0. While seeking, in every cycle and
for each stream alone, a complete color or mono base row without a flag is
released unread, and a disparity byte without ``tuser`` is dropped. Seeking ends
when both base rows are complete and flagged and pair (section Pairing frame
starts below), and the disparity byte at the head carries a ``tuser`` that no
dropped frame owns. The next row offered is then row 0 of a frame. The block
leaves reset seeking, so a stream that starts in mid-frame is dropped up to its
first ``tuser``, and the lead counts from the reset (section Pairing frame
starts below). Rows of an old frame that are still arriving while the control
seeks are written and released as they complete, so the writers do not stop.
Rows of the new frame wait
instead. A camera that has started one row more than the other since the last
pairing or reset starts no further row until the other starts one, unless the
other's ring is full. Once both base rows are frame starts that pair, the count
restarts from the rows that each ring holds of the new frame, because the
pairing itself waits for color's row 10 (section Pairing frame starts), and a
count carried over from frames of unequal length could hold color short of that
row. The slower camera sets the fill anyway, so this does not delay the frame
start (section Throughput).
A well-formed frame leaves exactly
ten mono rows at its end (the rows of the last window past its base), so STATUS
bit 4 is set when more than ten mono rows are released at one frame end, or when
any disparity byte is dropped.

Each group pops its disparity byte when its mono load starts. If the byte at the
head carries ``tuser`` while a later group of the row waits for it, the byte is
left in place, the remaining groups of the row use d = 0, the row completes and
leaves whole, and the frame is abandoned at the next boundary. The luma stream
therefore carries only whole rows.

The length checks behind STATUS bits 3 and 5 are made where the data is used,
against the stripe width of the frame that the data belongs to, because the rows
and bytes of a frame arrive before its width becomes active at the commit.

Pairing frame starts
--------------------

Frames carry no number, so the row control pairs the frame starts of the two
cameras by their position in rows. From each pairing (the cycle in which a seek
ends) and from reset it counts the lead, which is the color rows released minus
the mono rows released, in a 6-bit signed register that counts while running
and while seeking. Both cameras release together while a frame runs, so after a
frame end the lead is the difference between the two cameras' frame lengths,
and while seeking it tells how far one camera has dropped rows past the other.

A row that a mid-row ``tuser`` ends (a split row) is not counted when it is
released, because it and the flagged row after it come from one input row. The
lead then equals the number of rows of a stray frame, its first, partial row
included, wherever the stray ``tuser`` falls in its row. Each writer marks a row
that it ends at a ``tuser`` beat, and the ring keeps the mark with the row until
the row is released.

* Two flagged base rows pair when the lead lies between -4 and +4.
* A camera's flagged, complete base row is a stray start when the other camera
  has gone more than four rows past it without a frame start of its own. This
  holds when the other camera's base row is known (complete, or being written so
  that its flag is known), and by the lead the other camera is at least four
  rows ahead with an unflagged base row, or more than four rows ahead with a
  flagged one. The stray row is
  released, the seek drops the rest of its frame up to the camera's next flagged
  row, and STATUS bit 0 is set. Both cameras can never be stray at once.
* A reset starts the count as a pairing does. Because neither writer gets more
  than one started row ahead of the other, color and mono stand within three
  rows of each other in their streams whenever a reset falls (one row apart,
  plus a row in progress at each port and, at S = 8, a whole row in a FIFO). The
  first frame starts after the reset therefore pair by position, and a frame
  whose start fell before the reset on one camera is a stray start on the other.
* The lead is the difference of the rows that each camera started since the
  pairing less the difference of the rows that their rings hold. A camera
  starts more than one row ahead of the other only while the other's ring is
  full, which while seeking means that the other holds a flagged base row, and
  that start becomes stray once the lead passes four rows. The lead therefore
  stays within the 12 rows of a ring and a few rows more, and the 6-bit count
  never wraps. After a seek's second stray drop the next starts pair whatever
  the lead, so the count stops there.

The disparity stream is placed by the start gate, which sits between the color
and disparity ports and follows two rules in normal operation:

* The disparity port takes a byte with ``tuser`` only in the same cycle as the
  color beat that completes row 10 of color's frame.
* The disparity port takes the byte that completes its row j (the byte with
  ``tlast``) only once color has completed row j + 10 of the same frame, or has
  begun a later frame.

Neither rule delays an output row by more than a cycle, because row j needs
color rows j to j + 10 and its first disparity anyway. The cycle is lost only at
S = 8 (section Port latencies). To make the two beats transfer together, the
gate peeks at the ports. The disparity port takes a byte only after it has been
on the port for a cycle with ``tready`` low, so it takes at most one byte in two
cycles, and the color port holds back the beat that the length of row 9 marks as
the last of row 10. Each port's beat is registered before the other port acts
on it, and when both beats are held, both ports raise ``tready`` in the same
cycle, which costs two cycles per frame. A disparity start also goes in alone
when a dropped frame owns it, when color's frame ended before its row 10 was
complete (a frame of ten rows or fewer) or its row 10 ended earlier than row 9
said, and when a running row waits for a byte with the disparity FIFO empty
while the port holds a ``tuser``, which means that the disparity frame was too
short. A start that goes in alone after color has begun its next frame is paced
by that frame's rows. While color waits at row 10 for a start, every disparity
row still open ahead of it belongs to a frame that color has left, so those rows
go freely and the start behind them can reach the port.

With these rules the places of the two streams are related at every cycle. Let
c be the number of color rows left before color's next ``tuser`` (a row that has
begun counts), and t the number of disparity rows left before the disparity
stream's next ``tuser`` (its bytes with ``tlast``).

* If the disparity stream has begun color's frame, color has completed at least
  ten rows more of it than the disparity stream has, so c is at most t.
* If it has not, color has not completed row 10, so c is at least H. Color
  completes row 1 of a frame only after the last output row of the frame before
  has released its buffers, and by then the disparity stream has sent all of
  that frame. While color writes row 0 beside that last output row, t is at
  most 1 and c at least H + 9. Either way c is greater than t.

After a ``clk`` reset the gate compares c and t without knowing S or H. Until
color takes its first ``tuser``, both ports are peeked beat by beat, and a color
row and a disparity row end only together, so c - t keeps its value from the
reset:

* If the disparity stream shows a ``tuser`` while color still shows a beat of a
  row, c was greater than t, and that disparity start belongs to the frame that
  color is dropping. Color drops the rest of its frame freely, and the row
  control drops the owed start with its frame (STATUS bit 4). Because the
  disparity stream had not begun color's frame, color had completed at most ten
  rows of it at the reset, so the eleventh color row completed since the reset is
  row 10 or later. The owed start goes in with the color beat that completes
  that row, and its rows follow the second rule from there, so c stays at most t
  as in a running frame. If color's frame ends first, the owed start goes in
  alone when color shows its ``tuser``.
* If color shows its ``tuser`` first, or both show one at once, c was at most t.
  The disparity stream drops the rest of its frame, and its next start belongs
  to color's next frame.

Color takes its first ``tuser`` only when the disparity stream shows the start
that goes with it, and the normal rules apply from there. A color start that is
stray before the first pairing after a reset (mono had begun the next frame
before the reset) owns the disparity start that it would have coupled, and that
disparity frame is dropped as well. Nothing in this depends on the configuration,
so the streams may go on while software writes it again after the reset.

As an example, take S = 96 and H = 20 (30 rows per camera, 20 disparity rows of
12 bytes) with every stream at full rate. A reset falls just after color's first
beat of frame 3, while the disparity stream has 5 bytes of frame 2 left, so c =
30 and t = 1. The first pair drops the rest of color's row 0 with the last
disparity row of frame 2. The disparity stream then shows the start of frame 3
while color shows row 1, so that start is owed. Color drops rows 1 to 9, and
the disparity port takes the start of frame 3 with color's beat that completes
row 10, the eleventh row since the reset. Color drops rows 11 to 29 while frame
3's disparities follow, row j once color has completed row j + 10. Both frames
are dropped, and frame 4 pairs on all three streams. A second reset while color
drops those rows, for instance with 6 of them left, finds c = 6 and t at least
6, so color shows its ``tuser`` first and frame 4 pairs as before.

The disparity byte with ``tuser`` that a pairing found stays at the head until
row 0 of the frame pops it. A frame that ends or is abandoned before its row 0
leaves it there. If that frame had 11 or more rows on either camera, it had
disparities of its own, and the byte is dropped while seeking together with the
rest of them (STATUS bit 4) before the next pairing. An abandon before row 0
always has 11 color rows, and for a frame end the mono rows released at that end,
base row included, decide. With fewer rows on both cameras the frame had no
disparity, and the byte belongs to the next frame and stays.

A frame whose starts are dropped as stray on both cameras in one seek owns the
next disparity frame, which is dropped the same way (after the one above when
both apply). A frame that is stray on one camera only owns none, because the
other camera and the disparities went on in the old frame.

As an example, take the stray case of the top testbench at S = 16. Color sends
rows 0 to 5 of frame f and two beats of row 6, then a beat with ``tuser`` that
opens a stray frame f' (the rest of row 6 and rows 7 to 14, nine rows), then
frame g. Mono sends the 15 rows of f, then g. When f' starts, the color window
breaks, so f ends without a row, and both cameras release their base row with
the lead at 0. Color drops five counted rows of f (rows 1 to 5) and the split
row 6, which does not count, and waits at f'. Mono drops its rows of f, and when
its base is row 10 of f, unflagged, the lead is -4 and f' is stray. The
disparity start of f is dropped one row later, when the 11th mono row of f is
released. Color drops f' up to g, mono reaches g, the lead is 0, and g pairs
with g and comes out exact.

The rule has three known limits.

* A stray ``tuser`` that leaves a stray frame of four rows or fewer (the split
  row counted) is taken as a real frame start. The stray frame pairs with the
  other camera's next frame and gives no row, that next frame is lost, and the
  frame after it pairs again, because the lead starts from 0 at the pairing.
* When the two cameras' frames differ in length by more than four rows, the next
  frame start of the camera with fewer rows is taken as stray, and then the other
  camera's start too, because the lead returns to 0 only at a pairing. To keep
  this from going on for ever, a seek drops at most two stray frames; after the
  second, the next frame starts of the two cameras pair whatever the lead. So the
  frame after the faulty one is lost with its disparities and the streams pair
  again at the one after it. When the next frame of the camera with fewer rows
  has within four rows of the difference, only its start is stray, the other
  camera's next start pairs with the frame after it, and the cameras stay one
  frame apart until a reset after which every stream's first beat carries
  ``tuser``.
* When a ``clk`` reset finds the disparity stream behind color and color's
  frame ends fewer than eleven rows after the reset, the owed disparity start is
  taken only once color shows its next ``tuser``. This needs a frame of ten
  output rows or fewer, with the reset at color row H or later. A second ``clk``
  reset after color's last beat of that frame and before the owed start is taken
  (two cycles at full rate, and color's whole pause when it pauses between
  frames) finds both streams at a frame start with c = t = 0, the place of two
  streams in step. The disparity stream then stays one frame behind, and later
  resets in running traffic keep it so, until a reset after which every stream's
  first beat carries ``tuser``. No rule on the ports closes this. The end of
  color's frame shows only with its next ``tuser``, and an owed start taken
  before color's row 10 would put both streams in one frame with c greater than
  t, which a later reset reads as the disparity stream being behind.

The outcome for each kind of malformed input is given in the Savanna-NLM ports
and registers document, section Frames and malformed input.

Frame start
-----------

When the row control offers row 0 of a frame and COMMIT is clear, the row starts
in that cycle, and a COMMIT set later waits for the next frame start. When
COMMIT is set, the feeder first waits until no group is left in the tiles (the
collector's tag count is zero, both caches are consumed and the mono loader is
idle). In the cycle B in which that holds:

===============  ================================================================
cycle            what happens
===============  ================================================================
B                ``cfg_load_busy`` rises, and register writes wait from here on
B + 1            ``commit_take`` for one cycle if COMMIT is still set, and the
                 active set takes the pending set at the end of the cycle. If a
                 write has cleared COMMIT meanwhile, busy falls instead and the
                 row starts without a load.
B + 2 to B + 10  the nine ``cfg_`` words (table words 0 to 7, then word 8 with
                 the shifts and the self weight) are registered from the active
                 set, and each is at the tile ports one cycle later
B + 11           busy is low, and the color load of the frame's first group
                 starts
B + 19           the frame's first strip is at the tile ports
===============  ================================================================

The active stripe width, shifts and table therefore change only between two
frames, and every frame runs on one complete set.

Hold and the collector FIFO
---------------------------

``hold`` is one register in the collector, which drives the ``hold`` pins of all
eight tiles and is also the freeze enable of the feeder's strip sequencer and
strip register, so a strip transfers exactly when ``hold`` is low. The register
is set while the groups in the FIFO and in the result register number at least
2. When it rises, at most one group is already on its way out of the tiles, and
the collector allows two more after ``hold`` reaches the tiles
(``RESULTS_AFTER_HOLD = 2`` in the collector), which gives 2 + 1 + 2 = 5 groups,
the FIFO's depth. The tile delivers at most one, so one place is spare. With
``luma_tready`` always high a group waits at most 2 cycles in the FIFO, so
``hold`` never rises in normal operation.

Port latencies
--------------

These latencies follow from the RTL cycle by cycle and are hidden within a
frame, where rows arrive a whole row ahead of their use.

* Input to first strip. With the feeder waiting at a boundary for a color row and
  the writer's FIFO empty, a last beat that transfers in cycle t completes the
  row in t + 2 (t + 3 when the row ends in a 2-pixel word), the row starts in
  t + 3, the cache is ready at the end of t + 10 (t + 9 at W = 5 and 7), and the
  first strip is at the tile ports in t + 12 (t + 11 at W = 5 and 7). A mono row
  that arrives last is first used by the mono dy = -3 strip 7 cycles later, in
  t + 19 (t + 18 at W = 5 and 7).
* Results to luma. The tiles return a group's results in cycle r. Beat 0 (pixels
  x to x + 3) is at the luma port in r + 3, and beat 1 in r + 4 with
  ``luma_tready`` high.
* S = 8. A disparity row is then its one ``tlast`` byte, which the start gate
  takes only once color has completed row j + 10. When color row j + 10 of
  output row j (j of 1 or more) arrives last, its last beat lets the byte in,
  and everything above comes one cycle later. At W = 9 the first luma beat is
  then at t + 47, or t + 48 when that color row ends in a 2-pixel word, against
  t + 46 and t + 47 otherwise.


Memories
========

Each camera has 12 line buffers of 256 x 64 bits. A buffer holds one input row,
six pixels per word, so up to 1,536 pixels. An output row needs 11 input rows of
each camera, so 11 buffers are read while the twelfth is written. Read data
appears the cycle after the access and is captured then, because the macro's
read data is not held after a cycle without chip enable.

A row is complete in the cycle in which its last word is registered for writing.
That word reaches the SRAM one cycle later, which is one cycle before the
earliest read of it. A buffer passes from the feeder back to its writer only
after the feeder's last read of it for the output row that retires it, and the
writer's first write to it reaches the SRAM two cycles after the last read
slot, which is three cycles after the read when that slot does not read. For
output row y the feeder uses input rows y to y + 10, so once row y is done the
buffer of input row y is free for input row y + 12.

At S = 1,460 and d = 63 the half group at the row end starts at mono column
1,519 and reaches column 1,538, past the 1,535 pixels of the row, and its five
words are words 253 to 257. The word address wraps at 8 bits there, and the
results that use those pixels are the dropped upper half of the group.

Each buffer's clock passes its own clock gate (``nlm_clock_gate``, the kit's ICG
cell), enabled by its chip enable, so an idle buffer draws no clock power. The
kit's model ORs each write into the old word, so the testbenches use a model of
their own (tb/models/) with plain writes and unknown read data after a cycle
without chip enable. The SRAM has typical timing only, so every figure that rests
on it is an estimate.


Clocks, resets and modes
========================

=========  ==========  ================  ================  =======================
clock      port        func              shift             domain
=========  ==========  ================  ================  =======================
clk        clk         833 ps            10 ns             everything but the
                                                           register port front end
reg_clk    reg_clk     5.0 ns            10 ns             register port front end
=========  ==========  ================  ================  =======================

The two clocks are asynchronous. Uncertainty is 28 ps for setup and 8 ps for hold
in both modes, with 5% on-chip variation on cells and nets. Timing is signed off
at SS (0.63 V, 100 C) and FF (0.77 V, 0 C).

======  =========  ===========  =============================================
mode    scan_en    scan_mode    use
======  =========  ===========  =============================================
func    0          0            normal operation
shift   1          1            scan shift, both clocks at 100 MHz
======  =========  ===========  =============================================

Clock tree at the top
---------------------

From release 1.4 the clock reaches the top's own registers (flops and line
buffers, without the clock gates and the tiles) within 35 ps of each other at
SS in func mode. An arrival is taken midway between the early and the late
analysis on sign-off's extraction, as ``make clock-tree-report`` gives it.
Release 1.2 reached 34.6 ps and release 1.3 58.3 ps.

The stream input registers lead on purpose and are not counted in that figure.
Their data come from ports whose delays count from the mean clock arrival, so a
stream input register clocked after the mean needs hold buffers on every input
bit. The flow therefore takes the clock of such a register's gate from one level
higher in the tree. A stream input register may lead the mean arrival of the
top's own registers by at most 40 ps, which stays inside the 41.65 ps (5% of the
period) that sign-off allows a register on a port path. The report counts the
registers behind a stream input gate as leading when they arrive before the mean
on average, lists each such gate with its lead, and fails when a register leads
by more than 40 ps.

Crossings
---------

The only paths between the clocks are the register port's handshake and the two
reset pins. Every other path stays inside one clock, and none inside a clock is
multicycle or false.

.. list-table::
   :header-rows: 1
   :widths: 30 30 18 22

   * - from
     - to
     - kind
     - qualified by
   * - pin ``rst_n``
     - ``u_reset_sync.u_sync`` (clk)
     - reset synchronizer
     -
   * - pin ``reg_rst_n``
     - ``u_reg_port.u_reg_reset_sync`` (reg_clk)
     - reset synchronizer
     -
   * - ``u_reg_port.request`` (reg_clk)
     - ``u_reg_port.u_request_sync`` (clk)
     - two-flop synchronizer
     -
   * - ``u_reg_port.ack`` (clk)
     - ``u_reg_port.u_ack_sync`` (reg_clk)
     - two-flop synchronizer
     -
   * - ``u_reg_port.hold_write``, ``hold_addr``, ``hold_wdata`` (reg_clk)
     - their copy ``u_reg_port.copy_write``, ``copy_addr``, ``copy_wdata``
       (clk)
     - held bus
     - first cycle of the synchronized request
   * - ``u_reg_port.read_data`` (clk)
     - ``u_reg_port.reg_rdata`` (reg_clk)
     - held bus
     - synchronized acknowledge

The held request bus loads only when the handshake is idle, which needs the
returned acknowledge low, which in turn needs the synchronized request to have
fallen, so no ``clk`` register reads the bus while it changes. Only its copy in
``clk`` reads it, in the first cycle in which the synchronized request is high,
and the access runs from the copy in the next cycle. The register block's
enables and its read select then start from ``clk`` registers alone, so that
synthesis gates the pending set's clock, which it does not do where an enable
starts on a bounded crossing. The read data changes only at the next access, after
``reg_rdata`` has taken it.

Each crossing is constrained with a maximum delay that ignores clock latency,
and with no hold check, for the reasons below.

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - paths
     - bound
     - reason
   * - request and acknowledge into their synchronizers
     - 350 ps
     - The first stage of a synchronizer may go metastable, so only the wire
       delay is bounded and a hold check means nothing. The clk side raises
       the acknowledge four ``clk`` cycles after the cycle that catches the
       request, so ``reg_ack`` rises at the access's 5th ``reg_clk`` edge
       only while both wires together take less than 5.0 ns less five
       ``clk`` periods (835 ps); 350 ps each leaves 135 ps of it.
   * - held request bus into its ``clk`` copy
     - 833 ps
     - The copy loads at least two ``clk`` cycles after the first stage
       caught the request, so a bus one period slower than the request still
       meets setup. It is stable from request high until after the
       acknowledge falls.
   * - read data into ``reg_clk``
     - 833 ps
     - It is captured at least two ``reg_clk`` cycles after the acknowledge
       was caught, and it holds until the next access.
   * - reset pins into their synchronizers
     - port budget plus one period (1,303 ps for ``rst_n``, 7.0 ns for
       ``reg_rst_n``)
     - The pins are asynchronous and reach their domains only through the
       synchronizers.

Register port clock gates
-------------------------

Synthesis leaves the register port's held request, its read data and
``reg_rdata`` without clock gates, with their enables as multiplexers, since
the crossings' bounds begin or end at these registers (105 bits in release
1.3, run record "Register port clock gates"). From release 1.4 they take their
clocks from gates that ``nlm_reg_port`` instantiates itself, each an
``nlm_clock_gate`` with ``scan_en`` on its test enable like every other gate.
The ``clk`` copy of the held request has the gates that synthesis infers.

.. list-table::
   :header-rows: 1
   :widths: 30 8 12 20 30

   * - registers
     - bits
     - clock
     - gate
     - enable
   * - ``hold_write``, ``hold_addr``, ``hold_wdata``
     - 41
     - reg_clk
     - ``u_hold_gate``
     - ``start``: the handshake is idle and the registered ``reg_req`` is high
   * - ``read_data``
     - 32
     - clk
     - ``u_read_data_gate``
     - ``access_done``
   * - ``reg_rdata``
     - 32
     - reg_clk
     - ``u_reg_rdata_gate``
     - the ``reg_clk`` reset, or the returned acknowledge of a read

``reg_rdata`` resets synchronously, so its gate also opens while the
``reg_clk`` reset is asserted (the synchronized reset, or ``reg_rst_n`` itself
in scan mode). Without that term the reset would never reach the register. In
shift mode ``scan_en`` opens all three gates, so the chains shift through the
gated registers as through any other. Each register keeps its name, so the
constraints and the crossing list of sign-off name them as before. The bounds
ignore clock latency, so the gate's delay does not enter them. The gate of
``reg_rdata`` takes its enable from the acknowledge's synchronizer, as the
multiplexer did before, and the crossings check counts a gated clock as its
master clock. Sign-off's crossings check passes on the layout with the gates,
with all 73 bits of the two held buses qualified (same run record).

The four one-bit handshake flags with an enable (``request`` and ``reg_ack``
on ``reg_clk``, ``ack`` and ``in_flight`` on ``clk``) stay on the free clocks,
because for a single bit a gate costs more than it saves. Its clock pin loads
the tree with 2.06 fF in every cycle, against the flop's 0.45 fF that it would
stop, and it takes twice the area of the AND-OR cell that serves as the
multiplexer (0.262 against 0.131 um2, all figures from the kit's RVT Liberty
at SS). The port's other registers (``request_in``, ``request_seen`` and the
synchronizers) load in every cycle and have no enable to gate.

Resets
------

``rst_n`` (``clk``) and ``reg_rst_n`` (``reg_clk``) are active low and
asynchronous at the pins. Each passes a two-flop synchronizer, and every other
register resets synchronously, because ASAP7's scan flops have no asynchronous
reset. Data registers that are only read under a valid bit have no reset.

In ``clk`` the synchronizer (``nlm_reset_sync``) has two outputs, and both edges
of the reset reach ``rst_main_n`` exactly one cycle after ``rst_early_n``.

* ``rst_early_n`` resets every ``tready`` register and the luma output valid.
* ``rst_main_n`` resets everything else, the input registers behind ``tready``
  included. A beat that transfers at the first edge of the early reset lands in
  an input register that is not yet in reset, and is then cleared with the rest
  of the domain, so no beat transfers into logic that is in reset.
* The tiles get a register that copies ``rst_main_n``, so they leave and enter
  reset one cycle after the rest of the domain.

The ``reg_clk`` domain has one reset, synchronized in ``nlm_reg_port``, because
that side has no transfer that a port register could lose. With
``scan_mode = 1`` both synchronized resets follow their pins directly. The
tiles' reset register has no such bypass, because it is a scan flop, so in scan
mode the tiles follow ``rst_n`` one cycle late.

A reset of one domain alone does the following.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - reset
     - in its own domain
     - as seen from the other domain
   * - ``rst_n``
     - Every ``clk`` register returns to its default, the configuration
       included (pending and active sets, COMMIT, STATUS, the tiles'
       registers). The frame in progress is lost, and the luma stream can end
       in a partial row. All ``tready`` and ``luma_tvalid`` are low until the
       reset ends. Buffer contents are kept but never used again.
     - The register port keeps running. A new access waits until the ``clk``
       domain has left reset. An access already carried out completes with its
       acknowledge, a read with the value it read, because the acknowledge,
       the register that marks the synchronized request as seen and the
       read-data register have no reset. An access that waits runs after the
       reset on its own address and data, since their ``clk`` copy has no
       reset either.
   * - ``reg_rst_n``
     - The front end's request, its copy of ``reg_req``, ``reg_ack`` and
       ``reg_rdata`` return to 0. An access in progress has been carried out
       once or not at all.
     - Streams and configuration are untouched. The ``clk`` side drops an access
       that it has not yet carried out (a write still waiting for a tile load
       becomes a read and ends), and it returns to idle when it sees the
       request fall.

After a ``clk`` reset, software must write the configuration again. The exact
outcome for each phase of a register access is given in the Savanna-NLM ports
and registers document, section Resets.

Reset lengths
-------------

Every reset is synchronous, so both clocks must run during any reset. A pin held
low for N periods of its clock gives at least N - 1 clean low samples, because
the first sample may be marginal.

===========================  ====================================================
reset                        minimum length at the pin
===========================  ====================================================
``rst_n`` alone              3 ``clk`` cycles (2.823 ns)
``reg_rst_n`` alone          4 ``reg_clk`` cycles (20 ns)
both together, and power-up  both low together for at least 20 ns, with
                             ``rst_n`` rising no earlier than 20 ns after
                             ``reg_rst_n`` falls
===========================  ====================================================

``rst_n`` alone
  The port registers must still be in reset at the first edge of the main reset.
  Otherwise, in the cycle after the early reset ends, they reload from logic that
  is not yet reset (the luma output register would take a beat from the
  collector FIFO at the edge that clears the FIFO). Two early edges are needed,
  so N - 1 >= 2. The tiles' one-cycle later reset costs nothing, because the
  feeder cannot send a strip or a configuration word for thousands of cycles
  after a reset. The register handshake adds nothing, since a ``clk`` reset does
  not disturb it.

``reg_rst_n`` alone
  The front end must not start a new access until the ``clk`` side has let go of
  the old one and any acknowledge it raised has drained out of the synchronizer.
  After the first ``reg_clk`` reset edge R0, the ``clk`` side sees the request
  low by R0 + 3T (T = 833 ps), a one-cycle acknowledge pulse ends by R0 + 4T,
  and with the 350 ps bound on the acknowledge's wire the synchronizer input is
  quiet by R0 + 3.7 ns (R0 + 5.6 ns at the 941 ps of release 1.0, whose bound
  was one period, just over one ``reg_clk`` period, and the count below is
  made for that later time). Its first stage is clean from
  R2 and its second from R3, and the first start after a reset whose last edge
  is Rk reads the second stage at Rk + 1, so k >= 2 and N = 4.

Both together
  At power-up both resets are required. The acknowledge register has no reset and
  becomes known only once the synchronized request is known (as does the
  register that marks it as seen, in the same cycle), which needs the
  ``reg_clk`` reset, and the ``clk`` domain must not leave reset before that.
  With both pins falling at 0 ns, the acknowledge is known by 18.8 ns, while the
  main ``clk`` reset can release no earlier than 20 ns + 3T.

In scan mode both resets follow their pins without the synchronizers, so two
cycles of the 10 ns shift clock cover the early and main offset and the tiles'
register.


Speed grade 1.2 GHz
===================

Release 1.1 runs the same design at 1.2 GHz: ``clk`` is 833 ps in func mode at
SS (0.63 V, 100 C), with hold at FF. The uncertainty (28 ps setup, 8 ps hold),
the 5% variation, ``reg_clk`` at 5.0 ns, the 10 ns shift clocks and every other
target of this specification are unchanged. The specification's limits still
state 941 ps, which is the floor that a layout must meet, and the constraints,
the design files and the testbench runs carry 833 ps.

=====================================  ===============  ===============
figure                                 release 1.0      release 1.1
=====================================  ===============  ===============
``clk`` period (func)                  941 ps           833 ps
throughput, 8 pixels per 14 cycles     607.1 Mpixel/s   685.7 Mpixel/s
bound on the register port crossings   941 ps           833 ps
``rst_n`` into its synchronizer        1,411 ps         1,303 ps
tile latency                           19 cycles        19 cycles
=====================================  ===============  ===============

The port budgets are absolute times (376, 424, 471 and 376 ps, and 2.0 ns at
the register port), so only the inside of the top lost time. The tile keeps
the 565 ps that the top takes of each boundary path, so the tile's own share
fell from 376 to 268 ps. The tile's boundary paths end in registers at its
edge, apart from ``hold`` and ``rst_n``, which reach the clock gates' enables,
and 268 ps covers them.

Timed at 833 ps without being laid out again, release 1.0 missed by 74.2 ps in
the tile, in every stage and in both one-cycle loops, and by 31.3 ps at the
top's stream inputs (run record "Release 1.0 timed at 833 ps"). Three changes
close the grade, and none adds a pipeline stage or touches the accumulator
loops, which stay single-cycle running sums.

* Synthesis builds the tile for 833 ps with the constraints' own 5% derate.
  The carry networks of its sums follow the clock they are given. The tile
  synthesizes to about 22,600 cells in 58.4% of the frozen core.
* The tile's layout keeps the SLVT cells that synthesis chose (16% of its
  cells), where the 941 ps grade swapped them out in the floorplan repair. The
  share stays under the 25% limit at every saved stage.
* The divider takes its compare from the trial subtraction's borrow, so its
  one-cycle loop holds one carry chain in place of two (RTL, section Tile
  pipeline).

The top needed no change of its own beyond the period. Its layout constraints
now time the flops' scan inputs as sign-off does in function, since the 7.5 ns
bound that they had let hold repair lengthen the paths from ``scan_in`` past
833 ps. A scripted timing ECO after detailed routing at each level repairs
what is left, and changes nothing where nothing fails.


Floorplan
=========

Tile
----

The tile is sized at 58% utilization and at most 1.4:1, with routing on M1 to
M5 only. At W = 9 the first placement had a core of 67.0 by 94.0 um with
3,870 um2 of cells (run record "Tile size and the window-column count"). The
signed-off layout of release 1.0 had a die of 68.742 by 95.31 um (core 66.582 by
93.15 um). Its 21,959 cells that remain from synthesis took 3,611.4 um2, 58.2% of
the core, which is the utilization that the floorplan sets. That routed tile's
placed utilization was 64.7% (4,013.6 um2 of cells over the 6,202.1 um2 core,
with the 5,091 cells that layout added), and 65.2% with the tap cells, as the
sign-off reported it (run 2 of the run record "First full pass of both levels").
From release 1.2 the die keeps that outline and the core is sized from the
netlist at 58% inside it (section RTL freeze; run record "Tile core sized inside
the frozen die").

Every port sits on the south edge, in the strip bus's bit order, on M3 and M5 at
every other track. Along 67 um that gives 67 / 0.072 = 930 places on M3 and
67 / 0.096 = 697 on M5, 1,627 in all. The tile has 50(W + 4) + 64 ports (514,
614 and 714 at W = 5, 7 and 9), so every W fits with room to spare. The order
is written by flow/nlm_tile/pin_order.py from the default of
``WINDOW_COLUMNS`` into flow/nlm_tile/pin_order.txt. The strip bits of the west
half of the slice come first, then the control, configuration, result and scan
ports, then the rest of the strip.

Inside, data flows north from the port edge through the distance trees to the
accumulators and back to the normalizer and result register near the edge.

Top
---

The top is about 480 by 250 um (1.9:1) in this plan. The layout computes the die
from the tile's and the line buffer's views, the spine height and the channels,
and the final layout's die is 537.624 by 282.96 um (section RTL freeze).

* A feeder spine at least 45 um tall runs east to west through the middle, and
  the floorplan script stops if the tile rows leave less.
* Four tiles sit north of it (R0, ports facing south) and four south of it (MX,
  ports facing north). A row of four tiles with 10 um channels is
  4 x 67 + 3 x 10 = 298 um wide. The tiles are placed on a 144 nm grid (the
  common step of their M4 and M5 pin tracks), so the built channels are
  9.882 um. Mirroring about the x axis keeps the pin order
  along the edge, so one bus order serves both rows.
* The 12 color buffers stand at the west end and the 12 mono buffers at the east
  end, each group in three columns of four, pins facing the spine. A buffer is
  16.72 by 42.0 um with its pins on one long edge (M4), so a column is 168 um
  tall, and three columns with an 8 um pin channel each take 74 um.
* Height is 94 + 45 + 94 = 233 um and width 298 + 2 x 74 = 446 um before the
  margins and the gaps beside the buffers.
* The color half of the feeder lies in the west half of the spine and the mono
  half in the east. The strip register and its 1,000-bit bus run along the whole
  spine, and M6 over the tiles carries what the spine cannot. The longest strip
  net is about 250 um with a fanout of up to eight tiles.
* The color stream enters the south edge under the color buffers and the mono
  stream under the mono buffers. Disparity and luma pass the south row's middle
  channel to the spine. Along the south edge, west to east, the order is color,
  disparity, luma, mono, which is the order of the ISP neighbours. The register
  port sits on the west edge above the color buffers, and clock, ``rst_n`` and
  the scan ports below them.
* Signals use M1 to M7. Power uses M8 and M9 over everything.

Each SRAM is clocked through its own clock gate, which the tree treats as a
register sink. The top's tree balances each tile's clock pin against the latency
that the tile's timing view gives.


Power
=====

The static IR drop limit of 3% per rail is shared between the levels: 1.0%
inside a tile and 2.0% at the top (7 mV and 14 mV at the typical corner's
0.70 V). Their drops add, because a tile is fed only through its own M5 straps.

The tile's grid ends in M5 straps, which serve as its power pins. The top joins
them through M6 and M7 straps at 2.7 um over each tile and carries its own mesh
on M8 and M9 over the whole die. A tile's whole current enters the top's grid
through the vias where its M5 straps cross those M6 straps, so their pitch sets
most of the top's drop (release 1.3, below).
The SoC feeds the block from bumps over the M9 straps, one 16 um pad per rail
every 50 um, which is about 9 x 5 = 45 pads per rail over the die. Sign-off takes
each pad's footprint on the M9 straps below it as feed points, so the M9 straps
of each rail must lie at most 16 um apart, or a pad could miss its rail.

Each line buffer is counted at 1.0 mW on top of the clock-edge power that its
Liberty charges. The Liberty charges 1.345 pJ per clock edge, both edges
counted, which would be 2.86 mW per buffer with a free-running clock, so each
buffer's clock is gated. A buffer in use was read 5 times in 14 cycles up to
release 1.1, so its gated clock cost about 1.0 mW (an estimate, from a
typical-only model); from release 1.2 a reload reads 4 or 5 words, and the
buffers take 11.29 reads per output pixel on the sustained workload against
13.75. Sign-off's 1.0 mW per buffer comes from the locked limits and stays.

Release 1.2 recovers power at the same grade, with the same function, clock,
outlines and benches. Its targets, at TT on each level's workload at 833 ps:
the tile at most 8.09 mW and the block at most 132.0 mW (10% and 8% below
release 1.1's 8.99 mW and 143.4 mW), judged by sign-off as goals on
``power_mw``; leakage at TT and at SS (100 C, the standby case) no higher than
release 1.1's at each level; the tile's SLVT share no higher than release 1.1's
15.7%; and at most half of release 1.1's hold buffers at each level (tile 832 of
1,664, top 1,547 of 3,095). Every other target of the 1.2 GHz grade holds. The
changes, each from a report of the run records "Where the power goes in release
1.1" and "Power recovery at 833 ps":

* The tile's strip registers (650 bits and the row flags) load only with a
  transfer, so their clock is gated and the distance logic behind them holds
  still between rows (RTL, section Hold in the tile); every stage behind them
  is qualified by its valid bit, so the outputs are unchanged.
* A clock gate takes a register bank of up to 64 bits, one leaf of the tile's
  tree, where synthesis had split each enable into gates of four to six flops.
* The tile's clock tree aims at a 60 ps slew at the registers.
* The feeder leaves out a reload's last line-buffer read when no cache column
  takes its word (section Pipeline and throughput).
* The ECO stage moves cells with setup slack to higher thresholds once the
  layout closes, at the tile.
* Hold is repaired once, after the tree; the scan chains follow the tree's
  leaves; and the tile's inputs carry a minimum delay from the flat timing's
  earliest arrival, less 10 ps (the tile's constraints derive it).
* The tile's core is sized at 58% of the smaller netlist inside the frozen die
  (section RTL freeze).
* At the top, a clock gate takes a register bank of up to 32 bits and the tree
  aims at the tile's 60 ps leaf slew; the flow's constraints time the reset
  pin's path to its synchronizer in one period, so that synthesis gates the
  enables behind the synchronous reset too (run record "Power recovery at the
  top"). The top's own cells went from 24.51 to 20.14 mW.
* Release 1.2.1: the register port copies its held request into ``clk`` so
  that the register block's pending set takes a clock gate (section
  Crossings), the top's synthesis takes no SLVT cell, and the top's ECO
  repairs hold to 6 ps. The top's own cells draw 19.74 mW (run record
  "Release 1.2.1").

Release 1.3 measures the block at its own workload. Up to release 1.2.1 the
tile's power came from its testbench's first run, which holds the tile in 62% of
its cycles, while the top never holds a tile and sends a strip in 99% of the
cycles, with about three times the data activity. From release 1.3 the tile's
sign-off power comes from the testbench's workload run (``+test=workload
+seed=9``, section Verification), from the edge of its first strip to its end,
and the top's power check counts each tile at that figure. The run's duty and
toggle rate at every port of the tile lie within a tenth of those of a tile
inside the top (within 0.02 where the top's figure is below 0.2), and the flat
power run gives the tile on it within 5% of each tile inside the top.

On that run release 1.1's tile (its final netlist and extraction) draws 20.735
mW, and release 1.1's block 237.43 mW: its top's 143.444 mW with each tile's
8.987 mW replaced by 20.735 mW, which is the sum that the top's power check
makes. The power goals of release 1.2 restated on this workload are the tile at
most 90% and the block at most 92% of these, 18.66 mW and 218.4 mW, judged by
sign-off. The static drop at this power must stay within 1.0% in the tile and
2.0% at the top. Every other target of releases 1.1 and 1.2 holds. Release
1.2.1 draws 18.629 mW per tile and 211.69 mW in all on this workload, inside
both goals, and its tile drops 0.35%; but its top dropped 2.10% on VDD and
2.54% on VSS, worst at the tiles' centres. The top's straps over the tiles on
M6 and M7 therefore run at 2.7 um in place of 5.4 um (run record "Release
1.3"). The tile, the RTL and the benches' old runs are unchanged.

=====================  ========================================
figure                 value
=====================  ========================================
block power            211.44 mW at TT on the sustained workload at 833 ps,
                       with each tile at 18.629 mW (run record "Release
                       1.3"; release 1.2.1: 211.69 mW; release 1.1: 237.43
                       mW)
tile power             18.629 mW on the tile testbench's workload run
                       (release 1.1's tile: 20.735 mW)
IR drop, tile          0.35% at that power
IR drop, top           1.43% on VDD and 1.40% on VSS from the bump pads, at
                       that power, worst at the tiles' centres (release 1.2.1
                       at that power: 2.10% and 2.54%)
=====================  ========================================


Release 1.4 recovers power at the block's workload. Its targets, judged by
sign-off as goals on ``power_mw``: the tile at most 85% of release 1.1's
20.735 mW on the tile testbench's workload run (17.62 mW), and the block at most
88% of release 1.1's 237.43 mW (208.9 mW). Leakage at TT and at SS must not
exceed release 1.3's (tile 0.04795 and 0.33180 mW, block 3.48796 and 5.87622
mW), and every other target of releases 1.1 to 1.3 holds. The changes:

* The tile's distance unit takes each absolute difference in ones' complement,
  with one addition in place of a comparator and two subtractions, and adds
  the carry-propagate sum in its second stage, so a third distance stage, one
  centre stage and one flag stage go (section Tile pipeline). The tile's
  latency falls from 19 to 18 cycles.
* The tile is synthesized at a leakage price of 0.25 in place of 0.04, and its
  ECO keeps 8 ps of setup in place of 12 and 16, so that the two full distance
  stages are met with LVT rather than SLVT cells.
* The register port's held request, its read data and ``reg_rdata`` sit behind
  clock gates (section Register port clock gates).
* The top's clock leaves are sized towards the mean arrival after the tree
  (section Clock tree at the top).

=====================  ========================================
figure                 value
=====================  ========================================
block power            200.66 mW at TT on the sustained workload at
                       833 ps, with each tile at 17.234 mW (run record
                       "Release 1.4"; release 1.3: 211.44 mW)
tile power             17.234 mW on the tile testbench's workload run
                       (release 1.3: 18.629 mW)
tile leakage           0.0491 mW at TT and 0.3359 mW at SS,
                       over release 1.3's (the one open target of release
                       1.4)
IR drop, tile          0.33% at that power
IR drop, top           1.28% on VDD and 1.46% on VSS from the bump pads,
                       at that power, worst at the tiles
=====================  ========================================


Sizes and margins
=================

Boundary budget
  The strip, flags, ``hold`` and ``cfg_`` leave a register in the top and end in
  a tile input register, and ``result_`` runs the other way. The top gets 60% of
  the period (565 ps) and the tile 40% (376 ps) at 941 ps. The tile is
  therefore constrained with 565 ps of external delay on each of these ports and
  on its reset, and at 833 ps that leaves the tile 268 ps (section Speed grade
  1.2 GHz). The split stands after the first full pass: in the flat timing of the
  routed top with its tiles (run record "First full pass of both levels") the
  paths across a tile's edge keep 144.8 ps of setup at SS and 50.3 ps of hold at
  FF, and the worst paths lie inside the tiles.

Top port budgets
  The outside takes 376 ps (color, luma), 424 ps (mono) and 471 ps (disparity)
  of each ``clk`` period, and 2.0 ns of each ``reg_clk`` period, counted from the
  mean clock arrival at the port registers. Since every stream port is registered
  at the edge, the inside keeps the rest of the period, less setup and
  uncertainty (833 - 471 = 362 ps at the disparity port, 470 ps at the 941 ps
  of release 1.0). The budgets are absolute times and did not move with the
  clock.

Window columns and the tile size
  W is set at the first layout to bring the tile nearest 26,000 placed cells. The
  tile was synthesized and placed at W = 7 and W = 9 with the same scripts (run
  record "Tile size and the window-column count"). Placement adds about 16% to
  the synthesized count, and W = 9 lands 471 cells above 26,000 while W = 7 lands
  5,551 below, so W is 9.

  ====  ==================  ===============================
  W     synthesized cells   placed cells (logic and taps)
  ====  ==================  ===============================
  7     17,617              20,449
  9     22,647              26,471
  ====  ==================  ===============================

Top size
  The requirements plan a top of 17,000 cells, and the plan corrected that to
  about 29,000 (Savanna-NLM design review, R1), to be corrected again to the
  count of the first synthesis. That synthesis, at W = 7 with the tiles as black
  boxes and clock gating, counted 38,046 cells (10,107 registers). Most of it is
  in the two cache loaders (13,253 cells for mono, 11,315 for color), each of
  which holds 3,300 registers at W = 7 (cache 1,980, rotated word 660 and
  previous word 660), and every register costs an inverter because the kit's
  flops have only QN. The planned size of the top is therefore 38,046 placed
  cells.

  The frozen RTL synthesizes to 33,185 cells at W = 9, and the signed-off
  layout holds 44,487 placed logic cells (run 2 of the run record "First full
  pass of both levels"). Repair removed 483 of the synthesized cells and the
  layout added 11,785: 7,507 repeaters and 481 slew buffers from repair, 2,858
  hold buffers, 515 clock buffers, 222 port buffers, 107 remapped cells and 95
  ties. Of the added cells, 8,688 sit in the 80 um spine between the tile rows
  (6,937 repeaters and resized cells on the strip bus and the other nets into
  the tiles, 1,433 hold buffers and 318 clock buffers), 2,917 sit beside the
  line-buffer columns (1,362 of them hold buffers on the SRAM inputs, which need
  50 ps of hold at every corner) and 180 in the tile channels and the margins.
  The largest saving open in the RTL is to drop the rotated-word register and
  do the rotation and the alignment in one stage after the SRAM, which costs
  margin on the SRAM output path. No function is cut and nothing is added to
  reach a figure.

Planned sizes and the cell limit
  The targets check holds each level's placed logic cells (every standard cell
  with a signal pin, so taps and fill are left out) to a band around its
  planned size. The tile's band is half the step of one change of W. W = 7
  placed 20,449 cells and W = 9 placed 26,471, a step of 6,022, so a tile more
  than 3,011 cells from 26,000 would have come nearer the plan at another W.
  The top's planned size is a count from synthesis, and layout adds the clock
  tree, hold buffers and repeaters to it. The plan puts those at about 5,000
  of its 29,000 cells (17%), and a band of 20% either way holds that addition
  with a few points for the resizing of repair. The same 20% below the plan
  covers a smaller synthesis, such as the 13% by which the frozen RTL at W = 9
  lies under the first synthesis.

  The specification's cell limit is a different figure. It is a ceiling on
  synthesized cells, set at twice each level's estimate (52,000 for the tile,
  34,000 for the top) because synthesis settings alone move a count by about
  half, and the sign-off's size check holds the synthesized count to 1.5 times
  it. The frozen design synthesizes to 22,157 cells for the tile and 33,185 for
  the top.

  ======  =======  ================  =========================================
  level   planned  band              signed-off layout (placed logic cells)
  ======  =======  ================  =========================================
  tile    26,000   22,989 to 29,011  27,050 (+4.0%), 22,157 from synthesis
  top     38,046   30,437 to 45,655  44,487 (+16.9%), 33,185 from synthesis
  ======  =======  ================  =========================================

SLVT
  At most 25% of the cells at each level use SLVT, for the SoC's standby budget.
  The routed tile has 243 SLVT cells of 27,050 (0.90%), and the top 1 of 44,487
  (0.75% with its eight tiles), in the run record "First full pass of both
  levels".


Scan
====

Scan is full muxed-D with ASAP7's SDFH cells, which have only QN, so the chains
invert. The flow swaps the flops after the floorplan and stitches the chains by
location after the first global placement. The tile has four chains
(``scan_in[3:0]``, ``scan_out[3:0]``). The top has its own chains in each clock
domain, joined with the tiles' chains into 16 top chains of balanced length. No
chain mixes clock domains or ends on a synchronizer's first stage. Every clock
gate takes ``scan_en`` on its SE pin. The RTL ties ``scan_out`` to 0, and the
top ties the tiles' ``scan_in`` to 0, because the chains exist only after layout.

Once the clock tree is built, each chain is put in the order of the tree's
leaves, so that a hop mostly runs from a later clock to an earlier one. From
release 1.3 each top chain also starts at the flop with the earliest clock
within 100 um of its ``scan_in`` port, since the hold check of the first hop
sets the port's early arrival against that flop's late clock. The tile keeps
its chains as they were.


RTL freeze
==========

The RTL is frozen as it stands at commit 1a44c4a, where it last changed in
commit 1ba4b6a. The last changes before the freeze came from the first full
pass: the luma port resets ``tuser`` and ``tlast`` with ``tvalid`` (the
four-state simulation found both unknown after reset), and a row that a mid-row
``tuser`` ends no longer counts in the frame-start lead (the top testbench's
case of a stray start five rows before the frame's end). From here on an RTL
change needs a reason from a report, a review or a failing test, and names it
in its commit.

Release 1.1 changed the RTL once since the freeze, for the 1.2 GHz grade: the
tile's divider takes its compare from the trial subtraction's borrow (commit
620f506, from the remainder loop's miss in the run record "Release 1.0 timed at
833 ps"). The division is the same bit for bit, and the pipeline is unchanged.
Release 1.2 changed the tile's input stage and the feeder for power (section
Speed grade 1.2 GHz). Release 1.2.1 changed the register port: the ``clk``
side copies the held request and runs the access from the copy (section
Crossings), since in release 1.2's sign-off power table the register block's
pending set, which held its value without a clock gate, drew 0.407 mW (run
record "Release 1.2.1"). Streams, tiles and the pipeline are unchanged.
Release 1.3 changes no RTL. Release 1.4 gives the register port's held request,
its read data and ``reg_rdata`` clock gates of their own (section Register port
clock gates), because clock gating throughout is a target and synthesis had
left these 105 bits with multiplexers. What the ports show does not change.
Release 1.4 also changes the tile's distance unit for power (section Tile
pipeline), from the breakdown of release 1.3 on the block's workload, in which
the first distance stage's logic, registers and their clock drew 9.56 of the tile's 18.63 mW
(run record "Release 1.4"). The distances are the same bit for bit, and the
tile's latency falls from 19 to 18 cycles.

The streams sit on the south edge of the top in the order of the ISP
neighbours' ports, west to east. The x positions are those of the layout built
from the frozen RTL.

==========  =======================================  ==============
stream      ports, west to east                      x (um)
==========  =======================================  ==============
color       ``color_tdata[39:0]``, ``tuser``,        8.1 to 14.3
            ``tlast``, ``tvalid``, ``tready``
disparity   ``disp_tdata[7:0]``, ``tuser``,          264.8 to 266.4
            ``tlast``, ``tvalid``, ``tready``
luma        ``luma_tready``, ``tvalid``, ``tlast``,  266.6 to 272.7
            ``tuser``, ``luma_tdata[39:0]``
mono        ``mono_tdata[39:0]``, ``tuser``,         523.4 to 529.5
            ``tlast``, ``tvalid``, ``tready``
==========  =======================================  ==============

The outline of each level follows from the tile's cells. Synthesis of the
frozen tile gives 3,585.5 um2 of cells with every flop counted as its scan
twin. At 58% utilization and 1.4:1 that is a core of 66.582 by 93.150 um
(57.8% once snapped to whole sites and rows), and a 1.08 um margin on each side
gives the die. The top's die is then set by the tiles, the line buffers, the
80 um spine and the channels and margins of section Floorplan.

From release 1.2 the die stays at this outline, and the core inside it is sized
from each netlist again at 58%: it keeps the width of 66.582 um inside the
1.08 um margins, so that every port keeps its place on the south edge, and
takes the fewest whole rows that hold the cells, from the south margin up. The
height that is left widens the north margin. The power work of release 1.2 made
the tile's netlist smaller (3,489.4 um2 with scan twins, from 3,624.7 in release
1.1), and the frozen core of 66.582 by 93.150 um would then be only 56.3% full;
335 rows (90.45 um) hold it at 57.9%.

=====  ======================  ======================  ===========
level  die (um)                core (um)               die area
=====  ======================  ======================  ===========
tile   68.742 x 95.310         66.582 x 90.450         6,551.8 um2
top    537.624 x 282.960       535.464 x 280.800       152,126 um2
=====  ======================  ======================  ===========


Verification
============

The tile testbench (``nlm_tile_tb``) checks random and structured strips against
the model, with ``hold`` at every phase and configuration loads between pixels,
and prints ``FIGURE latency_cycles``. Its eight runs (random, structured,
weights, hold, config, reset and latency) all pass at W = 9 in the tile's
sign-off, which reported a latency of 19 cycles, 100% line and branch coverage
(154 lines, 69 branches), 30 of 30 mutants caught and 19 of 20 control mutants
caught (run record "First sign-off of the tile"). From release 1.4, with the
two-stage distance unit, they report 18 cycles (run record "Release 1.4"). The surviving mutant holds the
input stage's ``hold`` at 0 in its transfer term. The tile saw at most one result
while ``hold`` was high, and the bench's assertion on results during hold still
allows two.

A ninth run (``+test=workload +seed=9``) gives the tile the traffic of one tile
under the top's sustained workload. It loads the configuration words that the
feeder loads there and sends one frame of the same surface, stripe, rows and
disparities, with strips back to back and ``hold`` low. Every result is checked
against the model. The run prints ``FIGURE workload_start_ns`` at the edge of
its first strip, where a power window can open, and no latency figure. The
tile's sign-off power comes from this run, from that edge on (section Power).
With it the nine runs reach 100% of the tile's lines and branches.

The top testbench (``nlm_top_tb``) checks whole frames, stalls, malformed input,
realignment after stray frame starts, commits and resets, and measures
``FIGURE mpixels_per_s`` on the sustained workload. Its eight tests run as the
twelve runs that sign-off lists. In the top's sign-off of the run record "First
full pass of both levels" all twelve pass at W = 9 (607.3 Mpixel/s at 941 ps, and
686 Mpixel/s at 833 ps in the run record "Release 1.1"), coverage is
98.96% of lines and 98.34% of branches, and 29 of 30 mutants and 20 of 20
control mutants are caught. The cases each run covers are listed in the
Savanna-NLM design review. The surviving mutant holds the feeder's
``cfg_checked_q`` clear at 0. That flag matters only if COMMIT is set again
between the feeder's check and the row start one cycle later, and register
writes wait in that window, so we know of no stimulus at the ports that can
catch it. In release 1.4's draw the top's benches catch 29 of 30 mutants and 19
of 20 control mutants (98.98% of lines, 98.37% of branches): the second
survivor is a register of a tile's first distance stage that loads under
``hold`` too, which is equivalent to the RTL because the strip registers hold
still under ``hold`` (review table row M3). Gate-level simulation of the bench passes on the synthesized and the
final netlists in the same sign-off. Both testbenches are written from this
specification and the ports and registers document, independently of the RTL.
Resets are applied at exactly the minimum lengths above.

Short scripts of the project cover what the testbenches and sign-off do not.
``make checks`` runs them, on the final layouts except reg_port_timing, which
runs on the RTL, and the own checks' README under verify/ gives their cases and
figures.

===============  ==============================================================
check            what it holds
===============  ==============================================================
scan_shift       every chain of the final netlists shifts a pattern through in
                 exactly its traced length and polarity, in four-state
                 simulation, the top with the tiles' own netlists inside
four_state       no control output is unknown after reset, at both levels
flat_timing      the top with all eight tiles from their own netlists and
                 parasitics has no negative setup or hold slack at SS and FF in
                 both modes, and each tile's accumulator loops are reported
targets          SLVT share, tile utilization and aspect ratio, the top's aspect
                 ratio and channels, and the pin sides and orders of both levels
views            every LEF and Liberty of the hand-off package reads back with
                 the final netlist's pins, directions and bus widths
models           each level's timing models give the boundary slacks of its
                 netlist with the delivered parasitics, within the tolerance of
                 the integration notes
reg_port_timing  on the register port's RTL with each synchronizer wire at its
                 bound, ``reg_ack`` rises and falls at the promised edges at
                 every phase of the two clocks
===============  ==============================================================

All seven pass on the build of the run record "Release 1.3", and
reg_port_timing fails with 420 ps on each wire (the own checks' document
"Register port timing").
