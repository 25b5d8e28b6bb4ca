module ltl_sobel
  import ltl_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  /* verilator lint_off UNUSEDSIGNAL */
  input  front_config_t      staged_front,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic [11:0]        frame_width,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]        frame_height,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic               window_valid,
  input  logic [15:0]        window_top,
  input  logic [15:0]        window_middle,
  input  logic [15:0]        window_bottom,
  input  logic [10:1]        window_x,
  input  logic [10:0]        window_y,
  input  logic               window_frame_start,
  input  logic               window_drop,
  input  logic               window_slot,
  input  logic               window_last,

  output logic               gradient_valid,
  output logic signed [11:0] gradient_x_sum,
  output logic signed [11:0] gradient_y_sum,
  output logic [3:0]         gradient_member,
  output logic               gradient_row_start,
  output logic               gradient_frame_start,
  output logic               gradient_frame_slot
);

  // pairs start at even x and never need bit 0 of x_max
  typedef struct packed {
    logic [10:0] x_min;
    logic [10:1] x_max;
    logic [10:0] y_min;
    logic [10:0] y_max;
  } row_window_t;

  // columns of the arriving beat
  logic [1:0][9:0]        new_sum;
  logic [1:0][8:0]        new_difference;

  // history of the two latest beats
  logic [1:0][9:0]        latest_sum;
  logic [1:0][8:0]        latest_difference;
  logic [10:1]            latest_x;
  logic [10:0]            latest_y;
  logic                   latest_drop;
  logic [9:0]             before_sum;
  logic [8:0]             before_difference;

  logic                   flush_pending;
  logic                   marker_pending;
  logic                   marker_slot;
  logic [10:0]            right_border_x;

  logic                   emit_normal;
  logic                   emit;
  logic                   emit_valid;

  // row windows of the frame in the window stage
  row_window_t [3:0]      geometry;
  logic                   geometry_clk;
  logic [10:0]            pair_y;
  logic [3:0]             pair_member;

  // window stage, columns x-1 to x+2 of the pair at x
  logic                   window_stage_valid;
  logic                   window_stage_marker;
  logic                   window_stage_slot;
  logic [3:0][9:0]        column_sum;
  logic [3:0][8:0]        column_difference;
  logic                   left_border;
  logic                   right_border;
  logic [3:0]             window_stage_member;

  // lane stage
  logic                   lane_stage_valid;
  logic                   lane_stage_marker;
  logic                   lane_stage_slot;
  logic signed [10:0]     gradient_x_left;
  logic signed [10:0]     gradient_x_right;
  logic signed [10:0]     gradient_y_left;
  logic signed [10:0]     gradient_y_right;
  logic [3:0]             lane_stage_member;
  logic                   lane_stage_row_start;

  // sum stage
  logic                   sum_stage_valid;
  logic                   sum_stage_marker;
  logic                   sum_stage_slot;
  logic signed [11:0]     sum_stage_x_sum;
  logic signed [11:0]     sum_stage_y_sum;
  logic [3:0]             sum_stage_member;
  logic                   sum_stage_row_start;

  logic                   history_clk;
  logic                   window_stage_clk;
  logic                   lane_stage_clk;
  logic                   sum_stage_clk;
  logic                   output_clk;

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      new_sum[lane] = {2'b00, window_top[8*lane +: 8]} + {1'b0, window_middle[8*lane +: 8], 1'b0}
                    + {2'b00, window_bottom[8*lane +: 8]};
      new_difference[lane] = {1'b0, window_bottom[8*lane +: 8]} - {1'b0, window_top[8*lane +: 8]};
    end
  end

  // a pair is complete when the next beat of its line arrives, or one cycle
  // after the line's last beat, which is never followed by a pair in that cycle
  assign emit_normal = window_valid & (window_x != '0);
  assign emit = emit_normal | flush_pending;
  assign emit_valid = emit & (latest_y[10:1] != '0);

  ltl_clock_gate u_history_gate (
    .clk         (clk),
    .enable      (window_valid),
    .test_enable (scan_en),
    .gated_clk   (history_clk)
  );

  always_ff @(posedge history_clk or negedge rst_n) begin
    if (!rst_n) begin
      latest_sum <= '0;
      latest_difference <= '0;
      latest_x <= '0;
      latest_y <= '0;
      latest_drop <= 1'b0;
      before_sum <= '0;
      before_difference <= '0;
    end else begin
      latest_sum <= new_sum;
      latest_difference <= new_difference;
      latest_x <= window_x;
      latest_y <= window_y;
      latest_drop <= window_drop;
      before_sum <= latest_sum[1];
      before_difference <= latest_difference[1];
    end
  end

  // the frame-start marker leaves one slot after its beat, a slot that never
  // carries a valid pair, so the projection swaps its copy between frames
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flush_pending <= 1'b0;
      marker_pending <= 1'b0;
      marker_slot <= 1'b0;
      right_border_x <= '0;
    end else begin
      flush_pending <= window_valid & window_last;
      marker_pending <= window_valid & window_frame_start;
      marker_slot <= window_valid & window_frame_start & window_slot;
      if (window_valid & window_frame_start) begin
        right_border_x <= 11'(frame_width - 12'd2);
      end
    end
  end

  // row membership of each pair, judged here so that only the row flags travel to the projection
  // the copy is taken as the marker leaves the history stage, which the pairs of the previous frame have passed, and the
  // ring keeps its staged configuration unchanged until the marker has reached the projection
  ltl_clock_gate u_geometry_gate (
    .clk         (clk),
    .enable      (marker_pending),
    .test_enable (scan_en),
    .gated_clk   (geometry_clk)
  );

  always_ff @(posedge geometry_clk or negedge rst_n) begin
    if (!rst_n) begin
      geometry <= '0;
    end else begin
      for (int row = 0; row < ROWS; row++) begin
        geometry[row].x_min <= staged_front.rows[row].x_min;
        geometry[row].x_max <= staged_front.rows[row].x_max[10:1];
        geometry[row].y_min <= staged_front.rows[row].y_min;
        geometry[row].y_max <= staged_front.rows[row].y_max;
      end
    end
  end

  assign pair_y = latest_y - 11'd1;

  always_comb begin
    for (int row = 0; row < ROWS; row++) begin
      pair_member[row] = ~latest_drop
                       & ({latest_x, 1'b0} >= geometry[row].x_min) & (latest_x <= geometry[row].x_max)
                       & (pair_y >= geometry[row].y_min) & (pair_y <= geometry[row].y_max);
    end
  end

  // window stage
  ltl_clock_gate u_window_gate (
    .clk         (clk),
    .enable      (emit_valid),
    .test_enable (scan_en),
    .gated_clk   (window_stage_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_stage_valid <= 1'b0;
      window_stage_marker <= 1'b0;
      window_stage_slot <= 1'b0;
    end else begin
      window_stage_valid <= emit_valid;
      window_stage_marker <= marker_pending;
      window_stage_slot <= marker_slot;
    end
  end

  always_ff @(posedge window_stage_clk or negedge rst_n) begin
    if (!rst_n) begin
      column_sum <= '0;
      column_difference <= '0;
      left_border <= 1'b0;
      right_border <= 1'b0;
      window_stage_member <= '0;
    end else begin
      column_sum[0] <= before_sum;
      column_sum[1] <= latest_sum[0];
      column_sum[2] <= latest_sum[1];
      column_sum[3] <= emit_normal ? new_sum[0] : '0;
      column_difference[0] <= before_difference;
      column_difference[1] <= latest_difference[0];
      column_difference[2] <= latest_difference[1];
      column_difference[3] <= emit_normal ? new_difference[0] : '0;
      left_border <= latest_x == '0;
      right_border <= {latest_x, 1'b0} == right_border_x;
      window_stage_member <= pair_member;
    end
  end

  // lane stage
  ltl_clock_gate u_lane_gate (
    .clk         (clk),
    .enable      (window_stage_valid),
    .test_enable (scan_en),
    .gated_clk   (lane_stage_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_stage_valid <= 1'b0;
      lane_stage_marker <= 1'b0;
      lane_stage_slot <= 1'b0;
    end else begin
      lane_stage_valid <= window_stage_valid;
      lane_stage_marker <= window_stage_marker;
      lane_stage_slot <= window_stage_slot;
    end
  end

  always_ff @(posedge lane_stage_clk or negedge rst_n) begin
    if (!rst_n) begin
      gradient_x_left <= '0;
      gradient_x_right <= '0;
      gradient_y_left <= '0;
      gradient_y_right <= '0;
      lane_stage_member <= '0;
      lane_stage_row_start <= 1'b0;
    end else begin
      if (left_border) begin
        gradient_x_left <= '0;
        gradient_y_left <= '0;
      end else begin
        gradient_x_left <= $signed({1'b0, column_sum[2]}) - $signed({1'b0, column_sum[0]});
        gradient_y_left <= 11'($signed(column_difference[0])) + 11'($signed({column_difference[1], 1'b0}))
                         + 11'($signed(column_difference[2]));
      end
      if (right_border) begin
        gradient_x_right <= '0;
        gradient_y_right <= '0;
      end else begin
        gradient_x_right <= $signed({1'b0, column_sum[3]}) - $signed({1'b0, column_sum[1]});
        gradient_y_right <= 11'($signed(column_difference[1])) + 11'($signed({column_difference[2], 1'b0}))
                          + 11'($signed(column_difference[3]));
      end
      lane_stage_member <= window_stage_member;
      lane_stage_row_start <= left_border;
    end
  end

  // sum stage
  ltl_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (lane_stage_valid),
    .test_enable (scan_en),
    .gated_clk   (sum_stage_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_stage_valid <= 1'b0;
      sum_stage_marker <= 1'b0;
      sum_stage_slot <= 1'b0;
    end else begin
      sum_stage_valid <= lane_stage_valid;
      sum_stage_marker <= lane_stage_marker;
      sum_stage_slot <= lane_stage_slot;
    end
  end

  always_ff @(posedge sum_stage_clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_stage_x_sum <= '0;
      sum_stage_y_sum <= '0;
      sum_stage_member <= '0;
      sum_stage_row_start <= 1'b0;
    end else begin
      sum_stage_x_sum <= 12'(gradient_x_left) + 12'(gradient_x_right);
      sum_stage_y_sum <= 12'(gradient_y_left) + 12'(gradient_y_right);
      sum_stage_member <= lane_stage_member;
      sum_stage_row_start <= lane_stage_row_start;
    end
  end

  // output stage, which also pads the path to the accumulators
  ltl_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (sum_stage_valid),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gradient_valid <= 1'b0;
      gradient_frame_start <= 1'b0;
      gradient_frame_slot <= 1'b0;
    end else begin
      gradient_valid <= sum_stage_valid;
      gradient_frame_start <= sum_stage_marker;
      gradient_frame_slot <= sum_stage_slot;
    end
  end

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      gradient_x_sum <= '0;
      gradient_y_sum <= '0;
      gradient_member <= '0;
      gradient_row_start <= 1'b0;
    end else begin
      gradient_x_sum <= sum_stage_x_sum;
      gradient_y_sum <= sum_stage_y_sum;
      gradient_member <= sum_stage_member;
      gradient_row_start <= sum_stage_row_start;
    end
  end

  // checks
  window_copy_of_frame_start : assert property (
    @(posedge clk) disable iff (!rst_n) marker_pending |-> $stable(staged_front.rows)
  );

endmodule
