// Scan shift bench

`timescale 1ns/1ps

module scan_shift_tb;

  `include "scan_chains.svh"

  localparam int CHAINS = 16;
  localparam real PERIOD = 10.0;
    localparam int PATTERN = LONGEST_CHAIN + 1024;
  localparam int CYCLES = PATTERN + LONGEST_CHAIN;
  localparam int SHOWN = 4;

  reg          clk = 1'b0;
  reg          rst_n = 1'b0;
  reg          scan_en = 1'b1;
  reg  [15:0]  scan_in = 16'b0;
  wire [15:0]  scan_out;
  wire         bnd_ready;
  wire [1:0]   sts_issue;
  wire [1:0]   sts_busy;
  wire [1:0]   sts_hart_en;
  wire         sts_error;
  wire         ld_ready;
  wire [1:0]   st_valid;
  wire [23:0]  st_addr;
  wire [511:0] st_data;

  // The functional inputs stay low and reset stays asserted, which holds the
  // two synchronizer flops, the only ones off the chains, at a known value.
  leeward_viu dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .bnd_valid   (1'b0),
    .bnd_ready   (bnd_ready),
    .bnd_data    (96'b0),
    .sts_issue   (sts_issue),
    .sts_busy    (sts_busy),
    .sts_hart_en (sts_hart_en),
    .sts_error   (sts_error),
    .ld_valid    (1'b0),
    .ld_ready    (ld_ready),
    .ld_hart     (1'b0),
    .ld_reg      (6'b0),
    .ld_data     (512'b0),
    .st_valid    (st_valid),
    .st_addr     (st_addr),
    .st_data     (st_data)
  );

  always #(PERIOD / 2) clk = ~clk;

  reg [31:0] lfsr [CHAINS];
  reg        sent [CHAINS][CYCLES];
  int        checked [CHAINS];
  int        mismatches [CHAINS];

  // Step a chain's pseudo-random source
  function automatic reg [31:0] lfsr_step(input reg [31:0] state);
    return {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
  endfunction

  // Choose the bit a chain takes at one cycle
  // Each chain gets its own phase and spacing, so that two chains crossed
  // with each other cannot pass.
  function automatic reg pattern_bit(input int chain, input int cycle);
    int spacing;
    spacing = 23 + 2 * chain;
    if (cycle < 128)
      return (cycle + chain) % 2;
    else if (cycle < 256)
      return ((cycle + chain) / 2) % 2;
    else if (cycle < 512)
      return (cycle + chain) % spacing == 0;
    else if (cycle < 768)
      return (cycle + chain) % spacing != 0;
    else
      return lfsr[chain][0];
  endfunction

  initial begin
    int traced;
    int passed;
    traced = 0;
    passed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain] = 32'h1234_5678 ^ (chain * 32'h0101_0101 + 1);
      checked[chain] = 0;
      mismatches[chain] = 0;
      if (CHAIN_LENGTH[chain] > 0)
        traced++;
    end
    $display("scan_shift: %0d traced chains, longest %0d, %0d cycles of %0.1f ns, pattern %0d bits",
             traced, LONGEST_CHAIN, CYCLES, PERIOD, PATTERN);

    for (int cycle = 0; cycle < CYCLES; cycle++) begin

      // Drive the next bit on each chain
      for (int chain = 0; chain < CHAINS; chain++) begin
        sent[chain][cycle] = pattern_bit(chain, cycle);
        scan_in[chain] = sent[chain][cycle];
        lfsr[chain] = lfsr_step(lfsr[chain]);
      end

      // Compare each output after the edge with the bit sent one length earlier
      @(posedge clk);
      #(PERIOD / 4);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int length;
        reg expected;
        length = CHAIN_LENGTH[chain];
        if (length == 0 || cycle < length - 1)
          continue;
        expected = sent[chain][cycle - length + 1] ^ CHAIN_INVERTED[chain];
        checked[chain]++;
        if (scan_out[chain] !== expected) begin
          mismatches[chain]++;
          if (mismatches[chain] <= SHOWN)
            $display("scan_shift: chain %0d cycle %0d: scan_out %b, expected %b",
                     chain, cycle, scan_out[chain], expected);
        end
      end

      if (cycle % 500 == 499)
        $display("scan_shift: %0d of %0d cycles", cycle + 1, CYCLES);
      @(negedge clk);
    end

    // Report each chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      bit chain_passed;
      chain_passed = CHAIN_LENGTH[chain] > 0 && checked[chain] >= PATTERN && mismatches[chain] == 0;
      passed += chain_passed;
      $display("scan_shift: chain %0d length %0d %s, %0d bits checked, %0d mismatches: %s",
               chain, CHAIN_LENGTH[chain], CHAIN_INVERTED[chain] ? "inverted" : "upright",
               checked[chain], mismatches[chain], chain_passed ? "PASS" : "FAIL");
    end
    $display("scan_shift: done, %0d of %0d chains passed", passed, CHAINS);
    if (passed != CHAINS)
      $error("scan_shift: %0d chains failed", CHAINS - passed);
    $finish;
  end

endmodule
