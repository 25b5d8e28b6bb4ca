`timescale 1ns / 1ps

module four_state_tb;

  localparam int RESET_RING_CYCLES = 8;
  localparam int RUN_CYCLES = 1000;

  logic        clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        rst_n;
  logic        ring_rst_n;
  logic        m_axis_tvalid;
  logic [63:0] m_axis_tdata;
  logic        m_axis_tlast;
  logic        ring_so;
  logic [7:0]  scan_out;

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
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out)
  );

  always #4.255 clk = ~clk;
  always #20 ring_clk = ~ring_clk;

  bit checking = 1'b0;
  int checks = 0;
  int unknown = 0;

  task automatic check(string clock);
    if (!checking) begin
      return;
    end
    checks++;
    if ($isunknown({m_axis_tvalid, m_axis_tlast, ring_so, scan_out})
        || (m_axis_tvalid === 1'b1 && $isunknown(m_axis_tdata))) begin
      unknown++;
      if (unknown <= 10) begin
        $error("unknown output at %t on %s: m_axis_tvalid %b m_axis_tlast %b ring_so %b scan_out %b m_axis_tdata %h",
               $time, clock, m_axis_tvalid, m_axis_tlast, ring_so, scan_out, m_axis_tdata);
      end
    end
  endtask

  always @(negedge clk) check("clk");
  always @(negedge ring_clk) check("ring_clk");

  // both resets from an unknown start, then idle with no traffic
  initial begin
    $timeformat(-9, 2, " ns", 0);
    rst_n = 1'bx;
    ring_rst_n = 1'bx;
    #1;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (2) @(posedge ring_clk);
    checking = 1'b1;
    repeat (RESET_RING_CYCLES) @(posedge ring_clk);
    #3;
    ring_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    repeat (RUN_CYCLES) @(posedge clk);
    #1;
    if (unknown != 0) begin
      $display("FOUR STATE FAIL: %0d of %0d samples had an unknown control output", unknown, checks);
      $fatal(1);
    end
    $display("FOUR STATE PASS: %0d samples over %0d core cycles after reset, no unknown control output", checks,
             RUN_CYCLES);
    $finish;
  end

endmodule
