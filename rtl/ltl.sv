module ltl
  import ltl_pkg::*;
#(
  parameter int FIT_LANES = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,

  input  logic        s_axis_tvalid,
  input  logic [15:0] s_axis_tdata,
  input  logic        s_axis_tuser,
  input  logic        s_axis_tlast,

  output logic        m_axis_tvalid,
  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tlast,

  input  logic        ring_si,
  output logic        ring_so,
  input  logic        ring_shift,
  input  logic        ring_capture,
  input  logic        ring_update,

  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // chains are stitched after placement
  assign scan_out = '0;

  // resets
  logic core_rst_n;
  logic ring_core_rst_n;
  logic core_rst_ring_n;

  ltl_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_rst_n)
  );

  ltl_reset_sync u_ring_reset (
    .clk       (ring_clk),
    .rst_n     (ring_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (ring_core_rst_n)
  );

  // the ring's copy of the core reset, which refuses and cancels transfers
  ltl_reset_sync u_core_reset_ring (
    .clk       (ring_clk),
    .rst_n     (rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_rst_ring_n)
  );

  // configuration
  front_config_t staged_front;
  back_config_t [1:0] back_config;
  logic          slot_available;
  logic          slot_index;
  logic          front_loaded;

  // intake to line buffer
  logic        pixel_valid;
  logic [15:0] pixel_data;
  logic [10:1] pixel_x;
  logic [10:0] pixel_y;
  logic        pixel_last;
  logic        pixel_frame_start;
  logic        pixel_drop;
  logic        pixel_slot;
  logic [11:0] frame_width;
  logic [11:0] frame_height;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [9:0]  wait_count;
  /* verilator lint_on UNUSEDSIGNAL */

  // frame events
  logic       frame_start_valid;
  logic [2:0] frame_start_tag;
  logic       frame_start_slot_ok;
  logic       frame_end_valid;
  logic [2:0] frame_end_tag;
  logic       frame_end_slot;
  logic       intake_cause_valid;
  logic [2:0] intake_cause_tag;
  logic [3:0] intake_cause;
  logic       row_close_valid;
  logic [3:0] row_close_rows;
  logic       row_close_slot;
  logic       frame_close_valid;
  logic       frame_close_slot;

  ltl_intake u_intake (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .s_axis_tvalid      (s_axis_tvalid),
    .s_axis_tdata       (s_axis_tdata),
    .s_axis_tuser       (s_axis_tuser),
    .s_axis_tlast       (s_axis_tlast),
    .staged_front       (staged_front),
    .slot_available     (slot_available),
    .slot_index         (slot_index),
    .wait_count         (wait_count),
    .pixel_valid        (pixel_valid),
    .pixel_data         (pixel_data),
    .pixel_x            (pixel_x),
    .pixel_y            (pixel_y),
    .pixel_last         (pixel_last),
    .pixel_frame_start  (pixel_frame_start),
    .pixel_drop         (pixel_drop),
    .pixel_slot         (pixel_slot),
    .frame_width        (frame_width),
    .frame_height       (frame_height),
    .frame_start_valid  (frame_start_valid),
    .frame_start_tag    (frame_start_tag),
    .frame_start_slot_ok(frame_start_slot_ok),
    .frame_end_valid    (frame_end_valid),
    .frame_end_tag      (frame_end_tag),
    .frame_end_slot     (frame_end_slot),
    .cause_valid        (intake_cause_valid),
    .cause_tag          (intake_cause_tag),
    .cause              (intake_cause),
    .row_close_valid    (row_close_valid),
    .row_close_rows     (row_close_rows),
    .row_close_slot     (row_close_slot),
    .frame_close_valid  (frame_close_valid),
    .frame_close_slot   (frame_close_slot)
  );

  // line banks
  logic [3:0] line_enable;
  logic [3:0] line_write;
  logic [3:0][8:0] line_address;
  logic [3:0][31:0] line_write_data;
  logic [3:0][31:0] line_write_mask;
  logic [3:0][31:0] line_read_data;

  ltl_sram_line u_line0 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_mode  (scan_mode),
    .enable     (line_enable[0]),
    .write      (line_write[0]),
    .address    (line_address[0]),
    .write_data (line_write_data[0]),
    .write_mask (line_write_mask[0]),
    .read_data  (line_read_data[0])
  );

  ltl_sram_line u_line1 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_mode  (scan_mode),
    .enable     (line_enable[1]),
    .write      (line_write[1]),
    .address    (line_address[1]),
    .write_data (line_write_data[1]),
    .write_mask (line_write_mask[1]),
    .read_data  (line_read_data[1])
  );

  ltl_sram_line u_line2 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_mode  (scan_mode),
    .enable     (line_enable[2]),
    .write      (line_write[2]),
    .address    (line_address[2]),
    .write_data (line_write_data[2]),
    .write_mask (line_write_mask[2]),
    .read_data  (line_read_data[2])
  );

  ltl_sram_line u_line3 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_mode  (scan_mode),
    .enable     (line_enable[3]),
    .write      (line_write[3]),
    .address    (line_address[3]),
    .write_data (line_write_data[3]),
    .write_mask (line_write_mask[3]),
    .read_data  (line_read_data[3])
  );

  // line buffer to sobel
  logic        window_valid;
  logic [15:0] window_top;
  logic [15:0] window_middle;
  logic [15:0] window_bottom;
  logic [10:1] window_x;
  logic [10:0] window_y;
  logic        window_last;
  logic        window_frame_start;
  logic        window_drop;
  logic        window_slot;

  ltl_line_buffer u_line_buffer (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .pixel_valid        (pixel_valid),
    .pixel_data         (pixel_data),
    .pixel_x            (pixel_x),
    .pixel_y            (pixel_y),
    .pixel_last         (pixel_last),
    .pixel_frame_start  (pixel_frame_start),
    .pixel_drop         (pixel_drop),
    .pixel_slot         (pixel_slot),
    .bank_enable        (line_enable),
    .bank_write         (line_write),
    .bank_address       (line_address),
    .bank_write_data    (line_write_data),
    .bank_write_mask    (line_write_mask),
    .bank_read_data     (line_read_data),
    .window_valid       (window_valid),
    .window_top         (window_top),
    .window_middle      (window_middle),
    .window_bottom      (window_bottom),
    .window_x           (window_x),
    .window_y           (window_y),
    .window_last        (window_last),
    .window_frame_start (window_frame_start),
    .window_drop        (window_drop),
    .window_slot        (window_slot)
  );

  // sobel to projection
  logic               gradient_valid;
  logic signed [11:0] gradient_x_sum;
  logic signed [11:0] gradient_y_sum;
  logic [3:0]         gradient_member;
  logic               gradient_row_start;
  logic               gradient_frame_start;
  logic               gradient_frame_slot;

  ltl_sobel u_sobel (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .scan_en              (scan_en),
    .staged_front         (staged_front),
    .frame_width          (frame_width),
    .frame_height         (frame_height),
    .window_valid         (window_valid),
    .window_top           (window_top),
    .window_middle        (window_middle),
    .window_bottom        (window_bottom),
    .window_x             (window_x),
    .window_y             (window_y),
    .window_last          (window_last),
    .window_frame_start   (window_frame_start),
    .window_drop          (window_drop),
    .window_slot          (window_slot),
    .gradient_valid       (gradient_valid),
    .gradient_x_sum       (gradient_x_sum),
    .gradient_y_sum       (gradient_y_sum),
    .gradient_member      (gradient_member),
    .gradient_row_start   (gradient_row_start),
    .gradient_frame_start (gradient_frame_start),
    .gradient_frame_slot  (gradient_frame_slot)
  );

  // projection to accumulators
  logic [3:0] update_valid;
  logic [3:0][9:0] update_bin;
  logic [3:0][12:0] update_value;
  logic             update_slot;

  ltl_projection u_projection (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .scan_en              (scan_en),
    .staged_front         (staged_front),
    .gradient_valid       (gradient_valid),
    .gradient_x_sum       (gradient_x_sum),
    .gradient_y_sum       (gradient_y_sum),
    .gradient_member      (gradient_member),
    .gradient_row_start   (gradient_row_start),
    .gradient_frame_start (gradient_frame_start),
    .gradient_frame_slot  (gradient_frame_slot),
    .front_loaded         (front_loaded),
    .update_valid         (update_valid),
    .update_bin           (update_bin),
    .update_value         (update_value),
    .update_slot          (update_slot)
  );

  // profiles
  logic [3:0] profile_read_enable;
  logic [3:0][8:0] profile_read_address;
  logic [3:0][31:0] profile_read_data;
  logic [3:0] profile_write_enable;
  logic [3:0][8:0] profile_write_address;
  logic [3:0][31:0] profile_write_data;

  ltl_sram_profile u_profile0 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_mode     (scan_mode),
    .read_enable   (profile_read_enable[0]),
    .read_address  (profile_read_address[0]),
    .read_data     (profile_read_data[0]),
    .write_enable  (profile_write_enable[0]),
    .write_address (profile_write_address[0]),
    .write_data    (profile_write_data[0])
  );

  ltl_sram_profile u_profile1 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_mode     (scan_mode),
    .read_enable   (profile_read_enable[1]),
    .read_address  (profile_read_address[1]),
    .read_data     (profile_read_data[1]),
    .write_enable  (profile_write_enable[1]),
    .write_address (profile_write_address[1]),
    .write_data    (profile_write_data[1])
  );

  ltl_sram_profile u_profile2 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_mode     (scan_mode),
    .read_enable   (profile_read_enable[2]),
    .read_address  (profile_read_address[2]),
    .read_data     (profile_read_data[2]),
    .write_enable  (profile_write_enable[2]),
    .write_address (profile_write_address[2]),
    .write_data    (profile_write_data[2])
  );

  ltl_sram_profile u_profile3 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_mode     (scan_mode),
    .read_enable   (profile_read_enable[3]),
    .read_address  (profile_read_address[3]),
    .read_data     (profile_read_data[3]),
    .write_enable  (profile_write_enable[3]),
    .write_address (profile_write_address[3]),
    .write_data    (profile_write_data[3])
  );

  // accumulators
  logic [3:0] held_valid;
  logic       held_slot;
  logic [3:0] busy_drop_valid;
  logic       busy_drop_slot;
  logic [3:0] track_read_enable;
  logic [3:0][8:0] track_read_address;
  logic [3:0][31:0] track_read_data;
  logic [3:0] track_clear_enable;
  logic [3:0][8:0] track_clear_address;
  logic [3:0] track_release;

  // event slots shared by the four profiles
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      held_slot <= 1'b0;
      busy_drop_slot <= 1'b0;
    end else begin
      held_slot <= row_close_slot;
      busy_drop_slot <= update_slot;
    end
  end

  for (genvar row = 0; row < ROWS; row++) begin : g_accum
    ltl_profile_accum u_accum (
      .clk                 (clk),
      .rst_n               (core_rst_n),
      .scan_en             (scan_en),
      .update_valid        (update_valid[row]),
      .update_bin          (update_bin[row]),
      .update_value        (update_value[row]),
      .update_slot         (update_slot),
      .close_valid         (row_close_valid & row_close_rows[row]),
      .close_slot          (row_close_slot),
      // the intake's wait count runs from 0 past 511 from the core reset on, the erase of every profile
      .erase_address       (wait_count[8:0]),
      .held_valid          (held_valid[row]),
      .busy_drop_valid     (busy_drop_valid[row]),
      .track_read_enable   (track_read_enable[row]),
      .track_read_address  (track_read_address[row]),
      .track_read_data     (track_read_data[row]),
      .track_clear_enable  (track_clear_enable[row]),
      .track_clear_address (track_clear_address[row]),
      .track_release       (track_release[row]),
      .sram_read_enable    (profile_read_enable[row]),
      .sram_read_address   (profile_read_address[row]),
      .sram_read_data      (profile_read_data[row]),
      .sram_write_enable   (profile_write_enable[row]),
      .sram_write_address  (profile_write_address[row]),
      .sram_write_data     (profile_write_data[row])
    );
  end

  // tracker
  logic        record_write_enable;
  logic [7:0]  record_write_address;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [47:0] record_write_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        record_valid;
  logic [7:0]  record_address;
  logic [10:0] record_centre;
  logic        fit_frame_start_valid;
  logic        fit_frame_start_slot;
  logic        fit_track_done_valid;
  logic        fit_track_done_slot;
  logic        walk_end_valid;
  logic        walk_end_slot;
  logic [9:0]  walk_end_dropped;
  logic [1:0]  packet_done_flags;

  ltl_tracker u_tracker (
    .clk                   (clk),
    .rst_n                 (core_rst_n),
    .back_config           (back_config),
    .frame_start_valid     (frame_start_valid),
    .frame_start_slot_ok   (frame_start_slot_ok),
    .frame_start_slot      (slot_index),
    .frame_close_valid     (frame_close_valid),
    .frame_close_slot      (frame_close_slot),
    .held_valid            (held_valid),
    .held_slot             (held_slot),
    .track_read_enable     (track_read_enable),
    .track_read_address    (track_read_address),
    .track_read_data       (track_read_data),
    .track_clear_enable    (track_clear_enable),
    .track_clear_address   (track_clear_address),
    .track_release         (track_release),
    .packet_done_flags     (packet_done_flags),
    .record_write_enable   (record_write_enable),
    .record_write_address  (record_write_address),
    .record_write_data     (record_write_data),
    .record_valid          (record_valid),
    .record_address        (record_address),
    .record_centre         (record_centre),
    .fit_frame_start_valid (fit_frame_start_valid),
    .fit_frame_start_slot  (fit_frame_start_slot),
    .fit_track_done_valid  (fit_track_done_valid),
    .fit_track_done_slot   (fit_track_done_slot),
    .walk_end_valid        (walk_end_valid),
    .walk_end_slot         (walk_end_slot),
    .walk_end_dropped      (walk_end_dropped)
  );

  // record store
  logic        record_read_enable;
  logic [7:0]  record_read_address;
  logic [47:0] record_read_data;

  // the spare top bits of each record are tied to zero here rather than taken from constant tracker flops
  ltl_sram_records u_records (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .write_enable  (record_write_enable),
    .write_address (record_write_address),
    .write_data    ({10'd0, record_write_data[37:0]}),
    .read_enable   (record_read_enable),
    .read_address  (record_read_address),
    .read_data     (record_read_data)
  );

  // fit
  logic               launch_valid;
  logic               launch_slot;
  logic [7:0]         store_read_address;
  logic               store_read_valid;
  logic               store_read_inlier;
  logic               fit_slot;
  logic               fit_busy;
  logic               fit_stop_valid;
  logic               fit_cut;
  logic               fit_solution_valid;
  logic [2:0]         fit_passes;
  logic [3:0]         fit_observable;
  logic [3:0][31:0] fit_unknown;
  logic [8:0]         fit_inliers;
  logic [8:0]         fit_records;

  ltl_fit #(
    .FIT_LANES (FIT_LANES)
  ) u_fit (
    .clk                   (clk),
    .rst_n                 (core_rst_n),
    .scan_en               (scan_en),
    .back_config           (back_config),
    .frame_start_valid     (fit_frame_start_valid),
    .frame_start_slot      (fit_frame_start_slot),
    .record_valid          (record_valid),
    .record_address        (record_address),
    .record_centre         (record_centre),
    .track_done_valid      (fit_track_done_valid),
    .launch_valid          (launch_valid),
    .launch_slot           (launch_slot),
    .store_read_address    (store_read_address),
    .store_read_valid      (store_read_valid),
    .store_read_inlier     (store_read_inlier),
    .fit_slot              (fit_slot),
    .fit_busy              (fit_busy),
    .fit_stop_valid        (fit_stop_valid),
    .fit_cut               (fit_cut),
    .fit_solution_valid    (fit_solution_valid),
    .fit_passes            (fit_passes),
    .fit_observable        (fit_observable),
    .fit_unknown           (fit_unknown),
    .fit_inliers           (fit_inliers),
    .fit_records           (fit_records)
  );

  // result output
  logic        packet_end_valid;
  logic        packet_end_slot;
  logic        status_valid;
  logic        status_settled;
  logic [55:0] status_core;

  logic       busy_drop_any;
  logic       busy_drop_any_slot;

  // every profile reports a busy drop for the one slot of the update
  assign busy_drop_any = |busy_drop_valid;
  assign busy_drop_any_slot = busy_drop_any & busy_drop_slot;

  ltl_result_out u_result_out (
    .clk                   (clk),
    .rst_n                 (core_rst_n),
    .scan_en               (scan_en),
    .frame_start_valid     (frame_start_valid),
    .frame_start_tag       (frame_start_tag),
    .frame_start_slot_ok   (frame_start_slot_ok),
    .frame_start_slot      (slot_index),
    .frame_end_valid       (frame_end_valid),
    .frame_end_tag         (frame_end_tag),
    .frame_end_slot        (frame_end_slot),
    .intake_cause_valid    (intake_cause_valid),
    .intake_cause_tag      (intake_cause_tag),
    .intake_cause          (intake_cause),
    .busy_drop_valid       (busy_drop_any),
    .busy_drop_slot        (busy_drop_any_slot),
    .track_done_valid      (fit_track_done_valid),
    .track_done_slot       (fit_track_done_slot),
    .walk_end_valid        (walk_end_valid),
    .walk_end_slot         (walk_end_slot),
    .walk_end_dropped      (walk_end_dropped),
    .fit_start_valid       (fit_frame_start_valid),
    .fit_slot              (fit_slot),
    .fit_busy              (fit_busy),
    .fit_stop_valid        (fit_stop_valid),
    .fit_cut               (fit_cut),
    .fit_solution_valid    (fit_solution_valid),
    .fit_passes            (fit_passes),
    .fit_observable        (fit_observable),
    .fit_unknown           (fit_unknown),
    .fit_inliers           (fit_inliers),
    .fit_records           (fit_records),
    .launch_valid          (launch_valid),
    .launch_slot           (launch_slot),
    .store_read_address    (store_read_address),
    .store_read_valid      (store_read_valid),
    .store_read_inlier     (store_read_inlier),
    .record_read_enable    (record_read_enable),
    .record_read_address   (record_read_address),
    .record_read_data      (record_read_data),
    .packet_end_valid      (packet_end_valid),
    .packet_end_slot       (packet_end_slot),
    .packet_done_flags     (packet_done_flags),
    .status_valid          (status_valid),
    .status_settled        (status_settled),
    .status_core           (status_core),
    .m_axis_tvalid         (m_axis_tvalid),
    .m_axis_tdata          (m_axis_tdata),
    .m_axis_tlast          (m_axis_tlast)
  );

  // register ring
  ltl_ring u_ring (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .ring_clk            (ring_clk),
    .ring_rst_n          (ring_core_rst_n),
    .core_rst_ring_n     (core_rst_ring_n),
    .scan_en             (scan_en),
    .ring_si             (ring_si),
    .ring_so             (ring_so),
    .ring_shift          (ring_shift),
    .ring_capture        (ring_capture),
    .ring_update         (ring_update),
    .frame_start_valid   (frame_start_valid),
    .front_loaded        (front_loaded),
    .packet_end_valid    (packet_end_valid),
    .packet_end_slot     (packet_end_slot),
    .status_valid        (status_valid),
    .status_settled      (status_settled),
    .status_core         (status_core),
    .staged_front        (staged_front),
    .back_config         (back_config),
    .slot_available      (slot_available),
    .slot_index          (slot_index)
  );

endmodule
