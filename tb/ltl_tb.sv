module ltl_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int PIXEL_DEPTH = 1 << 21;
  localparam int EXPECTED_DEPTH = 1 << 17;
  localparam int RING_DEPTH = 256;
  localparam int CONTROL_DEPTH = 4096;
  localparam int STATUS_DEPTH = 4096;

  localparam int LATENCY = 2800;
  localparam int LAST_FIT_FINISH = 2799;
  localparam int READY_CYCLE = 520;
  localparam int WATCHDOG_CYCLES = 10000;
  localparam int ERROR_PRINT_LIMIT = 20;

  // a transfer lands in the staged register within the 0.5 us handshake
  localparam int COMMIT_CYCLES = 62;
  localparam int HANDSHAKE_EDGES = 13;
  localparam int HOLD_EDGES = 6;
  localparam int SURE_IGNORED_EDGES = 3;

  localparam int KIND_LOAD = 0;
  localparam int KIND_CORE_RESET = 1;
  localparam int KIND_RING_RESET = 2;
  localparam int KIND_CAPTURE = 3;
  localparam int KIND_UPDATE = 4;
  localparam int KIND_SHIFT = 5;
  localparam int KIND_END = 6;
  localparam int KIND_SCAN_MODE = 7;

  localparam logic [23:0] DEFAULT_SIZE = {12'd16, 12'd64};

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        ring_clk = 1'b0;
  logic        ring_rst_n = 1'b1;
  logic        s_axis_tvalid = 1'b0;
  logic [15:0] s_axis_tdata = '0;
  logic        s_axis_tuser = 1'b0;
  logic        s_axis_tlast = 1'b0;
  logic        m_axis_tvalid;
  logic [63:0] m_axis_tdata;
  logic        m_axis_tlast;
  logic        ring_si = 1'b0;
  logic        ring_so;
  logic        ring_shift = 1'b0;
  logic        ring_capture = 1'b0;
  logic        ring_update = 1'b0;
  logic        scan_mode = 1'b0;
  logic [7:0]  scan_out;

  ltl dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .ring_clk     (ring_clk),
    .ring_rst_n   (ring_rst_n),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tdata (s_axis_tdata),
    .s_axis_tuser (s_axis_tuser),
    .s_axis_tlast (s_axis_tlast),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tdata (m_axis_tdata),
    .m_axis_tlast (m_axis_tlast),
    .ring_si      (ring_si),
    .ring_so      (ring_so),
    .ring_shift   (ring_shift),
    .ring_capture (ring_capture),
    .ring_update  (ring_update),
    .scan_en      (1'b0),
    .scan_mode    (scan_mode),
    .scan_in      (8'h00),
    .scan_out     (scan_out)
  );

  // case files
  logic [47:0]  pixel_words    [PIXEL_DEPTH];
  logic [799:0] ring_words     [RING_DEPTH];
  logic [63:0]  control_words  [CONTROL_DEPTH];
  logic [99:0]  expected_words [EXPECTED_DEPTH];
  logic [63:0]  status_words   [STATUS_DEPTH];

  int pixel_count = 0;
  int ring_count = 0;
  int control_count = 0;
  int expected_count = 0;
  int status_count = 0;

  string test_list = "";
  string test_name = "";
  string case_root = "tests/cases";
  real   period_ns = 8.51;
  int    end_cycle = 0;
  bit    case_ready = 1'b0;
  bit    run_over = 1'b0;
  realtime origin = 0.0;

  // core resets, as windows of clk cycles
  int reset_first[$];
  int reset_length[$];

  // scan_mode windows, as for the core resets
  int scan_first[$];
  int scan_length[$];

  // ring operations in start order
  int operation_cycle[$];
  int operation_kind[$];
  int operation_argument[$];
  bit operation_started[$];

  int errors = 0;
  int clock_edges = 0;

  task automatic fail(string message);
    errors++;
    if (errors <= ERROR_PRINT_LIMIT)
      $display("BENCH FAIL: %s", message);
    else if (errors == ERROR_PRINT_LIMIT + 1)
      $display("BENCH FAIL: further errors are counted only");
  endtask

  function automatic string beat_text(logic [63:0] data, logic last);
    string text;
    case (data[63:62])
      2'd0: text = $sformatf("header tag=%0d causes=%02h valid=%0d passes=%0d records=%0d dropped=%0d frame=%0d",
                             data[61:59], data[58:51], data[50], data[49:47], data[46:38], data[37:28], data[27:12]);
      2'd1:
        if (data[61:59] == 3'd0)
          text = $sformatf("fit0 observable=%h valid=%0d passes=%0d finish=%0d inliers=%0d",
                           data[58:55], data[54], data[53:51], data[50:39], data[38:30]);
        else
          text = $sformatf("fit%0d unknown=%0d", data[61:59], $signed(data[31:0]));
      2'd2: text = $sformatf("record row=%0d k=%0d inlier=%0d centre2=%0d width=%0d peak=%0d",
                             data[61:60], data[59:54], data[53], data[52:42], data[41:31], $signed(data[30:15]));
      default: text = "reserved type";
    endcase
    return $sformatf("%016h tlast=%0d (%s)", data, last, text);
  endfunction

  function automatic string status_text(logic [63:0] status);
    return $sformatf("%016h (frames=%0d invalid=%0d causes=%02h dropped=%0d finish=%0d passes=%0d unanswered=%0d ignored=%0d hold=%0d)",
                     status, status[63:48], status[47:40], status[39:32], status[31:24], status[23:12], status[11:9],
                     status[8], status[7:4], status[3:0]);
  endfunction

  function automatic logic [767:0] default_image();
    logic [767:0] image;
    image = '0;
    image[0 +: 32] = {5'd0, 3'd4, 12'd16, 12'd64};
    image[32 +: 32] = {16'd128, 16'd256};
    image[64 +: 32] = {8'd0, 12'd32, 12'd256};
    image[96 +: 32] = 32'd8192;
    for (int row = 0; row < 4; row++) begin
      image[(4 + 5 * row) * 32 +: 32] = {3'd0, 7'd0, 11'd0, 11'd2047};
      image[(5 + 5 * row) * 32 +: 32] = {3'd0, 7'd0, 11'd0, 11'd2047};
      image[(6 + 5 * row) * 32 +: 32] = {16'd0, 16'd16384};
    end
    return image;
  endfunction

  function automatic bit file_exists(string path);
    int descriptor;
    descriptor = $fopen(path, "r");
    if (descriptor == 0)
      return 1'b0;
    $fclose(descriptor);
    return 1'b1;
  endfunction

  // case loading
  task automatic load_case();
    string folder;
    string path;
    bit    found;

    folder = {case_root, "/", test_name, "/"};

    path = {folder, "pixels.hex"};
    if (!file_exists(path)) begin
      fail({"missing ", path});
    end else begin
      $readmemh(path, pixel_words);
      found = 1'b0;
      for (int i = 0; i < PIXEL_DEPTH && !found; i++)
        if (pixel_words[i] === '1) begin
          pixel_count = i;
          found = 1'b1;
        end
      if (!found)
        fail({"no end marker in ", path});
    end

    path = {folder, "ring.hex"};
    if (!file_exists(path)) begin
      fail({"missing ", path});
    end else begin
      $readmemh(path, ring_words);
      found = 1'b0;
      for (int i = 0; i < RING_DEPTH && !found; i++)
        if (ring_words[i] === '1) begin
          ring_count = i;
          found = 1'b1;
        end
      if (!found)
        fail({"no end marker in ", path});
    end

    path = {folder, "control.hex"};
    if (!file_exists(path)) begin
      fail({"missing ", path});
    end else begin
      $readmemh(path, control_words);
      found = 1'b0;
      for (int i = 0; i < CONTROL_DEPTH && !found; i++)
        if (control_words[i] === '1) begin
          control_count = i;
          found = 1'b1;
        end
      if (!found)
        fail({"no end marker in ", path});
    end

    path = {folder, "expect.hex"};
    if (!file_exists(path)) begin
      fail({"missing ", path});
    end else begin
      $readmemh(path, expected_words);
      found = 1'b0;
      for (int i = 0; i < EXPECTED_DEPTH && !found; i++)
        if (expected_words[i] === '1) begin
          expected_count = i;
          found = 1'b1;
        end
      if (!found)
        fail({"no end marker in ", path});
    end

    path = {folder, "status.hex"};
    if (!file_exists(path)) begin
      fail({"missing ", path});
    end else begin
      $readmemh(path, status_words);
      found = 1'b0;
      for (int i = 0; i < STATUS_DEPTH && !found; i++)
        if (status_words[i] === '1) begin
          status_count = i;
          found = 1'b1;
        end
      if (!found)
        fail({"no end marker in ", path});
    end
  endtask

  // order checks and schedules
  task automatic plan_case();
    bit default_reset = 1'b1;
    int cycle;
    int kind;
    int argument;

    for (int i = 0; i < pixel_count; i++) begin
      cycle = int'(pixel_words[i][47:24]);
      if (cycle < 1 || (i > 0 && cycle <= int'(pixel_words[i - 1][47:24])))
        fail($sformatf("pixels.hex line %0d: cycle %0d out of order", i + 1, cycle));
    end
    for (int i = 1; i < expected_count; i++)
      if (expected_words[i][99:68] <= expected_words[i - 1][99:68])
        fail($sformatf("expect.hex line %0d: cycle %0d out of order", i + 1, expected_words[i][99:68]));

    for (int i = 0; i < control_count; i++) begin
      cycle = int'(control_words[i][63:40]);
      kind = int'(control_words[i][39:32]);
      argument = int'(control_words[i][31:0]);
      case (kind)
        KIND_CORE_RESET: begin
          if (argument < 1)
            fail($sformatf("control.hex line %0d: core reset of %0d cycles", i + 1, argument));
          if (cycle <= 1)
            default_reset = 1'b0;
          reset_first.push_back(cycle < 1 ? 1 : cycle);
          reset_length.push_back(argument);
        end
        KIND_RING_RESET, KIND_CAPTURE, KIND_UPDATE, KIND_SHIFT:
          add_operation(cycle, kind, argument);
        KIND_SCAN_MODE: begin
          if (argument < 1 || cycle <= 1)
            fail($sformatf("control.hex line %0d: scan_mode window of %0d cycles at cycle %0d", i + 1, argument, cycle));
          scan_first.push_back(cycle);
          scan_length.push_back(argument);
        end
        KIND_END:
          if (end_cycle != 0)
            fail($sformatf("control.hex line %0d: second end of test", i + 1));
          else
            end_cycle = cycle;
        default:
          fail($sformatf("control.hex line %0d: unknown kind %0d", i + 1, kind));
      endcase
    end
    if (default_reset) begin
      reset_first.push_front(1);
      reset_length.push_front(10);
    end
    if (end_cycle == 0)
      fail("control.hex has no end of test");

    for (int i = 0; i < ring_count; i++) begin
      if (i > 0 && ring_words[i][799:768] <= ring_words[i - 1][799:768])
        fail($sformatf("ring.hex line %0d: start cycle out of order", i + 1));
      add_operation(int'(ring_words[i][799:768]), KIND_LOAD, i);
    end
  endtask

  task automatic add_operation(int cycle, int kind, int argument);
    int position = operation_cycle.size();
    while (position > 0 && operation_cycle[position - 1] > cycle)
      position--;
    operation_cycle.insert(position, cycle);
    operation_kind.insert(position, kind);
    operation_argument.insert(position, argument);
    operation_started.insert(position, 1'b0);
  endtask

  function automatic bit core_reset_low(int cycle);
    for (int i = 0; i < reset_first.size(); i++)
      if (cycle >= reset_first[i] && cycle < reset_first[i] + reset_length[i])
        return 1'b1;
    return 1'b0;
  endfunction

  // the synchronizer holds the core in reset for two edges after the port rises
  function automatic bit core_in_reset(int cycle);
    for (int i = 0; i < reset_first.size(); i++)
      if (cycle >= reset_first[i] && cycle < reset_first[i] + reset_length[i] + 2)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit scan_mode_high(int cycle);
    for (int i = 0; i < scan_first.size(); i++)
      if (cycle >= scan_first[i] && cycle < scan_first[i] + scan_length[i])
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic int reset_release(int cycle);
    for (int i = 0; i < reset_first.size(); i++)
      if (cycle >= reset_first[i] && cycle < reset_first[i] + reset_length[i])
        return reset_first[i] + reset_length[i];
    return cycle;
  endfunction

  // staged frame size as the ports show it
  typedef struct {
    logic [23:0] size;
    int          cycle;
    int          ring_edge;
    bit          certain;
    bit          dropped;
  } transfer_t;

  transfer_t   transfers[$];
  logic [23:0] staged_sizes[$];

  function automatic void add_size(ref logic [23:0] sizes[$], input logic [23:0] size);
    foreach (sizes[i])
      if (sizes[i] == size)
        return;
    sizes.push_back(size);
  endfunction

  function automatic void frame_sizes(int cycle, ref logic [23:0] sizes[$]);
    while (transfers.size() > 0 && (transfers[0].dropped || cycle > transfers[0].cycle + COMMIT_CYCLES)) begin
      if (!transfers[0].dropped) begin
        if (transfers[0].certain)
          staged_sizes = {transfers[0].size};
        else
          add_size(staged_sizes, transfers[0].size);
      end
      void'(transfers.pop_front());
    end
    sizes = staged_sizes;
    foreach (transfers[i])
      if (!transfers[i].dropped && cycle > transfers[i].cycle)
        add_size(sizes, transfers[i].size);
  endfunction

  // frames as the bench sees them
  typedef struct {
    int end_cycle;
    int first_cycle;
    int beats;
    bit gapless;
    bit cut;
  } frame_t;

  frame_t frames[$];
  int     untracked_first[$];
  int     untracked_last[$];
  bit     in_frame = 1'b0;
  bit     frame_tracked = 1'b0;
  int     frame_width = 64;
  int     frame_height = 16;
  int     frame_line = 0;
  int     frame_beat = 0;
  bit     frame_skipping = 1'b0;
  int     frame_first = 0;
  int     frame_beats = 0;
  int     frame_last_beat = 0;
  bit     frame_gapless = 1'b0;
  int     ready_cycle = 0;
  int     frames_tracked = 0;

  task automatic core_reset_begins(int cycle);
    int release_cycle = reset_release(cycle);
    staged_sizes = {DEFAULT_SIZE};
    foreach (transfers[i]) begin
      if (transfers[i].dropped)
        continue;
      if (transfers[i].cycle < cycle - COMMIT_CYCLES) begin
        transfers[i].dropped = 1'b1;
      end else if (transfers[i].cycle < cycle) begin
        transfers[i].certain = 1'b0;
        transfers[i].cycle = release_cycle;
      end
    end
    in_frame = 1'b0;
    frames.delete();
    untracked_first.delete();
    untracked_last.delete();
    ready_cycle = release_cycle + READY_CYCLE - 1;
  endtask

  task automatic end_frame(int cycle, bit cut);
    frame_t frame;
    if (frame_tracked) begin
      frame.end_cycle = cycle;
      frame.first_cycle = frame_first;
      frame.beats = frame_beats;
      frame.gapless = frame_gapless;
      frame.cut = cut;
      frames.push_back(frame);
      frames_tracked++;
    end else begin
      untracked_last[untracked_last.size() - 1] = cycle;
    end
    in_frame = 1'b0;
  endtask

  task automatic intake_beat(int cycle, bit user, bit last);
    logic [23:0] sizes[$];
    if (cycle < ready_cycle || core_reset_low(cycle))
      return;
    if (user) begin
      if (in_frame)
        end_frame(cycle, 1'b1);
      frame_sizes(cycle, sizes);
      in_frame = 1'b1;
      frame_tracked = sizes.size() == 1;
      if (!frame_tracked) begin
        untracked_first.push_back(cycle);
        untracked_last.push_back(cycle + 2 * 2048 * 2048);
      end
      frame_width = int'(sizes[0][11:0]);
      frame_height = int'(sizes[0][23:12]);
      frame_line = 0;
      frame_beat = 0;
      frame_skipping = 1'b0;
      frame_first = cycle;
      frame_beats = 0;
      frame_last_beat = cycle - 1;
      frame_gapless = 1'b1;
    end
    if (!in_frame || !frame_tracked)
      return;
    if (frame_skipping) begin
      if (last)
        frame_skipping = 1'b0;
      return;
    end
    frame_beats++;
    if (cycle != frame_last_beat + 1)
      frame_gapless = 1'b0;
    frame_last_beat = cycle;
    if (last || frame_beat >= frame_width / 2 - 1) begin
      frame_skipping = !last;
      frame_line++;
      frame_beat = 0;
      if (frame_line >= frame_height)
        end_frame(cycle, 1'b0);
    end else begin
      frame_beat++;
    end
  endtask

  // clocks
  initial begin
    wait (case_ready);
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #3.0;
    forever begin
      ring_clk = 1'b1;
      #20.0;
      ring_clk = 1'b0;
      #20.0;
    end
  end

  // pixel stream and core reset
  int  pixel_next = 0;
  bit  reset_was_low = 1'b1;

  task automatic drive_cycle(int cycle);
    bit low = core_reset_low(cycle);
    rst_n = !low;
    scan_mode = scan_mode_high(cycle);
    if (low && !reset_was_low)
      core_reset_begins(cycle);
    reset_was_low = low;

    if (pixel_next < pixel_count && int'(pixel_words[pixel_next][47:24]) == cycle) begin
      s_axis_tvalid = 1'b1;
      s_axis_tdata = pixel_words[pixel_next][15:0];
      s_axis_tuser = pixel_words[pixel_next][17];
      s_axis_tlast = pixel_words[pixel_next][16];
      intake_beat(cycle, pixel_words[pixel_next][17], pixel_words[pixel_next][16]);
      pixel_next++;
    end else begin
      s_axis_tvalid = 1'b0;
      s_axis_tdata = '0;
      s_axis_tuser = 1'b0;
      s_axis_tlast = 1'b0;
    end
  endtask

  // both resets fall just after the start so that every asynchronous reset sees an edge
  initial forever begin
    wait (case_ready);
    core_reset_begins(1);
    #0.5;
    ring_rst_n = 1'b0;
    drive_cycle(1);
    while (case_ready) begin
      @(posedge clk);
      if (!case_ready)
        break;
      clock_edges++;
      #1.0;
      drive_cycle(clock_edges + 1);
    end
  end

  // result stream
  int  expected_next = 0;
  bit  header_next = 1'b1;
  int  beats_seen = 0;
  int  headers_seen = 0;
  int  worst_latency = -1;
  int  fit_done_cycles = -1;
  int  unchecked_headers = 0;
  int  packet_frame = -1;
  int  packet_errors = 0;
  bit  packet_valid = 1'b0;
  longint gapless_beats = 0;
  longint gapless_cycles = 0;

  function automatic int frame_ending(int cycle);
    for (int i = frames.size() - 1; i >= 0; i--) begin
      if (frames[i].end_cycle == cycle)
        return i;
      if (frames[i].end_cycle < cycle)
        return -1;
    end
    return -1;
  endfunction

  function automatic bit untracked_end(int cycle);
    foreach (untracked_first[i])
      if (cycle >= untracked_first[i] && cycle <= untracked_last[i])
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic int nearest_latency(int header_cycle);
    int best = -1;
    foreach (frames[i])
      if (frames[i].end_cycle < header_cycle)
        if (best < 0 || (header_cycle - frames[i].end_cycle - LATENCY) ** 2 < (best - LATENCY) ** 2)
          best = header_cycle - frames[i].end_cycle;
    return best;
  endfunction

  task automatic note_latency(int latency);
    if (worst_latency < 0 || (latency - LATENCY) ** 2 > (worst_latency - LATENCY) ** 2)
      worst_latency = latency;
  endtask

  task automatic check_model_beat(int cycle, logic [63:0] data);
    if (data[63:62] == 2'd0 && frame_ending(cycle - LATENCY) < 0) begin
      if (untracked_end(cycle - LATENCY))
        unchecked_headers++;
      else
        fail($sformatf("cycle %0d: expect.hex has a header that is not %0d cycles after a frame's last pixel", cycle, LATENCY));
    end
    if (data[63:62] == 2'd1 && data[61:59] == 3'd0 && data[50:39] > LAST_FIT_FINISH)
      fail($sformatf("cycle %0d: expect.hex has a fit finish of %0d cycles", cycle, data[50:39]));
  endtask

  task automatic check_port_beat(int cycle, logic [63:0] data, logic last);
    int frame_index;
    int latency;
    if (header_next && data[63:62] != 2'd0)
      fail($sformatf("cycle %0d: first beat after tlast or reset is not a header: %s", cycle, beat_text(data, last)));
    if (!header_next && data[63:62] == 2'd0)
      fail($sformatf("cycle %0d: header inside a packet: %s", cycle, beat_text(data, last)));
    if (data[63:62] == 2'd3)
      fail($sformatf("cycle %0d: reserved beat type: %s", cycle, beat_text(data, last)));
    if (data[63:62] == 2'd1 && data[61:59] == 3'd0) begin
      if (data[50:39] > LAST_FIT_FINISH)
        fail($sformatf("cycle %0d: fit finish of %0d cycles is after the launch", cycle, data[50:39]));
      if (int'(data[50:39]) > fit_done_cycles)
        fit_done_cycles = int'(data[50:39]);
    end
    if (data[63:62] == 2'd0) begin
      headers_seen++;
      frame_index = frame_ending(cycle - LATENCY);
      if (frame_index >= 0) begin
        note_latency(LATENCY);
      end else if (untracked_end(cycle - LATENCY)) begin
        unchecked_headers++;
      end else begin
        latency = nearest_latency(cycle);
        if (latency >= 0) begin
          fail($sformatf("cycle %0d: header is %0d cycles after the nearest frame end, not %0d", cycle, latency, LATENCY));
          note_latency(latency);
        end else begin
          fail($sformatf("cycle %0d: header with no frame end before it", cycle));
        end
      end
      packet_frame = frame_index;
      packet_valid = data[50];
    end
  endtask

  task automatic packet_ends();
    frame_t frame;
    if (packet_frame >= 0 && packet_valid && errors == packet_errors) begin
      frame = frames[packet_frame];
      if (frame.gapless && !frame.cut) begin
        gapless_beats += frame.beats;
        gapless_cycles += frame.end_cycle - frame.first_cycle + 1;
      end
    end
    packet_frame = -1;
  endtask

  task automatic check_cycle(int cycle);
    logic        valid;
    logic        last;
    logic [63:0] data;
    logic [63:0] expected_data;
    logic        expected_last;
    bit          listed;

    valid = m_axis_tvalid;
    last = m_axis_tlast;
    data = m_axis_tdata;

    if (scan_mode === 1'b0 && scan_out !== 8'h00)
      fail($sformatf("cycle %0d: scan_out is %b outside scan mode", cycle, scan_out));
    if (valid !== 1'b0 && valid !== 1'b1)
      fail($sformatf("cycle %0d: m_axis_tvalid is unknown", cycle));
    if (valid !== 1'b1 && last !== 1'b0)
      fail($sformatf("cycle %0d: m_axis_tlast without a valid beat", cycle));
    if (valid === 1'b1 && core_in_reset(cycle))
      fail($sformatf("cycle %0d: result beat while the core is in reset: %s", cycle, beat_text(data, last)));

    while (expected_next < expected_count && int'(expected_words[expected_next][99:68]) < cycle) begin
      fail($sformatf("cycle %0d: expected beat %0d did not come: %s", int'(expected_words[expected_next][99:68]),
                     expected_next, beat_text(expected_words[expected_next][63:0], expected_words[expected_next][64])));
      expected_next++;
    end
    listed = expected_next < expected_count && int'(expected_words[expected_next][99:68]) == cycle;
    if (listed) begin
      expected_data = expected_words[expected_next][63:0];
      expected_last = expected_words[expected_next][64];
      check_model_beat(cycle, expected_data);
    end

    if (valid === 1'b1) begin
      beats_seen++;
      if (data[63:62] == 2'd0) begin
        packet_errors = errors;
      end
      check_port_beat(cycle, data, last);
      if (!listed)
        fail($sformatf("cycle %0d: beat not in expect.hex: %s", cycle, beat_text(data, last)));
      else if (data !== expected_data || last !== expected_last)
        fail($sformatf("cycle %0d beat %0d: expected %s, got %s", cycle, expected_next,
                       beat_text(expected_data, expected_last), beat_text(data, last)));
      if (listed)
        expected_next++;
      header_next = last === 1'b1;
      if (last === 1'b1)
        packet_ends();
    end else if (listed) begin
      fail($sformatf("cycle %0d: expected beat %0d did not come: %s", cycle, expected_next,
                     beat_text(expected_data, expected_last)));
      expected_next++;
    end

    if (core_in_reset(cycle)) begin
      header_next = 1'b1;
      packet_frame = -1;
    end

    if (cycle == end_cycle)
      end_test();
  endtask

  // a later test starts on a falling clk edge, which belongs to the test before
  initial forever begin
    wait (case_ready);
    #1.0;
    while (case_ready) begin
      @(negedge clk);
      if (case_ready)
        check_cycle(clock_edges + 1);
    end
  end

  // register ring
  logic [767:0] ring_image;
  int  ring_edges = 0;
  int  ring_edge_cycle = 0;
  int  ring_reset_end = 3;
  int  last_update_edge = -1000;
  int  last_ring_reset_edge = -1000;
  int  operation_next = 0;
  int  sequence_kind = -1;
  int  sequence_step = 0;
  int  sequence_argument = 0;
  int  readout_position = -1;
  logic [63:0] readout;
  int  status_next = 0;
  int  captures = 0;

  task automatic ring_edge_taken(int edge_number);
    transfer_t transfer;
    if (ring_rst_n !== 1'b1) begin
      ring_image = default_image();
      return;
    end
    if (ring_capture)
      ring_image[767:704] = status_next < status_count ? status_words[status_next] : '0;
    else if (ring_shift)
      ring_image = {ring_image[766:0], ring_si};
    if (ring_shift || ring_capture)
      foreach (transfers[i])
        if (transfers[i].ring_edge >= edge_number - HOLD_EDGES && transfers[i].ring_edge < edge_number)
          transfers[i].dropped = 1'b1;
    if (ring_update) begin
      if (edge_number - last_update_edge <= SURE_IGNORED_EDGES && last_update_edge > last_ring_reset_edge)
        return;
      transfer.size = ring_image[23:0];
      transfer.ring_edge = edge_number;
      transfer.cycle = reset_release(ring_edge_cycle + 1);
      transfer.certain = edge_number - last_update_edge >= HANDSHAKE_EDGES &&
                         edge_number - last_ring_reset_edge >= HANDSHAKE_EDGES;
      transfer.dropped = 1'b0;
      transfers.push_back(transfer);
      last_update_edge = edge_number;
    end
  endtask

  task automatic ring_reset_begins(int edge_number, int length);
    ring_rst_n = 1'b0;
    if (edge_number + length > ring_reset_end)
      ring_reset_end = edge_number + length;
    foreach (transfers[i])
      if (transfers[i].ring_edge > edge_number - HANDSHAKE_EDGES)
        transfers[i].certain = 1'b0;
    last_ring_reset_edge = edge_number + length;
  endtask

  task automatic compare_capture();
    captures++;
    if (status_next >= status_count) begin
      fail($sformatf("cycle %0d: capture %0d has no line in status.hex, read %s", clock_edges, captures,
                     status_text(readout)));
    end else begin
      if (readout !== status_words[status_next])
        fail($sformatf("cycle %0d capture %0d: expected status %s, got %s", clock_edges, captures,
                       status_text(status_words[status_next]), status_text(readout)));
      status_next++;
    end
  endtask

  task automatic sequence_drive();
    ring_shift = 1'b0;
    ring_capture = 1'b0;
    ring_update = 1'b0;
    ring_si = 1'b0;
    case (sequence_kind)
      KIND_LOAD:
        if (sequence_step < 768) begin
          ring_shift = 1'b1;
          ring_si = ring_words[sequence_argument][767 - sequence_step];
        end else if (sequence_step == 768) begin
          ring_update = 1'b1;
        end
      KIND_CAPTURE:
        if (sequence_step == 0) begin
          ring_capture = 1'b1;
        end else if (sequence_step <= 64) begin
          ring_shift = 1'b1;
          readout_position = 64 - sequence_step;
        end
      KIND_UPDATE:
        if (sequence_step == 0)
          ring_update = 1'b1;
      KIND_SHIFT:
        if (sequence_step == 0)
          ring_shift = 1'b1;
      default: ;
    endcase
  endtask

  function automatic int sequence_length(int kind);
    case (kind)
      KIND_LOAD: return 769;
      KIND_CAPTURE: return 65;
      default: return 1;
    endcase
  endfunction

  // an image load starts in its own cycle, so its first shift is taken by the next ring edge
  function automatic bit operation_due(int index, int edge_number);
    if (operation_kind[index] == KIND_LOAD)
      return period_ns * (real'(operation_cycle[index]) - 0.5) < 3.0 + 40.0 * real'(edge_number);
    return operation_cycle[index] <= ring_edge_cycle;
  endfunction

  task automatic ring_step(int edge_number);
    if (ring_rst_n !== 1'b1 && edge_number >= ring_reset_end)
      ring_rst_n = 1'b1;

    if (sequence_kind >= 0) begin
      sequence_step++;
      if (sequence_step >= sequence_length(sequence_kind)) begin
        if (sequence_kind == KIND_CAPTURE)
          compare_capture();
        sequence_kind = -1;
      end
    end
    sequence_drive();

    for (int i = operation_next; i < operation_cycle.size() && operation_cycle[i] <= ring_edge_cycle + 8; i++) begin
      if (operation_started[i] || !operation_due(i, edge_number))
        continue;
      operation_started[i] = 1'b1;
      case (operation_kind[i])
        KIND_RING_RESET:
          ring_reset_begins(edge_number, operation_argument[i]);
        default:
          if (sequence_kind >= 0) begin
            fail($sformatf("cycle %0d: ring operation of kind %0d starts while another is shifting",
                           operation_cycle[i], operation_kind[i]));
          end else begin
            sequence_kind = operation_kind[i];
            sequence_argument = operation_argument[i];
            sequence_step = 0;
            sequence_drive();
          end
      endcase
    end
    while (operation_next < operation_cycle.size() && operation_started[operation_next])
      operation_next++;
  endtask

  initial forever begin
    wait (case_ready);
    while (case_ready) begin
      @(posedge ring_clk);
      if (!case_ready)
        break;
      ring_edges++;
      ring_edge_cycle = clock_edges;
      ring_edge_taken(ring_edges);
      #1.0;
      ring_step(ring_edges);
      @(negedge ring_clk);
      if (readout_position >= 0) begin
        readout[readout_position] = ring_so;
        readout_position = -1;
      end
    end
  end

  realtime ring_edge_time = -1.0;

  always @(posedge ring_clk)
    ring_edge_time = $realtime;

  always @(ring_so)
    if (case_ready && $realtime - origin > 1.0 && $realtime != ring_edge_time && ring_rst_n === 1'b1)
      fail($sformatf("ring_so changed at %0.3f ns, between ring clock edges", $realtime));

  // end of test
  task automatic end_test();
    if (expected_next < expected_count)
      fail($sformatf("end of test: %0d expected beats did not come, the first at cycle %0d: %s",
                     expected_count - expected_next, int'(expected_words[expected_next][99:68]),
                     beat_text(expected_words[expected_next][63:0], expected_words[expected_next][64])));
    if (status_next < status_count)
      fail($sformatf("end of test: %0d lines of status.hex were not compared", status_count - status_next));
    if (pixel_next < pixel_count)
      fail($sformatf("end of test: %0d pixel beats lie after it", pixel_count - pixel_next));
    if (operation_next < operation_cycle.size() || sequence_kind >= 0)
      fail("end of test: a ring operation had not finished");

    $display("test %s: beats %0d, headers %0d, captures %0d, frames tracked %0d, headers not tracked %0d, errors so far %0d",
             test_name, beats_seen, headers_seen, captures, frames_tracked, unchecked_headers, errors);
    case_ready = 1'b0;
    run_over = 1'b1;
  endtask

  // figures cover every test of the run
  task automatic finish_run();
    if (worst_latency >= 0)
      $display("FIGURE result_latency_cycles %0d", worst_latency);
    if (fit_done_cycles >= 0)
      $display("FIGURE fit_done_cycles %0d", fit_done_cycles);
    if (gapless_cycles > 0)
      $display("FIGURE pixels_per_cycle %0.3f", 2.0 * real'(gapless_beats) / real'(gapless_cycles));
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in test %s", errors, test_list);
      $error("%0d errors", errors);
    end
    $finish;
  endtask

  // tests of one run, +test=NAME or +test=NAME1+NAME2
  string test_names[$];

  task automatic split_tests();
    int first = 0;
    for (int i = 0; i <= test_list.len(); i++)
      if (i == test_list.len() || test_list[i] == "+") begin
        if (i == first)
          fail($sformatf("empty test name in +test=%s", test_list));
        else
          test_names.push_back(test_list.substr(first, i - 1));
        first = i + 1;
      end
  endtask

  // a later test starts where both clocks have their phase of time 0 again, as the case timing assumes
  function automatic longint aligned_start(realtime now);
    longint clk_ps = 2 * longint'(period_ns * 500.0);
    longint ring_ps = 40000;
    longint a = clk_ps;
    longint b = ring_ps;
    longint rest;
    longint common;
    while (b != 0) begin
      rest = a % b;
      a = b;
      b = rest;
    end
    common = clk_ps / a * ring_ps;
    if (common > 64'd1_000_000_000)
      return 0;
    return (longint'(now * 1000.0) / common + 1) * common;
  endfunction

  task automatic reset_bench();
    s_axis_tvalid = 1'b0;
    s_axis_tdata = '0;
    s_axis_tuser = 1'b0;
    s_axis_tlast = 1'b0;
    ring_si = 1'b0;
    ring_shift = 1'b0;
    ring_capture = 1'b0;
    ring_update = 1'b0;
    scan_mode = 1'b0;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;

    pixel_count = 0;
    ring_count = 0;
    control_count = 0;
    expected_count = 0;
    status_count = 0;
    end_cycle = 0;
    run_over = 1'b0;
    clock_edges = 0;
    reset_first.delete();
    reset_length.delete();
    scan_first.delete();
    scan_length.delete();
    operation_cycle.delete();
    operation_kind.delete();
    operation_argument.delete();
    operation_started.delete();
    transfers.delete();
    staged_sizes.delete();

    frames.delete();
    untracked_first.delete();
    untracked_last.delete();
    in_frame = 1'b0;
    frame_tracked = 1'b0;
    frame_width = 64;
    frame_height = 16;
    frame_line = 0;
    frame_beat = 0;
    frame_skipping = 1'b0;
    frame_first = 0;
    frame_beats = 0;
    frame_last_beat = 0;
    frame_gapless = 1'b0;
    ready_cycle = 0;
    frames_tracked = 0;
    pixel_next = 0;
    reset_was_low = 1'b1;

    expected_next = 0;
    header_next = 1'b1;
    beats_seen = 0;
    headers_seen = 0;
    unchecked_headers = 0;
    packet_frame = -1;
    packet_errors = errors;
    packet_valid = 1'b0;

    ring_image = default_image();
    ring_edges = 0;
    ring_edge_cycle = 0;
    ring_reset_end = 3;
    last_update_edge = -1000;
    last_ring_reset_edge = -1000;
    operation_next = 0;
    sequence_kind = -1;
    sequence_step = 0;
    sequence_argument = 0;
    readout_position = -1;
    status_next = 0;
    captures = 0;
    ring_edge_time = -1.0;
  endtask

  initial begin
    realtime deadline;
    longint  start_ps;
    int      errors_before;

    if (!$value$plusargs("test=%s", test_list))
      fail("no +test=<name> given");
    else
      split_tests();
    void'($value$plusargs("cases=%s", case_root));
    if ($value$plusargs("period_ns=%f", period_ns))
      if (period_ns < 2.5)
        fail($sformatf("clock period %f ns is too short for the bench", period_ns));
    if (errors != 0)
      finish_run();

    // each test from its own reset, as if it ran alone
    foreach (test_names[part]) begin
      if (part > 0) begin
        #100.0;
        start_ps = aligned_start($realtime);
        if (start_ps == 0) begin
          fail($sformatf("clock period %f ns has no common phase with the ring clock within 1 ms", period_ns));
          finish_run();
        end
        #(real'(start_ps) / 1000.0 - $realtime);
      end
      reset_bench();
      test_name = test_names[part];
      origin = $realtime;
      errors_before = errors;
      load_case();
      if (errors == errors_before)
        plan_case();
      if (errors != errors_before)
        finish_run();
      case_ready = 1'b1;
      deadline = origin + (real'(end_cycle) + WATCHDOG_CYCLES) * period_ns;
      while (!run_over && $realtime < deadline)
        #(100.0 * period_ns);
      if (!run_over) begin
        fail($sformatf("watchdog: end of test %s at cycle %0d not reached", test_name, end_cycle));
        finish_run();
      end
    end
    finish_run();
  end

endmodule
