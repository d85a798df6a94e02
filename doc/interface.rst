===================================
Savanna-NLM ports and registers
===================================

``nlm_top`` takes color and mono luma and a disparity stream in, returns
denoised luma, and is configured over a four-phase register port in its own
clock domain. Each ``nlm_tile`` takes strips from the feeder and returns one
result per pixel. The function, the formats and the stripe coordinates are in
the Savanna-NLM specification, section Function. W is ``WINDOW_COLUMNS``
(default 9) and S the active stripe width.


Top ports
=========

.. list-table::
   :header-rows: 1
   :widths: 28 6 8 10 48

   * - port
     - dir
     - width
     - clock
     - function
   * - ``clk``
     - in
     - 1
     -
     - compute clock, 833 ps (941 ps in release 1.0)
   * - ``rst_n``
     - in
     - 1
     - (async)
     - reset of the ``clk`` domain, active low
   * - ``color_tdata``
     - in
     - 40
     - clk
     - four color pixels, leftmost in bits 9:0, rightmost in 39:30
   * - ``color_tvalid``, ``color_tuser``, ``color_tlast``
     - in
     - 1
     - clk
     - beat valid, first beat of a frame, last beat of a row
   * - ``color_tready``
     - out
     - 1
     - clk
     - the block takes the beat
   * - ``mono_tdata``, ``mono_tvalid``, ``mono_tuser``, ``mono_tlast``,
       ``mono_tready``
     - as color
     -
     - clk
     - gain-matched mono pixels, same layout
   * - ``disp_tdata``
     - in
     - 8
     - clk
     - disparity of one group of eight output pixels, saturated at 63 inside
   * - ``disp_tvalid``, ``disp_tuser``, ``disp_tlast``
     - in
     - 1
     - clk
     - byte valid, first byte of a frame, last byte of an output row
   * - ``disp_tready``
     - out
     - 1
     - clk
     -
   * - ``luma_tdata``
     - out
     - 40
     - clk
     - four denoised pixels, leftmost in bits 9:0
   * - ``luma_tvalid``, ``luma_tuser``, ``luma_tlast``
     - out
     - 1
     - clk
     - beat valid, first beat of output row 0, last beat of a row
   * - ``luma_tready``
     - in
     - 1
     - clk
     - the sink takes the beat
   * - ``reg_clk``
     - in
     - 1
     -
     - register port clock, 5.0 ns
   * - ``reg_rst_n``
     - in
     - 1
     - (async)
     - reset of the ``reg_clk`` domain, active low
   * - ``reg_req``, ``reg_write``
     - in
     - 1
     - reg_clk
     - request, and write (1) or read (0)
   * - ``reg_addr``
     - in
     - 8
     - reg_clk
     - word address
   * - ``reg_wdata``
     - in
     - 32
     - reg_clk
     - write data
   * - ``reg_ack``
     - out
     - 1
     - reg_clk
     - acknowledge
   * - ``reg_rdata``
     - out
     - 32
     - reg_clk
     - read data, valid while ``reg_ack`` is high after a read
   * - ``scan_en``, ``scan_mode``
     - in
     - 1
     -
     - shift enable, test mode (both 0 in operation)
   * - ``scan_in``
     - in
     - 16
     -
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     -
     - scan chain outputs (0 in the RTL, chains are stitched in layout)

Every stream port is registered at the edge in both directions, with a skid
buffer behind ``tready``, so no combinational path runs from one port to another
and ``tready`` does not depend on ``tvalid`` in the same cycle.


Streams
=======

The streams follow AXI4-Stream. A beat transfers at a rising edge of ``clk`` at
which ``tvalid`` and ``tready`` are both high. The sender must hold a beat on the
port until it transfers. The block keeps ``luma_tvalid`` and the luma beat
unchanged until the beat transfers, except in a reset.

Input rows
  A color row is S + W + 3 pixels and a mono row S + W + 66 pixels, each padded
  at its end to a whole beat. ``tlast`` marks the last beat of a row, and
  ``tuser`` the first beat of a frame. A frame of H output rows carries H + 10
  rows of each camera. H is not programmed, and the frame ends where the next
  color frame starts.

Disparity
  One byte per group of eight output pixels, in ``disp_tdata[7:0]``,
  ceil(S/8) bytes per output row and H rows per frame. ``disp_tuser`` marks the
  first byte of a frame, and ``disp_tlast`` should mark the last byte of each
  row. The block takes ceil(S/8) bytes per row and does not resynchronize on
  ``disp_tlast``. A value above 63 acts as 63.

Output
  An output row is S/4 beats with ``luma_tlast`` on its last beat.
  ``luma_tuser`` is on the first beat of output row 0 of every frame. Beat 0 of
  a group carries pixels x to x + 3, and beat 1 pixels x + 4 to x + 7. When S is
  4 mod 8 the last group gives one beat instead of two. At full rate
  ``luma_tvalid`` is low between groups, so the port carries 2 beats in every 14
  cycles. Groups that wait in the FIFO leave back to back.

Rates
  The mono port can take one beat per cycle, and so can the color port except
  where the start gate peeks at it (below). Behind each port is a FIFO of
  4 beats (color, mono) or 8 bytes (disparity), and ``tready`` falls when fewer
  than two of its places will be free. The disparity FIFO fills when the feeder
  has not yet reached the groups that its bytes are for. ``tready`` also falls
  in these cases, which keep the streams close to each other and cost no
  throughput at full rate:

  * A camera takes no beat that opens a row while its 12 buffers are taken,
    rows still in its FIFO included.
  * The disparity port, and the color port from a ``clk`` reset until it takes
    its first ``tuser`` and while it holds the beat that completes row 10, raise
    ``tready`` only for a beat that has been on the port for a cycle, so they
    take at most one beat in two cycles there.
  * The disparity port takes a byte with ``tuser`` only in the same cycle as
    the color beat that completes row 10 of color's frame, and color holds that
    beat back until the disparity port has such a byte to take with it.
  * The disparity port takes the last byte of its row j only once color has
    completed row j + 10 of the same frame.
  * The disparity stream takes nothing after a byte with ``tuser`` until the
    frame's first output row uses that byte.

  Behind the FIFOs, a camera's writer that has begun one row more than the
  other's begins no further row until the other does, unless the other's
  buffers are all taken. The streams at the ports follow from that, so that one
  camera can have opened a few rows more than the other (section Pairing frame
  starts of the Savanna-NLM specification gives the bound for a reset).

  The output rate and the frame-start fill are given in the Savanna-NLM
  specification, section Pipeline and throughput.

After a reset of the ``clk`` domain each input stream is taken to be outside a
frame. Its beats are accepted and dropped up to the first beat with ``tuser``.
Until color takes its first ``tuser``, the color and disparity ports take at
most one beat in two cycles, and until one of them shows a ``tuser`` a color row
ends only in the same cycle as a disparity row. A frame that had begun on any
stream before the reset may be lost. Each stream must either go on with the
frame that it was sending when the reset fell, as when only the block is reset,
or begin a frame with its first beat after the reset. Then every frame whose
first beats on all three streams transfer after the reset comes out exact, for
every S and H. A sender that abandons its frames in other ways, for instance by
putting a junk beat with ``tlast`` on an emptied port at the release, can leave
the disparity stream one frame off, and the frames then come out with the
disparities of the frame after them until a reset after which every stream's
first beat carries ``tuser``. The streams may go on while software
writes the configuration again, and a frame that begins before COMMIT runs on
the configuration that is active when it starts. The rule behind this, and the
one case in which a second reset leaves the disparity stream one frame behind (a
color frame that ends fewer than eleven rows after the first reset, with the
second reset in color's pause after it), are given in the Savanna-NLM
specification, section Pairing frame starts. Disparity bytes dropped after the reset set
STATUS bit 4, and so do more than ten mono rows. A stray start sets bit 0.
Color rows dropped there set no bit.

At power-up the streams may already be running, and the block has not paced
them. Its first frames come out exact when every stream's first beat after the
reset carries ``tuser``. A stream that begins in mid-frame is dropped up to its
first ``tuser`` as above, and then the frames are exact only if the first
starts belong together in the way the rule assumes: the two cameras' next
starts are within four rows of each other, and the disparity stream's next
start belongs to color's next frame exactly when color has no more rows left
before its ``tuser`` than the disparity stream has. Otherwise every frame comes
out with the disparities of the frame before or after it. A ``clk`` reset in
that traffic keeps the offset, because the block paces the streams one frame
apart from the first pairing on, and a reset reads them as streams in step. The
offset ends at a reset after which every stream's first beat carries ``tuser``.

Frames and malformed input
--------------------------

A frame ends when the color stream's next frame has begun and the old frame's
remaining output rows can no longer get their color rows. The output rows whose
input rows and disparities have all arrived are produced first. The feeder
begins an output row only when its 11 input rows of each camera and its first
disparity are present, and once begun, a row is always completed, so the luma
stream carries only whole rows, each with its ``luma_tlast``. A frame cut short
simply has fewer rows, and the next frame starts with ``luma_tuser``.

Data that the remaining rows of the old frame still need is never discarded. A
color ``tuser`` alone does not discard mono rows or disparities of the old frame.
Only what is left over once the old frame has ended is dropped, up to each
stream's next ``tuser``. A well-formed frame leaves exactly ten mono rows over
(the window of its last output row past its base), and these are dropped without
a status bit.

A beat with ``tuser`` in the middle of a color or mono row ends that row there,
as ``tlast`` would, and starts the first row of a new frame.

Frames carry no number, so the block pairs the frame starts of the two cameras
by position. From each pairing it counts the color rows released minus the mono
rows released, and two frame starts pair when that count lies between -4 and +4.
A camera's frame start that the other camera has passed by more than four rows
without a ``tuser`` of its own is a stray start, and its frame is dropped up to
that camera's next ``tuser`` (STATUS bit 0). A frame whose starts are stray on
both cameras loses its disparities too. The rule and its limits are given in the
Savanna-NLM specification, section Pairing frame starts.

Malformed input never stops the streams. After every case below but the last
three, the next well-formed frame (all three streams start with ``tuser``, H +
10 rows of the stated length on each camera, H rows of ceil(S/8) disparities)
comes out exact. In a malformed frame, the count and framing of the luma rows
are as stated, but the pixel values of rows that use missing or misplaced data
are not specified. The table leaves out STATUS bit 4, which follows its own rule
in every case. It is set when more than ten mono rows, or any disparity byte,
are dropped at the end of a frame. The byte that carries the ``tuser`` of a
dropped frame counts as well, and it is dropped with that frame when the frame
had 11 or more rows on either camera. A frame that ends or is abandoned early
therefore usually sets bit 4 too.

.. list-table::
   :header-rows: 1
   :widths: 26 40 12 22

   * - input
     - what the block does
     - STATUS bits other than 4
     - luma stream
   * - a color frame of H' + 10 rows, one to four fewer than the mono frame's
     - The frame ends after H' output rows. The mono rows and disparities left
       over are dropped up to their ``tuser``.
     - none
     - H' rows, exact (none if fewer than 11 color rows)
   * - a mono frame with one to four more rows than the color frame
     - The extra mono rows are dropped at the frame end.
     - none
     - exact
   * - a mono frame one to four rows short (it delivers its next ``tuser``
       while the current frame still needs its rows)
     - The rest of the current frame is abandoned and its buffers are freed.
       Color and disparity are dropped up to their next ``tuser``.
     - 0
     - the rows whose mono window lies inside the mono frame, exact
   * - a disparity stream short by whole rows
     - At the first output row whose disparity is the next frame's first byte,
       the frame is abandoned. Color and mono are dropped up to their next
       ``tuser``.
     - 0
     - the rows up to the last complete disparity row, exact
   * - a disparity row short by some bytes (``disp_tlast`` early)
     - Bytes are still taken ceil(S/8) per row, so later groups take the
       following bytes. The group that meets the next frame's first byte and the
       rest of its row use d = 0, that row completes, and the frame is then
       abandoned.
     - 3, 0
     - values unspecified from the first misplaced byte, the last row whole
   * - extra disparity bytes in a row
     - Bytes are still taken ceil(S/8) per row. What is left at the frame end is
       dropped.
     - 3
     - values unspecified from the first misplaced byte
   * - a color ``tuser`` in mid-frame that leaves a stray frame of five rows
       or more (the split row counted)
     - A stray color frame starts there, and the old frame ends at the first
       output row whose color window reaches it. Once mono has dropped more
       than four rows past the stray start, the stray frame is dropped up to
       the next color ``tuser``, and that frame pairs with the next mono and
       disparity frames.
     - 0, and 5 if an output row used the row that the ``tuser`` ends
     - the old frame's completed rows, then the next frame exact
   * - a mono ``tuser`` in mid-frame that leaves a stray frame of five rows or
       more
     - The old frame is abandoned at the first output row whose mono window
       reaches it. The stray mono frame is dropped up to the next mono
       ``tuser``, and that frame pairs with the next color and disparity
       frames.
     - 0, and 5 if an output row used the row that the ``tuser`` ends
     - the old frame's completed rows, then the next frame exact
   * - a color row without ``tlast``
     - It is written together with the next row as one, so the frame has one
       row fewer and one mono row too many.
     - 1 if over 1,536 pixels
     - one row fewer, unspecified values in rows that use the merged row or
       later rows
   * - a row of more than 1,536 pixels (384 beats)
     - Words 0 to 255 are kept, and the rest is dropped up to ``tlast``.
     - 1 (color), 2 (mono)
     - rows that use it are computed from its first 1,536 pixels
   * - a row longer than S + W + 3 (color) or S + W + 66 (mono), within a buffer
     - The extra pixels are written and never read.
     - none
     - exact
   * - a row that ends (``tlast`` or a mid-row ``tuser``) before its stated
       length
     - The row is taken as it is. Pixels past its end are whatever the buffer
       held.
     - 5, if an output row used it
     - rows that use the missing pixels have unspecified values
   * - a color or mono ``tuser`` in mid-frame that leaves a stray frame of
       four rows or fewer
     - It is taken as a real frame start. The stray frame pairs with the other
       camera's next frame and gives no row, and that next frame is then lost.
     - 0, and 5 if an output row used the row that the ``tuser`` ends
     - the old frame's completed rows, no row of the next frame, then the
       frame after it exact
   * - a color frame more than four rows shorter or longer than its mono
       frame (for example a mono frame five rows short)
     - The old frame ends or is abandoned as above. The next frame start of
       the camera with fewer rows is then taken as stray, and then the other
       camera's, and that frame's disparities are dropped with it. A seek
       drops at most two stray frames, so the starts after them pair whatever
       the row count. When the next frame of the camera with fewer rows has
       within four rows of the difference, only its start is stray, the other
       camera's next start pairs with the frame after it, and the cameras stay
       one frame apart until a reset after which every stream's first beat
       carries ``tuser``.
     - 0
     - the old frame's completed rows, no row of the next frame, then the
       streams pair again, or in that case rows of unspecified values until
       such a reset
   * - a ``disp_tuser`` on a byte that is not the first of a frame
     - The frame is abandoned at the row that meets it, and the byte is taken
       as the next frame's first, so the disparity stream can stay one frame
       behind until a reset after which every stream's first beat carries
       ``tuser``.
     - 0
     - the rows before it exact, then unspecified values until such a reset

The length checks behind bits 3 and 5 use the stripe width of the frame that the
data belongs to, because they are made where the data is used. Bit 3 is checked
only on bytes that a group uses, and bit 5 only on rows that an output row used.


Registers
=========

The registers have an 8-bit word address and 32-bit data. Bits not listed read 0
and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 10 12 8 50 20

   * - address
     - name
     - access
     - bits
     - reset
   * - 0x00
     - ID
     - RO
     - 31:0 identification
     - 0x4E4C_4D01
   * - 0x01
     - CONTROL
     - RW
     - 0 COMMIT: writing 1 requests a copy of the pending set at the next frame
       start, and it reads 1 until the copy. Writing 0 has no effect.
     - 0
   * - 0x02
     - STATUS
     - RW1C
     - sticky bits, each cleared by writing 1: 0 frame abandoned, 1 color row
       cut, 2 mono row cut, 3 disparity row length, 4 mono or disparity data
       dropped, 5 short input row
     - 0
   * - 0x03
     - STRIPE
     - RW
     - 10:0 stripe width S. Bits 10:2 read back as written and bits 1:0 read 0.
       The copy to the active set clamps the width, so a value below 8 acts as 8
       and one above 1,460 as 1,460 (a write of 4 reads 4 and acts as 8).
     - 1,456
   * - 0x04
     - SHIFTS
     - RW
     - 3:0 ``shift_color``, 7:4 ``shift_mono``, 15:8 ``self_weight``
     - 0, 0, 255
   * - 0x08 to 0x0F
     - TABLE0 to TABLE7
     - RW
     - TABLEk holds entries 4k to 4k+3, entry 4k+i in bits 8i+7 to 8i
     - 0
   * - others
     -
     -
     - read 0, writes ignored
     -

STATUS bits are set by these events.

===  ====================================================================
bit  set when
===  ====================================================================
0    a frame is abandoned, or a stray frame start is dropped (Savanna-NLM
     specification, sections Frames and Pairing frame starts)
1    a color row reaches word 256 (once per row)
2    a mono row reaches word 256 (once per row)
3    a disparity byte that a group uses has ``disp_tlast`` different from
     "last group of the row"
4    more than ten mono rows are dropped at one frame end, or any disparity
     byte is dropped, the ``tuser`` byte of a dropped frame included
5    a row that an output row used is released with fewer beats than
     ceil((S + W + 3) / 4) (color) or ceil((S + W + 66) / 4) (mono)
===  ====================================================================

Addresses 0x03 to 0x0F hold the pending set, and reads return it. The tiles work
with the active set, which is copied from the pending set only at a feeder frame
start while COMMIT is set. The reset values make the block pass every pixel
unchanged (self weight 255 and a zero table give (2 x 255p + 255) / 510 = p).

To change the configuration, software writes the pending registers and then
writes 1 to COMMIT. Once CONTROL reads 0 again, the frame that has just started
uses the new set.

Collisions
----------

Every write, to CONTROL and STATUS too, waits while the copy and the tile load
are in progress, which is at most 11 ``clk`` cycles and delays ``reg_ack``.
Reads never wait.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - requests that meet
     - outcome
   * - a write to 0x03, 0x04 or 0x08 to 0x0F while COMMIT is set
     - The write lands in the pending set and clears COMMIT in the same cycle,
       so no frame runs with half an update. Software must set COMMIT again.
       A write to CONTROL with bit 0 at 0, to STATUS, to ID or to an unused
       address leaves COMMIT as it is.
   * - a write to a pending register and the frame-start copy
     - If the write is carried out before the load begins, it clears COMMIT and
       there is no copy at this frame start. Otherwise the copy is made from the
       pending set as it was, and the write waits until the tile load ends and
       then lands in the pending set. Either way every frame runs with exactly
       one complete set.
   * - a write of 1 to COMMIT and a frame start
     - If COMMIT is set when the row control offers row 0 of the frame, the copy
       is made at this frame start, and otherwise at the next one. Which applies
       depends on timing that software cannot see, so a testbench must accept
       either, with each frame matching exactly one set.
   * - a write of 1 to COMMIT while it is set
     - It stays set.
   * - a read of CONTROL during the copy
     - It returns 1 before the copy and 0 after it.
   * - a write of 1 to a STATUS bit in the cycle the bit is set by an event
     - The bit stays set, so no event is lost.
   * - a write to ID or to an unused address
     - Ignored, and acknowledged like any write.
   * - an access while the ``clk`` domain is in reset
     - It waits, and is carried out once after the reset ends.

Register port handshake
-----------------------

The port is a four-phase handshake in ``reg_clk``:

#. The master drives ``reg_write``, ``reg_addr`` and ``reg_wdata`` and raises
   ``reg_req``.
#. The block carries out the access and raises ``reg_ack``. For a read,
   ``reg_rdata`` is valid from the rising edge of ``reg_ack``.
#. The master lowers ``reg_req``.
#. The block lowers ``reg_ack``. The master may raise ``reg_req`` again in the
   cycle after it sees ``reg_ack`` low.

``reg_write``, ``reg_addr`` and ``reg_wdata`` must be stable from ``reg_req``
rising until ``reg_ack`` falls. The block holds them from the edge that starts
the access, and the ``clk`` side copies them in the first cycle of the
synchronized request and carries out the access from the copy in the next
cycle. ``reg_rdata`` is loaded only by reads, and after a write
it keeps the value of the last read. ``reg_clk`` may stop while the port is
idle (``reg_req`` and ``reg_ack`` low) and no reset is asserted.

At the func clocks (``clk`` 833 ps, ``reg_clk`` 5.0 ns), ``reg_ack`` rises at
the 5th ``reg_clk`` edge, counting the first edge that samples ``reg_req`` high
as the 1st (the 6th when a synchronizer sample is marginal), plus any wait for
the tile load or a ``clk`` reset. It falls at the 2nd edge, counting the first
edge that samples ``reg_req`` low as the 1st. The own check "Register port
timing" (``make check-reg_port_timing``) holds both edges at every phase of the
two clocks, with the synchronizer wires at their bound. With a master that
answers in one cycle, an access takes about 8 to 9 ``reg_clk`` cycles (40 to
45 ns), so an update of ten writes takes about 0.45 us.


Resets
======

Both reset pins are asynchronous and active low, and each is synchronized
inside, so the block acts on a reset a few edges after the pin falls and leaves
it a few edges after the pin rises. The minimum lengths are given in the
Savanna-NLM specification, section Reset lengths. In the table, edge 1 is the
first ``clk`` edge that samples the pin at its new level. When the pin changes
close to an edge, that edge can miss it and every event comes one edge later.

=====================================================  ===========================
event                                                  ``clk`` edge
=====================================================  ===========================
``rst_n`` falls, ``tready`` and ``luma_tvalid`` low    3
``rst_n`` falls, the rest of the domain in reset       4
``rst_n`` falls, the tiles in reset                    5
``rst_n`` rises, ``mono_tready`` high                  3
``rst_n`` rises, the first mono beat can transfer      4
``rst_n`` rises, a color or disparity beat offered     4
at the release and not held by the start gate
transfers
``rst_n`` rises, a color ``tuser`` with a disparity    6
``tuser`` shown, or a color row end with a
disparity row end, offered at the release, transfer
=====================================================  ===========================

``color_tready`` and ``disp_tready`` rise after a reset only once a beat has been
on the port for a cycle, so with no beat offered they stay low where
``mono_tready`` is high.

The stream port registers are reset one edge before the rest of the domain, so
``tready`` is already low at the first edge at which the logic behind it is in
reset, and no beat transfers until that logic has left reset. A beat that
transfers at edge 3 is lost with the rest of the frame. On the luma port a reset
can cut a row short, without its ``luma_tlast``. The first luma beat after a
reset carries ``luma_tuser``.

Reset during a register access
------------------------------

An access passes four phases:

#. ``reg_req`` is high, and the access is not yet carried out in ``clk``.
#. The access is carried out, and the acknowledge is on its way to ``reg_clk``.
#. ``reg_ack`` is high, and ``reg_req`` is still high.
#. ``reg_req`` is low, and ``reg_ack`` is still high.

The ``clk`` side's acknowledge and the register that marks its synchronized
request as seen have no reset, and follow the synchronized request, so a
``clk`` reset never makes an access run twice. Its copy of the request and its
read-data register have no reset either, so an access that waits through a
``clk`` reset runs on its own address and data, and a read returns its value.

.. list-table::
   :header-rows: 1
   :widths: 10 30 30 30

   * - phase
     - ``rst_n`` alone
     - ``reg_rst_n`` alone
     - both
   * - 1
     - The access waits and is carried out once after the reset ends, on the
       default values. A read returns the default value. A write that was
       waiting for a tile load is carried out once after the reset instead.
     - ``reg_ack`` stays low. The access is carried out once or not at all, and
       a write still waiting for a tile load is never carried out.
     - ``reg_ack`` stays low. The access is carried out once or not at all.
   * - 2
     - ``reg_ack`` rises normally, and a read returns the value it read. A
       write was carried out, and the reset then returns the register to its
       default.
     - ``reg_ack`` never rises for it. The access was carried out once.
     - ``reg_ack`` never rises, and a write is undone by the ``clk`` reset.
   * - 3
     - ``reg_ack`` stays high, and the handshake ends normally.
     - ``reg_ack`` falls in the reset. The access was carried out once.
     - As ``reg_rst_n`` alone, and a write is undone.
   * - 4
     - ``reg_ack`` falls normally.
     - ``reg_ack`` falls in the reset.
     - ``reg_ack`` falls in the reset.

A ``clk`` reset that acts at the very edge at which an access would be carried
out wins, and the access is then carried out once after the reset. A master that
is reset with ``reg_rst_n`` should lower ``reg_req``. If it keeps ``reg_req``
high through the reset, the block sees a new access after the reset and carries
it out again. Every register write but a STATUS clear is harmless to repeat, and
a repeated STATUS clear can clear a bit that was set in between.

Access in the first cycle after a reset
---------------------------------------

* After ``rst_n``: the ``clk`` side starts a waiting access in the first cycle
  after the rest of the domain leaves reset, and it completes normally. A read
  returns the default value.
* After ``reg_rst_n``: ``reg_req`` is sampled at the first edge after the front
  end leaves reset, and the access runs normally.
* A stream beat offered in the first cycle after ``rst_n`` rises waits for
  ``tready`` and transfers normally. Being before any ``tuser``, it is dropped
  unless it starts a frame.


Tile ports
==========

Every tile port is clocked by ``clk`` and sits on the tile's south edge.

.. list-table::
   :header-rows: 1
   :widths: 34 6 14 46

   * - port
     - dir
     - width
     - function
   * - ``clk``
     - in
     - 1
     - compute clock
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low, registered in the top
   * - ``strip_valid``
     - in
     - 1
     - a strip is on the port
   * - ``strip_first``, ``strip_mono``, ``strip_last``
     - in
     - 1
     - row 0, rows 7 to 13, row 13
   * - ``strip_data``
     - in
     - 50(W+4)
     - the tile's slice (650 bits at W = 9), with the pixel at column c, row r
       in bits 10(5c+r)+9 to 10(5c+r)
   * - ``hold``
     - in
     - 1
     - freeze the strip input and the stages up to the accumulator
   * - ``cfg_valid``
     - in
     - 1
     - write a configuration word
   * - ``cfg_addr``
     - in
     - 4
     - 0 to 7 table words, 8 shifts and self weight
   * - ``cfg_data``
     - in
     - 32
     - the word, laid out as TABLEk and SHIFTS
   * - ``result_valid``
     - out
     - 1
     - one cycle per pixel
   * - ``result_data``
     - out
     - 10
     - the result
   * - ``scan_en``
     - in
     - 1
     - shift enable
   * - ``scan_in``
     - in
     - 4
     - scan chain inputs
   * - ``scan_out``
     - out
     - 4
     - scan chain outputs (0 in the RTL)

Tile protocol
-------------

Strips
  A strip transfers in a cycle with ``strip_valid = 1`` and ``hold = 0`` at the
  port. The driver keeps a strip on the port until it transfers. A pixel takes
  14 strips in the order of the Savanna-NLM specification, section Strips.
  ``strip_data`` and the flags are ignored in a cycle without a transfer.

Results
  ``result_valid`` is high for exactly one cycle per pixel, with
  ``result_data``, which keeps its value until the next result. Results leave in
  the order of their pixels. Without ``hold``, ``result_valid`` is high exactly
  18 cycles after the cycle in which the pixel's row-13 strip transfers (19
  cycles up to release 1.3).

Hold
  While ``hold`` is high, no strip transfers and the stages up to the
  accumulator stand still, so no strip is lost or repeated. The normalizer and
  output stage keep running. From the first cycle with ``hold = 1`` and while it
  stays high, ``result_valid`` is high at most once. Each cycle of hold
  delays every pixel that has not yet left the accumulator by one cycle.

Configuration
  A word is written when ``cfg_valid = 1``, whatever ``hold`` is. ``cfg_addr``
  0 to 7 writes table word k (entries 4k to 4k+3, entry 4k+i in bits 8i+7 to
  8i), 8 writes ``shift_color`` (3:0), ``shift_mono`` (7:4) and ``self_weight``
  (15:8), and 9 to 15 are ignored. The reset values are a zero table, zero
  shifts and a self weight of 255. A word at the port in cycle t is active from
  cycle t + 2, and the weight stage of a strip that transferred as early as
  t - 2 already uses it. Words may therefore be written only while no pixel is
  in flight (from the transfer of its row-0 strip to its ``result_valid``). The
  feeder writes all nine words at a frame start, while no group is in flight.

Reset
  ``rst_n`` is sampled at the clock edge. From the first edge with ``rst_n``
  low, ``result_valid`` and ``result_data`` are 0, no strip and no
  configuration word is taken, and pixels in flight are lost. The first strip
  after a reset must be a row 0 (``strip_first``), and its pixel is exact. One
  cycle of reset is enough.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - requests that meet
     - outcome
   * - ``strip_valid`` and ``hold``
     - No transfer. The strip stays on the port.
   * - ``cfg_valid`` and ``hold``
     - The word is written.
   * - ``cfg_valid`` while a pixel is in flight
     - Not allowed, because the pixel may use either configuration. The feeder
       never does it.
   * - a ``strip_first`` in the middle of a pixel
     - The sums restart, and the earlier pixel gives no result. The pixel that
       the new row 0 starts is exact.
   * - a ``strip_last`` without a ``strip_first`` since reset
     - The tile divides whatever the accumulators hold and gives a result of
       unspecified value.
   * - ``hold`` rising while results are due
     - At most one result leaves while it stays high. None is lost or
       repeated.


Scan
====

With ``scan_en = 1`` and ``scan_mode = 1`` the top shifts 16 chains from
``scan_in[15:0]`` to ``scan_out[15:0]`` and the tile 4 chains. ``scan_mode``
also makes both synchronized resets follow their pins. Both are 0 in operation.
The chains invert, because ASAP7's scan flops have only an inverted output.
