module ltl_ring
  import ltl_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               ring_clk,
  input  logic               ring_rst_n,
  input  logic               core_rst_ring_n,
  input  logic               scan_en,

  input  logic               ring_si,
  output logic               ring_so,
  input  logic               ring_shift,
  input  logic               ring_capture,
  input  logic               ring_update,

  input  logic               frame_start_valid,
  input  logic               front_loaded,
  input  logic               packet_end_valid,
  input  logic               packet_end_slot,
  input  logic               status_valid,
  input  logic               status_settled,
  input  logic [55:0]        status_core,

  output front_config_t      staged_front,
  output back_config_t [1:0] back_config,
  output logic               slot_available,
  output logic               slot_index
);

  localparam int WORD_BITS = 32;
  localparam int LOW_BITS = RING_BITS - STATUS_BITS;
  localparam int CORE_STATUS_BITS = 56;
  localparam logic [2:0] HOLD_EDGES = 3'd6;

  typedef struct packed {
    logic [6:0]         lead_count;
    logic [6:0]         centre_lead;
    logic [13:0]        centre_position;
    logic signed [11:0] distance;
  } row_back_t;

  // every ring field that the core uses, each once
  typedef struct packed {
    front_config_t      front;
    logic signed [15:0] threshold_high;
    logic signed [15:0] threshold_low;
    logic [11:0]        pitch;
    logic [15:0]        pitch_inverse;
    logic [11:0]        outlier_threshold;
    logic [2:0]         pass_limit;
    logic [7:0]         tracker_control;
    row_back_t [ROWS-1:0] rows;
  } staged_t;

  function automatic logic [RING_BITS-1:0] ring_default();
    logic [RING_BITS-1:0] ring;
    ring = '0;
    ring[11:0] = 12'd64;
    ring[23:12] = 12'd16;
    ring[26:24] = 3'd4;
    ring[47:32] = 16'd256;
    ring[63:48] = 16'd128;
    ring[75:64] = 12'd256;
    ring[87:76] = 12'd32;
    ring[111:96] = 16'd8192;
    for (int row = 0; row < ROWS; row++) begin
      ring[WORD_BITS * (4 + 5 * row) +: 11] = 11'd2047;
      ring[WORD_BITS * (5 + 5 * row) +: 11] = 11'd2047;
      ring[WORD_BITS * (6 + 5 * row) +: 16] = 16'd16384;
    end
    return ring;
  endfunction

  function automatic staged_t decode(logic [RING_BITS-1:0] ring);
    staged_t fields;
    int base;
    fields.front.width = ring[11:0];
    fields.front.height = ring[23:12];
    fields.threshold_high = ring[47:32];
    fields.threshold_low = ring[63:48];
    fields.pitch = ring[75:64];
    fields.outlier_threshold = ring[87:76];
    fields.tracker_control = ring[95:88];
    fields.pitch_inverse = ring[111:96];

    // pass limit 0 counts as 1 and above 4 as 4
    if (ring[26:24] == 3'd0) begin
      fields.pass_limit = 3'd1;
    end else if (ring[26:24] > 3'd4) begin
      fields.pass_limit = 3'd4;
    end else begin
      fields.pass_limit = ring[26:24];
    end

    for (int row = 0; row < ROWS; row++) begin
      base = WORD_BITS * (4 + 5 * row);
      fields.front.rows[row].x_min = ring[base +: 11];
      fields.front.rows[row].x_max = ring[base + 11 +: 11];
      fields.rows[row].lead_count = ring[base + 22 +: 7];
      base = base + WORD_BITS;
      fields.front.rows[row].y_min = ring[base +: 11];
      fields.front.rows[row].y_max = ring[base + 11 +: 11];
      fields.rows[row].centre_lead = ring[base + 22 +: 7];
      base = base + WORD_BITS;
      fields.front.rows[row].cos = ring[base +: 16];
      fields.front.rows[row].sin = ring[base + 16 +: 16];
      base = base + WORD_BITS;
      fields.front.rows[row].origin_x = ring[base +: 11];
      fields.front.rows[row].origin_y = ring[base + 11 +: 11];
      base = base + WORD_BITS;
      fields.rows[row].centre_position = ring[base +: 14];
      fields.rows[row].distance = ring[base + 16 +: 12];
    end
    return fields;
  endfunction

  function automatic back_config_t back_fields(staged_t fields);
    back_config_t back;
    back.threshold_high = fields.threshold_high;
    back.threshold_low = fields.threshold_low;
    back.pitch = fields.pitch;
    back.pitch_inverse = fields.pitch_inverse;
    back.outlier_threshold = fields.outlier_threshold;
    back.pass_limit = fields.pass_limit;
    back.tracker_control = fields.tracker_control;
    for (int row = 0; row < ROWS; row++) begin
      back.rows[row].lead_count = fields.rows[row].lead_count;
      back.rows[row].centre_lead = fields.rows[row].centre_lead;
      back.rows[row].centre_position = fields.rows[row].centre_position;
      back.rows[row].distance = fields.rows[row].distance;
      back.rows[row].cos = fields.front.rows[row].cos;
      back.rows[row].sin = fields.front.rows[row].sin;
    end
    return back;
  endfunction

  localparam logic [RING_BITS-1:0] RING_DEFAULT = ring_default();
  localparam staged_t STAGED_DEFAULT = decode(RING_DEFAULT);
  localparam back_config_t BACK_DEFAULT = back_fields(STAGED_DEFAULT);

  // ring domain

  logic [LOW_BITS-1:0]         ring_q;
  logic [STATUS_BITS-1:0]      top_ring_q;
  logic                        request_q;
  logic [2:0]                  hold_q;
  logic [3:0]                  ignored_q;
  logic [3:0]                  cancelled_q;
  logic [CORE_STATUS_BITS-1:0] status_ring_q;
  logic                        status_ack_q;
  logic                        status_loaded_q;
  logic                        ack_ring;
  logic                        status_request_ring;

  logic                        acknowledge_q;
  logic                        status_request_q;
  logic [CORE_STATUS_BITS-1:0] status_send_q;

  ltl_sync u_ack_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (acknowledge_q),
    .q     (ack_ring)
  );

  ltl_sync u_status_request_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (status_request_q),
    .q     (status_request_ring)
  );

  // shift register
  // a capture loads the top 64 bits and holds the rest, so the two parts have their own gates
  logic ring_low_clk;
  logic ring_high_clk;
  logic [STATUS_BITS-1:0] status_snapshot;

  ltl_clock_gate u_ring_low_gate (
    .clk         (ring_clk),
    .enable      (ring_shift & ~ring_capture),
    .test_enable (scan_en),
    .gated_clk   (ring_low_clk)
  );

  ltl_clock_gate u_ring_high_gate (
    .clk         (ring_clk),
    .enable      (ring_shift | ring_capture),
    .test_enable (scan_en),
    .gated_clk   (ring_high_clk)
  );

  assign status_snapshot = {status_ring_q, ignored_q, cancelled_q};

  always_ff @(posedge ring_low_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_q <= RING_DEFAULT[LOW_BITS-1:0];
    end else begin
      ring_q <= {ring_q[LOW_BITS-2:0], ring_si};
    end
  end

  always_ff @(posedge ring_high_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      top_ring_q <= RING_DEFAULT[RING_BITS-1:LOW_BITS];
    end else if (ring_capture) begin
      top_ring_q <= status_snapshot;
    end else begin
      top_ring_q <= {top_ring_q[STATUS_BITS-2:0], ring_q[LOW_BITS-1]};
    end
  end

  assign ring_so = top_ring_q[STATUS_BITS-1];

  // transfer request
  logic ring_idle;
  logic in_window;
  logic window_hit;
  logic accept;

  assign ring_idle = ~request_q & ~ack_ring;
  assign in_window = hold_q != 3'd0;
  assign window_hit = in_window & (ring_shift | ring_capture);
  assign accept = ring_update & ring_idle;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      hold_q <= 3'd0;
    end else if (accept) begin
      hold_q <= HOLD_EDGES;
    end else if (in_window) begin
      hold_q <= hold_q - 3'd1;
    end
  end

  // a core reset refuses the update and drops an open request, because after the hold window the controller may shift
  // under a request that the core has not copied. the reset falls unsynchronized, so only this flop takes it
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      request_q <= 1'b0;
    end else if (accept && core_rst_ring_n) begin
      request_q <= 1'b1;
    end else if (window_hit || ack_ring || !core_rst_ring_n) begin
      request_q <= 1'b0;
    end
  end

  // ring counters
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ignored_q <= 4'd0;
      cancelled_q <= 4'd0;
    end else begin
      if (ring_update && !ring_idle && ignored_q != 4'hf) begin
        ignored_q <= ignored_q + 4'd1;
      end
      if (window_hit && cancelled_q != 4'hf) begin
        cancelled_q <= cancelled_q + 4'd1;
      end
    end
  end

  // status copy
  logic status_take;
  logic status_ring_clk;

  assign status_take = status_request_ring & ~status_ack_q;

  ltl_clock_gate u_status_ring_gate (
    .clk         (ring_clk),
    .enable      (status_take),
    .test_enable (scan_en),
    .gated_clk   (status_ring_clk)
  );

  always_ff @(posedge status_ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      status_ring_q <= '0;
    end else begin
      status_ring_q <= status_send_q;
    end
  end

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      status_ack_q <= 1'b0;
      status_loaded_q <= 1'b0;
    end else begin
      status_ack_q <= status_request_ring;
      if (status_take) begin
        status_loaded_q <= 1'b1;
      end
    end
  end

  // core domain

  logic request_core;
  logic status_ack_core;
  logic status_loaded_core;

  ltl_sync u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request_q),
    .q     (request_core)
  );

  ltl_sync u_status_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (status_ack_q),
    .q     (status_ack_core)
  );

  ltl_sync u_status_loaded_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (status_loaded_q),
    .q     (status_loaded_core)
  );

  // transfer into the staged configuration
  localparam logic [1:0] TRANSFER_IDLE = 2'd0;
  localparam logic [1:0] TRANSFER_CHECK = 2'd1;
  localparam logic [1:0] TRANSFER_WAIT = 2'd2;
  localparam logic [1:0] TRANSFER_ACK = 2'd3;

  logic [1:0] transfer_q;
  logic [1:0] check_count_q;
  logic [3:0] front_pending_q;
  logic       front_hold;
  logic       commit_allowed;
  logic       copy;
  logic       commit;
  staged_t    candidate_q;
  staged_t    staged_q;

  assign front_hold = front_pending_q != 4'd0;
  assign commit_allowed = ~front_hold & ~frame_start_valid;
  assign copy = (transfer_q == TRANSFER_IDLE) & request_core;
  assign commit = request_core & commit_allowed &
                  (((transfer_q == TRANSFER_CHECK) & (check_count_q == 2'd2)) | (transfer_q == TRANSFER_WAIT));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      transfer_q <= TRANSFER_IDLE;
      check_count_q <= 2'd0;
      acknowledge_q <= 1'b0;
    end else begin
      case (transfer_q)
        TRANSFER_IDLE: begin
          check_count_q <= 2'd0;
          if (request_core) begin
            transfer_q <= TRANSFER_CHECK;
          end
        end
        TRANSFER_CHECK: begin
          check_count_q <= check_count_q + 2'd1;
          if (check_count_q == 2'd2) begin
            if (!request_core) begin
              transfer_q <= TRANSFER_IDLE;
            end else if (commit_allowed) begin
              transfer_q <= TRANSFER_ACK;
              acknowledge_q <= 1'b1;
            end else begin
              transfer_q <= TRANSFER_WAIT;
            end
          end
        end
        TRANSFER_WAIT: begin
          if (!request_core) begin
            transfer_q <= TRANSFER_IDLE;
          end else if (commit_allowed) begin
            transfer_q <= TRANSFER_ACK;
            acknowledge_q <= 1'b1;
          end
        end
        default: begin
          if (!request_core) begin
            transfer_q <= TRANSFER_IDLE;
            acknowledge_q <= 1'b0;
          end
        end
      endcase
    end
  end

  // the projection copies the staged geometry some cycles after each frame start, and frames cut short can start again
  // before that, so commits wait until every outstanding start has been loaded
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      front_pending_q <= 4'd0;
    end else if (frame_start_valid && !front_loaded && front_pending_q != 4'd15) begin
      front_pending_q <= front_pending_q + 4'd1;
    end else if (front_loaded && !frame_start_valid && front_pending_q != 4'd0) begin
      front_pending_q <= front_pending_q - 4'd1;
    end
  end

  logic candidate_clk;
  logic staged_clk;

  ltl_clock_gate u_candidate_gate (
    .clk         (clk),
    .enable      (copy),
    .test_enable (scan_en),
    .gated_clk   (candidate_clk)
  );

  ltl_clock_gate u_staged_gate (
    .clk         (clk),
    .enable      (commit),
    .test_enable (scan_en),
    .gated_clk   (staged_clk)
  );

  always_ff @(posedge candidate_clk or negedge rst_n) begin
    if (!rst_n) begin
      candidate_q <= '0;
    end else begin
      candidate_q <= decode({top_ring_q, ring_q});
    end
  end

  always_ff @(posedge staged_clk or negedge rst_n) begin
    if (!rst_n) begin
      staged_q <= STAGED_DEFAULT;
    end else begin
      staged_q <= candidate_q;
    end
  end

  assign staged_front = staged_q.front;

  // back-end slots
  logic [1:0]      slot_busy_q;
  logic            slot_take;
  logic [1:0]      slot_free;
  logic [1:0]      slot_load;

  assign slot_available = ~(slot_busy_q[0] & slot_busy_q[1]);
  assign slot_index = slot_busy_q[0];
  assign slot_take = frame_start_valid & slot_available;

  for (genvar slot = 0; slot < 2; slot++) begin : g_slot
    logic         back_clk;
    back_config_t back_q;

    assign slot_free[slot] = packet_end_valid & slot_busy_q[slot] & (packet_end_slot == slot[0]);
    assign slot_load[slot] = slot_take & (slot_index == slot[0]);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        slot_busy_q[slot] <= 1'b0;
      end else if (slot_load[slot]) begin
        slot_busy_q[slot] <= 1'b1;
      end else if (slot_free[slot]) begin
        slot_busy_q[slot] <= 1'b0;
      end
    end

    ltl_clock_gate u_back_gate (
      .clk         (clk),
      .enable      (slot_load[slot]),
      .test_enable (scan_en),
      .gated_clk   (back_clk)
    );

    always_ff @(posedge back_clk or negedge rst_n) begin
      if (!rst_n) begin
        back_q <= BACK_DEFAULT;
      end else begin
        back_q <= back_fields(staged_q);
      end
    end

    assign back_config[slot] = back_q;
  end

  // status crossing
  // a core reset sends its cleared status, and a ring reset that cleared the ring copy asks for it again
  logic status_pending_q;
  logic status_idle;
  logic status_start;
  logic status_send_clk;

  assign status_idle = ~status_request_q & ~status_ack_core;
  // a copy waits out the two cycles after a sent launch, in which the frames count and bit 8 still belong to an
  // earlier snapshot than the other fields
  assign status_start = status_pending_q & status_idle & status_settled;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_pending_q <= 1'b1;
      status_request_q <= 1'b0;
    end else begin
      status_pending_q <= (status_pending_q & ~status_start) | status_valid | ~status_loaded_core;
      if (status_start) begin
        status_request_q <= 1'b1;
      end else if (status_ack_core) begin
        status_request_q <= 1'b0;
      end
    end
  end

  ltl_clock_gate u_status_send_gate (
    .clk         (clk),
    .enable      (status_start),
    .test_enable (scan_en),
    .gated_clk   (status_send_clk)
  );

  always_ff @(posedge status_send_clk or negedge rst_n) begin
    if (!rst_n) begin
      status_send_q <= '0;
    end else begin
      status_send_q <= status_core;
    end
  end

  // checks
  always_ff @(posedge clk) begin
    copy_while_requested : assert (!copy || request_core);
    commit_outside_frame_start : assert (!commit || (!front_hold && !frame_start_valid));
    load_into_free_slot : assert (!(slot_load[0] && slot_busy_q[0]) && !(slot_load[1] && slot_busy_q[1]));
  end

endmodule
