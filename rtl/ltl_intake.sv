module ltl_intake
  import ltl_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  input  logic          s_axis_tvalid,
  input  logic [15:0]   s_axis_tdata,
  input  logic          s_axis_tuser,
  input  logic          s_axis_tlast,

  input  front_config_t staged_front,
  input  logic          slot_available,
  input  logic          slot_index,

  output logic [9:0]    wait_count,

  output logic          pixel_valid,
  output logic [15:0]   pixel_data,
  output logic [10:1]   pixel_x,
  output logic [10:0]   pixel_y,
  output logic          pixel_frame_start,
  output logic          pixel_drop,
  output logic          pixel_slot,
  output logic          pixel_last,
  output logic [11:0]   frame_width,
  output logic [11:0]   frame_height,

  output logic          frame_start_valid,
  output logic [2:0]    frame_start_tag,
  output logic          frame_start_slot_ok,
  output logic          frame_end_valid,
  output logic [2:0]    frame_end_tag,
  output logic          frame_end_slot,
  output logic          cause_valid,
  output logic [2:0]    cause_tag,
  output logic [3:0]    cause,
  output logic          row_close_valid,
  output logic [3:0]    row_close_rows,
  output logic          row_close_slot,
  output logic          frame_close_valid,
  output logic          frame_close_slot
);

  // the reset synchronizer releases rst_n two edges after the port, and the
  // ready flop adds one, so a beat on the port in cycle READY_CYCLE is taken
  localparam int READY_COUNT = READY_CYCLE - 4;

  logic        ready;

  // frame state
  logic        in_frame;
  logic        skipping;
  logic [9:0]  beat_count;
  logic [10:0] line_count;
  logic [3:0][10:0] row_last_line;
  logic [3:0]  open_rows;
  logic [2:0]  frame_tag;
  logic [2:0]  next_tag;
  logic [3:0]  frame_causes;
  logic        frame_drop;
  logic        frame_slot;
  logic        have_end;
  logic [11:0] end_gap;

  // close delay line
  localparam int CLOSE_STAGES = CLOSE_DELAY;

  logic [3:0]                   close_rows_first;
  logic                         close_frame_first;
  logic                         close_start_first;
  logic [CLOSE_STAGES-1:1][3:0] close_rows;
  logic [CLOSE_STAGES-1:1]      close_frame;
  logic [CLOSE_STAGES-1:1]      close_start;
  logic [CLOSE_STAGES-1:1][1:0] close_start_owner;
  logic                         close_held;
  logic                         close_slot;

  // compares ahead of the beat
  logic [11:1] inner_width;
  logic [11:0] inner_height;
  logic [3:0][10:0] inner_last_line;
  logic [3:0][11:0] inner_close_line;
  logic        inner_at_last_beat;
  logic        inner_at_last_line;
  logic [3:0]  inner_row_match;
  logic        start_at_last_beat;
  logic        start_line_end;
  logic        inner_line_end;
  logic [9:0]  beat_count_next;
  logic [10:0] line_count_next;

  // beat decode
  logic        beat;
  logic        start;
  logic        cut;
  logic        inner;
  logic        accept;
  logic        skip_beat;
  logic [9:0]  beat_index;
  logic [10:0] line_index;
  logic        at_last_beat;
  logic        line_end;
  logic        length_error;
  logic        frame_last;
  logic        frame_end_now;
  logic [3:0]  rows_closing;
  logic [3:0]  causes_now;

  // gates are open while the reset is asserted, so that their registers take the reset value in simulation also
  // where the reset starts low and has no falling edge, and in scan shift
  logic gate_test;
  logic ready_clk;

  assign gate_test = scan_en | ~rst_n;

  ltl_clock_gate u_ready_gate (
    .clk         (clk),
    .enable      (~ready),
    .test_enable (gate_test),
    .gated_clk   (ready_clk)
  );

  always_ff @(posedge ready_clk or negedge rst_n) begin
    if (!rst_n) begin
      wait_count <= '0;
      ready <= 1'b0;
    end else begin
      wait_count <= wait_count + 10'd1;
      if (wait_count == 10'(READY_COUNT)) begin
        ready <= 1'b1;
      end
    end
  end

  // the stream's inputs arrive late in the cycle, so each compare is made from registers alone, once for a beat inside
  // the frame and once for a frame start, and tvalid, tuser and tlast only select among the results
  // a beat in the cycle of frame_start_valid uses the staged configuration, which is registered at the end of that cycle
  always_comb begin
    for (int row = 0; row < ROWS; row++) begin
      inner_last_line[row] = frame_start_valid ? staged_front.rows[row].y_max : row_last_line[row];
      inner_close_line[row] = {1'b0, inner_last_line[row]} + 12'd1;
      inner_row_match[row] = ({1'b0, line_count} == inner_close_line[row]);
    end
  end

  assign inner_width = frame_start_valid ? staged_front.width[11:1] : frame_width[11:1];
  assign inner_height = frame_start_valid ? staged_front.height : frame_height;
  assign inner_at_last_beat = beat_count == 10'(inner_width - 11'd1);
  assign inner_at_last_line = line_count == 11'(inner_height - 12'd1);
  assign start_at_last_beat = 10'(staged_front.width[11:1] - 11'd1) == '0;
  assign beat_count_next = beat_count + 10'd1;
  assign line_count_next = line_count + 11'd1;

  // beat decode
  assign beat = s_axis_tvalid & ready;
  assign start = beat & s_axis_tuser;
  assign cut = start & in_frame;
  assign inner = beat & ~s_axis_tuser & in_frame;
  assign accept = start | (inner & ~skipping);
  assign skip_beat = inner & skipping;

  // an accepted beat with tuser is a frame start, so tuser alone selects between the two sets
  assign beat_index = s_axis_tuser ? '0 : beat_count;
  assign line_index = s_axis_tuser ? '0 : line_count;
  assign at_last_beat = s_axis_tuser ? start_at_last_beat : inner_at_last_beat;
  assign start_line_end = s_axis_tlast | start_at_last_beat;
  assign inner_line_end = s_axis_tlast | inner_at_last_beat;
  assign line_end = accept & (s_axis_tuser ? start_line_end : inner_line_end);
  assign length_error = accept & (s_axis_tlast ^ at_last_beat);

  // a frame of one line starting on its only beat is not supported (H >= 2)
  assign frame_last = inner & ~skipping & line_end & inner_at_last_line;
  assign frame_end_now = frame_last | cut;

  always_comb begin
    rows_closing = '0;
    if (frame_end_now) begin
      rows_closing = open_rows;
    end else if (inner & line_end) begin
      rows_closing = open_rows & inner_row_match;
    end
  end

  // the slot of a frame is judged in the cycle after its first beat
  assign causes_now[CAUSE_LINE_LENGTH] = frame_causes[CAUSE_LINE_LENGTH] | (length_error & ~start);
  assign causes_now[CAUSE_FRAME_START] = cut;
  assign causes_now[CAUSE_SPACING] = have_end & (end_gap < 12'(SPACING_CYCLES));
  assign causes_now[CAUSE_NO_SLOT] = frame_causes[CAUSE_NO_SLOT] | (frame_start_valid & ~slot_available);

  // counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_frame <= 1'b0;
      skipping <= 1'b0;
      beat_count <= '0;
      line_count <= '0;
      open_rows <= '0;
    end else begin
      if (accept) begin
        if (s_axis_tuser) begin
          beat_count <= start_line_end ? 10'd0 : 10'd1;
          line_count <= start_line_end ? 11'd1 : 11'd0;
        end else if (inner_line_end) begin
          beat_count <= '0;
          line_count <= line_count_next;
        end else begin
          beat_count <= beat_count_next;
        end
        skipping <= at_last_beat & ~s_axis_tlast;
      end else if (skip_beat & s_axis_tlast) begin
        skipping <= 1'b0;
      end

      if (start) begin
        in_frame <= 1'b1;
        open_rows <= '1;
      end else begin
        if (frame_last) begin
          in_frame <= 1'b0;
        end
        open_rows <= open_rows & ~rows_closing;
      end
    end
  end

  // frame configuration
  logic configuration_clk;

  ltl_clock_gate u_configuration_gate (
    .clk         (clk),
    .enable      (frame_start_valid),
    .test_enable (gate_test),
    .gated_clk   (configuration_clk)
  );

  always_ff @(posedge configuration_clk or negedge rst_n) begin
    if (!rst_n) begin
      row_last_line <= '0;
      frame_width <= '0;
      frame_height <= '0;
    end else begin
      for (int row = 0; row < ROWS; row++) begin
        row_last_line[row] <= staged_front.rows[row].y_max;
      end
      frame_width <= staged_front.width;
      frame_height <= staged_front.height;
    end
  end

  // tags, causes and spacing
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_tag <= '0;
      next_tag <= '0;
      frame_causes <= '0;
      frame_drop <= 1'b0;
      frame_slot <= 1'b0;
      have_end <= 1'b0;
      end_gap <= '0;
    end else begin
      if (start) begin
        frame_tag <= next_tag;
        next_tag <= next_tag + 3'd1;
        frame_causes <= {3'b000, length_error};
      end else begin
        frame_causes <= causes_now & 4'b1001;
      end

      if (frame_start_valid) begin
        frame_drop <= ~slot_available;
        frame_slot <= slot_index;
      end

      if (frame_end_now) begin
        have_end <= 1'b1;
        end_gap <= 12'd1;
      end else if (end_gap != '1) begin
        end_gap <= end_gap + 12'd1;
      end
    end
  end

  // frame events
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_start_valid <= 1'b0;
      frame_start_tag <= '0;
      frame_end_valid <= 1'b0;
      frame_end_tag <= '0;
      frame_end_slot <= 1'b0;
      cause_valid <= 1'b0;
      cause_tag <= '0;
      cause <= '0;
    end else begin
      frame_start_valid <= start;
      if (start) begin
        frame_start_tag <= next_tag;
      end
      frame_end_valid <= frame_end_now;
      cause_valid <= frame_end_now & (causes_now != '0);
      if (frame_end_now) begin
        frame_end_tag <= frame_tag;
        frame_end_slot <= frame_start_valid ? slot_index : frame_slot;
        cause_tag <= frame_tag;
        cause <= causes_now;
      end
    end
  end

  assign frame_start_slot_ok = frame_start_valid & slot_available;

  // pixel stream
  logic pixel_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pixel_valid <= 1'b0;
      pixel_frame_start <= 1'b0;
    end else begin
      pixel_valid <= accept;
      pixel_frame_start <= start;
    end
  end

  ltl_clock_gate u_pixel_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (gate_test),
    .gated_clk   (pixel_clk)
  );

  always_ff @(posedge pixel_clk or negedge rst_n) begin
    if (!rst_n) begin
      pixel_data <= '0;
      pixel_x <= '0;
      pixel_y <= '0;
      pixel_last <= 1'b0;
    end else begin
      pixel_data <= s_axis_tdata;
      pixel_x <= beat_index;
      pixel_y <= line_index;
      pixel_last <= line_end;
    end
  end

  // the first beat of a frame takes its drop flag from the slot decision itself
  assign pixel_drop = pixel_frame_start ? ~slot_available : frame_drop;
  assign pixel_slot = slot_index;

  // close events, CLOSE_DELAY cycles after the closing beat
  // the first stage takes every cycle; the rest of the line holds only zeros once its last event has left,
  // so it is clocked only until then, from registered terms that leave the gate's enable a short path
  logic       close_entered;
  logic [4:0] close_left;
  logic       close_clk;

  assign close_entered = (close_rows_first != '0) | close_frame_first | close_start_first;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      close_rows_first <= '0;
      close_frame_first <= 1'b0;
      close_start_first <= 1'b0;
      close_left <= '0;
    end else begin
      close_rows_first <= rows_closing;
      close_frame_first <= frame_end_now;
      close_start_first <= start;
      if (close_entered) begin
        close_left <= 5'(CLOSE_STAGES - 1);
      end else if (close_left != '0) begin
        close_left <= close_left - 5'd1;
      end
    end
  end

  ltl_clock_gate u_close_gate (
    .clk         (clk),
    .enable      (close_entered | (close_left != '0)),
    .test_enable (gate_test),
    .gated_clk   (close_clk)
  );

  always_ff @(posedge close_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 1; stage < CLOSE_STAGES; stage++) begin
        close_rows[stage] <= '0;
        close_frame[stage] <= 1'b0;
        close_start[stage] <= 1'b0;
        close_start_owner[stage] <= '0;
      end
    end else begin
      close_rows[1] <= close_rows_first;
      close_frame[1] <= close_frame_first;
      close_start[1] <= close_start_first;
      // the slot decision is made in the cycle after the start, which is this stage's first cycle
      close_start_owner[1] <= close_start_first ? {slot_available, slot_index} : 2'b00;
      for (int stage = 2; stage < CLOSE_STAGES; stage++) begin
        close_rows[stage] <= close_rows[stage-1];
        close_frame[stage] <= close_frame[stage-1];
        close_start[stage] <= close_start[stage-1];
        close_start_owner[stage] <= close_start_owner[stage-1];
      end
    end
  end

  // the delayed starts give each close event the slot of its frame, and a frame without a slot sends no close, since
  // tags repeat within the delay and only the frame that holds a slot may end its own rows and tracking
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      close_held <= 1'b0;
      close_slot <= 1'b0;
    end else if (close_start[CLOSE_STAGES-1]) begin
      close_held <= close_start_owner[CLOSE_STAGES-1][1];
      close_slot <= close_start_owner[CLOSE_STAGES-1][0];
    end
  end

  assign row_close_valid = close_held & (close_rows[CLOSE_STAGES-1] != '0);
  assign row_close_rows = close_rows[CLOSE_STAGES-1];
  assign row_close_slot = close_slot;
  assign frame_close_valid = close_held & close_frame[CLOSE_STAGES-1];
  assign frame_close_slot = close_slot;

endmodule
