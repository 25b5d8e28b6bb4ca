module ltl_profile_accum (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  input  logic               update_valid,
  input  logic [9:0]         update_bin,
  input  logic signed [12:0] update_value,
  input  logic               update_slot,

  input  logic               close_valid,
  input  logic               close_slot,
  input  logic [8:0]         erase_address,
  output logic               held_valid,
  output logic               busy_drop_valid,

  input  logic               track_read_enable,
  input  logic [8:0]         track_read_address,
  output logic [31:0]        track_read_data,
  input  logic               track_clear_enable,
  input  logic [8:0]         track_clear_address,
  input  logic               track_release,

  output logic               sram_read_enable,
  output logic [8:0]         sram_read_address,
  input  logic [31:0]        sram_read_data,
  output logic               sram_write_enable,
  output logic [8:0]         sram_write_address,
  output logic [31:0]        sram_write_data
);

  typedef enum logic [1:0] {
    PROFILE_ERASING,
    PROFILE_CLEAR,
    PROFILE_FILLING,
    PROFILE_HELD
  } profile_state_t;

  profile_state_t state;
  logic           fill_slot;

  // ownership
  logic update_taken;
  logic update_dropped;

  assign update_taken = update_valid & ((state == PROFILE_CLEAR) | ((state == PROFILE_FILLING) & (fill_slot == update_slot)));
  assign update_dropped = update_valid & ~update_taken;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= PROFILE_ERASING;
      fill_slot <= 1'b0;
    end else begin
      case (state)
        PROFILE_ERASING: begin
          if (erase_address == 9'd511) begin
            state <= PROFILE_CLEAR;
          end
        end
        PROFILE_CLEAR: begin
          if (update_taken) begin
            state <= PROFILE_FILLING;
            fill_slot <= update_slot;
          end
        end
        PROFILE_FILLING: begin
          if (close_valid && close_slot == fill_slot) begin
            state <= PROFILE_HELD;
          end
        end
        default: begin
          if (track_release) begin
            state <= PROFILE_CLEAR;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
      busy_drop_valid <= 1'b0;
    end else begin
      held_valid <= (state == PROFILE_FILLING) & close_valid & (close_slot == fill_slot);
      busy_drop_valid <= update_dropped;
    end
  end

  // issue
  logic [8:0] update_word;
  logic       match_one_behind;
  logic       match_two_behind;

  logic               stage1_valid;
  logic [8:0]         stage1_word;
  logic               stage1_half;
  logic signed [12:0] stage1_value;
  logic               stage1_forward_sum;
  logic               stage1_forward_old;

  logic               stage2_valid;
  logic [8:0]         stage2_word;
  logic               stage2_half;
  logic signed [12:0] stage2_value;
  logic               stage2_forward_sum;
  logic               stage2_forward_old;

  assign update_word = update_bin[9:1];
  assign match_one_behind = stage1_valid & (stage1_word == update_word);
  assign match_two_behind = stage2_valid & (stage2_word == update_word);

  // the word written back this cycle must not be read, forwarding supplies it
  assign sram_read_enable = (update_taken & ~match_one_behind & ~match_two_behind) | track_read_enable;
  assign sram_read_address = track_read_enable ? track_read_address : update_word;
  assign track_read_data = sram_read_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage1_forward_sum <= 1'b0;
      stage1_forward_old <= 1'b0;
      stage2_valid <= 1'b0;
      stage2_forward_sum <= 1'b0;
      stage2_forward_old <= 1'b0;
    end else begin
      stage1_valid <= update_taken;
      stage1_forward_sum <= update_taken & match_one_behind;
      stage1_forward_old <= update_taken & match_two_behind & ~match_one_behind;
      stage2_valid <= stage1_valid;
      stage2_forward_sum <= stage1_forward_sum;
      stage2_forward_old <= stage1_forward_old;
    end
  end

  // gates are open while the reset is asserted, so that their registers take the reset value in simulation also
  // where the reset starts low and has no falling edge, and in scan shift
  logic gate_test;

  assign gate_test = scan_en | ~rst_n;

  // stage data, loaded only with a valid update and read only while its valid bit is set
  logic stage1_clk;
  logic stage2_clk;

  ltl_clock_gate u_stage1_gate (
    .clk         (clk),
    .enable      (update_taken),
    .test_enable (gate_test),
    .gated_clk   (stage1_clk)
  );

  ltl_clock_gate u_stage2_gate (
    .clk         (clk),
    .enable      (stage1_valid),
    .test_enable (gate_test),
    .gated_clk   (stage2_clk)
  );

  always_ff @(posedge stage1_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_word <= '0;
      stage1_half <= 1'b0;
      stage1_value <= '0;
    end else begin
      stage1_word <= update_word;
      stage1_half <= update_bin[0];
      stage1_value <= update_value;
    end
  end

  always_ff @(posedge stage2_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage2_word <= '0;
      stage2_half <= 1'b0;
      stage2_value <= '0;
    end else begin
      stage2_word <= stage1_word;
      stage2_half <= stage1_half;
      stage2_value <= stage1_value;
    end
  end

  // add loop
  logic [31:0]        sum_word;
  logic [31:0]        old_sum_word;
  logic [31:0]        base_word;
  logic signed [15:0] base_bin;
  logic signed [16:0] wide_sum;
  logic signed [15:0] saturated_sum;
  logic [31:0]        new_word;

  always_comb begin
    base_word = sram_read_data;
    if (stage2_forward_sum) begin
      base_word = sum_word;
    end else if (stage2_forward_old) begin
      base_word = old_sum_word;
    end
  end

  assign base_bin = stage2_half ? base_word[31:16] : base_word[15:0];
  assign wide_sum = 17'(base_bin) + 17'(stage2_value);

  always_comb begin
    saturated_sum = wide_sum[15:0];
    if (wide_sum[16] != wide_sum[15]) begin
      saturated_sum = wide_sum[16] ? 16'sh8000 : 16'sh7fff;
    end
  end

  assign new_word = stage2_half ? {saturated_sum, base_word[15:0]} : {base_word[31:16], saturated_sum};

  // the older sum follows the sum one cycle later, so it is clocked only after the sum was loaded
  logic sum_loaded;
  logic sum_clk;
  logic old_sum_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_loaded <= 1'b0;
    end else begin
      sum_loaded <= stage2_valid;
    end
  end

  ltl_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (stage2_valid),
    .test_enable (gate_test),
    .gated_clk   (sum_clk)
  );

  ltl_clock_gate u_old_sum_gate (
    .clk         (clk),
    .enable      (sum_loaded),
    .test_enable (gate_test),
    .gated_clk   (old_sum_clk)
  );

  always_ff @(posedge sum_clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_word <= '0;
    end else begin
      sum_word <= new_word;
    end
  end

  always_ff @(posedge old_sum_clk or negedge rst_n) begin
    if (!rst_n) begin
      old_sum_word <= '0;
    end else begin
      old_sum_word <= sum_word;
    end
  end

  // port b: erase after reset, sum write-back, tracker clear
  always_comb begin
    sram_write_enable = 1'b1;
    sram_write_address = erase_address;
    sram_write_data = '0;
    if (state != PROFILE_ERASING) begin
      sram_write_enable = stage2_valid | track_clear_enable;
      sram_write_address = stage2_valid ? stage2_word : track_clear_address;
      sram_write_data = stage2_valid ? new_word : 32'd0;
    end
  end

  no_read_of_written_word : assert property (
    @(posedge clk)
    !(sram_read_enable && sram_write_enable && (sram_read_address == sram_write_address))
  );

endmodule
