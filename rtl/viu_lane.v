// Vector lane

module viu_lane #(
  parameter INDEX = 0,
  parameter MUL_LANES = 16
) (
  input  wire        clk,
  input  wire        reset_n,
  input  wire        scan_en,

  // E1
  input  wire        e1_enable,
  input  wire [3:0]  e1_op,
  input  wire [1:0]  e1_format,
  input  wire        e1_round,
  input  wire [4:0]  e1_shift,
  input  wire [2:0]  e1_span,
  input  wire [15:0] opa,
  input  wire [15:0] opb,
  input  wire        pair_carry_in,
  output wire        pair_carry_out,

  // E2
  input  wire        e2_enable,
  input  wire [3:0]  e2_op,
  input  wire [1:0]  e2_format,
  input  wire [4:0]  e2_shift,
  input  wire [18:0] pair_stage_in,
  output wire [18:0] pair_stage_out,

  // E3
  input  wire        e2_readout,
  input  wire [4:0]  e2_count,
  input  wire        e2_hart,
  input  wire        e3_valid,
  input  wire        e3_multiply,
  input  wire        e3_accumulate,
  input  wire        e3_byte_mode,
  input  wire        e3_word_mode,
  input  wire        e3_round,
  input  wire        e3_sat,
  input  wire        e3_clear,
  input  wire [7:0]  e3_pass_hot,
  input  wire [31:0] product,
  input  wire [1:0]  pair_overflow_in,
  output wire [1:0]  pair_overflow_out,
  input  wire [15:0] pair_upper_in,
  output wire [15:0] pair_upper_out,
  output wire [15:0] result,
  output wire [1:0]  compare,
  output wire [1:0]  pass_bytes
);

  localparam [0:0] UPPER = (INDEX % 2) == 1;
  localparam integer GROUP = 32 / MUL_LANES;
  localparam integer POSITION = (INDEX % 16) % GROUP;

  localparam [5:0] OFFSET_LOW = {INDEX[4:0], 1'b0};
  localparam [5:0] OFFSET_HIGH = {INDEX[4:0], 1'b1};
  localparam integer PASS_HALF = POSITION;
  localparam integer PASS_LOW = 2*POSITION;
  localparam integer PASS_HIGH = 2*POSITION + 1;
  localparam integer PASS_WORD = POSITION / 2;

  localparam [3:0] OP_ADD = 4'd1;
  localparam [3:0] OP_SUB = 4'd2;
  localparam [3:0] OP_AND = 4'd3;
  localparam [3:0] OP_OR = 4'd4;
  localparam [3:0] OP_XOR = 4'd5;
  localparam [3:0] OP_BFLY = 4'd6;
  localparam [3:0] OP_SRA = 4'd7;
  localparam [3:0] OP_SLL = 4'd8;
  localparam [3:0] OP_CMPEQ = 4'd12;
  localparam [3:0] OP_CMPLT = 4'd13;

  localparam [1:0] FORMAT_64X8 = 2'd1;
  localparam [1:0] FORMAT_16X32 = 2'd2;

  // E1 decode
  wire byte_mode_1 = (e1_format == FORMAT_64X8);
  wire word_mode_1 = (e1_format == FORMAT_16X32);
  wire subtract_1 = (e1_op == OP_SUB) | (e1_op == OP_CMPLT);
  wire butterfly_1 = (e1_op == OP_BFLY);
  wire shift_right_1 = (e1_op == OP_SRA);
  wire shift_left_1 = (e1_op == OP_SLL);
  wire logic_1 = (e1_op == OP_AND) | (e1_op == OP_OR) | (e1_op == OP_XOR);

  // Find the span bit of each byte offset
  reg [1:0] span_bit;

  always @* begin
    case (e1_span)
      3'd1: span_bit = {OFFSET_HIGH[0], OFFSET_LOW[0]};
      3'd2: span_bit = {OFFSET_HIGH[1], OFFSET_LOW[1]};
      3'd3: span_bit = {OFFSET_HIGH[2], OFFSET_LOW[2]};
      3'd4: span_bit = {OFFSET_HIGH[3], OFFSET_LOW[3]};
      3'd5: span_bit = {OFFSET_HIGH[4], OFFSET_LOW[4]};
      3'd6: span_bit = {OFFSET_HIGH[5], OFFSET_LOW[5]};
      default: span_bit = 2'b00;
    endcase
  end

  // Form the rounding constant of VSRA
  wire [4:0]  count_1 = byte_mode_1 ? {2'b0, e1_shift[2:0]} : word_mode_1 ? e1_shift : {1'b0, e1_shift[3:0]};
  wire [4:0]  round_position = count_1 - 5'd1;
  wire        round_active = e1_round & (count_1 != 5'd0);
  wire [15:0] round_hot = 16'b1 << round_position[3:0];
  wire        round_here = ~word_mode_1 | (round_position[4] == UPPER);
  wire [15:0] round_constant = byte_mode_1 ? {round_hot[7:0], round_hot[7:0]} : round_hot & {16{round_here}};

  // Select adder operands
  wire [1:0]  invert_a = span_bit & {2{butterfly_1}};
  wire [1:0]  invert_b = {2{subtract_1}};
  wire [1:0]  carry_start = invert_a | invert_b;
  wire [15:0] addend = shift_right_1 ? (round_constant & {16{round_active}}) : (opb & {16{~shift_left_1}});
  wire [15:0] term_p = opa ^ {{8{invert_a[1]}}, {8{invert_a[0]}}};
  wire [15:0] term_q = addend ^ {{8{invert_b[1]}}, {8{invert_b[0]}}};

  // Add with a split column between the bytes
  // In 64x8 the split column holds equal bits, which stops the low carry and starts the
  // high byte's own; elsewhere it holds 1 and 0, which passes the low carry on.
  wire        carry_low = (word_mode_1 && UPPER == 1) ? pair_carry_in : carry_start[0];
  wire        split_p = byte_mode_1 ? carry_start[1] : 1'b1;
  wire        split_q = byte_mode_1 ? carry_start[1] : 1'b0;
  wire [17:0] sum_wide = {1'b0, term_p[15:8], split_p, term_p[7:0]} + {1'b0, term_q[15:8], split_q, term_q[7:0]} + {17'b0, carry_low};
  wire [15:0] sum = {sum_wide[16:9], sum_wide[7:0]};
  wire        sign_low = term_p[7] ^ term_q[7] ^ sum_wide[8];
  wire        sign_high = term_p[15] ^ term_q[15] ^ sum_wide[17];

  assign pair_carry_out = (UPPER == 1) ? 1'b0 : sum_wide[17];

  // Apply logic operations
  wire [15:0] logic_value = (e1_op == OP_AND) ? (opa & opb) :
                            (e1_op == OP_OR) ? (opa | opb) :
                            (opa ^ opb);
  wire [15:0] value_1 = logic_1 ? logic_value : sum;
  wire [1:0]  equal_1 = {opa[15:8] == opb[15:8], opa[7:0] == opb[7:0]};

  // Gate the stage registers
  wire stage2_clk;
  wire stage3_clk;

  viu_clock_gate u_gate_stage2 (
    .clk         (clk),
    .enable      (e1_enable),
    .test_enable (scan_en),
    .gated_clk   (stage2_clk)
  );

  viu_clock_gate u_gate_stage3 (
    .clk         (clk),
    .enable      (e2_enable),
    .test_enable (scan_en),
    .gated_clk   (stage3_clk)
  );

  // E1 to E2 registers
  reg [15:0] value_e2;
  reg [1:0]  sign_e2;
  reg [1:0]  equal_e2;

  always @(posedge stage2_clk) begin
    value_e2 <= value_1;
    sign_e2 <= {sign_high, sign_low};
    equal_e2 <= equal_1;
  end

  assign pair_stage_out = {equal_e2, sign_e2[1], value_e2};

  wire [15:0] partner_value = pair_stage_in[15:0];
  wire        partner_sign = pair_stage_in[16];
  wire [1:0]  partner_equal = pair_stage_in[18:17];

  // E2 decode
  wire byte_mode_2 = (e2_format == FORMAT_64X8);
  wire word_mode_2 = (e2_format == FORMAT_16X32);
  wire lower_word_2 = word_mode_2 & (UPPER == 0);
  wire upper_word_2 = word_mode_2 & (UPPER == 1);
  wire shift_right_2 = (e2_op == OP_SRA);
  wire shift_left_2 = (e2_op == OP_SLL);
  wire add_type_2 = (e2_op == OP_ADD) | (e2_op == OP_SUB) | (e2_op == OP_BFLY);
  wire [4:0] count_2 = byte_mode_2 ? {2'b0, e2_shift[2:0]} : word_mode_2 ? e2_shift : {1'b0, e2_shift[3:0]};

  // Shift right with the element's sign
  // Only the low 16 bits of the wide right shift and the high 16 bits of the wide left shift
  // are used, and synthesis trims the rest.
  wire signed [32:0] right_source = lower_word_2 ? {partner_sign, partner_value, value_e2} : {{17{sign_e2[1]}}, value_e2};
  wire signed [8:0]  right_byte_source = {sign_e2[0], value_e2[7:0]};
  /* verilator lint_off UNUSEDSIGNAL */
  wire [32:0] right_wide = right_source >>> count_2;
  wire [8:0]  right_byte = right_byte_source >>> count_2[2:0];
  /* verilator lint_on UNUSEDSIGNAL */
  wire [15:0] right_value = {right_wide[15:8], byte_mode_2 ? right_byte[7:0] : right_wide[7:0]};

  // Shift left
  wire [31:0] left_source = {value_e2, upper_word_2 ? partner_value : 16'b0};
  /* verilator lint_off UNUSEDSIGNAL */
  wire [31:0] left_wide = left_source << count_2;
  /* verilator lint_on UNUSEDSIGNAL */
  wire [7:0]  left_byte = value_e2[15:8] << count_2[2:0];
  wire [15:0] left_value = {byte_mode_2 ? left_byte : left_wide[31:24], left_wide[23:16]};

  // Detect bits lost off the top
  wire [31:0] left_mask = ~(32'h7FFF_FFFF >> count_2);
  wire [31:0] left_difference = left_source ^ {32{value_e2[15]}};
  wire [7:0]  byte_mask = ~(8'h7F >> count_2[2:0]);
  wire [7:0]  byte_difference = value_e2[7:0] ^ {8{value_e2[7]}};
  wire        left_overflow_wide = |(left_difference & left_mask);
  wire        left_overflow_byte = |(byte_difference & byte_mask);

  // Detect sum overflow
  wire        add_overflow_wide = add_type_2 & (sign_e2[1] ^ value_e2[15]);
  wire        add_overflow_byte = add_type_2 & (sign_e2[0] ^ value_e2[7]);

  // Combine the compare results
  wire        equal_lane = &equal_e2;
  wire        equal_word = equal_lane & (&partner_equal);
  wire        less_word = (UPPER == 1) ? sign_e2[1] : partner_sign;
  wire [1:0]  equal_result = byte_mode_2 ? equal_e2 : word_mode_2 ? {2{equal_word}} : {2{equal_lane}};
  wire [1:0]  less_result = byte_mode_2 ? sign_e2 : word_mode_2 ? {2{less_word}} : {2{sign_e2[1]}};

  // E2 to E3 registers
  reg [15:0] value_e3;
  reg [1:0]  overflow_e3;
  reg [1:0]  direction_e3;
  reg [1:0]  compare_e3;

  always @(posedge stage3_clk) begin
    value_e3 <= shift_right_2 ? right_value : shift_left_2 ? left_value : value_e2;
    overflow_e3 <= shift_left_2 ? {left_overflow_wide, left_overflow_byte} : {add_overflow_wide, add_overflow_byte};
    direction_e3 <= sign_e2;
    compare_e3 <= (e2_op == OP_CMPEQ) ? equal_result : less_result;
  end

  assign compare = compare_e3;
  assign pair_overflow_out = (UPPER == 1) ? {direction_e3[1], overflow_e3[1]} : 2'b00;

  // Hold a lane copy of the widest E3 selects
  // Each lane keeps its own hart, readout and count flops because one copy per half would
  // drive over a thousand select pins and add several buffer stages to the E3 path.
  reg       e3_readout;
  reg [4:0] e3_count;
  reg       e3_hart;

  always @(posedge clk) begin
    e3_readout <= e2_readout;
    e3_count <= e2_count;
    e3_hart <= e2_hart;
  end

  // E3 modes
  wire byte_mode_3 = e3_byte_mode;
  wire word_mode_3 = e3_word_mode;
  wire lower_word_3 = word_mode_3 & (UPPER == 0);

  // Saturate ALU results
  wire       wide_overflow = lower_word_3 ? pair_overflow_in[0] : overflow_e3[1];
  wire       wide_direction = lower_word_3 ? pair_overflow_in[1] : direction_e3[1];
  wire       wide_clamp = e3_sat & wide_overflow;
  wire       low_clamp = byte_mode_3 ? (e3_sat & overflow_e3[0]) : wide_clamp;
  wire [7:0] clamp_high = lower_word_3 ? {8{~wide_direction}} : {wide_direction, {7{~wide_direction}}};
  wire [7:0] clamp_low = byte_mode_3 ? {direction_e3[0], {7{~direction_e3[0]}}} : {8{~wide_direction}};
  wire [15:0] alu_result = {wide_clamp ? clamp_high : value_e3[15:8], low_clamp ? clamp_low : value_e3[7:0]};

  // Accumulators, one per hart
  reg  [39:0] accumulator_hart0;
  reg  [39:0] accumulator_hart1;
  wire [39:0] accumulator = e3_hart ? accumulator_hart1 : accumulator_hart0;
  wire [39:0] product_wide = {{8{product[31]}}, product};

  // Find the elements of this pass
  wire [1:0] pass_owned = byte_mode_3 ? {e3_pass_hot[PASS_HIGH], e3_pass_hot[PASS_LOW]} :
                          word_mode_3 ? {2{e3_pass_hot[PASS_WORD]}} :
                          {2{e3_pass_hot[PASS_HALF]}};
  wire       product_here = word_mode_3 ? ((UPPER == 0) & pass_owned[0]) : |pass_owned;
  wire       product_first = byte_mode_3 ? pass_owned[0] : product_here;

  assign pass_bytes = {2{e3_valid}} & (e3_multiply ? pass_owned : 2'b11);

  // Shift the product or accumulator right
  // The extra low bit carries the last bit shifted out, which is the rounding bit.
  wire signed [40:0] scale_source = {e3_readout ? accumulator : product_wide, 1'b0};
  wire [40:0] scaled = scale_source >>> e3_count;
  wire [39:0] shifted = scaled[40:1];
  wire        round_bit = e3_round & scaled[0];

  // Round the low bits
  // Synthesis keeps only the 32 or 16 low bits of the sum that the lane uses.
  /* verilator lint_off UNUSEDSIGNAL */
  wire [39:0] rounded = shifted + {39'b0, round_bit};
  /* verilator lint_on UNUSEDSIGNAL */

  // Test the range before the rounding carry
  // The range test looks at the shifted value and the rounding bit in parallel with the
  // increment, which keeps the carry chain off the saturation select. A value one below the
  // smallest that rounds up to it is clamped to that same smallest value, so it needs no term.
  wire        zero_8 = ~(|shifted[39:7]);
  wire        ones_8 = &shifted[39:7];
  wire        low_ones_8 = &shifted[6:0];
  wire        fits_8 = round_bit ? ((zero_8 & ~low_ones_8) | ones_8) : (zero_8 | ones_8);

  wire        zero_16 = ~(|shifted[39:15]);
  wire        ones_16 = &shifted[39:15];
  wire        low_ones_16 = &shifted[14:0];
  wire        fits_16 = round_bit ? ((zero_16 & ~low_ones_16) | ones_16) : (zero_16 | ones_16);

  wire        zero_32 = ~(|shifted[39:31]);
  wire        ones_32 = &shifted[39:31];
  wire        low_ones_32 = &shifted[30:0];
  wire        fits_32 = round_bit ? ((zero_32 & ~low_ones_32) | ones_32) : (zero_32 | ones_32);

  // Saturate to the element size
  wire        scale_fits = byte_mode_3 ? fits_8 : (word_mode_3 && UPPER == 0) ? fits_32 : fits_16;
  wire        scale_clamp = e3_sat & ~scale_fits;
  wire        scale_direction = shifted[39];
  wire [7:0]  scale_byte = scale_clamp ? {scale_direction, {7{~scale_direction}}} : rounded[7:0];
  wire [15:0] clamp_half = lower_word_3 ? {16{~scale_direction}} : {scale_direction, {15{~scale_direction}}};
  wire [15:0] scale_half = scale_clamp ? clamp_half : rounded[15:0];
  wire [15:0] scale_result = byte_mode_3 ? {scale_byte, scale_byte} :
                             (word_mode_3 && UPPER == 1) ? pair_upper_in :
                             scale_half;

  assign pair_upper_out = (UPPER == 1) ? 16'b0 : (scale_clamp ? {scale_direction, {15{~scale_direction}}} : rounded[31:16]);

  assign result = (e3_multiply | e3_readout) ? scale_result : alu_result;

  // Accumulate the product
  wire [39:0] accumulate_sum = accumulator + product_wide;
  wire [39:0] accumulate_next = (e3_clear & product_first) ? product_wide : accumulate_sum;
  wire        accumulate_write = e3_valid & e3_accumulate & product_here;

  // Gate each hart's accumulator
  // Reset opens both gates so that the accumulators clear while the pipeline is idle.
  wire hart0_clk;
  wire hart1_clk;

  viu_clock_gate u_gate_hart0 (
    .clk         (clk),
    .enable      ((accumulate_write & ~e3_hart) | ~reset_n),
    .test_enable (scan_en),
    .gated_clk   (hart0_clk)
  );

  viu_clock_gate u_gate_hart1 (
    .clk         (clk),
    .enable      ((accumulate_write & e3_hart) | ~reset_n),
    .test_enable (scan_en),
    .gated_clk   (hart1_clk)
  );

  always @(posedge hart0_clk) begin
    if (!reset_n)
      accumulator_hart0 <= 40'b0;
    else
      accumulator_hart0 <= accumulate_next;
  end

  always @(posedge hart1_clk) begin
    if (!reset_n)
      accumulator_hart1 <= 40'b0;
    else
      accumulator_hart1 <= accumulate_next;
  end

endmodule
