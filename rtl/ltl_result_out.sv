module ltl_result_out
  import ltl_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             frame_start_valid,
  input  logic [2:0]       frame_start_tag,
  input  logic             frame_start_slot_ok,
  input  logic             frame_start_slot,
  input  logic             frame_end_valid,
  input  logic [2:0]       frame_end_tag,
  input  logic             frame_end_slot,
  input  logic             intake_cause_valid,
  input  logic [2:0]       intake_cause_tag,
  input  logic [3:0]       intake_cause,
  input  logic             busy_drop_valid,
  input  logic             busy_drop_slot,
  input  logic             track_done_valid,
  input  logic             track_done_slot,
  input  logic             walk_end_valid,
  input  logic             walk_end_slot,
  input  logic [9:0]       walk_end_dropped,

  input  logic             fit_start_valid,
  input  logic             fit_slot,
  input  logic             fit_busy,
  input  logic             fit_stop_valid,
  input  logic             fit_cut,
  input  logic             fit_solution_valid,
  input  logic [2:0]       fit_passes,
  input  logic [3:0]       fit_observable,
  input  logic [3:0][31:0] fit_unknown,
  input  logic [8:0]       fit_inliers,
  input  logic [8:0]       fit_records,

  output logic             launch_valid,
  output logic             launch_slot,
  output logic [7:0]       store_read_address,
  input  logic             store_read_valid,
  input  logic             store_read_inlier,
  output logic             record_read_enable,
  output logic [7:0]       record_read_address,
  // the top bits of the record word are spare
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [47:0]      record_read_data,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic             packet_end_valid,
  output logic             packet_end_slot,
  output logic [1:0]       packet_done_flags,
  output logic             status_valid,
  output logic             status_settled,
  output logic [55:0]      status_core,

  output logic             m_axis_tvalid,
  output logic [63:0]      m_axis_tdata,
  output logic             m_axis_tlast
);

  // the intake gives frame_end_valid this many cycles after the frame's last beat
  localparam int END_OFFSET = 1;
  localparam int QUEUE_DEPTH = 6;
  localparam int TAGS = 8;
  localparam int SLOTS = 2;

  // launch_valid is high in cycle end + 2799 and the header is on the port one cycle later
  localparam logic [11:0] LAUNCH_LEAD = 12'(LAUNCH_CYCLES - 2 - END_OFFSET);
  localparam logic [11:0] FINISH_AT_LAUNCH = 12'(LAUNCH_CYCLES - 1);

  // packet positions counted from the launch cycle
  localparam logic [8:0] LAST_FIT_POSITION = 9'd5;
  localparam logic [8:0] FIRST_READ_POSITION = 9'd3;
  localparam logic [8:0] LAST_READ_POSITION = 9'd258;
  localparam logic [8:0] FIRST_RECORD_POSITION = 9'd6;
  localparam logic [8:0] LAST_POSITION = 9'd261;

  // cycle counter
  logic [11:0] cycle_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle_q <= '0;
    end else begin
      cycle_q <= cycle_q + 12'd1;
    end
  end

  // launch queue
  logic [QUEUE_DEPTH-1:0][11:0] queue_due_q;
  logic [QUEUE_DEPTH-1:0][2:0]  queue_tag_q;
  logic [QUEUE_DEPTH-1:0]       queue_slot_q;
  logic [QUEUE_DEPTH-1:0][15:0] queue_number_q;
  logic [QUEUE_DEPTH-1:0][3:0]  queue_cause_q;
  logic [QUEUE_DEPTH-1:0]       queue_frozen_q;
  logic [TAGS-1:0][3:0]         cause_q;
  logic [TAGS-1:0][3:0]         cause_set;
  logic [2:0]  write_pointer_q;
  logic [2:0]  read_pointer_q;
  logic [2:0]  queue_count_q;
  logic [15:0] frames_ended_q;
  logic [15:0] frames_ended_next;
  logic        launch_valid_q;
  logic        launch_header_q;
  logic        queue_full;
  logic        enqueue;
  logic        end_dropped;
  logic        pop;

  // an entry is popped two cycles ahead of its header, and it still counts as waiting until then
  assign queue_full = (queue_count_q == 3'(QUEUE_DEPTH)) |
                      ((queue_count_q == 3'(QUEUE_DEPTH - 1)) & (launch_valid_q | launch_header_q)) |
                      ((queue_count_q == 3'(QUEUE_DEPTH - 2)) & launch_valid_q & launch_header_q);
  assign enqueue = frame_end_valid & ~queue_full;
  assign end_dropped = frame_end_valid & queue_full;
  assign pop = (queue_count_q != 3'd0) & (queue_due_q[read_pointer_q] == cycle_q);

  // gates are open while the reset is asserted, so that their registers take the reset value in simulation also
  // where the reset starts low and has no falling edge, and in scan shift
  logic gate_test;

  assign gate_test = scan_en | ~rst_n;

  // each entry is clocked only when it is written
  for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : g_entry
    logic entry_clk;

    ltl_clock_gate u_gate (
      .clk         (clk),
      .enable      (enqueue & (write_pointer_q == 3'(entry))),
      .test_enable (gate_test),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        queue_due_q[entry] <= '0;
        queue_tag_q[entry] <= '0;
        queue_slot_q[entry] <= 1'b0;
        queue_number_q[entry] <= '0;
      end else begin
        queue_due_q[entry] <= cycle_q + LAUNCH_LEAD;
        queue_tag_q[entry] <= frame_end_tag;
        queue_slot_q[entry] <= frame_end_slot;
        queue_number_q[entry] <= frames_ended_q;
      end
    end
  end

  // a frame start reuses the tag of a frame still waiting, which then keeps a copy of its intake causes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_cause_q <= '0;
      queue_frozen_q <= '0;
    end else begin
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        if (enqueue && write_pointer_q == 3'(i)) begin
          queue_cause_q[i] <= '0;
          queue_frozen_q[i] <= 1'b0;
        end else if (frame_start_valid && queue_tag_q[i] == frame_start_tag && !queue_frozen_q[i]) begin
          // a cause of this tag in the start's own cycle is still the waiting frame's
          queue_cause_q[i] <= cause_q[frame_start_tag] | cause_set[frame_start_tag];
          queue_frozen_q[i] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer_q <= '0;
      read_pointer_q <= '0;
      queue_count_q <= '0;
      frames_ended_q <= '0;
    end else begin
      if (enqueue) begin
        write_pointer_q <= (write_pointer_q == 3'(QUEUE_DEPTH - 1)) ? 3'd0 : write_pointer_q + 3'd1;
      end
      if (pop) begin
        read_pointer_q <= (read_pointer_q == 3'(QUEUE_DEPTH - 1)) ? 3'd0 : read_pointer_q + 3'd1;
      end
      if (enqueue && !pop) begin
        queue_count_q <= queue_count_q + 3'd1;
      end else if (pop && !enqueue) begin
        queue_count_q <= queue_count_q - 3'd1;
      end
      frames_ended_q <= frames_ended_next;
    end
  end

  assign frames_ended_next = frame_end_valid ? frames_ended_q + 16'd1 : frames_ended_q;

  // launch
  logic [2:0]  launch_tag_q;
  logic        launch_slot_q;
  logic [15:0] launch_number_q;
  logic [4:0]  launch_cause_q;
  logic [4:0]  pop_cause;
  logic [3:0]  pop_cause_open;
  logic [SLOTS-1:0] dropped_q;

  // busy drops come from frames that hold a slot, and the slot stays held until after the launch
  assign pop_cause_open = cause_q[queue_tag_q[read_pointer_q]];
  assign pop_cause[3:0] = queue_frozen_q[read_pointer_q] ? queue_cause_q[read_pointer_q] : pop_cause_open;
  assign pop_cause[CAUSE_PROFILE_BUSY] = ~pop_cause[CAUSE_NO_SLOT] & dropped_q[queue_slot_q[read_pointer_q]];

  logic launch_clk;

  ltl_clock_gate u_launch_gate (
    .clk         (clk),
    .enable      (pop),
    .test_enable (gate_test),
    .gated_clk   (launch_clk)
  );

  always_ff @(posedge launch_clk or negedge rst_n) begin
    if (!rst_n) begin
      launch_tag_q <= '0;
      launch_slot_q <= 1'b0;
      launch_number_q <= '0;
      launch_cause_q <= '0;
    end else begin
      launch_tag_q <= queue_tag_q[read_pointer_q];
      launch_slot_q <= queue_slot_q[read_pointer_q];
      launch_number_q <= queue_number_q[read_pointer_q];
      launch_cause_q <= pop_cause;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      launch_valid_q <= 1'b0;
      launch_header_q <= 1'b0;
    end else begin
      launch_valid_q <= pop;
      launch_header_q <= launch_valid_q;
    end
  end

  // a frame without a slot has no walk, fit or stop, so its launch leaves the back end alone
  logic launch_held;
  logic launch_slot_valid;

  assign launch_held = ~launch_cause_q[CAUSE_NO_SLOT];
  assign launch_slot_valid = launch_valid_q & launch_held;
  assign launch_valid = launch_slot_valid;
  assign launch_slot = launch_slot_q;

  // intake causes by tag, and by slot the busy drops and the tracking and packet ends of the frame that holds it
  // tags repeat within the life of a back-end frame, but a slot is held by one frame from its start to its release
  logic [SLOTS-1:0]     slot_load;
  logic [SLOTS-1:0]     tracked_q;
  logic [SLOTS-1:0]     packet_done_q;
  logic [SLOTS-1:0]     no_packet_q;
  logic [SLOTS-1:0]     tracked_now;
  logic [SLOTS-1:0]     packet_ended;
  logic [SLOTS-1:0]     packet_missing;
  logic [SLOTS-1:0]     released;
  logic [SLOTS-1:0]     end_request;
  logic                 packet_last;
  logic                 tag_clk;

  // every flag by tag changes only with one of these events
  ltl_clock_gate u_tag_gate (
    .clk         (clk),
    .enable      (frame_start_valid | intake_cause_valid | busy_drop_valid | track_done_valid | (|end_request) |
                  launch_valid_q | packet_last | end_dropped),
    .test_enable (gate_test),
    .gated_clk   (tag_clk)
  );

  for (genvar tag = 0; tag < TAGS; tag++) begin : g_tag
    logic       started;

    assign started = frame_start_valid & (frame_start_tag == 3'(tag));
    assign cause_set[tag] = (intake_cause_valid && intake_cause_tag == 3'(tag)) ? intake_cause : 4'd0;

    always_ff @(posedge tag_clk or negedge rst_n) begin
      if (!rst_n) begin
        cause_q[tag] <= '0;
      end else begin
        cause_q[tag] <= started ? 4'd0 : (cause_q[tag] | cause_set[tag]);
      end
    end
  end

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic       dropped_now;

    assign slot_load[slot] = frame_start_slot_ok & (frame_start_slot == 1'(slot));
    assign dropped_now = busy_drop_valid & (busy_drop_slot == 1'(slot));
    assign tracked_now[slot] = track_done_valid & (track_done_slot == 1'(slot));

    always_ff @(posedge tag_clk or negedge rst_n) begin
      if (!rst_n) begin
        dropped_q[slot] <= 1'b0;
        tracked_q[slot] <= 1'b0;
        packet_done_q[slot] <= 1'b0;
        no_packet_q[slot] <= 1'b0;
      end else begin
        dropped_q[slot] <= (dropped_q[slot] & ~slot_load[slot]) | dropped_now;
        // the release often comes with the tracking end itself, and must win over it
        tracked_q[slot] <= (tracked_q[slot] | tracked_now[slot]) & ~released[slot];
        packet_done_q[slot] <= (packet_done_q[slot] & ~released[slot]) | packet_ended[slot];
        no_packet_q[slot] <= (no_packet_q[slot] & ~released[slot]) | packet_missing[slot];
      end
    end
  end

  // a frame end without a launch takes its tracking end as packet end
  assign packet_done_flags = packet_done_q | (no_packet_q & tracked_now);

  // runs dropped in the frame being tracked, added at each walk end
  logic [9:0]  run_count_q;
  logic        run_slot_q;
  logic        run_launched;
  logic [9:0]  run_base;
  logic [10:0] run_sum;
  logic [9:0]  run_added;

  // a launch reads the count, and the next frame to take the slot restarts it
  assign run_launched = (launch_slot_valid & (run_slot_q == launch_slot_q)) | slot_load[run_slot_q];
  assign run_base = run_launched ? 10'd0 : run_count_q;
  assign run_sum = 11'(run_count_q) + 11'(walk_end_dropped);
  assign run_added = run_sum[10] ? 10'h3ff : run_sum[9:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_count_q <= '0;
      run_slot_q <= 1'b0;
    end else if (walk_end_valid && (walk_end_slot != run_slot_q || run_launched)) begin
      run_count_q <= walk_end_dropped;
      run_slot_q <= walk_end_slot;
    end else if (walk_end_valid) begin
      run_count_q <= run_added;
    end else begin
      run_count_q <= run_base;
    end
  end

  // fit stop cycle
  logic        stop_valid_q;
  logic        stop_slot_q;
  logic [11:0] stop_cycle_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stop_valid_q <= 1'b0;
      stop_slot_q <= 1'b0;
      stop_cycle_q <= '0;
    end else if (fit_stop_valid) begin
      stop_valid_q <= 1'b1;
      stop_slot_q <= fit_slot;
      stop_cycle_q <= cycle_q;
    end else if (launch_slot_valid && stop_slot_q == launch_slot_q) begin
      stop_valid_q <= 1'b0;
    end else if (slot_load[stop_slot_q]) begin
      stop_valid_q <= 1'b0;
    end
  end

  // the engine shows the frame that holds its slot from that frame's fit start until another frame takes the slot
  logic fit_current_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fit_current_q <= 1'b0;
    end else if (fit_start_valid) begin
      fit_current_q <= 1'b1;
    end else if (slot_load[fit_slot]) begin
      fit_current_q <= 1'b0;
    end
  end

  // header fields at the launch
  logic        packet_active_q;
  logic        fit_match;
  logic [7:0]  launch_causes;
  logic        launch_invalid;
  logic        port_free;
  logic        launch_sent;
  logic        launch_full;
  logic [11:0] launch_finish;
  logic [2:0]  launch_passes;
  logic [8:0]  launch_records;
  logic [9:0]  launch_runs;
  logic        launch_walk;
  logic [63:0] header;

  logic        fit_ran;
  logic        fit_starting;

  // a frame without a slot is never tracked, and one not tracked by the launch runs no fit
  assign fit_match = fit_current_q & (fit_slot == launch_slot_q);
  assign launch_causes[4:0] = launch_cause_q;
  assign launch_causes[CAUSE_TRACK_LATE] = launch_held & ~(tracked_q[launch_slot_q] | tracked_now[launch_slot_q]);
  assign fit_ran = fit_match & launch_held & ~launch_causes[CAUSE_TRACK_LATE];

  // a frame without a walk can end its tracking and start its fit in its launch cycle, while the engine still
  // shows the previous frame, and the launch cuts that fit at once
  assign fit_starting = launch_held & tracked_now[launch_slot_q] & ~fit_match;
  assign launch_causes[CAUSE_FIT_CUT] = (fit_ran & (fit_cut | fit_busy)) | fit_starting;
  assign launch_causes[CAUSE_FIT_INVALID] = fit_ran & ~(fit_cut | fit_busy | fit_solution_valid);
  assign launch_invalid = |launch_causes[5:0];
  assign port_free = ~packet_active_q;
  assign launch_sent = launch_valid_q & port_free;
  assign launch_full = launch_sent & ~launch_invalid;

  // the finish is taken only with launch_valid_q and counts back from the launch cycle itself
  always_comb begin
    if ((fit_ran && (fit_busy || fit_stop_valid)) || fit_starting) begin
      launch_finish = FINISH_AT_LAUNCH;
    end else if (fit_ran && stop_valid_q && stop_slot_q == launch_slot_q) begin
      launch_finish = stop_cycle_q - cycle_q + FINISH_AT_LAUNCH;
    end else begin
      launch_finish = 12'd0;
    end
  end

  assign launch_passes = fit_ran ? fit_passes : 3'd0;
  assign launch_records = (fit_match && !launch_invalid) ? fit_records : 9'd0;

  // a walk that ends with the launch still counts in its header
  assign launch_walk = launch_held & walk_end_valid & (walk_end_slot == launch_slot_q);

  always_comb begin
    if (launch_held && run_slot_q == launch_slot_q) begin
      launch_runs = launch_walk ? run_added : run_count_q;
    end else begin
      launch_runs = launch_walk ? walk_end_dropped : 10'd0;
    end
  end

  assign header = {BEAT_HEADER, launch_tag_q, launch_causes, ~launch_invalid, launch_passes, launch_records,
                   launch_runs, launch_number_q, 12'd0};

  // status snapshot
  logic [7:0]  runs_total_q;
  logic [10:0] runs_total_sum;
  logic [7:0]  runs_total_next;
  logic [7:0]  invalid_total_q;
  logic [7:0]  invalid_total_next;
  logic        unanswered_q;
  logic        sent_q;
  logic [15:0] status_frames_q;
  logic [7:0]  status_invalid_q;
  logic [7:0]  status_causes_q;
  logic [7:0]  status_runs_q;
  logic [11:0] status_finish_q;
  logic [2:0]  status_passes_q;
  logic        status_unanswered_q;
  logic        status_valid_q;

  assign runs_total_sum = 11'(runs_total_q) + (walk_end_valid ? 11'(walk_end_dropped) : 11'd0);
  assign runs_total_next = (runs_total_sum[10:8] != 3'd0) ? 8'hff : runs_total_sum[7:0];
  assign invalid_total_next = (launch_invalid && invalid_total_q != 8'hff) ? invalid_total_q + 8'd1 : invalid_total_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      runs_total_q <= '0;
      unanswered_q <= 1'b0;
      sent_q <= 1'b0;
      status_valid_q <= 1'b0;
    end else begin
      runs_total_q <= runs_total_next;
      // an unsent launch counts from its header cycle, so that the second copy of an earlier snapshot leaves it out
      if (end_dropped || (launch_header_q && !sent_q)) begin
        unanswered_q <= 1'b1;
      end
      sent_q <= launch_sent;
      status_valid_q <= sent_q;
    end
  end

  // every launch counts, and only a sent one takes the snapshot
  logic invalid_clk;

  ltl_clock_gate u_invalid_gate (
    .clk         (clk),
    .enable      (launch_valid_q),
    .test_enable (gate_test),
    .gated_clk   (invalid_clk)
  );

  always_ff @(posedge invalid_clk or negedge rst_n) begin
    if (!rst_n) begin
      invalid_total_q <= '0;
    end else begin
      invalid_total_q <= invalid_total_next;
    end
  end

  logic status_clk;

  ltl_clock_gate u_status_gate (
    .clk         (clk),
    .enable      (launch_sent),
    .test_enable (gate_test),
    .gated_clk   (status_clk)
  );

  always_ff @(posedge status_clk or negedge rst_n) begin
    if (!rst_n) begin
      status_invalid_q <= '0;
      status_causes_q <= '0;
      status_runs_q <= '0;
      status_finish_q <= '0;
      status_passes_q <= '0;
    end else begin
      status_invalid_q <= invalid_total_next;
      status_causes_q <= launch_causes;
      status_runs_q <= runs_total_next;
      status_finish_q <= launch_finish;
      status_passes_q <= launch_passes;
    end
  end

  // frame_end_valid comes a cycle after the last beat, so the count and bit 8 are taken again two cycles after the
  // launch to include frame ends up to the header cycle
  logic frames_clk;

  ltl_clock_gate u_frames_gate (
    .clk         (clk),
    .enable      (launch_sent | status_valid_q),
    .test_enable (gate_test),
    .gated_clk   (frames_clk)
  );

  always_ff @(posedge frames_clk or negedge rst_n) begin
    if (!rst_n) begin
      status_frames_q <= '0;
      status_unanswered_q <= 1'b0;
    end else begin
      status_frames_q <= frames_ended_next;
      status_unanswered_q <= unanswered_q | end_dropped;
    end
  end

  assign status_valid = status_valid_q;
  assign status_settled = ~sent_q & ~status_valid_q;
  assign status_core = {status_frames_q, status_invalid_q, status_causes_q, status_runs_q, status_finish_q,
                        status_passes_q, status_unanswered_q};

  // packet sequencing
  logic [8:0] position_q;
  logic [8:0] remaining_q;
  logic       packet_slot_q;
  logic       packet_passed_q;
  logic       read_enable_q;
  logic [7:0] read_address_q;
  logic       store_valid_q;
  logic       store_inlier_q;

  assign packet_last = packet_active_q & (position_q == LAST_POSITION);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      packet_active_q <= 1'b0;
      position_q <= '0;
      packet_slot_q <= 1'b0;
      packet_passed_q <= 1'b0;
    end else if (launch_full) begin
      packet_active_q <= 1'b1;
      position_q <= 9'd1;
      packet_slot_q <= launch_slot_q;
      packet_passed_q <= launch_passes != 3'd0;
    end else if (packet_active_q) begin
      position_q <= position_q + 9'd1;
      if (packet_last) begin
        packet_active_q <= 1'b0;
      end
    end
  end

  // record and flag reads run three cycles ahead of their beat
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_enable_q <= 1'b0;
      read_address_q <= '0;
      store_valid_q <= 1'b0;
      store_inlier_q <= 1'b0;
    end else begin
      read_enable_q <= packet_active_q & (position_q >= FIRST_READ_POSITION) & (position_q <= LAST_READ_POSITION);
      read_address_q <= 8'(position_q - FIRST_READ_POSITION);
      store_valid_q <= store_read_valid;
      store_inlier_q <= store_read_inlier;
    end
  end

  assign record_read_enable = read_enable_q;
  assign record_read_address = read_address_q;
  assign store_read_address = read_address_q;

  // beats
  logic [2:0]  fit_beat;
  logic [7:0]  record_address;
  logic        record_present;
  logic        record_inlier;
  logic [63:0] fit_beat_data;
  logic [63:0] record_data;
  logic        beat_valid;
  logic        beat_last;
  logic [63:0] beat_data;
  logic        tvalid_q;
  logic        tlast_q;
  logic [63:0] tdata_q;

  assign fit_beat = 3'(position_q - 9'd1);
  assign record_address = 8'(position_q - FIRST_RECORD_POSITION);
  assign record_present = store_valid_q & (remaining_q != 9'd0);
  assign record_inlier = store_inlier_q & packet_passed_q;

  always_comb begin
    if (fit_beat == 3'd0) begin
      fit_beat_data = {BEAT_FIT, 3'd0, fit_observable, fit_solution_valid, status_passes_q, status_finish_q,
                       fit_inliers, 30'd0};
    end else begin
      fit_beat_data = {BEAT_FIT, fit_beat, 27'd0, fit_unknown[2'(fit_beat - 3'd1)]};
    end
  end

  assign record_data = {BEAT_RECORD, record_address, record_inlier, record_read_data[37:27], record_read_data[26:16],
                        record_read_data[15:0], 15'd0};

  always_comb begin
    beat_valid = 1'b0;
    beat_last = 1'b0;
    beat_data = '0;
    if (launch_valid_q && port_free) begin
      beat_valid = 1'b1;
      beat_last = launch_invalid;
      beat_data = header;
    end else if (packet_active_q && position_q <= LAST_FIT_POSITION) begin
      beat_valid = 1'b1;
      beat_last = (position_q == LAST_FIT_POSITION) & (remaining_q == 9'd0);
      beat_data = fit_beat_data;
    end else if (packet_active_q && record_present) begin
      beat_valid = 1'b1;
      beat_last = remaining_q == 9'd1;
      beat_data = record_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      remaining_q <= '0;
    end else if (launch_full) begin
      remaining_q <= launch_records;
    end else if (packet_active_q && position_q >= FIRST_RECORD_POSITION && record_present) begin
      remaining_q <= remaining_q - 9'd1;
    end
  end

  // the port registers hold zero between beats, so they are clocked only for a beat and the cycle after it
  logic beat_clk;

  ltl_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (beat_valid | tvalid_q),
    .test_enable (gate_test),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk or negedge rst_n) begin
    if (!rst_n) begin
      tvalid_q <= 1'b0;
      tlast_q <= 1'b0;
      tdata_q <= '0;
    end else begin
      tvalid_q <= beat_valid;
      tlast_q <= beat_last;
      tdata_q <= beat_data;
    end
  end

  assign m_axis_tvalid = tvalid_q;
  assign m_axis_tlast = tlast_q;
  assign m_axis_tdata = tdata_q;

  // slot release at the later of packet end and tracking end, for frames that hold a slot
  // releases of the two slots can meet in one cycle, so the flags stay until their pulse is sent
  logic            end_choice;
  logic            end_held;
  logic            packet_end_valid_q;
  logic            packet_end_slot_q;

  assign end_held = ~(intake_cause_valid & intake_cause[CAUSE_NO_SLOT]);

  always_comb begin
    packet_ended = '0;
    packet_missing = '0;
    if (end_dropped && end_held) begin
      packet_missing[frame_end_slot] = 1'b1;
    end
    if (launch_valid_q && !launch_full && launch_held) begin
      packet_ended[launch_slot_q] = 1'b1;
    end
    if (packet_last) begin
      packet_ended[packet_slot_q] = 1'b1;
    end
  end

  assign end_request = (packet_done_q | no_packet_q) & (tracked_q | tracked_now);
  assign end_choice = ~end_request[0];
  assign released = end_request[0] ? 2'b01 : end_request;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      packet_end_valid_q <= 1'b0;
      packet_end_slot_q <= 1'b0;
    end else begin
      packet_end_valid_q <= |end_request;
      packet_end_slot_q <= end_choice;
    end
  end

  assign packet_end_valid = packet_end_valid_q;
  assign packet_end_slot = packet_end_slot_q;

endmodule
