module ltl_tracker
  import ltl_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  // verilator lint_off UNUSEDSIGNAL
  input  back_config_t [1:0] back_config,
  // verilator lint_on UNUSEDSIGNAL

  input  logic              frame_start_valid,
  input  logic              frame_start_slot_ok,
  input  logic              frame_start_slot,
  input  logic              frame_close_valid,
  input  logic              frame_close_slot,

  input  logic [3:0]        held_valid,
  input  logic              held_slot,
  output logic [3:0]        track_read_enable,
  output logic [3:0][8:0]   track_read_address,
  input  logic [3:0][31:0]  track_read_data,
  output logic [3:0]        track_clear_enable,
  output logic [3:0][8:0]   track_clear_address,
  output logic [3:0]        track_release,

  input  logic [1:0]        packet_done_flags,

  output logic              record_write_enable,
  output logic [7:0]        record_write_address,
  output logic [47:0]       record_write_data,
  output logic              record_valid,
  output logic [7:0]        record_address,
  output logic [10:0]       record_centre,

  output logic              fit_frame_start_valid,
  output logic              fit_frame_start_slot,
  output logic              fit_track_done_valid,
  output logic              fit_track_done_slot,
  output logic              walk_end_valid,
  output logic              walk_end_slot,
  output logic [9:0]        walk_end_dropped
);

  // back-end frames, entry 0 is the frame being tracked
  // each holds its own slot from its start to its release, so the slot names it in every event
  logic [1:0]      frame_valid;
  logic [1:0]      frame_slot;
  logic [1:0]      frame_closed;
  logic            frame_started;
  logic            frame_done;

  // row queue, one entry a row at most
  logic [3:0]      queue_valid;
  logic [3:0][1:0] queue_row;
  logic [3:0]      queue_slot;

  // walk
  logic            walk_active;
  logic [9:0]      walk_count;
  logic [1:0]      walk_row;
  logic [3:0][3:0] word_select;
  logic            walk_slot;

  // tracking end of the head frame
  logic queued_head_row;
  logic arriving_head_row;
  logic track_done;

  always_comb begin
    queued_head_row = 1'b0;
    arriving_head_row = 1'b0;
    for (int i = 0; i < 4; i++) begin
      if (queue_valid[i] && queue_slot[i] == frame_slot[0]) begin
        queued_head_row = 1'b1;
      end
      if (held_valid[i] && held_slot == frame_slot[0]) begin
        arriving_head_row = 1'b1;
      end
    end
  end

  // held_valid comes from a register in each accumulator, and a row that closes with the frame
  // is seen only one cycle after the frame close, so the done pulse is decided in its own cycle
  assign track_done = frame_valid[0] & frame_started & frame_closed[0] & ~frame_done & ~walk_active
                      & ~queued_head_row & ~arriving_head_row;
  assign fit_track_done_valid = track_done;
  assign fit_track_done_slot = frame_slot[0];

  // frame sequence
  logic            frame_pop;
  logic            frame_push;
  logic [1:0]      closed_now;
  logic [1:0]      next_frame_valid;
  logic [1:0]      next_frame_slot;
  logic [1:0]      next_frame_closed;
  logic            next_started;
  logic            frame_begins;

  // the flag rises in the cycle of the last beat, and the copy places the next frame at packet end + 2
  logic [1:0] packet_done_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      packet_done_seen <= '0;
    end else begin
      packet_done_seen <= packet_done_flags;
    end
  end

  assign frame_pop = frame_valid[0] & (frame_done | track_done) & packet_done_seen[frame_slot[0]];
  assign frame_push = frame_start_valid & frame_start_slot_ok;

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      closed_now[i] = frame_closed[i] | (frame_close_valid & frame_valid[i] & (frame_slot[i] == frame_close_slot));
    end

    next_frame_valid = frame_valid;
    next_frame_slot = frame_slot;
    next_frame_closed = closed_now;
    next_started = frame_started;
    if (frame_pop) begin
      next_frame_valid = {1'b0, frame_valid[1]};
      next_frame_slot[0] = frame_slot[1];
      next_frame_closed = {1'b0, closed_now[1]};
      next_started = 1'b0;
    end

    if (frame_push) begin
      if (!next_frame_valid[0]) begin
        next_frame_valid[0] = 1'b1;
        next_frame_slot[0] = frame_start_slot;
        next_frame_closed[0] = 1'b0;
      end else begin
        next_frame_valid[1] = 1'b1;
        next_frame_slot[1] = frame_start_slot;
        next_frame_closed[1] = 1'b0;
      end
    end

    frame_begins = next_frame_valid[0] & ~next_started;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_valid <= '0;
      frame_slot <= '0;
      frame_closed <= '0;
      frame_started <= 1'b0;
      frame_done <= 1'b0;
      fit_frame_start_valid <= 1'b0;
      fit_frame_start_slot <= 1'b0;
    end else begin
      frame_valid <= next_frame_valid;
      frame_slot <= next_frame_slot;
      frame_closed <= next_frame_closed;
      frame_started <= next_frame_valid[0];
      frame_done <= ~frame_pop & (frame_done | track_done);
      fit_frame_start_valid <= frame_begins;
      fit_frame_start_slot <= next_frame_slot[0];
    end
  end

  // queue in arrival order, lower row first within a cycle
  logic [4:0]      merged_valid;
  logic [4:0][1:0] merged_row;
  logic [4:0]      merged_slot;
  logic            walker_free;
  logic            walk_start;

  always_comb begin
    int position;
    merged_valid = '0;
    merged_row = '0;
    merged_slot = '0;
    position = 0;
    for (int i = 0; i < 4; i++) begin
      if (queue_valid[i] && position < 5) begin
        merged_valid[position] = 1'b1;
        merged_row[position] = queue_row[i];
        merged_slot[position] = queue_slot[i];
        position = position + 1;
      end
    end
    for (int r = 0; r < 4; r++) begin
      if (held_valid[r] && position < 5) begin
        merged_valid[position] = 1'b1;
        merged_row[position] = 2'(r);
        merged_slot[position] = held_slot;
        position = position + 1;
      end
    end
  end

  assign walker_free = ~walk_active | (walk_count == 10'd519);
  assign walk_start = walker_free & merged_valid[0] & next_frame_valid[0] & (merged_slot[0] == next_frame_slot[0]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_valid <= '0;
      queue_row <= '0;
      queue_slot <= '0;
    end else begin
      for (int i = 0; i < 4; i++) begin
        if (walk_start) begin
          queue_valid[i] <= merged_valid[i + 1];
          queue_row[i] <= merged_row[i + 1];
          queue_slot[i] <= merged_slot[i + 1];
        end else begin
          queue_valid[i] <= merged_valid[i];
          queue_row[i] <= merged_row[i];
          queue_slot[i] <= merged_slot[i];
        end
      end
    end
  end

  // walk sequence, S is the first cycle with a read
  logic [3:0] row_select;
  logic       walk_flush;

  assign row_select = 4'b0001 << merged_row[0];
  assign walk_flush = walk_active & (walk_count == 10'd514);

  logic [3:0] read_enable;
  logic [8:0] read_address;
  logic [3:0] data_enable_early;
  logic [8:0] data_address_early;
  logic [3:0] data_enable;
  logic [8:0] data_address;
  logic [3:0] release_pulse;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      walk_active <= 1'b0;
      walk_count <= '0;
      walk_row <= '0;
      word_select <= {4{4'b0001}};
      walk_slot <= 1'b0;
      read_enable <= '0;
      read_address <= '0;
      data_enable_early <= '0;
      data_address_early <= '0;
      data_enable <= '0;
      data_address <= '0;
      release_pulse <= '0;
    end else begin
      if (walk_start) begin
        walk_active <= 1'b1;
        walk_count <= '0;
        walk_row <= merged_row[0];
        word_select <= {4{row_select}};
        walk_slot <= next_frame_slot[0];
      end else if (walk_active) begin
        walk_count <= walk_count + 10'd1;
        if (walk_count == 10'd519) begin
          walk_active <= 1'b0;
        end
      end

      if (walk_start) begin
        read_enable <= row_select;
        read_address <= '0;
      end else if (read_address == 9'd511) begin
        read_enable <= '0;
      end else begin
        read_address <= read_address + 9'd1;
      end

      data_enable_early <= read_enable;
      data_address_early <= read_address;
      data_enable <= data_enable_early;
      data_address <= data_address_early;
      release_pulse <= walk_flush ? (4'b0001 << walk_row) : 4'b0000;
    end
  end

  // zero is written behind the reads as each word's data comes back
  always_comb begin
    for (int r = 0; r < 4; r++) begin
      track_read_address[r] = read_address;
      track_clear_address[r] = data_address;
    end
  end

  assign track_read_enable = read_enable;
  assign track_clear_enable = data_enable;
  assign track_release = release_pulse;

  // bin loop, two bins a clock
  logic               data_valid;
  logic signed [15:0] threshold_high;
  logic signed [15:0] threshold_low;
  logic [31:0]        word;
  logic signed [15:0] value_even;
  logic signed [15:0] value_odd;
  logic               above_even;
  logic               below_even;
  logic               above_odd;
  logic               below_odd;
  logic               odd_over_even;

  // the walk reads its thresholds in the slot, which holds still from the frame start to its tracking end
  assign data_valid = |data_enable;
  assign threshold_high = back_config[walk_slot].threshold_high;
  assign threshold_low = back_config[walk_slot].threshold_low;

  // the read word is selected by one-hot copies of the walk's row, one for each byte, placed beside the select
  // the row register itself drives many loads and would reach the bin loop only through repeaters and a decoder
  always_comb begin
    word = '0;
    for (int part = 0; part < 4; part++) begin
      for (int r = 0; r < 4; r++) begin
        if (word_select[part][r]) begin
          word[part*8 +: 8] = word[part*8 +: 8] | track_read_data[r][part*8 +: 8];
        end
      end
    end
  end

  assign value_even = word[15:0];
  assign value_odd = word[31:16];
  assign above_even = value_even >= threshold_high;
  assign below_even = value_even < threshold_low;
  assign above_odd = value_odd >= threshold_high;
  assign below_odd = value_odd < threshold_low;
  assign odd_over_even = value_odd > value_even;

  logic               in_run;
  logic [9:0]         run_first;
  logic signed [15:0] run_peak;

  logic               peak_holds_even;
  logic               peak_holds_odd;
  logic               run_mid;
  logic               take_even;
  logic [9:0]         first_mid;
  logic signed [15:0] peak_mid;
  logic               peak_mid_holds_odd;
  logic               run_next;
  logic               take_odd;
  logic [9:0]         first_next;
  logic signed [15:0] peak_next;
  logic               end_even;
  logic               end_odd;

  assign peak_holds_even = run_peak >= value_even;
  assign peak_holds_odd = run_peak >= value_odd;

  // even bin
  assign run_mid = in_run ? ~below_even : above_even;
  assign take_even = ~in_run | ~peak_holds_even;
  assign peak_mid = take_even ? value_even : run_peak;
  assign first_mid = in_run ? run_first : {data_address, 1'b0};
  assign end_even = in_run & below_even;

  // odd bin
  assign peak_mid_holds_odd = take_even ? ~odd_over_even : peak_holds_odd;
  assign run_next = run_mid ? ~below_odd : above_odd;
  assign take_odd = ~run_mid | ~peak_mid_holds_odd;
  assign peak_next = take_odd ? value_odd : peak_mid;
  assign first_next = run_mid ? first_mid : {data_address, 1'b1};
  assign end_odd = run_mid & below_odd;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_run <= 1'b0;
      run_first <= '0;
      run_peak <= '0;
    end else begin
      if (data_valid) begin
        in_run <= run_next;
        run_first <= first_next;
        run_peak <= peak_next;
      end else if (walk_flush) begin
        in_run <= 1'b0;
      end
    end
  end

  // emitted runs
  logic               emit_valid;
  logic [9:0]         emit_first;
  logic [9:0]         emit_last;
  logic signed [15:0] emit_peak;
  logic [8:0]         previous_address;

  assign previous_address = data_address - 9'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      emit_valid <= 1'b0;
      emit_first <= '0;
      emit_last <= '0;
      emit_peak <= '0;
    end else begin
      emit_valid <= data_valid ? (end_even | end_odd) : (walk_flush & in_run);
      if (!data_valid) begin
        emit_first <= run_first;
        emit_last <= 10'd1023;
        emit_peak <= run_peak;
      end else if (end_even) begin
        emit_first <= run_first;
        emit_last <= {previous_address, 1'b1};
        emit_peak <= run_peak;
      end else begin
        emit_first <= first_mid;
        emit_last <= {data_address, 1'b0};
        emit_peak <= peak_mid;
      end
    end
  end

  // lead index pipeline
  logic [6:0]  lead_count;
  logic [6:0]  centre_lead;
  logic [13:0] centre_position;
  logic [15:0] pitch_inverse;

  assign lead_count = back_config[walk_slot].rows[walk_row].lead_count;
  assign centre_lead = back_config[walk_slot].rows[walk_row].centre_lead;
  assign centre_position = back_config[walk_slot].rows[walk_row].centre_position;
  assign pitch_inverse = back_config[walk_slot].pitch_inverse;

  logic               centre_valid;
  logic [10:0]        centre_sum;
  logic [10:0]        centre_width;
  logic signed [15:0] centre_peak;
  logic signed [14:0] centre_offset;
  logic [10:0]        emit_centre;

  assign emit_centre = 11'(emit_first) + 11'(emit_last);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      centre_valid <= 1'b0;
      centre_sum <= '0;
      centre_width <= '0;
      centre_peak <= '0;
      centre_offset <= '0;
    end else begin
      centre_valid <= emit_valid;
      centre_sum <= emit_centre;
      centre_width <= 11'(emit_last) - 11'(emit_first) + 11'd1;
      centre_peak <= emit_peak;
      centre_offset <= signed'({1'b0, emit_centre, 3'b000}) - signed'({1'b0, centre_position});
    end
  end

  logic               product_valid;
  logic [10:0]        product_centre;
  logic [10:0]        product_width;
  logic signed [15:0] product_peak;
  logic signed [23:0] product_low;
  logic signed [23:0] product_high;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      product_centre <= '0;
      product_width <= '0;
      product_peak <= '0;
      product_low <= '0;
      product_high <= '0;
    end else begin
      product_valid <= centre_valid;
      product_centre <= centre_sum;
      product_width <= centre_width;
      product_peak <= centre_peak;
      product_low <= 24'(centre_offset) * signed'({1'b0, pitch_inverse[7:0]});
      product_high <= 24'(centre_offset) * signed'({1'b0, pitch_inverse[15:8]});
    end
  end

  logic               lead_valid;
  logic [10:0]        lead_centre;
  logic [10:0]        lead_width;
  logic signed [15:0] lead_peak;
  logic signed [10:0] lead_index;
  logic signed [31:0] lead_sum;

  assign lead_sum = 32'(product_low) + (32'(product_high) <<< 8) + ((32'(centre_lead) + 32'sd1) <<< 20);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lead_valid <= 1'b0;
      lead_centre <= '0;
      lead_width <= '0;
      lead_peak <= '0;
      lead_index <= '0;
    end else begin
      lead_valid <= product_valid;
      lead_centre <= product_centre;
      lead_width <= product_width;
      lead_peak <= product_peak;
      lead_index <= 11'(lead_sum >>> 21);
    end
  end

  // range and duplicate checks, record write
  logic       lead_in_range;
  logic       lead_repeated;
  logic       lead_taken;
  logic       last_lead_valid;
  logic [5:0] last_lead;
  logic [9:0] walk_dropped;

  assign lead_in_range = ~lead_index[10] & (lead_index[9:6] == 4'd0) & ({1'b0, lead_index[5:0]} < lead_count);
  assign lead_repeated = last_lead_valid & (last_lead == lead_index[5:0]);
  assign lead_taken = lead_valid & lead_in_range & ~lead_repeated;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_lead_valid <= 1'b0;
      last_lead <= '0;
      record_write_enable <= 1'b0;
      record_write_address <= '0;
      record_write_data <= '0;
      walk_dropped <= '0;
      walk_end_valid <= 1'b0;
    end else begin
      if (walk_start) begin
        last_lead_valid <= 1'b0;
      end else if (lead_taken) begin
        last_lead_valid <= 1'b1;
        last_lead <= lead_index[5:0];
      end
      record_write_enable <= lead_taken;
      record_write_address <= {walk_row, lead_index[5:0]};
      record_write_data <= {10'd0, lead_centre, lead_width, lead_peak};

      // the count leaves at S + 519, one cycle after the check of the walk's last run
      if (walk_start) begin
        walk_dropped <= '0;
      end else if (lead_valid && !lead_taken) begin
        walk_dropped <= walk_dropped + 10'd1;
      end
      walk_end_valid <= walk_active & (walk_count == 10'd518);
    end
  end

  // a walk holds its frame at the head of the sequence until after its end
  assign walk_end_slot = frame_slot[0];
  assign walk_end_dropped = walk_dropped;

  assign record_valid = record_write_enable;
  assign record_address = record_write_address;
  assign record_centre = record_write_data[37:27];

  // checks
  word_select_copies : assert property (
    @(posedge clk) disable iff (!rst_n) word_select == {4{4'b0001 << walk_row}}
  );

endmodule
