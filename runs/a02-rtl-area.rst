a02 and a03: registers and logic that the function does not need
=================================================================

Both runs synthesized the whole design after each RTL change, with the project's synthesis script at eight threads, one
synthesis at a time, and ran the locked bench on the RTL (``signoff run signoff/ltl.toml --only bench``) after each change.
a02 took the fit engine (``ltl_fit``, its store, multiplier and divider), a03 the other units, each from release 1.1
(commit e66ffe6) on a branch of its own. Every step passed all 16 bench items, with the latency at 2,800 cycles and the
fit's worst finish at 2,510 cycles. Areas are the synthesis report's, macros included (992,330 um2), so a difference is
standard-cell area. Estimates of timing before layout move by about 1 ns and 1,200 um2 between netlists that differ
little, so a single step's figure carries that noise.

a02, fit engine
---------------

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Fit registers
     - Area after (um2)
   * - 
     - release 1.1
     - 5,967
     - 2,065,927.0
   * - 97a7ea3
     - divider: magnitude straight into the remainder, 16-bit dividend
     - 5,903
     - 2,062,977.7
   * - 42a02bb
     - register file: A00 to A03 bits 47 to 16, offsets bits 41 to 0
     - 5,815
     - 2,053,443.1
   * - 52b11f4
     - walk: residual test in stage 2, one offset for both lanes with a fixed lead step, stage 3 sums over inliers
     - 5,634
     - 2,041,365.0
   * - 721a4f6
     - store: current flags written by the walk alone
     - 5,634
     - 2,038,696.1
   * - ba4ce23
     - factors: no copy of the reported unknowns at a commit
     - 5,634
     - 2,039,761.7
   * - 72a8b21
     - multiplier: low 16 bits of the carry-save pair added in the reduction stage
     - 5,619
     - 2,036,056.1
   * - 06c38f5
     - walk: the two cross products registered per lane again, for timing (estimated -1.08 ns without, -0.71 ns with)
     - 5,640
     - 2,037,598.1

The fit engine lost 327 registers and 28,329 um2. The bench was seen to catch the new logic broken on purpose in copies of
the tree: the multiplier's low carry dropped, A00 to A03 cut to 17 low bits, lane 1 without its lead step and a corrupted
current flag all failed. Three such breaks passed: ``<`` for ``<=`` in the residual test, offsets of 37 bits and dividend bit
0. The offsets' 42 bits therefore rest on the range given in the specification, not on the bench.

a03, other units
----------------

.. list-table::
   :header-rows: 1

   * - Commits
     - Change
     - Registers
     - Area after (um2)
   * - 
     - release 1.1
     - 12,801
     - 2,065,927.0
   * - 0393785, 4c7525f
     - intake close valid from the row mask; projection with one origin and direction copy
     - 12,485
     - 2,055,407.4
   * - 81cf2ac, 50e96b0, 475c39a
     - launch due cycle from the cycle counter; record bits 47 to 38 tied at the store; tracker thresholds from the slot
     - 12,431
     - 2,051,770.3
   * - 4368677, 87673ee
     - intake lengths from the registered width and height; projection registers the pair value alone
     - 12,353
     - 2,046,436.2
   * - 01e1f03
     - intake close tags from a delayed copy of the tag counters
     - 12,319
     - 2,046,126.5
   * - f1fb9cf
     - Sobel judges row membership in the window stage
     - 12,246
     - 2,044,569.9
   * - f2567a8
     - one erase counter and one copy of the event tags for the four accumulators
     - 12,201
     - 2,039,748.0
   * - 9be4b80, ccb78d6, 27bed54
     - one 29-bit product sum a row; beat index without the constant pixel bit; one start-position select a row
     - 12,136
     - 2,027,510.3
   * - fcedb2a, 8cf75ec
     - line buffer keeps the last beat a bank; erase addresses from the intake's wait count
     - 12,123
     - 2,027,009.7
   * - 8c4efb4
     - multiply one stage later from local origin and direction copies, for timing
     - 12,179
     - 2,029,443.8
   * - 5746661
     - frame tag counted in the projection from the markers
     - 12,149
     - 2,029,434.1
   * - 6044653, 3b4c87c
     - unread bits marked, declared widths as the netlist keeps them
     - 12,149
     - 2,027,853.6

The other units lost 652 registers and 38,073 um2, 31,919 um2 of it in registers. Temporary assertions checked the two
claims that rest on the ring's handshake: the staged configuration is unchanged at every cycle in which the new copies are
taken, and no pair follows a marker too closely to see the old copy. Both held on every bench run, and their inverses
failed. A per-cycle equality assertion checked the delayed close tags against the old ones, and a per-pair assertion the
Sobel stage's membership flags against the old comparison. A wrong step of the projection's frame tag counter fails 11 of
the 16 bench items. The model's own tests (38) passed, and ``eco/jlead.patch`` still applies.

Both together
-------------

On the merged RTL the synthesis counts 11,822 registers and 1,999,767 um2 (1,007,437 um2 of standard cells), against 12,801
and 1,073,597 um2 in release 1.1, 6.2% less. What was looked at and not taken is listed in the specification's size section.
