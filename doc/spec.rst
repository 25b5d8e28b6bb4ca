Arenaria-LTL specification
==========================

Arenaria-LTL finds the lead tips of a component in a camera frame and fits a periodic lead comb to them. Pixels enter on the
west edge at two a clock. Two Sobel lanes turn them into gradients, a projection unit maps each pixel pair into one bin of up to
four lead-row profiles, and the profiles are accumulated in SRAM. When a row has been fully scanned, an edge tracker turns its
profile into tip records. A fit engine then solves offset, rotation and pitch in up to four outlier-rejecting least-squares
passes. The result packet leaves on the east edge exactly 2,800 core cycles after the frame's last pixel. The block is one flat
level, ``ltl``, in IHP SG13G2, with nine SRAM macros. It is delivered in two revisions, the base revision and the J-lead
revision, which adds an edge filter to the tracker. What is seen at the ports is in the interface manual, and the reference
model (``model/ltl_model.py``) follows this document bit for bit and cycle for cycle in either revision.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Setup uncertainty
     - Domain
   * - ``clk``
     - 7.40 ns (135 MHz)
     - 0.26 ns
     - data path, SRAMs, staged, front and back configuration, status snapshot
   * - ``ring_clk``
     - 40 ns (25 MHz), asynchronous
     - 1.2 ns
     - ring shift register, transfer request, ring counters, status copy

Hold uncertainty is 50 ps in both domains, and OCV is 5% early and late on cells and nets. Mode ``func`` runs both clocks at the
periods above. Mode ``shift`` is the scan shift at 25 MHz with ``scan_mode`` and ``scan_en`` high and both clocks at 40 ns.
Capture uses the functional constraints. With ``scan_mode`` high every SRAM is disabled (``MEN`` low), both synchronized
resets follow their ports directly and ``scan_out`` is driven by the chains. With ``scan_en`` high every clock gate is open
through its test enable. With ``scan_mode`` high and ``scan_en`` low the gates follow their enables, as in functional
operation.

The clock period of 7.40 ns rounds 1/135 MHz (7.4074 ns) down, so the SDC is 7 ps stricter than the target. Release 1.3
and earlier are the 117.5 MHz grade, with 8.51 ns. Every cycle count of this document holds in both grades. A span that the
ring clock sets, such as a transfer or the status crossing, takes more core cycles at 7.40 ns, and the reference model
keeps it as a time (see Timing budget).

Data path
---------

Intake
~~~~~~

``ltl_intake`` counts beats within the line (``x`` = 2 x beat) and lines within the frame, applies the protocol error rules of
the interface manual and marks each accepted beat with ``x``, ``y`` and border flags. At a frame start it takes
``W``, ``H`` and each row's ``y_max`` from the staged configuration and asks the ring unit for a back-end slot. A frame with no
slot is counted through the front end but its beats are not forwarded to the line buffer.

Row close events are timed from the intake, independent of the pipeline depth. Row *r* closes 20 cycles after the last beat of
line ``min(y_max + 1, H - 1)``, or 20 cycles after the frame's end if that comes first. At the frame end (or cut) every row not
yet closed closes, and a frame close event is given, also 20 cycles later. The 20 cycles cover the deepest path from a beat to
its profile write, which the design keeps below 16.

The intake also checks rule 1 (3,300 cycles between frame ends) and reports causes 0, 1 and 2.

Line buffer and Sobel
~~~~~~~~~~~~~~~~~~~~~

``ltl_line_buffer`` holds lines in four single-port 512x32 SRAMs (``u_line0`` to ``u_line3``), four pixels a word, so beat *i*
of a line is half *i* mod 2 of word *i*/2. Line *y* is written into bank *y* mod 4 with the byte mask selecting the half, and
banks (*y*-1) mod 4 and (*y*-2) mod 4 are read at the same word, so no bank is read and written in one cycle. The fourth bank
was released a full line earlier, whatever the blanking.

``ltl_sobel`` has two lanes and forms the 3x3 window on lines *y*-2, *y*-1 and the live line *y*. The gradient of pixel
(*x*, *y*-1) is::

    Gx = (p[x+1][y-2] + 2 p[x+1][y-1] + p[x+1][y]) - (p[x-1][y-2] + 2 p[x-1][y-1] + p[x-1][y])
    Gy = (p[x-1][y] + 2 p[x][y] + p[x+1][y]) - (p[x-1][y-2] + 2 p[x][y-2] + p[x+1][y-2])

Both are 11-bit signed. They are zero on border pixels (``x`` = 0, ``x`` = ``W``-1), and gradient rows exist only for
``y`` = 1 to ``H``-2, computed while live lines 2 to ``H``-1 arrive. The frame's last gradient row is therefore complete a few
cycles after the last pixel.

A line that ``s_axis_tlast`` ends before its last beat gives cause 0, and the later lines of the frame read the pixels
past its last beat as zero. The gradient of the last pair of such a line is free, and so are the dropped-run count, passes
and causes 6 and 7 of its frame and the status count of dropped runs after it.

Projection
~~~~~~~~~~

``ltl_projection`` maps each gradient pair (left pixel at even ``x``, row ``y``) into each of the four rows. With the row's
origin, direction (``cos``, ``sin`` with 14 fraction bits) and window::

    u    = (x - origin_x) * cos + (y - origin_y) * sin          exact, 14 fraction bits of a pixel
    bin  = u >>> 15                                               two-pixel bins, floor
    g    = (-(GxL + GxR) * sin + (GyL + GyR) * cos) >>> 14        gradient of the pair on the row normal, floor

The pair updates row *r* when ``x_min <= x <= x_max``, ``y_min <= y <= y_max`` and ``0 <= bin <= 1023``. Rows may overlap, and
a pair then updates every row that contains it. Both pixels of a beat go into the bin of the left pixel, so each profile takes
at most one update a clock. ``g`` fits 13 bits signed. Each frame's row geometry is copied from the staged configuration
as the frame's start marker passes down the pipeline, so the last beats of the previous frame still use their own template.
The Sobel stage copies the row windows as the marker leaves its history stage and judges each pair's row membership there,
and the projection copies origin and direction as the marker's start position leaves its operand stage. The ring unit
holds a transfer back until the projection reports the copy taken (``front_loaded``).

Profile accumulator
~~~~~~~~~~~~~~~~~~~

``ltl_profile_accum`` (one a row) keeps the row's 1,024 bins of 16 bits in a two-port 512x32 SRAM, bin 2w in bits
``[15:0]`` and bin 2w+1 in bits ``[31:16]`` of word w. Each update reads the word on port A, registers the SRAM output one
cycle later, adds in the next cycle and writes the whole word back on port B in that same cycle. The bin saturates at -32,768
and 32,767. The two following updates can read the word before the write lands, so the sum register and its one-cycle-old copy
are forwarded by word address, the nearer first. The macro has no read-write conflict handling, so a read whose word matches
an update in flight is not issued (``A_REN`` low), and the match is decided at issue, outside the add loop.

Each profile is clear, filling for one frame, or held by the tracker. An update from a clear profile's frame makes it
filling, an update from another frame while it is filling or held is dropped (cause 4). A row close for the frame that fills it
hands it to the tracker queue. A close that finds it clear queues nothing, since an all-zero profile gives no record. The queue
has one entry a row, so it cannot overflow.

After a core reset the unit writes zero into all 512 words of each profile in 512 cycles, which ends before the intake accepts
its first beat.

Edge tracker
~~~~~~~~~~~~

``ltl_tracker`` serves the queue in order. It reads one word a clock on port A, decides two bins a clock and writes zero on
port B behind itself. A row takes exactly 520 cycles, and the last zero write returns the profile to clear. Rows of a frame
wait until the previous frame's packet has ended, because the packet reads ``u_records`` and the fit store.

For each bin *b* = 0 to 1023 in order, with value *v*::

    if not in_run:  if v >= high:  in_run = 1, first = b, peak = v
    else:           if v <  low:   emit run (first, b - 1, peak), in_run = 0
                    else:          peak = max(peak, v)

A run still open after bin 1023 ends there. A bin that ends a run never starts one. This loop carries two dependent steps a
clock and keeps a margin of 0.3 ns at the slow corner (see Timing budget). The read word is selected by four one-hot copies
of the walk's row (four bits each, one copy for each byte of the word), loaded with the row at the walk's start, so that
neither the row register's other loads nor a decoder delay the loop. An assertion holds the copies equal to the decoded
row.

A run gives ``centre2 = first + last`` (half bins, so one pixel), ``width = last - first + 1`` and its peak. Its lead index is::

    d        = (centre2 << 3) - a                       bins with 4 fraction bits
    lead_sum = k0 * 2^20 + d * pitch_inverse + 2^20
    k        = lead_sum >>> 21

A run whose *k* lies outside 0 to lead count - 1, or equals the last *k* written in this row, is dropped and counted. Since *k*
never decreases along a row, every record has its own address, row x 64 + *k*, in ``u_records`` (256x48, bits ``[37:27]``
centre2, ``[26:16]`` width, ``[15:0]`` peak) and in the fit store.

J-lead edge filter
~~~~~~~~~~~~~~~~~~

J-lead packages with a formed shoulder show a second edge beside each lead tip. In the J-lead revision the tracker drops an
edge that lies closer than a quarter of the template pitch to the last accepted one, when the J-lead edge filter enable (ring
word 2 bit 24) is set in the frame's configuration. In the base revision the bit is reserved and has no effect.

Positions are compared on the sum that gives the lead index (see Edge tracker), in which one lead, the template pitch as
pitch inverse gives it, is 2^21, so a quarter pitch is 2^19. The last accepted run is the last run of the current row walk
that was written as a record, and its sum is ``lead_sum_last``. A run is filtered when the enable is set, a record has
already been written in this walk, and ``lead_sum - lead_sum_last < 2^19``. The filter is applied before the range and
duplicate rules.

.. list-table:: Outcome of a run
   :header-rows: 1

   * - Run
     - Record written
     - Counted as dropped
     - Becomes the last accepted run
   * - filtered
     - no
     - no
     - no
   * - *k* outside 0 to lead count - 1
     - no
     - yes
     - no
   * - *k* equal to the last *k* written in this row
     - no
     - yes
     - no
   * - any other
     - yes
     - no
     - yes

A run exactly a quarter pitch from the last accepted one (``lead_sum - lead_sum_last = 2^19``) is not closer, so it is kept
and goes on to the range and duplicate rules. Every walk starts with no last accepted run, and runs before a row's first
record are never filtered. Within a walk *a*, *k0* and pitch inverse are fixed, so ``lead_sum - lead_sum_last`` is
``8 x pitch_inverse x (centre2 - centre2_last)``, and since ``centre2`` grows along a row, it is never negative.

Filtered runs are counted neither in the frame's dropped-run count of the header nor in the status count. Both keep their
meaning of runs dropped by the range and duplicate rules, and a J-lead frame, in which every lead shows a shoulder, does not
saturate them.

The enable travels with the other back-end fields, from the ring through the staged configuration to the frame's back-end slot
at its start. Every row of a frame uses the value in the frame's own slot, so a change through the ring takes effect with the
first frame that starts after the transfer has been committed. Frames that started earlier, gapless ones included, keep the
value of their own start.

The filter acts in the tracker's check stage, in the same cycle as the range and duplicate rules, and adds no cycle. Records
are written in the same cycles, and every cycle in section Cycle timing, the 2,800-cycle launch among them, holds in both
revisions. With the enable low, the J-lead revision is cycle-exact to the base revision at every port.

In the RTL the lead stage registers three fields of the sum beside *k*: the fraction ``lead_sum[20:15]`` of
``P = lead_sum >>> 15``, which counts 1/64 lead, the bits ``lead_sum[14:8]``, and the centre product, the low six bits of
``centre2 x pitch_inverse``. The check stage keeps the same fields of the last record, loaded by every record write. A run
is close when the enable is set, a record has been written in the walk, *k* lies in 0 to 127, and either
``P - P_last < 16``, or ``P - P_last = 16`` and the run's ``lead_sum[14:0]`` is below the record's. ``P - P_last`` is the
13-bit difference ``{k[6:0], fraction} - {0, last k, last fraction}``. A run with a larger *k* is at least 4,097/64 lead
beyond any record, and *k* is never negative after a record.

This is the rule exactly. The difference of the sums is ``(P - P_last) x 2^15`` plus the difference of their bits 14 to 0,
which lies within 2^15 either way, so it is below 2^19 when ``P - P_last`` is below 16, never when it is above 16, and at
16 exactly when the run's bits 14 to 0 are below the record's. The difference is a multiple of 8, so bits 2 to 0 are equal,
and the base layout keeps no bit of the sum under bit 8, since none of them reaches *k*. Bits 14 to 8 are therefore compared
directly, and where they are equal, bits 7 to 3 differ by at most 31. Modulo 64 that difference is the sums' difference
divided by 8, ``pitch_inverse x (centre2 - centre2_last)``, which is also the difference of the two centre products. The
run's bits 7 to 3 are therefore below the record's exactly when the 6-bit difference of the centre products is 32 or more.

The filter adds 38 registers in the tracker (the three fields of the run and of the last record) and four that carry the
enable through the ring unit. The compare of bits 14 to 8 and of the centre products starts from registers, beside the
13-bit difference, and joins it in the gates that end the close decision. The centre product is formed in the lead stage,
outside the record check loop. The bin loop is not changed.

Fit engine
~~~~~~~~~~

The model of record *i* in row *r* is::

    y = (k - k0/2) p + c_r dx + s_r dy + h_r theta

where ``y = centre - a`` is its offset from the row's nominal centre lead, so a pitch error grows about the template centre and
is not taken for an offset. ``ltl_fit`` works with integer columns of similar size and one common right-hand side::

    x0 = 2k - k0        half leads
    x1 = cos >>> 7      x2 = sin >>> 7      x3 = h >>> 4
    y  = (centre2 << 3) - a                  bins with 4 fraction bits

so the unknowns are ``u0`` = p/2 (bins a half lead), ``u1`` = dx/128, ``u2`` = dy/128 and ``u3`` = 16 theta, all in bins.

Pass 1 takes every record and is summed while the tracker writes. Each later pass takes the inliers of the previous solution.
A pass forms, over its inliers, the exact integer sums ``A[i][j] = sum(x_i x_j)`` for *i* <= *j* and ``b[i] = sum(x_i y)``,
then ``A_raw = A << 16`` and ``b_raw = b << 12``, both saturating to 48 bits signed. The 4x4 system is solved by elimination
with these operations, on 48-bit signed registers, in this order::

    mul(f, v) = (f * v) >>> 16, saturated to 48 bits      f is 32-bit signed
    div(n, d) = n * 2^16 / d rounded toward zero, saturated to 32 bits, d > 0

    for j in 0..3:
        if A[j][j] < 2^16: observable[j] = 0, continue
        for i in j+1..3:
            f = div(A[j][i], A[j][j])
            for k in i..3: A[i][k] = sat48(A[i][k] - mul(f, A[j][k]))
            b[i] = sat48(b[i] - mul(f, b[j]))
    for j in 3..0:
        if not observable[j]: u[j] = 0, continue
        t = b[j]
        for k in j+1..3: t = sat48(t - mul(u[k], A[j][k]))
        u[j] = div(t, A[j][j])

A pass with fewer than four inliers, or with unknown 0 not observable, has no valid solution: the engine stops and keeps the
previous pass's result. In pass *n* (from 2) a record is an inlier when::

    | (y << 12) - x0 u0 - (x1 u1 + x2 u2 + x3 u3) | <= outlier_threshold << 12

The engine stops when a pass's inlier set equals the previous one, after the pass limit, after an invalid solve, or at the
cycle before the launch, whichever comes first. The packet reports the last completed valid pass, its unknowns, its inlier flags and the number of
completed passes. The fit store keeps, for each of the 256 addresses, the record's centre, a valid flag and the inlier flags of
the current and the last completed pass. It is read ``FIT_LANES`` entries a cycle.

Fit timing is fixed and counted from the frame's tracking end *T*, the later of the frame close event and the end of the frame's
last tracked row:

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
   * - Pass 1 sums complete
     - *T* + 16
   * - Each solve
     - 120
   * - Each later pass's sums, over all 256 entries
     - 256 / ``FIT_LANES`` (rounded up) + 16
   * - Stop at convergence
     - end of the sums that showed no change

The fit finish cycle is the cycle of the stop, counted from the frame's last pixel.

Result output
~~~~~~~~~~~~~

``ltl_result_out`` keeps up to six launches waiting, each with its frame's end cycle, tag and slot, and collects each frame's
causes.
At end + 2,800 it sends the header and then the fit beats and records as the interface manual gives them. It reads each record
from ``u_records`` one cycle ahead and its flags from the fit store. The launch also stops the fit engine if it is still
working on that frame. The packet's end releases the frame's back-end slot and lets the tracker start the next frame.

Register ring
~~~~~~~~~~~~~

``ltl_ring`` holds the 768-bit ring in the ``ring_clk`` domain and, in the core domain, the staged configuration, the two
back-end copies and the status snapshot. A transfer is a four-phase handshake. The ring raises its request on the edge that
takes ``ring_update``. The core, seeing the synchronized request, copies the ring into a candidate register, checks three
cycles later that the request is still seen, then commits the candidate to the staged register (waiting while a frame start is
taking its copies) and raises its acknowledge. The ring drops the request on the synchronized acknowledge, and the core drops
the acknowledge when the dropped request reaches it. Checking at the third edge after the copy, with the request-to-data skew
constrained below one core period, means a request that fell before the copy is seen low at the check however the first
synchronizer stage resolved.

The status crosses from the core to the ring domain in the same way, with the core holding the snapshot until its acknowledge.
A crossing starts when a snapshot is waiting, the handshake is idle and no launch was sent in the two cycles before. A
frame end reaches the result output a cycle after the frame's last beat, so the frames-ended count and bit 8 are taken
again two cycles after a sent launch, while the other fields are complete at the launch. In those two cycles the core
fields hold parts of two snapshots, and a copy taken there would match no launch. A crossing that waits copies the latest
snapshot whole, and the snapshots of launches that it passes over never cross.

The lag that the interface manual gives for the status follows from this handshake. A request is taken on the third ring
edge after it rises, within three ring periods. The acknowledge passes the core's synchronizer and drops the request within
three core periods, the ring sees the drop and lowers the acknowledge within three ring periods, and the core sees that
within three core periods more, so one crossing holds the handshake for at most six ring and six core periods. A launch's
snapshot waits from the second cycle after the launch. In the worst case a crossing with the previous snapshot started just
before the launch, and further launches hold the next start back. The launch queue holds six, so any seven launches span at
least 2,800 cycles, at most five follow a launch within that time, and they hold a start back by at most 10 cycles. The
copy therefore lands at most 9 ring periods and 16 core periods after the launch, 478 ns (65 cycles) at 7.40 ns and 497 ns
(59 cycles) at 8.51 ns, within the 136 and 118 cycles of the interface manual. The same bound holds from the end of a ring
reset, after which the core sends its latest snapshot again.

Cycle timing
------------

The reference model and the RTL agree on these cycles, so that every result beat, including the fit finish cycle, is exact.
A signal is in cycle *n* when it is sampled by edge *n*. Beat *i* of a line is accepted in the cycle in which it is on the port.

.. list-table::
   :header-rows: 1

   * - Event
     - Cycle
   * - First beat accepted after a core reset
     - 520 or later (rising edges of ``clk`` counted from the first with ``rst_n`` high)
   * - Update of pair *i* of gradient line *y*-1 at its accumulator
     - 12 after beat *i*+1 of live line *y*, or 13 after beat *i* when it is the line's last
   * - Row close event *C*, frame close event *F*
     - 20 after the closing beat (the line's last beat, or the frame's last or cut beat)
   * - Start *S* of a row's walk
     - max(*C* + 2, previous walk's *S* + 520, *G*)
   * - Profile clear again (an update reaching it from then on is taken)
     - *S* + 516
   * - Tracking end *T* of a frame
     - max(*F* + 1, *G*, last walk's *S* + 520)
   * - Pass 1 solve ends, *E1*
     - *T* + 136
   * - Pass *n* sums end, and solve *n* ends
     - *E(n-1)* + *L*, and *E(n-1)* + *L* + 120, with *L* = ceil(256 / ``FIT_LANES``) + 16
   * - Launch, header on the port
     - end + 2,800
   * - Packet end *P*
     - launch + 261 for a full packet, launch for a header-only one

*G* is the later of the previous back-end frame's packet end *P* + 2 and its tracking end *T* + 1, or 0 when there is none. A frame's rows wait for *G*, so the
tracker never writes ``u_records`` while a packet reads it. The engine stops at the end of the sums that show an unchanged
inlier set, at the end of an invalid solve (fewer than four inliers, or unknown 0 not observable), at the end of the solve whose
pass number equals the pass limit, or in the cycle before the launch (end + 2,799), whichever comes first. Only a stop forced by the launch gives cause 6. The stop cycle, counted from the frame's end, is the
fit finish cycle of the packet.

Detailed rules
--------------

These rules settle the cases that the sections above leave open. The reference model keeps them in one place.

- Frame numbers start at 0 after a core reset. Every frame start takes a number and a tag, including frames cut short and
  frames without a slot.
- Rows that close in the same cycle enter the tracker queue in row order. A lead count above 64 counts as 64.
- A frame start (``s_axis_tuser``) ends the skipping of a long line. The last pair of a line cut by ``s_axis_tuser`` gets no
  update, since its right neighbour never arrives.
- Cause 5 is set when the frame's tracking end *T* is at or after the launch cycle. A frame without a slot never gets cause 5.
  A sums phase or solve that ends exactly at end + 2,799 completes. Cause 6 is then set unless that phase stopped the engine.
- Cause 7 comes only from pass 1. A later invalid solve stops the engine and keeps the previous pass, with no cause.
- A header-only packet has 0 in its records field. Its passes field is what the engine produced by the launch, which is 0 for a
  frame with cause 3 or 5, since such a frame runs no fit.
- A frame's back-end slot is released at the later of its packet end *P* and its tracking end *T*, because a frame with cause 5
  keeps tracking after its launch with its own configuration. A released slot can be taken from the next cycle.
- In one cycle a launch leaves the queue before a frame end is queued. A frame end that finds six launches waiting is still
  tracked, to clear its profiles, runs no fit, takes *P* = *T* for *G*, and sets status bit 8.
- A launch at or before the packet end *P* of the packet still on the port is not sent. It takes *P* = launch and sets status
  bit 8.
- The invalid-frame count grows at each launch of a frame with any of causes 0 to 5, sent or not. A status snapshot is taken
  only at a launch that is sent, and includes the events of that cycle.
- Runs dropped by the tracker are counted when the row's walk ends (*S* + 520), for the header and for the status, including a
  walk that ends in the launch cycle.
- Tags repeat every eight frame starts. A frame start that takes the tag of a frame whose launch is still waiting changes
  nothing of that frame, which keeps its causes, dropped-run count and fit stop cycle until its launch.
- Inside the block a frame that holds a back-end slot is named by that slot, not by its tag, in every event after its start:
  its close events, its updates and busy drops, its walk and tracking ends, its fit start and stop, its launch and its release.
  A slot is held by one frame from its start to its release, and each of these events comes before the release, so two
  frames never share the name, even two frames of one tag in the back end. A frame without a slot sends no close event and
  has no update. Its launch leaves the back end alone. The tag names a frame only in the intake's causes, the launch queue and
  the header.
- A shift or capture inside the hold window after an update either finds the transfer already committed with the contents from
  before the shift, or cancels it. A torn copy is not possible, because the ring drops its request on the edge that shifts.

Frame timeline and latency
--------------------------

.. list-table:: Worst case after the last pixel, ``FIT_LANES`` = 2
   :header-rows: 1

   * - Step
     - Cycles
     - Cumulative
   * - Close delay of the last rows
     - 20
     - 20
   * - First walk start after the close (queue and walk start registers)
     - 2
     - 22
   * - Tracker, three rows closing at the end, 520 each
     - 1,560
     - 1,582
   * - Pass 1 sums and solve
     - 16 + 120
     - 1,718
   * - Passes 2 to 4, (128 + 16) + 120 each
     - 792
     - 2,510
   * - Margin to the launch
     - 290
     - 2,800

The workload run measures the fit end of this case at 2,510 cycles. The packet ends at launch + 261 = 3,061, and the next
frame's tracking may start two cycles later. Rule 1 follows from this: a next frame whose fourth row closed early waits for
the packet end, delays its last three rows by at most 262 cycles, and still finishes inside the 290-cycle margin. Rule 3
follows from the profiles being clear by cycle 1,582.

Timing budget
-------------

The core clock's budget is set at the slow corner (1.08 V, 125 C), where every register path of the block is longest.
Release 1.4 runs it at 7.40 ns, 1.11 ns less than release 1.3, with every cycle unchanged. Run t01 timed release 1.3's
routed layouts at 7.40 ns: 190 endpoints of the base revision missed, by up to 0.499 ns, all of them in logic of 16 to 38
levels with under 0.13 ns of wire delay, and the J-lead patch missed by 1.029 ns over wires of more than 1 mm
(``runs/t01-timing-budget.rst``).

The grade keeps release 1.3's outline, floorplan and pin sides, its start utilization within half a point of 52%, and
goals of at most 1,330,000 um2 of standard cells (release 1.2's goal and 2% for the faster grade's sizing and repair) and
42.5 mW on the workload (release 1.3's goal of 37.0 mW at the same energy a cycle, 37.0 x 8.51 / 7.40). Release 1.4
starts at 52.07% and places 1,309,474 um2, and dissipates 40.40 mW in the base revision and 40.49 mW in the J-lead
revision (sign-off runs s24 and s23).

Register paths
~~~~~~~~~~~~~~

.. list-table:: A register path at the slow corner
   :header-rows: 1

   * - Part
     - 7.40 ns grade (ns)
     - 8.51 ns grade (ns)
   * - Period
     - 7.40
     - 8.51
   * - Setup uncertainty
     - 0.26
     - 0.26
   * - Setup time of the scan flop
     - 0.30 to 0.40
     - 0.30 to 0.40
   * - Clock derates, 5% late at launch and early at capture on about 1.8 ns of tree, less reconvergence
     - 0.05 to 0.15
     - 0.05 to 0.15
   * - Clock to output of the scan flop
     - 0.35 to 0.75
     - 0.35 to 0.75
   * - Left for logic and wire, with the 5% late derate on them
     - about 6.1
     - about 7.2

Without the derate that is 5.8 ns (6.9 ns at 8.51 ns), and at about 0.2 ns a level at the slow corner about 29 levels.
Every figure of this section is a derated one, as sign-off times it, unless it says otherwise. The layout's repair aims 0.25 ns above the limit,
since sign-off's extraction read up to 0.2 ns worse than the flow's in release 1.3.

Ports
~~~~~

The port budgets stay in nanoseconds, because the camera interface, the correction block and the ring get no faster.

.. list-table::
   :header-rows: 1

   * - Interface
     - Outside the block
     - Inside, at 7.40 ns
     - Inside, at 8.51 ns
   * - ``s_axis_*`` into the intake's registers
     - 3.4 ns input delay
     - 3.4 ns: 7.40 - 3.4 - 0.26 uncertainty - 0.3 setup, of which the port buffer and wire take about 0.2
     - 4.5 ns
   * - ``m_axis_*`` from the result output's registers
     - 4.3 ns output delay, 25 fF
     - 2.84 ns: 7.40 - 4.3 - 0.26, for clock to output, the port buffer and wire
     - 3.95 ns
   * - ``ring_si``, ``ring_shift``, ``ring_capture``, ``ring_update``, ``ring_so``; ``scan_*`` in scan shift
     - 18 ns of the 40 ns ring and shift clocks
     - 22 ns, unchanged
     - 22 ns
   * - ``rst_n`` to its synchronizer, in functional mode
     - released at the falling edge of ``clk``
     - 3.0 ns bound, recovery included
     - one core period
   * - ``rst_n`` elsewhere, ``ring_rst_n``, ``scan_in`` in functional mode
     - asynchronous, or held
     - one core period, 7.40 ns
     - 8.51 ns

The pixel stream's inputs lose the whole 1.11 ns, so the intake's first stage holds no more than 3.2 ns of logic from
``s_axis_tvalid``, ``s_axis_tuser`` and ``s_axis_tlast``.

Loops
~~~~~

Three paths can't take another cycle, since each decides from its own result of the previous cycle. Their budget is the
register path's, and each keeps a margin at sign-off.

.. list-table::
   :header-rows: 1

   * - Loop
     - What it holds
     - Margin at 7.40 ns
   * - Tracker bin loop
     - two dependent compare-and-select steps and the 4:1 row select of the read word, from the profile read data
     - 0.3 ns
   * - Accumulator loop
     - the forwarding select, the 16-bit add with saturation and the port B word
     - 0.3 ns
   * - Record check loop
     - the range and duplicate checks of the lead index against the last record, and in the J-lead revision the edge
       filter
     - base revision 1.8 ns from the lead index to the check stage's registers; J-lead revision 0.15 ns

The accumulator loop ends at the profile memories' port B pins, whose clock leads the registers by 0.6 ns, so its margin
is measured at those pins as well as at the sum registers.

The J-lead change lands in the record check loop, not in the bin loop, so the bin loop keeps no reserve for it. The
reserve of release 1.3 (1.5 ns in the bin loop) gave way to one in the record check loop at 7.40 ns. The patch there is
the 13-bit difference of the lead index and fraction to the last record, its compare, the compare of the sums' lower
bits beside them and the AND into the taken decision, on spare gates that the J-lead flow maps for a 3 ns period. The
reserve's cost was taken from the floored filter's patch of 146 gates laid on a 7.40 ns base layout and timed by
sign-off, with its derates and extraction, before the base layout was fixed (run q02): the worst path into the registers
that the taken decision loads (the last record, its valid, the dropped-run count and the record write enable) kept
+2.582 ns from the lead index in the base revision and +0.938 ns in the J-lead revision, so the patch costs 1.64 ns
there. The base revision therefore keeps a reserve of 1.8 ns from the lead index to those registers, the patch's 1.64 ns
and the J-lead revision's margin of 0.15 ns. ``make loops-check`` (``flow/check_loops.tcl``) holds both on the sign-off
run's layout, and fails a base layout under the reserve. Run t01 shows what happens without the reserve's placement:
those registers stood over 1 mm apart, and the patch took 3.25 ns. On the current layouts the base revision keeps +3.343 ns
from the lead index, 1.543 ns more than the reserve, and the J-lead revision +0.958 ns into the same registers, its worst
path from the walk's slot (sign-off runs s33 and s34). The exact filter costs more than the floored one, which took 2.03 ns
on release 1.4's layout, so the reserve alone would not cover it and the margin.

Crossings and resets
~~~~~~~~~~~~~~~~~~~~

Each bound of one core period follows the period to 7.40 ns: the wire into each synchronizer's first stage, the ring's
contents into the core, the status snapshot into the ring, ``rst_n`` outside its release bound, ``ring_rst_n`` and the scan
inputs.

The ring's contents stay still only for the six ring edges of the hold window after the update, because the controller may
shift again after it while the request is still open. The core therefore copies them inside the window, two core edges after
its first synchronizer stage has taken the request. It is idle whenever the ring takes an update, since the ring takes one
only after the previous handshake has closed, and a request that a shift cancelled stays low for a ring period (four core
cycles or more), in which the core returns to idle within three. With the request's wire at its bound of one core period the
copy comes at most four core periods after the update's edge, 29.6 ns at 7.40 ns and 34.0 ns at 8.51 ns, before the next
ring edge (40 ns, less the 1.2 ns uncertainty). The copy finds the data settled in either grade, every shift in the window
comes after it, and the check three cycles later either sees the request that such a shift dropped and discards the copy or
commits the contents of the update.

A core reset must not leave a request open behind the window. The ring keeps its own copy of the core reset
(``u_core_reset_ring``), which ``rst_n`` clears at once and a two-stage synchronizer on ``ring_clk`` releases. While the
copy is low the ring takes no update and drops an open request on each ring edge. The copy reaches the request's flop alone,
so that the fall of ``rst_n``, which is not synchronized, never reaches a counter or the hold window. It is released on the
second ring edge after ``rst_n`` rises, later than the core, which leaves reset on the second core edge after the rise, so
no update is taken while the core is in reset. An open request falls at most one ring period (40 ns, with the setup time of
its flop) after the ring sees ``rst_n`` fall, which may itself be one core period late, and the fall reaches the core's
first stage within one core period more: 54.8 ns after ``rst_n`` falls at 7.40 ns and 57.0 ns at 8.51 ns. The core samples
the request no earlier than *N* + 2 core periods after the fall, 44.4 ns for the minimum of four periods at 7.40 ns and 42.6
ns for three at 8.51 ns, so it can see the old request in at most two samples, fewer than the three cycles to its check, and
discards it. Every transfer that the core commits was therefore taken while the core ran and copied inside its hold window.

At the new ratio a ring cycle is 5.4 core cycles (4.7 at 8.51 ns), so a transfer takes effect 4,255 core cycles after it
starts where it took 3,700, and the status crossing takes at most 136 core cycles (1.01 us) where it took 118. The same
time holds in both grades, about 31.5 us and 1.0 us. A capture 230 core cycles (1.7 us) after a core reset shows the
cleared status.

The reference model takes a ring event at time *t* as first sampled by the first core edge after *t*, with times in whole
picoseconds. In the testbench the two clocks never share an edge: ring edges fall at 3 + 40 *k* ns and core edges at 7.40
(*n* - 0.5) ns, which come no closer than 0.1 ns (5 ps at 8.51 ns). In the block the first synchronizer stage may resolve
an event near a core edge either way, so a transfer's commit can move by one core cycle against the ring edges. A frame
takes the configuration committed before its start, whichever cycle that was.

A core reset must outlast a ring period at the ring's side of the status crossing. The reset clears the core's status
request at once, and the request rises again two synchronizer edges after the release, so a reset of *N* core periods keeps
it low for at least *N* + 2 periods, less the skew of a release that comes between edges. At 8.51 ns three periods gave
42.6 ns, longer than the 40 ns ring period, but at 7.40 ns three give 37.0 ns. The minimum assertion of ``rst_n`` is
therefore four core periods at 7.40 ns (29.6 ns, with the request low for 44.4 ns), and stays three at 8.51 ns, so that a
ring edge always sees the request fall. A shorter reset would still not lose the cleared status: after every core reset
the core asks again until the ring reports the cleared copy loaded, so a request that meets the acknowledge from before the
reset only delays the crossing by one handshake. Case ``reset_status_740`` puts a reset of the minimum length 0.1 ns after
the ring edge that takes a snapshot, and fails on a copy of the RTL without that second request. ``ring_rst_n`` stays at
three ring periods.

``rst_n`` must rise at least 3.0 ns before the rising edge that counts as cycle 1 (the testbench changes it 1 ns after a
rising edge, 6.4 ns ahead of the next), and its path to the synchronizer is bound to 3.0 ns, recovery included, so that
edge releases the synchronizer, and the first beat is taken in cycle 520.

The reference model takes ``rst_n`` at the testbench's times (1 ns after a rising edge of ``clk``) and lets each ring edge
see its level at that edge's own time. An update on a ring edge after the fall, up to and including the second ring edge
after the rise, is refused and opens its hold window. A transfer whose update came before the fall and which has
not taken effect by the first cycle of the reset is lost, whether the ring cancelled it or the core committed it in between,
since the reset restores the defaults in either case. The frame-start guard of the transfer keeps any frame from telling the
two apart.

Latency
~~~~~~~

The result leaves 2,800 core cycles after the frame's last pixel in both grades: 20.72 us at 7.40 ns (23.83 us at 8.51
ns). The worst-case fit of the frame timeline ends at cycle 2,510, 18.57 us, which leaves 290 cycles (2.15 us) to the
launch. No stage is added to any pipeline, so neither count changes.

Plan
~~~~

Each fix works at the cause that t01 shows, and its gain is the one expected before the layout. The RTL keeps every port
cycle, and each changed unit is proved equal at its ports to release 1.3 (see Verification).

.. list-table::
   :header-rows: 1

   * - Path (t01)
     - Cause
     - Fix
     - Expected gain
   * - Every failing group
     - release 1.3 was synthesized and repaired for 8.51 ns, so its logic is mapped for area where it had slack
     - synthesis at 7.40 ns, repair to 0.25 ns above the limit
     - run q01 (the unchanged RTL, synthesized and laid out at 7.40 ns) reaches +0.109 ns at sign-off with none failing
   * - Intake, ``s_axis_tvalid`` to the line count, rows, end gap and causes, -0.302 ns
     - the fixed 3.4 ns input delay leaves 3.2 ns, and the beat decode runs 22 levels deep through the frame state
     - the intake's first stage restructured so that the port bits only select among next states that registers
       prepare, without a cycle moved
     - 0.5 ns
   * - Fit divider, pass timer to the remainder, -0.435 ns
     - the timer's compare decides the start that selects the 48-bit remainder's next value
     - start decided from registers a cycle ahead
     - 0.5 ns
   * - Fit walk lanes, launch tag to the lane valid, -0.499 ns
     - the launch cut compares the launch's tag with the fit's tag in the cycle of the launch
     - compare registered a cycle ahead, where the launch's tag is known in the result output's queue
     - 0.6 ns
   * - Fit register file write-back, -0.199 ns, 252 endpoints under 0.2 ns
     - the old value is read through the 20-way file select by destination before the 49-bit add and saturation
     - old value read a stage earlier, with forwarding from a write in the cycle between
     - 0.6 ns
   * - Fit multiplier and projection, -0.322 and -0.286 ns
     - partial-product sums of 31 to 33 levels
     - sums balanced inside their stages
     - 0.3 ns
   * - J-lead check stage, -1.029 ns
     - the registers that the taken decision loads stand beside their far loads
     - before the spare bank is placed, the lead valid, dropped-run count and record write enable, with the logic in
       front of them, are moved next to the lead index and last record, so that the bank, the lead index and every
       load of the decision lie within about 100 um
     - 2 ns in the J-lead revision (run q02: from -1.029 to +0.938 ns into the check stage's registers)
   * - Tracker lead product, -0.046 ns
     - mapped for 8.51 ns
     - synthesis at 7.40 ns (q01 leaves it outside the 17 endpoints under 0.2 ns)
     - 0.2 ns

Outcome. The intake's change was made, and with it the base layout keeps +0.280 ns at sign-off, with the projection, the
profile read data, the fit divider and the tracker's lead product the nearest paths, all above +0.27 ns (run q03). The fit
engine's and the projection's changes were worked out but not taken. Synthesis at 7.40 ns alone took every fit path out of
the list of endpoints under 0.5 ns except the divider's (+0.329 ns). The projection's rework added its positions in
parts with kept carries a cycle ahead, which took its position paths 1.15 to 1.57 ns shorter in a synthesis estimate, but
left its product sums, the block's worst path in q03, as they were, and a faster product sum cost 22,000 um2 or more; with
the profile read data 0.014 ns behind, the block would gain nothing. The fit's launch cut and divider operands were rewritten so that
their paths shrank by 1.0 and 0.3 ns in a synthesis estimate, but the fit engine's equivalence to release 1.3 could not be
proved in 20 minutes of solver time (only the divider alone was proved), so the change would have rested on the bench
alone, for a gain that the block does not need. The divider's own two-step loop keeps its depth; a faster one would need
its second step computed for all four first digits, about 28,000 um2.

Considered and not planned:

- An input register on the pixel stream, with a stage of the close delay line taken out. The intake's outputs would stay
  in their cycles, but the frame start's slot decision, the ready cycle after a core reset and the configuration that
  a frame start takes would each have to be moved a cycle earlier inside the intake, since all three read state of the
  back end in the cycle of the beat. The restructured first stage keeps the same logic depth from the port without that.
- Unit regions and macro moves. The failing paths are logic, with under 0.13 ns of wire, so regions would gain little
  outside the J-lead check stage, and the outline, pin sides and macro places of release 1.3 stay.
- A shallower clock tree. The library's fanout limit of eight and leaves of six sinks give at least six levels for 11,800
  sinks, so the insertion delay, and with it the derates' share, would fall by a third at most. The memory clocks keep
  their lead of 0.6 ns, since the profile read data kept +0.121 ns in t01. No other deliberate skew is planned; one would
  come only as a scripted change on the routed layout, with its hold figure at the fast corner.
- A multicycle path. None is needed.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instances
     - Macro
     - Wrapper
     - Use
   * - ``u_line0`` to ``u_line3``
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - ``ltl_sram_line``
     - one line of up to 2,048 pixels each
   * - ``u_profile0`` to ``u_profile3``
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - ``ltl_sram_profile``
     - 1,024 bins of one row, port A read, port B write
   * - ``u_records``
     - RM_IHPSG13_1P_256x48_c2_bm_bist
     - ``ltl_sram_records``
     - 256 tip records, row x 64 + lead index

Each wrapper ties ``*_DLY`` high and every BIST input low, forces ``MEN`` low while ``scan_mode`` is high, and registers the
read data at the macro pins. ``REN`` is low with every write, so a macro's output changes only after a read (``MEN`` and
``REN`` high), and the read data flop is clocked only in the cycle after such a read and in the first cycle after a core
reset, when it takes the macro's output again as a flop on the free clock would.

Size
----

The first synthesis (run ``r01``) counted 58,882 cells at ``FIT_LANES`` = 2, of them 12,784 registers, for 1.069 mm2 of cell
area. Three and four lanes measured 34,685 and 36,259 cells for the fit engine alone, against 32,608 at two, so two lanes
stay. Registers are kept one for one as written, so that the netlist can be compared with the RTL register by register.
Release 1.1 synthesized to 59,361 cells with 12,801 registers (1.074 mm2) and placed 76,890 cells and 1,449,440 um2 of
standard cells (run s12). The requirements estimate about 33,000 cells as placed, and the size stays open against that
estimate. The specification's limit of 66,000 synthesized cells is met.

Release 1.2 must place at most 1,304,000 um2 of standard cells, spares included, 10% under release 1.1, with the ports, the
ring map, the packet, the reference model and every cycle unchanged. The nine macros, the clocks and modes, full scan, the
clock gates, both one-cycle loops and the 2,800-cycle latency with the worst-case fit inside it stay as they are.

Area budget
~~~~~~~~~~~

Run ``a01`` (``make area-report`` on a clean rebuild of release 1.1) divides the area by unit and by kind. Synthesized
registers are 627,156 um2 and their scan replacement 186,054 um2, 56% together, so a register saved in the RTL is worth
about 72 um2 in the layout with its share of the trees. Synthesized logic is 446,771 um2, of which the fit engine holds
265,182 and the projection 89,619. The layout adds the clock tree (49,963 um2), the scan enable and reset trees (36,638 and
19,136 um2), repair buffers and inverters (55,836 um2), hold buffers (4,750 um2), ties (10,872 um2) and spare cells
(41,085 um2).

Area recovery in release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each change below keeps the function and every cycle at the ports. Layout changes leave the netlist's function as it is,
which the equivalence checks prove. RTL changes remove registers that hold nothing that the function reads, copies of one
value, and bits that are always zero or never read, and each gives the same value at every port in every cycle. RTL
savings are measured by synthesis of the whole design after each change (run ``a02`` for the fit engine, ``a03`` for the
other units), with register counts from the synthesized netlists of release 1.1 and of the RTL freeze. Layout savings
are measured in run ``r22`` on the frozen RTL against run ``a01``.

.. list-table::
   :header-rows: 1
   :widths: 30 16 54

   * - Change
     - Saving (um2)
     - Why the function and every cycle stay the same
   * - Scan enable tree in full groups, seven loads a leaf and eight a branch, leaves of 1x and branches of 4x buffers
     - 20,432 (r22)
     - The tree only repeats its root, and scan enable is held in both timed modes, so it needs only the slew limit.
       Halving by place had left groups of 3 to 7 loads. Each leaf keeps one place for a later flop.
   * - Reset trees in full groups, leaves of 2x and branches of 4x buffers, kept from repair
     - 286 in the trees, and about 650 repair buffers on their leaves (r22)
     - The trees only repeat their root, and the recovery and removal checks time them as built, with over 4 ns in
       hand. Repair had added buffers before the reset pins against crosstalk, which no limit asks for.
   * - One tie for each group of up to eight constant pins, placed at the group's middle and kept from repair
     - 9,493 (r22)
     - Constant pins stay constant. Repair had given each memory pin its own tie, which the fanout limit does not ask for.
   * - Spare grid at a 200 um pitch, bank centred on the mean of the check stage's registers
     - 14,769 (r22)
     - Spares are not connected. The J-lead change takes its cells from the bank, which keeps its 24 clusters.
   * - Clock leaves driven by 2x or 4x buffers
     - 4,304 in the clock tree, with fewer registers (r22)
     - The tree changes only the clock's arrival, which sign-off times. Leaves keep six sinks, two places under the limit.
   * - Synthesis at high effort
     - 8,677 (synthesis)
     - The netlist is proved equal to the RTL as before.
   * - Fit divider: the numerator's magnitude goes straight into the remainder at the start, and the dividend keeps its
       16 live bits (-64 registers)
     - 2,950 (a02)
     - The first step read the high 32 bits of the magnitude, which the remainder now holds in that cycle. The remainder
       of a finished division is never read, and the low 16 dividend bits were always zero.
   * - Fit register file: A00 to A03 keep bits 47 to 16, the four offsets bits 41 to 0 (-88)
     - 9,535 (a02)
     - A00 to A03 only take sums of products shifted by 16, so their low 16 bits are always zero. An offset is a base
       below 2^26 plus three products below 2^39 and one below 2^38, so it never needs more than 42 bits and never
       saturates.
   * - Fit walk: the residual test in the second stage (one flag a lane for 44 bits), one offset for both lanes plus a
       fixed lead step (-160)
     - 12,078 (a02)
     - The threshold comes from the fit's own back-end slot, which holds still while the fit runs. The unknown u0 changes
       only at a commit or a frame start, never during a walk, so the shared offset equals each lane's old offset.
   * - Fit store: the current flags are written by the walk alone, not copied from the last flags at an exchange
     - 2,669 (a02)
     - Every walk writes all 256 current flags before the next exchange reads them.
   * - Fit factors: no copy of the reported unknowns back into the factors at a commit
     - within noise (a02)
     - Each flush and each solve writes a factor before reading it, and a commit always follows a full solve.
   * - Fit multiplier: the low 16 bits of the carry-save pair added in the reduction stage, only their carry kept (-15)
     - 3,706 (a02)
     - The split add gives the same 80-bit value for every input.
   * - Projection: one copy of origin and direction, taken with the start position, instead of a geometry copy and a
       direction copy; one 29-bit product sum a row; the pair value alone registered; the frame tag counted from the
       markers (-531)
     - about 23,000 (a03)
     - The copy is taken at the first edge at which a waiting transfer can land, so it still sees the staged
       configuration of the frame's start (asserted in every run). Every frame start sends exactly one marker ahead of
       its pairs. The product sum cannot overflow.
   * - Sobel: row membership judged in the window stage, from a copy of the row windows, so x, y and the drop flag no
       longer travel four stages (+83)
     - 1,557 (a03)
     - The window copy is taken while the ring holds a transfer back (asserted in every run), and the flags equal the old
       comparison for every pair.
   * - Intake: close valid from the row mask, frame lengths from the registered width and height, close tags from a
       delayed copy of the tag counters (-72)
     - about 2,300 (a03)
     - Each register removed equalled a function of registers kept, in every cycle after reset.
   * - Profile accumulators: one erase counter and one copy of the event tags for the four, erase addresses from the
       intake's wait count (-54)
     - about 5,300 (a03)
     - The four copies were identical, and the wait count runs 0 to 517 after every core reset as the erase did.
   * - Result output: launch due cycle from the cycle counter (-12); tracker: thresholds read from the frame's slot
       (-32); record bits 47 to 38, never read, tied to zero at the store (-10); x_max bit 0 of the staged and candidate
       copies, no longer read (-8)
     - 3,637 (a03)
     - The launch takes the finish one cycle after the due cycle. The slot is fixed from frame start to the end of
       tracking. The other bits are never read.
   * - Line buffer: the last beat of each bank's line; beat index without its constant pixel bit (-16)
     - about 1,300 (a03)
     - A bank is read only after its frame has written it, and pairs start at even x.

The frozen RTL synthesizes to 55,166 cells with 11,822 registers (999,063 um2 of standard cells), against 59,361 cells and
12,801 registers (1,073,597 um2) in release 1.1. The base layout of run r22 places 1,299,593 um2, 10.3% less than release
1.1:

.. list-table::
   :header-rows: 1

   * - Kind (um2)
     - Release 1.1 (a01)
     - Release 1.2 (r22)
   * - Synthesized registers and their scan replacement
     - 813,210
     - 751,114
   * - Synthesized logic, less what repair removed and resized
     - 417,002
     - 391,078
   * - Clock tree
     - 49,963
     - 45,659
   * - Scan enable and reset trees
     - 55,774
     - 35,056
   * - Repair and hold buffers and inverters, port buffers, diodes, other
     - 61,534
     - 48,991
   * - Ties
     - 10,872
     - 1,379
   * - Spare cells
     - 41,085
     - 26,316
   * - Total
     - 1,449,443
     - 1,299,593

Looked at and not taken:

- The ring's candidate copy (621 registers). A commit can wait past the six-edge hold window while frame starts keep the
  projection's copy pending, and the host may then shift the ring, so the candidate must hold the update's contents.
- Sharing the staged configuration and the two back-end slots through pointers. The worst case still holds three back-end
  copies and the candidate, so no register is saved.
- Lane 0 of the fit walk read from ``u_records`` (about 84,000 um2). While ``scan_mode`` is high the memory returns its last
  read, and a fit pass in such a window, which the model allows, would then use stale centres, so the function would
  change.
- Power and area recovery by setup repair on the routed layout. It gave 12,000 um2 for 0.8 ns of the worst slack and the
  tracker loop's reserve.
- Synthesis at high effort: 7,500 um2 less logic, with the estimated worst slack 1 ns further from the clock.

Power
-----

Power is judged on the workload run of the locked bench at the typical corner, with the sign-off command's ``[power]``
settings (workload, window, corner and mode) as in release 1.2. Release 1.2 dissipates 41.18 mW in the base revision and
41.25 mW in the J-lead revision (sign-off runs s17 and s16). Release 1.3 must dissipate at most 37.0 mW in both, 10% less,
with the ports, the ring map, the packet, the reference model and every cycle unchanged. The nine macros, the clocks and
modes, full scan with every gate open in scan shift, both one-cycle loops, the 2,800-cycle latency with the worst-case fit
inside it, the outline and floorplan of release 1.2 and at most 1,304,000 um2 of standard cells stay as they are.

Power budget
~~~~~~~~~~~~

``make power-report`` (``flow/power_report.py``) divides a sign-off run's power by kind, by class of cell, by unit, by
register group and by clock gate, from the power check's instance table, the workload's toggle counts and the routed
netlist, in which it traces each register's clock to its gate. Run ``p01`` is the report of sign-off run s17.

.. list-table::
   :header-rows: 1

   * - Class (run p01)
     - Instances
     - mW
   * - Registers on the free tree
     - 2,503
     - 12.56
   * - Memories
     - 9
     - 8.01
   * - Registers behind a clock gate
     - 9,319
     - 7.08
   * - Clock buffers of the free tree
     - 698
     - 6.74
   * - Logic and other buffers
     - 50,587
     - 3.79
   * - Clock buffers below a gate
     - 3,008
     - 2.44
   * - Clock gates
     - 306
     - 0.57

A register on the free tree costs 4 to 6 uW, nearly all of it the internal power of its clock pin, whether its value
changes or not. Behind a closed gate it costs under 0.1 uW. The 2,503 free registers are a fifth of the registers and
hold 31% of the power, and most of them load a new value in under 2% of the cycles. The fit datapath gate is open in 70% of
the cycles and the Sobel and projection gates in 76%, which is the share of cycles that carry a frame's pixels on the
workload. The four line memories take 7.5 mW and are enabled only for a valid beat.

Power recovery in release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each register group below gets a clock gate behind ``ltl_clock_gate`` that drives the whole group, so that the tree below
the gate stops with it. A gate's enable is either the group's own load condition, in which case the hold multiplexers go, or
a cheap condition that is true in every cycle in which any register of the group can change, in which case the group's
logic stays as it was. Either way each register holds exactly the value that it would have held on the free clock whenever
that value is read, and the ports see the same values in every cycle. Every gate's test enable includes ``scan_en``, so all
gates are open in scan shift, and every register that an enable is taken from stays on the free tree.

Every new gate is also open while the core reset is asserted, through its test enable, which is ``scan_en`` or the
inverted core reset (one OR gate for each unit). A register on a gated clock takes its asynchronous reset in
silicon whatever the gate does, but a simulation that starts with the reset already low has no falling edge to reset it,
and the randomized reset run of the bench then sees state that no reset cleared. With the gate open, the first clock edge
applies the reset as on the free clock. The synchronized reset reaches the test enables through one inverter, which the reset
tree keeps as one of its loads. The inverter's output is an ordinary signal net, which repair buffers for fanout.

.. list-table::
   :header-rows: 1
   :widths: 24 26 8 9 33

   * - Group (registers)
     - Enable
     - Registers
     - Their power in 1.2 (mW, p01)
     - Why the function and every cycle stay the same
   * - Result output: each launch queue entry's due cycle, tag and frame number (six gates)
     - enqueue at the entry's index
     - 186
     - 0.892
     - An entry is written only by an enqueue at the write pointer, so its hold multiplexers go.
   * - Result output: causes by tag; busy-drop, tracked, packet-end and no-packet flags by slot
     - frame start, intake cause, busy drop, tracking end, a pending release, launch, packet end or a frame end with
       the queue full
     - 64
     - 0.320
     - These are every term of the flags' next-state logic. Logic kept.
   * - Result output: launch tag, frame number and causes
     - a pop
     - 24
     - 0.115
     - Loaded only at a pop, so the hold multiplexers go.
   * - Result output: status snapshot (frames, invalid count, causes, runs, finish, passes, unanswered)
     - a launch that is sent, and for the frames count and bit 8 also the second cycle after it (a gate of its own)
     - 56
     - 0.266
     - The snapshot is taken only with a sent launch, and the frames count and bit 8 again two cycles later, so the
       hold multiplexers go. The status request (``status_valid``) stays on the free tree.
   * - Result output: invalid-frame count
     - a launch
     - 8
     - none in 1.2
     - The count changes only at a launch, sent or not.
   * - Result output: port registers (``m_axis_tvalid``, ``tlast``, ``tdata``)
     - a beat or ``m_axis_tvalid``
     - 66
     - 0.333
     - They hold zero between beats, so they change only with a beat and in the cycle after it. Logic kept.
   * - Accumulators: stage 1 data (word, half, value)
     - the update entering stage 1
     - 92
     - 0.554
     - Stage data is read only while its valid bit is set, and the valid bit is set only with this load.
   * - Accumulators: stage 2 data
     - stage 1's valid bit
     - 92
     - 0.623
     - As stage 1.
   * - Accumulators: sum word
     - stage 2's valid bit
     - 128
     - 0.588
     - Loaded only with a valid stage 2, so the hold multiplexers go.
   * - Accumulators: older sum
     - the sum loaded at the edge before (one flop)
     - 128
     - 0.586
     - The older sum equals the sum unless the sum was loaded one edge earlier.
   * - Records memory: read data flops at the macro pins
     - a read at the edge before, or the first edge after a core reset (one flop)
     - 38
     - 0.191
     - The macros change their outputs only after a read (``MEN`` and ``REN`` high, see Memories).
   * - Intake: close delay line, stages 2 to 20
     - an event in stage 1 or a count of the cycles until it has left (5 bits, loaded with CLOSE_DELAY - 1)
     - 114
     - 0.580
     - Stage 1 takes every cycle on the free tree. Once the last event has left, the rest holds only zeros. The delayed
       tag counters stay on the free tree.
   * - Intake: frame configuration (row last lines, width, height)
     - frame start
     - 66
     - 0.316
     - The group's load condition, so the hold multiplexers go.
   * - Intake: pixel data, position and line end
     - an accepted beat
     - 38
     - 0.229
     - The group's load condition, so the hold multiplexers go.
   * - Intake: start-up count and ready flag
     - not ready
     - 11
     - 0.056
     - The count runs only until ready, which then stays set.

Together these 1,103 registers took 5.65 mW in release 1.2. The gates' control flops (the read flag, four sum flags, the
5-bit count) and the tracker's sixteen row select copies add 26 registers on the free tree.

The frozen layout dissipates 34.91 mW in the base revision and 34.98 mW in the J-lead revision (sign-off runs s20 and
s21), 15.2% under release 1.2. The result output takes 0.80 mW against 2.64, the accumulators 0.64 against 2.60, the
intake 0.61 against 1.55 and the records memory's read data 0.03 against 0.21. Sequential power falls by a quarter and
the clock tree's by a tenth, since the leaves below the new gates stop with them. The new gates add 0.06 mW.
``runs/s18-signoff.rst`` gives the power by kind and unit of both releases.

Looked at and not taken:

- Gates for the result output's cause copies, pointers, packet sequencing and event registers (122 registers, 0.57 mW in
  release 1.2), and for the line memories' read data (128 registers, about 0.35 mW with the gates). Their enables keep
  the groups' logic, so they save no multiplexers, and each gate with its own leaves costs about 70 um2. A layout with
  them (run p03) placed 1,304,628 um2, over the area limit, and the goal of 37.0 mW is met without them.
- Gates for the profile memories' read data (128 registers, about 0.55 mW). These flops launch the tracker's bin loop
  and the accumulator loop, and behind their gates they were clocked 0.3 ns after the tracker's registers, which took
  the tracker loop to 1.466 ns from the read data (run p05).
- The tracker outside a row's walk (420 registers, 2.06 mW). The tracker holds the bin loop, which kept a reserve of
  1.5 ns in release 1.3, and the J-lead change joins twelve flops to the tracker's leaves, which are kept at six sinks
  for them. The changes above reach the goal with about 2.1 mW to spare (34.91 mW, run p06), so the tracker stays on the free tree.
- The fit multiplier and divider outside a solve. They are behind the fit datapath gate, which is open while a frame is in
  the engine (70% of the cycles on the workload). Their operands flow through a pipeline without valid bits, whose
  results the fit sequencer takes at fixed cycles, so a finer gate would need a valid bit through each pipeline of the
  hardest unit for about 1 mW.
- The projection's position and product registers between frames. They are gated already with the pair pipeline's valid
  bit and are open only while pairs flow.
- Line memory enables in frame gaps. The banks are enabled only for a valid beat already. Reading each 32-bit word once
  for both of its beats would save about a third of the line memories' power, but changes the access pattern that the
  line buffer's rules are written for.
- Profile memories for rows that no pair hits, and the records memory. The profiles are read only for a taken update and
  by the walk, and the records memory only for a packet, so their enables already follow the function.
- Spares. The spare flops are off the clock trees and take no clock power.
- A clock tree with fewer levels. The tree builder sets its levels from the sinks' places and balances gated branches
  against the free tree.

Floorplan
---------

The outline follows from the netlist of the RTL freeze and the 52% starting utilization, counted as cell area after scan
replacement plus macro area over core area. Release 1.2's freeze gives::

    core area = (1,170,662 + 992,330) um2 / 0.52 = 4,159,600 um2
    die       = 2,686.56 x 1,581.30 um (aspect 1.699), core margin 10.08 um, 413 rows of 5,555 sites

against 2,738.88 x 1,611.54 um (421 rows of 5,664 sites) in releases 1.0 and 1.1. Later netlists keep this outline, and their
starting utilization is checked against the 52% target within half a point. The frozen netlist starts at 51.96%.

The macros stand in two rows along the core's north and south edges, with their pin edges facing the middle band. From west to
east the north row holds ``u_line0``, ``u_line1``, ``u_profile0`` and ``u_profile1`` in R0, and the south row holds ``u_line2``,
``u_line3``, ``u_profile2`` and ``u_profile3`` in MX. A row is 2,204.26 um of macro width, which leaves three channels of
153.60 um (171.36 um at release 1.1's outline). The channels and a 10 um halo round each macro are hard blockages, so no
cell stands in them. ``u_records`` stands in
the middle band 150 um from the east core edge, R0, clear of the result pins, with a 20 um halo. Logic follows the data from
west to east: intake and Sobel between the line banks, projection in the centre, each accumulator at its profile's pin edge, the
tracker between the profiles, and the fit engine and result output in the east.

Pins sit at a 2.52 um pitch. The pixel stream is at mid-height on the west edge (Metal3), the results at mid-height on the east
edge (Metal3), and the ring, clocks, resets and scan ports on the north edge (Metal2) in the channel between ``u_line1`` and
``u_profile0``, where the clock roots enter. Signals route on Metal1 to Metal5.

Spare cells
-----------

The base layout carries spare cells, so that a change after the masks are made needs new metal masks only. A cluster holds
three NAND2, three NOR2, two inverters, two AOI21, two OAI21, one XNOR2, one XOR2 and one MUX2 (the gate mix that the J-lead
patch maps to), a BUF4 for long wires and fanout, a delay cell (``sg13g2_dlygate4sd3_1``) for hold, and one scan flop
(``sg13g2_sdfrbpq_1``). Their 40 inputs sit on five tie-low cells of at most eight loads each, so a cluster has 23 cells and
268.5 um2.

Clusters stand at the points of a 200 um grid that starts half a pitch inside the core's lower left corner, where a point lies
at least 10 um from the core edge, the macros and the blockages (74 clusters). A bank of 9 x 7 clusters at a 30 um pitch (63
clusters, 240 x 180 um between the outer points) is centred on the tracker's check stage, where the J-lead change lands. Its
centre is the mean place of the registers of four groups of that stage (lead index, last lead, lead valid, record write
enable) after global placement, 1,109 x 449 um in the current layout. The mean is taken over registers, not over groups,
since the two single enable registers stand beside the fit store, far from the lead index and last lead registers that the
patch works between. The stage fails if a bank point comes within 10 um of a macro or blockage. The bank is sized from the
J-lead change, whose patch logic maps to 359 cells and which takes 42 flops: it holds 945 logic gates, 63 buffers and 63
flops, 2.6 times the patch's cells and 1.5 times the flops, and at least 1.75 times the patch's need of every gate type (the
XNOR2, of which it takes 36). In all, the 137 clusters add 3,151 cells and 36,785 um2, 2.8% of the final standard-cell area
(release 1.1 had 153 clusters on a 150 um grid, 41,085 um2). The starting utilization of the floorplan counts the
synthesized netlist alone, so the spares, like the clock tree and the repair buffers, come on top of its 52%.

The spares are created after global placement and scan stitching (``flow/spares.tcl``), and legalized with the rest with one
free site on each side, so that a later change can reach their pins. The gates, buffers, delay cells and ties are marked
dont-touch, so that repair neither resizes nor removes them. A spare flop has its clock, reset, data and scan pins tied low,
so it is held in reset, stays off the clock trees and out of the chains, and toggles nothing. A change that takes one connects
its clock to a leaf of its group, its reset to a reset net of that group, and stitches it into the nearest chain of its clock
domain. Spare outputs are left open. A constant 1 for a later change comes from a spare inverter on its tie.

.. figure:: jlead_bank.png

   The bank in the J-lead layout of release 1.3 (e09), 820 to 1,110 um by 360 to 560 um: spare cells in green, the
   change's new nets in yellow. The patch takes most of the bank, and its long nets leave it northward and eastward toward
   the check stage's valid register and the walk's counters.
   Written by ``make doc/jlead_bank.png``.

Clock structure
---------------

``clk`` and ``ring_clk`` each have one tree from their north pin. Leaves carry at most six sinks, two under the library's
fanout limit of eight, so that flops added by a later change can join them, and are driven by 2x or 4x buffers. The trees
are built of buffers alone (``sg13g2_buf_1`` to ``sg13g2_buf_16``). The scan enable and reset trees are built by place in
full groups of seven loads a leaf and eight a branch, so each of their leaves keeps one place. Scan enable, held in both
timed modes, has 1x leaves and 4x branches, and the resets have 2x leaves and 4x branches. Repair leaves all three as built.
The SRAM read paths take up to
6.3 ns at the slow corner, which at 7.40 ns leaves about 0.4 ns (run q02), and the macro inputs need up to 1.4 ns of hold, so
the SRAM clock pins are planned about 0.6 ns ahead of the surrounding registers: the read data gains that time, and the input hold is met with fewer
buffers. Clock gates (``sg13g2_slgcp_1`` behind ``ltl_clock_gate``) sit on the configuration copies, the Sobel and projection
pipeline, the fit store and the fit datapath, and since release 1.3 on the result output, the profile accumulators, the
records memory's read data and the intake (see Power). They are open in scan shift through their test enable (``scan_en``). The
tree builder balances the branches behind the gates against the free tree, and every gate drives its own leaves.

Power grid
----------

Metal1 rails follow the rows. Metal5 straps cross the macros' Metal4 supply columns, and TopMetal1 straps at a 75.6 um pitch
carry the block's supply pins. TopMetal2 is left to the chip. The static drop on each rail must stay within 3%, measured from
feed points at the crossings of the TopMetal1 straps with the chip's TopMetal2 grid, as the integration notes give them. The
block is the only level of this design, so the whole 3% is its own.

Test structures
---------------

Every flop is a scan flop. Eight chains are stitched by location after global placement and split between the domains by flop
count: 10,984 flops on ``clk`` make seven chains of 1,569 or 1,570 and 846 flops on ``ring_clk`` make one. No chain crosses a
domain and none ends on a synchronizer's first stage. The 137 spare flops are scan flops too, outside the chains until a
change stitches them in. In the J-lead revision 42 of them lengthen chains 1, 2 and 4 to 1,573, 1,605 and 1,571 flops in
the current layout. ``scan_out`` is the last flop of each chain gated by ``scan_mode``, so it is low in functional operation.

RTL freeze
----------

The RTL of release 1.6 is frozen at commit 52fa00d on the same outline and floorplan. Its changes against release 1.5
each mend a fault that a case shows (``runs/f02-repairs.rst``): back-end frames are named by their slot (section Detailed
rules), and the status crossing starts only on a whole snapshot (section Register ring). The change was reviewed as the
design review's last section records, and the gating and intake proofs compare it with older texts that take the same
repairs.

The RTL of release 1.4 is frozen at commit c24d50d, on release 1.3's die outline of 2,686.56 x 1,581.30 um (4,248,257 um2
of die), floorplan and pin sides. Its one change against release 1.3 is the intake's first stage (see Timing budget),
proved equal at the intake's ports to release 1.3 (``make timing-proof``). From then on an RTL change needs its reason from
a report, a review or a failing test, and coverage runs in CI.

The RTL of release 1.3 was frozen at commit 35ba3ff on the same outline.

The RTL of release 1.2 was frozen at commit bd668c0 with the same outline.

Releases 1.0 and 1.1 were frozen at commit f1d078e, with the die outline 2,738.88 x 1,611.54 um (4,413,815 um2 of die). Two
changes followed that freeze, each for a failing bench run. The run ``drop_timing`` showed the header and the status counting
dropped runs as the tracker dropped them, so a launch inside a walk read 138 runs where the rule above counts 114, and commit
d954591 counts each walk's runs at its end. The same run, extended, showed a frame start that reuses the tag of a frame
waiting for its launch clearing that frame's dropped-run count and fit stop. The result output now keeps both by slot and
clears them when the next frame takes the slot.

Revisions
---------

Both revisions are delivered because the J-lead edge filter awaits the customer's approval of the J-lead template. They share
the ports, the ring map, the packet and every cycle, and differ only in the filter.

.. list-table::
   :header-rows: 1

   * - Revision
     - ``REVISION``
     - RTL
     - Layout
     - Build
     - Sign-off
   * - base
     - ``ltl`` (default)
     - ``rtl/`` as frozen
     - full flow in ``build/ltl/``
     - ``make final``
     - ``make signoff``
   * - J-lead
     - ``jlead``
     - ``rtl/`` with ``eco/jlead.patch``, in ``build/jlead/src/``
     - change of the metal layers of the base revision's final database, in ``build/jlead/``
     - ``make final REVISION=jlead``
     - ``make signoff REVISION=jlead``

The base revision's RTL stays as it was frozen, so that make rebuilds its database from the same text. The J-lead RTL is held
as a patch, ``eco/jlead.patch``, which make applies to a copy of the sources in ``build/jlead/src/``. Each module stays in its
own file there. The reference model takes the revision (``ltl`` or ``jlead``) as an argument.

The J-lead layout starts from the base revision's final routed database, the one that gives its GDS, so make builds the base
revision first. The change is wired from the base layout's spare cells alone: every cell, fill included, keeps its master,
place and orientation, and only the metal layers and their vias change, so the J-lead chip can be made from wafers held before
metal. Pins, pin order, outline and clock tree are frozen too, and of the 300 instances that may be added or moved none is. The
J-lead revision has its own sign-off configuration with the base revision's limits, a table of what is frozen (the base
layers among it) and goals of no cell moved or resized and, since the counts go by name, no cell added or removed beyond
the 42 renamed flops. ``make signoff REVISION=jlead`` rebuilds both from a clean build
and signs off the J-lead database.

The patch logic (``eco/ltl_jlead_logic.sv``) is synthesized alone onto the gate and buffer types of the spare clusters, for a
period of 3 ns with a fifth of it at each port, since its filter lies in the record check loop. It takes 359 cells (89 NAND2,
57 inverters, 56 NOR2, 41 AOI21, 36 OAI21, 36 XNOR2, 24 MUX2, 17 XOR2 and 3 BUF4). At the slow corner the filter is 1.19 ns
deep from the check stage's registers to the filtered valid, and the lead stage's part, the sum bits and the centre product,
1.28 ns, where a mapping for area alone was 2.2 ns deep. It computes the lead sum's bits 8 to 20 again from the tracker's
product registers, since the base revision keeps only the bits above them, and the centre product from the product stage's
``centre2`` and the slots' pitch inverse. The change stage (``flow/jlead_eco.tcl``) gives each patch cell the nearest free
spare of its type in the bank, closest pairs first, from the mean place of the cells it connects to, and finds the places
again from the spares taken, three times over. A cell takes a spare of the grid only where the bank has none of its type
left, because a cell whose inputs come from far registers, such as the pitch inverse and ``centre2`` of the centre product,
would otherwise stop on a grid spare on the way to them, and the patch's own paths would cross the die. Each of the 42
registers takes the spare flop nearest the base register that it works beside. Thirty-eight are in the tracker (the three
fields of the run and of the last record). The other four hold the enable in the ring unit's candidate, staged and two slot
registers, which synthesis removes from the base revision because nothing reads the bit there. Each register's clock joins
the nearest leaf of its group with a place under the fanout limit, so the four enable registers are clocked through the
candidate, staged and slot clock gates, and the tracker's flops join the leaves kept at six sinks near the tracker. The taken
flops are renamed as the revision's own synthesis names the registers, which changes no mask. Where the patch takes a base
net over the fanout limit, or a base net whose worst path keeps under 0.5 ns, a spare buffer drives the patch's pins on it,
beside the net's driver in the second case (three such buffers in the current layout, the walk's slot and row registers among
their nets), and a patch net that reaches farther than 150 um from its driver is driven through the nearest free spare buffer
(21 in the current layout). Each new register joins the nearest scan chain ahead of the nearest chain register and takes its
scan input through the nearest free spare delay cell, since its clock leaf can come up to 0.15 ns later than its chain
neighbour's at the fast corner. None of the registers sits behind a gate of the power recovery: the tracker's flops join free leaves, as
the tracker stays on the free tree, and the four enable flops join the ring's copies behind the gates that release 1.2
already had. Every net whose pins changed loses its wires and is routed again around the fixed cells, and the stage fails if
any cell was added, removed, moved or changed.

After the change stage, as after the base revision's last stage, nets whose extracted network falls into parts are routed
again (``flow/wires.tcl``), which changes only metal and vias.

Release 1.0 delivered the J-lead revision as a change of the base layers, 125 new cells beside the tracker, on a base layout
without spares. It is the design and flow of commit 94a930d and builds from that commit with the commands above. Release
1.1, with 153 spare clusters on release 1.0's RTL and outline, is the design and flow of commit 1f2b4ce.
