module ltl_line_buffer (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             pixel_valid,
  input  logic [15:0]      pixel_data,
  input  logic [10:1]      pixel_x,
  input  logic [10:0]      pixel_y,
  input  logic             pixel_frame_start,
  input  logic             pixel_drop,
  input  logic             pixel_slot,
  input  logic             pixel_last,

  output logic [3:0]       bank_enable,
  output logic [3:0]       bank_write,
  output logic [3:0][8:0]  bank_address,
  output logic [3:0][31:0] bank_write_data,
  output logic [3:0][31:0] bank_write_mask,
  input  logic [3:0][31:0] bank_read_data,

  output logic             window_valid,
  output logic [15:0]      window_top,
  output logic [15:0]      window_middle,
  output logic [15:0]      window_bottom,
  output logic [10:1]      window_x,
  output logic [10:0]      window_y,
  output logic             window_frame_start,
  output logic             window_drop,
  output logic             window_slot,
  output logic             window_last
);

  logic [1:0]  write_bank;
  logic [1:0]  middle_bank;
  logic [1:0]  top_bank;
  logic        upper_lines;
  logic [9:0]  beat_index;

  // last beat written into each bank in its current line
  // a bank is read only from line 2 on, after the frame has written it, and its reset value is never used
  logic [3:0][9:0] bank_last;
  logic        top_present;
  logic        middle_present;

  // read pipeline, two stages to the registered macro output
  logic [1:0]       stage_valid;
  logic [1:0][15:0] stage_data;
  logic [1:0][10:1] stage_x;
  logic [1:0][10:0] stage_y;
  logic [1:0]       stage_frame_start;
  logic [1:0]       stage_slot;
  logic [1:0]       stage_drop;
  logic [1:0]       stage_last;
  logic [1:0]       stage_top_present;
  logic [1:0]       stage_middle_present;

  logic [31:0] top_word;
  logic [31:0] middle_word;
  logic [15:0] top_pair;
  logic [15:0] middle_pair;

  assign write_bank = pixel_y[1:0];
  assign middle_bank = pixel_y[1:0] - 2'd1;
  assign top_bank = pixel_y[1:0] - 2'd2;
  assign upper_lines = pixel_y[10:1] != '0;
  assign beat_index = pixel_x[10:1];

  // bank access
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      bank_write[bank] = write_bank == 2'(bank);
      bank_enable[bank] = pixel_valid & (bank_write[bank] | (upper_lines & (middle_bank == 2'(bank) | top_bank == 2'(bank))));
      bank_address[bank] = pixel_x[10:2];
      bank_write_data[bank] = {pixel_data, pixel_data};
      bank_write_mask[bank] = pixel_x[1] ? 32'hffff_0000 : 32'h0000_ffff;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_last <= '0;
    end else if (pixel_valid) begin
      bank_last[write_bank] <= beat_index;
    end
  end

  // pixels past the end of a shorter upper line read as zero
  assign top_present = upper_lines & (beat_index <= bank_last[top_bank]);
  assign middle_present = upper_lines & (beat_index <= bank_last[middle_bank]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
      stage_data <= '0;
      stage_x <= '0;
      stage_y <= '0;
      stage_frame_start <= '0;
      stage_slot <= '0;
      stage_drop <= '0;
      stage_last <= '0;
      stage_top_present <= '0;
      stage_middle_present <= '0;
    end else begin
      stage_valid <= {stage_valid[0], pixel_valid};
      stage_frame_start <= {stage_frame_start[0], pixel_valid & pixel_frame_start};
      stage_slot <= {stage_slot[0], pixel_valid & pixel_frame_start & pixel_slot};
      stage_data <= {stage_data[0], pixel_data};
      stage_x <= {stage_x[0], pixel_x};
      stage_y <= {stage_y[0], pixel_y};
      stage_drop <= {stage_drop[0], pixel_drop};
      stage_last <= {stage_last[0], pixel_last};
      stage_top_present <= {stage_top_present[0], top_present};
      stage_middle_present <= {stage_middle_present[0], middle_present};
    end
  end

  // select the upper lines from the macro outputs
  assign top_word = bank_read_data[stage_y[1][1:0] - 2'd2];
  assign middle_word = bank_read_data[stage_y[1][1:0] - 2'd1];
  assign top_pair = stage_x[1][1] ? top_word[31:16] : top_word[15:0];
  assign middle_pair = stage_x[1][1] ? middle_word[31:16] : middle_word[15:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_valid <= 1'b0;
      window_frame_start <= 1'b0;
      window_top <= '0;
      window_middle <= '0;
      window_bottom <= '0;
      window_x <= '0;
      window_y <= '0;
      window_drop <= 1'b0;
      window_slot <= 1'b0;
      window_last <= 1'b0;
    end else begin
      window_valid <= stage_valid[1];
      window_frame_start <= stage_frame_start[1];
      window_top <= stage_top_present[1] ? top_pair : '0;
      window_middle <= stage_middle_present[1] ? middle_pair : '0;
      window_bottom <= stage_data[1];
      window_x <= stage_x[1];
      window_y <= stage_y[1];
      window_drop <= stage_drop[1];
      window_slot <= stage_slot[1];
      window_last <= stage_last[1];
    end
  end

endmodule
