Integration notes
=================

Arenaria-LTL is delivered as one hard block, ``ltl``, with its GDS, LEF, Liberty views at the slow, typical and fast corners,
the routed netlist, SPEF, the constraints of both modes and its pin order. ``make handoff`` writes all of them from the routed
layout, as described under `Hand-off views`_.

Placement and pins
------------------

The block is 2,686.56 um wide and 1,581.30 um tall. Its pins lie on the die edge in the order below, each group centred on the
given point. The north pins sit on the Metal2 tracks, which are 0.48 um apart, so their steps are 2.40 or 2.88 um and 2.52 um on
average.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Centre
     - Step
     - Order (first to last, west to east or south to north)
   * - west
     - Metal3
     - mid-height
     - 2.52 um
     - ``s_axis_tvalid``, ``s_axis_tuser``, ``s_axis_tlast``, ``s_axis_tdata[0]`` to ``[15]``
   * - east
     - Metal3
     - mid-height
     - 2.52 um
     - ``m_axis_tvalid``, ``m_axis_tlast``, ``m_axis_tdata[0]`` to ``[63]``
   * - north
     - Metal2
     - channel between ``u_line1`` and ``u_profile0``
     - 2.40 or 2.88 um
     - ``scan_in[0]`` to ``[7]``, ``scan_en``, ``scan_mode``, ``ring_rst_n``, ``ring_clk``, ``ring_si``, ``ring_shift``,
       ``ring_capture``, ``ring_update``, ``ring_so``, ``clk``, ``rst_n``, ``scan_out[0]`` to ``[7]``

The exact coordinates are in the LEF and in the pin order file. The pixel source should abut the west edge, since the input
budget is 3.4 ns of the 7.40 ns period. The result receiver may stand farther away, with 4.3 ns of output budget.

Clocks and resets
-----------------

``clk`` (135 MHz, 7.40 ns) and ``ring_clk`` (25 MHz) are asynchronous to each other. Both resets are asserted
asynchronously and released inside the block, so the chip may drive them from any source. ``rst_n`` needs four core
periods (29.6 ns) and ``ring_rst_n`` three ring periods, with the clock running. ``rst_n`` must rise at least 3.0 ns
before the rising edge of ``clk`` that the interface counts as cycle 1, and ``ring_rst_n`` at least 7.4 ns before the rising
edge of ``ring_clk`` that it counts as the first after a ring reset. The block's Liberty gives the clock latency to the registers at the ports, which the chip's tree must allow for.

Power
-----

The block's supply pins (``VDD``, ``VSS``) are its TopMetal1 straps at a 75.6 um pitch. The chip's TopMetal2 grid crosses them and
connects through TopVia2 at each crossing; the block draws nothing on TopMetal2. The static drop inside the block is held within
3% of the supply from those crossings, which were the feed points of the block's own analysis, and the chip grid's drop adds to
it.

Test
----

In scan shift, ``scan_mode`` and ``scan_en`` are high and both clocks run at 25 MHz. Chains 0 to 6 shift on ``clk`` and chain 7
on ``ring_clk``. In the base revision chains 0 to 6 hold 1,569 or 1,570 flops and chain 7 holds 846. In the J-lead revision
chains 1, 2 and 4 hold 1,573, 1,605 and 1,571 flops, so a shift takes up to 35 more cycles. ``chains.txt`` in a build folder lists
each chain's flops in shift order. ``scan_out`` is low while ``scan_mode`` is low, and
the SRAMs are disabled while it is high.

Fill and density
----------------

The rows carry filler cells without decoupling capacitance, and the block has no metal fill. The kit's density rules were not
checked on the block, so the chip's metal fill must cover its area, TopMetal1 included, and the density check belongs to the
chip. The kit's extra rules are not part of either sign-off (``runs/x01-extra-rules.rst``). They passed on release 1.0's
base layout and on both layouts of release 1.1, latch-up included. In release 1.2 the main rules and every extra part
that ended were clean on both layouts, but part 0 and the latch-up rules (LU.c, LU.c1) did not run to their end, so those
rules are open for the chip's own check. The runs on release 1.4's layouts (x14 and x15) could not end before that release,
and on release 1.5's layouts the runs x17 and x18 were stopped before the latch-up part ended (and part 0 on the J-lead
layout), so the command gave no verdict there, although every part that ended left an empty report. On release 1.6's
layouts the runs x19 and x20 ended the same way: every part but latch-up on the base layout, and every part but part 0 and
latch-up on the J-lead layout, left an empty report. The latch-up rules (and part 0 on the J-lead layout) are therefore open
for the chip's own check on the current layouts.

Revisions
---------

Two revisions of the block are delivered, each with its own signed-off database and views, since the J-lead edge filter
awaits the approval of the J-lead template. The chip takes one of them.

.. list-table::
   :header-rows: 1

   * - Revision
     - Build folder
     - Sign-off configuration
     - Content
   * - base, ``ltl``
     - ``build/ltl``
     - ``signoff/ltl.toml``
     - the frozen RTL, with spare cells in the layout
   * - J-lead, ``jlead``
     - ``build/jlead``
     - ``signoff/ltl_eco.toml``
     - the base layout with the J-lead edge filter wired from its spare cells by the metal layers alone

Both have the same outline, pins, pin order, macros, power grid, clock tree and cells, fill included, so one floorplan and one
set of base-layer masks serve either. The base layout carries 137 clusters of spare cells (specification, section Spare
cells), and the J-lead layout is the base layout with 467 of its spares wired into the edge filter by the metal layers and vias
alone (359 gates of the patch, 42 flops, a delay cell for each flop's scan input and 24 buffers). No cell is moved or
changes its master, and the 42 flops keep their places under the names of the registers that they take, which sign-off's
change count gives as 42 added and 42 removed. The J-lead chip can therefore be made from base-revision wafers held before
Metal1. Its scan chains 1, 2 and 4 are the longer ones (section Test). Its views are written from its own layout.

The spares left free after the J-lead change remain for later fixes of either revision by the metal layers. They are named
``spare_NNN_CELL_K`` (cluster, cell type, index) in the netlist and DEF, and a build lists the ones that the J-lead change
takes, with their new roles, in ``build/jlead/spares_used.txt``. A spare gate has its inputs on tie-low cells and its output
open. A spare flop has clock, reset, data and scan pins tied low, so it is held in reset and is not in a chain until a change
connects it. The 42 flops that the J-lead change takes carry its registers' names in that revision.

The filter is selected on the ring by word 2 bit 24 (ring bit 88), which resets to 0. With the bit at 0 the J-lead revision
behaves exactly as the base revision, cycle for cycle. With the bit at 1 it drops an edge closer than a quarter of the template
pitch to the last accepted one, from the first frame that starts after the transfer has been committed. In the base revision
the bit is reserved and has no effect.

Release 1.6
-----------

Release 1.6 is release 1.5 with the back end's frames named by their slot and the status crossing started only on a whole
snapshot, laid out again in both revisions by the sign-off runs s33 (base) and s34 (J-lead) from clean clones. Both
revisions give SIGNOFF PASS (s33, and s35, which rebuilt s34's layouts to the same sums and figures after the frozen
check's exception list was brought to the new spares). The outline,
floorplan, pins, ports, ring map, packet format, port budgets and the 135 MHz clock are those of release 1.5, and every
header still leaves 2,800 cycles after its frame's last pixel. For the chip it changes:

- Frames of one tag. Release 1.5 named a frame in the back end by its three-bit tag, which repeats every eight frame starts,
  and three cases went wrong. When two frames of one tag held both slots, the older frame's release freed both, and the
  next frame took the newer frame's slot and loaded its own template there before that frame's walk, which then found its
  records with the wrong template. With frames of one beat one cycle apart, the close of a frame without a slot ended the
  tracking of a newer frame of its tag and released its slot early, after which frames took slots that were still held and
  their headers carried wrong causes. A busy drop (cause 4) of an older frame that came after a newer frame of its tag had
  started was given to the newer frame. Release 1.6 names each frame in every back-end event by the slot that it holds from
  its start to its release, so each of these frames gets the packet that the interface manual gives.
- The status crossing. Release 1.5 copied the causes, invalid count, fit finish and passes at a sent launch and the
  frames-ended count and bit 8 two cycles later, so a crossing that started between the two copies carried one launch's
  causes with an earlier frames count. A crossing starts only where no launch was sent in the two cycles before it, so it
  carries the whole snapshot of one launch. A burst of launches holds a crossing back by at most 10 cycles, and the status
  still lags within the interface manual's bound.
- Timing: +0.194 ns of setup at the slow corner in both revisions, on the projection's product sum
  (``u_projection.start_y[11]`` to ``product_sum[56]``), against +0.026 ns into ``product_sum[51]`` in release 1.5. Hold at
  the fast corner keeps +0.0611 ns in the functional mode (+0.0615 ns in the J-lead revision), from ``s_axis_tdata[6]`` into
  ``u_intake.pixel_data[6]``, and +0.0456 ns in scan shift (+0.0460 ns), from ``scan_in[1]`` into the scan input of
  ``u_line1.read_data[31]``, where release 1.5 kept +0.069 and +0.033 ns. In scan shift at the slow corner the recovery
  check from ``rst_n`` keeps +3.007 ns, the shift figure that the hand-off check compares, and the setup paths +4.18 ns
  (+4.17 ns in the J-lead revision). The results port keeps +1.132 ns inside its output budget at the slow corner (+0.958 ns
  in release 1.5) and +0.260 ns of hold at the fast corner. These figures come from the sign-off command's slack checks in
  s33 and s34, which pass.
- Power: 39.26 mW in the base revision and 39.56 mW in the J-lead revision on the workload at the typical corner, against
  40.01 and 40.31 mW in release 1.5, and a static drop of 0.072% on VDD and 0.062% on VSS in both (sign-off runs s33 and
  s34).
- The spares: the bank beside the check stage is centred at 1,109 x 449 um, where release 1.5's stood at 1,417 x 1,045 um,
  and the J-lead change takes 467 spares, one buffer more than in release 1.5 (section Revisions).
- The clock trees' insertion delay and skew, below, from ``make clock-report`` on s33 with the parasitics of its slack check.
  The tree is built by the same script and settings as in release 1.5. At the slow corner the registers of ``clk`` are
  clocked within 0.03 ns of release 1.5's, with 0.048 ns less skew, and those of ``ring_clk`` about 0.4 ns later, with
  0.017 ns less skew.

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk``, 1.6 (ns)
     - ``clk``, 1.5 (ns)
     - ``ring_clk``, 1.6 (ns)
     - ``ring_clk``, 1.5 (ns)
   * - slow (1.08 V, 125 C)
     - 1.735 to 1.931, skew 0.195
     - 1.706 to 1.949, skew 0.243
     - 1.557 to 1.628, skew 0.071
     - 1.157 to 1.245, skew 0.088
   * - typical (1.20 V, 25 C)
     - 1.096 to 1.233, skew 0.137
     - 1.085 to 1.247, skew 0.162
     - 0.973 to 1.014, skew 0.041
     - 0.747 to 0.808, skew 0.061
   * - fast (1.32 V, -40 C)
     - 0.731 to 0.838, skew 0.107
     - 0.726 to 0.850, skew 0.123
     - 0.645 to 0.682, skew 0.037
     - 0.483 to 0.561, skew 0.078

The memories' clock pins arrive at 1.133 to 1.277 ns at the slow corner, still ahead of the registers. The J-lead
revision's figures (s34) equal the base revision's to the picosecond at every corner. The Liberty views give the new
latencies at the clock ports, which the chip's tree must allow for.

Release 1.5
-----------

Release 1.5 is release 1.4 with five faults repaired, the J-lead filter's quarter pitch among them, laid out again in both
revisions: the base layout r27 and the J-lead change e14 on it, which the sign-off runs s29 and s30 rebuild from clean
clones. In r27 the core reset's port buffer is kept through repair, so ``rst_n`` drives a single buffer, behind which lie
both the core's reset synchronizer and the ring's copy of it. The outline, floorplan, pins, ports, ring map, packet format,
port budgets and the 135 MHz clock are those of release 1.4, and every header still leaves 2,800 cycles after its frame's
last pixel. For the chip it changes:

- Ring transfers over a core reset. An update that finds the handshake closed is refused on every ring edge after ``rst_n``
  falls, up to and including the second ring edge after it rises, and a request that is still open when ``rst_n`` falls is
  cancelled. A core reset therefore loses every transfer that it meets, and the block runs on the default configuration
  until a transfer whose update came after the reset has been committed. The controller must shift its template in again
  after each core reset and raise ``ring_update`` on the third ring edge after the rise or later, or on the fourth where the
  rise can come less than one core period before a ring edge. The ring releases its own copy of the core reset on
  ``ring_clk``, so that clock must run for the ring to take an update after a core reset. A refused update opens its hold
  window like a taken one, and neither a refusal nor a cancel is counted in the status. In release 1.4 a request that was
  open when a core reset ended was served after it, from the ring as it then stood.
- The status snapshot. It is taken only at a launch that is sent, so its causes, fit finish cycle and passes are those of the
  last frame whose launch was sent. Its frames-ended count and bit 8 take every event up to and including the header's
  cycle, where release 1.4 left out the frame ends of the header's cycle and the two cycles before it. Bit 8 is set by
  every frame end without a packet and every launch not sent since the core reset. Release 1.4 also took a snapshot at a launch
  that was not sent, and showed a frame end dropped between a frame's end and its launch only from the snapshot of the next
  frame that ended.
- Packets that release 1.4 got wrong. Two frames of one tag whose slots were released at their tracking end could stop the
  back end, after which later frames got header-only packets. When two row changes came less than 15 cycles apart, the fit
  lost part of the sums of the row before the first. A seventh frame end in the two cycles before the first of six
  waiting launches got a packet, where it must get none and set status bit 8, and a frame whose fit would start in its own
  launch cycle got no cause 6. Release 1.5 follows the interface manual in each of these cases.
- The J-lead filter. With the enable set, the J-lead revision drops every run whose lead sum lies less than a quarter pitch
  (2^19) after the row's previous record. Release 1.4 compared positions floored to 1/64 lead and kept some runs up to 1/64
  lead inside the quarter pitch. The exact compare takes 286 more spares than release 1.4's change, 26 of them flops, and the
  bank that holds its logic beside the tracker's check stage grows from 6 x 4 to 9 x 7 clusters, 39 clusters more in all.
- The scan chains: the base revision's are one or two flops longer than in release 1.4, and the J-lead revision's new
  registers lengthen chains 2 and 3 (section Test). Each new register of the J-lead
  revision takes its scan input through a spare delay cell, since its clock can arrive up to 0.15 ns after its chain
  neighbour's at the fast corner.
- Timing: +0.026 ns of setup at the slow corner in both revisions, on the projection's product sum
  (``u_projection.partial_init`` to ``product_sum[51]``), against +0.280 ns into ``product_sum[25]`` in release 1.4. It is
  one of the partial-product sums of 31 to 33 levels (specification, section Timing budget), and in r27 it runs through 32
  levels of logic and four repair buffers. Hold at the fast corner keeps +0.069 ns in the functional mode of both revisions and
  +0.033 ns in scan shift (+0.032 ns in the J-lead revision), from ``scan_in[1]`` into the scan input of
  ``u_line1.read_data[31]``, where release 1.4 kept +0.055 ns in both modes. The results port keeps +0.958 ns inside its
  output budget at the slow corner (+0.834 ns in release 1.4). These figures come from the sign-off command's slack and
  electrical checks on r27 and e14, which pass.
- Power: 40.01 mW in the base revision and 40.31 mW in the J-lead revision on the workload at the typical corner, and a static
  drop of 0.071% on VDD and 0.062% on VSS in both (sign-off runs s29 and s30).
- The hand-off constraints: one file for each mode and corner (``ltl_func_slow.sdc`` and the rest), in place of one for
  each mode, so that each port budget counts from the reference register that sign-off takes at that corner.
- The clock trees' insertion delay and skew, below, from ``make clock-report`` on r27 with the parasitics of that slack
  check. The tree is built by the same script and settings as in release 1.4. On the new placement the registers of both
  clocks are clocked 0.15 to 0.22 ns sooner at the slow corner, with the skew of ``clk`` within 5 ps of release 1.4's and
  that of ``ring_clk`` 0.026 ns larger.

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk``, 1.5 (ns)
     - ``clk``, 1.4 (ns)
     - ``ring_clk``, 1.5 (ns)
     - ``ring_clk``, 1.4 (ns)
   * - slow (1.08 V, 125 C)
     - 1.706 to 1.949, skew 0.243
     - 1.925 to 2.173, skew 0.248
     - 1.157 to 1.245, skew 0.088
     - 1.332 to 1.394, skew 0.062
   * - typical (1.20 V, 25 C)
     - 1.085 to 1.247, skew 0.162
     - 1.203 to 1.377, skew 0.174
     - 0.747 to 0.808, skew 0.061
     - 0.838 to 0.872, skew 0.034
   * - fast (1.32 V, -40 C)
     - 0.726 to 0.850, skew 0.123
     - 0.790 to 0.918, skew 0.128
     - 0.483 to 0.561, skew 0.078
     - 0.541 to 0.581, skew 0.040

The memories' clock pins arrive at 0.985 to 1.302 ns at the slow corner, still ahead of the registers. The J-lead
revision's figures (e14) are within 8 ps of the base revision's, with ``clk`` at 1.706 to 1.953 ns at the slow corner.

Release 1.4
-----------

Release 1.4 runs the core clock at 135 MHz (7.40 ns) in both revisions, with the same outline, floorplan, pins, ports, ring
map, packet and behaviour, cycle for cycle (specification, section Timing budget). Release 1.3 stays the 117.5 MHz grade.
For the chip it changes:

- The clock: ``clk`` at 7.40 ns. ``ring_clk``, the scan shift at 25 MHz and every port budget stay in nanoseconds as they
  were: 3.4 ns of input delay on the pixel stream, 4.3 ns of output delay and 25 fF on the results, 18 ns on the ring and
  scan ports. At the slow corner the pixel stream's registers keep +0.922 ns and the results port +0.834 ns inside
  those budgets (sign-off run s22).
- The core reset: at least four core periods (29.6 ns), released at least 3.0 ns ahead of the edge counted as cycle 1.
- The constraints: the period, and each bound of one core period (synchronizers, ring contents, status snapshot,
  ``ring_rst_n``, ``scan_in``) at 7.40 ns, and ``rst_n`` into its synchronizer bound to 3.0 ns in functional mode. The
  hand-off SDC and Liberty views are written at 7.40 ns.
- Power: 40.4 mW on the workload at the typical corner in the base revision, against 34.9 mW at 117.5 MHz, the same energy
  a cycle within 0.6%. The supply pins, the straps and the feed points are unchanged, and the static drop is 0.073% of VDD.
- The clock trees' insertion delay and skew, below, from ``make clock-report`` on the sign-off layout of s22. The tree is
  built as in release 1.3, and the memories' clock pins lead their registers as before.

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk``, 1.4 (ns)
     - ``clk``, 1.3 (ns)
     - ``ring_clk``, 1.4 (ns)
     - ``ring_clk``, 1.3 (ns)
   * - slow (1.08 V, 125 C)
     - 1.925 to 2.173, skew 0.248
     - 1.797 to 2.032, skew 0.234
     - 1.332 to 1.394, skew 0.062
     - 1.415 to 1.518, skew 0.103
   * - typical (1.20 V, 25 C)
     - 1.203 to 1.377, skew 0.174
     - 1.129 to 1.271, skew 0.142
     - 0.838 to 0.872, skew 0.034
     - 0.903 to 0.952, skew 0.049
   * - fast (1.32 V, -40 C)
     - 0.790 to 0.918, skew 0.128
     - 0.746 to 0.848, skew 0.103
     - 0.541 to 0.581, skew 0.040
     - 0.602 to 0.632, skew 0.029

The memories' clock pins arrive at 1.311 to 1.434 ns at the slow corner. The J-lead revision's figures are within 1 ps of
the base revision's (``clk`` 1.926 to 2.173 ns, skew 0.247 ns, at the slow corner, sign-off run s23), and it dissipates
40.5 mW.

Release 1.3
-----------

Release 1.3 dissipates 15% less power on the workload than release 1.2 (specification, section Power), with the same outline,
floorplan, pins, ports, ring map, packet, timing budgets and behaviour, cycle for cycle, in both revisions. For the chip it
changes:

- Power: 34.9 mW on the workload at the typical corner in the base revision and 35.0 mW in the J-lead revision, against
  41.2 and 41.3 mW (sign-off runs s20 and s21 against s17 and s16). The supply pins, the straps and the feed points are
  unchanged.
- Clock gates: 31 more ``sg13g2_slgcp_1`` behind ``ltl_clock_gate``, 337 in all, each open in scan shift through
  ``scan_en``. The launch queue, the status snapshot, the port registers of ``m_axis``, the accumulators' stages and sums,
  the records memory's read data and most of the intake's registers now stop between their events.
- The scan chains: 1,572 flops in each of the seven on ``clk`` and 844 on ``ring_clk``.
- The clock tree's insertion delay and skew, below.

The insertion delay from each clock port to the registers is measured by ``make clock-report`` on each release's sign-off
layout and parasitics, one corner at a time.

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk``, 1.3 (ns)
     - ``clk``, 1.2 (ns)
     - ``ring_clk``, 1.3 (ns)
     - ``ring_clk``, 1.2 (ns)
   * - slow (1.08 V, 125 C)
     - 1.797 to 2.032, skew 0.234
     - 1.628 to 1.922, skew 0.293
     - 1.415 to 1.518, skew 0.103
     - 1.396 to 1.478, skew 0.082
   * - typical (1.20 V, 25 C)
     - 1.129 to 1.271, skew 0.142
     - 1.012 to 1.217, skew 0.205
     - 0.903 to 0.952, skew 0.049
     - 0.880 to 0.931, skew 0.050
   * - fast (1.32 V, -40 C)
     - 0.746 to 0.848, skew 0.103
     - 0.665 to 0.818, skew 0.153
     - 0.602 to 0.632, skew 0.029
     - 0.583 to 0.624, skew 0.041

The J-lead revision's figures are within 2 ps of the base revision's (``clk`` 1.799 to 2.032 ns, skew 0.232 ns, at the
slow corner). The memories' clock pins stay ahead of the registers (1.193 to 1.403 ns at the slow corner). The gates and their branches
add about 0.15 ns to the insertion delay of ``clk``, and the skew between its registers is smaller. The Liberty views give
the new latencies at the clock ports, which the chip's tree must allow for.

Release 1.2
-----------

Release 1.2 places 10% less standard-cell area than release 1.1 (specification, section Size), with the same ports, ring map,
packet, timing budgets and behaviour, cycle for cycle, in both revisions. For the chip it changes:

- The outline, from 2,738.88 x 1,611.54 um to 2,686.56 x 1,581.30 um (4,248,257 um2 of die, 3.8% less). The pins keep their
  edges, layers, order and steps. The west and east groups stay centred at mid-height, now 791.91 um, and the north group
  stays in the channel between ``u_line1`` and ``u_profile0``, which moved west with the narrower channels.
- The TopMetal1 supply straps keep their 75.6 um pitch, so the chip grid's crossings with them move with the outline.
- The scan chains: 1,568 or 1,569 flops on ``clk`` and 844 on ``ring_clk``, against 1,708 or 1,709 and 844.
- The spare cells: 98 clusters, against 153, on a 200 um grid with the same bank of 24 beside the tracker.

The macros, their order, orientation and pin sides, the clock and reset ports and the constraints are unchanged.

Hand-off views
--------------

``make handoff`` writes the views of one revision from its routed layout into the ``handoff`` folder of its build folder,
``build/ltl/handoff`` for the base revision and ``build/jlead/handoff`` for the J-lead revision (``make handoff
REVISION=jlead``). The revision's layout is built first where it is missing or out of date, the base layout before the
J-lead layout.

.. list-table::
   :header-rows: 1

   * - File
     - Content
     - Written from
   * - ``ltl.gds``
     - layout merged with the cells and memories
     - the routed GDS, copied
   * - ``ltl.lef``
     - abstract, with every layer that the block uses blocked whole
     - the routed database
   * - ``ltl.v``
     - routed netlist without fill cells
     - the routed database
   * - ``ltl_pins.csv``
     - pin order
     - the routed database
   * - ``ltl_slow.spef``, ``ltl_typical.spef``, ``ltl_fast.spef``
     - parasitics, with capacitance scaled by 1.12, 1 and 0.88
     - the routed DEF, extracted with the kit's rules as sign-off extracts it
   * - ``ltl_slow.lib``, ``ltl_typical.lib``, ``ltl_fast.lib``
     - timing view of the block
     - the routed DEF with that corner's parasitics and the functional constraints without the port drivers
   * - ``ltl_func_slow.sdc``, ``ltl_shift_slow.sdc`` and the same for ``typical`` and ``fast``
     - constraints of each mode at one corner
     - the routed DEF with that corner's parasitics

Constraints
~~~~~~~~~~~

The constraints in ``constraints/`` take each port budget from the mean clock arrival at the registers, which a helper of the
sign-off command finds on the routed tree, so they read only where that helper is installed. The hand-off SDC is the timer's own
account of them once it has read them on the routed layout with propagated clocks, and it reads in any timer with the netlist,
the SPEF and the kit's Liberty. Each port budget counts from the clock pin of one register (``-reference_pin``), the one whose
arrival is nearest the mean at that corner, as sign-off finds it, so each mode has one file for each corner. Exceptions that name cells by pattern
are written out cell by cell. The file states its units (ns, pF) and on-chip variation analysis, which the 5% early and late
derates need. It carries no comments, so the reason for each exception is found in ``constraints/``. Sign-off times recovery,
removal and clock-gating checks beside setup and hold, and a timer that reads the SDC should do the same.

``make handoff-check`` times the views in OpenSTA, in one session for each mode and corner as sign-off times the layout, and
compares them with the sign-off report of the same layout (``build/signoff/ltl/report.json``, matched by the SHA-256 of
``final.def``). It fails when a figure lies more than 5 ps from sign-off's, when a net that drives a load has no parasitics, or
when there is no report of that layout. These figures are from sign-off runs s33 (base layout) and s34 (J-lead layout).

.. list-table::
   :header-rows: 1

   * - Mode
     - Worst slack
     - Views, base (ns)
     - Sign-off s33 (ns)
     - Views, J-lead (ns)
     - Sign-off s34 (ns)
   * - func
     - setup, slow corner
     - +0.1937
     - +0.1937
     - +0.1937
     - +0.1937
   * - func
     - setup at an output port, slow corner
     - +1.1318
     - +1.1318
     - +1.1321
     - +1.1321
   * - func
     - hold, fast corner
     - +0.0611
     - +0.0611
     - +0.0615
     - +0.0615
   * - func
     - hold at an output port, fast corner
     - +0.2603
     - +0.2603
     - +0.2602
     - +0.2602
   * - shift
     - setup, slow corner (worst max check, the recovery check from ``rst_n``)
     - +3.0074
     - +3.0074
     - +3.0074
     - +3.0074
   * - shift
     - setup at an output port, slow corner
     - +19.4197
     - +19.4200
     - +19.4164
     - +19.4160
   * - shift
     - hold, fast corner
     - +0.0456
     - +0.0456
     - +0.0460
     - +0.0460
   * - shift
     - hold at an output port, fast corner
     - +0.2603
     - +0.2603
     - +0.2602
     - +0.2602

The layout step's own summary of the base layout reads +0.244 ns of setup and +0.042 ns of hold in the functional mode,
because it times one nominal extraction at both corners with its own margins. The check prints those figures beside its own
and does not compare them. ``make handoff-check-fails`` gives the pixel stream's ``s_axis_tvalid`` 4.4 ns of input budget
in place of 3.4 ns in a copy of ``ltl_func_slow.sdc``, and the check then fails on the functional setup (-0.202 ns, 396 ps
from sign-off's).

Pin order file
~~~~~~~~~~~~~~

``ltl_pins.csv`` holds one line for each signal pin, sorted by edge and order.

.. list-table::
   :header-rows: 1

   * - Column
     - Content
   * - ``port``
     - port name, with the bit in brackets
   * - ``edge``
     - ``west``, ``north``, ``east`` or ``south``, the die edge that the pin shape touches
   * - ``layer``
     - routing layer of the pin shape
   * - ``x_um``, ``y_um``
     - centre of the pin shape in the layout's coordinates, in which the die spans 0 to 2,686.56 um in x and 1.26 to
       1,582.56 um in y
   * - ``order``
     - position along the edge, counted from 1 at the south end of the west and east edges and at the west end of the north
       and south edges

``make handoff-check`` also checks the file against the table under `Placement and pins`_, group by group (edge, layer, order,
steps and centre), and the die against the outline given there. ``make handoff-check-fails`` shows it failing on a copy with
two pixel pins swapped and one result pin on Metal2.
