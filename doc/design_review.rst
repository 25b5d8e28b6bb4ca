Design review
=============

The plan was reviewed before design work by readers who had only the requirements and the plan, each working concrete cases
through one kind of fault. A second reading of the plan added R-1 to R-6. Each row names the testbench run (``+test=`` value),
check or flow run that covers it. Runs are described in ``tests/cases/<run>/info.txt``.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - DR-1
     - Every SRAM signal pin is on the macro's bottom edge in R0. A north row in MX and a south row in R0 would face all pin
       edges to the core boundary, away from the logic.
     - high
     - North row R0, south row MX, pin edges facing the middle band.
     - floorplan check in CI (pin edge of every macro faces the band), placed picture
   * - DR-2
     - W = 256 with a fourth row closing one line before the end and three at the end. The tracker was busy to +1,972 and the fit
       ended at +2,876. A next-frame row starting at +1,664 collided on the profile's ports.
     - high
     - Rule 2 (fourth row closes 520 cycles before the end) and rule 3 (next-frame rows 1,900 cycles after the end). A profile
       held by the tracker drops the update and marks the frame (cause 4).
     - ``sequencing``
   * - DR-3
     - 64 x 16 frames paced at W x H/2 + 2,800 cycles end 3,312 cycles apart, which a 4,096-cycle rule rejected although the
       schedule serves them.
     - high
     - Rule 1 is derived from the schedule: frame ends 3,300 cycles apart.
     - ``sequencing``
   * - DR-4
     - A ring update during frame N became active at frame N+1's start while N's tracker and fit still ran with it.
     - high
     - Front configuration changes at a frame start. Each frame's back end keeps its own copy until its packet has ended (two
       slots).
     - ``template``
   * - DR-5
     - A request held until the next frame start froze the ring for up to 17.8 ms, and a ring reset then let the core load
       default or half-changed values.
     - high
     - The core stages at once, checks the request three edges after the copy, acknowledges, and applies at the next frame
       start. A transfer cut by a ring reset is discarded.
     - ``reset_ring``, ``template``
   * - DR-6
     - Header, records, then fit put the fit beats at up to cycle 3,057, moving with the record count.
     - high
     - Header, five fit beats, then records. The header leaves at exactly 2,800 cycles.
     - ``workload`` (``FIGURE result_latency_cycles`` and the bench's header-cycle check)
   * - DR-7
     - A vertical row maps every beat of a column to one word, so beat b+2's read met beat b's write on the same word.
     - medium
     - A read whose word matches an update in flight is not issued, and forwarding supplies the data.
     - ``leads`` (vertical row), assertion in ``ltl_profile_accum``
   * - DR-8
     - A notched lead gives two runs with one k, and an edge before the first lead gives k = -1. Both overwrote real records.
     - medium
     - Runs with k out of range or equal to the row's last written k are dropped and counted.
     - ``leads``
   * - DR-9
     - A core reset in mid-packet stops the stream without TLAST, and a receiver merged the next header into the old packet.
     - medium
     - Beat type in ``m_axis_tdata[63:62]``. A core reset ends an open packet without TLAST.
     - ``reset_core``
   * - DR-10
     - With the fit unfinished at the launch, the header and the fit beats could report different passes.
     - medium
     - The engine stops in the cycle before the launch, and the packet reports the last completed pass with its own inlier
       flags.
     - ``late``
   * - DR-11
     - The unit table summed to exactly 33,000 cells, though the fit store and a wide multiplier alone were far larger.
     - medium
     - The outline follows the first synthesis. The fit engine was restructured (per-row sums, small integer columns), which
       moved the count; the planned size is corrected rather than padded or cut.
     - cell counts in ``runs/``
   * - DR-12
     - ECO flops must join existing clock leaves, but leaves packed to the fanout limit of 8 leave no room.
     - medium
     - Clock leaves near the tracker carry at most six sinks.
     - clock check of the flow (spare leaf capacity)
   * - DR-13
     - The 120-cycle solve holds only with a divider of at least two quotient bits a cycle.
     - medium
     - Stated as a requirement on the solver.
     - ``workload`` (``FIGURE fit_done_cycles`` on the worst case)
   * - DR-14
     - The block's 3% drop and the chip grid's drop add.
     - medium
     - No change. The block is the only level, and its 3% is measured from feed points at the crossings with the chip's
       TopMetal2 grid.
     - sign-off ir check with those feed points
   * - R-1
     - A comb anchored at the first lead turns a pitch error into an offset (64 leads, pitch 16.02 for 16 gives 0.63 bin).
     - high
     - The model uses (k - k0) p with k0 the row's centre lead and a the nominal position of that lead.
     - ``leads`` (centred package with off-nominal pitch), model unit test
   * - R-2
     - A template change between gapless frames mapped the previous frame's last beats with the new geometry.
     - high
     - The projection takes its copy when the frame's first beat reaches it, and a transfer is held back while it does.
     - ``template``
   * - R-3
     - The 4x4 system is singular for two parallel rows and for an empty frame, and had no defined outcome.
     - high
     - Pivot threshold: an unknown below it is held at 0 and flagged not observable. Fewer than four records, or the pitch not
       observable, make the fit invalid (cause 7).
     - ``leads``
   * - R-4
     - A check two cycles after the copy could keep a configuration torn by a ring reset when the first synchronizer stage
       resolved late.
     - medium
     - The check is at the third edge after the copy, and the request-to-data skew is constrained below one core period.
     - ``reset_ring``, the crossing constraints
   * - R-5
     - Shifting soon after an update either lost bits or tore the copy, and the plan defined neither.
     - medium
     - Shift and capture stay low for six ring edges after the update. A shift in that window cancels the transfer and is
       counted.
     - ``template``
   * - R-6
     - Gapless 64 x 16 frames leave six answers pending, and a third frame needed a third back-end copy.
     - medium
     - Six waiting launches. A frame that finds both slots held takes none, is not accumulated and is answered with cause 3.
     - ``late``

J-lead change
-------------

The J-lead edge filter changes the architecture, so it was reviewed in the same way before any gate changed: a reader with
only the requirements, the specification and the change's plan worked cases through it (J-lead and gull-wing frames, the
enable changed between gapless frames, cut frames, resets, rows of 0 and 64 leads, the quarter pitch exactly, pitch inverse
at 0 and at its maximum, and the loop, window and instance budgets). J-1 to J-3 are its findings. J-4 to J-6 are points that
the documents alone could not settle, answered by the change's layout run.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - J-1
     - Pitch 17 bins (pitch inverse 7,710), a record at centre2 17 (``P`` 63) and a run at centre2 25 (``P`` 79): 4 bins
       apart, closer than the quarter pitch of 4.25 bins, but the floored difference is 16, so the run is kept and taken as
       the next lead.
     - low
     - The filter compares the lead sums exactly. Beside the 1/64 lead position it compares the sums' bits 14 to 8 and the
       low six bits of centre2 x pitch inverse of the run and the last record, which decide the one case of a
       difference of exactly 16/64 (26 more flops). The specification derives it.
     - ``jlead_quarter``, ``jlead`` (the pair 4 bins apart), model tests
   * - J-2
     - Three rows closing at the frame end: the first walk starts two cycles after the close, so the fit ends at 2,510 and
       not 2,508 as the timeline table gave.
     - low
     - No design change. The table counts the two cycles (margin 290). The filter adds no cycle.
     - ``workload`` and ``jlead`` (fit end 2,510, result at 2,800)
   * - J-3
     - One-bin runs in every clock make the check stage's new loop (last record, 13-bit compare, record taken, last record)
       run at full rate, and the plan gave it no budget or closure note.
     - low
     - Its slow-corner slack is reported beside the tracker loop in the loop closure notes.
     - ``jlead`` (alternating bins), ``flow/report_loops.tcl`` on the J-lead sign-off
   * - J-4
     - The four enable registers must join leaves of the candidate, staged and slot clock gates, which kept no reserved places.
     - low
     - Each group has leaves under the fanout limit; the change takes the nearest with room.
     - change run ``8_jlead`` log, sign-off ``frozen`` (clock tree) and ``electrical`` (fanout)
   * - J-5
     - Ring bit 88 now reaches a core register, a new crossing.
     - low
     - It is one more bit of the ring contents that the core copies on its synchronized request, under the same constraint
       and crossing scheme as the other bits.
     - sign-off ``crossings`` and ``exceptions`` of the J-lead revision
   * - J-6
     - Near the tracker only one free site on each side is kept, and a scan register is wider, so the new registers might
       need base cells moved.
     - low
     - The new cells are legalized with every base cell locked.
     - sign-off ``frozen`` (placement) and the goal of no moved cell

Spare cells and the change of the metal layers
----------------------------------------------

Release 1.1 adds spare cells to the base layout and makes the J-lead revision a change of the metal layers alone, which
changes the physical plan, so it was reviewed in the same way: a reader with only the requirements, the specification and
the interface manual worked the spare plan through the J-lead change's needs by gate type, the fanout limit, clock leaves,
scan, hold, ties, antennas, naming and what sign-off must compare. S-1 to S-14 are the findings. Where the reader could not
see the layout (S-1, S-2, S-10, S-12), the change run answered.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - S-1
     - The patch reads the lead sum's bits 15 to 20, which the base revision does not keep, so the routed base may hold no
       net for the patch to tap.
     - high
     - No design change. The patch computes those bits again from the tracker's product registers, which the base keeps.
       The specification now says so, and the change stage stops on any port net that the base layout lacks.
     - change stage ``8_jlead``, sign-off ``equiv`` and ``rtl`` of the J-lead revision
   * - S-2
     - The four enable registers must join leaves of the candidate, staged and slot clock gates, which keep no places below
       the fanout limit, and a change of the metal layers can't add a leaf.
     - high
     - No design change for this change: each group had leaves of five to seven sinks, and the stage stops where none has
       room. For later changes only the leaves near the tracker keep places, which the integration notes do not promise
       elsewhere.
     - change stage log, sign-off ``frozen`` (clock tree) and ``electrical`` (fanout)
   * - S-3
     - The nearest chain of a ring-side register may be the ``ring_clk`` chain, and a new scan hop may miss hold in shift.
     - medium
     - A register joins only a chain of its own clock (now stated). The new hops are timed in the shift mode at the fast
       corner, and the scan shift simulation reads the J-lead chains.
     - floorplan check ``chain_domains``, scan shift on the final netlist, sign-off ``slack`` (shift)
   * - S-4
     - Taken spare flops keep spare names, so checks and constraints that find registers by name miss them.
     - medium
     - The change renames each taken flop as the revision's synthesis names the register, which changes no mask.
     - sign-off ``equiv``, ``crossings``, ``constrained`` and ``frozen`` of the J-lead revision
   * - S-5
     - Comparing cells does not compare the mask layers, and a fresh rebuild of the base need not be the released one.
     - medium
     - No own layer comparison. Sign-off's frozen check keeps the base layers (the same cells in the same places, fill
       too) against the base DEF, its DRC step checks that the GDS is the database's, and the base rebuild must match the
       recorded sums.
     - sign-off ``frozen`` (base layers) and ``drc``, ``make base-sums``
   * - S-6
     - The size section still gave the release 1.0 change of 125 added cells.
     - medium
     - Size section and cell counts brought up to date for both revisions.
     - sign-off runs s12 and s13
   * - S-7
     - The spares raise the utilization over the floorplan's 52% within half a point, and their share of the area was
       misquoted.
     - low
     - The starting utilization counts the synthesized netlist alone, with spares, tree and repair buffers on top, as now
       stated. The share is given against the final standard-cell area.
     - floorplan check ``start_utilization``
   * - S-8
     - The bank was said to hold 408 gates, counting the flops twice.
     - low
     - Counts corrected (384 logic gates, 2.6 times the change's 146).
     - specification, Spare cells
   * - S-9
     - With 1x gates and one BUF2 a cluster, no hold or drive fix can be made after the masks.
     - medium
     - Each cluster now holds a BUF4 and a delay cell. The change's own paths are timed on the spares it takes.
     - sign-off ``slack`` of the J-lead revision, loop closure notes
   * - S-10
     - The number of leaves kept at six near the tracker is not given, so room for the twelve tracker registers is unproven.
     - low
     - The clock-leaf report lists them (226 leaves within 15 um of a tracker register, none over six sinks), and the J-lead
       layout fills none over eight.
     - ``make tracker-leaves`` on both revisions
   * - S-11
     - The grid count can't be reproduced without the grid's origin, and the bank had no clearance rule.
     - low
     - Origin stated; the stage stops if a bank point comes within 10 um of a macro or blockage.
     - spare stage log (129 grid and 24 bank clusters)
   * - S-12
     - The plan gives no count of the buffers that the change needs against the bank's.
     - low
     - Four spare buffers were taken, of 24 in the bank.
     - change stage log
   * - S-13
     - Only the gates were marked dont-touch, and unclocked spare flops meet the scan and timing checks.
     - low
     - Ties are marked too. Flops stay free, since the tree builder stops on a marked flop. Tie-clocked spare flops are left
       out of the chain cover, and sign-off's structure and clock checks pass with them.
     - floorplan check ``chain_cover``, sign-off ``structure`` and ``clocks``
   * - S-14
     - The clusters hold no antenna diode, and the plan has no tie-high cell.
     - low
     - A change of the metal layers can mend an antenna only by the router's layer changes; the J-lead change needed none. A
       constant 1 comes from a spare inverter on its tie, as now stated.
     - sign-off ``antenna`` of the J-lead revision

Area recovery of release 1.2
----------------------------

The plan of release 1.2 changes RTL in most units and the trees, ties and spares of the layout, so it was reviewed in the
same way: a reader with only the requirements, the specification with the plan, the interface manual and the RTL changes
worked the cases below through it and recomputed its figures. R-1 to R-4 are the findings.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R-1
     - The reset trees were built of 4x leaves and 8x branches and marked dont-touch, so repair could no longer size
       them down as in release 1.1: at seven loads a leaf they come to about 30,300 um2, 11,000 um2 more than before,
       and the plan's row saves about 9,700 um2, not 25,500.
     - medium
     - Reset leaves are 2x and branches 4x buffers, chosen for the slew limit and the recovery checks, which keep over
       4 ns in hand. The row is measured again in run r22.
     - run r22, sign-off ``slack`` (recovery, removal) and ``electrical`` (slew)
   * - R-2
     - ``front_loaded`` now rises two cycles before the projection copies direction and origin, so a waiting transfer
       can commit at the very edge of the copy. The copy still takes the old configuration, but with no cycle to
       spare, and the plan's reason and the projection text said otherwise.
     - low
     - The text gives the real order. Assertions in the projection and the Sobel stage fail if the staged configuration
       changes in the cycle before either copy; a copy of the RTL with the Sobel's assertion enabled in every cycle
       failed the ``drop_timing`` run, so the check is live. The model keeps frame starts 3,550 cycles or more from a
       transfer's first shift, so no bench case can commit near a frame start, and none was added.
     - assertions ``direction_copy_of_frame_start`` and ``window_copy_of_frame_start`` in every bench run
   * - R-3
     - The specification's spare cells, test structures and clock structure sections still gave release 1.1's grid,
       counts and bank centre, and the plan's clock leaves of seven disagreed with the settings.
     - low
     - Sections updated to the frozen flow. Clock leaves stay at six, since seven left a leaf near the tracker that could
       not be split.
     - floorplan check, spare stage log
   * - R-4
     - Register counts in the plan disagreed with the RTL's declared widths (fit walk, multiplier, projection, Sobel,
       intake), and the Sobel's new window copy was counted under the projection.
     - low
     - The table counts registers from the synthesized netlists of release 1.1 and of the RTL freeze, unit by unit.
     - ``make area-report``, run r22

Worked without a fault:

- A ring update while a frame start takes its copies: the intake, the back-end slot, the Sobel and the projection take the
  same staged value, also for two frame starts one cycle apart.
- A frame launching while the next frame's configuration is staged: thresholds, the J-lead enable and the fit's
  configuration come from the frame's own slot, which is not loaded again before its packet ends.
- A pass summing both lanes at the last address (leads 62 and 63 of row 3), with lanes that hold no record and the
  previous pass's flags: empty lanes give flag 0 and add nothing, and a swap fills the last flags only from a walk that
  wrote all 256.
- A core reset in the middle of the ring handshake or of a fit pass: every new register resets, an open request is served
  after the reset as before, and the profile erase still takes cycles 0 to 511.
- The J-lead patch on the changed units: it applies with line offsets alone, and every line and register that it reads or
  changes is unchanged, ``candidate_q[160]``, ``staged_q[160]`` and ``back_q[288]`` included.
- Room for the change's flops: clock leaves keep two places, reset and scan enable leaves one, and the bank's 24 clusters
  hold 1.85 times the change's need of its scarcest gate type (MUX2).
- Savings recomputed: ties (9,486 um2), spare grid (12,889 um2), accumulators, divider and register file held.

Not checked by the review: the timing of the changed paths (the tracker's thresholds through the slot select into the bin
loop, the intake's close line behind the port input, the fit's residual test in one stage), which the layout runs and
sign-off time, and the length of the tie nets, which sign-off's electrical checks cover.

Power recovery of release 1.3
-----------------------------

The power plan of release 1.3 adds clock gates in four units and copies of the tracker's row register, so it was reviewed
in the same way: a reader with only the requirements, the specification with the plan and the interface manual worked the
cases below through it. P-1 to P-9 are the findings.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - P-1
     - The clocks and modes section said that every gate is open while ``scan_mode`` is high. Gates built that way would
       clock the launch queue's entries in a functional ``scan_mode`` window with ``scan_en`` low, so a waiting entry
       would take another frame's due cycle and tag.
     - medium
     - The gates' test enable is ``scan_en`` (or the core reset), never ``scan_mode``. The section now says that with
       ``scan_mode`` high and ``scan_en`` low the gates follow their enables.
     - ``protocol+scan_mode``, the gating proof (``scan_mode`` and ``scan_en`` free inputs)
   * - P-2
     - The reason for leaving the tracker on the free tree named the wrong pair of loops, and the plan gated the launch
       registers of the accumulator loop without a slack figure.
     - medium
     - The reason is reworded. The accumulator loop's figures with the gated sum registers and the tracker loop's are in
       the loop closure notes.
     - ``doc/closure.rst`` from the sign-off runs of release 1.3
   * - P-3
     - "A read" was not defined for the read data gates. After a core reset the free flop takes the macro's output again,
       which a gated flop at 0 would not, and a packet in a ``scan_mode`` window after a reset would send records of 0.
       The claim that the outputs hold during a write needs ``REN`` low with every write.
     - medium
     - The read flag is ``MEN`` and ``REN`` of the edge before, and it resets to 1, so the first edge after a reset clocks
       the flop as on the free clock. The memories section states that ``REN`` is low with every write.
     - the gating proof of the memory wrappers, ``reset_core``
   * - P-4
     - The launch and status gates were named by one load condition each, but the status fields change on different
       events (frame end, walk end, launch, the request after a reset).
     - medium
     - The table names each group's registers and enable. The snapshot registers load only with ``launch_valid``, as
       in release 1.2, and the counters that change at other events (frames ended, runs total, unanswered) and the status
       request stay outside that gate.
     - the gating proof of the result output, ``queue``, ``reset_core``, ``drop_timing``
   * - P-5
     - The close delay line's enable must include the cycle in which an event enters and the edge that shifts the last
       one out, and the delayed tag counters change at frame starts, which are not close events.
     - medium
     - Stage 1 takes every cycle on the free tree. The rest is clocked while stage 1 holds an event and for CLOSE_DELAY - 1
       cycles after, which shifts the last event out. The tag counters stay on the free tree.
     - the gating proof of the intake, ``sequencing``, ``template``, ``protocol``
   * - P-6
     - "Stage data gated by the stage's valid bit" could be read as the stage's own valid bit, which would miss an update
       that enters an empty stage.
     - low
     - Reworded: stage 1 data with the update entering stage 1, stage 2 data with stage 1's valid bit.
     - every bench run, the gating proof of the accumulator
   * - P-7
     - The reset term fans out to every new gate across the die, over the library's fanout limit of eight, and repair
       might treat the inverter as part of the reset tree.
     - low
     - Stated: the inverter is a load of the reset tree, its output an ordinary signal net that repair buffers. The
       reset term enters each unit once, as the test enable's OR.
     - sign-off ``electrical`` (fanout, slew, capacitance)
   * - P-8
     - The clock structure and test structures sections were not updated, and the gates' control flops were not counted.
     - low
     - Sections updated. Every control flop is on the free tree, and the table counts them.
     - scan shift simulation of the routed netlist
   * - P-9
     - The saving was not derived: no gate's open share was given.
     - low
     - Each gate's open share on the workload is in the power report of the layout run (run record p02 and the
       release's sign-off run).
     - ``make power-report``

Worked without a fault:

- A gate that closes in the cycle in which a ring update or a frame start writes its group: the only new group written at
  a frame start is the intake's configuration, whose enable is the frame start itself, and the ring's copies keep their
  release 1.2 gates.
- The first cycle after a core reset or a ring reset: every new group is reset and equal to its free value, and no new gate
  is in the ring domain.
- Scan shift and capture with gates closed before the mode change: the latch takes the test enable in the low phase before
  the first shift edge.
- A fit pass that starts while the tracker changes state: the tracker stays on the free tree, and the result output's gates
  list walk end, tracking end and busy drop.
- The J-lead change's sixteen flops: the twelve tracker flops join free leaves and the four enable flops the ring gates of
  release 1.2. None sits behind a gate of release 1.3.

The 135 MHz grade of release 1.4
--------------------------------

The timing plan of release 1.4 (specification, section Timing budget) was reviewed by a reader who had only the
requirements, the specification and the interface manual, working through a pixel beat in the first cycle after a core
reset, a ring update landing on a frame start at the new ratio of clocks, the worst-case fit finish, a multicycle path
after a reset, the J-lead patch on the new placement at 7.40 ns and hold where skew moves.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - T-1
     - The J-lead revision's margin in the record check loop was not derived: the document gave 0.15, 0.18 and 0.3 ns for
       it, put no derate on the patch, and a change of the metal layers can't be repaired afterwards, while sign-off's
       extraction read up to 0.2 ns worse than the flow.
     - high
     - The reserve is derived once, from the J-lead change laid on a 7.40 ns base layout and timed by the sign-off
       command before the base layout was fixed, with the derates that sign-off applies.
     - run q02 with its J-lead change (``runs/q01-135mhz-layout.rst``), ``make loops-check`` in ``make signoff``
   * - T-2
     - Nothing held the base revision's reserve: repair and synthesis may use any slack, and sign-off passes a path at
       0 ns, so a base layout could pass and leave no room for the J-lead change.
     - high
     - ``make loops-check`` (``flow/check_loops.tcl``) times every loop on the sign-off run's layout and fails a base
       layout whose worst path from the lead index to the check stage's registers keeps less than the reserve. It is a
       step of ``make signoff``, and it failed on release 1.3's layout at 7.40 ns.
     - ``make loops-check``, run t01's layouts
   * - T-3
     - The accumulator loop ends at the profile memories' port B pins, which are clocked 0.6 ns ahead, so its budget there
       is shorter than a register path's.
     - medium
     - The loop check includes the port B data, mask, enable and address pins. Release 1.3's layout kept +0.127 ns there at
       7.40 ns, under the 0.3 ns margin, and the check failed on it.
     - ``make loops-check``
   * - T-4
     - The register path budget put the 5% derate on the clock only, while it applies to the data path too.
     - medium
     - The table gives the logic's share with its derate, and the section states that its figures are derated.
     - specification, Register paths
   * - T-5
     - Three core periods of ``rst_n`` (22.2 ns) and the synchronizer's two edges keep the status request low for 37 ns,
       under one ring period, so the ring can miss it and the cleared status never crosses.
     - medium
     - The minimum assertion of ``rst_n`` is four core periods at 7.40 ns (request low for 44.4 ns). The 7.40 ns cases
       apply that length, and a case puts a reset of exactly that length inside a status crossing with the ring's
       acknowledge high. The RTL already asks again after every reset until the ring reports the cleared copy, so even a
       missed pulse delays the crossing by one handshake instead of losing it: the case and its three-cycle copy pass,
       and both fail on a copy of the RTL without that second request.
     - ``reset_status_740``, ``reset_random_740``
   * - T-6
     - Ring and core edges can meet, and no rule said which core edge first sees a ring event at the same instant.
     - medium
     - The specification states the model's rule (first core edge after the event, in whole picoseconds), that the
       testbench's edges never meet (at least 0.1 ns apart at 7.40 ns), and that in the block a commit may move by one
       cycle, with the frame taking the configuration committed before its start.
     - model tests of both periods, every 7.40 ns case
   * - T-7
     - The first beat at cycle 520 was not guaranteed: the ``rst_n`` path was bound to a whole period, and a release at the
       falling edge leaves 3.70 ns.
     - medium
     - ``rst_n`` to its synchronizer is bound to 3.0 ns, recovery included, in functional mode, and the interface states
       that ``rst_n`` rises at least 3.0 ns before the edge counted as cycle 1 (the testbench changes it 1 ns after a
       rising edge, 6.4 ns ahead of the next).
     - sign-off ``slack`` (path delay group), ``reset_core_740``
   * - T-8
     - The edge tracker and clock structure sections still gave the 8.51 ns figures (a 1.5 ns reserve in the bin loop,
       read paths against 8.51 ns).
     - low
     - Sections updated.
     - specification
   * - T-9
     - The interface promised the status within 1 us of a launch, and 136 cycles at 7.40 ns is 1.006 us.
     - low
     - The lag is given in core cycles and time for both grades.
     - interface manual, Status
   * - T-10
     - The ports and crossings parts gave different bounds for ``ring_rst_n`` and the scan inputs.
     - low
     - The ports table lists every bound once, by port and mode.
     - specification, Ports

Worked without a fault:

- The worst-case fit finish: no stage is added, so the fit still ends at cycle 2,510, and a frame delayed by rule 1 at
  2,771.
- A multicycle path's start after a reset: none is added, and every register decided a cycle ahead resets to its idle
  decision.
- Hold at the fast corner: the memory clocks' lead and the tree are as in release 1.3, and no deliberate skew is added.

Frame names and the status crossing of release 1.6
--------------------------------------------------

Release 1.6 names every back-end frame by its slot instead of its tag and starts the status crossing only on a whole
snapshot (specification, Detailed rules and Register ring). The change was reviewed by a reader who had no part in it,
with the requirements, the specification, the interface manual and the RTL, working through slot reuse against every
late event of the previous holder, frames without a slot between frames with slots, the first frames after a core reset,
two releases in one cycle, the start marker with frames of one beat, and the J-lead patch. The reader also ran 80 random
mixes of full, cut and one-beat frames with template transfers and core resets, and 30,000 mostly one-beat frames, on the
RTL of release 1.5 and of the change. The first three rows are the faults that the change mends, found in release 1.5.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - F-1
     - Two frames of tag 1 hold both slots. The packet end of the older frees both, the next frame takes the newer
       frame's slot and loads its back-end configuration before the newer frame's walk, which then reads another template.
     - high
     - Every back-end event names the frame by its slot, and the ring frees only the slot named by the packet end.
     - ``tag_slot_release``
   * - F-2
     - Frames of one beat, one cycle apart. The close of a frame without a slot, 20 cycles after its end, ends the tracking
       of a newer frame of its tag, whose slot is released 17 cycles early. Later frames then take slots that are held.
     - high
     - Close events carry the slot of their frame through the close delay line, and a frame without a slot sends none.
     - ``tag_frame_close``
   * - F-3
     - Launches sent in consecutive cycles. A crossing that starts one or two cycles after a sent launch copies that
       launch's causes and invalid count with the frames count of an earlier cycle, a snapshot that no launch had.
     - medium
     - A crossing starts only when no launch was sent in the two previous cycles, and copies the latest whole snapshot.
       The lag of the interface still holds (at most 65 core cycles at 7.40 ns, 59 at 8.51 ns).
     - ``status_crossing`` (exact captures)
   * - F-4
     - Frames 2 or 4 pixels wide, one row, back to back. The next frame's updates reach the row while the previous frame
       still fills it. The RTL drops them as the specification's profile rule says, while the reference model starts the
       hold only at the close and keeps some of them. Release 1.5 gives the same output.
     - low
     - None under this release: the disagreement is older than the change and outside the repairs. It stays open in the
       README until the model follows the profile rule or such frames are excluded from the defined input.
     - open

Worked without a fault:

- Slot reuse: every busy drop, close, walk end and tracking end of a frame comes before its release, the packet end comes
  at or before it, and a fit stop after the release (a frame with no launch) is cleared by the next holder's start.
- Reset values of the new registers, frames without a slot, the slot bit of the start marker through line buffer, Sobel
  and projection, and the J-lead patch, which reads only the walk's own slot.
- Two releases cannot meet in one cycle, since a frame's tracking waits for the previous frame's packet end.
