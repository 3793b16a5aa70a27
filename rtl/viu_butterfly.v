// Butterfly shuffle

module viu_butterfly (
  input  wire [511:0] opa,
  input  wire [511:0] opb,
  input  wire [5:0]   span,
  input  wire [1:0]   shuffle_a,
  input  wire [1:0]   shuffle_b,
  output wire [511:0] a_out,
  output wire [511:0] b_out
);

  genvar half;
  genvar byte_index;
  genvar level;

  // Span selects per half
  wire [5:0] select_a [0:1];
  wire [5:0] select_b [0:1];

  generate
    for (half = 0; half < 2; half = half + 1) begin : g_half
      wire [2:0] code = span[3*half +: 3];
      wire [5:0] span_hot;

      // Decode the span code
      assign span_hot[0] = (code == 3'd1);
      assign span_hot[1] = (code == 3'd2);
      assign span_hot[2] = (code == 3'd3);
      assign span_hot[3] = (code == 3'd4);
      assign span_hot[4] = (code == 3'd5);
      assign span_hot[5] = (code == 3'd6);

      assign select_a[half] = span_hot & {6{shuffle_a[half]}};
      assign select_b[half] = span_hot & {6{shuffle_b[half]}};
    end
  endgenerate

  // Pick byte b xor S
  generate
    for (byte_index = 0; byte_index < 64; byte_index = byte_index + 1) begin : g_byte
      wire [5:0] sel_a = select_a[byte_index / 32];
      wire [5:0] sel_b = select_b[byte_index / 32];
      wire [7:0] term_a [0:6];
      wire [7:0] term_b [0:6];

      // Keep the byte where no span is chosen
      assign term_a[6] = opa[8*byte_index +: 8] & {8{~|sel_a}};
      assign term_b[6] = opb[8*byte_index +: 8] & {8{~|sel_b}};

      for (level = 0; level < 6; level = level + 1) begin : g_level
        assign term_a[level] = opa[8*(byte_index ^ (1 << level)) +: 8] & {8{sel_a[level]}};
        assign term_b[level] = opb[8*(byte_index ^ (1 << level)) +: 8] & {8{sel_b[level]}};
      end

      assign a_out[8*byte_index +: 8] = term_a[0] | term_a[1] | term_a[2] | term_a[3] | term_a[4] | term_a[5] | term_a[6];
      assign b_out[8*byte_index +: 8] = term_b[0] | term_b[1] | term_b[2] | term_b[3] | term_b[4] | term_b[5] | term_b[6];
    end
  endgenerate

endmodule
