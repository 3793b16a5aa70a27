// Bundle link register

module viu_link (
  input  wire        clk,
  input  wire        reset_n,

  // north link
  input  wire        bnd_valid,
  output wire        bnd_ready,
  input  wire [95:0] bnd_data,

  // queue fill
  input  wire [2:0]  queue0_count,
  input  wire [2:0]  queue1_count,

  // enables and status
  output wire [1:0]  slot_valid,
  output wire [1:0]  hart_enable,
  output wire        drop_error,

  // queue write, field of hart h at [h*W +: W]
  output wire [1:0]  push,
  output wire [1:0]  push_config,
  output wire [3:0]  push_format,
  output wire [1:0]  push_round,
  output wire [1:0]  push_sat,
  output wire [7:0]  push_op,
  output wire [1:0]  push_full,
  output wire [11:0] push_vd,
  output wire [11:0] push_vs1,
  output wire [11:0] push_vs2,
  output wire [5:0]  push_pred,
  output wire [23:0] push_imm,
  output wire [1:0]  push_reads_a,
  output wire [1:0]  push_reads_b,
  output wire [1:0]  push_pair,
  output wire [1:0]  push_writes_vec,
  output wire [1:0]  push_writes_pred,
  output wire [1:0]  push_store,
  output wire [1:0]  push_vmul,
  output wire [1:0]  push_vmac,
  output wire [1:0]  push_exec,
  output wire [5:0]  push_span_ok
);

  reg        ready;
  reg        beat_valid;
  reg [95:0] beat;
  reg [1:0]  enable;

  // take a beat
  wire take = bnd_valid & ready & reset_n;

  always @(posedge clk) begin
    if (!reset_n)
      beat_valid <= 1'b0;
    else
      beat_valid <= take;
  end

  // The data register loads every cycle, so bnd_valid drives only the
  // valid flop and the north input paths stay short.
  always @(posedge clk) begin
    beat <= bnd_data;
  end

  // The ready register counts the beat that may transfer in this cycle, so
  // the queues never overflow whatever bnd_valid does.
  wire [3:0] need0 = {1'b0, queue0_count} + {3'b000, slot_valid[0]} + {3'b000, ready};
  wire [3:0] need1 = {1'b0, queue1_count} + {3'b000, slot_valid[1]} + {3'b000, ready};

  always @(posedge clk) begin
    if (!reset_n)
      ready <= 1'b1;
    else
      ready <= (need0 <= 4'd3) & (need1 <= 4'd3);
  end

  assign bnd_ready = ready & reset_n;

  // check and decode each slot
  wire [1:0] dropped;
  wire [1:0] enable_write;
  wire [3:0] enable_value;

  genvar h;
  generate
    for (h = 0; h < 2; h = h + 1) begin : g_slot
      wire [47:0] slot = beat[48*h +: 48];
      wire        valid = beat_valid & slot[47];
      wire        config_packet = slot[46];
      wire [4:0]  op = slot[45:41];
      wire        full = slot[40];
      wire [5:0]  vs1 = slot[33:28];
      wire [5:0]  vs2 = slot[27:22];
      wire [2:0]  span = slot[2:0];

      // classify the operation
      wire instruction = ~config_packet;
      wire alu_pair = (op >= 5'd1) & (op <= 5'd6);
      wire shift = (op == 5'd7) | (op == 5'd8);
      wire vmul = op == 5'd9;
      wire vmac = op == 5'd10;
      wire vacc = op == 5'd11;
      wire compare = (op == 5'd12) | (op == 5'd13);
      wire store = op == 5'd14;
      wire legal_op = op <= 5'd14;
      wire reads_a = alu_pair | shift | vmul | vmac | compare | store;
      wire reads_b = alu_pair | vmul | vmac | compare;
      wire checks_span = alu_pair | shift | compare;

      // legal spans for element sizes of 2, 1 and 4 bytes
      wire wide_span = (span == 3'd6) & full;
      wire span_16 = (span == 3'd0) | ((span >= 3'd2) & (span <= 3'd5)) | wide_span;
      wire span_8 = (span <= 3'd5) | wide_span;
      wire span_32 = (span == 3'd0) | ((span >= 3'd3) & (span <= 3'd5)) | wide_span;

      // drop at entry
      wire bad_format = config_packet & (slot[45:44] == 2'd3);
      wire bad_instruction = instruction & (~legal_op | ~enable[h]);
      assign dropped[h] = valid & (bad_format | bad_instruction);
      assign push[h] = valid & ~bad_format & ~bad_instruction;
      assign enable_write[h] = valid & config_packet & ~bad_format & slot[41];
      assign enable_value[2*h +: 2] = {slot[39], slot[40]};

      // queue fields
      assign push_config[h] = config_packet;
      assign push_format[2*h +: 2] = slot[45:44];
      assign push_round[h] = slot[43];
      assign push_sat[h] = slot[42];
      assign push_op[4*h +: 4] = op[3:0];
      assign push_full[h] = full;
      assign push_vd[6*h +: 6] = slot[39:34];
      assign push_vs1[6*h +: 6] = vs1;
      assign push_vs2[6*h +: 6] = vs2;
      assign push_pred[3*h +: 3] = slot[21:19];
      assign push_imm[12*h +: 12] = slot[11:0];
      assign push_reads_a[h] = instruction & reads_a;
      assign push_reads_b[h] = instruction & reads_b;
      assign push_pair[h] = instruction & reads_a & reads_b & (vs1[0] == vs2[0]);
      assign push_writes_vec[h] = instruction & (alu_pair | shift | vmul | vacc);
      assign push_writes_pred[h] = instruction & compare;
      assign push_store[h] = instruction & store;
      assign push_vmul[h] = instruction & vmul;
      assign push_vmac[h] = instruction & vmac;
      assign push_exec[h] = instruction & (op >= 5'd1) & (op <= 5'd13);
      assign push_span_ok[3*h +: 3] = {span_32, span_8, span_16} | {3{~(instruction & checks_span)}};

      assign slot_valid[h] = valid;
    end
  endgenerate

  // Both slots see the enables from before the beat. When both carry an
  // enable write, the slot of hart 1 is applied last and wins.
  always @(posedge clk) begin
    if (!reset_n)
      enable <= 2'b11;
    else if (enable_write[1])
      enable <= enable_value[3:2];
    else if (enable_write[0])
      enable <= enable_value[1:0];
  end

  assign hart_enable = enable;
  assign drop_error = |dropped;

endmodule
