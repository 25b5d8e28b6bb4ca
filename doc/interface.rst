Arenaria-LTL interface
======================

This manual gives everything that can be seen at the ports of ``ltl``: the pixel stream, the result packet, the register ring
with its status, the resets and the frame sequencing rules. A testbench written from it and from the reference model needs no
knowledge of the inside. It covers both revisions of the block, which differ only in the J-lead edge filter (section J-lead
revision).

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Clock
     - Function
   * - ``clk``
     - 1
     - in
     -
     - core clock, 135 MHz (117.5 MHz in release 1.3 and earlier)
   * - ``rst_n``
     - 1
     - in
     - async
     - core reset, active low
   * - ``ring_clk``
     - 1
     - in
     -
     - ring clock, 25 MHz, asynchronous to ``clk``
   * - ``ring_rst_n``
     - 1
     - in
     - async
     - ring reset, active low
   * - ``s_axis_tvalid``
     - 1
     - in
     - ``clk``
     - pixel beat valid
   * - ``s_axis_tdata``
     - 16
     - in
     - ``clk``
     - two pixels, ``[7:0]`` left (even x), ``[15:8]`` right
   * - ``s_axis_tuser``
     - 1
     - in
     - ``clk``
     - first beat of a frame
   * - ``s_axis_tlast``
     - 1
     - in
     - ``clk``
     - last beat of a line
   * - ``m_axis_tvalid``
     - 1
     - out
     - ``clk``
     - result beat valid
   * - ``m_axis_tdata``
     - 64
     - out
     - ``clk``
     - result beat, type in ``[63:62]``
   * - ``m_axis_tlast``
     - 1
     - out
     - ``clk``
     - last beat of a packet
   * - ``ring_si``
     - 1
     - in
     - ``ring_clk``
     - ring serial input
   * - ``ring_so``
     - 1
     - out
     - ``ring_clk``
     - ring serial output
   * - ``ring_shift``
     - 1
     - in
     - ``ring_clk``
     - shift the ring by one bit
   * - ``ring_capture``
     - 1
     - in
     - ``ring_clk``
     - load the status snapshot into the ring
   * - ``ring_update``
     - 1
     - in
     - ``ring_clk``
     - request a transfer of the ring into the core
   * - ``scan_mode``
     - 1
     - in
     - static
     - test mode
   * - ``scan_en``
     - 1
     - in
     - shift clocks
     - scan shift enable
   * - ``scan_in``
     - 8
     - in
     - shift clocks
     - scan chain inputs
   * - ``scan_out``
     - 8
     - out
     - shift clocks
     - scan chain outputs, low while ``scan_mode`` is low

All inputs are sampled on the rising edge of their clock. Both streams are valid-only. There is no back pressure on either.
Cycle numbers below count rising edges of ``clk``. A beat is in cycle *n* when it is sampled by edge *n*.

Pixel stream
------------

A frame is ``H`` lines of ``W`` pixels, two pixels a beat, so a line is ``W/2`` beats. ``W`` and ``H`` are ring fields
(``W`` even, 64 to 2,048, ``H`` 16 to 2,048). The beat with ``s_axis_tuser`` is the first of a frame. The beat with
``s_axis_tlast`` ends a line. Blanking between beats, lines and frames is free, and beats may also be spaced within a line.

The frame ends with the last beat of line ``H-1``. This beat is the frame's last pixel, and its cycle is the reference for the
launch of the result packet.

.. list-table:: Protocol errors
   :header-rows: 1

   * - Case
     - Outcome
   * - Beat before a frame has started, or before the block is ready after a core reset
     - ignored
   * - ``s_axis_tlast`` before beat ``W/2-1`` of a line
     - the line ends there, cause 0 is set
   * - Beat ``W/2-1`` without ``s_axis_tlast``
     - the line ends there, later beats up to and including the next ``s_axis_tlast`` are ignored, cause 0 is set
   * - ``s_axis_tuser`` inside a frame
     - the open frame ends at that cycle with cause 1, and the beat starts a new frame
   * - ``s_axis_tuser`` and ``s_axis_tlast`` on one beat
     - a frame starts and its line 0 ends after one beat (cause 0 unless ``W`` is 2)

A frame cut short by ``s_axis_tuser`` has its end, for the launch, in the cycle of the beat that cut it.

Result packet
-------------

Every frame that ends gets one packet, whose first beat (the header) is on the port exactly 2,800 cycles after the frame's last
pixel. Two exceptions exist and are counted in the status. A frame end that finds six launches already waiting gets no packet,
and a launch that falls while another packet is still on the port is not sent.

A valid frame gets a full packet: the header, five fit beats in the following cycles and then the record beats. The records
are read in address order (row x 64 + lead index), one address a cycle, so the record at address *a* leaves in cycle
launch + 6 + *a*, and addresses without a record leave a gap. ``m_axis_tlast`` is on the last record beat, or on the last
fit beat when there is no record. A full packet occupies the port until cycle launch + 261.

A frame with any of causes 0 to 5 is invalid and gets a header-only packet, one beat with ``m_axis_tlast``.

A core reset ends an open packet at once, without ``m_axis_tlast``. A receiver recognizes the next packet by its header
type and drops the partial one.

.. list-table:: Header beat
   :header-rows: 1

   * - Bits
     - Field
   * - ``[63:62]``
     - 0, header
   * - ``[61:59]``
     - frame tag (frame number modulo 8)
   * - ``[58:51]``
     - cause flags, bit *i* is cause *i*
   * - ``[50]``
     - frame valid, none of causes 0 to 5
   * - ``[49:47]``
     - completed fit passes reported (0 to 4)
   * - ``[46:38]``
     - records in the packet (0 to 256)
   * - ``[37:28]``
     - runs dropped by the tracker in this frame, saturating at 1,023 (runs removed by the J-lead edge filter are not
       counted)
   * - ``[27:12]``
     - frame number since core reset, 16 bits, wrapping
   * - ``[11:0]``
     - 0

.. list-table:: Causes
   :header-rows: 1

   * - Cause
     - Meaning
   * - 0
     - line length error
   * - 1
     - frame cut short by ``s_axis_tuser``
   * - 2
     - frame ended less than 3,300 cycles after the previous frame's end
   * - 3
     - no back-end configuration slot was free at the frame start
   * - 4
     - a profile update found its profile held by an earlier frame and was dropped
   * - 5
     - tracking had not finished at the launch
   * - 6
     - the fit was stopped by the launch before its pass limit or convergence
   * - 7
     - the fit has no valid solution (fewer than four records in pass 1, or the pitch pivot below its threshold)

.. list-table:: Fit beat 0
   :header-rows: 1

   * - Bits
     - Field
   * - ``[63:62]``
     - 1, fit
   * - ``[61:59]``
     - 0, beat index
   * - ``[58:55]``
     - observable flag of each unknown, bit *j* for unknown *j*, of the reported pass, 0 with no completed pass
   * - ``[54]``
     - fit valid
   * - ``[53:51]``
     - completed passes reported (0 to 4)
   * - ``[50:39]``
     - fit finish cycle after the frame's last pixel, saturating at 4,095
   * - ``[38:30]``
     - inliers of the reported pass
   * - ``[29:0]``
     - 0

Fit beats 1 to 4 carry ``[63:62]`` = 1, ``[61:59]`` = beat index *j*, ``[58:32]`` = 0 and ``[31:0]`` = unknown *j-1* of the
reported pass, signed, in bins with 16 fraction bits. The unknowns are defined in the specification, section Fit engine. With no
completed pass all four are 0.

.. list-table:: Record beat
   :header-rows: 1

   * - Bits
     - Field
   * - ``[63:62]``
     - 2, record
   * - ``[61:60]``
     - row
   * - ``[59:54]``
     - lead index *k*
   * - ``[53]``
     - inlier in the reported pass (0 with no completed pass)
   * - ``[52:42]``
     - centre as first bin plus last bin of the run (half bins)
   * - ``[41:31]``
     - width, last bin minus first bin plus 1
   * - ``[30:15]``
     - peak bin value, signed
   * - ``[14:0]``
     - 0

Register ring
-------------

The ring is a 768-bit shift register in the ``ring_clk`` domain. Bit 0 is next to ``ring_si`` and bit 767 drives ``ring_so``.
On a rising edge of ``ring_clk`` with ``ring_shift`` high, every bit moves up by one and bit 0 takes ``ring_si``. A controller
therefore shifts bit 767 of its image first. With ``ring_capture`` high the edge loads the status snapshot into bits 767 to
704 instead of shifting, so ``ring_so`` shows status bit 63 at once and the following bits after each shift.

A rising edge with ``ring_update`` high requests a transfer of the whole ring into the core's staging register. The request
is served only when the previous transfer's handshake has closed; an update during an open handshake is ignored and counted.
An update that finds the handshake closed while the core is in reset is refused (section Resets). For six ring clock edges
after an update that found the handshake closed, taken or refused, ``ring_shift`` and ``ring_capture`` must stay low. A
shift or capture in that window is carried out and counted, and the transfer then either has already taken the contents from
before the shift or is cancelled. A capture in the window loads the count from before its own edge. The whole handshake closes within 0.5 us.

The core checks that the request is still present three core cycles after it copied the ring, so a transfer cut by a ring
reset or a cancelled one is discarded. The staged contents take effect at the next frame start: the front end (intake, line
buffer, Sobel and projection) uses them from that frame's first beat to its last, and the back end (tracker, fit and result
output) keeps its own copy for that frame until its packet has ended. Two back-end copies exist. A frame that starts while
both are held by earlier frames gets none, is not accumulated and is answered with cause 3.

.. list-table:: Ring map (bit = 32 x word + bit in word)
   :header-rows: 1

   * - Word
     - Bits
     - Field
     - Format
     - Default
   * - 0
     - ``[11:0]``
     - frame width ``W``
     - unsigned, pixels
     - 64
   * - 0
     - ``[23:12]``
     - frame height ``H``
     - unsigned, lines
     - 16
   * - 0
     - ``[26:24]``
     - pass limit
     - 1 to 4 (0 counts as 1, above 4 as 4)
     - 4
   * - 1
     - ``[15:0]``
     - tracker high threshold
     - signed
     - 256
   * - 1
     - ``[31:16]``
     - tracker low threshold
     - signed
     - 128
   * - 2
     - ``[11:0]``
     - nominal pitch
     - unsigned, bins with 4 fraction bits
     - 256 (16 bins)
   * - 2
     - ``[23:12]``
     - outlier threshold
     - unsigned, bins with 4 fraction bits
     - 32 (2 bins)
   * - 2
     - ``[24]``
     - J-lead edge filter enable in the J-lead revision, reserved and without effect in the base revision
     - 1 = on
     - 0
   * - 2
     - ``[31:25]``
     - tracker control, reserved
     -
     - 0
   * - 3
     - ``[15:0]``
     - pitch inverse, round(2^21 / nominal pitch field)
     - unsigned
     - 8192
   * - 4 + 5r
     - ``[10:0]``, ``[21:11]``
     - row r window ``x_min``, ``x_max``
     - unsigned, pixels
     - 2047, 0 (empty)
   * - 4 + 5r
     - ``[28:22]``
     - row r lead count (0 to 64)
     - unsigned
     - 0
   * - 5 + 5r
     - ``[10:0]``, ``[21:11]``
     - row r window ``y_min``, ``y_max``
     - unsigned, lines
     - 2047, 0
   * - 5 + 5r
     - ``[28:22]``
     - row r centre lead ``k0``
     - unsigned, half leads
     - 0
   * - 6 + 5r
     - ``[15:0]``, ``[31:16]``
     - row r direction ``cos``, ``sin``
     - signed, 14 fraction bits
     - 16384, 0
   * - 7 + 5r
     - ``[10:0]``, ``[21:11]``
     - row r origin ``x``, ``y``
     - unsigned, pixels
     - 0, 0
   * - 8 + 5r
     - ``[13:0]``
     - row r centre position ``a``, the nominal position of lead ``k0``
     - unsigned, bins with 4 fraction bits
     - 0
   * - 8 + 5r
     - ``[27:16]``
     - row r signed distance ``h`` of the row from the template centre
     - signed, bins
     - 0

Bits not listed are reserved. They shift like the others and have no effect, and they read back as written unless a capture
has loaded bits 767 to 704 in between.

.. list-table:: Status snapshot (ring bits 767 to 704 after a capture)
   :header-rows: 1

   * - Bits
     - Field
     - Domain
   * - ``[63:48]``
     - frames ended since core reset, wrapping
     - core
   * - ``[47:40]``
     - invalid frames since core reset, saturating
     - core
   * - ``[39:32]``
     - causes of the last frame whose launch was sent
     - core
   * - ``[31:24]``
     - runs dropped by the tracker since core reset, saturating (runs removed by the J-lead edge filter are not counted)
     - core
   * - ``[23:12]``
     - fit finish cycle of the last frame whose launch was sent, 0 when that frame ran no fit (cause 3 or 5)
     - core
   * - ``[11:9]``
     - completed passes of the last frame whose launch was sent
     - core
   * - ``[8]``
     - a frame end was not answered since core reset
     - core
   * - ``[7:4]``
     - ring updates ignored since ring reset, saturating
     - ring
   * - ``[3:0]``
     - shifts or captures inside the hold window since ring reset, saturating
     - ring

The core fields are snapshot at each launch that is sent and cross to the ring domain under a handshake of the same kind
as the transfer.
A capture shows the most recent snapshot that has completed its crossing, which lags the launch, or the end of a ring reset
that the launch met, by at most 136 core cycles (1.01 us) at 135 MHz and 118 (1.0 us) at 117.5 MHz. Each crossing carries
the whole snapshot of one launch, the latest when it starts, so a launch followed by another before its crossing starts
may never be shown.

Resets
------

Each reset is asserted asynchronously and released through a two-stage synchronizer in its own domain, with its clock
running. The minimum assertion of ``ring_rst_n`` is three ring periods. The minimum assertion of ``rst_n`` is four core
periods (29.6 ns) at 135 MHz and three at 117.5 MHz, so that the status crossing sees it. ``rst_n`` must rise at least
3.0 ns before the rising edge of ``clk`` that is to count as cycle 1; the testbench changes it 1 ns after a rising edge.

A core reset (``rst_n``) clears every core pipeline and counter, ends an open packet without ``m_axis_tlast``, restores the
default staged, front and back configuration and clears the four profile SRAMs. The pixel input ignores beats until cycle 520,
counting the first rising edge of ``clk`` with ``rst_n`` high as cycle 1. The core reset also clears the core fields of the
status and sends them across as a launch would, cutting a crossing that was in progress, so a capture taken 230 cycles
(1.7 us) or more after the reset ends, and before the next launch, shows them as 0 (200 cycles in the 117.5 MHz grade).

The ring domain keeps running through a core reset, and the ring shifts and captures as usual, but every transfer that the
core reset meets is lost:

- A transfer that the core has committed is lost with the rest of the configuration.
- A request that is still open when ``rst_n`` falls, because the ring has not yet seen the core's acknowledge, is cancelled
  on the next ring edge. The cancel is counted in neither count of the status. A shift or capture in the hold window of
  its update is counted as usual.
- An update that finds the handshake closed, on any ring edge after ``rst_n`` falls up to and including the second ring
  edge after ``rst_n`` rises, is refused. It opens a hold window as a taken update does, and it is not counted, since the
  ignored updates (status ``[7:4]``) are those that meet an open handshake. The third ring edge after the rise is the
  first that can take an update.

The staged configuration after a core reset is therefore the default until a transfer whose update came after the reset has
been committed. The ring may see a change of ``rst_n`` up to one core period late, so an update on a ring edge less than one
core period after the fall may instead be taken and cancelled on the next edge, and a rise less than one core period before
a ring edge may leave one more edge refused. The counts are the same in every case. In the testbench, where ``rst_n``
changes 1 ns after a rising edge of ``clk``, each ring edge sees the level of ``rst_n`` at its own time.

A ring reset (``ring_rst_n``) restores the ring to its defaults, clears the ring counters and drops a transfer in flight, which
the core then discards. It also clears the status copy, and the core then sends its latest snapshot again, so the core
fields read 0 until that copy has crossed, a few ring periods after the release. The core's configuration, any frame in progress and the result stream are untouched. The ring takes its first shift, capture or
update on the third rising edge of ``ring_clk`` after ``ring_rst_n`` rises, since the release passes its two-stage
synchronizer on the first two. ``ring_rst_n`` must rise at least 7.4 ns (one core period, 8.51 ns in the 117.5 MHz grade)
before the rising edge of ``ring_clk`` that is to count as the first.

Test mode
---------

``scan_mode`` is low in functional operation. While it is high every SRAM is disabled, and with ``scan_en`` low and
``rst_n`` high the logic keeps running. A write in that time is lost. A read leaves the macro output, and the read register
behind it, at the data of the last read before ``scan_mode`` rose. A packet reads the record at address *a* in cycle
launch + 3 + *a*, so a record beat whose read falls in that time carries the centre, width and peak of the last record read
before it, with its own row, lead index and inlier flag.

Frame sequencing
----------------

Three rules keep the worst case (three rows closing at the frame end, 64 leads each, four passes) inside the launch window.

1. Frames end at least 3,300 cycles apart.
2. A row that is not among the last three to close closes at least 520 cycles before the frame's last pixel.
3. No row of a frame receives an update less than 1,900 cycles after the previous frame's end.

A frame that breaks rule 1 is marked with cause 2. Rules 2 and 3 are enforced by structure. A profile update that finds its
profile still held by the previous frame is dropped and gives cause 4. A late fourth row delays the tracker, so the fit may be
stopped by the launch (cause 6) or tracking may not have finished (cause 5). In every case the header leaves at 2,800 cycles.

J-lead revision
---------------

The J-lead revision adds the J-lead edge filter of the specification (section J-lead edge filter) to the tracker. Its ports,
ring map, packet, status and timing are those given above. With word 2 bit 24 low it gives every beat and status word of the
base revision, in the same cycle. In the base revision the bit is reserved.

The bit is taken at a frame start like every other back-end field. A transfer that changes it takes effect with the first
frame that starts after the transfer has been committed, and every row of that frame uses it. Frames that started earlier keep
the value of their own start.

With the bit set, the filter is seen in the records of a full packet. Each record beat gives its run's lead sum, from its
centre field and the fields of the frame's configuration (row centre position ``a``, row centre lead ``k0`` and pitch
inverse)::

    lead_sum = k0 * 2^20 + ((centre << 3) - a) * pitch_inverse + 2^20

and ``lead_sum >>> 21`` is the record's lead index, so one lead is 2^21 and a quarter pitch 2^19. The records of one row
leave in the order in which the tracker wrote them, so the last accepted run before a record is the row's previous record in
the packet. The following then holds for each row:

- The lead sums of two consecutive records of the row are at least 2^19 apart (a quarter pitch). A record exactly 2^19
  after the previous one is legal.
- The row's first record has no such limit, since each row's walk starts with no accepted run.
- A run less than 2^19 after the previous record leaves no record and is not counted in header ``[37:28]`` or status
  ``[31:24]``. It does not become the reference for the next run, which is measured from the previous record again.
- A run that the filter keeps is subject to the lead index rules of the base revision. Runs dropped by those rules are
  counted as before and are never the reference.

Neither the launch cycle nor any other cycle of the packet changes. Runs removed by the filter leave no trace at the ports
beyond the missing record, so a testbench compares the records and counts with the reference model, which reports for every
run of every row walk its *P*, its distance from the last accepted run and whether it was filtered.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Meeting
     - Outcome
   * - Two updates of one profile word one or two beats apart
     - both sums are applied, the later beat adds to the earlier beat's result
   * - Port A read and port B write of one profile word in one cycle
     - never happens, the read is not issued and the data is forwarded
   * - Tracker and accumulator on one profile
     - never together, the profile belongs to the tracker from its close until its last zero write
   * - Tracker writes and packet reads on ``u_records``
     - never together, a frame's tracking starts after the previous packet has ended
   * - Ring update during an open handshake
     - ignored and counted in status ``[7:4]``
   * - Template change while earlier frames are in the back end
     - each frame uses the configuration staged at its own start, front and back
   * - Transfer landing while a frame start is taking its copies
     - the transfer is applied after the copies, at the next frame start
