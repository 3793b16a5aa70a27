// Register bank of one half and parity

module viu_bank (
  input  wire         clk,
  input  wire         reset_n,
  input  wire         scan_en,

  // read request in S, at the macro pins in RA
  input  wire         read_request,
  input  wire [5:0]   read_word,
  output wire [255:0] read_data,

  // lane result in E3
  input  wire         lane_write,
  input  wire [5:0]   lane_word,
  input  wire [255:0] lane_data,
  input  wire [31:0]  lane_bytes,

  // load buffer entry in T+6
  input  wire         load_write,
  input  wire [5:0]   load_word,
  input  wire [255:0] load_data
);

  // RA registers
  reg       read_enable;
  reg [5:0] read_addr;

  always @(posedge clk) begin
    if (!reset_n)
      read_enable <= 1'b0;
    else
      read_enable <= read_request;
  end

  always @(posedge clk) begin
    if (read_request)
      read_addr <= read_word;
  end

  // WB registers
  reg [3:0]   write_enable;
  reg [5:0]   write_addr;
  reg [255:0] write_data;
  reg [31:0]  write_bytes;

  wire [31:0] next_bytes = load_write ? 32'hffff_ffff : (lane_bytes & {32{lane_write}});
  wire [3:0]  next_enable;

  genvar c;
  generate
    for (c = 0; c < 4; c = c + 1) begin : g_enable
      assign next_enable[c] = |next_bytes[8*c +: 8];
    end
  endgenerate

  always @(posedge clk) begin
    if (!reset_n)
      write_enable <= 4'd0;
    else
      write_enable <= next_enable;
  end

  // Gate the write data registers. They have no reset and their inputs do
  // not depend on it, so a reset that reaches the enables and not these
  // registers at its first edge can only write the word already in flight.
  wire write_clk;

  viu_clock_gate u_cg_write (
    .clk         (clk),
    .enable      (lane_write | load_write | ~reset_n),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always @(posedge write_clk) begin
    write_addr <= load_write ? load_word : lane_word;
    write_data <= load_write ? load_data : lane_data;
    write_bytes <= next_bytes;
  end

  // The load takes a write slot that the slot checker kept free in T+1.
  always @(posedge clk) begin
    if (reset_n)
      assert (!(lane_write && load_write)) else $error("%m: lane write and load write meet on the write port");
  end

  // expand byte masks to bits
  wire [255:0] write_mask;

  genvar b;
  generate
    for (b = 0; b < 32; b = b + 1) begin : g_mask
      assign write_mask[8*b +: 8] = {8{write_bytes[b]}};
    end
  endgenerate

  // macro columns
  viu_rf_macro u_col0 (
    .clk          (clk),
    .scan_en      (scan_en),
    .read_enable  (read_enable),
    .read_addr    (read_addr),
    .read_data    (read_data[63:0]),
    .write_enable (write_enable[0]),
    .write_addr   (write_addr),
    .write_data   (write_data[63:0]),
    .write_mask   (write_mask[63:0])
  );

  viu_rf_macro u_col1 (
    .clk          (clk),
    .scan_en      (scan_en),
    .read_enable  (read_enable),
    .read_addr    (read_addr),
    .read_data    (read_data[127:64]),
    .write_enable (write_enable[1]),
    .write_addr   (write_addr),
    .write_data   (write_data[127:64]),
    .write_mask   (write_mask[127:64])
  );

  viu_rf_macro u_col2 (
    .clk          (clk),
    .scan_en      (scan_en),
    .read_enable  (read_enable),
    .read_addr    (read_addr),
    .read_data    (read_data[191:128]),
    .write_enable (write_enable[2]),
    .write_addr   (write_addr),
    .write_data   (write_data[191:128]),
    .write_mask   (write_mask[191:128])
  );

  viu_rf_macro u_col3 (
    .clk          (clk),
    .scan_en      (scan_en),
    .read_enable  (read_enable),
    .read_addr    (read_addr),
    .read_data    (read_data[255:192]),
    .write_enable (write_enable[3]),
    .write_addr   (write_addr),
    .write_data   (write_data[255:192]),
    .write_mask   (write_mask[255:192])
  );

endmodule
