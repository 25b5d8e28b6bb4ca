`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int MAX_CYCLES = 8192;
  localparam int LEAD = 16;
  localparam int MARKER_GAP = 32;
  localparam int MARGIN = 64;
  localparam int FUNCTIONAL_CYCLES = 200;

  logic        clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;
  logic        m_axis_tvalid;
  logic [63:0] m_axis_tdata;
  logic        m_axis_tlast;
  logic        ring_so;

  ltl dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .s_axis_tvalid (1'b0),
    .s_axis_tdata  (16'd0),
    .s_axis_tuser  (1'b0),
    .s_axis_tlast  (1'b0),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tlast  (m_axis_tlast),
    .ring_si       (1'b0),
    .ring_so       (ring_so),
    .ring_shift    (1'b0),
    .ring_capture  (1'b0),
    .ring_update   (1'b0),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // shift clocks, both at 40 ns and in phase
  always #20 clk = ~clk;
  always #20 ring_clk = ~ring_clk;

  int length [CHAINS];
  bit stream [CHAINS][MAX_CYCLES];
  int errors [CHAINS];
  int marker_seen [CHAINS];
  int first_error [CHAINS];
  bit first_expected [CHAINS];
  int longest;
  int cycles;
  int marker;
  int seed;
  int flops;
  int functional_errors;
  logic [7:0] full_chains;
  int failed_chains;

  initial begin
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    longest = 0;
    flops = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])) begin
        $display("SCAN SHIFT FAIL: no length given for chain %0d", chain);
        $fatal(1);
      end
      longest = length[chain] > longest ? length[chain] : longest;
      flops += length[chain];
    end

    // stream of zeros, one marker bit, a gap of zeros, then random bits through the whole chain
    marker = longest + LEAD;
    cycles = marker + MARKER_GAP + longest + MARGIN;
    if (cycles > MAX_CYCLES) begin
      $display("SCAN SHIFT FAIL: chains of %0d flops exceed the testbench's %0d cycles", longest, MAX_CYCLES);
      $fatal(1);
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int cycle = 0; cycle < cycles; cycle++) begin
        if (cycle < marker + MARKER_GAP) begin
          stream[chain][cycle] = cycle == marker;
        end else begin
          stream[chain][cycle] = 1'($urandom);
        end
      end
      errors[chain] = 0;
      marker_seen[chain] = -1;
      first_error[chain] = -1;
    end

    // reset in functional mode
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (8) @(negedge clk);

    // shift mode
    scan_mode = 1'b1;
    scan_en = 1'b1;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      if (cycle > 0) begin
        for (int chain = 0; chain < CHAINS; chain++) begin
          check(chain, cycle - 1);
        end
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = stream[chain][cycle];
      end
    end
    @(negedge clk);
    for (int chain = 0; chain < CHAINS; chain++) begin
      check(chain, cycles - 1);
    end

    // every chain full of ones, then functional mode, where the ones reach the scan outputs but not the ports
    scan_in = 8'hff;
    repeat (longest) @(negedge clk);
    full_chains = scan_out;
    functional_errors = 0;
    scan_mode = 1'b0;
    repeat (FUNCTIONAL_CYCLES) begin
      @(negedge clk);
      if (scan_out !== 8'd0) begin
        functional_errors++;
      end
    end

    // results
    failed_chains = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (errors[chain] != 0 || marker_seen[chain] != length[chain]) begin
        failed_chains++;
        $display("chain %0d: %0d flops, marker out after %0d shifts, %0d wrong bits, first after edge %0d (expected %0b)",
                 chain, length[chain], marker_seen[chain], errors[chain], first_error[chain], first_expected[chain]);
      end else begin
        $display("chain %0d: %0d flops, marker out after %0d shifts, %0d bits checked", chain, length[chain],
                 marker_seen[chain], cycles - length[chain] + 1);
      end
    end
    if (full_chains !== 8'hff) begin
      $display("scan_out %b after shifting in ones", full_chains);
    end
    if (failed_chains != 0 || functional_errors != 0 || full_chains !== 8'hff) begin
      $display("SCAN SHIFT FAIL: %0d of %0d chains wrong, scan_out not 0 in %0d of %0d functional cycles", failed_chains,
               CHAINS, functional_errors, FUNCTIONAL_CYCLES);
      $fatal(1);
    end
    $display("SCAN SHIFT PASS: %0d chains, %0d flops, %0d shift cycles, scan_out 0 without scan_mode", CHAINS, flops,
             cycles);
    $finish;
  end

  // the bit taken at edge n leaves a chain of length L after edge n + L - 1
  task automatic check(int chain, int edge_index);
    int source;
    bit expected;
    source = edge_index - length[chain] + 1;
    if (scan_out[chain] === 1'b1 && marker_seen[chain] < 0 && edge_index >= marker) begin
      marker_seen[chain] = edge_index - marker + 1;
    end
    if (source < 0) begin
      return;
    end
    expected = stream[chain][source];
    if (scan_out[chain] !== expected) begin
      if (errors[chain] == 0) begin
        first_error[chain] = edge_index;
        first_expected[chain] = expected;
      end
      errors[chain]++;
    end
  endtask

endmodule
