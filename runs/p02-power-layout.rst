p02 to p06: the layout of the power recovery
============================================

Each run rebuilt the base layout with ``make gds`` in the working build at eight threads, from the stage that its change
touched, on release 1.2's outline and floorplan. Power is the sign-off command's power check alone (``signoff run
signoff/ltl.toml --only power,...``) on the run's layout. Area is the flow's figure of the final database (fill excepted),
which the sign-off figure ``cell_area_um2`` matches. Slack is the worst of both modes at both corners, in ns, from the flow's
last stage, or from the sign-off command's slack check where it ran. The tracker loop is the worst path into the bin loop's
run state (``flow/report_loops.tcl``).

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Area (um2)
     - Setup, hold
     - Power (mW)
     - Tracker loop (ns)
   * - p02
     - gates of commit fa67872 for the result output (14), accumulators (16), all nine memories' read data and the
       intake (4), each enable with the core reset ORed in
     - 1,305,377
     - +0.285, +0.063 (flow)
     - 33.26
     - 
   * - p03
     - one-cycle-late close line gate from registered terms, read flags reset to 1, row copies for the read word
       (commit 8bf2bb5)
     - 1,304,628
     - +0.484, +0.063 (flow)
     - 
     - 
   * - p04
     - p03 with a setup margin of 0.3 ns for the repair after the tree, stopped at global route
     - 1,307,264 at global route
     - +0.759, +0.075 (global route)
     - 
     - 
   * - p05
     - the reset term through one test enable for each unit; gates of the result output's cause copies, pointers,
       packet and event registers and of the line memories' read data taken out
     - 1,293,752
     - +0.586, +0.044 (sign-off)
     - 33.94
     - 1.363 from the row copies, 1.466 from the profile read data
   * - p06
     - profile memories' read data back on the free tree, one-hot row select copies (commit 35ba3ff, the RTL freeze)
     - 1,295,844
     - +0.611, +0.043 (sign-off)
     - 34.91
     - 1.585 from the profile read data, 2.123 from the row select copies

p02 and p03: the area over the limit
------------------------------------

The gates of p02 took 7.9 mW off the workload's 41.18, but the layout placed 1,305,377 um2, over the limit of 1,304,000.
Synthesis gave 13,900 um2 less than release 1.2, since the load conditions replaced the hold multiplexers, but the layout
added about 19,000 um2 more than release 1.2's (``make area-report``): the clock tree grew by 48 buffers and 2,400 um2
(each gate drives its own leaves), repair buffers by 412 and 2,900 um2, and hold repair left 678 buffers against 124 in
release 1.2, most of them on the ring's slot registers, whose clock now arrived no earlier than their data's. The close line's gate
enable was the worst path of p02 at global route (+0.118 ns), since a gate is clocked near the root: the enable came from
the port logic in one cycle. p03 takes it from the line's registered first stage, and the layout of p03 still placed
1,304,628 um2.

Two ways were tried to take area off the layout. p04 repaired the tree's timing to a margin of 0.3 ns, which made repair
rebuild 1,510 of the placement's buffers and gave 2,500 um2 less at the tree, but the repair at global route then added
718 buffers where nothing failed, and the run stopped there at 1,307,264 um2. p05 took out the gates that keep their
group's logic and save little: eight gates of 250 registers and about 0.9 mW, with their control flops, and it gives the
core reset to each unit's gates once through their test enable instead of in every enable. p05 placed 1,293,752 um2 at
33.94 mW.

p05 and p06: the tracker loop
-----------------------------

In p05 the tracker loop kept 1.363 ns from the two-bit row copies, whose decode and four repeaters still stood in the path,
and 1.466 ns from the profile memories' read data, whose gated clock arrived 0.29 ns after the tracker's (1.907 against
1.613 ns). p06 clocks the profile read data on the free tree again and selects the read word by one-hot copies, and the loop
keeps 1.585 ns, inside the specification's reserve of 1.5 ns, for 34.91 mW. p06 is the layout of the RTL freeze, and its
sums are the base layout's (``runs/base-layout.sha256``).

The J-lead change on p05 and p06 (e08, e09)
--------------------------------------------

On p05 the change took 164 spares and met timing (+0.641 ns). On p06 it missed setup by 0.150 ns: the check stage's valid
register sits 750 um east of the lead index in this placement, next to its loads, and the patch cell that drives the
filtered valid took a grid spare between them (``spare_031_a21oi_1_0``), which drove 838 um of wire with a slew of 1.36 ns.
The change stage now drives every patch net that reaches farther than 150 um from its driver through the nearest free spare
buffer (30 nets), and the change meets timing at +0.443 ns with 196 spares (``flow/jlead_eco.tcl``).

Power of p06
------------

The tables below are the output of ``make power-report`` on the sign-off power check of p06's layout (``flow/power_report.py``,
25 groups and 25 gates), as written.

Power of run p06 on the workload (480815 ns), typical corner

.. list-table::
   :header-rows: 1

   * - Kind (the sign-off figures)
     - mW
   * - power_mw
     - 34.906
   * - internal_power_mw
     - 27.728
   * - switching_power_mw
     - 7.160
   * - leakage_power_mw
     - 0.018
   * - clock_power_mw
     - 8.747
   * - sequential_power_mw
     - 14.745
   * - combinational_power_mw
     - 3.406
   * - macro_power_mw
     - 8.008

.. list-table::
   :header-rows: 1

   * - Class (instances.tsv, clock gates traced in the netlist)
     - Instances
     - mW
     - Share
   * - memories
     - 9
     - 8.008
     - 22.9%
   * - registers behind a clock gate
     - 10422
     - 7.726
     - 22.1%
   * - registers on the free tree
     - 1426
     - 7.018
     - 20.1%
   * - clock buffers of the free tree
     - 547
     - 5.457
     - 15.6%
   * - logic and other buffers
     - 49387
     - 3.493
     - 10.0%
   * - clock buffers below a gate
     - 3180
     - 2.577
     - 7.4%
   * - clock gates
     - 337
     - 0.625
     - 1.8%
   * - spare cells
     - 2254
     - 0.000
     - 0.0%
   * - fill and antenna diodes
     - 444509
     - 0.000
     - 0.0%
   * - total of instances.tsv
     - 512071
     - 34.906
     - 100%

.. list-table::
   :header-rows: 1

   * - Unit
     - mW
     - Registers
     - Registers mW
     - Registers behind a gate
   * - (top level)
     - 11.551
     - 6
     - 0.023
     - 0%
   * - u_fit
     - 4.077
     - 5640
     - 3.568
     - 98%
   * - u_projection
     - 2.488
     - 736
     - 2.465
     - 96%
   * - u_line1
     - 2.200
     - 32
     - 0.184
     - 0%
   * - u_tracker
     - 2.120
     - 436
     - 2.120
     - 0%
   * - u_line0
     - 2.107
     - 32
     - 0.170
     - 0%
   * - u_line2
     - 1.972
     - 32
     - 0.181
     - 0%
   * - u_line3
     - 1.911
     - 32
     - 0.176
     - 0%
   * - u_sobel
     - 1.705
     - 461
     - 1.684
     - 95%
   * - u_line_buffer
     - 1.100
     - 199
     - 1.100
     - 0%
   * - u_result_out
     - 0.802
     - 547
     - 0.784
     - 72%
   * - g_accum
     - 0.639
     - 496
     - 0.607
     - 89%
   * - u_intake
     - 0.609
     - 313
     - 0.599
     - 73%
   * - u_profile0
     - 0.459
     - 32
     - 0.161
     - 0%
   * - u_ring
     - 0.430
     - 2715
     - 0.419
     - 98%
   * - u_profile2
     - 0.279
     - 32
     - 0.158
     - 0%
   * - u_profile1
     - 0.242
     - 32
     - 0.160
     - 0%
   * - u_profile3
     - 0.173
     - 32
     - 0.162
     - 0%
   * - u_records
     - 0.029
     - 39
     - 0.011
     - 97%
   * - u_core_reset
     - 0.011
     - 2
     - 0.011
     - 0%
   * - u_ring_reset
     - 0.002
     - 2
     - 0.002
     - 0%

.. list-table::
   :header-rows: 1

   * - Register group
     - Registers
     - mW
     - uW each
     - Behind a gate
     - Clock pin active
   * - ``u_projection.product_sum``
     - 116
     - 0.611
     - 5.27
     - 116
     - 76.4%
   * - ``u_projection.pair_position``
     - 112
     - 0.442
     - 3.94
     - 112
     - 76.4%
   * - ``u_projection.line_position``
     - 116
     - 0.439
     - 3.78
     - 116
     - 76.4%
   * - ``u_fit.u_store.g_entry[].centre_q``
     - 2816
     - 0.314
     - 0.11
     - 2816
     - 0.0%
   * - ``u_projection.update_value``
     - 52
     - 0.305
     - 5.87
     - 52
     - 76.3%
   * - ``u_sobel.column_difference``
     - 36
     - 0.239
     - 6.65
     - 36
     - 76.3%
   * - ``u_sobel.column_sum``
     - 40
     - 0.233
     - 5.83
     - 40
     - 76.3%
   * - ``u_fit.u_multiplier.carry_q``
     - 64
     - 0.229
     - 3.57
     - 64
     - 70.5%
   * - ``u_fit.u_multiplier.sum_q``
     - 64
     - 0.224
     - 3.50
     - 64
     - 70.5%
   * - ``u_ring.ring_q``
     - 704
     - 0.221
     - 0.31
     - 704
     - 26.1%
   * - ``u_line_buffer.stage_data``
     - 32
     - 0.206
     - 6.43
     - 0
     - 100.0%
   * - ``u_projection.update_bin``
     - 40
     - 0.200
     - 5.01
     - 40
     - 76.3%
   * - ``u_line_buffer.bank_last``
     - 40
     - 0.190
     - 4.75
     - 0
     - 100.0%
   * - ``u_tracker.record_write_data``
     - 38
     - 0.190
     - 4.99
     - 0
     - 100.0%
   * - ``u_line1.read_data``
     - 32
     - 0.184
     - 5.75
     - 0
     - 100.0%
   * - ``u_fit.u_divider.remainder_q``
     - 48
     - 0.182
     - 3.78
     - 48
     - 70.5%
   * - ``u_line2.read_data``
     - 32
     - 0.181
     - 5.64
     - 0
     - 100.0%
   * - ``u_line3.read_data``
     - 32
     - 0.176
     - 5.49
     - 0
     - 100.0%
   * - ``u_fit.u_multiplier.product``
     - 48
     - 0.170
     - 3.55
     - 48
     - 70.5%
   * - ``u_line0.read_data``
     - 32
     - 0.170
     - 5.31
     - 0
     - 100.0%
   * - ``u_fit.u_divider.divisor3_q``
     - 50
     - 0.164
     - 3.27
     - 50
     - 70.5%
   * - ``u_fit.u_multiplier.value_q``
     - 48
     - 0.164
     - 3.41
     - 48
     - 70.5%
   * - ``u_profile3.read_data``
     - 32
     - 0.162
     - 5.05
     - 0
     - 100.0%
   * - ``u_profile0.read_data``
     - 32
     - 0.161
     - 5.03
     - 0
     - 100.0%
   * - ``u_profile1.read_data``
     - 32
     - 0.160
     - 5.00
     - 0
     - 100.0%

Clock gates: 337, with 10422 registers; the 25 with most registers:

.. list-table::
   :header-rows: 1

   * - Gate
     - Registers
     - Open
     - Gate mW
     - Tree below mW
   * - ``u_fit.u_datapath_gate``
     - 717
     - 70.46%
     - 0.005
     - 1.107
   * - ``u_ring.u_ring_low_gate``
     - 704
     - 26.09%
     - 0.001
     - 0.107
   * - ``u_ring.u_candidate_gate``
     - 617
     - 0.01%
     - 0.002
     - 0.000
   * - ``u_ring.u_staged_gate``
     - 617
     - 0.01%
     - 0.002
     - 0.000
   * - ``u_ring.g_slot[0].u_back_gate``
     - 279
     - 0.01%
     - 0.002
     - 0.000
   * - ``u_ring.g_slot[1].u_back_gate``
     - 279
     - 0.01%
     - 0.002
     - 0.000
   * - ``u_fit.u_store.u_current_gate``
     - 256
     - 2.49%
     - 0.002
     - 0.013
   * - ``u_fit.u_store.u_last_gate``
     - 256
     - 0.02%
     - 0.002
     - 0.000
   * - ``u_projection.u_position_gate``
     - 228
     - 76.36%
     - 0.005
     - 0.367
   * - ``u_projection.u_direction_gate``
     - 216
     - 0.01%
     - 0.002
     - 0.000
   * - ``u_sobel.u_geometry_gate``
     - 172
     - 0.01%
     - 0.002
     - 0.000
   * - ``u_fit.u_result_gate``
     - 128
     - 0.03%
     - 0.002
     - 0.000
   * - ``u_projection.u_product_gate``
     - 117
     - 76.36%
     - 0.004
     - 0.197
   * - ``u_intake.u_close_gate``
     - 114
     - 0.70%
     - 0.002
     - 0.001
   * - ``u_projection.u_update_gate``
     - 95
     - 76.35%
     - 0.004
     - 0.167
   * - ``u_sobel.u_window_gate``
     - 82
     - 76.35%
     - 0.004
     - 0.125
   * - ``u_sobel.u_history_gate``
     - 79
     - 86.09%
     - 0.005
     - 0.131
   * - ``u_intake.u_configuration_gate``
     - 66
     - 0.03%
     - 0.002
     - 0.000
   * - ``u_result_out.u_beat_gate``
     - 66
     - 1.40%
     - 0.002
     - 0.002
   * - ``u_result_out.u_tag_gate``
     - 64
     - 0.07%
     - 0.002
     - 0.000
   * - ``u_ring.u_ring_high_gate``
     - 64
     - 26.10%
     - 0.001
     - 0.013
   * - ``u_result_out.u_status_gate``
     - 56
     - 0.03%
     - 0.002
     - 0.000
   * - ``u_ring.u_status_ring_gate``
     - 56
     - 0.07%
     - 0.000
     - 0.000
   * - ``u_ring.u_status_send_gate``
     - 56
     - 0.04%
     - 0.002
     - 0.000
   * - ``u_sobel.u_lane_gate``
     - 49
     - 76.35%
     - 0.004
     - 0.061

