module ltl_fit
  import ltl_pkg::*;
#(
  parameter int FIT_LANES = 2
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  back_config_t [1:0] back_config,

  input  logic               frame_start_valid,
  input  logic               frame_start_slot,

  input  logic               record_valid,
  input  logic [7:0]         record_address,
  input  logic [10:0]        record_centre,

  input  logic               track_done_valid,
  input  logic               launch_valid,
  input  logic               launch_slot,

  input  logic [7:0]         store_read_address,
  output logic               store_read_valid,
  output logic               store_read_inlier,

  output logic               fit_slot,
  output logic               fit_busy,
  output logic               fit_stop_valid,
  output logic               fit_cut,
  output logic               fit_solution_valid,
  output logic [2:0]         fit_passes,
  output logic [3:0]         fit_observable,
  output logic [3:0][31:0]   fit_unknown,
  output logic [8:0]         fit_inliers,
  output logic [8:0]         fit_records
);

  localparam int LANES = FIT_LANES;
  localparam int STEPS = (64 + LANES - 1) / LANES;
  localparam int STEP_BITS = $clog2(STEPS);
  localparam int WALK_CYCLES = 4 * STEPS;
  localparam int SUM_CYCLES = (256 + LANES - 1) / LANES + FIT_TAIL_CYCLES;
  localparam int PERIOD = SUM_CYCLES + SOLVE_CYCLES;

  // pass timer, 0 where a pass's sums end and SOLVE_CYCLES where its solve ends
  localparam int SOLVE_START = 9;
  localparam int DECIDE = SOLVE_CYCLES - 1;
  localparam int PREPARE_START = SOLVE_CYCLES;
  localparam int WALK_GO = SOLVE_CYCLES + 3;
  localparam int TRACK_DONE_TIMER = PERIOD - FIT_TAIL_CYCLES + 1;

  // register file, A upper triangle, b and the walk offsets of each row
  localparam int A00 = 0;
  localparam int A01 = 1;
  localparam int A02 = 2;
  localparam int A03 = 3;
  localparam int A11 = 4;
  localparam int A12 = 5;
  localparam int A13 = 6;
  localparam int A22 = 7;
  localparam int A23 = 8;
  localparam int A33 = 9;
  localparam int B0 = 10;
  localparam int B1 = 11;
  localparam int B2 = 12;
  localparam int B3 = 13;
  localparam int OFFSET0 = 14;
  localparam int REGISTERS = 18;
  localparam int F0 = 18;
  localparam int F1 = 19;
  localparam int F2 = 20;
  localparam int F3 = 21;

  // multiplier operand and operation codes
  localparam logic [2:0] FACTOR_U0 = 3'd0;
  localparam logic [2:0] FACTOR_F1 = 3'd1;
  localparam logic [2:0] FACTOR_F2 = 3'd2;
  localparam logic [2:0] FACTOR_F3 = 3'd3;
  localparam logic [2:0] FACTOR_C1 = 3'd4;
  localparam logic [2:0] FACTOR_C2 = 3'd5;
  localparam logic [2:0] FACTOR_C3 = 3'd6;
  localparam logic [2:0] FACTOR_ONE = 3'd7;

  localparam logic [4:0] VALUE_COUNT = 5'd18;
  localparam logic [4:0] VALUE_SUM_X0 = 5'd19;
  localparam logic [4:0] VALUE_SUM_Y = 5'd20;
  localparam logic [4:0] VALUE_C1 = 5'd21;
  localparam logic [4:0] VALUE_C2 = 5'd22;
  localparam logic [4:0] VALUE_C3 = 5'd23;
  localparam logic [4:0] VALUE_K0 = 5'd24;
  localparam logic [4:0] VALUE_BASE = 5'd25;

  localparam logic [1:0] KIND_SUB = 2'd0;
  localparam logic [1:0] KIND_ADD = 2'd1;
  localparam logic [1:0] KIND_LOAD = 2'd2;

  localparam logic [1:0] SCALE_FRACTION = 2'd0;
  localparam logic [1:0] SCALE_EXACT = 2'd1;
  localparam logic [1:0] SCALE_LEFT12 = 2'd2;
  localparam logic [1:0] SCALE_LEFT16 = 2'd3;

  typedef struct packed {
    logic       valid;
    logic [2:0] factor;
    logic [4:0] value;
    logic [1:0] row;
    logic [4:0] dest;
    logic [1:0] kind;
    logic [1:0] scale;
    logic [1:0] column;
    logic       gated;
  } mul_op_t;

  typedef struct packed {
    logic       valid;
    logic [4:0] dest;
    logic [1:0] kind;
  } writeback_t;

  // control state
  logic       slot_q;
  logic       busy_q;
  logic       stop_q;
  logic       cut_q;
  logic       timer_active_q;
  logic [8:0] timer_q;
  logic       first_period_q;
  logic       final_pending_q;
  logic       solve_enable_q;
  logic       sums_phase_q;
  logic [2:0] pass_q;
  logic       seen_q;
  logic [1:0] record_row_q;
  logic       row_change_q;
  logic [1:0] row_change_row_q;
  logic       flush_active_q;
  logic [3:0] flush_step_q;
  logic [1:0] flush_row_q;
  logic       flush_wait_q;
  logic [1:0] flush_wait_row_q;
  logic       walk_active_q;
  logic [1:0] walk_row_q;
  logic [STEP_BITS-1:0] walk_step_q;
  logic [8:0] inlier_count_q;
  logic       changed_q;
  logic [3:0] observable_q;
  logic       row_end3_q;

  back_config_t config_active;

  assign config_active = back_config[slot_q];
  assign fit_slot = slot_q;

  // row constants
  logic signed [8:0]  row_c1 [4];
  logic signed [8:0]  row_c2 [4];
  logic signed [8:0]  row_c3 [4];
  logic [6:0]         row_k0 [4];
  logic [13:0]        row_position [4];
  logic signed [26:0] row_base [4];

  for (genvar r = 0; r < 4; r++) begin : g_row_constant
    assign row_c1[r] = config_active.rows[r].cos[15:7];
    assign row_c2[r] = config_active.rows[r].sin[15:7];
    assign row_c3[r] = 9'($signed(config_active.rows[r].distance[11:4]));
    assign row_k0[r] = config_active.rows[r].centre_lead;
    assign row_position[r] = config_active.rows[r].centre_position;
    assign row_base[r] = 27'($signed({1'b0, config_active.rows[r].centre_position})
                             - $signed({3'b000, config_active.outlier_threshold})) <<< 12;
  end

  logic [2:0] pass_limit;

  always_comb begin
    if (config_active.pass_limit == 3'd0) begin
      pass_limit = 3'd1;
    end else if (config_active.pass_limit > 3'd4) begin
      pass_limit = 3'd4;
    end else begin
      pass_limit = config_active.pass_limit;
    end
  end

  // events
  logic launch_cut;
  logic start_cut;
  logic decide;
  logic commit;
  logic stop_natural;
  logic proceed;
  logic converge_check;
  logic converged;
  logic record_take;
  logic solution_good;

  // a pass or stop that ends in the launch cycle is complete, so the launch cuts only a running fit
  assign launch_cut = launch_valid && launch_slot == slot_q && busy_q;

  // a frame whose fit would start in its own launch cycle is cut as it starts
  assign start_cut = frame_start_valid && launch_valid && launch_slot == frame_start_slot;

  assign record_take = record_valid && busy_q && !timer_active_q;
  assign decide = timer_active_q && solve_enable_q && timer_q == 9'(DECIDE) && !launch_cut;
  assign solution_good = inlier_count_q >= 9'd4 && observable_q[0];
  assign commit = decide && solution_good;
  assign stop_natural = decide && (!solution_good || pass_q == pass_limit);
  assign proceed = decide && !stop_natural;
  assign converge_check = timer_active_q && sums_phase_q && timer_q == 9'(PERIOD - 1) && !launch_cut;
  assign converged = converge_check && !changed_q;

  logic final_flush_go;

  assign final_flush_go = timer_active_q && final_pending_q && timer_q == '0;

  // control registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_q <= 1'b0;
      busy_q <= 1'b0;
      stop_q <= 1'b0;
      cut_q <= 1'b0;
      timer_active_q <= 1'b0;
      timer_q <= '0;
      first_period_q <= 1'b0;
      final_pending_q <= 1'b0;
      solve_enable_q <= 1'b0;
      sums_phase_q <= 1'b0;
      pass_q <= 3'd1;
    end else if (frame_start_valid) begin
      slot_q <= frame_start_slot;
      busy_q <= !start_cut;
      stop_q <= start_cut;
      cut_q <= start_cut;
      // a frame with no row to walk can end its tracking in the cycle of its fit start
      timer_active_q <= track_done_valid && !start_cut;
      timer_q <= track_done_valid ? 9'(TRACK_DONE_TIMER) : '0;
      first_period_q <= track_done_valid;
      final_pending_q <= track_done_valid;
      solve_enable_q <= track_done_valid;
      sums_phase_q <= 1'b0;
      pass_q <= 3'd1;
    end else begin
      stop_q <= 1'b0;

      if (final_flush_go) begin
        final_pending_q <= 1'b0;
      end

      if (timer_active_q) begin
        if (timer_q == 9'(PERIOD - 1)) begin
          timer_q <= '0;
          first_period_q <= 1'b0;
        end else begin
          timer_q <= timer_q + 9'd1;
        end
      end

      if (track_done_valid && busy_q && !timer_active_q) begin
        timer_active_q <= 1'b1;
        timer_q <= 9'(TRACK_DONE_TIMER);
        first_period_q <= 1'b1;
        final_pending_q <= 1'b1;
        solve_enable_q <= 1'b1;
      end

      if (decide) begin
        solve_enable_q <= 1'b0;
      end

      if (proceed) begin
        sums_phase_q <= 1'b1;
        pass_q <= pass_q + 3'd1;
      end

      if (converge_check) begin
        sums_phase_q <= 1'b0;
        solve_enable_q <= !converged;
      end

      if (stop_natural || converged) begin
        busy_q <= 1'b0;
        stop_q <= 1'b1;
        timer_active_q <= 1'b0;
      end

      if (launch_cut) begin
        busy_q <= 1'b0;
        stop_q <= 1'b1;
        cut_q <= 1'b1;
        timer_active_q <= 1'b0;
        solve_enable_q <= 1'b0;
        sums_phase_q <= 1'b0;
      end
    end
  end

  assign fit_busy = busy_q;
  assign fit_stop_valid = stop_q;
  assign fit_cut = cut_q;

  // datapath clock, open while a frame is in the engine
  logic datapath_clk;

  ltl_clock_gate u_datapath_gate (
    .clk         (clk),
    .enable      (busy_q || frame_start_valid),
    .test_enable (scan_en),
    .gated_clk   (datapath_clk)
  );

  // pass 1 records
  logic [1:0] record_row;
  logic [5:0] record_lead;

  assign record_row = record_address[7:6];
  assign record_lead = record_address[5:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seen_q <= 1'b0;
      record_row_q <= '0;
      row_change_q <= 1'b0;
      row_change_row_q <= '0;
      fit_records <= '0;
    end else if (frame_start_valid) begin
      seen_q <= 1'b0;
      record_row_q <= '0;
      row_change_q <= 1'b0;
      row_change_row_q <= '0;
      fit_records <= '0;
    end else begin
      row_change_q <= record_take && seen_q && record_row != record_row_q;
      row_change_row_q <= record_row_q;
      if (record_take) begin
        seen_q <= 1'b1;
        record_row_q <= record_row;
        fit_records <= fit_records + 9'd1;
      end
    end
  end

  // walk sequence
  logic walk_start;
  logic walk_last;

  assign walk_start = timer_active_q && sums_phase_q && timer_q == 9'(WALK_GO) && !launch_cut;
  assign walk_last = walk_active_q && walk_row_q == 2'd3 && walk_step_q == STEP_BITS'(STEPS - 1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      walk_active_q <= 1'b0;
      walk_row_q <= '0;
      walk_step_q <= '0;
    end else if (frame_start_valid || launch_cut) begin
      walk_active_q <= 1'b0;
      walk_row_q <= '0;
      walk_step_q <= '0;
    end else if (walk_start) begin
      walk_active_q <= 1'b1;
      walk_row_q <= '0;
      walk_step_q <= '0;
    end else if (walk_active_q) begin
      if (walk_last) begin
        walk_active_q <= 1'b0;
      end
      if (walk_step_q == STEP_BITS'(STEPS - 1)) begin
        walk_step_q <= '0;
        walk_row_q <= walk_row_q + 2'd1;
      end else begin
        walk_step_q <= walk_step_q + STEP_BITS'(1);
      end
    end
  end

  // store
  logic [10:0]      lane_centre [LANES];
  logic [LANES-1:0] lane_valid;
  logic [LANES-1:0] lane_last;
  logic             flag_write;
  logic [1:0]       flag_row;
  logic [STEP_BITS-1:0] flag_step;
  logic [LANES-1:0] flag_inlier;
  logic             store_swap;
  logic             store_last_from_valid;

  assign store_swap = commit && pass_q != 3'd1;
  assign store_last_from_valid = commit && pass_q == 3'd1;

  ltl_fit_store #(
    .LANES (LANES)
  ) u_store (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .clear              (frame_start_valid),
    .write_valid        (record_take),
    .write_address      (record_address),
    .write_centre       (record_centre),
    .walk_row           (walk_row_q),
    .walk_step          (walk_step_q),
    .lane_centre        (lane_centre),
    .lane_valid         (lane_valid),
    .lane_last          (lane_last),
    .flag_write         (flag_write),
    .flag_row           (flag_row),
    .flag_step          (flag_step),
    .flag_inlier        (flag_inlier),
    .swap               (store_swap),
    .last_from_valid    (store_last_from_valid),
    .read_address       (store_read_address),
    .read_enable_inlier (fit_solution_valid),
    .read_valid         (store_read_valid),
    .read_inlier        (store_read_inlier)
  );

  // register file
  logic signed [47:0] file_q [REGISTERS];
  logic signed [31:0] factor_q [4];
  logic signed [47:0] product;
  writeback_t         writeback_q [3];
  logic signed [47:0] writeback_value;
  logic               writeback_enable;
  logic               clear_sums;
  logic               divide_done;
  logic [2:0]         divide_done_tag;
  logic signed [31:0] divide_quotient;
  logic               divide_write;

  assign clear_sums = frame_start_valid || proceed;
  assign divide_write = divide_done && timer_active_q;

  // walk pipeline signals used by the sums
  logic               sums_valid_q;
  logic [1:0]         sums_row_q;
  logic [LANES-1:0]   inlier3_q;
  logic signed [10:0] add_x0_q;
  logic signed [16:0] add_y_q;
  logic [15:0]        add_square_q;
  logic signed [22:0] cross3_q [LANES];

  logic [3:0]          add_count;
  logic signed [10:0]  add_x0;
  logic signed [16:0]  add_y;
  logic [15:0]         add_square;
  logic signed [24:0]  add_cross;

  // the cross products are summed a stage later than the other terms, since the product itself fills its stage
  always_comb begin
    add_count = '0;
    add_cross = '0;
    for (int l = 0; l < LANES; l++) begin
      if (inlier3_q[l]) begin
        add_count = add_count + 4'd1;
        add_cross = add_cross + 25'(cross3_q[l]);
      end
    end
  end

  assign add_x0 = add_x0_q;
  assign add_y = add_y_q;
  assign add_square = add_square_q;

  logic signed [47:0] file_next [REGISTERS];
  logic [REGISTERS-1:0] file_enable;

  always_comb begin
    for (int i = 0; i < REGISTERS; i++) begin
      file_next[i] = writeback_value;
      file_enable[i] = writeback_enable && writeback_q[2].dest == 5'(i);
      if (clear_sums && i < OFFSET0) begin
        file_next[i] = '0;
        file_enable[i] = 1'b1;
      end
    end
    if (!clear_sums && sums_valid_q) begin
      file_next[A00] = file_q[A00] + (48'($unsigned(add_square)) <<< 16);
      file_next[B0] = file_q[B0] + (48'(add_cross) <<< 12);
      file_enable[A00] = 1'b1;
      file_enable[B0] = 1'b1;
    end
  end

  // the row 0 sums of A only take whole multiples of 2^16, and the walk offsets stay below 2^41 in magnitude, so
  // neither saturates and those registers keep only the bits that can change
  for (genvar i = 0; i < REGISTERS; i++) begin : g_file
    localparam int MSB = i >= OFFSET0 ? 41 : 47;
    localparam int LSB = i <= A03 ? 16 : 0;

    logic file_clk;

    ltl_clock_gate u_gate (
      .clk         (clk),
      .enable      (file_enable[i]),
      .test_enable (scan_en),
      .gated_clk   (file_clk)
    );

    logic signed [MSB:LSB] content_q;

    always_ff @(posedge file_clk or negedge rst_n) begin
      if (!rst_n) begin
        content_q <= '0;
      end else begin
        content_q <= file_next[i][MSB:LSB];
      end
    end

    assign file_q[i] = 48'(content_q) <<< LSB;
  end

  // factors, later the unknowns
  // each flush and each solve writes a factor before it reads it, so the factors need no copy back at a commit
  logic result_exchange;

  assign result_exchange = commit;

  for (genvar j = 0; j < 4; j++) begin : g_factor
    logic factor_clk;
    logic factor_enable;
    logic from_divider;
    logic from_writeback;

    assign from_divider = divide_write && divide_done_tag[1:0] == 2'(j);
    assign from_writeback = writeback_enable && writeback_q[2].dest == 5'(F0 + j);
    assign factor_enable = from_divider || from_writeback;

    ltl_clock_gate u_gate (
      .clk         (clk),
      .enable      (factor_enable),
      .test_enable (scan_en),
      .gated_clk   (factor_clk)
    );

    logic signed [31:0] content_q;

    always_ff @(posedge factor_clk or negedge rst_n) begin
      if (!rst_n) begin
        content_q <= '0;
      end else if (from_divider) begin
        content_q <= divide_done_tag[2] ? '0 : divide_quotient;
      end else begin
        content_q <= writeback_value[31:0];
      end
    end

    assign factor_q[j] = content_q;
  end

  // reported unknowns
  logic result_clk;

  ltl_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (frame_start_valid || result_exchange),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk or negedge rst_n) begin
    if (!rst_n) begin
      fit_unknown <= '0;
    end else if (frame_start_valid) begin
      fit_unknown <= '0;
    end else begin
      for (int j = 0; j < 4; j++) begin
        fit_unknown[j] <= factor_q[j];
      end
    end
  end

  // reported pass
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fit_solution_valid <= 1'b0;
      fit_passes <= '0;
      fit_observable <= '0;
      fit_inliers <= '0;
    end else if (frame_start_valid) begin
      fit_solution_valid <= 1'b0;
      fit_passes <= '0;
      fit_observable <= '0;
      fit_inliers <= '0;
    end else if (commit) begin
      fit_solution_valid <= 1'b1;
      fit_passes <= pass_q;
      fit_observable <= observable_q;
      fit_inliers <= inlier_count_q;
    end
  end

  // flush of one row's sums into A and b
  logic flush_go;
  logic [1:0] flush_go_row;

  always_comb begin
    flush_go = 1'b0;
    flush_go_row = sums_row_q;
    if (row_end3_q) begin
      flush_go = 1'b1;
    end else if (row_change_q) begin
      flush_go = 1'b1;
      flush_go_row = row_change_row_q;
    end else if (final_flush_go) begin
      flush_go = 1'b1;
      flush_go_row = record_row_q;
    end
  end

  // a request that meets a running flush waits for its last step, so that every step of both is issued
  logic       flush_busy;
  logic       flush_start;
  logic [1:0] flush_start_row;

  assign flush_busy = flush_active_q && flush_step_q != 4'd14;
  assign flush_start = !flush_busy && (flush_wait_q || flush_go);
  assign flush_start_row = flush_wait_q ? flush_wait_row_q : flush_go_row;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flush_active_q <= 1'b0;
      flush_step_q <= '0;
      flush_row_q <= '0;
      flush_wait_q <= 1'b0;
      flush_wait_row_q <= '0;
    end else if (frame_start_valid || launch_cut) begin
      flush_active_q <= 1'b0;
      flush_step_q <= '0;
      flush_row_q <= '0;
      flush_wait_q <= 1'b0;
    end else begin
      if (flush_start) begin
        flush_active_q <= 1'b1;
        flush_step_q <= '0;
        flush_row_q <= flush_start_row;
      end else if (flush_active_q) begin
        if (flush_step_q == 4'd14) begin
          flush_active_q <= 1'b0;
        end
        flush_step_q <= flush_step_q + 4'd1;
      end

      if (flush_go && (flush_busy || flush_wait_q)) begin
        flush_wait_q <= 1'b1;
        flush_wait_row_q <= flush_go_row;
      end else if (flush_start) begin
        flush_wait_q <= 1'b0;
      end
    end
  end

  // row sums
  logic [6:0]          row_count_q [4];
  logic signed [13:0]  row_x0_q [4];
  logic signed [20:0]  row_y_q [4];

  for (genvar r = 0; r < 4; r++) begin : g_row_sums
    logic row_clk;
    logic row_enable;

    assign row_enable = clear_sums || (sums_valid_q && sums_row_q == 2'(r));

    ltl_clock_gate u_gate (
      .clk         (clk),
      .enable      (row_enable),
      .test_enable (scan_en),
      .gated_clk   (row_clk)
    );

    logic [6:0]         count_q;
    logic signed [13:0] x0_q;
    logic signed [20:0] y_q;

    always_ff @(posedge row_clk or negedge rst_n) begin
      if (!rst_n) begin
        count_q <= '0;
        x0_q <= '0;
        y_q <= '0;
      end else if (clear_sums) begin
        count_q <= '0;
        x0_q <= '0;
        y_q <= '0;
      end else begin
        count_q <= count_q + 7'(add_count);
        x0_q <= x0_q + 14'(add_x0);
        y_q <= y_q + 21'(add_y);
      end
    end

    assign row_count_q[r] = count_q;
    assign row_x0_q[r] = x0_q;
    assign row_y_q[r] = y_q;
  end

  // operation schedule
  mul_op_t flush_op;
  mul_op_t solve_op;
  mul_op_t issue_op;

  function automatic mul_op_t make_op(logic [2:0] factor, logic [4:0] value, logic [1:0] row, logic [4:0] dest,
                                      logic [1:0] kind, logic [1:0] scale, logic [1:0] column, logic gated);
    mul_op_t op;
    op.valid = 1'b1;
    op.factor = factor;
    op.value = value;
    op.row = row;
    op.dest = dest;
    op.kind = kind;
    op.scale = scale;
    op.column = column;
    op.gated = gated;
    return op;
  endfunction

  always_comb begin
    flush_op = '0;
    if (flush_active_q) begin
      case (flush_step_q)
        4'd0: flush_op = make_op(FACTOR_C1, VALUE_COUNT, flush_row_q, 5'(F1), KIND_LOAD, SCALE_EXACT, 2'd0, 1'b0);
        4'd1: flush_op = make_op(FACTOR_C2, VALUE_COUNT, flush_row_q, 5'(F2), KIND_LOAD, SCALE_EXACT, 2'd0, 1'b0);
        4'd2: flush_op = make_op(FACTOR_C3, VALUE_COUNT, flush_row_q, 5'(F3), KIND_LOAD, SCALE_EXACT, 2'd0, 1'b0);
        4'd3: flush_op = make_op(FACTOR_C1, VALUE_SUM_X0, flush_row_q, 5'(A01), KIND_ADD, SCALE_LEFT16, 2'd0, 1'b0);
        4'd4: flush_op = make_op(FACTOR_C2, VALUE_SUM_X0, flush_row_q, 5'(A02), KIND_ADD, SCALE_LEFT16, 2'd0, 1'b0);
        4'd5: flush_op = make_op(FACTOR_C3, VALUE_SUM_X0, flush_row_q, 5'(A03), KIND_ADD, SCALE_LEFT16, 2'd0, 1'b0);
        4'd6: flush_op = make_op(FACTOR_C1, VALUE_SUM_Y, flush_row_q, 5'(B1), KIND_ADD, SCALE_LEFT12, 2'd0, 1'b0);
        4'd7: flush_op = make_op(FACTOR_C2, VALUE_SUM_Y, flush_row_q, 5'(B2), KIND_ADD, SCALE_LEFT12, 2'd0, 1'b0);
        4'd8: flush_op = make_op(FACTOR_C3, VALUE_SUM_Y, flush_row_q, 5'(B3), KIND_ADD, SCALE_LEFT12, 2'd0, 1'b0);
        4'd9: flush_op = make_op(FACTOR_F1, VALUE_C1, flush_row_q, 5'(A11), KIND_ADD, SCALE_LEFT16, 2'd0, 1'b0);
        4'd10: flush_op = make_op(FACTOR_F1, VALUE_C2, flush_row_q, 5'(A12), KIND_ADD, SCALE_LEFT16, 2'd0, 1'b0);
        4'd11: flush_op = make_op(FACTOR_F1, VALUE_C3, flush_row_q, 5'(A13), KIND_ADD, SCALE_LEFT16, 2'd0, 1'b0);
        4'd12: flush_op = make_op(FACTOR_F2, VALUE_C2, flush_row_q, 5'(A22), KIND_ADD, SCALE_LEFT16, 2'd0, 1'b0);
        4'd13: flush_op = make_op(FACTOR_F2, VALUE_C3, flush_row_q, 5'(A23), KIND_ADD, SCALE_LEFT16, 2'd0, 1'b0);
        4'd14: flush_op = make_op(FACTOR_F3, VALUE_C3, flush_row_q, 5'(A33), KIND_ADD, SCALE_LEFT16, 2'd0, 1'b0);
        default: flush_op = '0;
      endcase
    end
  end

  // solve, elimination then back substitution, then the walk offsets of the next pass
  logic [8:0] step;
  logic [1:0] prepare_row;

  assign step = timer_q - 9'(SOLVE_START);
  assign prepare_row = 2'(timer_q - 9'(PREPARE_START));

  always_comb begin
    solve_op = '0;
    if (timer_active_q && solve_enable_q && !first_period_q) begin
      case (step)
        9'd10: solve_op = make_op(FACTOR_F1, 5'(A01), 2'd0, 5'(A11), KIND_SUB, SCALE_FRACTION, 2'd0, 1'b1);
        9'd11: solve_op = make_op(FACTOR_F1, 5'(A02), 2'd0, 5'(A12), KIND_SUB, SCALE_FRACTION, 2'd0, 1'b1);
        9'd12: solve_op = make_op(FACTOR_F1, 5'(A03), 2'd0, 5'(A13), KIND_SUB, SCALE_FRACTION, 2'd0, 1'b1);
        9'd13: solve_op = make_op(FACTOR_F1, 5'(B0), 2'd0, 5'(B1), KIND_SUB, SCALE_FRACTION, 2'd0, 1'b1);
        9'd14: solve_op = make_op(FACTOR_ONE, VALUE_BASE, 2'd0, 5'(OFFSET0), KIND_LOAD, SCALE_EXACT, 2'd0, 1'b0);
        9'd15: solve_op = make_op(FACTOR_ONE, VALUE_BASE, 2'd1, 5'(OFFSET0 + 1), KIND_LOAD, SCALE_EXACT, 2'd0, 1'b0);
        9'd16: solve_op = make_op(FACTOR_ONE, VALUE_BASE, 2'd2, 5'(OFFSET0 + 2), KIND_LOAD, SCALE_EXACT, 2'd0, 1'b0);
        9'd17: solve_op = make_op(FACTOR_ONE, VALUE_BASE, 2'd3, 5'(OFFSET0 + 3), KIND_LOAD, SCALE_EXACT, 2'd0, 1'b0);
        9'd18: solve_op = make_op(FACTOR_F2, 5'(A02), 2'd0, 5'(A22), KIND_SUB, SCALE_FRACTION, 2'd0, 1'b1);
        9'd19: solve_op = make_op(FACTOR_F2, 5'(A03), 2'd0, 5'(A23), KIND_SUB, SCALE_FRACTION, 2'd0, 1'b1);
        9'd20: solve_op = make_op(FACTOR_F2, 5'(B0), 2'd0, 5'(B2), KIND_SUB, SCALE_FRACTION, 2'd0, 1'b1);
        9'd26: solve_op = make_op(FACTOR_F2, 5'(A12), 2'd0, 5'(A22), KIND_SUB, SCALE_FRACTION, 2'd1, 1'b1);
        9'd27: solve_op = make_op(FACTOR_F2, 5'(A13), 2'd0, 5'(A23), KIND_SUB, SCALE_FRACTION, 2'd1, 1'b1);
        9'd28: solve_op = make_op(FACTOR_F2, 5'(B1), 2'd0, 5'(B2), KIND_SUB, SCALE_FRACTION, 2'd1, 1'b1);
        9'd34: solve_op = make_op(FACTOR_F3, 5'(A03), 2'd0, 5'(A33), KIND_SUB, SCALE_FRACTION, 2'd0, 1'b1);
        9'd35: solve_op = make_op(FACTOR_F3, 5'(B0), 2'd0, 5'(B3), KIND_SUB, SCALE_FRACTION, 2'd0, 1'b1);
        9'd42: solve_op = make_op(FACTOR_F3, 5'(A13), 2'd0, 5'(A33), KIND_SUB, SCALE_FRACTION, 2'd1, 1'b1);
        9'd43: solve_op = make_op(FACTOR_F3, 5'(B1), 2'd0, 5'(B3), KIND_SUB, SCALE_FRACTION, 2'd1, 1'b1);
        9'd50: solve_op = make_op(FACTOR_F3, 5'(A23), 2'd0, 5'(A33), KIND_SUB, SCALE_FRACTION, 2'd2, 1'b1);
        9'd51: solve_op = make_op(FACTOR_F3, 5'(B2), 2'd0, 5'(B3), KIND_SUB, SCALE_FRACTION, 2'd2, 1'b1);
        9'd65: solve_op = make_op(FACTOR_F3, 5'(A23), 2'd0, 5'(B2), KIND_SUB, SCALE_FRACTION, 2'd0, 1'b0);
        9'd66: solve_op = make_op(FACTOR_F3, VALUE_C3, 2'd0, 5'(OFFSET0), KIND_ADD, SCALE_EXACT, 2'd0, 1'b0);
        9'd67: solve_op = make_op(FACTOR_F3, VALUE_C3, 2'd1, 5'(OFFSET0 + 1), KIND_ADD, SCALE_EXACT, 2'd0, 1'b0);
        9'd68: solve_op = make_op(FACTOR_F3, VALUE_C3, 2'd2, 5'(OFFSET0 + 2), KIND_ADD, SCALE_EXACT, 2'd0, 1'b0);
        9'd69: solve_op = make_op(FACTOR_F3, VALUE_C3, 2'd3, 5'(OFFSET0 + 3), KIND_ADD, SCALE_EXACT, 2'd0, 1'b0);
        9'd79: solve_op = make_op(FACTOR_F2, 5'(A12), 2'd0, 5'(B1), KIND_SUB, SCALE_FRACTION, 2'd0, 1'b0);
        9'd80: solve_op = make_op(FACTOR_F3, 5'(A13), 2'd0, 5'(B1), KIND_SUB, SCALE_FRACTION, 2'd0, 1'b0);
        9'd81: solve_op = make_op(FACTOR_F2, VALUE_C2, 2'd0, 5'(OFFSET0), KIND_ADD, SCALE_EXACT, 2'd0, 1'b0);
        9'd82: solve_op = make_op(FACTOR_F2, VALUE_C2, 2'd1, 5'(OFFSET0 + 1), KIND_ADD, SCALE_EXACT, 2'd0, 1'b0);
        9'd83: solve_op = make_op(FACTOR_F2, VALUE_C2, 2'd2, 5'(OFFSET0 + 2), KIND_ADD, SCALE_EXACT, 2'd0, 1'b0);
        9'd84: solve_op = make_op(FACTOR_F2, VALUE_C2, 2'd3, 5'(OFFSET0 + 3), KIND_ADD, SCALE_EXACT, 2'd0, 1'b0);
        9'd94: solve_op = make_op(FACTOR_F1, 5'(A01), 2'd0, 5'(B0), KIND_SUB, SCALE_FRACTION, 2'd0, 1'b0);
        9'd95: solve_op = make_op(FACTOR_F2, 5'(A02), 2'd0, 5'(B0), KIND_SUB, SCALE_FRACTION, 2'd0, 1'b0);
        9'd96: solve_op = make_op(FACTOR_F3, 5'(A03), 2'd0, 5'(B0), KIND_SUB, SCALE_FRACTION, 2'd0, 1'b0);
        9'd97: solve_op = make_op(FACTOR_F1, VALUE_C1, 2'd0, 5'(OFFSET0), KIND_ADD, SCALE_EXACT, 2'd0, 1'b0);
        9'd98: solve_op = make_op(FACTOR_F1, VALUE_C1, 2'd1, 5'(OFFSET0 + 1), KIND_ADD, SCALE_EXACT, 2'd0, 1'b0);
        9'd99: solve_op = make_op(FACTOR_F1, VALUE_C1, 2'd2, 5'(OFFSET0 + 2), KIND_ADD, SCALE_EXACT, 2'd0, 1'b0);
        9'd100: solve_op = make_op(FACTOR_F1, VALUE_C1, 2'd3, 5'(OFFSET0 + 3), KIND_ADD, SCALE_EXACT, 2'd0, 1'b0);
        default: solve_op = '0;
      endcase
    end

    // lead terms of the walk offsets use the committed unknown 0, once the next pass is certain
    if (timer_active_q && sums_phase_q && timer_q >= 9'(PREPARE_START) && timer_q < 9'(PREPARE_START + 4)) begin
      solve_op = make_op(FACTOR_U0, VALUE_K0, prepare_row, 5'(OFFSET0) + 5'(prepare_row), KIND_SUB, SCALE_EXACT,
                         2'd0, 1'b0);
    end
  end

  logic       divide_start;
  logic [4:0] divide_numerator_index;
  logic [4:0] divide_denominator_index;
  logic [1:0] divide_dest;
  logic       divide_unknown;
  logic       pivot_good;

  // divisions are decoded one cycle ahead, the operand read then starts from registers
  logic       next_start;
  logic [4:0] next_numerator_index;
  logic [4:0] next_denominator_index;
  logic [1:0] next_dest;
  logic       next_unknown;
  logic [8:0] next_step;

  assign next_step = timer_q + 9'd1 - 9'(SOLVE_START);

  always_comb begin
    next_start = 1'b0;
    next_numerator_index = 5'(A01);
    next_denominator_index = 5'(A00);
    next_dest = 2'd1;
    next_unknown = 1'b0;
    if (timer_active_q && solve_enable_q && !first_period_q) begin
      case (next_step)
        9'd0: begin
          next_start = 1'b1;
        end
        9'd8: begin
          next_start = 1'b1;
          next_numerator_index = 5'(A02);
          next_dest = 2'd2;
        end
        9'd16: begin
          next_start = 1'b1;
          next_numerator_index = 5'(A12);
          next_denominator_index = 5'(A11);
          next_dest = 2'd2;
        end
        9'd24: begin
          next_start = 1'b1;
          next_numerator_index = 5'(A03);
          next_dest = 2'd3;
        end
        9'd32: begin
          next_start = 1'b1;
          next_numerator_index = 5'(A13);
          next_denominator_index = 5'(A11);
          next_dest = 2'd3;
        end
        9'd40: begin
          next_start = 1'b1;
          next_numerator_index = 5'(A23);
          next_denominator_index = 5'(A22);
          next_dest = 2'd3;
        end
        9'd55: begin
          next_start = 1'b1;
          next_numerator_index = 5'(B3);
          next_denominator_index = 5'(A33);
          next_dest = 2'd3;
          next_unknown = 1'b1;
        end
        9'd69: begin
          next_start = 1'b1;
          next_numerator_index = 5'(B2);
          next_denominator_index = 5'(A22);
          next_dest = 2'd2;
          next_unknown = 1'b1;
        end
        9'd84: begin
          next_start = 1'b1;
          next_numerator_index = 5'(B1);
          next_denominator_index = 5'(A11);
          next_dest = 2'd1;
          next_unknown = 1'b1;
        end
        9'd100: begin
          next_start = 1'b1;
          next_numerator_index = 5'(B0);
          next_dest = 2'd0;
          next_unknown = 1'b1;
        end
        default: next_start = 1'b0;
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      divide_start <= 1'b0;
      divide_numerator_index <= 5'(A01);
      divide_denominator_index <= 5'(A00);
      divide_dest <= 2'd1;
      divide_unknown <= 1'b0;
    end else if (frame_start_valid || launch_cut) begin
      divide_start <= 1'b0;
      divide_numerator_index <= 5'(A01);
      divide_denominator_index <= 5'(A00);
      divide_dest <= 2'd1;
      divide_unknown <= 1'b0;
    end else begin
      divide_start <= next_start;
      divide_numerator_index <= next_numerator_index;
      divide_denominator_index <= next_denominator_index;
      divide_dest <= next_dest;
      divide_unknown <= next_unknown;
    end
  end

  logic signed [47:0] divide_numerator;
  logic signed [47:0] divide_denominator;
  logic [1:0]         pivot_column;
  logic               divide_zero;

  // one read port serves the divider and the multiplier, the schedule never issues both from the file in one cycle
  logic [4:0]         file_read_index;
  logic signed [47:0] file_read;

  assign file_read_index = divide_start ? divide_numerator_index : issue_op.value;
  assign file_read = file_q[file_read_index < 5'(REGISTERS) ? file_read_index : 5'd0];
  assign divide_numerator = file_read;

  always_comb begin
    case (divide_denominator_index)
      5'(A11): divide_denominator = file_q[A11];
      5'(A22): divide_denominator = file_q[A22];
      5'(A33): divide_denominator = file_q[A33];
      default: divide_denominator = file_q[A00];
    endcase
  end
  assign pivot_good = divide_denominator >= 48'sd65536;

  always_comb begin
    case (divide_denominator_index)
      5'(A11): pivot_column = 2'd1;
      5'(A22): pivot_column = 2'd2;
      5'(A33): pivot_column = 2'd3;
      default: pivot_column = 2'd0;
    endcase
  end

  // an unknown whose pivot failed is forced to zero, the pivot of unknown 3 is tested here
  assign divide_zero = divide_unknown && (pivot_column == 2'd3 ? !pivot_good : !observable_q[pivot_column]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      observable_q <= '0;
    end else if (frame_start_valid) begin
      observable_q <= '0;
    end else if (divide_start && (!divide_unknown || pivot_column == 2'd3)) begin
      observable_q[pivot_column] <= pivot_good;
    end
  end

  ltl_fit_divider u_divider (
    .clk         (datapath_clk),
    .rst_n       (rst_n),
    .start       (divide_start),
    .numerator   (divide_numerator),
    .denominator (divide_denominator),
    .tag         ({divide_zero, divide_dest}),
    .done        (divide_done),
    .done_tag    (divide_done_tag),
    .quotient    (divide_quotient)
  );

  // multiplier operands
  logic signed [31:0] mul_factor;
  logic signed [47:0] mul_value;

  assign issue_op = flush_op.valid ? flush_op : solve_op;

  always_comb begin
    case (issue_op.factor)
      FACTOR_U0: mul_factor = fit_unknown[0];
      FACTOR_F1: mul_factor = factor_q[1];
      FACTOR_F2: mul_factor = factor_q[2];
      FACTOR_F3: mul_factor = factor_q[3];
      FACTOR_C1: mul_factor = 32'(row_c1[issue_op.row]);
      FACTOR_C2: mul_factor = 32'(row_c2[issue_op.row]);
      FACTOR_C3: mul_factor = 32'(row_c3[issue_op.row]);
      default: mul_factor = 32'sd1;
    endcase
    case (issue_op.value)
      VALUE_COUNT: mul_value = 48'($unsigned(row_count_q[issue_op.row]));
      VALUE_SUM_X0: mul_value = 48'(row_x0_q[issue_op.row]);
      VALUE_SUM_Y: mul_value = 48'(row_y_q[issue_op.row]);
      VALUE_C1: mul_value = 48'(row_c1[issue_op.row]);
      VALUE_C2: mul_value = 48'(row_c2[issue_op.row]);
      VALUE_C3: mul_value = 48'(row_c3[issue_op.row]);
      VALUE_K0: mul_value = 48'($unsigned(row_k0[issue_op.row]));
      VALUE_BASE: mul_value = 48'(row_base[issue_op.row]);
      default: mul_value = file_read;
    endcase
  end

  ltl_fit_multiplier u_multiplier (
    .clk     (datapath_clk),
    .rst_n   (rst_n),
    .factor  (mul_factor),
    .value   (mul_value),
    .scale   (issue_op.scale),
    .product (product)
  );

  // writeback three cycles after issue
  logic issue_write;

  assign issue_write = issue_op.valid && (!issue_op.gated || observable_q[issue_op.column]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 3; i++) begin
        writeback_q[i] <= '0;
      end
    end else if (frame_start_valid || launch_cut) begin
      for (int i = 0; i < 3; i++) begin
        writeback_q[i] <= '0;
      end
    end else begin
      writeback_q[0].valid <= issue_write;
      writeback_q[0].dest <= issue_op.dest;
      writeback_q[0].kind <= issue_op.kind;
      writeback_q[1] <= writeback_q[0];
      writeback_q[2] <= writeback_q[1];
    end
  end

  logic signed [47:0] writeback_old;
  logic signed [48:0] writeback_wide;

  assign writeback_enable = writeback_q[2].valid;
  assign writeback_old = file_q[writeback_q[2].dest < 5'(REGISTERS) ? writeback_q[2].dest : 5'd0];

  always_comb begin
    if (writeback_q[2].kind == KIND_ADD) begin
      writeback_wide = 49'(writeback_old) + 49'(product);
    end else begin
      writeback_wide = 49'(writeback_old) - 49'(product);
    end
    if (writeback_q[2].kind == KIND_LOAD) begin
      writeback_value = product;
    end else if (writeback_wide[48] != writeback_wide[47]) begin
      writeback_value = {writeback_wide[48], {47{~writeback_wide[48]}}};
    end else begin
      writeback_value = writeback_wide[47:0];
    end
  end

  // walk lanes
  logic               walk1_q;
  logic               walk2_q;
  logic               walk3_q;
  logic               row_end1_q;
  logic               row_end2_q;
  logic [1:0]         row1_q;
  logic [1:0]         row2_q;
  logic [STEP_BITS-1:0] step1_q;
  logic [STEP_BITS-1:0] step2_q;
  logic [STEP_BITS-1:0] step3_q;
  logic               record2_q;
  logic [LANES-1:0]   valid1_q;
  logic [LANES-1:0]   last1_q;
  logic [LANES-1:0]   valid2_q;
  logic [LANES-1:0]   last2_q;
  logic [LANES-1:0]   last3_q;
  logic [10:0]        centre1_q [LANES];
  logic signed [43:0] offset_q;
  logic [LANES-1:0]   near2_q;
  logic signed [7:0]  x0_2_q [LANES];
  logic signed [14:0] y2_q [LANES];

  logic signed [43:0] u0_wide;
  logic signed [43:0] lane_start [LANES];
  logic signed [43:0] lane_increment;

  assign u0_wide = 44'($signed(fit_unknown[0]));

  for (genvar l = 0; l < LANES; l++) begin : g_lane_start
    if (l == 0) begin : g_zero
      assign lane_start[l] = '0;
    end else if (l == 3) begin : g_six
      assign lane_start[l] = (u0_wide <<< 2) + (u0_wide <<< 1);
    end else begin : g_shift
      assign lane_start[l] = u0_wide <<< l;
    end
  end

  if (LANES == 3) begin : g_increment_six
    assign lane_increment = (u0_wide <<< 2) + (u0_wide <<< 1);
  end else begin : g_increment_shift
    assign lane_increment = u0_wide <<< (LANES == 2 ? 2 : 3);
  end

  logic                record_inject;
  logic signed [7:0]   record_x0;
  logic signed [14:0]  record_y;

  assign record_inject = record_take;
  assign record_x0 = $signed({1'b0, record_lead, 1'b0}) - $signed({1'b0, row_k0[record_row]});
  assign record_y = $signed({1'b0, record_centre, 3'b000}) - $signed({1'b0, row_position[record_row]});

  // residual test of each lane, the lanes after the first are offset by their lead from lane 0
  logic [LANES-1:0] near;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      logic signed [43:0] residual;
      residual = 44'($signed({1'b0, centre1_q[l], 15'd0})) - offset_q - lane_start[l];
      near[l] = !residual[43] && residual[42:0] <= 43'({config_active.outlier_threshold, 13'd0});
    end
  end

  // lane sums over the inliers
  logic [LANES-1:0]   inlier;
  logic signed [10:0] lane_x0;
  logic signed [16:0] lane_y;
  logic [15:0]        lane_square;

  always_comb begin
    lane_x0 = '0;
    lane_y = '0;
    lane_square = '0;
    for (int l = 0; l < LANES; l++) begin
      inlier[l] = valid2_q[l] && (record2_q || near2_q[l]);
      if (inlier[l]) begin
        lane_x0 = lane_x0 + 11'(x0_2_q[l]);
        lane_y = lane_y + 17'(y2_q[l]);
        lane_square = lane_square + 16'($unsigned(14'(x0_2_q[l] * x0_2_q[l])));
      end
    end
  end

  // control bits of the lanes stay on the free-running clock
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      walk1_q <= 1'b0;
      walk2_q <= 1'b0;
      walk3_q <= 1'b0;
      row_end1_q <= 1'b0;
      row_end2_q <= 1'b0;
      row_end3_q <= 1'b0;
      record2_q <= 1'b0;
      sums_valid_q <= 1'b0;
      valid1_q <= '0;
      valid2_q <= '0;
      inlier3_q <= '0;
    end else if (frame_start_valid || launch_cut) begin
      walk1_q <= 1'b0;
      walk2_q <= 1'b0;
      walk3_q <= 1'b0;
      row_end1_q <= 1'b0;
      row_end2_q <= 1'b0;
      row_end3_q <= 1'b0;
      record2_q <= 1'b0;
      sums_valid_q <= 1'b0;
      valid1_q <= '0;
      valid2_q <= '0;
      inlier3_q <= '0;
    end else begin
      walk1_q <= walk_active_q;
      walk2_q <= walk1_q;
      walk3_q <= walk2_q;
      row_end1_q <= walk_active_q && walk_step_q == STEP_BITS'(STEPS - 1);
      row_end2_q <= row_end1_q;
      row_end3_q <= row_end2_q;
      record2_q <= record_inject;
      sums_valid_q <= walk2_q || record2_q;
      valid1_q <= walk_active_q ? lane_valid : '0;
      if (record_inject) begin
        valid2_q <= LANES'(1);
      end else begin
        valid2_q <= walk1_q ? valid1_q : '0;
      end
      inlier3_q <= inlier;
    end
  end

  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      row1_q <= '0;
      row2_q <= '0;
      sums_row_q <= '0;
      step1_q <= '0;
      step2_q <= '0;
      step3_q <= '0;
      offset_q <= '0;
      near2_q <= '0;
      add_x0_q <= '0;
      add_y_q <= '0;
      add_square_q <= '0;
      for (int l = 0; l < LANES; l++) begin
        centre1_q[l] <= '0;
        x0_2_q[l] <= '0;
        y2_q[l] <= '0;
        cross3_q[l] <= '0;
      end
      last1_q <= '0;
      last2_q <= '0;
      last3_q <= '0;
    end else begin
      // read
      row1_q <= walk_row_q;
      step1_q <= walk_step_q;
      last1_q <= lane_last;
      for (int l = 0; l < LANES; l++) begin
        centre1_q[l] <= lane_centre[l];
      end
      if (walk_step_q == '0) begin
        offset_q <= 44'(file_q[OFFSET0 + int'(walk_row_q)]);
      end else begin
        offset_q <= offset_q + lane_increment;
      end

      // residual, or the record of pass 1
      step2_q <= step1_q;
      last2_q <= last1_q;
      if (record_inject) begin
        row2_q <= record_row;
        x0_2_q[0] <= record_x0;
        y2_q[0] <= record_y;
      end else begin
        row2_q <= row1_q;
        near2_q <= near;
        for (int l = 0; l < LANES; l++) begin
          x0_2_q[l] <= 8'($signed({1'b0, 7'(int'(step1_q) * LANES + l), 1'b0}) - $signed({1'b0, row_k0[row1_q]}));
          y2_q[l] <= $signed({1'b0, centre1_q[l], 3'b000}) - $signed({1'b0, row_position[row1_q]});
        end
      end

      // products
      sums_row_q <= row2_q;
      step3_q <= step2_q;
      last3_q <= last2_q;
      add_x0_q <= lane_x0;
      add_y_q <= lane_y;
      add_square_q <= lane_square;
      for (int l = 0; l < LANES; l++) begin
        cross3_q[l] <= 23'(x0_2_q[l] * y2_q[l]);
      end
    end
  end

  // inlier flags of the walk
  assign flag_write = walk3_q;
  assign flag_row = sums_row_q;
  assign flag_step = step3_q;
  assign flag_inlier = inlier3_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      inlier_count_q <= '0;
      changed_q <= 1'b0;
    end else if (clear_sums) begin
      inlier_count_q <= '0;
      changed_q <= 1'b0;
    end else if (sums_valid_q) begin
      inlier_count_q <= inlier_count_q + 9'(add_count);
      if (walk3_q && (inlier3_q != last3_q)) begin
        changed_q <= 1'b1;
      end
    end
  end

  // checks
  flush_steps_in_order : assert property (
    @(posedge clk) disable iff (!rst_n)
    flush_busy && !frame_start_valid && !launch_cut
    |=> flush_active_q && flush_step_q == $past(flush_step_q) + 4'd1 && flush_row_q == $past(flush_row_q)
  );

  flush_request_kept : assert property (
    @(posedge clk) disable iff (!rst_n) !(flush_go && flush_busy && flush_wait_q)
  );

  // the solve's first division reads A01 in this cycle, so a flush still running must have started by timer 1
  flush_done_before_solve : assert property (
    @(posedge clk) disable iff (!rst_n)
    timer_active_q && solve_enable_q && !first_period_q && timer_q == 9'(SOLVE_START)
    |-> !flush_wait_q && (!flush_active_q || flush_step_q >= 4'(SOLVE_START - 1))
  );

endmodule
