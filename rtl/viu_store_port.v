// Store port

module viu_store_port (
  input  wire         clk,
  input  wire         reset_n,
  input  wire         scan_en,

  // store data registers, end of S+2
  input  wire [1:0]   store_valid,
  input  wire [23:0]  store_addr,
  input  wire [511:0] store_data,

  // east port
  output wire [1:0]   st_valid,
  output wire [23:0]  st_addr,
  output wire [511:0] st_data
);

  // transport registers, end of S+3
  reg [1:0]   transport_valid;
  reg [11:0]  transport_addr0;
  reg [11:0]  transport_addr1;
  reg [255:0] transport_data0;
  reg [255:0] transport_data1;

  // east output registers, end of S+4
  reg [1:0]   out_valid;
  reg [11:0]  out_addr0;
  reg [11:0]  out_addr1;
  reg [255:0] out_data0;
  reg [255:0] out_data1;

  always @(posedge clk) begin
    if (!reset_n) begin
      transport_valid <= 2'b00;
      out_valid <= 2'b00;
    end else begin
      transport_valid <= store_valid;
      out_valid <= transport_valid;
    end
  end

  assign st_valid = out_valid & {2{reset_n}};

  // gate each half
  wire transport0_clk;
  wire transport1_clk;
  wire output0_clk;
  wire output1_clk;

  viu_clock_gate u_cg_transport0 (
    .clk         (clk),
    .enable      (store_valid[0] | ~reset_n),
    .test_enable (scan_en),
    .gated_clk   (transport0_clk)
  );

  viu_clock_gate u_cg_transport1 (
    .clk         (clk),
    .enable      (store_valid[1] | ~reset_n),
    .test_enable (scan_en),
    .gated_clk   (transport1_clk)
  );

  viu_clock_gate u_cg_output0 (
    .clk         (clk),
    .enable      (transport_valid[0] | ~reset_n),
    .test_enable (scan_en),
    .gated_clk   (output0_clk)
  );

  viu_clock_gate u_cg_output1 (
    .clk         (clk),
    .enable      (transport_valid[1] | ~reset_n),
    .test_enable (scan_en),
    .gated_clk   (output1_clk)
  );

  always @(posedge transport0_clk) begin
    transport_addr0 <= store_addr[11:0];
    transport_data0 <= store_data[255:0];
  end

  always @(posedge transport1_clk) begin
    transport_addr1 <= store_addr[23:12];
    transport_data1 <= store_data[511:256];
  end

  // hold the last store, zero after reset
  always @(posedge output0_clk) begin
    if (!reset_n) begin
      out_addr0 <= 12'd0;
      out_data0 <= 256'd0;
    end else begin
      out_addr0 <= transport_addr0;
      out_data0 <= transport_data0;
    end
  end

  always @(posedge output1_clk) begin
    if (!reset_n) begin
      out_addr1 <= 12'd0;
      out_data1 <= 256'd0;
    end else begin
      out_addr1 <= transport_addr1;
      out_data1 <= transport_data1;
    end
  end

  assign st_addr = {out_addr1, out_addr0};
  assign st_data = {out_data1, out_data0};

endmodule
