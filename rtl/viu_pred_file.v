// Predicate file of one hart

module viu_pred_file (
  input  wire        clk,
  input  wire        reset_n,
  input  wire        scan_en,

  // mask read in E3, per half
  input  wire [2:0]  read_index0,
  input  wire [2:0]  read_index1,
  output wire [31:0] read_bytes0,
  output wire [31:0] read_bytes1,

  // compare result in E3, per half
  input  wire [1:0]  compare_valid,
  input  wire [2:0]  compare_index0,
  input  wire [2:0]  compare_index1,
  input  wire [63:0] compare_bytes
);

  // WB registers
  reg [1:0]  write_valid;
  reg [2:0]  write_index0;
  reg [2:0]  write_index1;
  reg [63:0] write_bytes;

  always @(posedge clk) begin
    if (!reset_n)
      write_valid <= 2'b00;
    else
      write_valid <= compare_valid;
  end

  always @(posedge clk) begin
    if (compare_valid[0]) begin
      write_index0 <= compare_index0;
      write_bytes[31:0] <= compare_bytes[31:0];
    end
    if (compare_valid[1]) begin
      write_index1 <= compare_index1;
      write_bytes[63:32] <= compare_bytes[63:32];
    end
  end

  // predicate registers, written at the end of WB
  reg [31:0] pred_low [0:7];
  reg [31:0] pred_high [0:7];
  wire       pred_clk;

  viu_clock_gate u_cg_pred (
    .clk         (clk),
    .enable      ((|write_valid) | ~reset_n),
    .test_enable (scan_en),
    .gated_clk   (pred_clk)
  );

  integer r;
  always @(posedge pred_clk) begin
    for (r = 0; r < 8; r = r + 1) begin
      if (!reset_n) begin
        pred_low[r] <= {32{1'b1}};
        pred_high[r] <= {32{1'b1}};
      end else begin
        if (write_valid[0] && write_index0 == r[2:0])
          pred_low[r] <= write_bytes[31:0];
        if (write_valid[1] && write_index1 == r[2:0])
          pred_high[r] <= write_bytes[63:32];
      end
    end
  end

  // read the mask halves
  assign read_bytes0 = pred_low[read_index0];
  assign read_bytes1 = pred_high[read_index1];

endmodule
