package ltl_pkg;

  localparam int RING_BITS = 768;
  localparam int STATUS_BITS = 64;
  localparam int ROWS = 4;
  localparam int LEADS = 64;
  localparam int LAUNCH_CYCLES = 2800;
  localparam int SPACING_CYCLES = 3300;
  localparam int CLOSE_DELAY = 20;
  localparam int TRACK_ROW_CYCLES = 520;
  localparam int FIT_TAIL_CYCLES = 16;
  localparam int SOLVE_CYCLES = 120;
  localparam int READY_CYCLE = 520;

  // row geometry used by intake and projection
  typedef struct packed {
    logic [10:0] x_min;
    logic [10:0] x_max;
    logic [10:0] y_min;
    logic [10:0] y_max;
    logic [10:0] origin_x;
    logic [10:0] origin_y;
    logic signed [15:0] cos;
    logic signed [15:0] sin;
  } row_geometry_t;

  // row template used by tracker and fit
  typedef struct packed {
    logic [6:0] lead_count;
    logic [6:0] centre_lead;
    logic [13:0] centre_position;
    logic signed [11:0] distance;
    logic signed [15:0] cos;
    logic signed [15:0] sin;
  } row_template_t;

  typedef struct packed {
    logic [11:0] width;
    logic [11:0] height;
    row_geometry_t [ROWS-1:0] rows;
  } front_config_t;

  typedef struct packed {
    logic signed [15:0] threshold_high;
    logic signed [15:0] threshold_low;
    logic [11:0] pitch;
    logic [15:0] pitch_inverse;
    logic [11:0] outlier_threshold;
    logic [2:0] pass_limit;
    logic [7:0] tracker_control;
    row_template_t [ROWS-1:0] rows;
  } back_config_t;

  // header cause bits
  localparam int CAUSE_LINE_LENGTH = 0;
  localparam int CAUSE_FRAME_START = 1;
  localparam int CAUSE_SPACING = 2;
  localparam int CAUSE_NO_SLOT = 3;
  localparam int CAUSE_PROFILE_BUSY = 4;
  localparam int CAUSE_TRACK_LATE = 5;
  localparam int CAUSE_FIT_CUT = 6;
  localparam int CAUSE_FIT_INVALID = 7;

  localparam logic [1:0] BEAT_HEADER = 2'b00;
  localparam logic [1:0] BEAT_FIT = 2'b01;
  localparam logic [1:0] BEAT_RECORD = 2'b10;

endpackage
