// Four-state reset check

`timescale 1ns/1ps

module reset_x_tb;

  localparam real PERIOD = 0.909;

  reg          clk = 1'b0;
  reg          rst_n = 1'b0;
  reg          scan_en = 1'b0;
  reg  [15:0]  scan_in = 16'b0;
  wire [15:0]  scan_out;
  reg          bnd_valid = 1'b0;
  wire         bnd_ready;
  reg  [95:0]  bnd_data = 96'b0;
  wire [1:0]   sts_issue;
  wire [1:0]   sts_busy;
  wire [1:0]   sts_hart_en;
  wire         sts_error;
  reg          ld_valid = 1'b0;
  wire         ld_ready;
  reg          ld_hart = 1'b0;
  reg  [5:0]   ld_reg = 6'b0;
  reg  [511:0] ld_data = 512'b0;
  wire [1:0]   st_valid;
  wire [23:0]  st_addr;
  wire [511:0] st_data;

  integer failures = 0;
  integer stores_seen = 0;
  reg     check_zero = 1'b1;
  integer cycle;

  leeward_viu dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .bnd_valid   (bnd_valid),
    .bnd_ready   (bnd_ready),
    .bnd_data    (bnd_data),
    .sts_issue   (sts_issue),
    .sts_busy    (sts_busy),
    .sts_hart_en (sts_hart_en),
    .sts_error   (sts_error),
    .ld_valid    (ld_valid),
    .ld_ready    (ld_ready),
    .ld_hart     (ld_hart),
    .ld_reg      (ld_reg),
    .ld_data     (ld_data),
    .st_valid    (st_valid),
    .st_addr     (st_addr),
    .st_data     (st_data)
  );

  always #(PERIOD / 2.0) clk = ~clk;

  // Build an instruction slot
  function [47:0] slot;
    input [4:0]  op;
    input        full;
    input [5:0]  vd;
    input [5:0]  vs1;
    input [5:0]  vs2;
    input [18:0] imm;
    begin
      slot = {1'b1, 1'b0, op, full, vd, vs1, vs2, 3'd0, imm};
    end
  endfunction

  // Check the control outputs
  task check_controls;
    input [8*16-1:0] where;
    begin
      if ($isunknown({bnd_ready, ld_ready, st_valid, sts_issue, sts_busy, sts_hart_en, sts_error, scan_out})) begin
        $display("reset_x: unknown control output %0s at cycle %0d", where, cycle);
        failures = failures + 1;
      end
      if ($isunknown({st_addr, st_data})) begin
        $display("reset_x: unknown store output %0s at cycle %0d", where, cycle);
        failures = failures + 1;
      end
    end
  endtask

  // Send one beat
  task send;
    input [47:0] slot0;
    input [47:0] slot1;
    begin
      @(negedge clk);
      bnd_data = {slot1, slot0};
      bnd_valid = 1'b1;
      while (bnd_ready !== 1'b1)
        @(negedge clk);
      @(posedge clk);
      #(PERIOD * 0.2);
      bnd_valid = 1'b0;
      bnd_data = 96'b0;
    end
  endtask

  // Load one register
  task load;
    input        hart;
    input [5:0]  register;
    input [511:0] data;
    begin
      @(negedge clk);
      ld_valid = 1'b1;
      ld_hart = hart;
      ld_reg = register;
      ld_data = data;
      while (ld_ready !== 1'b1)
        @(negedge clk);
      @(posedge clk);
      #(PERIOD * 0.2);
      ld_valid = 1'b0;
    end
  endtask

  // Read both harts' accumulators and store them
  task read_accumulators;
    begin
      send(slot(5'd11, 1'b1, 6'd2, 6'd0, 6'd0, 19'd0), 48'd0);
      send(48'd0, slot(5'd11, 1'b1, 6'd3, 6'd0, 6'd0, 19'd0));
      repeat (8) @(posedge clk);
      send(slot(5'd14, 1'b1, 6'd0, 6'd2, 6'd0, 19'd1), 48'd0);
      send(48'd0, slot(5'd14, 1'b1, 6'd0, 6'd3, 6'd0, 19'd2));
      repeat (16) begin
        @(posedge clk);
        #(PERIOD * 0.2);
        check_controls("while running");
      end
    end
  endtask

  // Count stores and check their data
  always @(posedge clk) begin
    if (rst_n && st_valid !== 2'b00) begin
      stores_seen = stores_seen + ((st_valid[0] === 1'b1) ? 1 : 0) + ((st_valid[1] === 1'b1) ? 1 : 0);
      if ($isunknown(st_data) || $isunknown(st_addr)) begin
        $display("reset_x: store of accumulator values carries X at cycle %0d", cycle);
        failures = failures + 1;
      end else if (check_zero && ((st_valid[0] === 1'b1 && st_data[255:0] != 256'b0) || (st_valid[1] === 1'b1 && st_data[511:256] != 256'b0))) begin
        $display("reset_x: accumulator not zero after reset at cycle %0d", cycle);
        failures = failures + 1;
      end
    end
  end

  initial begin
    cycle = 0;

    // Hold reset for a few cycles
    $display("reset_x: applying reset from an unknown start");
    repeat (6) @(posedge clk);
    #(PERIOD * 0.3);
    rst_n = 1'b1;

    // Wait for the release to pass the synchronizer
    repeat (3) @(posedge clk);
    #(PERIOD * 0.2);
    check_controls("after reset");

    // Read every accumulator of both harts and store it
    $display("reset_x: reading both harts' accumulators");
    read_accumulators();
    if (stores_seen != 4) begin
      $display("reset_x: expected 4 half stores, saw %0d", stores_seen);
      failures = failures + 1;
    end

    // Fill the accumulators, let the pipeline go idle, then reset again
    $display("reset_x: filling the accumulators, then resetting an idle pipeline");
    check_zero = 1'b0;
    load(1'b0, 6'd4, {32{16'h0123}});
    load(1'b1, 6'd4, {32{16'h0321}});
    repeat (8) @(posedge clk);
    load(1'b0, 6'd5, {32{16'h0042}});
    load(1'b1, 6'd5, {32{16'h0024}});
    repeat (8) @(posedge clk);
    send(slot(5'd10, 1'b1, 6'd0, 6'd4, 6'd5, 19'd0), slot(5'd10, 1'b0, 6'd0, 6'd4, 6'd5, 19'd0));
    send(48'd0, slot(5'd10, 1'b1, 6'd0, 6'd4, 6'd5, 19'd0));
    repeat (20) @(posedge clk);
    #(PERIOD * 0.4);
    rst_n = 1'b0;
    repeat (4) @(posedge clk);
    #(PERIOD * 0.3);
    rst_n = 1'b1;
    repeat (3) @(posedge clk);
    #(PERIOD * 0.2);
    check_controls("after second reset");
    check_zero = 1'b1;
    stores_seen = 0;
    $display("reset_x: reading both harts' accumulators after the second reset");
    read_accumulators();
    if (stores_seen != 4) begin
      $display("reset_x: expected 4 half stores after the second reset, saw %0d", stores_seen);
      failures = failures + 1;
    end

    if (failures == 0) begin
      $display("reset_x: PASS");
      $finish;
    end else begin
      $error("reset_x: FAIL with %0d findings", failures);
      $finish;
    end
  end

  // Count cycles
  always @(posedge clk)
    cycle = cycle + 1;

  // Stop a hung run
  initial begin
    #(PERIOD * 1000);
    $error("reset_x: watchdog expired");
    $finish;
  end

endmodule
