module ltl_fit_multiplier (
  input  logic               clk,
  input  logic               rst_n,
  input  logic signed [31:0] factor,
  input  logic signed [47:0] value,
  input  logic [1:0]         scale,
  output logic signed [47:0] product
);

  localparam int DIGITS = 16;
  localparam int ROWS = DIGITS + 2;
  localparam int WIDTH = 80;
  localparam int LOW = 16;

  // scale codes
  localparam logic [1:0] SCALE_FRACTION = 2'd0;
  localparam logic [1:0] SCALE_EXACT = 2'd1;
  localparam logic [1:0] SCALE_LEFT12 = 2'd2;

  // sign correction of the booth rows, sum of -2^(48+2i) modulo 2^80
  function automatic logic [WIDTH-1:0] sign_correction();
    logic [WIDTH-1:0] total;
    total = '0;
    for (int i = 0; i < DIGITS; i++) begin
      total = total - (WIDTH'(1) << (48 + 2 * i));
    end
    return total;
  endfunction

  localparam logic [WIDTH-1:0] CORRECTION = sign_correction();

  logic signed [31:0] factor_q;
  logic signed [47:0] value_q;
  logic [1:0]         scale_q;
  logic [1:0]         scale_sum_q;
  logic [WIDTH-1:LOW] sum_q;
  logic [WIDTH-1:LOW] carry_q;
  logic [LOW-1:0]     low_q;
  logic               low_carry_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      factor_q <= '0;
      value_q <= '0;
      scale_q <= '0;
    end else begin
      factor_q <= factor;
      value_q <= value;
      scale_q <= scale;
    end
  end

  // booth rows
  logic [WIDTH-1:0] rows [ROWS];

  always_comb begin
    logic [32:0] bits;
    logic [48:0] single;
    logic [48:0] double;
    logic [48:0] magnitude;
    logic [48:0] row;
    logic [WIDTH-1:0] negatives;
    bits = {factor_q, 1'b0};
    single = {value_q[47], value_q};
    double = {value_q, 1'b0};
    negatives = '0;
    for (int i = 0; i < DIGITS; i++) begin
      logic one;
      logic two;
      logic negative;
      negative = bits[2 * i + 2];
      one = bits[2 * i + 1] ^ bits[2 * i];
      two = (bits[2 * i + 2] & ~bits[2 * i + 1] & ~bits[2 * i]) | (~bits[2 * i + 2] & bits[2 * i + 1] & bits[2 * i]);
      magnitude = one ? single : (two ? double : '0);
      row = negative ? ~magnitude : magnitude;
      rows[i] = WIDTH'({~row[48], row[47:0]}) << (2 * i);
      negatives[2 * i] = negative;
    end
    rows[DIGITS] = negatives;
    rows[DIGITS + 1] = CORRECTION;
  end

  // carry-save reduction, 18 rows to 2 in six levels
  logic [WIDTH-1:0] level1 [12];
  logic [WIDTH-1:0] level2 [8];
  logic [WIDTH-1:0] level3 [6];
  logic [WIDTH-1:0] level4 [4];
  logic [WIDTH-1:0] level5 [3];
  logic [WIDTH-1:0] level6 [2];

  function automatic logic [WIDTH-1:0] csa_sum(logic [WIDTH-1:0] a, logic [WIDTH-1:0] b, logic [WIDTH-1:0] c);
    return a ^ b ^ c;
  endfunction

  function automatic logic [WIDTH-1:0] csa_carry(logic [WIDTH-1:0] a, logic [WIDTH-1:0] b, logic [WIDTH-1:0] c);
    return ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  always_comb begin
    for (int g = 0; g < 6; g++) begin
      level1[2 * g] = csa_sum(rows[3 * g], rows[3 * g + 1], rows[3 * g + 2]);
      level1[2 * g + 1] = csa_carry(rows[3 * g], rows[3 * g + 1], rows[3 * g + 2]);
    end
    for (int g = 0; g < 4; g++) begin
      level2[2 * g] = csa_sum(level1[3 * g], level1[3 * g + 1], level1[3 * g + 2]);
      level2[2 * g + 1] = csa_carry(level1[3 * g], level1[3 * g + 1], level1[3 * g + 2]);
    end
    for (int g = 0; g < 2; g++) begin
      level3[2 * g] = csa_sum(level2[3 * g], level2[3 * g + 1], level2[3 * g + 2]);
      level3[2 * g + 1] = csa_carry(level2[3 * g], level2[3 * g + 1], level2[3 * g + 2]);
    end
    level3[4] = level2[6];
    level3[5] = level2[7];
    for (int g = 0; g < 2; g++) begin
      level4[2 * g] = csa_sum(level3[3 * g], level3[3 * g + 1], level3[3 * g + 2]);
      level4[2 * g + 1] = csa_carry(level3[3 * g], level3[3 * g + 1], level3[3 * g + 2]);
    end
    level5[0] = csa_sum(level4[0], level4[1], level4[2]);
    level5[1] = csa_carry(level4[0], level4[1], level4[2]);
    level5[2] = level4[3];
    level6[0] = csa_sum(level5[0], level5[1], level5[2]);
    level6[1] = csa_carry(level5[0], level5[1], level5[2]);
  end

  // the low bits are added here, so the final add keeps only their carry
  logic [LOW:0] low;

  assign low = (LOW + 1)'(level6[0][LOW-1:0]) + (LOW + 1)'(level6[1][LOW-1:0]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_q <= '0;
      carry_q <= '0;
      low_q <= '0;
      low_carry_q <= 1'b0;
      scale_sum_q <= '0;
    end else begin
      sum_q <= level6[0][WIDTH-1:LOW];
      carry_q <= level6[1][WIDTH-1:LOW];
      low_q <= low[LOW-1:0];
      low_carry_q <= low[LOW];
      scale_sum_q <= scale_q;
    end
  end

  // final add, scale and saturation
  logic [WIDTH-1:0]   full;
  logic               fits;
  logic signed [47:0] scaled;

  always_comb begin
    full = {sum_q + carry_q + (WIDTH - LOW)'(low_carry_q), low_q};
    fits = (full[79:63] == '0) || (full[79:63] == '1);
    case (scale_sum_q)
      SCALE_FRACTION: begin
        if (fits) begin
          scaled = full[63:16];
        end else begin
          scaled = {full[79], {47{~full[79]}}};
        end
      end
      SCALE_EXACT: scaled = full[47:0];
      SCALE_LEFT12: scaled = {full[35:0], 12'd0};
      default: scaled = {full[31:0], 16'd0};
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product <= '0;
    end else begin
      product <= scaled;
    end
  end

endmodule
