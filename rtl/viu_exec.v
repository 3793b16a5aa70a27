// Execute section

module viu_exec #(
  parameter MUL_LANES = 16
) (
  input  wire         clk,
  input  wire         reset_n,
  input  wire         scan_en,

  // E1 operands
  input  wire [511:0] opa,
  input  wire [511:0] opb,

  // E1 control
  input  wire [1:0]   e1_valid,
  input  wire [1:0]   e1_hart,
  input  wire [7:0]   e1_op,
  input  wire [3:0]   e1_format,
  input  wire [1:0]   e1_round,
  input  wire [1:0]   e1_sat,
  input  wire [9:0]   e1_shift,
  input  wire [5:0]   e1_span,
  input  wire [1:0]   e1_shuf_a,
  input  wire [1:0]   e1_shuf_b,
  input  wire [1:0]   e1_clear,
  input  wire [5:0]   e1_pass,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire         e1_full,
  /* verilator lint_on UNUSEDSIGNAL */

  // E3 results
  output wire [511:0] e3_result,
  output wire [63:0]  e3_cmp,
  output wire [63:0]  e3_pass_bytes
);

  localparam [3:0] OP_MUL = 4'd9;
  localparam [3:0] OP_MAC = 4'd10;
  localparam [3:0] OP_ACC = 4'd11;

  localparam [1:0] FORMAT_64X8 = 2'd1;
  localparam [1:0] FORMAT_16X32 = 2'd2;

  genvar half;
  genvar lane;

  // Unit enables
  wire [1:0] e1_alu;
  wire [1:0] e1_mul;
  wire [1:0] e2_alu;
  wire [1:0] e2_mul;

  // E2 control
  reg [1:0] e2_valid;
  reg [1:0] e2_hart;
  reg [7:0] e2_op;
  reg [3:0] e2_format;
  reg [1:0] e2_round;
  reg [1:0] e2_sat;
  reg [9:0] e2_shift;
  reg [1:0] e2_clear;
  reg [5:0] e2_pass;

  // E3 control, decoded in E2
  // The lanes hold their own copies of hart, readout and count.
  reg [1:0]  e3_valid;
  reg [1:0]  e3_multiply;
  reg [1:0]  e3_accumulate;
  reg [1:0]  e3_byte_mode;
  reg [1:0]  e3_word_mode;
  reg [1:0]  e3_round;
  reg [1:0]  e3_sat;
  reg [1:0]  e3_clear;
  reg [15:0] e3_pass_hot;

  wire [1:0]  e2_multiply;
  wire [1:0]  e2_accumulate;
  wire [1:0]  e2_readout;
  wire [1:0]  e2_byte_mode;
  wire [1:0]  e2_word_mode;
  wire [9:0]  e2_count;
  wire [15:0] e2_pass_hot;

  generate
    for (half = 0; half < 2; half = half + 1) begin : g_half
      wire [3:0] op_1 = e1_op[4*half +: 4];
      wire [3:0] op_2 = e2_op[4*half +: 4];
      wire [1:0] format_2 = e2_format[2*half +: 2];
      wire [4:0] shift_2 = e2_shift[5*half +: 5];

      // Sort operations by unit
      assign e1_mul[half] = e1_valid[half] & ((op_1 == OP_MUL) | (op_1 == OP_MAC));
      assign e1_alu[half] = e1_valid[half] & ~e1_mul[half] & (op_1 != OP_ACC);
      assign e2_mul[half] = e2_valid[half] & ((op_2 == OP_MUL) | (op_2 == OP_MAC));
      assign e2_alu[half] = e2_valid[half] & ~e2_mul[half] & (op_2 != OP_ACC);

      // Decode E3 control a stage early
      assign e2_multiply[half] = (op_2 == OP_MUL);
      assign e2_accumulate[half] = (op_2 == OP_MAC);
      assign e2_readout[half] = (op_2 == OP_ACC);
      assign e2_byte_mode[half] = (format_2 == FORMAT_64X8);
      assign e2_word_mode[half] = (format_2 == FORMAT_16X32);

      // Take a VMUL count modulo 16 in 64x8
      assign e2_count[5*half +: 5] = (e2_multiply[half] && e2_byte_mode[half]) ? {1'b0, shift_2[3:0]} : shift_2;

      assign e2_pass_hot[8*half +: 8] = 8'b1 << e2_pass[3*half +: 3];
    end
  endgenerate

  // Step the valid bits
  always @(posedge clk) begin
    if (!reset_n) begin
      e2_valid <= 2'b00;
      e3_valid <= 2'b00;
    end else begin
      e2_valid <= e1_valid;
      e3_valid <= e2_valid;
    end
  end

  // Step the control fields
  always @(posedge clk) begin
    e2_hart <= e1_hart;
    e2_op <= e1_op;
    e2_format <= e1_format;
    e2_round <= e1_round;
    e2_sat <= e1_sat;
    e2_shift <= e1_shift;
    e2_clear <= e1_clear;
    e2_pass <= e1_pass;

    e3_multiply <= e2_multiply;
    e3_accumulate <= e2_accumulate;
    e3_byte_mode <= e2_byte_mode;
    e3_word_mode <= e2_word_mode;
    e3_round <= e2_round;
    e3_sat <= e2_sat;
    e3_clear <= e2_clear;
    e3_pass_hot <= e2_pass_hot;
  end

  // Shuffle both operands
  // The issue stage passes span 32 only with full width, and multiplies ignore the shuffle,
  // so the butterfly exchanges the halves on span 32 without looking at e1_full.
  wire [511:0] shuffled_a;
  wire [511:0] shuffled_b;

  viu_butterfly u_butterfly (
    .opa       (opa),
    .opb       (opb),
    .span      (e1_span),
    .shuffle_a (e1_shuf_a),
    .shuffle_b (e1_shuf_b),
    .a_out     (shuffled_a),
    .b_out     (shuffled_b)
  );

  // Multiply on the unshuffled operands
  wire [1023:0] lane_product;

  viu_mul_array #(
    .MUL_LANES (MUL_LANES)
  ) u_mul_array (
    .clk          (clk),
    .scan_en      (scan_en),
    .opa          (opa),
    .opb          (opb),
    .e1_enable    (e1_mul),
    .e1_format    (e1_format),
    .e1_pass      (e1_pass),
    .e2_enable    (e2_mul),
    .e2_format    (e2_format),
    .lane_product (lane_product)
  );

  // Lanes and their pair links
  wire [31:0]  carry_link;
  wire [607:0] stage_link;
  wire [63:0]  overflow_link;
  wire [511:0] upper_link;

  generate
    for (lane = 0; lane < 32; lane = lane + 1) begin : g_lane
      localparam integer HALF = lane / 16;
      localparam integer PARTNER = lane ^ 1;

      viu_lane #(
        .INDEX     (lane),
        .MUL_LANES (MUL_LANES)
      ) u_lane (
        .clk               (clk),
        .reset_n           (reset_n),
        .scan_en           (scan_en),
        .e1_enable         (e1_alu[HALF]),
        .e1_op             (e1_op[4*HALF +: 4]),
        .e1_format         (e1_format[2*HALF +: 2]),
        .e1_round          (e1_round[HALF]),
        .e1_shift          (e1_shift[5*HALF +: 5]),
        .e1_span           (e1_span[3*HALF +: 3]),
        .opa               (shuffled_a[16*lane +: 16]),
        .opb               (shuffled_b[16*lane +: 16]),
        .pair_carry_in     (carry_link[PARTNER]),
        .pair_carry_out    (carry_link[lane]),
        .e2_enable         (e2_alu[HALF]),
        .e2_op             (e2_op[4*HALF +: 4]),
        .e2_format         (e2_format[2*HALF +: 2]),
        .e2_shift          (e2_shift[5*HALF +: 5]),
        .pair_stage_in     (stage_link[19*PARTNER +: 19]),
        .pair_stage_out    (stage_link[19*lane +: 19]),
        .e2_readout        (e2_readout[HALF]),
        .e2_count          (e2_count[5*HALF +: 5]),
        .e2_hart           (e2_hart[HALF]),
        .e3_valid          (e3_valid[HALF]),
        .e3_multiply       (e3_multiply[HALF]),
        .e3_accumulate     (e3_accumulate[HALF]),
        .e3_byte_mode      (e3_byte_mode[HALF]),
        .e3_word_mode      (e3_word_mode[HALF]),
        .e3_round          (e3_round[HALF]),
        .e3_sat            (e3_sat[HALF]),
        .e3_clear          (e3_clear[HALF]),
        .e3_pass_hot       (e3_pass_hot[8*HALF +: 8]),
        .product           (lane_product[32*lane +: 32]),
        .pair_overflow_in  (overflow_link[2*PARTNER +: 2]),
        .pair_overflow_out (overflow_link[2*lane +: 2]),
        .pair_upper_in     (upper_link[16*PARTNER +: 16]),
        .pair_upper_out    (upper_link[16*lane +: 16]),
        .result            (e3_result[16*lane +: 16]),
        .compare           (e3_cmp[2*lane +: 2]),
        .pass_bytes        (e3_pass_bytes[2*lane +: 2])
      );
    end
  endgenerate

endmodule
