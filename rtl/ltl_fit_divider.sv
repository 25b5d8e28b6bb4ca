module ltl_fit_divider (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               start,
  input  logic signed [47:0] numerator,
  input  logic [47:0]        denominator,
  input  logic [2:0]         tag,
  output logic               done,
  output logic [2:0]         done_tag,
  output logic signed [31:0] quotient
);

  // operands, taken in the start cycle
  logic        negative_q;
  logic [47:0] divisor_q;
  logic [49:0] divisor3_q;
  logic [2:0]  tag_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      negative_q <= 1'b0;
      divisor_q <= '0;
      divisor3_q <= '0;
      tag_q <= '0;
    end else if (start) begin
      negative_q <= numerator[47];
      divisor_q <= denominator;
      divisor3_q <= {2'b00, denominator} + {1'b0, denominator, 1'b0};
      tag_q <= tag;
    end
  end

  // iteration, four quotient bits a cycle in two radix-4 steps
  logic        first_q;
  logic [3:0]  count_q;
  logic [47:0] remainder_q;
  logic [15:0] dividend_q;
  logic [31:0] quotient_q;
  logic        overflow_q;
  logic        iter_negative_q;
  logic [2:0]  iter_tag_q;

  function automatic logic [47:0] radix4_step(logic [47:0] remainder, logic [1:0] bits, logic [47:0] divisor,
                                              logic [49:0] divisor3, output logic [1:0] digit);
    logic [49:0] partial;
    logic [50:0] less1;
    logic [50:0] less2;
    logic [50:0] less3;
    partial = {remainder, bits};
    less1 = {1'b0, partial} - {3'b000, divisor};
    less2 = {1'b0, partial} - {2'b00, divisor, 1'b0};
    less3 = {1'b0, partial} - {1'b0, divisor3};
    if (!less3[50]) begin
      digit = 2'd3;
      return less3[47:0];
    end else if (!less2[50]) begin
      digit = 2'd2;
      return less2[47:0];
    end else if (!less1[50]) begin
      digit = 2'd1;
      return less1[47:0];
    end else begin
      digit = 2'd0;
      return partial[47:0];
    end
  endfunction

  logic [47:0] magnitude;
  logic [47:0] middle;
  logic [47:0] last;
  logic [1:0]  digit_high;
  logic [1:0]  digit_low;

  assign magnitude = numerator[47] ? 48'(-numerator) : numerator;

  always_comb begin
    middle = radix4_step(remainder_q, dividend_q[15:14], divisor_q, divisor3_q, digit_high);
    last = radix4_step(middle, dividend_q[13:12], divisor_q, divisor3_q, digit_low);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_q <= 1'b0;
      count_q <= '0;
      remainder_q <= '0;
      dividend_q <= '0;
      quotient_q <= '0;
      overflow_q <= 1'b0;
      iter_negative_q <= 1'b0;
      iter_tag_q <= '0;
    end else begin
      first_q <= start;
      if (start) begin
        count_q <= 4'd8;
      end else if (count_q != '0) begin
        count_q <= count_q - 4'd1;
      end
      // the numerator goes straight into the iteration, as the remainder of a finished division is never read
      if (start) begin
        remainder_q <= {16'd0, magnitude[47:16]};
        dividend_q <= magnitude[15:0];
      end else begin
        remainder_q <= last;
        dividend_q <= {dividend_q[11:0], 4'd0};
      end
      if (first_q) begin
        quotient_q <= {28'd0, digit_high, digit_low};
        overflow_q <= remainder_q >= divisor_q;
        iter_negative_q <= negative_q;
        iter_tag_q <= tag_q;
      end else begin
        quotient_q <= {quotient_q[27:0], digit_high, digit_low};
      end
    end
  end

  // sign and saturation
  logic done_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_q <= 1'b0;
    end else begin
      done_q <= count_q == 4'd1;
    end
  end

  logic        saturate;
  logic [31:0] negated;

  assign saturate = overflow_q || quotient_q[31];
  assign done = done_q;
  assign done_tag = iter_tag_q;

  // negation as an or-prefix, every bit above the lowest one flips
  always_comb begin
    negated[0] = quotient_q[0];
    for (int i = 1; i < 32; i++) begin
      negated[i] = quotient_q[i] ^ (|(quotient_q & ((32'd1 << i) - 32'd1)));
    end
  end

  always_comb begin
    if (saturate) begin
      quotient = iter_negative_q ? 32'sh8000_0000 : 32'sh7fff_ffff;
    end else if (iter_negative_q) begin
      quotient = $signed(negated);
    end else begin
      quotient = $signed(quotient_q);
    end
  end

endmodule
