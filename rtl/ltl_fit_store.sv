module ltl_fit_store #(
  parameter int LANES = 2,
  parameter int STEPS = (64 + LANES - 1) / LANES,
  parameter int STEP_BITS = $clog2(STEPS)
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic                 clear,
  input  logic                 write_valid,
  input  logic [7:0]           write_address,
  input  logic [10:0]          write_centre,

  input  logic [1:0]           walk_row,
  input  logic [STEP_BITS-1:0] walk_step,
  output logic [10:0]          lane_centre [LANES],
  output logic [LANES-1:0]     lane_valid,
  output logic [LANES-1:0]     lane_last,

  input  logic                 flag_write,
  input  logic [1:0]           flag_row,
  input  logic [STEP_BITS-1:0] flag_step,
  input  logic [LANES-1:0]     flag_inlier,
  input  logic                 swap,
  input  logic                 last_from_valid,

  input  logic [7:0]           read_address,
  input  logic                 read_enable_inlier,
  output logic                 read_valid,
  output logic                 read_inlier
);

  logic [10:0]  centre [256];
  logic [255:0] valid;
  logic [255:0] current;
  logic [255:0] last;

  // entries, one clock gate each, loaded by a record or cleared at a frame start
  for (genvar e = 0; e < 256; e++) begin : g_entry
    logic entry_clk;
    logic entry_enable;

    assign entry_enable = clear || (write_valid && write_address == 8'(e));

    ltl_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_enable),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [10:0] centre_q;
    logic        valid_q;

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        centre_q <= '0;
        valid_q <= 1'b0;
      end else begin
        centre_q <= write_centre;
        valid_q <= !clear;
      end
    end

    assign centre[e] = centre_q;
    assign valid[e] = valid_q;
  end

  // flags of the current pass and of the last completed pass
  logic current_clk;
  logic last_clk;
  logic exchange;

  assign exchange = swap || last_from_valid;

  // every walk writes all of the current flags before the next exchange reads them, so they take nothing at an
  // exchange
  ltl_clock_gate u_current_gate (
    .clk         (clk),
    .enable      (flag_write),
    .test_enable (scan_en),
    .gated_clk   (current_clk)
  );

  ltl_clock_gate u_last_gate (
    .clk         (clk),
    .enable      (exchange),
    .test_enable (scan_en),
    .gated_clk   (last_clk)
  );

  logic [255:0] flag_hit;
  logic [255:0] flag_value;

  for (genvar r = 0; r < 4; r++) begin : g_flag_row
    for (genvar k = 0; k < 64; k++) begin : g_flag_lead
      assign flag_hit[r * 64 + k] = flag_write && flag_row == 2'(r) && flag_step == STEP_BITS'(k / LANES);
      assign flag_value[r * 64 + k] = flag_inlier[k % LANES];
    end
  end

  always_ff @(posedge current_clk or negedge rst_n) begin
    if (!rst_n) begin
      current <= '0;
    end else begin
      for (int e = 0; e < 256; e++) begin
        if (flag_hit[e]) begin
          current[e] <= flag_value[e];
        end
      end
    end
  end

  always_ff @(posedge last_clk or negedge rst_n) begin
    if (!rst_n) begin
      last <= '0;
    end else if (last_from_valid) begin
      last <= valid;
    end else begin
      last <= current;
    end
  end

  // walk lanes, lane l reads lead l + m x LANES of the row
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic [12:0] flagged [4][STEPS];

    for (genvar r = 0; r < 4; r++) begin : g_row
      for (genvar m = 0; m < STEPS; m++) begin : g_step
        if (m * LANES + l < 64) begin : g_present
          assign flagged[r][m] = {last[r * 64 + m * LANES + l], valid[r * 64 + m * LANES + l],
                                  centre[r * 64 + m * LANES + l]};
        end else begin : g_absent
          assign flagged[r][m] = '0;
        end
      end
    end

    assign lane_centre[l] = flagged[walk_row][walk_step][10:0];
    assign lane_valid[l] = flagged[walk_row][walk_step][11];
    assign lane_last[l] = flagged[walk_row][walk_step][12];
  end

  // result port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_inlier <= 1'b0;
    end else begin
      read_valid <= valid[read_address];
      read_inlier <= last[read_address] && read_enable_inlier;
    end
  end

endmodule
