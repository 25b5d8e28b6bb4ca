a01: where the standard-cell area of release 1.1 goes
=====================================================

Run b04 rebuilt commit e66ffe6 (release 1.1) from a clean build with ``make final REVISION=jlead``. It gave the recorded
sums of the base layout r18 (DEF 5cfe6a9be0ff, GDS 8eaf6d3d1332) and of the J-lead layout e06 (DEF 6b2617b3a4a8, GDS
406ea8f6b93f). ``make area-report`` (``flow/area_report.py``) then read the synthesized netlist and the final DEF of the
base layout. Areas are cell footprints from the cells' LEF, as the sign-off figure ``cell_area_um2`` counts them, and the
total of 1,449,443 um2 matches that figure of sign-off run s12 (1,449,440 um2) to rounding.

The netlist is flat. Registers keep their unit's name, and the report gives each logic cell to the unit of the
registers and memories that its output reaches through logic. A cell that reaches several units is listed apart.

Synthesized netlist by unit
---------------------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Registers
     - Register area (um2)
     - Logic cells
     - Logic area (um2)
   * - Fit engine (``u_fit``)
     - 5,967
     - 292,347
     - 27,218
     - 265,182
   * - Ring and configuration (``u_ring``)
     - 2,723
     - 133,397
     - 497
     - 3,821
   * - Projection (``u_projection``)
     - 1,267
     - 62,071
     - 9,391
     - 89,619
   * - Result output (``u_result_out``)
     - 559
     - 27,385
     - 2,379
     - 21,610
   * - Edge tracker (``u_tracker``)
     - 462
     - 22,642
     - 2,598
     - 24,627
   * - Profile accumulators (four)
     - 552
     - 27,051
     - 1,841
     - 17,195
   * - Intake
     - 380
     - 18,616
     - 842
     - 8,083
   * - Sobel lanes
     - 378
     - 18,518
     - 729
     - 7,205
   * - Line buffer
     - 215
     - 10,533
     - 509
     - 4,883
   * - Memory wrappers, reset synchronizers, ports, shared
     - 298
     - 14,602
     - 547
     - 4,547
   * - Total
     - 12,801
     - 627,156
     - 46,551
     - 446,771

The largest register groups are the fit store's centres (2,816 bits for 256 records of 11 bits) with its valid, current and
last flags (768), the fit's register file and factors (992), the ring shift register (768, the ring map), the ring unit's
candidate and staged configuration (621 each), the two back-end slots (558) and the projection's geometry copy (392).

Final layout by kind
--------------------

.. list-table::
   :header-rows: 1

   * - Kind
     - Cells
     - Area (um2)
     - Share
   * - Synthesized registers
     - 12,801
     - 627,156
     - 43.3%
   * - Scan replacement of the registers
     -
     - 186,054
     - 12.8%
   * - Synthesized logic
     - 46,551
     - 446,771
     - 30.8%
   * - Synthesized cells that repair removed, and resizing
     - -3,597
     - -29,769
     - -2.1%
   * - Clock tree
     - 3,307
     - 49,963
     - 3.4%
   * - Scan enable tree
     - 2,341
     - 36,638
     - 2.5%
   * - Reset trees (core and ring)
     - 2,486
     - 19,136
     - 1.3%
   * - Repair buffers and inverters
     - 7,272
     - 55,836
     - 3.9%
   * - Hold buffers
     - 596
     - 4,750
     - 0.3%
   * - Ties
     - 1,498
     - 10,872
     - 0.8%
   * - Spare cells
     - 3,519
     - 41,085
     - 2.8%
   * - Port buffers, antenna diodes, other
     - 116
     - 948
     - 0.1%
   * - Total
     - 
     - 1,449,443
     - 

Causes
------

The scan replacement costs 14.5 um2 a register, since the smallest scan flop of the library is 63.5 um2 against 49.0 um2
for the flop that synthesis maps. It follows every register that the RTL keeps, so a register saved in the RTL is worth
about 72 um2 in the layout with its share of the trees.

The scan enable tree drives 13,107 loads through 2,341 buffers, 5.6 loads a buffer against the fanout limit of 8. The tree
builder halved each group until it held at most 8 loads, and halving 13,107 loads gives groups of 6 or 7 and many of 3 or
4. Its leaves were 4x buffers, although both timed modes hold scan enable still and the tree needs only the slew limit. The
reset trees are built the same way (1,709 buffers would carry the core reset, against 2,333 built).

The ties are 1,498 of the 1,510 placed: the synthesized netlist holds two ties behind 457 buffers and inverters, and the
layout's repair gave every constant pin of the memories its own tie (BIST inputs, byte masks and the unused write port's
data, 128 pins of each kind on each 512 x 32 memory).

Of the 7,223 repair buffers and inverters, 3,687 repeat nets driven by the fit engine's cells and registers, 1,031 the
tracker's (699 of them its record data, which goes to all 256 entries of the fit store), 662 the projection's and 654 the
leaves of the reset trees. They follow from the fanout limit of 8 and from wide nets in the RTL, such as the store's
write data and the selects of its walk lanes, not from a setting.

The clock tree has 3,307 buffers for 12,801 registers and about 400 clock gates, because each leaf drives at most six
registers, leaving places for later flops, and the fit store's 256 entry gates each drive twelve.

The spare cells are 153 clusters of 23 cells, 129 on a 150 um grid and 24 in a bank beside the tracker's check stage. The
J-lead change took 166 cells of them, almost all from the bank.

The specification's size section (plan for release 1.2) takes its figures from this record.

Release 1.2 against release 1.1
-------------------------------

``make area-report`` on the base layout of release 1.2 (b05, the layout that s17 signed off) against a01. The J-lead
layout of each release holds the same cells as its base.

.. list-table:: Synthesized netlist by unit
   :header-rows: 1

   * - Unit
     - Registers 1.1
     - Registers 1.2
     - Logic 1.1 (um2)
     - Logic 1.2 (um2)
   * - Fit engine
     - 5,967
     - 5,640
     - 265,182
     - 247,168
   * - Ring and configuration
     - 2,723
     - 2,715
     - 3,821
     - 3,830
   * - Projection
     - 1,267
     - 736
     - 89,619
     - 81,603
   * - Result output
     - 559
     - 547
     - 21,610
     - 20,653
   * - Edge tracker
     - 462
     - 420
     - 24,627
     - 23,139
   * - Profile accumulators, with their shared tags
     - 552
     - 498
     - 17,195
     - 16,152
   * - Intake
     - 380
     - 308
     - 8,083
     - 7,595
   * - Sobel lanes
     - 378
     - 461
     - 7,205
     - 11,037
   * - Line buffer
     - 215
     - 199
     - 4,883
     - 4,351
   * - Memory wrappers, reset synchronizers, ports, shared
     - 298
     - 298
     - 4,547
     - 4,377
   * - Total
     - 12,801
     - 11,822
     - 446,771
     - 419,905

.. list-table:: Final base layout by kind (um2)
   :header-rows: 1

   * - Kind
     - 1.1 (r18)
     - 1.2 (b05)
   * - Synthesized registers
     - 627,156
     - 579,158
   * - Scan replacement of the registers
     - 186,054
     - 171,956
   * - Synthesized logic
     - 446,771
     - 419,905
   * - Synthesized cells that repair removed, and resizing
     - -29,769
     - -28,827
   * - Clock tree
     - 49,963
     - 45,659
   * - Scan enable tree
     - 36,638
     - 16,206
   * - Reset trees
     - 19,136
     - 18,850
   * - Repair buffers and inverters
     - 55,836
     - 46,955
   * - Hold buffers
     - 4,750
     - 1,080
   * - Ties
     - 10,872
     - 1,379
   * - Spare cells
     - 41,085
     - 26,316
   * - Port buffers, antenna diodes, other
     - 948
     - 956
   * - Total
     - 1,449,443
     - 1,299,593

The cell-area figure of the sign-off runs: s12 and s14 (release 1.1) 1,449,440 um2; s15 1,299,593 um2 on r22; s17 (base) and s16 (J-lead) 1,299,593 um2 on b05 and its change.
