p01: where release 1.2's power goes
===================================

Sign-off run s17 (``make signoff`` on a clean clone of 95d87e1, release 1.2's base revision) gave 41.18 mW on the workload at
the typical corner. The tables below are the output of ``make power-report REPORT_SIGNOFF=<s17's build/signoff/ltl>
POWER_RUN=p01`` (``flow/power_report.py``, 30 groups and 30 gates), pasted as written. Every figure is from run s17's
power check: its instance table, the workload's toggle counts of every pin and the routed netlist. "Clock pin active" is
the toggle rate of a group's clock pins against the root clock's, so 100% is a register on the free tree and a gated
group's figure is how often its gate is open.

The J-lead revision (s16, 41.25 mW) differs by its sixteen flops on free tracker leaves and the four ring enable flops,
which together add 0.07 mW.

The free registers are a fifth of all registers and 31% of the power, and most of them load a new value in under 2% of
the cycles (the toggle rate of their outputs). The clock buffers of the free tree take 6.74 mW, most of it in the leaves
of those registers. The gated registers cost 0.76 uW each on average, against 5.0 uW on the free tree. The four line
memories take 7.5 mW, each enabled for three of every four valid beats.

Power of run p01 on the workload (480815 ns), typical corner

.. list-table::
   :header-rows: 1

   * - Kind (the sign-off figures)
     - mW
   * - power_mw
     - 41.177
   * - internal_power_mw
     - 32.790
   * - switching_power_mw
     - 8.369
   * - leakage_power_mw
     - 0.018
   * - clock_power_mw
     - 9.854
   * - sequential_power_mw
     - 19.636
   * - combinational_power_mw
     - 3.679
   * - macro_power_mw
     - 8.008

.. list-table::
   :header-rows: 1

   * - Class (instances.tsv, clock gates traced in the netlist)
     - Instances
     - mW
     - Share
   * - registers on the free tree
     - 2503
     - 12.557
     - 30.5%
   * - memories
     - 9
     - 8.008
     - 19.4%
   * - registers behind a clock gate
     - 9319
     - 7.079
     - 17.2%
   * - clock buffers of the free tree
     - 698
     - 6.737
     - 16.4%
   * - logic and other buffers
     - 50587
     - 3.789
     - 9.2%
   * - clock buffers below a gate
     - 3008
     - 2.442
     - 5.9%
   * - clock gates
     - 306
     - 0.565
     - 1.4%
   * - spare cells
     - 2254
     - 0.000
     - 0.0%
   * - fill and antenna diodes
     - 443636
     - 0.000
     - 0.0%
   * - total of instances.tsv
     - 512320
     - 41.177
     - 100%

.. list-table::
   :header-rows: 1

   * - Unit
     - mW
     - Registers
     - Registers mW
     - Registers behind a gate
   * - (top level)
     - 12.992
     - 6
     - 0.023
     - 0%
   * - u_fit
     - 4.082
     - 5640
     - 3.574
     - 98%
   * - u_result_out
     - 2.639
     - 547
     - 2.639
     - 0%
   * - g_accum
     - 2.603
     - 492
     - 2.603
     - 0%
   * - u_projection
     - 2.446
     - 736
     - 2.422
     - 96%
   * - u_line1
     - 2.200
     - 32
     - 0.184
     - 0%
   * - u_line0
     - 2.106
     - 32
     - 0.169
     - 0%
   * - u_tracker
     - 2.060
     - 420
     - 2.060
     - 0%
   * - u_line2
     - 1.972
     - 32
     - 0.180
     - 0%
   * - u_line3
     - 1.913
     - 32
     - 0.178
     - 0%
   * - u_sobel
     - 1.709
     - 461
     - 1.687
     - 95%
   * - u_intake
     - 1.547
     - 308
     - 1.547
     - 0%
   * - u_line_buffer
     - 1.094
     - 199
     - 1.094
     - 0%
   * - u_profile0
     - 0.458
     - 32
     - 0.160
     - 0%
   * - u_ring
     - 0.442
     - 2715
     - 0.432
     - 98%
   * - u_profile2
     - 0.279
     - 32
     - 0.158
     - 0%
   * - u_profile1
     - 0.243
     - 32
     - 0.161
     - 0%
   * - u_records
     - 0.207
     - 38
     - 0.191
     - 0%
   * - u_profile3
     - 0.173
     - 32
     - 0.162
     - 0%
   * - u_core_reset
     - 0.010
     - 2
     - 0.010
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
   * - ``g_accum[].u_accum.sum_word``
     - 128
     - 0.588
     - 4.60
     - 0
     - 100.0%
   * - ``g_accum[].u_accum.old_sum_word``
     - 128
     - 0.586
     - 4.58
     - 0
     - 100.0%
   * - ``u_projection.product_sum``
     - 116
     - 0.581
     - 5.01
     - 116
     - 76.4%
   * - ``u_result_out.queue_number_q``
     - 96
     - 0.478
     - 4.97
     - 0
     - 100.0%
   * - ``u_projection.line_position``
     - 116
     - 0.446
     - 3.85
     - 116
     - 76.4%
   * - ``u_projection.pair_position``
     - 112
     - 0.443
     - 3.95
     - 112
     - 76.4%
   * - ``g_accum[].u_accum.stage2_value``
     - 52
     - 0.414
     - 7.96
     - 0
     - 100.0%
   * - ``u_intake.close_rows``
     - 80
     - 0.406
     - 5.07
     - 0
     - 100.0%
   * - ``g_accum[].u_accum.stage1_value``
     - 52
     - 0.349
     - 6.71
     - 0
     - 100.0%
   * - ``u_result_out.queue_due_q``
     - 72
     - 0.329
     - 4.58
     - 0
     - 100.0%
   * - ``u_result_out.tdata_q``
     - 64
     - 0.323
     - 5.04
     - 0
     - 100.0%
   * - ``u_fit.u_store.g_entry[].centre_q``
     - 2816
     - 0.314
     - 0.11
     - 2816
     - 0.0%
   * - ``u_projection.update_value``
     - 52
     - 0.299
     - 5.74
     - 52
     - 76.3%
   * - ``u_sobel.column_difference``
     - 36
     - 0.241
     - 6.70
     - 36
     - 76.3%
   * - ``u_fit.u_multiplier.carry_q``
     - 64
     - 0.229
     - 3.58
     - 64
     - 70.5%
   * - ``u_sobel.column_sum``
     - 40
     - 0.229
     - 5.73
     - 40
     - 76.3%
   * - ``u_fit.u_multiplier.sum_q``
     - 64
     - 0.224
     - 3.51
     - 64
     - 70.5%
   * - ``u_ring.ring_q``
     - 704
     - 0.220
     - 0.31
     - 704
     - 26.1%
   * - ``u_intake.row_last_line``
     - 44
     - 0.207
     - 4.71
     - 0
     - 100.0%
   * - ``u_line_buffer.stage_data``
     - 32
     - 0.205
     - 6.40
     - 0
     - 100.0%
   * - ``u_result_out.cause_q``
     - 40
     - 0.201
     - 5.03
     - 0
     - 100.0%
   * - ``u_line_buffer.bank_last``
     - 40
     - 0.191
     - 4.78
     - 0
     - 100.0%
   * - ``u_records.read_data``
     - 38
     - 0.191
     - 5.03
     - 0
     - 100.0%
   * - ``u_tracker.record_write_data``
     - 38
     - 0.190
     - 5.00
     - 0
     - 100.0%
   * - ``u_projection.update_bin``
     - 40
     - 0.189
     - 4.74
     - 40
     - 76.3%
   * - ``u_line1.read_data``
     - 32
     - 0.184
     - 5.75
     - 0
     - 100.0%
   * - ``u_fit.u_divider.remainder_q``
     - 48
     - 0.182
     - 3.80
     - 48
     - 70.5%
   * - ``u_line2.read_data``
     - 32
     - 0.180
     - 5.63
     - 0
     - 100.0%
   * - ``u_line3.read_data``
     - 32
     - 0.178
     - 5.56
     - 0
     - 100.0%
   * - ``u_fit.u_multiplier.product``
     - 48
     - 0.172
     - 3.57
     - 48
     - 70.5%

Clock gates: 306, with 9319 registers; the 30 with most registers:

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
     - 1.077
   * - ``u_ring.u_ring_low_gate``
     - 704
     - 26.09%
     - 0.001
     - 0.106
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
     - 0.014
   * - ``u_fit.u_store.u_last_gate``
     - 256
     - 0.02%
     - 0.002
     - 0.000
   * - ``u_projection.u_position_gate``
     - 228
     - 76.36%
     - 0.006
     - 0.373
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
     - 0.005
     - 0.220
   * - ``u_projection.u_update_gate``
     - 95
     - 76.35%
     - 0.005
     - 0.147
   * - ``u_sobel.u_window_gate``
     - 82
     - 76.35%
     - 0.004
     - 0.125
   * - ``u_sobel.u_history_gate``
     - 79
     - 86.09%
     - 0.005
     - 0.149
   * - ``u_ring.u_ring_high_gate``
     - 64
     - 26.10%
     - 0.001
     - 0.013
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
     - 0.063
   * - ``u_fit.g_file[10].u_gate``
     - 48
     - 3.89%
     - 0.002
     - 0.006
   * - ``u_fit.g_file[11].u_gate``
     - 48
     - 0.20%
     - 0.002
     - 0.000
   * - ``u_fit.g_file[12].u_gate``
     - 48
     - 0.20%
     - 0.002
     - 0.000
   * - ``u_fit.g_file[13].u_gate``
     - 48
     - 0.18%
     - 0.002
     - 0.000
   * - ``u_fit.g_file[4].u_gate``
     - 48
     - 0.16%
     - 0.002
     - 0.000
   * - ``u_fit.g_file[5].u_gate``
     - 48
     - 0.16%
     - 0.002
     - 0.000
   * - ``u_fit.g_file[6].u_gate``
     - 48
     - 0.16%
     - 0.002
     - 0.000
   * - ``u_fit.g_file[7].u_gate``
     - 48
     - 0.18%
     - 0.002
     - 0.000
   * - ``u_fit.g_file[8].u_gate``
     - 48
     - 0.18%
     - 0.002
     - 0.000
   * - ``u_fit.g_file[9].u_gate``
     - 48
     - 0.18%
     - 0.002
     - 0.000

