// Operand path of one half

module viu_operand #(
  parameter ENTRIES = 7
) (
  input  wire         clk,
  input  wire         reset_n,
  input  wire         scan_en,

  // control from the slot checker in RA
  input  wire [ENTRIES+2:0] a_select,
  input  wire [ENTRIES+1:0] b_select,
  input  wire         load_hold,
  input  wire         load_operand,
  input  wire         store,
  input  wire [11:0]  store_addr,

  // read data in RD
  input  wire [255:0] bank0_data,
  input  wire [255:0] bank1_data,
  input  wire [256*ENTRIES-1:0] entry_data,

  // operands for E1
  output reg  [255:0] operand_a,
  output reg  [255:0] operand_b,

  // store data register
  output reg          store_valid,
  output reg  [11:0]  store_address,
  output reg  [255:0] store_data
);

  // RD control registers
  reg [ENTRIES+2:0] rd_a_select;
  reg [ENTRIES+1:0] rd_b_select;
  reg        rd_load_hold;
  reg        rd_load_operand;
  reg        rd_store;
  reg [11:0] rd_store_addr;

  always @(posedge clk) begin
    if (!reset_n) begin
      rd_a_select <= {(ENTRIES+3){1'b0}};
      rd_b_select <= {(ENTRIES+2){1'b0}};
      rd_load_hold <= 1'b0;
      rd_load_operand <= 1'b0;
      rd_store <= 1'b0;
      rd_store_addr <= 12'd0;
    end else begin
      rd_a_select <= a_select;
      rd_b_select <= b_select;
      rd_load_hold <= load_hold;
      rd_load_operand <= load_operand;
      rd_store <= store;
      rd_store_addr <= store_addr;
    end
  end

  // second-read hold register
  reg [255:0] hold;

  // forward loads, one-hot entry selects
  reg [255:0] a_entry;
  reg [255:0] b_entry;
  integer k;

  always @(*) begin
    a_entry = 256'd0;
    b_entry = 256'd0;
    for (k = 0; k < ENTRIES; k = k + 1) begin
      a_entry = a_entry | ({256{rd_a_select[k+3]}} & entry_data[256*k +: 256]);
      b_entry = b_entry | ({256{rd_b_select[k+2]}} & entry_data[256*k +: 256]);
    end
  end

  // swap parities
  wire [255:0] a_value = ({256{rd_a_select[0]}} & bank0_data)
                       | ({256{rd_a_select[1]}} & bank1_data)
                       | ({256{rd_a_select[2]}} & hold)
                       | a_entry;

  wire [255:0] b_value = ({256{rd_b_select[0]}} & bank0_data)
                       | ({256{rd_b_select[1]}} & bank1_data)
                       | b_entry;

  // gate the data registers
  wire operand_clk;
  wire hold_clk;
  wire store_clk;

  viu_clock_gate u_cg_operand (
    .clk         (clk),
    .enable      (rd_load_operand | ~reset_n),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  viu_clock_gate u_cg_hold (
    .clk         (clk),
    .enable      (rd_load_hold | ~reset_n),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  viu_clock_gate u_cg_store (
    .clk         (clk),
    .enable      (rd_store | ~reset_n),
    .test_enable (scan_en),
    .gated_clk   (store_clk)
  );

  // Operands are held for every pass of a multiply.
  always @(posedge operand_clk) begin
    operand_a <= a_value;
    operand_b <= b_value;
  end

  always @(posedge hold_clk) begin
    hold <= a_value;
  end

  always @(posedge store_clk) begin
    store_address <= rd_store_addr;
    store_data <= a_value;
  end

  always @(posedge clk) begin
    if (!reset_n)
      store_valid <= 1'b0;
    else
      store_valid <= rd_store;
  end

endmodule
