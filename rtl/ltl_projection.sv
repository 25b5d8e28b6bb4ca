module ltl_projection
  import ltl_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  /* verilator lint_off UNUSEDSIGNAL */
  input  front_config_t           staged_front,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic                    gradient_valid,
  input  logic signed [11:0]      gradient_x_sum,
  input  logic signed [11:0]      gradient_y_sum,
  input  logic [3:0]              gradient_member,
  input  logic                    gradient_row_start,
  input  logic                    gradient_frame_start,
  input  logic                    gradient_frame_slot,

  output logic                    front_loaded,

  output logic [3:0]              update_valid,
  output logic [3:0][9:0]         update_bin,
  output logic [3:0][12:0]        update_value,
  output logic                    update_slot
);

  localparam int POSITION_BITS = 29;

  typedef logic signed [POSITION_BITS-1:0] position_t;
  typedef logic signed [11:0] operand_t;
  typedef logic signed [15:0] across_t;
  typedef logic signed [15:0] direction_t;

  logic                           init_pending;
  logic                           init_slot;

  // operand stage
  logic                           operand_valid;
  logic                           operand_init;
  logic                           operand_init_slot;
  logic [3:0]                     operand_member;
  operand_t                       operand_sin;
  operand_t                       operand_cos;
  logic                           operand_row_start;
  logic                           operand_clk;

  // multiply stage
  logic                           partial_valid;
  logic                           partial_init;
  logic                           partial_init_slot;
  logic [3:0]                     partial_member;
  operand_t                       partial_sin;
  operand_t                       partial_cos;
  logic                           partial_row_start;
  logic                           partial_clk;

  // product stage
  operand_t [3:0]                 factor_sin;
  operand_t [3:0]                 factor_cos;
  logic                           product_valid;
  logic                           product_init;
  logic                           product_init_slot;
  logic [3:0]                     product_member;
  position_t [3:0]                product_sum;
  logic                           product_row_start;
  logic                           product_slot;
  logic                           product_clk;

  // row positions
  direction_t [3:0]               direction_cos;
  direction_t [3:0]               direction_sin;
  logic [3:0][10:0]               start_x;
  logic [3:0][10:0]               start_y;
  across_t [3:0]                  step_across;
  position_t [3:0]                line_position;
  logic [3:0][POSITION_BITS-1:1] pair_position;
  position_t [3:0]                position;
  logic [3:0]                     bin_inside;
  logic                           direction_clk;
  logic                           position_clk;
  logic                           update_clk;

  // the slot after the marker carries no pair, so it computes the frame's
  // start position -(origin_x cos + origin_y sin) on the row multipliers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      front_loaded <= 1'b0;
      init_pending <= 1'b0;
      init_slot <= 1'b0;
    end else begin
      front_loaded <= gradient_frame_start;
      init_pending <= gradient_frame_start;
      init_slot <= gradient_frame_slot;
    end
  end

  // operand stage
  ltl_clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (gradient_valid | init_pending),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
      operand_init <= 1'b0;
      operand_init_slot <= 1'b0;
      operand_member <= '0;
    end else begin
      operand_valid <= gradient_valid;
      operand_init <= init_pending;
      operand_init_slot <= init_slot;
      operand_member <= {4{gradient_valid}} & gradient_member;
    end
  end

  always_ff @(posedge operand_clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_sin <= '0;
      operand_cos <= '0;
      operand_row_start <= 1'b0;
    end else begin
      operand_sin <= -gradient_x_sum;
      operand_cos <= gradient_y_sum;
      operand_row_start <= gradient_row_start;
    end
  end

  ltl_clock_gate u_partial_gate (
    .clk         (clk),
    .enable      (operand_valid | operand_init),
    .test_enable (scan_en),
    .gated_clk   (partial_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partial_valid <= 1'b0;
      partial_init <= 1'b0;
      partial_init_slot <= 1'b0;
      partial_member <= '0;
    end else begin
      partial_valid <= operand_valid;
      partial_init <= operand_init;
      partial_init_slot <= operand_init_slot;
      partial_member <= operand_member;
    end
  end

  always_ff @(posedge partial_clk or negedge rst_n) begin
    if (!rst_n) begin
      partial_sin <= '0;
      partial_cos <= '0;
      partial_row_start <= 1'b0;
    end else begin
      partial_sin <= operand_sin;
      partial_cos <= operand_cos;
      partial_row_start <= operand_row_start;
    end
  end

  // the slot of the frame whose pairs follow, carried down the pipeline by its start marker
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_slot <= 1'b0;
    end else if (product_init) begin
      product_slot <= product_init_slot;
    end
  end

  // gradient of the pair on the row normal, or the start position in the slot after the marker
  always_comb begin
    for (int row = 0; row < ROWS; row++) begin
      if (partial_init) begin
        factor_sin[row] = -$signed({1'b0, start_y[row]});
        factor_cos[row] = -$signed({1'b0, start_x[row]});
      end else begin
        factor_sin[row] = partial_sin;
        factor_cos[row] = partial_cos;
      end
    end
  end

  // product stage
  ltl_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (partial_valid | partial_init),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      product_init <= 1'b0;
      product_init_slot <= 1'b0;
      product_member <= '0;
    end else begin
      product_valid <= partial_valid;
      product_init <= partial_init;
      product_init_slot <= partial_init_slot;
      product_member <= partial_member;
    end
  end

  always_ff @(posedge product_clk or negedge rst_n) begin
    if (!rst_n) begin
      product_sum <= '0;
      product_row_start <= 1'b0;
    end else begin
      for (int row = 0; row < ROWS; row++) begin
        product_sum[row] <= position_t'(factor_sin[row]) * position_t'(direction_sin[row])
                          + position_t'(factor_cos[row]) * position_t'(direction_cos[row]);
      end
      product_row_start <= partial_row_start;
    end
  end

  // direction and origin copy, taken as the start position leaves the operand stage
  // the last pair of the previous frame is then in the position stage, the first pair of the new frame is two lines
  // away, and the ring keeps its staged configuration unchanged until front_loaded has been counted
  ltl_clock_gate u_direction_gate (
    .clk         (clk),
    .enable      (operand_init),
    .test_enable (scan_en),
    .gated_clk   (direction_clk)
  );

  always_ff @(posedge direction_clk or negedge rst_n) begin
    if (!rst_n) begin
      direction_cos <= '0;
      direction_sin <= '0;
      start_x <= '0;
      start_y <= '0;
    end else begin
      for (int row = 0; row < ROWS; row++) begin
        direction_cos[row] <= staged_front.rows[row].cos;
        direction_sin[row] <= staged_front.rows[row].sin;
        start_x[row] <= staged_front.rows[row].origin_x;
        start_y[row] <= staged_front.rows[row].origin_y;
      end
    end
  end

  // row positions advance by sin a gradient line and by 2 cos a pair
  // bit 0 of a pair position reaches neither a higher bit nor a bin and is not kept
  always_comb begin
    for (int row = 0; row < ROWS; row++) begin
      step_across[row] = direction_sin[row];
      if (product_row_start) begin
        position[row] = line_position[row] + position_t'(step_across[row]);
      end else begin
        position[row] = {pair_position[row] + (POSITION_BITS-1)'(direction_cos[row]), 1'b0};
      end
      bin_inside[row] = position[row][POSITION_BITS-1:25] == '0;
    end
  end

  ltl_clock_gate u_position_gate (
    .clk         (clk),
    .enable      (product_valid | product_init),
    .test_enable (scan_en),
    .gated_clk   (position_clk)
  );

  always_ff @(posedge position_clk or negedge rst_n) begin
    if (!rst_n) begin
      line_position <= '0;
      pair_position <= '0;
    end else begin
      for (int row = 0; row < ROWS; row++) begin
        if (product_init) begin
          line_position[row] <= product_sum[row];
        end else begin
          if (product_row_start) begin
            line_position[row] <= position[row];
          end
          pair_position[row] <= position[row][POSITION_BITS-1:1];
        end
      end
    end
  end

  // updates
  ltl_clock_gate u_update_gate (
    .clk         (clk),
    .enable      (product_valid),
    .test_enable (scan_en),
    .gated_clk   (update_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_valid <= '0;
    end else begin
      update_valid <= {4{product_valid}} & product_member & bin_inside;
    end
  end

  always_ff @(posedge update_clk or negedge rst_n) begin
    if (!rst_n) begin
      update_bin <= '0;
      update_value <= '0;
      update_slot <= 1'b0;
    end else begin
      for (int row = 0; row < ROWS; row++) begin
        update_bin[row] <= position[row][24:15];
        update_value[row] <= product_sum[row][26:14];
      end
      update_slot <= product_slot;
    end
  end

  // checks
  // a transfer may commit in the copy's own cycle, which the copy does not see, but never in the cycle before it
  direction_copy_of_frame_start : assert property (
    @(posedge clk) disable iff (!rst_n) operand_init |-> $stable(staged_front.rows)
  );

endmodule
