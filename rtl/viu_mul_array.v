// Multiplier array

module viu_mul_array #(
  parameter MUL_LANES = 16
) (
  input  wire          clk,
  input  wire          scan_en,
  input  wire [511:0]  opa,
  input  wire [511:0]  opb,
  input  wire [1:0]    e1_enable,
  input  wire [3:0]    e1_format,
  input  wire [5:0]    e1_pass,
  input  wire [1:0]    e2_enable,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [3:0]    e2_format,
  /* verilator lint_on UNUSEDSIGNAL */
  output wire [1023:0] lane_product
);

  localparam integer GROUP = 32 / MUL_LANES;
  localparam integer PER_HALF = MUL_LANES / 2;
  localparam integer BYTE_LAST = 2*GROUP - 1;
  localparam integer LANE_LAST = GROUP - 1;
  localparam integer WORD_LAST = GROUP/2 - 1;
  localparam [2:0] BYTE_MASK = BYTE_LAST[2:0];
  localparam [2:0] LANE_MASK = LANE_LAST[2:0];
  localparam [2:0] WORD_MASK = WORD_LAST[2:0];

  localparam [1:0] FORMAT_BYTE = 2'd1;
  localparam [1:0] FORMAT_WORD = 2'd2;

  genvar unit;
  genvar lane;

  wire [31:0] products [0:MUL_LANES-1];

  generate
    for (unit = 0; unit < MUL_LANES; unit = unit + 1) begin : g_unit
      localparam integer HALF = unit / PER_HALF;
      localparam integer BASE = 16*HALF + GROUP*(unit % PER_HALF);

      wire [1:0] format = e1_format[2*HALF +: 2];
      wire [2:0] pass = e1_pass[3*HALF +: 3];
      wire [16*GROUP-1:0] group_a = opa[16*BASE +: 16*GROUP];
      wire [16*GROUP-1:0] group_b = opb[16*BASE +: 16*GROUP];
      wire [15:0] half_a;
      wire [15:0] half_b;
      wire [15:0] word_a;
      wire [15:0] word_b;
      wire [2:0]  byte_select = pass & BYTE_MASK;
      wire [7:0]  byte_a = group_a[8*byte_select +: 8];
      wire [7:0]  byte_b = group_b[8*byte_select +: 8];
      wire        idle_1;
      wire        idle_2;

      // Take lane p of the group
      if (GROUP == 1) begin : g_single
        assign half_a = group_a;
        assign half_b = group_b;
      end else begin : g_multiple
        wire [2:0] lane_select = pass & LANE_MASK;

        assign half_a = group_a[16*lane_select +: 16];
        assign half_b = group_b[16*lane_select +: 16];
      end

      // Take the upper lane of element p
      // With one lane per multiplier the odd multiplier of a pair stays idle in 16x32, so
      // its unit takes the upper lane of its own element and its clocks stay off.
      if (GROUP == 1) begin : g_word_pair
        assign word_a = opa[16*(16*HALF + ((unit % PER_HALF) | 1)) +: 16];
        assign word_b = opb[16*(16*HALF + ((unit % PER_HALF) | 1)) +: 16];
        assign idle_1 = (unit % 2 == 1) && (format == FORMAT_WORD);
        assign idle_2 = (unit % 2 == 1) && (e2_format[2*HALF +: 2] == FORMAT_WORD);
      end else begin : g_word_group
        wire [2:0] word_select = pass & WORD_MASK;

        assign word_a = group_a[16*(2*word_select + 1) +: 16];
        assign word_b = group_b[16*(2*word_select + 1) +: 16];
        assign idle_1 = 1'b0;
        assign idle_2 = 1'b0;
      end

      // Choose the operands by format
      wire [15:0] operand_a = (format == FORMAT_BYTE) ? {{8{byte_a[7]}}, byte_a} :
                              (format == FORMAT_WORD) ? word_a :
                              half_a;
      wire [15:0] operand_b = (format == FORMAT_BYTE) ? {{8{byte_b[7]}}, byte_b} :
                              (format == FORMAT_WORD) ? word_b :
                              half_b;

      viu_mul16 u_mul (
        .clk            (clk),
        .scan_en        (scan_en),
        .partial_enable (e1_enable[HALF] & ~idle_1),
        .sum_enable     (e2_enable[HALF] & ~idle_2),
        .multiplicand   (operand_a),
        .multiplier     (operand_b),
        .product        (products[unit])
      );
    end
  endgenerate

  // Return each product to the lanes of its group
  generate
    for (lane = 0; lane < 32; lane = lane + 1) begin : g_lane
      assign lane_product[32*lane +: 32] = products[(lane / 16)*PER_HALF + (lane % 16) / GROUP];
    end
  endgenerate

endmodule
