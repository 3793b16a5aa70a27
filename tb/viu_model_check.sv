// Reference model check against worked vectors

`timescale 1ns/1ps

module viu_model_check;

  import viu_model_pkg::*;

  viu_model     model;
  viu_model     scratch;
  int           file;
  int           failures;
  int           checks;
  int           entry_number;
  string        word;
  string        rest;
  string        path;
  logic [511:0] staging;

  task automatic fail(string text);
    failures++;
    $display("MODEL FAIL entry %0d: %s", entry_number, text);
  endtask

  // run one multiply on a fresh model and return element 0
  function automatic longint multiply_once(int format, int shift, bit round, bit saturate, longint a, longint b);
    logic [511:0] value;
    logic [63:0]  known;
    instr_t       ins;
    int           bytes;
    scratch = new(16);
    bytes = element_bytes(format);
    scratch.configure(0, format, round, saturate);
    scratch.load(0, 1, set_element('0, 0, bytes, a), 0);
    scratch.load(0, 2, set_element('0, 0, bytes, b), 1);
    ins = '0;
    ins.op = OP_VMUL;
    ins.vd = 3;
    ins.vs1 = 1;
    ins.vs2 = 2;
    ins.imm[10:6] = shift;
    void'(scratch.issue(0, ins, 10));
    for (int c = 11; c < 16; c++)
      scratch.passes(c);
    scratch.read_register(0, 3, 30, value, known);
    return get_element(value, 0, bytes);
  endfunction

  // read one accumulator through VACC on a fresh model
  function automatic longint accumulator_once(int format, int shift, bit round, bit saturate, longint value);
    logic [511:0] result;
    logic [63:0]  known;
    instr_t       ins;
    scratch = new(16);
    scratch.configure(0, format, round, saturate);
    scratch.acc[0][0] = 40'(value);
    ins = '0;
    ins.op = OP_VACC;
    ins.vd = 3;
    ins.imm[10:6] = shift;
    void'(scratch.issue(0, ins, 10));
    scratch.read_register(0, 3, 30, result, known);
    return get_element(result, 0, element_bytes(format));
  endfunction

  initial begin
    failures = 0;
    checks = 0;
    entry_number = 0;
    staging = '0;
    model = new(16);
    if (!$value$plusargs("vectors=%s", path))
      path = "tests/cases/interface_vectors.txt";
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("MODEL FAIL cannot open %s", path);
      $display("BENCH FAIL");
      $finish;
    end
    $display("model check: reading %s", path);

    while ($fscanf(file, "%s", word) == 1) begin
      entry_number++;

      // skip comments
      if (word.substr(0, 0) == "#") begin
        void'($fgets(rest, file));
        continue;
      end

      case (word)
        "alu": begin
          int op, bits, offset, span, shift, round, saturate;
          longint a, b, expected, seen;
          void'($fscanf(file, "%d %d %d %d %d %d %d %d %d %d", op, bits, offset, span, shift, round, saturate,
                        a, b, expected));
          seen = alu_element(op, a, b, bits, offset, span, shift, round, saturate);
          checks++;
          if (seen != expected)
            fail($sformatf("alu op %0d bits %0d: %0d, expected %0d", op, bits, seen, expected));
        end

        "mul": begin
          int format, shift, round, saturate;
          longint a, b, expected, seen;
          void'($fscanf(file, "%d %d %d %d %d %d %d", format, shift, round, saturate, a, b, expected));
          seen = multiply_once(format, shift, round, saturate, a, b);
          checks++;
          if (seen != expected)
            fail($sformatf("mul format %0d: %0d, expected %0d", format, seen, expected));
        end

        "acc": begin
          int format, shift, round, saturate;
          longint value, expected, seen;
          void'($fscanf(file, "%d %d %d %d %d %d", format, shift, round, saturate, value, expected));
          seen = accumulator_once(format, shift, round, saturate, value);
          checks++;
          if (seen != expected)
            fail($sformatf("acc format %0d: %0d, expected %0d", format, seen, expected));
        end

        "span": begin
          int op, format, full, code, legal;
          void'($fscanf(file, "%d %d %d %d %d", op, format, full, code, legal));
          checks++;
          if (span_legal(op, code, format, full) != legal)
            fail($sformatf("span op %0d format %0d full %0d code %0d", op, format, full, code));
        end

        "data": begin
          int start, step;
          void'($fscanf(file, "%d %d", start, step));
          for (int b = 0; b < 64; b++)
            staging[8*b +: 8] = 8'(start + step * b);
        end

        "elem": begin
          int bytes;
          logic [31:0] value;
          void'($fscanf(file, "%d %h", bytes, value));
          for (int o = 0; o < 64; o += bytes)
            staging = set_element(staging, o, bytes, longint'(value));
        end

        "load": begin
          int hart, index, cycle;
          void'($fscanf(file, "%d %d %d", hart, index, cycle));
          model.load(hart, index, staging, cycle);
        end

        "cfg": begin
          int hart, format, round, saturate;
          void'($fscanf(file, "%d %d %d %d", hart, format, round, saturate));
          model.configure(hart, format, round, saturate);
        end

        "passes": begin
          int cycle;
          void'($fscanf(file, "%d", cycle));
          model.passes(cycle);
        end

        "reset": begin
          int cycle;
          void'($fscanf(file, "%d", cycle));
          model.reset(cycle);
        end

        "issue": begin
          int hart, cycle, op, full, vd, vs1, vs2, pred, error;
          logic [18:0] imm;
          instr_t ins;
          bit seen;
          void'($fscanf(file, "%d %d %d %d %d %d %d %d %h %d", hart, cycle, op, full, vd, vs1, vs2, pred, imm,
                        error));
          ins.op = op;
          ins.full = full;
          ins.vd = vd;
          ins.vs1 = vs1;
          ins.vs2 = vs2;
          ins.pred = pred;
          ins.imm = imm;
          seen = model.issue(hart, ins, cycle);
          checks++;
          if (seen != error)
            fail($sformatf("issue error flag %0d, expected %0d", seen, error));
        end

        "expect", "unknown": begin
          int hart, index, cycle, position;
          logic [7:0] expected;
          logic [511:0] value;
          logic [63:0] known;
          if (word == "expect")
            void'($fscanf(file, "%d %d %d %d %h", hart, index, cycle, position, expected));
          else
            void'($fscanf(file, "%d %d %d %d", hart, index, cycle, position));
          model.read_register(hart, index, cycle, value, known);
          checks++;
          if (word == "unknown" && known[position] !== 1'b0)
            fail($sformatf("hart %0d v%0d byte %0d known as %h", hart, index, position, value[8*position +: 8]));
          if (word == "expect" && (known[position] !== 1'b1 || value[8*position +: 8] !== expected))
            fail($sformatf("hart %0d v%0d byte %0d: %h (known %b), expected %h", hart, index, position,
                           value[8*position +: 8], known[position], expected));
        end

        "store": begin
          int cycle, halves, position;
          logic [11:0] addr;
          logic [7:0] expected;
          bit found;
          void'($fscanf(file, "%d %d %h %d %h", cycle, halves, addr, position, expected));
          found = 0;
          foreach (model.stores[k]) begin
            if (model.stores[k].cycle == cycle) begin
              found = 1;
              checks++;
              if (model.stores[k].halves != halves || model.stores[k].addr != addr ||
                  model.stores[k].data[8*position +: 8] !== expected || model.stores[k].known_bytes[position] !== 1'b1)
                fail($sformatf("store at %0d byte %0d: %h, expected %h", cycle, position,
                               model.stores[k].data[8*position +: 8], expected));
            end
          end
          if (!found)
            fail($sformatf("no store at cycle %0d", cycle));
        end

        default: fail($sformatf("unknown word %s", word));
      endcase
    end
    $fclose(file);

    $display("model check: %0d checks, %0d failed", checks, failures);
    if (failures == 0 && checks > 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
