// Execute section unit testbench

module exec_tb;

  parameter int MUL_LANES = 16;
  parameter int RANDOM_CYCLES = 20000;

  localparam int GROUP = 32 / MUL_LANES;

  localparam int OP_ADD = 1;
  localparam int OP_SUB = 2;
  localparam int OP_AND = 3;
  localparam int OP_OR = 4;
  localparam int OP_XOR = 5;
  localparam int OP_BFLY = 6;
  localparam int OP_SRA = 7;
  localparam int OP_SLL = 8;
  localparam int OP_MUL = 9;
  localparam int OP_MAC = 10;
  localparam int OP_ACC = 11;
  localparam int OP_CMPEQ = 12;
  localparam int OP_CMPLT = 13;

  localparam int FORMAT_32X16 = 0;
  localparam int FORMAT_64X8 = 1;
  localparam int FORMAT_16X32 = 2;

  // Clamp kinds for coverage
  localparam int CLAMP_ADD = 0;
  localparam int CLAMP_SUB = 1;
  localparam int CLAMP_BFLY = 2;
  localparam int CLAMP_SLL = 3;
  localparam int CLAMP_MUL = 4;
  localparam int CLAMP_ACC = 5;

  typedef struct {
    bit valid;
    bit hart;
    int op;
    int format;
    bit round;
    bit sat;
    int shift;
    int span;
    bit shuf_a;
    bit shuf_b;
    bit clear;
    int pass;
  } half_slot_t;

  typedef struct {
    half_slot_t   half [2];
    bit           full;
    logic [511:0] opa;
    logic [511:0] opb;
  } slot_t;

  // Device under test
  logic         clk = 1'b0;
  logic         reset_n = 1'b0;
  logic         scan_en = 1'b0;
  logic [511:0] opa = '0;
  logic [511:0] opb = '0;
  logic [1:0]   e1_valid = '0;
  logic [1:0]   e1_hart = '0;
  logic [7:0]   e1_op = '0;
  logic [3:0]   e1_format = '0;
  logic [1:0]   e1_round = '0;
  logic [1:0]   e1_sat = '0;
  logic [9:0]   e1_shift = '0;
  logic [5:0]   e1_span = '0;
  logic [1:0]   e1_shuf_a = '0;
  logic [1:0]   e1_shuf_b = '0;
  logic [1:0]   e1_clear = '0;
  logic [5:0]   e1_pass = '0;
  logic         e1_full = 1'b0;
  wire  [511:0] e3_result;
  wire  [63:0]  e3_cmp;
  wire  [63:0]  e3_pass_bytes;

  viu_exec #(
    .MUL_LANES (MUL_LANES)
  ) u_dut (
    .clk           (clk),
    .reset_n       (reset_n),
    .scan_en       (scan_en),
    .opa           (opa),
    .opb           (opb),
    .e1_valid      (e1_valid),
    .e1_hart       (e1_hart),
    .e1_op         (e1_op),
    .e1_format     (e1_format),
    .e1_round      (e1_round),
    .e1_sat        (e1_sat),
    .e1_shift      (e1_shift),
    .e1_span       (e1_span),
    .e1_shuf_a     (e1_shuf_a),
    .e1_shuf_b     (e1_shuf_b),
    .e1_clear      (e1_clear),
    .e1_pass       (e1_pass),
    .e1_full       (e1_full),
    .e3_result     (e3_result),
    .e3_cmp        (e3_cmp),
    .e3_pass_bytes (e3_pass_bytes)
  );

  always #5 clk = ~clk;

  // Reference state
  longint       accumulator [0:1][0:31];
  slot_t        pipe [0:2];
  bit           reset_seen = 1'b0;
  longint unsigned random_state = 64'h9E37_79B9_7F4A_7C15;

  // Results and coverage
  int errors = 0;
  int checked_slots = 0;
  int checked_bytes = 0;
  int cover_op [0:15][0:2];
  int cover_span [0:2][0:7];
  int cover_clamp [0:5][0:2][0:1];
  int cover_shift_zero [0:15][0:2];
  int cover_shift_top [0:15][0:2];
  int cover_clear [0:2];
  int cover_full_span [0:2];

  // Note a reset edge
  always @(posedge clk) begin
    if (!reset_n)
      reset_seen <= 1'b1;
  end

  // Draw random numbers
  function automatic longint unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(next_random() % longint'(limit));
  endfunction

  function automatic bit random_bit();
    return next_random() >= 64'h8000_0000_0000_0000;
  endfunction

  // Element size helpers
  function automatic int element_bytes(int format);
    if (format == FORMAT_64X8)
      return 1;
    if (format == FORMAT_16X32)
      return 4;
    return 2;
  endfunction

  function automatic int pass_count(int op, int format);
    if (op != OP_MUL && op != OP_MAC)
      return 1;
    if (format == FORMAT_32X16)
      return GROUP;
    if (format == FORMAT_64X8)
      return 2 * GROUP;
    return (GROUP / 2 > 0) ? GROUP / 2 : 1;
  endfunction

  // Find the pass of an element from its byte offset in the half
  function automatic int element_pass(int offset, int bytes);
    int lane;
    int unit;
    lane = offset / 2;
    unit = lane / GROUP;
    return (offset - unit * 2 * GROUP) / bytes;
  endfunction

  // Read a signed element
  function automatic longint read_element(logic [511:0] source, int first_byte, int bytes);
    longint value;
    value = 0;
    for (int index = bytes - 1; index >= 0; index--)
      value = (value << 8) | longint'(source[8*(first_byte + index) +: 8]);
    return (value << (64 - 8*bytes)) >>> (64 - 8*bytes);
  endfunction

  // Shuffle an operand by bytes
  function automatic logic [511:0] shuffle(logic [511:0] source, bit enable, int span);
    logic [511:0] shuffled;
    shuffled = source;
    if (enable && span >= 1 && span <= 6) begin
      for (int index = 0; index < 64; index++)
        shuffled[8*index +: 8] = source[8*(index ^ (1 << (span - 1))) +: 8];
    end
    return shuffled;
  endfunction

  // Saturate or wrap, noting clamps
  function automatic longint fit(longint value, int bits, bit saturate, int kind, int format);
    longint largest;
    longint smallest;
    largest = (64'sd1 <<< (bits - 1)) - 1;
    smallest = -(64'sd1 <<< (bits - 1));
    if (value > largest && kind >= 0)
      cover_clamp[kind][format][0]++;
    if (value < smallest && kind >= 0)
      cover_clamp[kind][format][1]++;
    if (saturate && value > largest)
      return largest;
    if (saturate && value < smallest)
      return smallest;
    return value;
  endfunction

  // Shift right with rounding
  function automatic longint shift_round(longint value, int count, bit round);
    if (round && count > 0)
      value = value + (64'sd1 <<< (count - 1));
    return value >>> count;
  endfunction

  // Expected outputs of one slot
  logic [511:0] expect_result;
  logic [63:0]  expect_cmp;
  logic [63:0]  expect_pass;
  logic [63:0]  check_result;
  logic [63:0]  check_cmp;

  task automatic expect_half(input slot_t slot, input int half);
    half_slot_t   control;
    logic [511:0] shuffled_a;
    logic [511:0] shuffled_b;
    int           bytes;
    int           bits;
    int           count;
    longint       a;
    longint       b;
    longint       value;
    longint       product;
    int           offset;
    int           first;
    int           lane;
    bit           compare_bit;
    bit           span_bit;
    bit           in_pass;

    control = slot.half[half];
    if (!control.valid)
      return;

    bytes = element_bytes(control.format);
    bits = 8 * bytes;
    shuffled_a = shuffle(slot.opa, control.shuf_a, control.span);
    shuffled_b = shuffle(slot.opb, control.shuf_b, control.span);
    cover_op[control.op][control.format]++;
    if (control.op == OP_MAC && control.clear)
      cover_clear[control.format]++;
    if (control.shift == 0)
      cover_shift_zero[control.op][control.format]++;
    if (control.shift == 31)
      cover_shift_top[control.op][control.format]++;
    if ((control.shuf_a || control.shuf_b) && control.op != OP_MUL && control.op != OP_MAC && control.op != OP_ACC) begin
      cover_span[control.format][control.span]++;
      if (control.span == 6)
        cover_full_span[control.format]++;
    end

    for (int element = 0; element < 32 / bytes; element++) begin
      offset = element * bytes;
      first = 32 * half + offset;
      lane = first / 2;
      a = read_element(shuffled_a, first, bytes);
      b = read_element(shuffled_b, first, bytes);
      in_pass = 1'b1;
      value = 0;

      case (control.op)
        OP_ADD: value = fit(a + b, bits, control.sat, CLAMP_ADD, control.format);
        OP_SUB: value = fit(a - b, bits, control.sat, CLAMP_SUB, control.format);
        OP_AND: value = a & b;
        OP_OR: value = a | b;
        OP_XOR: value = a ^ b;
        OP_BFLY: begin
          span_bit = (control.span >= 1 && control.span <= 6) ? first[control.span - 1] : 1'b0;
          value = span_bit ? fit(b - a, bits, control.sat, CLAMP_BFLY, control.format) : fit(a + b, bits, control.sat, CLAMP_BFLY, control.format);
        end
        OP_SRA: begin
          count = control.shift % bits;
          value = fit(shift_round(a, count, control.round), bits, control.sat, -1, control.format);
        end
        OP_SLL: begin
          count = control.shift % bits;
          value = fit(a <<< count, bits, control.sat, CLAMP_SLL, control.format);
        end
        OP_MUL, OP_MAC: begin
          if (control.format == FORMAT_16X32)
            product = read_element(slot.opa, first + 2, 2) * read_element(slot.opb, first + 2, 2);
          else
            product = read_element(slot.opa, first, bytes) * read_element(slot.opb, first, bytes);
          in_pass = (element_pass(offset, bytes) == control.pass);
          if (control.op == OP_MUL) begin
            count = control.shift % ((control.format == FORMAT_64X8) ? 16 : 32);
            value = fit(shift_round(product, count, control.round), bits, control.sat, CLAMP_MUL, control.format);
          end else if (in_pass) begin
            if (control.clear && (bytes != 1 || offset % 2 == 0))
              accumulator[control.hart][lane] = product;
            else
              accumulator[control.hart][lane] = accumulator[control.hart][lane] + product;
            accumulator[control.hart][lane] = (accumulator[control.hart][lane] <<< 24) >>> 24;
          end
        end
        OP_ACC: begin
          count = control.shift % 32;
          value = fit(shift_round(accumulator[control.hart][lane], count, control.round), bits, control.sat, CLAMP_ACC, control.format);
        end
        default: begin
          compare_bit = (control.op == OP_CMPEQ) ? (a == b) : (a < b);
          for (int index = 0; index < bytes; index++) begin
            expect_cmp[first + index] = compare_bit;
            check_cmp[first + index] = 1'b1;
          end
        end
      endcase

      // Record the bytes to compare
      for (int index = 0; index < bytes; index++) begin
        expect_pass[first + index] = (control.op == OP_MUL) ? in_pass : 1'b1;
        expect_result[8*(first + index) +: 8] = value[8*index +: 8];
        check_result[first + index] = (control.op != OP_MAC && control.op != OP_CMPEQ && control.op != OP_CMPLT) && in_pass;
      end
    end
  endtask

  // Compare the outputs of the slot in E3
  task automatic check_slot(input slot_t slot);
    expect_result = '0;
    expect_cmp = '0;
    expect_pass = '0;
    check_result = '0;
    check_cmp = '0;
    expect_half(slot, 0);
    expect_half(slot, 1);
    if (slot.half[0].valid || slot.half[1].valid)
      checked_slots++;

    if (e3_pass_bytes !== expect_pass) begin
      errors++;
      if (errors <= 20)
        $display("MISMATCH pass bytes at %0t: got %h expected %h (op %0d/%0d format %0d/%0d pass %0d/%0d)", $time, e3_pass_bytes, expect_pass,
                 slot.half[0].op, slot.half[1].op, slot.half[0].format, slot.half[1].format, slot.half[0].pass, slot.half[1].pass);
    end

    for (int index = 0; index < 64; index++) begin
      if (check_result[index]) begin
        checked_bytes++;
        if (e3_result[8*index +: 8] !== expect_result[8*index +: 8]) begin
          errors++;
          if (errors <= 20)
            $display("MISMATCH result byte %0d at %0t: got %h expected %h (op %0d format %0d shift %0d round %0d sat %0d span %0d shuf %0d%0d pass %0d full %0d)",
                     index, $time, e3_result[8*index +: 8], expect_result[8*index +: 8], slot.half[index / 32].op, slot.half[index / 32].format,
                     slot.half[index / 32].shift, slot.half[index / 32].round, slot.half[index / 32].sat, slot.half[index / 32].span,
                     slot.half[index / 32].shuf_a, slot.half[index / 32].shuf_b, slot.half[index / 32].pass, slot.full);
        end
      end
      if (check_cmp[index] && e3_cmp[index] !== expect_cmp[index]) begin
        errors++;
        if (errors <= 20)
          $display("MISMATCH compare byte %0d at %0t: got %b expected %b (op %0d format %0d span %0d shuf %0d%0d)", index, $time, e3_cmp[index],
                   expect_cmp[index], slot.half[index / 32].op, slot.half[index / 32].format, slot.half[index / 32].span,
                   slot.half[index / 32].shuf_a, slot.half[index / 32].shuf_b);
      end
    end
  endtask

  // Drive one slot into E1 and check the slot leaving E3
  task automatic step(input slot_t slot);
    @(negedge clk);
    pipe[2] = pipe[1];
    pipe[1] = pipe[0];
    if (reset_seen) begin
      pipe[1].half[0].valid = 1'b0;
      pipe[1].half[1].valid = 1'b0;
      pipe[2].half[0].valid = 1'b0;
      pipe[2].half[1].valid = 1'b0;
      for (int hart = 0; hart < 2; hart++)
        for (int lane = 0; lane < 32; lane++)
          accumulator[hart][lane] = 0;
      reset_seen = 1'b0;
    end
    check_slot(pipe[2]);
    pipe[0] = slot;

    opa = slot.opa;
    opb = slot.opb;
    e1_full = slot.full;
    for (int half = 0; half < 2; half++) begin
      e1_valid[half] = slot.half[half].valid;
      e1_hart[half] = slot.half[half].hart;
      e1_op[4*half +: 4] = 4'(slot.half[half].op);
      e1_format[2*half +: 2] = 2'(slot.half[half].format);
      e1_round[half] = slot.half[half].round;
      e1_sat[half] = slot.half[half].sat;
      e1_shift[5*half +: 5] = 5'(slot.half[half].shift);
      e1_span[3*half +: 3] = 3'(slot.half[half].span);
      e1_shuf_a[half] = slot.half[half].shuf_a;
      e1_shuf_b[half] = slot.half[half].shuf_b;
      e1_clear[half] = slot.half[half].clear;
      e1_pass[3*half +: 3] = 3'(slot.half[half].pass);
    end
  endtask

  // Pick an element value, often at an edge
  function automatic longint pick_element(int bytes);
    longint largest;
    largest = (64'sd1 <<< (8*bytes - 1)) - 1;
    case (random_below(12))
      0: return largest;
      1: return -largest - 1;
      2: return 0;
      3: return -1;
      4: return 1;
      5: return largest - longint'(random_below(4));
      6: return -largest - 1 + longint'(random_below(4));
      default: return longint'(next_random());
    endcase
  endfunction

  // Fill the operand bytes of one or both halves
  function automatic logic [511:0] fill_operand(logic [511:0] previous, int first_half, int last_half, int format);
    logic [511:0] filled;
    longint       value;
    int           bytes;
    filled = previous;
    bytes = element_bytes(format);
    for (int half = first_half; half <= last_half; half++) begin
      for (int first = 32 * half; first < 32 * half + 32; first += bytes) begin
        value = pick_element(bytes);
        for (int index = 0; index < bytes; index++)
          filled[8*(first + index) +: 8] = value[8*index +: 8];
      end
    end
    return filled;
  endfunction

  function automatic logic [511:0] fill_constant(logic [511:0] previous, int half, int format, longint value);
    logic [511:0] filled;
    int           bytes;
    filled = previous;
    bytes = element_bytes(format);
    for (int first = 32 * half; first < 32 * half + 32; first += bytes)
      for (int index = 0; index < bytes; index++)
        filled[8*(first + index) +: 8] = value[8*index +: 8];
    return filled;
  endfunction

  // Pick a span that the issue stage would pass
  function automatic int legal_span(int op, int format, bit full);
    int choices [0:7];
    int count;
    if (op == OP_MUL || op == OP_MAC || op == OP_ACC)
      return random_below(8);
    count = 0;
    choices[count++] = 0;
    for (int code = 1; code <= 5; code++)
      if ((1 << (code - 1)) >= element_bytes(format))
        choices[count++] = code;
    if (full)
      choices[count++] = 6;
    return choices[random_below(count)];
  endfunction

  function automatic int pick_shift();
    case (random_below(6))
      0: return 0;
      1: return 31;
      default: return random_below(32);
    endcase
  endfunction

  // Build an instruction with random fields
  function automatic half_slot_t random_instruction(int op, int format, bit hart, bit full);
    half_slot_t control;
    control.valid = 1'b1;
    control.hart = hart;
    control.op = op;
    control.format = format;
    control.round = random_bit();
    control.sat = random_bit();
    control.shift = pick_shift();
    control.span = legal_span(op, format, full);
    control.shuf_a = random_bit();
    control.shuf_b = random_bit();
    control.clear = random_bit();
    control.pass = 0;
    return control;
  endfunction

  // Fill an idle half with junk fields
  // Random draws sit in separate statements so that every simulator draws them in one order.
  function automatic half_slot_t idle_half();
    half_slot_t control;
    int         op;
    int         format;
    bit         hart;
    op = 1 + random_below(13);
    format = random_below(3);
    hart = random_bit();
    control = random_instruction(op, format, hart, 1'b0);
    control.valid = 1'b0;
    control.pass = random_below(8);
    return control;
  endfunction

  // Hold the current operands
  slot_t current;

  // Issue one instruction to one half or both, with every pass
  task automatic issue(input half_slot_t control, input int first_half, input int last_half, input bit fresh_operands);
    slot_t slot;
    slot = current;
    slot.full = (first_half == 0 && last_half == 1);
    if (fresh_operands) begin
      slot.opa = fill_operand(slot.opa, first_half, last_half, control.format);
      slot.opb = fill_operand(slot.opb, first_half, last_half, control.format);
    end
    for (int half = 0; half < 2; half++)
      slot.half[half] = idle_half();
    for (int pass = 0; pass < pass_count(control.op, control.format); pass++) begin
      for (int half = first_half; half <= last_half; half++) begin
        slot.half[half] = control;
        slot.half[half].pass = pass;
      end
      step(slot);
    end
    current = slot;
  endtask

  // Issue a different instruction to each half in the same cycles
  task automatic issue_split(input half_slot_t low, input half_slot_t high);
    slot_t slot;
    int    passes;
    slot = current;
    slot.full = 1'b0;
    slot.opa = fill_operand(slot.opa, 0, 0, low.format);
    slot.opb = fill_operand(slot.opb, 0, 0, low.format);
    slot.opa = fill_operand(slot.opa, 1, 1, high.format);
    slot.opb = fill_operand(slot.opb, 1, 1, high.format);
    passes = pass_count(low.op, low.format);
    if (pass_count(high.op, high.format) > passes)
      passes = pass_count(high.op, high.format);
    for (int pass = 0; pass < passes; pass++) begin
      slot.half[0] = (pass < pass_count(low.op, low.format)) ? low : idle_half();
      slot.half[1] = (pass < pass_count(high.op, high.format)) ? high : idle_half();
      slot.half[0].pass = (pass < pass_count(low.op, low.format)) ? pass : slot.half[0].pass;
      slot.half[1].pass = (pass < pass_count(high.op, high.format)) ? pass : slot.half[1].pass;
      step(slot);
    end
    current = slot;
  endtask

  task automatic idle(input int cycles);
    slot_t slot;
    slot = current;
    slot.full = 1'b0;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      slot.half[0] = idle_half();
      slot.half[1] = idle_half();
      step(slot);
    end
    current = slot;
  endtask

  // Every ALU op in every format, span and width
  task automatic test_spans();
    int          ops [0:9];
    half_slot_t  control;
    half_slot_t  high;
    ops = '{OP_ADD, OP_SUB, OP_AND, OP_OR, OP_XOR, OP_BFLY, OP_SRA, OP_SLL, OP_CMPEQ, OP_CMPLT};
    $display("PHASE spans: every ALU op, format and legal span");
    for (int format = 0; format < 3; format++) begin
      for (int op_index = 0; op_index < 10; op_index++) begin
        for (int span = 0; span <= 6; span++) begin
          if (span != 0 && (1 << (span - 1)) < element_bytes(format))
            continue;
          for (int shuffles = 0; shuffles < 4; shuffles++) begin
            control = random_instruction(ops[op_index], format, 1'b0, 1'b1);
            control.span = span;
            control.shuf_a = shuffles[0];
            control.shuf_b = shuffles[1];
            if (span == 6) begin
              control.hart = random_bit();
              issue(control, 0, 1, 1'b1);
            end else begin
              high = control;
              high.hart = 1'b1;
              issue_split(control, high);
              control.hart = random_bit();
              issue(control, 0, 1, 1'b1);
            end
          end
        end
      end
    end
  endtask

  // Every shift count with both rounding and saturation settings
  task automatic test_shifts();
    half_slot_t control;
    int         ops [0:2];
    ops = '{OP_SRA, OP_SLL, OP_MUL};
    $display("PHASE shifts: counts 0 to 31, rounding and saturation");
    for (int format = 0; format < 3; format++)
      for (int op_index = 0; op_index < 3; op_index++)
        for (int shift = 0; shift < 32; shift++)
          for (int mode = 0; mode < 4; mode++) begin
            control = random_instruction(ops[op_index], format, random_bit(), 1'b1);
            control.shift = shift;
            control.round = mode[0];
            control.sat = mode[1];
            issue(control, 0, 1, 1'b1);
          end
  endtask

  // Largest and smallest operands against saturation
  task automatic test_extremes();
    half_slot_t control;
    longint     largest;
    longint     values [0:1];
    int         ops [0:4];
    ops = '{OP_ADD, OP_SUB, OP_BFLY, OP_SLL, OP_MUL};
    $display("PHASE extremes: largest and smallest values");
    for (int format = 0; format < 3; format++) begin
      largest = (64'sd1 <<< (8*element_bytes(format) - 1)) - 1;
      values = '{largest, -largest - 1};
      for (int op_index = 0; op_index < 5; op_index++)
        for (int pattern = 0; pattern < 4; pattern++)
          for (int mode = 0; mode < 4; mode++) begin
            for (int half = 0; half < 2; half++) begin
              current.opa = fill_constant(current.opa, half, format, values[pattern % 2]);
              current.opb = fill_constant(current.opb, half, format, values[pattern / 2]);
            end
            control = random_instruction(ops[op_index], format, random_bit(), 1'b1);
            control.round = mode[0];
            control.sat = mode[1];
            control.shift = (ops[op_index] == OP_SLL) ? 1 : 0;
            control.span = 0;
            issue(control, 0, 1, 1'b0);
          end
    end
  endtask

  // Accumulate with clear across passes, then read out
  task automatic test_accumulators();
    half_slot_t control;
    half_slot_t readout;
    longint     largest;
    $display("PHASE accumulators: VMAC with clear and VACC readout");
    for (int format = 0; format < 3; format++) begin
      for (int hart = 0; hart < 2; hart++) begin
        for (int width = 0; width < 2; width++) begin
          control = random_instruction(OP_MAC, format, hart[0], width == 1);
          control.clear = 1'b1;
          if (width == 1)
            issue(control, 0, 1, 1'b1);
          else
            issue(control, hart, hart, 1'b1);
          control.clear = 1'b0;
          for (int repeat_index = 0; repeat_index < 3; repeat_index++) begin
            if (width == 1)
              issue(control, 0, 1, 1'b1);
            else
              issue(control, hart, hart, 1'b1);
          end
          for (int shift_index = 0; shift_index < 6; shift_index++) begin
            readout = random_instruction(OP_ACC, format, hart[0], 1'b1);
            readout.shift = (shift_index == 5) ? 31 : 8 * shift_index;
            issue(readout, 0, 1, 1'b0);
          end
        end
      end

      // Drive the accumulators past the element range
      largest = (64'sd1 <<< (8*element_bytes(format) - 1)) - 1;
      for (int half = 0; half < 2; half++) begin
        current.opa = fill_constant(current.opa, half, format, -largest - 1);
        current.opb = fill_constant(current.opb, half, format, -largest - 1);
      end
      for (int sign = 0; sign < 2; sign++) begin
        control = random_instruction(OP_MAC, format, 1'b0, 1'b1);
        control.clear = 1'b1;
        issue(control, 0, 1, 1'b0);
        control.clear = 1'b0;
        for (int repeat_index = 0; repeat_index < 4; repeat_index++)
          issue(control, 0, 1, 1'b0);
        for (int mode = 0; mode < 4; mode++) begin
          readout = random_instruction(OP_ACC, format, 1'b0, 1'b1);
          readout.shift = 0;
          readout.round = mode[0];
          readout.sat = mode[1];
          issue(readout, 0, 1, 1'b0);
        end
        for (int half = 0; half < 2; half++)
          current.opb = fill_constant(current.opb, half, format, largest);
      end
    end
  endtask

  // Place one operand pair so that each lane gets one product a * b
  task automatic place_product(input int format, input longint a, input longint b);
    for (int half = 0; half < 2; half++) begin
      if (format == FORMAT_64X8) begin
        current.opa = fill_constant(current.opa, half, FORMAT_32X16, a & 255);
        current.opb = fill_constant(current.opb, half, FORMAT_32X16, b & 255);
      end else if (format == FORMAT_16X32) begin
        current.opa = fill_constant(current.opa, half, FORMAT_16X32, a <<< 16);
        current.opb = fill_constant(current.opb, half, FORMAT_16X32, b <<< 16);
      end else begin
        current.opa = fill_constant(current.opa, half, FORMAT_32X16, a);
        current.opb = fill_constant(current.opb, half, FORMAT_32X16, b);
      end
    end
  endtask

  // Set every accumulator of a hart to one value with a run of VMAC
  task automatic load_accumulators(input int format, input bit hart, input longint target);
    half_slot_t control;
    longint     remaining;
    longint     limit;
    longint     a;
    longint     b;
    bit         first;
    limit = (format == FORMAT_64X8) ? 128 : 32768;
    remaining = target;
    first = 1'b1;
    while (first || remaining != 0) begin
      if (remaining >= limit) begin
        a = -limit;
        b = -((remaining / limit < limit) ? remaining / limit : limit);
      end else if (remaining <= -limit) begin
        a = -limit;
        b = (-remaining / limit < limit - 1) ? -remaining / limit : limit - 1;
      end else begin
        a = remaining;
        b = 1;
      end
      place_product(format, a, b);
      control = random_instruction(OP_MAC, format, hart, 1'b1);
      control.clear = first;
      issue(control, 0, 1, 1'b0);
      remaining = remaining - a * b;
      first = 1'b0;
    end
  endtask

  // Round values next to the element limits
  // Each VMUL row has a product whose shifted value sits one below the largest element with
  // the rounding bit set, or one below the smallest with the rounding bit set.
  task automatic test_rounding_edges();
    half_slot_t control;
    // Format code, operands and shift count of each row
    longint     products [0:7][0:3];
    longint     largest;
    longint     target;
    int         counts [0:2][0:2];
    $display("PHASE rounding: rounding carries at the element limits");
    products = '{'{1, -102, -5, 2}, '{1, -57, 9, 2}, '{1, -102, -10, 3}, '{1, -79, 13, 3},
                 '{0, -29127, -9, 3}, '{0, -20165, 13, 3}, '{0, -30840, -17, 4}, '{0, -6809, 77, 4}};
    for (int row = 0; row < 8; row++)
      for (int mode = 0; mode < 4; mode++) begin
        place_product(int'(products[row][0]), products[row][1], products[row][2]);
        control = random_instruction(OP_MUL, int'(products[row][0]), random_bit(), 1'b1);
        control.shift = int'(products[row][3]);
        control.round = mode[0];
        control.sat = mode[1];
        issue(control, 0, 1, 1'b0);
      end

    counts = '{'{1, 3, 6}, '{1, 3, 6}, '{1, 2, 2}};
    for (int format = 0; format < 3; format++) begin
      largest = (64'sd1 <<< (8*element_bytes(format) - 1)) - 1;
      for (int count_index = 0; count_index < 3; count_index++) begin
        for (int edge_index = 0; edge_index < 4; edge_index++) begin
          target = (edge_index < 2) ? largest : -largest - 2;
          target = (target <<< counts[format][count_index]) + (64'sd1 <<< (counts[format][count_index] - 1)) - longint'(edge_index[0]);
          load_accumulators(format, edge_index[0], target);
          for (int mode = 0; mode < 4; mode++) begin
            control = random_instruction(OP_ACC, format, edge_index[0], 1'b1);
            control.shift = counts[format][count_index];
            control.round = mode[0];
            control.sat = mode[1];
            issue(control, 0, 1, 1'b0);
          end
        end
      end
    end
  endtask

  // Reset in mid-traffic, then accumulate first
  task automatic test_reset();
    half_slot_t control;
    $display("PHASE reset: reset in mid-traffic, VMAC first after it");
    for (int format = 0; format < 3; format++) begin
      control = random_instruction(OP_MAC, format, 1'b0, 1'b1);
      control.clear = 1'b1;
      issue(control, 0, 1, 1'b1);
      control = random_instruction(OP_ADD, format, 1'b0, 1'b1);
      issue(control, 0, 1, 1'b1);
      reset_n = 1'b0;
      control = random_instruction(OP_MAC, format, 1'b1, 1'b1);
      issue(control, 0, 1, 1'b1);
      idle(2);
      reset_n = 1'b1;
      control = random_instruction(OP_ACC, format, 1'b0, 1'b1);
      issue(control, 0, 1, 1'b0);
      control = random_instruction(OP_MAC, format, 1'b1, 1'b1);
      control.clear = 1'b0;
      issue(control, 0, 1, 1'b1);
      control = random_instruction(OP_ACC, format, 1'b1, 1'b1);
      issue(control, 0, 1, 1'b0);
    end
  endtask

  // Random traffic in split and full width
  task automatic test_random(input int cycles);
    slot_t      slot;
    half_slot_t pending [0:1];
    int         remaining [0:1];
    int         full_remaining;
    int         op;
    int         format;
    bit         hart;
    $display("PHASE random: %0d cycles", cycles);
    slot = current;
    remaining = '{0, 0};
    full_remaining = 0;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      slot.half[0] = idle_half();
      slot.half[1] = idle_half();
      if (full_remaining == 0 && remaining[0] == 0 && remaining[1] == 0 && random_below(4) == 0) begin
        op = (random_below(3) == 0) ? OP_MAC + int'(random_bit()) : 1 + random_below(13);
        format = random_below(3);
        hart = random_bit();
        pending[0] = random_instruction(op, format, hart, 1'b1);
        pending[1] = pending[0];
        full_remaining = pass_count(op, pending[0].format);
        slot.opa = fill_operand(slot.opa, 0, 1, pending[0].format);
        slot.opb = fill_operand(slot.opb, 0, 1, pending[0].format);
      end
      slot.full = (full_remaining > 0);
      if (full_remaining > 0) begin
        for (int half = 0; half < 2; half++) begin
          slot.half[half] = pending[half];
          slot.half[half].pass = pass_count(pending[half].op, pending[half].format) - full_remaining;
        end
        full_remaining--;
      end else begin
        for (int half = 0; half < 2; half++) begin
          if (remaining[half] == 0 && random_below(5) != 0) begin
            op = (random_below(3) == 0) ? OP_MAC + int'(random_bit()) : 1 + random_below(13);
            format = random_below(3);
            pending[half] = random_instruction(op, format, half[0], 1'b0);
            remaining[half] = pass_count(op, pending[half].format);
            slot.opa = fill_operand(slot.opa, half, half, pending[half].format);
            slot.opb = fill_operand(slot.opb, half, half, pending[half].format);
          end
          if (remaining[half] > 0) begin
            slot.half[half] = pending[half];
            slot.half[half].pass = pass_count(pending[half].op, pending[half].format) - remaining[half];
            remaining[half]--;
          end
        end
      end
      step(slot);
      if ((cycle + 1) % 5000 == 0)
        $display("  %0d random cycles, %0d errors", cycle + 1, errors);
    end
    current = slot;
  endtask

  // Report coverage holes
  task automatic check_coverage();
    int holes;
    holes = 0;
    for (int format = 0; format < 3; format++) begin
      for (int op = 1; op <= 13; op++)
        if (cover_op[op][format] == 0) begin
          holes++;
          $display("HOLE op %0d never ran in format %0d", op, format);
        end
      for (int span = 1; span <= 6; span++)
        if ((1 << (span - 1)) >= element_bytes(format) && cover_span[format][span] == 0) begin
          holes++;
          $display("HOLE span code %0d never shuffled in format %0d", span, format);
        end
      for (int kind = 0; kind < 6; kind++)
        for (int direction = 0; direction < 2; direction++)
          if (!(kind == CLAMP_MUL && format == FORMAT_16X32) && cover_clamp[kind][format][direction] == 0) begin
            holes++;
            $display("HOLE clamp kind %0d direction %0d never reached in format %0d", kind, direction, format);
          end
      for (int op = OP_SRA; op <= OP_ACC; op++)
        if (op != OP_MAC && (cover_shift_zero[op][format] == 0 || cover_shift_top[op][format] == 0)) begin
          holes++;
          $display("HOLE op %0d missed shift 0 or 31 in format %0d", op, format);
        end
      if (cover_clear[format] == 0) begin
        holes++;
        $display("HOLE VMAC with clear never ran in format %0d", format);
      end
      if (cover_full_span[format] == 0) begin
        holes++;
        $display("HOLE full-width span 32 never ran in format %0d", format);
      end
    end
    if (holes != 0) begin
      errors += holes;
      $display("COVERAGE %0d holes", holes);
    end else begin
      $display("COVERAGE complete");
    end
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random_state = random_state ^ longint'(unsigned'(seed)) * 64'd2654435761;
    for (int hart = 0; hart < 2; hart++)
      for (int lane = 0; lane < 32; lane++)
        accumulator[hart][lane] = 0;
    for (int stage = 0; stage < 3; stage++) begin
      pipe[stage].half[0].valid = 1'b0;
      pipe[stage].half[1].valid = 1'b0;
    end
    current.opa = '0;
    current.opb = '0;
    current.full = 1'b0;
    $display("START exec_tb MUL_LANES=%0d seed=%0d", MUL_LANES, seed);

    // Reset
    reset_n = 1'b0;
    idle(3);
    reset_n = 1'b1;
    idle(2);

    test_spans();
    $display("  %0d slots checked, %0d errors", checked_slots, errors);
    test_shifts();
    $display("  %0d slots checked, %0d errors", checked_slots, errors);
    test_extremes();
    $display("  %0d slots checked, %0d errors", checked_slots, errors);
    test_accumulators();
    $display("  %0d slots checked, %0d errors", checked_slots, errors);
    test_rounding_edges();
    $display("  %0d slots checked, %0d errors", checked_slots, errors);
    test_reset();
    $display("  %0d slots checked, %0d errors", checked_slots, errors);
    test_random(RANDOM_CYCLES);
    idle(3);
    check_coverage();

    $display("DONE %0d slots, %0d result bytes checked, %0d errors", checked_slots, checked_bytes, errors);
    if (errors != 0)
      $fatal(1, "exec_tb FAILED with %0d errors", errors);
    $display("exec_tb PASSED");
    $finish;
  end

endmodule
