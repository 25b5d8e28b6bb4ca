module ltl_sram_records (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic        write_enable,
  input  logic [7:0]  write_address,
  input  logic [47:0] write_data,
  input  logic        read_enable,
  input  logic [7:0]  read_address,
  output logic [47:0] read_data
);

  logic [47:0] macro_read_data;
  logic [7:0]  address;
  logic        read_only;

  // write wins
  assign read_only = read_enable & ~write_enable;
  assign address = write_enable ? write_address : read_address;

  RM_IHPSG13_1P_256x48_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       ((write_enable | read_enable) & ~scan_mode),
    .A_WEN       (write_enable),
    .A_REN       (read_only),
    .A_ADDR      (address),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_read_data),
    .A_BM        ({48{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (48'd0),
    .A_BIST_BM   (48'd0)
  );

  // read data flop at the macro pins
  // the macro holds its output between reads, so the flop is clocked only in the cycle after a read
  // and in the first cycle after a reset, when the free flop took the macro's output again
  logic read_taken;
  logic read_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_taken <= 1'b1;
    end else begin
      read_taken <= read_only & ~scan_mode;
    end
  end

  // gates are open while the reset is asserted, so that their registers take the reset value in simulation also
  // where the reset starts low and has no falling edge, and in scan shift
  logic gate_test;

  assign gate_test = scan_en | ~rst_n;

  ltl_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_taken),
    .test_enable (gate_test),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data <= '0;
    end else begin
      read_data <= macro_read_data;
    end
  end

endmodule
