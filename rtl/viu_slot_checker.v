// Slot checker

module viu_slot_checker #(
  parameter MUL_LANES = 16,
  parameter ENTRIES = 7
) (
  input  wire        clk,
  input  wire        reset_n,

  // queue heads, field of hart h at [h*W +: W]
  input  wire [1:0]  head_valid,
  input  wire [1:0]  head_config,
  input  wire [3:0]  head_format,
  input  wire [1:0]  head_round,
  input  wire [1:0]  head_sat,
  input  wire [7:0]  head_op,
  input  wire [1:0]  head_full,
  input  wire [11:0] head_vd,
  input  wire [11:0] head_vs1,
  input  wire [11:0] head_vs2,
  input  wire [5:0]  head_pred,
  input  wire [23:0] head_imm,
  input  wire [1:0]  head_reads_a,
  input  wire [1:0]  head_reads_b,
  input  wire [1:0]  head_pair,
  input  wire [1:0]  head_writes_vec,
  input  wire [1:0]  head_writes_pred,
  input  wire [1:0]  head_store,
  input  wire [1:0]  head_vmul,
  input  wire [1:0]  head_vmac,
  input  wire [1:0]  head_exec,
  input  wire [5:0]  head_span_ok,
  output wire [1:0]  pop,

  // link and queue state
  input  wire [1:0]  link_slot_valid,
  input  wire [1:0]  queue_nonempty,
  input  wire        link_error,

  // load port register and buffer entries
  input  wire        port_valid,
  input  wire        port_hart,
  input  wire [5:0]  port_reg,
  input  wire [2:0]  port_entry,
  input  wire [ENTRIES-1:0]   entry_live,
  input  wire [ENTRIES-1:0]   entry_hart,
  input  wire [6*ENTRIES-1:0] entry_reg,

  // bank read requests in S, bank b = 2*half + parity
  output wire [3:0]  read_request,
  output wire [23:0] read_word,

  // operand control in RA, per half
  output wire [2*ENTRIES+5:0] ra_a_select,
  output wire [2*ENTRIES+3:0] ra_b_select,
  output wire [1:0]  ra_load_hold,
  output wire [1:0]  ra_load_operand,
  output wire [1:0]  ra_store,
  output wire [23:0] ra_store_addr,

  // execute control in E1, per half
  output wire [1:0]  e1_valid,
  output wire [1:0]  e1_hart,
  output wire [7:0]  e1_op,
  output wire [3:0]  e1_format,
  output wire [1:0]  e1_round,
  output wire [1:0]  e1_sat,
  output wire [9:0]  e1_shift,
  output wire [5:0]  e1_span,
  output wire [1:0]  e1_shuf_a,
  output wire [1:0]  e1_shuf_b,
  output wire [1:0]  e1_clear,
  output wire [5:0]  e1_pass,
  output wire        e1_full,

  // write control in E3, per half
  output wire [1:0]  e3_write,
  output wire [1:0]  e3_compare,
  output wire [1:0]  e3_hart,
  output wire [11:0] e3_vd,
  output wire [5:0]  e3_pred,

  // status
  output wire [1:0]  sts_issue,
  output wire [1:0]  sts_busy,
  output wire        sts_error
);

  // pass counts per format
  localparam integer LANES_PER_MUL = 32 / MUL_LANES;
  localparam integer PASSES_16 = LANES_PER_MUL;
  localparam integer PASSES_8 = 2 * LANES_PER_MUL;
  localparam integer PASSES_32 = (LANES_PER_MUL > 1) ? LANES_PER_MUL / 2 : 1;
  localparam [31:0] LAST_16_WORD = PASSES_16 - 1;
  localparam [31:0] LAST_8_WORD = PASSES_8 - 1;
  localparam [31:0] LAST_32_WORD = PASSES_32 - 1;
  localparam [2:0] LAST_16 = LAST_16_WORD[2:0];
  localparam [2:0] LAST_8 = LAST_8_WORD[2:0];
  localparam [2:0] LAST_32 = LAST_32_WORD[2:0];

  // in-flight writer lookup
  function automatic written;
    input [4:0]  valid;
    input [29:0] regs;
    input [5:0]  source;
    integer k;
    begin
      written = 1'b0;
      for (k = 0; k < 5; k = k + 1)
        written = written | (valid[k] & (regs[6*k +: 6] == source));
    end
  endfunction

  // per-hart state seen by the other hart
  wire [1:0]  pair_wait;
  wire [1:0]  passing;
  wire [1:0]  passing_full;
  wire [1:0]  full_ready;
  wire [1:0]  half_ready;
  wire [1:0]  full_go;
  wire [1:0]  half_go;

  // per-hart events of this cycle
  wire [1:0]  ev_first;
  wire [1:0]  ev_reload;
  wire [1:0]  ev_issue;
  wire [1:0]  ev_pass;
  wire [1:0]  ev_config;
  wire [1:0]  ev_lane;
  wire [1:0]  ev_full;
  wire [1:0]  ev_illegal;

  // per-hart event fields
  wire [3:0]  ev_read;
  wire [19:0] ev_read_reg;
  localparam integer A_BITS = ENTRIES + 3;
  localparam integer B_BITS = ENTRIES + 2;

  wire [2*A_BITS-1:0] ev_a_select;
  wire [2*B_BITS-1:0] ev_b_select;
  wire [1:0]  ev_load_operand;
  wire [1:0]  ev_exec;
  wire [7:0]  ev_op;
  wire [3:0]  ev_format;
  wire [1:0]  ev_round;
  wire [1:0]  ev_sat;
  wire [9:0]  ev_shift;
  wire [5:0]  ev_pass_index;
  wire [1:0]  ev_clear;
  wire [1:0]  ev_write;
  wire [1:0]  ev_compare;
  wire [11:0] ev_vd;
  wire [5:0]  ev_pred;
  wire [1:0]  ev_store;

  reg priority_hart;

  genvar h;
  generate
    for (h = 0; h < 2; h = h + 1) begin : g_hart
      localparam integer OTHER = 1 - h;
      localparam HART = (h == 1);

      // head fields
      wire        config_packet = head_config[h];
      wire [3:0]  op = head_op[4*h +: 4];
      wire        full = head_full[h];
      wire [5:0]  vd = head_vd[6*h +: 6];
      wire [5:0]  vs1 = head_vs1[6*h +: 6];
      wire [5:0]  vs2 = head_vs2[6*h +: 6];
      wire [2:0]  pred = head_pred[3*h +: 3];
      wire [4:0]  shift = head_imm[12*h+6 +: 5];
      wire        clear = head_imm[12*h+5];
      wire        reads_a = head_reads_a[h];
      wire        reads_b = head_reads_b[h];
      wire        pair = head_pair[h];
      wire        writes_vec = head_writes_vec[h];
      wire        writes_pred = head_writes_pred[h];
      wire        store = head_store[h];
      wire        vmul = head_vmul[h];
      wire        vmac = head_vmac[h];
      wire        exec = head_exec[h];
      wire [2:0]  span_ok = head_span_ok[3*h +: 3];

      // hart configuration
      reg [1:0] format;
      reg       round;
      reg       saturate;

      // scoreboard, stage k issued k+1 cycles ago
      reg [4:0]  writer_valid;
      reg [29:0] writer_reg;
      reg        compare_valid;
      reg [2:0]  compare_index;

      // second read and pass state, with a copy of the pass flag for the
      // field selects to keep the decision's fan-out low
      reg       second_read;
      reg       pass_on;
      reg       pass_fields;
      reg [2:0] pass_index;
      reg [2:0] pass_last;
      reg [3:0] pass_op;
      reg       pass_full;
      reg       pass_vmul;
      reg [5:0] pass_vd;
      reg [2:0] pass_pred;
      reg [4:0] pass_shift;
      reg       pass_clear;
      reg       pass_drop;

      // status
      reg       issue_strobe;
      reg       busy;
      reg [5:0] issue_history;

      // select by format
      reg       span_legal;
      reg [2:0] last_pass;

      always @(*) begin
        case (format)
          2'd1: begin
            span_legal = span_ok[1];
            last_pass = LAST_8;
          end
          2'd2: begin
            span_legal = span_ok[2];
            last_pass = LAST_32;
          end
          default: begin
            span_legal = span_ok[0];
            last_pass = LAST_16;
          end
        endcase
      end

      // check sources against writers in flight
      wire vs1_busy = written(writer_valid, writer_reg, vs1);
      wire vs2_busy = written(writer_valid, writer_reg, vs2);
      wire pred_busy = compare_valid & (compare_index == pred);
      wire sources_ready = ~(reads_a & vs1_busy) & ~(reads_b & vs2_busy) & ~(writes_vec & pred_busy);

      // check the write port against the load reservation
      wire port_free = ~(writes_vec & port_valid & (port_reg[0] == vd[0]));
      wire pass_free = ~(pass_vmul & port_valid & (port_reg[0] == pass_vd[0]));

      // decide
      wire idle = ~second_read & ~pass_on;
      wire ready = head_valid[h] & ~config_packet & idle & sources_ready & (pair | port_free);
      assign full_ready[h] = ready & full;
      assign half_ready[h] = ready & ~full;

      // A hart that loses a conflict holds the priority at the next one.
      wire other_priority = HART ? ~priority_hart : priority_hart;
      wire other_ready = full_ready[OTHER] | half_ready[OTHER];
      wire other_idle = ~pair_wait[OTHER] & ~passing[OTHER];
      wire other_holds = (pair_wait[OTHER] & head_full[OTHER]) | (passing[OTHER] & passing_full[OTHER]);
      assign full_go[h] = full_ready[h] & other_idle & ~(other_ready & other_priority);
      assign half_go[h] = half_ready[h] & ~other_holds & ~full_go[OTHER];

      wire start = full_go[h] | half_go[h];
      wire second = second_read & port_free;
      wire withheld = second_read & ~port_free;
      assign ev_first[h] = start & pair;
      assign ev_issue[h] = (start & ~pair) | second;
      assign ev_pass[h] = pass_on & pass_free;
      assign ev_config[h] = head_valid[h] & config_packet & idle;
      assign ev_lane[h] = ev_first[h] | ev_issue[h] | ev_pass[h];
      assign ev_full[h] = pass_on ? pass_full : full;
      assign ev_illegal[h] = ev_issue[h] & ~span_legal;
      assign pop[h] = ev_issue[h] | ev_config[h];

      // Match loads live at RD. The load in the port register is the
      // youngest, and an entry stops matching once a younger load of its
      // register arrives, so at most one entry matches.
      wire [6:0] source1 = {HART, vs1};
      wire [6:0] source2 = {HART, vs2};
      wire [6:0] port_name = {port_hart, port_reg};
      wire [ENTRIES-1:0] port_slot;
      wire [ENTRIES-1:0] entry_hit1;
      wire [ENTRIES-1:0] entry_hit2;

      genvar n;
      for (n = 0; n < ENTRIES; n = n + 1) begin : g_match
        wire [6:0] entry_name = {entry_hart[n], entry_reg[6*n +: 6]};
        assign port_slot[n] = port_entry == n;
        assign entry_hit1[n] = entry_live[n] & (entry_name == source1);
        assign entry_hit2[n] = entry_live[n] & (entry_name == source2);
      end

      wire port_hit1 = port_valid & (port_name == source1);
      wire port_hit2 = port_valid & (port_name == source2);
      wire forward1 = port_hit1 | (|entry_hit1);
      wire forward2 = port_hit2 | (|entry_hit2);
      wire [ENTRIES-1:0] forward1_entry = port_hit1 ? port_slot : entry_hit1;
      wire [ENTRIES-1:0] forward2_entry = port_hit2 ? port_slot : entry_hit2;

      // operand selects, one-hot {entries, hold, bank1, bank0} and {entries, bank1, bank0}
      wire [A_BITS-1:0] a_pick = forward1 ? {forward1_entry, 3'b000} :
                                 second_read ? {{ENTRIES{1'b0}}, 3'b100} :
                                 {{ENTRIES{1'b0}}, 1'b0, vs1[0], ~vs1[0]};
      wire [B_BITS-1:0] b_pick = forward2 ? {forward2_entry, 2'b00} :
                                 {{ENTRIES{1'b0}}, vs2[0], ~vs2[0]};
      // While a pair's second read is withheld, a load of vs1 that the
      // slot checker sees reloads the hold register from its entry, so the
      // first operand is vs1 as of the issue cycle however long the wait.
      // The half's operand path carries nothing else in these cycles.
      assign ev_reload[h] = withheld & reads_a & forward1;
      assign ev_a_select[A_BITS*h +: A_BITS] = a_pick & {A_BITS{(ev_first[h] | ev_issue[h] | ev_reload[h]) & reads_a}};
      assign ev_b_select[B_BITS*h +: B_BITS] = b_pick & {B_BITS{ev_issue[h] & reads_b}};
      assign ev_load_operand[h] = ev_issue[h] & (reads_a | reads_b) & ~store;

      // Reads that take a load buffer entry leave the macro idle, so no
      // read meets the load's write of that word at one edge.
      wire read_vs1 = (ev_first[h] | (ev_issue[h] & ~second_read)) & reads_a & ~forward1;
      wire read_vs2 = ev_issue[h] & reads_b & ~forward2;
      assign ev_read[2*h] = (read_vs1 & ~vs1[0]) | (read_vs2 & ~vs2[0]);
      assign ev_read[2*h+1] = (read_vs1 & vs1[0]) | (read_vs2 & vs2[0]);
      assign ev_read_reg[10*h +: 5] = (~vs1[0] & ~second_read) ? vs1[5:1] : vs2[5:1];
      assign ev_read_reg[10*h+5 +: 5] = (vs1[0] & ~second_read) ? vs1[5:1] : vs2[5:1];

      // execute and write fields
      assign ev_exec[h] = (ev_issue[h] & exec & span_legal) | ev_pass[h];
      assign ev_op[4*h +: 4] = pass_fields ? pass_op : op;
      assign ev_format[2*h +: 2] = format;
      assign ev_round[h] = round;
      assign ev_sat[h] = saturate;
      assign ev_shift[5*h +: 5] = pass_fields ? pass_shift : shift;
      assign ev_pass_index[3*h +: 3] = pass_fields ? pass_index : 3'd0;
      assign ev_clear[h] = pass_fields ? pass_clear : clear;
      assign ev_write[h] = (ev_issue[h] & writes_vec & span_legal) | (ev_pass[h] & pass_vmul & ~pass_drop);
      assign ev_compare[h] = ev_issue[h] & writes_pred & span_legal;
      assign ev_vd[6*h +: 6] = pass_fields ? pass_vd : vd;
      assign ev_pred[3*h +: 3] = pass_fields ? pass_pred : pred;
      assign ev_store[h] = ev_issue[h] & store;

      // apply a configuration packet
      always @(posedge clk) begin
        if (!reset_n) begin
          format <= 2'd0;
          round <= 1'b0;
          saturate <= 1'b0;
        end else if (ev_config[h]) begin
          format <= head_format[2*h +: 2];
          round <= head_round[h];
          saturate <= head_sat[h];
        end
      end

      // track writers
      always @(posedge clk) begin
        if (!reset_n) begin
          writer_valid <= 5'd0;
          writer_reg <= 30'd0;
          compare_valid <= 1'b0;
          compare_index <= 3'd0;
        end else begin
          writer_valid <= {writer_valid[3:0], ev_write[h]};
          writer_reg <= {writer_reg[23:0], ev_vd[6*h +: 6]};
          compare_valid <= ev_compare[h];
          compare_index <= vd[2:0];
        end
      end

      // hold the second read of a pair
      always @(posedge clk) begin
        if (!reset_n)
          second_read <= 1'b0;
        else if (ev_first[h])
          second_read <= 1'b1;
        else if (second)
          second_read <= 1'b0;
      end

      // A load of vd seen in T+1 is younger than the multiply, and the
      // reservation withholds the pass of that cycle. The later passes
      // would land after the load, so they write nothing.
      wire load_over_pass = pass_on & pass_vmul & port_valid & (port_hart == HART) & (port_reg == pass_vd);

      // step the multiply passes
      always @(posedge clk) begin
        if (!reset_n) begin
          pass_on <= 1'b0;
          pass_fields <= 1'b0;
          pass_index <= 3'd0;
          pass_last <= 3'd0;
          pass_op <= 4'd0;
          pass_full <= 1'b0;
          pass_vmul <= 1'b0;
          pass_vd <= 6'd0;
          pass_pred <= 3'd0;
          pass_shift <= 5'd0;
          pass_clear <= 1'b0;
          pass_drop <= 1'b0;
        end else if (ev_issue[h] & (vmul | vmac) & (last_pass != 3'd0)) begin
          pass_on <= 1'b1;
          pass_fields <= 1'b1;
          pass_index <= 3'd1;
          pass_last <= last_pass;
          pass_op <= op;
          pass_full <= full;
          pass_vmul <= vmul;
          pass_vd <= vd;
          pass_pred <= pred;
          pass_shift <= shift;
          pass_clear <= clear;
          pass_drop <= 1'b0;
        end else if (ev_pass[h]) begin
          pass_on <= pass_index != pass_last;
          pass_fields <= pass_index != pass_last;
          pass_index <= pass_index + 3'd1;
        end else if (load_over_pass) begin
          pass_drop <= 1'b1;
        end
      end

      // status
      wire issued = ev_issue[h] | ev_config[h] | ev_pass[h];

      always @(posedge clk) begin
        if (!reset_n) begin
          issue_strobe <= 1'b0;
          busy <= 1'b0;
          issue_history <= 6'd0;
        end else begin
          issue_strobe <= ev_issue[h];
          busy <= link_slot_valid[h] | queue_nonempty[h] | second_read | pass_on | issued | (|issue_history);
          issue_history <= {issue_history[4:0], issued};
        end
      end

      assign pair_wait[h] = second_read;
      assign passing[h] = pass_on;
      assign passing_full[h] = pass_full;
      assign sts_issue[h] = issue_strobe;
      assign sts_busy[h] = busy;
    end
  endgenerate

  // pass the priority on after each conflict
  wire conflict = (full_ready[0] | half_ready[0]) & (full_ready[1] | half_ready[1]) & (full_ready[0] | full_ready[1]);

  always @(posedge clk) begin
    if (!reset_n)
      priority_hart <= 1'b0;
    else if (conflict)
      priority_hart <= ~priority_hart;
  end

  // sticky error
  reg error;

  always @(posedge clk) begin
    if (!reset_n)
      error <= 1'b0;
    else if (link_error | (|ev_illegal))
      error <= 1'b1;
  end

  assign sts_error = error;

  // per-half control, from the hart that drives the half
  wire [1:0] e1_full_half;

  genvar hh;
  generate
    for (hh = 0; hh < 2; hh = hh + 1) begin : g_half
      localparam integer OTHER = 1 - hh;
      localparam HALF = (hh == 1);

      // the other hart drives this half only with a full-width event
      wire other = ev_lane[OTHER] & ev_full[OTHER];
      wire wide = ev_full[OTHER];
      wire other_hart = ~HALF;

      // bank read requests
      assign read_request[2*hh] = ev_read[2*hh] | (wide & ev_read[2*OTHER]);
      assign read_request[2*hh+1] = ev_read[2*hh+1] | (wide & ev_read[2*OTHER+1]);
      assign read_word[12*hh +: 6] = other ? {other_hart, ev_read_reg[10*OTHER +: 5]} : {HALF, ev_read_reg[10*hh +: 5]};
      assign read_word[12*hh+6 +: 6] = other ? {other_hart, ev_read_reg[10*OTHER+5 +: 5]} : {HALF, ev_read_reg[10*hh+5 +: 5]};

      // operand control for RA
      wire [A_BITS-1:0] a_next = ev_a_select[A_BITS*hh +: A_BITS] | ({A_BITS{wide}} & ev_a_select[A_BITS*OTHER +: A_BITS]);
      wire [B_BITS-1:0] b_next = ev_b_select[B_BITS*hh +: B_BITS] | ({B_BITS{wide}} & ev_b_select[B_BITS*OTHER +: B_BITS]);
      wire        hold_next = ev_first[hh] | ev_reload[hh] | (wide & (ev_first[OTHER] | ev_reload[OTHER]));
      wire        operand_next = ev_load_operand[hh] | (wide & ev_load_operand[OTHER]);
      wire        store_next = ev_store[hh] | (wide & ev_store[OTHER]);
      wire [11:0] store_addr_next = other ? head_imm[12*OTHER +: 12] : head_imm[12*hh +: 12];

      // execute fields {valid, hart, op, format, round, sat, shift, span, shuf_a, shuf_b, clear, pass, full}
      wire        exec_valid = ev_exec[hh] | (wide & ev_exec[OTHER]);
      wire [4:0]  own_imm = head_imm[12*hh +: 5];
      wire [4:0]  other_imm = head_imm[12*OTHER +: 5];
      wire [22:0] own_exec = {ev_op[4*hh +: 4], ev_format[2*hh +: 2], ev_round[hh], ev_sat[hh],
                              ev_shift[5*hh +: 5], own_imm[2:0], own_imm[3], own_imm[4],
                              ev_clear[hh], ev_pass_index[3*hh +: 3], ev_full[hh]};
      wire [22:0] other_exec = {ev_op[4*OTHER +: 4], ev_format[2*OTHER +: 2], ev_round[OTHER], ev_sat[OTHER],
                                ev_shift[5*OTHER +: 5], other_imm[2:0], other_imm[3], other_imm[4],
                                ev_clear[OTHER], ev_pass_index[3*OTHER +: 3], ev_full[OTHER]};
      wire [24:0] exec_next = {exec_valid, other ? other_hart : HALF, other ? other_exec : own_exec};

      // write fields {write, compare, hart, vd, pred}
      wire        write_next = ev_write[hh] | (wide & ev_write[OTHER]);
      wire        compare_next = ev_compare[hh] | (wide & ev_compare[OTHER]);
      wire [11:0] write_fields_next = {write_next, compare_next,
                                       other ? other_hart : HALF,
                                       other ? ev_vd[6*OTHER +: 6] : ev_vd[6*hh +: 6],
                                       other ? ev_pred[3*OTHER +: 3] : ev_pred[3*hh +: 3]};

      // pipeline registers
      reg [A_BITS-1:0] ra_a;
      reg [B_BITS-1:0] ra_b;
      reg        ra_hold;
      reg        ra_operand;
      reg        ra_store_valid;
      reg [11:0] ra_store_address;
      reg [24:0] ra_exec;
      reg [24:0] rd_exec;
      reg [24:0] e1_exec;
      reg [11:0] ra_write;
      reg [11:0] rd_write;
      reg [11:0] e1_write;
      reg [11:0] e2_write;
      reg [11:0] e3_fields;

      always @(posedge clk) begin
        if (!reset_n) begin
          ra_a <= {A_BITS{1'b0}};
          ra_b <= {B_BITS{1'b0}};
          ra_hold <= 1'b0;
          ra_operand <= 1'b0;
          ra_store_valid <= 1'b0;
          ra_store_address <= 12'd0;
          ra_exec <= 25'd0;
          rd_exec <= 25'd0;
          e1_exec <= 25'd0;
          ra_write <= 12'd0;
          rd_write <= 12'd0;
          e1_write <= 12'd0;
          e2_write <= 12'd0;
          e3_fields <= 12'd0;
        end else begin
          ra_a <= a_next;
          ra_b <= b_next;
          ra_hold <= hold_next;
          ra_operand <= operand_next;
          ra_store_valid <= store_next;
          ra_store_address <= store_addr_next;
          ra_exec <= exec_next;
          rd_exec <= ra_exec;
          e1_exec <= rd_exec;
          ra_write <= write_fields_next;
          rd_write <= ra_write;
          e1_write <= rd_write;
          e2_write <= e1_write;
          e3_fields <= e2_write;
        end
      end

      assign ra_a_select[A_BITS*hh +: A_BITS] = ra_a;
      assign ra_b_select[B_BITS*hh +: B_BITS] = ra_b;
      assign ra_load_hold[hh] = ra_hold;
      assign ra_load_operand[hh] = ra_operand;
      assign ra_store[hh] = ra_store_valid;
      assign ra_store_addr[12*hh +: 12] = ra_store_address;

      // unpack E1
      assign e1_valid[hh] = e1_exec[24];
      assign e1_hart[hh] = e1_exec[23];
      assign e1_op[4*hh +: 4] = e1_exec[22:19];
      assign e1_format[2*hh +: 2] = e1_exec[18:17];
      assign e1_round[hh] = e1_exec[16];
      assign e1_sat[hh] = e1_exec[15];
      assign e1_shift[5*hh +: 5] = e1_exec[14:10];
      assign e1_span[3*hh +: 3] = e1_exec[9:7];
      assign e1_shuf_a[hh] = e1_exec[6];
      assign e1_shuf_b[hh] = e1_exec[5];
      assign e1_clear[hh] = e1_exec[4];
      assign e1_pass[3*hh +: 3] = e1_exec[3:1];
      assign e1_full_half[hh] = e1_exec[24] & e1_exec[0];

      // unpack E3
      assign e3_write[hh] = e3_fields[11];
      assign e3_compare[hh] = e3_fields[10];
      assign e3_hart[hh] = e3_fields[9];
      assign e3_vd[6*hh +: 6] = e3_fields[8:3];
      assign e3_pred[3*hh +: 3] = e3_fields[2:0];
    end
  endgenerate

  assign e1_full = e1_full_half[0] | e1_full_half[1];

endmodule
