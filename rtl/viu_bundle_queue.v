// Bundle queue of one hart

module viu_bundle_queue (
  input  wire        clk,
  input  wire        reset_n,

  // write from the link
  input  wire        push,
  input  wire        push_config,
  input  wire [1:0]  push_format,
  input  wire        push_round,
  input  wire        push_sat,
  input  wire [3:0]  push_op,
  input  wire        push_full,
  input  wire [5:0]  push_vd,
  input  wire [5:0]  push_vs1,
  input  wire [5:0]  push_vs2,
  input  wire [2:0]  push_pred,
  input  wire [11:0] push_imm,
  input  wire        push_reads_a,
  input  wire        push_reads_b,
  input  wire        push_pair,
  input  wire        push_writes_vec,
  input  wire        push_writes_pred,
  input  wire        push_store,
  input  wire        push_vmul,
  input  wire        push_vmac,
  input  wire        push_exec,
  input  wire [2:0]  push_span_ok,

  // head, read by the slot checker
  input  wire        pop,
  output wire [2:0]  count,
  output wire        head_valid,
  output wire        head_config,
  output wire [1:0]  head_format,
  output wire        head_round,
  output wire        head_sat,
  output wire [3:0]  head_op,
  output wire        head_full,
  output wire [5:0]  head_vd,
  output wire [5:0]  head_vs1,
  output wire [5:0]  head_vs2,
  output wire [2:0]  head_pred,
  output wire [11:0] head_imm,
  output wire        head_reads_a,
  output wire        head_reads_b,
  output wire        head_pair,
  output wire        head_writes_vec,
  output wire        head_writes_pred,
  output wire        head_store,
  output wire        head_vmul,
  output wire        head_vmac,
  output wire        head_exec,
  output wire [2:0]  head_span_ok
);

  localparam WIDTH = 55;

  // Entry 0 is always the head, so the issue decision starts from flops.
  reg [WIDTH-1:0] entry [0:3];
  reg [2:0]       fill;

  wire [WIDTH-1:0] push_entry = {
    push_config, push_format, push_round, push_sat, push_op, push_full,
    push_vd, push_vs1, push_vs2, push_pred, push_imm,
    push_reads_a, push_reads_b, push_pair, push_writes_vec, push_writes_pred,
    push_store, push_vmul, push_vmac, push_exec, push_span_ok
  };

  assign {
    head_config, head_format, head_round, head_sat, head_op, head_full,
    head_vd, head_vs1, head_vs2, head_pred, head_imm,
    head_reads_a, head_reads_b, head_pair, head_writes_vec, head_writes_pred,
    head_store, head_vmul, head_vmac, head_exec, head_span_ok
  } = entry[0];

  // count entries, with pop as the last select
  wire [2:0] fill_hold = fill + {2'b00, push};
  wire [2:0] fill_pop = fill_hold - 3'd1;

  always @(posedge clk) begin
    if (!reset_n)
      fill <= 3'd0;
    else
      fill <= pop ? fill_pop : fill_hold;
  end

  assign count = fill;
  assign head_valid = fill != 3'd0;

  // write behind the last entry, with pop as the last select
  wire [2:0] tail_pop = fill - 3'd1;

  genvar e;
  generate
    for (e = 0; e < 4; e = e + 1) begin : g_entry
      localparam [2:0] INDEX = e;
      wire [WIDTH-1:0] behind;

      if (e < 3) begin : g_shift
        assign behind = entry[e + 1];
      end else begin : g_last
        assign behind = entry[e];
      end

      wire [WIDTH-1:0] next_pop = (push && tail_pop == INDEX) ? push_entry : behind;
      wire [WIDTH-1:0] next_hold = (push && fill == INDEX) ? push_entry : entry[e];

      always @(posedge clk) begin
        entry[e] <= pop ? next_pop : next_hold;
      end
    end
  endgenerate

endmodule
