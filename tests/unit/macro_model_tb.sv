// Register macro model unit test

`timescale 1ns/1ps

module macro_model_tb;

  logic        clk;
  logic        ren;
  logic [5:0]  raddr;
  wire  [63:0] rdata;
  logic        wen;
  logic [5:0]  waddr;
  logic [63:0] wdata;
  logic [63:0] wmask;

  logic [63:0] expected [64];
  bit          written [64];
  int          failures;
  int          checks;
  int unsigned state;

  fakeregfile_64x64 dut (
    .rclk      (clk),
    .ren_in    (ren),
    .raddr_in  (raddr),
    .rdata_out (rdata),
    .wclk      (clk),
    .wen_in    (wen),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  (wmask)
  );

  function automatic int unsigned next_random();
    state = state * 1664525 + 1013904223;
    return state;
  endfunction

  function automatic logic [63:0] random64();
    return {next_random(), next_random()};
  endfunction

  // one edge with the given write and read, inputs set away from the edge
  task automatic cycle_once(bit write, int write_addr, logic [63:0] data, logic [63:0] mask, bit read,
                            int read_addr);
    wen = write;
    waddr = write_addr;
    wdata = data;
    wmask = mask;
    ren = read;
    raddr = read_addr;
    #5 clk = 1;
    #5 clk = 0;
    wen = 0;
    ren = 0;
  endtask

  task automatic check_read(int addr, string what);
    cycle_once(0, 0, '0, '0, 1, addr);
    checks++;
    if (rdata !== expected[addr]) begin
      failures++;
      $display("FAIL %s: word %0d read %h, expected %h", what, addr, rdata, expected[addr]);
    end
  endtask

  initial begin
    clk = 0;
    failures = 0;
    checks = 0;
    state = 32'h1234_5678;

    // write every word in full
    $display("macro model: full writes");
    for (int a = 0; a < 64; a++) begin
      expected[a] = random64();
      cycle_once(1, a, expected[a], '1, 0, 0);
    end
    for (int a = 0; a < 64; a++)
      check_read(a, "full write");

    // masked writes keep the unmasked bits
    $display("macro model: masked writes");
    for (int k = 0; k < 200; k++) begin
      int          a;
      logic [63:0] data;
      logic [63:0] mask;
      a = next_random() % 64;
      data = random64();
      mask = (k % 5 == 0) ? 64'h00ff_00ff_00ff_00ff : random64();
      expected[a] = (expected[a] & ~mask) | (data & mask);
      cycle_once(1, a, data, mask, 0, 0);
      check_read(a, "masked write");
    end

    // an empty mask changes nothing
    cycle_once(1, 9, random64(), '0, 0, 0);
    check_read(9, "empty mask");

    // a write with its enable low changes nothing
    wen = 0;
    cycle_once(0, 10, ~expected[10], '1, 0, 0);
    check_read(10, "write disabled");

    // a read with its enable low holds the last read data
    check_read(11, "read before hold");
    cycle_once(0, 0, '0, '0, 0, 12);
    checks++;
    if (rdata !== expected[11]) begin
      failures++;
      $display("FAIL read disabled: data %h, expected %h held", rdata, expected[11]);
    end

    // a read and a write of one word at one edge return X, and the write lands
    $display("macro model: read-write collision");
    for (int k = 0; k < 8; k++) begin
      int          a;
      logic [63:0] data;
      logic [63:0] mask;
      a = next_random() % 64;
      data = random64();
      mask = random64() | 64'h1;
      expected[a] = (expected[a] & ~mask) | (data & mask);
      cycle_once(1, a, data, mask, 1, a);
      checks++;
      if (rdata !== {64{1'bx}}) begin
        failures++;
        $display("FAIL collision on word %0d read %h, expected all X", a, rdata);
      end
      check_read(a, "write at the collision");
    end

    // a read and a write of different words at one edge return the old word
    for (int k = 0; k < 16; k++) begin
      int a;
      int b;
      a = next_random() % 64;
      b = (a + 1 + next_random() % 63) % 64;
      cycle_once(1, a, random64(), '0, 1, b);
      checks++;
      if (rdata !== expected[b]) begin
        failures++;
        $display("FAIL read of word %0d beside a write of word %0d: %h, expected %h", b, a, rdata, expected[b]);
      end
    end

    $display("macro model: %0d checks, %0d failed", checks, failures);
    if (failures == 0)
      $display("MACRO MODEL PASS");
    else
      $error("MACRO MODEL FAIL");
    $finish;
  end

endmodule
