// Signed 16x16 multiplier

module viu_mul16 (
  input  wire        clk,
  input  wire        scan_en,
  input  wire        partial_enable,
  input  wire        sum_enable,
  input  wire [15:0] multiplicand,
  input  wire [15:0] multiplier,
  output reg  [31:0] product
);

  genvar digit;

  // Sign extension of the rows folded into one constant
  localparam [31:0] SIGN_CONSTANT = 32'hAAAB0000;

  // Recode the multiplier in radix 4
  wire [16:0] triplets = {multiplier, 1'b0};
  wire [16:0] multiplicand_ext = {multiplicand[15], multiplicand};
  wire [16:0] multiplicand_double = {multiplicand, 1'b0};
  wire [31:0] rows [0:7];
  wire [7:0]  negate;

  generate
    for (digit = 0; digit < 8; digit = digit + 1) begin : g_digit
      wire [2:0]  bits = triplets[2*digit +: 3];
      wire        one = bits[1] ^ bits[0];
      wire        two = (bits[2] & ~bits[1] & ~bits[0]) | (~bits[2] & bits[1] & bits[0]);
      wire [16:0] magnitude = (multiplicand_ext & {17{one}}) | (multiplicand_double & {17{two}});
      wire [16:0] signed_row = magnitude ^ {17{bits[2]}};

      assign negate[digit] = bits[2];

      // Place the row with its sign bit inverted
      if (digit == 0) begin : g_low
        assign rows[digit] = {15'b0, ~signed_row[16], signed_row[15:0]};
      end else begin : g_shifted
        assign rows[digit] = {{(15 - 2*digit){1'b0}}, ~signed_row[16], signed_row[15:0], {(2*digit){1'b0}}};
      end
    end
  endgenerate

  // Merge negation bits with the sign constant
  wire [31:0] correction = SIGN_CONSTANT | {17'b0, negate[7], 1'b0, negate[6], 1'b0, negate[5], 1'b0, negate[4], 1'b0,
                                             negate[3], 1'b0, negate[2], 1'b0, negate[1], 1'b0, negate[0]};

  // Compress nine rows to two
  wire [31:0] sum_1a = rows[0] ^ rows[1] ^ rows[2];
  wire [31:0] carry_1a = {(rows[0][30:0] & rows[1][30:0]) | (rows[0][30:0] & rows[2][30:0]) | (rows[1][30:0] & rows[2][30:0]), 1'b0};
  wire [31:0] sum_1b = rows[3] ^ rows[4] ^ rows[5];
  wire [31:0] carry_1b = {(rows[3][30:0] & rows[4][30:0]) | (rows[3][30:0] & rows[5][30:0]) | (rows[4][30:0] & rows[5][30:0]), 1'b0};
  wire [31:0] sum_1c = rows[6] ^ rows[7] ^ correction;
  wire [31:0] carry_1c = {(rows[6][30:0] & rows[7][30:0]) | (rows[6][30:0] & correction[30:0]) | (rows[7][30:0] & correction[30:0]), 1'b0};

  wire [31:0] sum_2a = sum_1a ^ carry_1a ^ sum_1b;
  wire [31:0] carry_2a = {(sum_1a[30:0] & carry_1a[30:0]) | (sum_1a[30:0] & sum_1b[30:0]) | (carry_1a[30:0] & sum_1b[30:0]), 1'b0};
  wire [31:0] sum_2b = carry_1b ^ sum_1c ^ carry_1c;
  wire [31:0] carry_2b = {(carry_1b[30:0] & sum_1c[30:0]) | (carry_1b[30:0] & carry_1c[30:0]) | (sum_1c[30:0] & carry_1c[30:0]), 1'b0};

  wire [31:0] sum_3 = sum_2a ^ carry_2a ^ sum_2b;
  wire [31:0] carry_3 = {(sum_2a[30:0] & carry_2a[30:0]) | (sum_2a[30:0] & sum_2b[30:0]) | (carry_2a[30:0] & sum_2b[30:0]), 1'b0};

  wire [31:0] sum_4 = sum_3 ^ carry_3 ^ carry_2b;
  wire [31:0] carry_4 = {(sum_3[30:0] & carry_3[30:0]) | (sum_3[30:0] & carry_2b[30:0]) | (carry_3[30:0] & carry_2b[30:0]), 1'b0};

  // Gate both stages
  wire partial_clk;
  wire sum_clk;

  viu_clock_gate u_gate_partial (
    .clk         (clk),
    .enable      (partial_enable),
    .test_enable (scan_en),
    .gated_clk   (partial_clk)
  );

  viu_clock_gate u_gate_sum (
    .clk         (clk),
    .enable      (sum_enable),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  // Hold the carry-save pair
  reg [31:0] partial_sum;
  reg [31:0] partial_carry;

  always @(posedge partial_clk) begin
    partial_sum <= sum_4;
    partial_carry <= carry_4;
  end

  // Add the pair
  always @(posedge sum_clk) begin
    product <= partial_sum + partial_carry;
  end

endmodule
