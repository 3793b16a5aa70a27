// Leeward-VIU top-level testbench

`timescale 1ns/1ps

module leeward_viu_tb;

  import viu_model_pkg::*;

  localparam int MUL_LANES       = 16;
  localparam int WATCHDOG_CYCLES = 40000;
  localparam int NO_CYCLE        = -1000000;
  localparam int PAIR_UNPLACED   = -999999;

  // ports
  logic         clk;
  logic         rst_n;
  logic         scan_en;
  logic [15:0]  scan_in;
  wire  [15:0]  scan_out;
  logic         bnd_valid;
  wire          bnd_ready;
  logic [95:0]  bnd_data;
  wire  [1:0]   sts_issue;
  wire  [1:0]   sts_busy;
  wire  [1:0]   sts_hart_en;
  wire          sts_error;
  logic         ld_valid;
  wire          ld_ready;
  logic         ld_hart;
  logic [5:0]   ld_reg;
  logic [511:0] ld_data;
  wire  [1:0]   st_valid;
  wire  [23:0]  st_addr;
  wire  [511:0] st_data;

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

  localparam logic [47:0] EMPTY = 48'h0;

  // stimulus records
  typedef struct {
    logic [95:0] data;
    int          not_before;
    int          delay0;
    int          delay1;
    int          load_index;
    int          load_offset;
    int          second_index;
    int          second_offset;
    int          segment;
  } beat_t;

  typedef struct {
    bit     is_config;
    instr_t ins;
    int     format;
    bit     round;
    bit     saturate;
    int     avail;
    int     issue;
    int     expect_issue;
    int     segment;
  } entry_t;

  typedef struct {
    int           hart;
    int           index;
    logic [511:0] data;
    int           not_before;
    bit           probe;
    int           first_offer;
    int           transfer;
    bit           claimed;
    int           read_cycle;
  } load_t;

  typedef struct {
    int          op;
    int          vs1;
    int          vs2;
    logic [18:0] imm;
  } limit_op_t;

  // what each hart could do in one cycle, as the issue rules see it
  typedef struct {
    bit valid;
    int cycle;
    bit unknown;
    bit ready [2];
    bit full [2];
    bit started [2];
    bit pair_head [2];
    bit hidden [2];
    bit withheld [2];
    bit busy [2];
    bit busy_full [2];
    int op [2];
  } arbitration_t;

  // stimulus queues and generators
  class viu_stimulus;

    longint unsigned prng;
    beat_t           beat_queue [$];
    load_t           loads [$];
    int              load_queue [$];
    int              probes [$];

    function new(int seed);
      prng = 64'h9e37_79b9_7f4a_7c15 ^ (longint'(seed) * 64'h0000_0100_0000_01b3);
    endfunction

    // random numbers
    function int unsigned random32();
      prng ^= prng << 13;
      prng ^= prng >> 7;
      prng ^= prng << 17;
      return prng[31:0] ^ prng[63:32];
    endfunction

    function int pick(int count);
      return int'(random32() % count);
    endfunction

    function logic [511:0] random512();
      logic [511:0] value;
      for (int k = 0; k < 16; k++)
        value[32*k +: 32] = random32();
      return value;
    endfunction

    // slot encodings
    function logic [47:0] slot_ins(int op, bit full, int vd, int vs1, int vs2, int pred, logic [18:0] imm);
      instr_t ins;
      ins.op = op;
      ins.full = full;
      ins.vd = vd;
      ins.vs1 = vs1;
      ins.vs2 = vs2;
      ins.pred = pred;
      ins.imm = imm;
      return {2'b10, ins};
    endfunction

    function logic [18:0] alu_imm(int span, bit shuf_a, bit shuf_b, int shift, bit clear = 0);
      logic [18:0] imm;
      imm = '0;
      imm[2:0] = span;
      imm[3] = shuf_a;
      imm[4] = shuf_b;
      imm[5] = clear;
      imm[10:6] = shift;
      return imm;
    endfunction

    function logic [47:0] slot_cfg(int format, bit round, bit saturate, bit enable_write = 0, bit enable0 = 1,
                                   bit enable1 = 1);
      logic [47:0] slot;
      slot = '0;
      slot[47] = 1'b1;
      slot[46] = 1'b1;
      slot[45:44] = format;
      slot[43] = round;
      slot[42] = saturate;
      slot[41] = enable_write;
      slot[40] = enable0;
      slot[39] = enable1;
      return slot;
    endfunction

    // queue the stimulus
    function void send(logic [47:0] slot0, logic [47:0] slot1, int not_before = 0, int delay0 = -1, int delay1 = -1,
                       int segment = -1);
      beat_t beat;
      beat.data = {slot1, slot0};
      beat.not_before = not_before;
      beat.delay0 = delay0;
      beat.delay1 = delay1;
      beat.load_index = -1;
      beat.load_offset = 0;
      beat.second_index = -1;
      beat.second_offset = 0;
      beat.segment = segment;
      beat_queue.push_back(beat);
    endfunction

    function int load(int hart, int index, logic [511:0] data, int not_before = 0, bit probe = 0);
      load_t entry;
      entry.hart = hart;
      entry.index = index;
      entry.data = data;
      entry.not_before = not_before;
      entry.probe = probe;
      entry.first_offer = NO_CYCLE;
      entry.transfer = NO_CYCLE;
      entry.claimed = 0;
      entry.read_cycle = NO_CYCLE;
      loads.push_back(entry);
      load_queue.push_back(loads.size() - 1);
      if (probe)
        probes.push_back(loads.size() - 1);
      return loads.size() - 1;
    endfunction

    // load released a fixed number of cycles after the last queued beat transfers
    function void attach_load(int hart, int index, logic [511:0] data, int offset, bit probe);
      int position;
      position = load(hart, index, data, 1 << 30, probe);
      if (beat_queue[beat_queue.size() - 1].load_index < 0) begin
        beat_queue[beat_queue.size() - 1].load_index = position;
        beat_queue[beat_queue.size() - 1].load_offset = offset;
      end else begin
        beat_queue[beat_queue.size() - 1].second_index = position;
        beat_queue[beat_queue.size() - 1].second_offset = offset;
      end
    endfunction

    // random instruction helpers
    function int legal_span(int format, bit full);
      int code;
      do
        code = pick(7);
      while (!span_legal(OP_VBFLY, code, format, full));
      return code;
    endfunction

    function int alu_op();
      int ops [10] = '{OP_VADD, OP_VSUB, OP_VAND, OP_VOR, OP_VXOR, OP_VBFLY, OP_VSRA, OP_VSLL, OP_VADD, OP_VBFLY};
      return ops[pick(10)];
    endfunction

    function logic [47:0] random_alu(int format, bit full, int vd, int vs1, int vs2, int pred);
      return slot_ins(alu_op(), full, vd, vs1, vs2, pred,
                      alu_imm(legal_span(format, full), pick(2), pick(2), pick(32)));
    endfunction

    function logic [47:0] store(bit full, int index, int addr);
      return slot_ins(OP_VST, full, 0, index, 0, 0, 19'(addr));
    endfunction

  endclass

  // run settings
  real     period_ns;
  string   test_name;
  int      seed;

  // bench state
  viu_model model;
  int       cycle;
  int       errors;
  int       checks;
  bit       started;

  viu_stimulus stim;
  int          load_times [$];

  bit       link_valid;
  beat_t    link_beat;
  int       link_transfer;
  entry_t   hart_queue [2][$];
  bit       enable [2];
  bit       error_flag;

  // scoreboard of the issue rules
  int       writer_last [2][64];
  int       compare_last [2][8];
  int       last_entry_issue [2];
  int       last_issue [2];
  int       occupied_cycle [2][64];
  bit       occupied_full [2][64];

  // issue priority between the harts
  arbitration_t arbitration;
  bit           priority_known;
  int           priority_hart;
  int           conflicts;
  int           conflicts_since_reset;
  int           unjudged;
  int           pair_first [2];
  int           hidden_starts;
  int           withheld_reads;
  int           held_starts;
  bit           issued [2];
  bit           issued_pair [2];
  bit           issued_full [2];
  int           issued_op [2];

  // predictions for the next cycle
  bit       expect_bnd_ready;
  logic [1:0] expect_busy;
  logic [1:0] expect_hart_en;

  // east port holding registers
  logic [11:0]  hold_addr [2];
  logic [255:0] hold_data [2];
  logic [31:0]  hold_known [2];
  int           store_issue [2][$];

  // reset synchronizer as the bench follows it
  bit       sync_first;
  bit       sync_second;
  bit       reset_n_previous;
  bit       reset_fall;
  bit       rst_n_at_edge;

  // samples of this cycle
  bit           sample_bnd_ready;
  bit           sample_ld_ready;
  logic [1:0]   sample_st_valid;

  // figures
  int       store_latency_max;
  int       load_latency_max;
  int       probe_count;
  int       segment_first [8];
  int       segment_last [8];
  longint   segment_lanes [8];
  longint   segment_macs [8];
  int       segment_count [8];

  // transfers in the first cycle after a reset
  bit       first_after_reset;
  int       beats_after_reset;
  int       loads_after_reset;

  // stimulus controls
  bit       trace;
  int       beat_throttle;
  int       load_throttle;

  // report a failed check
  function automatic void fail(string text);
    errors++;
    if (errors <= 40)
      $display("MISMATCH cycle %0d: %s", cycle, text);
  endfunction

  // operation classes
  function automatic bit reads_vs1(int op);
    return (op >= OP_VADD && op <= OP_VMAC) || op == OP_VCMPEQ || op == OP_VCMPLT || op == OP_VST;
  endfunction

  function automatic bit reads_vs2(int op);
    return (op >= OP_VADD && op <= OP_VBFLY) || op == OP_VMUL || op == OP_VMAC || op == OP_VCMPEQ ||
           op == OP_VCMPLT;
  endfunction

  function automatic bit writes_vd(int op);
    return (op >= OP_VADD && op <= OP_VMUL) || op == OP_VACC;
  endfunction

  function automatic bit is_pair(instr_t ins);
    return reads_vs1(ins.op) && reads_vs2(ins.op) && (ins.vs1[0] == ins.vs2[0]);
  endfunction

  // full-width exclusion between the harts
  function automatic void occupy(int hart, int at, bit full);
    int slot;
    slot = ((at % 64) + 64) % 64;
    if (occupied_cycle[1-hart][slot] == at && (full || occupied_full[1-hart][slot]))
      fail($sformatf("hart %0d and hart %0d both use cycle %0d beside a full-width instruction", hart, 1 - hart,
                     at));
    if (occupied_cycle[hart][slot] == at)
      occupied_full[hart][slot] = occupied_full[hart][slot] | full;
    else
      occupied_full[hart][slot] = full;
    occupied_cycle[hart][slot] = at;
  endfunction

  // clear what the synchronized reset clears
  function automatic void clear_state();
    link_valid = 0;
    for (int h = 0; h < 2; h++) begin
      hart_queue[h].delete();
      enable[h] = 1;
      last_entry_issue[h] = NO_CYCLE;
      last_issue[h] = NO_CYCLE;
      for (int r = 0; r < 64; r++)
        writer_last[h][r] = NO_CYCLE;
      for (int p = 0; p < 8; p++)
        compare_last[h][p] = NO_CYCLE;
      for (int k = 0; k < 64; k++) begin
        occupied_cycle[h][k] = NO_CYCLE;
        occupied_full[h][k] = 0;
      end
      hold_addr[h] = '0;
      hold_data[h] = '0;
      hold_known[h] = '1;
      store_issue[h].delete();
    end
    error_flag = 0;
    load_times.delete();
    arbitration.valid = 0;
    pair_first[0] = NO_CYCLE;
    pair_first[1] = NO_CYCLE;
    priority_known = 1;
    priority_hart = 0;
    conflicts_since_reset = 0;
  endfunction

  // instruction of hart h seen on sts_issue, issued in the previous cycle
  function automatic void take_issue(int hart);
    int     at;
    entry_t entry;
    instr_t ins;
    int     earliest;
    bit     legal;
    bit     set_error;

    at = cycle - 1;

    // retire configuration packets ahead of it
    while (hart_queue[hart].size() > 0 && hart_queue[hart][0].is_config) begin
      entry = hart_queue[hart].pop_front();
      if (entry.issue < 0 || entry.issue >= at)
        fail($sformatf("hart %0d issued an instruction in cycle %0d with a configuration packet ahead of it",
                       hart, at));
      model.configure(hart, entry.format, entry.round, entry.saturate);
      if (entry.issue > last_entry_issue[hart])
        last_entry_issue[hart] = entry.issue;
    end

    if (hart_queue[hart].size() == 0) begin
      fail($sformatf("sts_issue[%0d] with no instruction queued for hart %0d", hart, hart));
      return;
    end
    entry = hart_queue[hart].pop_front();
    ins = entry.ins;
    legal = span_legal(ins.op, ins.imm[2:0], model.format[hart], ins.full);
    issued[hart] = 1;
    issued_pair[hart] = is_pair(ins);
    issued_full[hart] = ins.full;
    issued_op[hart] = ins.op;

    // queue and order rules
    earliest = is_pair(ins) ? entry.avail + 1 : entry.avail;
    if (at < earliest)
      fail($sformatf("hart %0d op %0d issued in cycle %0d, before it could leave the link (%0d)", hart, ins.op,
                     at, earliest));
    if (at <= last_entry_issue[hart] || (is_pair(ins) && at <= last_entry_issue[hart] + 1))
      fail($sformatf("hart %0d op %0d issued in cycle %0d, too soon after the entry before it (%0d)", hart, ins.op,
                     at, last_entry_issue[hart]));
    if (model.pass_pending(hart) || model.last_pass_cycle(hart) >= at)
      fail($sformatf("hart %0d op %0d issued in cycle %0d during the passes of a multiply", hart, ins.op, at));

    // source rules
    if (reads_vs1(ins.op) && at < writer_last[hart][ins.vs1] + 6)
      fail($sformatf("hart %0d op %0d issued in cycle %0d reading v%0d written in cycle %0d", hart, ins.op, at,
                     ins.vs1, writer_last[hart][ins.vs1]));
    if (reads_vs2(ins.op) && at < writer_last[hart][ins.vs2] + 6)
      fail($sformatf("hart %0d op %0d issued in cycle %0d reading v%0d written in cycle %0d", hart, ins.op, at,
                     ins.vs2, writer_last[hart][ins.vs2]));
    if (writes_vd(ins.op) && legal && at < compare_last[hart][ins.pred] + 2)
      fail($sformatf("hart %0d op %0d issued in cycle %0d masked by p%0d from a compare of cycle %0d", hart,
                     ins.op, at, ins.pred, compare_last[hart][ins.pred]));

    // write port rule
    if (writes_vd(ins.op) && legal && model.reserved(at, ins.vd[0]))
      fail($sformatf("hart %0d op %0d writing v%0d issued in cycle %0d, which a load reserved", hart, ins.op,
                     ins.vd, at));

    // expected issue cycle
    if (entry.expect_issue != NO_CYCLE && at != entry.expect_issue)
      fail($sformatf("hart %0d op %0d issued in cycle %0d, expected in cycle %0d", hart, ins.op, at,
                     entry.expect_issue));

    // halves; the first read cycle of a pair is taken when the arbitration places it
    occupy(hart, at, ins.full);

    // Take the load latency over probe loads alone, whose reader is queued by T+1. A reader behind random
    // traffic waits for that traffic, not for the load.
    foreach (stim.probes[n]) begin
      int k;
      k = stim.probes[n];
      if (!stim.loads[k].claimed && stim.loads[k].hart == hart && stim.loads[k].transfer != NO_CYCLE &&
          stim.loads[k].transfer < at &&
          ((reads_vs1(ins.op) && ins.vs1 == stim.loads[k].index) ||
           (reads_vs2(ins.op) && ins.vs2 == stim.loads[k].index))) begin
        stim.loads[k].claimed = 1;
        stim.loads[k].read_cycle = at;
        if (at - stim.loads[k].first_offer > 1)
          $display("bench: load of hart %0d v%0d offered in cycle %0d, taken in %0d, first read in %0d", hart,
                   ins.vs1, stim.loads[k].first_offer, stim.loads[k].transfer, at);
        if (at - stim.loads[k].first_offer > load_latency_max)
          load_latency_max = at - stim.loads[k].first_offer;
      end
    end

    // execute in the model
    if (trace)
      $display("trace %0d: hart %0d issued op %0d full %0d vd %0d vs1 %0d vs2 %0d imm %h in cycle %0d (entered %0d)",
               cycle, hart, ins.op, ins.full, ins.vd, ins.vs1, ins.vs2, ins.imm, at, entry.avail);
    set_error = model.issue(hart, ins, at);
    if (set_error)
      error_flag = 1;
    if (legal && writes_vd(ins.op))
      writer_last[hart][ins.vd] = at;
    if (legal && (ins.op == OP_VCMPEQ || ins.op == OP_VCMPLT))
      compare_last[hart][ins.vd[2:0]] = at;
    if (ins.op == OP_VST) begin
      if (ins.full) begin
        store_issue[0].push_back(at);
        store_issue[1].push_back(at);
      end else begin
        store_issue[hart].push_back(at);
      end
    end
    last_entry_issue[hart] = at;
    last_issue[hart] = at;

    // segment figures
    if (entry.segment >= 0) begin
      int span_end;
      span_end = at;
      if (ins.op == OP_VMAC || ins.op == OP_VMUL)
        span_end = at + pass_count(model.format[hart], MUL_LANES) - 1;
      if (segment_first[entry.segment] == NO_CYCLE || at < segment_first[entry.segment])
        segment_first[entry.segment] = at;
      if (span_end > segment_last[entry.segment])
        segment_last[entry.segment] = span_end;
      if (ins.op != OP_NOP)
        segment_lanes[entry.segment] += ins.full ? 32 : 16;
      if (ins.op == OP_VMAC)
        segment_macs[entry.segment] += (ins.full ? 64 : 32) / element_bytes(model.format[hart]);
      segment_count[entry.segment]++;
    end
  endfunction

  // State of hart h in cycle C, called once the issues of C are known. A hart that started an
  // instruction, that is in a pass or a second read, or whose head could start by every rule but the
  // priority is told apart here. The first read of a pair is its start. When a load has reserved the
  // cycle after it, the pair cannot issue there, so its start shows only in its issue cycle: the
  // judgement takes that start from the rules (hidden), and the pair must then issue in the first cycle
  // after it that no load reserves, its second read being withheld until then.
  function automatic void hart_state(ref arbitration_t record, input int hart, input int at);
    entry_t entry;
    instr_t ins;
    bit     writes;

    record.op[hart] = -1;
    if (issued[hart]) begin
      record.op[hart] = issued_op[hart];
      record.full[hart] = issued_full[hart];
      if (issued_pair[hart]) begin
        // the second read, after a first read that the judgement of an earlier cycle started
        if (pair_first[hart] == NO_CYCLE)
          fail($sformatf("hart %0d op %0d issued a pair in cycle %0d, but its first read could start in no cycle before",
                         hart, issued_op[hart], at));
        pair_first[hart] = NO_CYCLE;
        record.busy[hart] = 1;
        record.busy_full[hart] = issued_full[hart];
      end else begin
        record.ready[hart] = 1;
        record.started[hart] = 1;
      end
      return;
    end

    // passes
    if (model.pass_pending(hart) || model.last_pass_cycle(hart) >= at) begin
      record.busy[hart] = 1;
      record.busy_full[hart] = model.multiply[hart].full;
      return;
    end

    // queue head
    if (hart_queue[hart].size() == 0)
      return;
    entry = hart_queue[hart][0];
    ins = entry.ins;
    writes = writes_vd(ins.op);

    // a pair after its first read: the second read follows unless a load reserved this cycle
    if (pair_first[hart] != NO_CYCLE) begin
      record.op[hart] = ins.op;
      record.full[hart] = ins.full;
      if (pair_first[hart] == PAIR_UNPLACED) begin
        record.unknown = 1;
        return;
      end
      if (!entry.is_config && is_pair(ins) && writes && model.reserved(at, ins.vd[0])) begin
        record.busy[hart] = 1;
        record.busy_full[hart] = ins.full;
        record.withheld[hart] = 1;
        return;
      end
      fail($sformatf("hart %0d op %0d: a pair whose first read started in cycle %0d did not issue in cycle %0d, which no load reserved",
                     hart, ins.op, pair_first[hart], at));
      pair_first[hart] = NO_CYCLE;
      priority_known = 0;
    end

    if (entry.is_config || entry.avail > at || last_entry_issue[hart] >= at)
      return;
    record.op[hart] = ins.op;
    record.full[hart] = ins.full;

    // sources, predicate and write port; the first read of a pair does not take the write port
    if (reads_vs1(ins.op) && at < writer_last[hart][ins.vs1] + 6)
      return;
    if (reads_vs2(ins.op) && at < writer_last[hart][ins.vs2] + 6)
      return;
    if (writes && at < compare_last[hart][ins.pred] + 2)
      return;
    if (is_pair(ins)) begin
      record.pair_head[hart] = 1;
      record.hidden[hart] = writes && model.reserved(at + 1, ins.vd[0]);
    end else if (writes && model.reserved(at, ins.vd[0])) begin
      return;
    end
    record.ready[hart] = 1;
  endfunction

  // judge one cycle against the priority rule
  function automatic void judge_arbitration(arbitration_t record);
    bit can_start [2];
    bit conflict;

    // a hart whose pair may or may not have taken its first read (below) leaves the cycle unjudged, and
    // the other hart's pairs are followed as far as they show
    if (record.unknown) begin
      unjudged++;
      priority_known = 0;
      for (int h = 0; h < 2; h++)
        if (record.pair_head[h] && record.started[h]) begin
          pair_first[h] = record.cycle;
          occupy(h, record.cycle, record.full[h]);
        end else if (record.pair_head[h] && record.hidden[h]) begin
          pair_first[h] = PAIR_UNPLACED;
        end
      return;
    end

    // A full-width pair holds both halves from its first read until it issues, so beside a withheld
    // second read of full width no instruction of the other hart starts.
    for (int h = 0; h < 2; h++) begin
      can_start[h] = record.ready[h] && (!record.busy[1-h] || (!record.full[h] && !record.busy_full[1-h]));
      if (record.withheld[h])
        withheld_reads++;
      if (record.ready[h] && !record.full[h] && record.withheld[1-h] && record.busy_full[1-h])
        held_starts++;
    end
    conflict = record.ready[0] && record.ready[1] && (record.full[0] || record.full[1]);

    // A first read whose next cycle a load reserved is taken from the rules, and the pair's issue cycle
    // then checks it. Only a conflict of two such pairs with the priority unknown, which follows a
    // mismatch, leaves the start open, and then the cycle and those up to the pair's issue are unjudged.
    for (int h = 0; h < 2; h++) begin
      if (!record.hidden[h] || record.started[h])
        continue;
      if (conflict && !record.hidden[1-h]) begin
        record.started[h] = !record.started[1-h];
      end else if (conflict && priority_known) begin
        record.started[h] = (priority_hart == h);
      end else if (!conflict) begin
        record.started[h] = can_start[h];
      end else begin
        pair_first[h] = PAIR_UNPLACED;
        unjudged++;
        if (unjudged <= 10)
          $display("bench: cycle %0d unjudged: hart %0d's pair (op %0d) in a conflict of two pairs with the next cycle reserved and the priority unknown",
                   record.cycle, h, record.op[h]);
        continue;
      end
      hidden_starts++;
    end

    // a start waits for the other hart's full-width passes and second reads, withheld ones included, and
    // a full-width start for all of them
    for (int h = 0; h < 2; h++)
      if (record.started[h] && record.withheld[1-h] && record.busy_full[1-h])
        fail($sformatf("hart %0d op %0d started in cycle %0d while a load withheld the second read of hart %0d's full-width pair",
                       h, record.op[h], record.cycle, 1 - h));
      else if (record.started[h] && record.busy[1-h] && (record.full[h] || record.busy_full[1-h]))
        fail($sformatf("hart %0d op %0d started %s width in cycle %0d beside a %s pass or second read of hart %0d",
                       h, record.op[h], record.full[h] ? "full" : "half", record.cycle,
                       record.busy_full[1-h] ? "full-width" : "half-width", 1 - h));

    if (conflict) begin
      // conflict: the holder starts and the priority passes
      conflicts++;
      conflicts_since_reset++;
      if (record.started[0] == record.started[1]) begin
        fail($sformatf("%s started in the conflict of cycle %0d (ops %0d and %0d, full %b%b)",
                       record.started[0] ? "both harts" : "neither hart", record.cycle, record.op[0], record.op[1],
                       record.full[1], record.full[0]));
        priority_known = 0;
      end else begin
        int winner;
        winner = record.started[0] ? 0 : 1;
        if (priority_known && winner != priority_hart) begin
          if (conflicts_since_reset == 1)
            fail($sformatf("hart 1 won the first conflict after reset, in cycle %0d", record.cycle));
          else
            fail($sformatf("hart %0d lost a second conflict in a row, in cycle %0d (ops %0d and %0d, full %b%b)",
                           priority_hart, record.cycle, record.op[0], record.op[1], record.full[1], record.full[0]));
        end
        priority_hart = 1 - winner;
        priority_known = 1;
      end
    end else begin
      // otherwise every hart that could start did
      for (int h = 0; h < 2; h++)
        if (can_start[h] && !record.started[h])
          fail($sformatf("hart %0d op %0d could start in cycle %0d without a conflict and did not", h, record.op[h],
                         record.cycle));
    end

    // pairs that started take their second read from the next cycle on, and their first read starts
    // their width
    for (int h = 0; h < 2; h++)
      if (record.pair_head[h] && record.started[h] && pair_first[h] != PAIR_UNPLACED) begin
        pair_first[h] = record.cycle;
        occupy(h, record.cycle, record.full[h]);
      end
  endfunction

  // settle the previous cycle once its pairs are known, then record this one
  function automatic void arbitrate();
    arbitration_t record;
    if (arbitration.valid) begin
      for (int h = 0; h < 2; h++)
        if (arbitration.pair_head[h])
          arbitration.started[h] = issued[h] && issued_pair[h];
      judge_arbitration(arbitration);
    end
    record = '{default: 0};
    record.valid = 1;
    record.cycle = cycle - 1;
    for (int h = 0; h < 2; h++)
      hart_state(record, h, cycle - 1);
    arbitration = record;
  endfunction

  // the beat in the link register enters the queues at the end of this cycle
  function automatic void enter_queues();
    bit prior [2];
    prior[0] = enable[0];
    prior[1] = enable[1];
    for (int h = 0; h < 2; h++) begin
      logic [47:0] slot;
      entry_t entry;
      slot = link_beat.data[48*h +: 48];
      if (!slot[47])
        continue;
      entry.avail = cycle + 1;
      entry.issue = -1;
      entry.segment = link_beat.segment;
      entry.expect_issue = NO_CYCLE;
      if (h == 0 && link_beat.delay0 >= 0)
        entry.expect_issue = link_transfer + link_beat.delay0;
      if (h == 1 && link_beat.delay1 >= 0)
        entry.expect_issue = link_transfer + link_beat.delay1;
      entry.ins = slot[45:0];
      if (slot[46]) begin
        if (slot[45:44] == 2'd3) begin
          error_flag = 1;
          continue;
        end
        entry.is_config = 1;
        entry.format = slot[45:44];
        entry.round = slot[43];
        entry.saturate = slot[42];
        if (slot[41]) begin
          enable[0] = slot[40];
          enable[1] = slot[39];
        end
        hart_queue[h].push_back(entry);
      end else begin
        if (!prior[h] || slot[45:41] > 5'd14) begin
          error_flag = 1;
          continue;
        end
        entry.is_config = 0;
        hart_queue[h].push_back(entry);
      end
    end
  endfunction

  // configuration packets issue at the head of a hart with nothing pending
  function automatic void place_configs();
    for (int h = 0; h < 2; h++) begin
      int free;
      if (model.pass_pending(h))
        continue;
      free = last_entry_issue[h] + 1;
      if (model.last_pass_cycle(h) + 1 > free)
        free = model.last_pass_cycle(h) + 1;
      for (int k = 0; k < hart_queue[h].size(); k++) begin
        if (!hart_queue[h][k].is_config)
          break;
        if (hart_queue[h][k].issue < 0)
          hart_queue[h][k].issue = (hart_queue[h][k].avail > free) ? hart_queue[h][k].avail : free;
        free = hart_queue[h][k].issue + 1;
      end
    end
  endfunction

  // configuration packets that issued by this cycle take effect
  function automatic void retire_configs();
    for (int h = 0; h < 2; h++) begin
      while (hart_queue[h].size() > 0 && hart_queue[h][0].is_config && hart_queue[h][0].issue >= 0 &&
             hart_queue[h][0].issue <= cycle) begin
        entry_t entry;
        entry = hart_queue[h].pop_front();
        model.configure(h, entry.format, entry.round, entry.saturate);
        last_entry_issue[h] = entry.issue;
        last_issue[h] = entry.issue;
      end
    end
  endfunction

  function automatic int queued(int hart);
    int count;
    count = 0;
    foreach (hart_queue[hart][k])
      if (hart_queue[hart][k].avail <= cycle)
        count++;
    return count;
  endfunction

  function automatic bit link_slot(int hart);
    return link_valid && link_beat.data[48*hart + 47];
  endfunction

  // east port checks of this cycle
  function automatic void check_stores(bit registers_reset, bit reset_n_now);
    logic [1:0] expect_valid;
    expect_valid = 2'b00;
    foreach (model.stores[k]) begin
      if (model.stores[k].cycle == cycle) begin
        for (int half = 0; half < 2; half++) begin
          if (model.stores[k].halves[half]) begin
            if (expect_valid[half])
              fail($sformatf("two stores on half %0d in one cycle", half));
            expect_valid[half] = 1;
            hold_addr[half] = model.stores[k].addr;
            hold_data[half] = model.stores[k].data[256*half +: 256];
            hold_known[half] = model.stores[k].known_bytes[32*half +: 32];
          end
        end
      end
    end
    while (model.stores.size() > 0 && model.stores[0].cycle <= cycle)
      void'(model.stores.pop_front());

    if (!reset_n_now || registers_reset)
      expect_valid = 2'b00;
    if (sample_st_valid !== expect_valid)
      fail($sformatf("st_valid %b, expected %b", sample_st_valid, expect_valid));
    checks++;

    // latency from the issue cycle
    for (int half = 0; half < 2; half++) begin
      if (sample_st_valid[half] === 1'b1 && store_issue[half].size() > 0) begin
        int issued;
        issued = store_issue[half].pop_front();
        if (cycle - issued > store_latency_max)
          store_latency_max = cycle - issued;
      end
      while (store_issue[half].size() > 0 && store_issue[half][0] + 5 < cycle)
        void'(store_issue[half].pop_front());
    end

    if (!reset_n_now && !registers_reset)
      return;
    for (int half = 0; half < 2; half++) begin
      logic [11:0]  addr;
      logic [255:0] data;
      addr = st_addr[12*half +: 12];
      data = st_data[256*half +: 256];
      if (addr !== hold_addr[half])
        fail($sformatf("st_addr half %0d %h, expected %h", half, addr, hold_addr[half]));
      for (int b = 0; b < 32; b++) begin
        if (hold_known[half][b] && data[8*b +: 8] !== hold_data[half][8*b +: 8]) begin
          fail($sformatf("st_data half %0d byte %0d %h, expected %h (store address %h)", half, b, data[8*b +: 8],
                         hold_data[half][8*b +: 8], hold_addr[half]));
          break;
        end
      end
      checks++;
    end
  endfunction

  // offer the next beat and load; transfers only outside reset
  function automatic void drive(bit allow);
    bit offered;

    // beat
    offered = stim.beat_queue.size() > 0 && stim.beat_queue[0].not_before <= cycle &&
              (beat_throttle == 0 || stim.pick(100) >= beat_throttle);
    bnd_valid = offered;
    bnd_data = offered ? stim.beat_queue[0].data : {stim.random32(), stim.random32(), stim.random32()};
    if (allow && offered && sample_bnd_ready) begin
      if (first_after_reset)
        beats_after_reset++;
      link_beat = stim.beat_queue.pop_front();
      link_valid = 1;
      link_transfer = cycle;
      if (link_beat.load_index >= 0)
        stim.loads[link_beat.load_index].not_before = cycle + link_beat.load_offset;
      if (link_beat.second_index >= 0)
        stim.loads[link_beat.second_index].not_before = cycle + link_beat.second_offset;
    end

    // load
    offered = stim.load_queue.size() > 0 && stim.loads[stim.load_queue[0]].not_before <= cycle &&
              (load_throttle == 0 || stim.pick(100) >= load_throttle);
    ld_valid = offered;
    if (offered) begin
      ld_hart = stim.loads[stim.load_queue[0]].hart;
      ld_reg = stim.loads[stim.load_queue[0]].index;
      ld_data = stim.loads[stim.load_queue[0]].data;
      if (stim.loads[stim.load_queue[0]].first_offer == NO_CYCLE)
        stim.loads[stim.load_queue[0]].first_offer = cycle;
    end else begin
      ld_hart = stim.random32();
      ld_reg = stim.random32();
      ld_data = stim.random512();
    end
    if (allow && offered && sample_ld_ready) begin
      int position;
      if (first_after_reset)
        loads_after_reset++;
      position = stim.load_queue.pop_front();
      stim.loads[position].transfer = cycle;
      model.load(stim.loads[position].hart, stim.loads[position].index, stim.loads[position].data, cycle);
      load_times.push_back(cycle);
    end
  endfunction

  // one cycle of the bench, a quarter period after the rising edge
  task automatic step();
    bit         registers_reset;
    bit         reset_n_now;
    logic [1:0] sample_issue;
    logic [1:0] sample_busy;
    logic [1:0] sample_hart_en;
    logic       sample_error;

    cycle++;

    // sample the ports
    sample_bnd_ready = bnd_ready;
    sample_ld_ready  = ld_ready;
    sample_st_valid  = st_valid;
    sample_issue     = sts_issue;
    sample_busy      = sts_busy;
    sample_hart_en   = sts_hart_en;
    sample_error     = sts_error;

    // follow the synchronizer across the last edge and a fall in this cycle
    if (!rst_n_at_edge) begin
      sync_first = 0;
      sync_second = 0;
    end else begin
      sync_second = sync_first;
      sync_first = 1;
    end
    if (reset_fall || !rst_n) begin
      sync_first = 0;
      sync_second = 0;
    end
    reset_n_now = sync_second;
    registers_reset = !reset_n_previous;

    if (started) begin

      // gated handshakes
      if (sample_bnd_ready !== (reset_n_now && (registers_reset ? 1'b1 : expect_bnd_ready)))
        fail($sformatf("bnd_ready %b, expected %b", sample_bnd_ready,
                       reset_n_now && (registers_reset ? 1'b1 : expect_bnd_ready)));
      if (sample_ld_ready !== reset_n_now)
        fail($sformatf("ld_ready %b, expected %b", sample_ld_ready, reset_n_now));
      checks += 2;

      // status registers
      if (sample_busy !== (registers_reset ? 2'b00 : expect_busy))
        fail($sformatf("sts_busy %b, expected %b", sample_busy, registers_reset ? 2'b00 : expect_busy));
      if (sample_hart_en !== (registers_reset ? 2'b11 : expect_hart_en))
        fail($sformatf("sts_hart_en %b, expected %b", sample_hart_en, registers_reset ? 2'b11 : expect_hart_en));
      if (^sample_issue === 1'bx || (registers_reset && sample_issue !== 2'b00))
        fail($sformatf("sts_issue %b during or just after reset", sample_issue));
      checks += 3;

      // instructions issued in the previous cycle
      if (!registers_reset) begin
        for (int h = 0; h < 2; h++) begin
          issued[h] = 0;
          issued_pair[h] = 0;
        end
        for (int h = 0; h < 2; h++)
          if (sample_issue[h] === 1'b1)
            take_issue(h);
        arbitrate();
      end

      // sticky error, after the issues that set it
      if (sample_error !== (registers_reset ? 1'b0 : error_flag))
        fail($sformatf("sts_error %b, expected %b", sample_error, registers_reset ? 1'b0 : error_flag));
      checks++;

      check_stores(registers_reset, reset_n_now);
    end

    // reset reaches the flops at the end of this cycle
    if (!reset_n_now) begin
      if (reset_n_previous)
        model.reset(cycle);
      clear_state();
      drive(0);
      expect_busy = 2'b00;
      expect_hart_en = 2'b11;
      expect_bnd_ready = 1;
      reset_n_previous = reset_n_now;
      reset_fall = 0;
      return;
    end

    first_after_reset = registers_reset && started;

    // passes of this cycle
    model.passes(cycle);
    for (int h = 0; h < 2; h++) begin
      // Count each pass as an issue for sts_busy, because its write stays in the pipeline six cycles after
      // its own cycle.
      if (model.multiply[h].last_cycle == cycle) begin
        occupy(h, cycle, model.multiply[h].full);
        last_issue[h] = cycle;
        if (model.multiply[h].wrote)
          writer_last[h][model.multiply[h].vd] = cycle;
      end
    end

    // queue entry of the beat in the link register
    place_configs();
    expect_busy = 2'b00;
    for (int h = 0; h < 2; h++) begin
      if (link_slot(h) || queued(h) > 0 || model.pass_pending(h) || last_issue[h] >= cycle - 6)
        expect_busy[h] = 1;
    end
    expect_bnd_ready = 1;
    for (int h = 0; h < 2; h++)
      if (queued(h) + int'(link_slot(h)) + int'(sample_bnd_ready) > 3)
        expect_bnd_ready = 0;
    if (trace)
      $display("trace %0d: busy %b ready %b hart_en %b error %b st_valid %b | link %b queued %0d %0d last %0d %0d",
               cycle, sts_busy, bnd_ready, sts_hart_en, sts_error, st_valid, link_valid, queued(0), queued(1),
               last_issue[0], last_issue[1]);
    if (link_valid)
      enter_queues();
    link_valid = 0;
    place_configs();
    retire_configs();
    expect_hart_en = {enable[1], enable[0]};

    drive(1);

    // loads still to land
    while (load_times.size() > 0 && load_times[0] < cycle - 7)
      void'(load_times.pop_front());

    model.retire(cycle);
    reset_n_previous = reset_n_now;
    reset_fall = 0;
  endtask

  // bench cycle, a quarter period after each rising edge; a reset request drops rst_n a tenth into the cycle
  event       stepped;
  bit         request_reset_fall;
  logic [3:0] ports_at_fall;

  always @(posedge clk) begin
    rst_n_at_edge = rst_n;
    if (request_reset_fall) begin
      #(0.05 * period_ns);
      ports_at_fall = {bnd_valid && bnd_ready, ld_valid && ld_ready, st_valid};
      #(0.06 * period_ns);
      rst_n = 0;
      reset_fall = 1;
      request_reset_fall = 0;
      #(0.14 * period_ns);
      step();
      #(0.6 * period_ns);
      if (bnd_ready !== 1'b0 || ld_ready !== 1'b0 || st_valid !== 2'b00)
        fail($sformatf("handshakes high before the first edge of reset: bnd_ready %b ld_ready %b st_valid %b",
                       bnd_ready, ld_ready, st_valid));
    end else begin
      #(0.25 * period_ns);
      step();
    end
    ->stepped;
  end

  // advance whole cycles
  task automatic tick(int count = 1);
    repeat (count) @(stepped);
  endtask

  task automatic tick_reset_fall();
    request_reset_fall = 1;
    @(stepped);
  endtask

  // hold reset for some cycles and release it
  task automatic apply_reset(int cycles_low = 3);
    tick_reset_fall();
    tick(cycles_low);
    rst_n = 1;
    tick(2);
  endtask

  // nothing left in flight
  function automatic bit idle();
    if (stim.beat_queue.size() > 0 || stim.load_queue.size() > 0 || link_valid)
      return 0;
    for (int h = 0; h < 2; h++) begin
      if (hart_queue[h].size() > 0 || model.pass_pending(h) || last_issue[h] >= cycle - 8)
        return 0;
      if (store_issue[h].size() > 0)
        return 0;
    end
    if (load_times.size() > 0)
      return 0;
    return model.stores.size() == 0;
  endfunction

  task automatic settle(int limit = 2000);
    int waited;
    waited = 0;
    while (!idle() && waited < limit) begin
      tick();
      waited++;
    end
    if (!idle()) begin
      fail($sformatf("traffic did not drain in %0d cycles (queues %0d %0d, beats %0d, loads %0d)", limit,
                     hart_queue[0].size(), hart_queue[1].size(), stim.beat_queue.size(), stim.load_queue.size()));
      stim.beat_queue.delete();
      stim.load_queue.delete();
    end
    tick(2);
  endtask

  // drain, and reset where an unknown cycle left the priority unknown
  task automatic known_priority();
    settle();
    if (!priority_known) begin
      $display("bench: cycle %0d, reset to know the priority", cycle);
      apply_reset(1);
    end
  endtask

  // Load every register of both harts with random data, one load every spacing cycles. The directed
  // runs space them six cycles apart, so the loads of their own case are the only ones close together.
  task automatic fill_registers(int spacing = 1);
    int start;
    $display("bench: cycle %0d, loading all registers", cycle);
    start = cycle + 1;
    for (int r = 0; r < 64; r++)
      for (int h = 0; h < 2; h++)
        void'(stim.load(h, r, stim.random512(), start + spacing * (2 * r + h)));
    settle();
  endtask

  // store every register of both harts at full width
  task automatic dump_registers();
    $display("bench: cycle %0d, storing all registers", cycle);
    for (int r = 0; r < 64; r++)
      stim.send(stim.store(1, r, r), stim.store(1, r, 64 + r));
    settle();
  endtask

  // reader in the cycle after the load, the best case of the load latency
  task automatic probe(int hart, int index);
    logic [47:0] reader;
    reader = stim.store(0, index, 12'h800 + index);
    settle();
    if (hart == 0)
      stim.send(reader, EMPTY, 0, 2, -1);
    else
      stim.send(EMPTY, reader, 0, -1, 2);
    stim.attach_load(hart, index, stim.random512(), 1, 1);
    probe_count++;
    settle();
  endtask

  // sustained traffic and throughput
  task automatic test_workload();
    int first;

    fill_registers();

    // split issue, two independent half-width bundles a cycle
    $display("bench: cycle %0d, split issue", cycle);
    for (int k = 0; k < 240; k++)
      stim.send(stim.random_alu(0, 0, 32 + k % 32, 2 * stim.pick(16), 2 * stim.pick(16) + 1, stim.pick(8)),
           stim.random_alu(0, 0, 32 + (k + 7) % 32, 2 * stim.pick(16), 2 * stim.pick(16) + 1, stim.pick(8)), 0, 2, 2, 0);
    settle();

    // full width, the harts taking turns
    $display("bench: cycle %0d, full-width issue", cycle);
    for (int k = 0; k < 120; k++)
      stim.send(stim.random_alu(0, 1, 32 + k % 32, 2 * stim.pick(16), 2 * stim.pick(16) + 1, 0),
           stim.random_alu(0, 1, 32 + (k + 11) % 32, 2 * stim.pick(16), 2 * stim.pick(16) + 1, 0), 0, -1, -1, 1);
    settle();

    // multiply-accumulate on both harts
    $display("bench: cycle %0d, multiply-accumulate", cycle);
    for (int k = 0; k < 120; k++)
      stim.send(stim.slot_ins(OP_VMAC, 0, 0, 2 * stim.pick(16), 2 * stim.pick(16) + 1, 0, stim.alu_imm(0, 0, 0, 0, k == 0)),
           stim.slot_ins(OP_VMAC, 0, 0, 2 * stim.pick(16), 2 * stim.pick(16) + 1, 0, stim.alu_imm(0, 0, 0, 0, k == 0)), 0, -1, -1, 2);
    stim.send(stim.slot_ins(OP_VACC, 1, 40, 0, 0, 0, stim.alu_imm(0, 0, 0, 8)), stim.slot_ins(OP_VACC, 1, 41, 0, 0, 0, stim.alu_imm(0, 0, 0, 12)));
    stim.send(stim.store(1, 40, 12'h100), stim.store(1, 41, 12'h101));
    settle();

    // mixed traffic with loads, stores and multiplies
    $display("bench: cycle %0d, mixed traffic", cycle);
    for (int k = 0; k < 240; k++) begin
      logic [47:0] slot [2];
      for (int h = 0; h < 2; h++) begin
        case (stim.pick(8))
          0: slot[h] = stim.store(0, stim.pick(64), stim.pick(4096));
          1: slot[h] = stim.slot_ins(OP_VMUL, 0, 32 + stim.pick(32), 2 * stim.pick(16), 2 * stim.pick(16) + 1, stim.pick(8), stim.alu_imm(0, 0, 0, stim.pick(32)));
          2: slot[h] = stim.slot_ins(OP_VCMPLT, 0, stim.pick(8), 2 * stim.pick(16), 2 * stim.pick(16) + 1, 0, stim.alu_imm(stim.legal_span(0, 0), 0, stim.pick(2), 0));
          default: slot[h] = stim.random_alu(0, 0, 32 + stim.pick(32), 2 * stim.pick(16), 2 * stim.pick(16) + 1, stim.pick(8));
        endcase
      end
      stim.send(slot[0], slot[1]);
      if (k % 5 == 2)
        void'(stim.load(stim.pick(2), stim.pick(64), stim.random512()));
    end
    settle();

    // probes under full split issue; the traffic writes odd registers so that no reservation withholds it
    $display("bench: cycle %0d, load probes under full issue", cycle);
    for (int k = 0; k < 120; k++) begin
      logic [47:0] slot [2];
      for (int h = 0; h < 2; h++)
        slot[h] = stim.random_alu(0, 0, 33 + 2 * stim.pick(16), 2 * stim.pick(16), 2 * stim.pick(16) + 1, 0);
      if (k % 10 == 5) begin
        int index;
        index = 2 * stim.pick(16);
        slot[k % 2] = stim.store(0, index, 12'hc00 + index);
        stim.send(slot[0], slot[1], 0, 2, 2);
        stim.attach_load(k % 2, index, stim.random512(), 1, 1);
        probe_count++;
      end else begin
        stim.send(slot[0], slot[1], 0, 2, 2);
      end
    end
    settle();

    // idle probes
    for (int k = 0; k < 4; k++)
      probe(k % 2, stim.pick(64));

    dump_registers();
  endtask

  // random traffic over every operation, format and width
  task automatic test_random();
    int beats;
    beats = 1500;
    fill_registers();
    $display("bench: cycle %0d, random traffic", cycle);
    beat_throttle = 15;
    load_throttle = 0;
    for (int k = 0; k < beats; k++) begin
      logic [47:0] slot [2];
      for (int h = 0; h < 2; h++) begin
        int choice;
        bit full;
        int format;
        choice = stim.pick(100);
        full = (stim.pick(100) < 12);
        format = stim.pick(3);
        if (choice < 4)
          slot[h] = EMPTY;
        else if (choice < 8)
          slot[h] = stim.slot_cfg(format, stim.pick(2), stim.pick(2), stim.pick(10) == 0, 1, 1);
        else if (choice < 20)
          slot[h] = stim.store(full, stim.pick(64), stim.pick(4096));
        else if (choice < 28)
          slot[h] = stim.slot_ins(OP_VMUL, full, stim.pick(64), stim.pick(64), stim.pick(64), stim.pick(8), stim.alu_imm(stim.pick(8), stim.pick(2), stim.pick(2), stim.pick(32)));
        else if (choice < 33)
          slot[h] = stim.slot_ins(OP_VMAC, full, stim.pick(64), stim.pick(64), stim.pick(64), stim.pick(8), stim.alu_imm(stim.pick(8), 0, 0, 0, stim.pick(4) == 0));
        else if (choice < 38)
          slot[h] = stim.slot_ins(OP_VACC, full, stim.pick(64), stim.pick(64), stim.pick(64), stim.pick(8), stim.alu_imm(stim.pick(8), 0, 0, stim.pick(32)));
        else if (choice < 46)
          slot[h] = stim.slot_ins(stim.pick(2) ? OP_VCMPEQ : OP_VCMPLT, full, stim.pick(64), stim.pick(64), stim.pick(64), stim.pick(8),
                             stim.alu_imm(stim.pick(3) == 0 ? 0 : stim.legal_span(format, full), stim.pick(2), stim.pick(2), 0));
        else if (choice < 48)
          slot[h] = stim.slot_ins(OP_NOP, full, stim.pick(64), stim.pick(64), stim.pick(64), stim.pick(8), 19'(stim.random32()));
        else
          slot[h] = stim.slot_ins(stim.alu_op(), full, stim.pick(64), stim.pick(64), (stim.pick(4) == 0) ? stim.pick(64) : stim.pick(64), stim.pick(8),
                             stim.alu_imm(stim.pick(200) == 0 ? 7 : stim.pick(7), stim.pick(2), stim.pick(2), stim.pick(32)));
      end
      stim.send(slot[0], slot[1]);

      // loads at random, some in consecutive cycles
      if (stim.pick(100) < 10)
        void'(stim.load(stim.pick(2), stim.pick(64), stim.random512(), cycle + stim.pick(20)));

      // probes at quiet points
      if (k % 300 == 299) begin
        settle();
        probe(stim.pick(2), stim.pick(64));
      end
    end
    settle();
    beat_throttle = 0;
    format_all(0, 0, 0);
    dump_registers();
  endtask

  // both harts to one format
  task automatic format_all(int format, bit round, bit saturate);
    stim.send(stim.slot_cfg(format, round, saturate), stim.slot_cfg(format, round, saturate));
    settle();
  endtask

  // loads: latency, cycle table, ordering against lane writes, pairs under full issue
  task automatic test_loads();
    int base;
    fill_registers();

    // idle latency
    $display("bench: cycle %0d, idle load latency", cycle);
    for (int k = 0; k < 6; k++)
      probe(k % 2, stim.pick(64));

    // readers issued from T to T+8
    $display("bench: cycle %0d, load cycle table", cycle);
    for (int variant = 0; variant < 4; variant++) begin
      int index;
      index = stim.pick(64);
      settle();
      for (int k = 0; k < 11; k++) begin
        if (variant == 3)
          stim.send(stim.slot_ins(OP_VADD, 1, 1 - index % 2 + 2 * stim.pick(8), index, index, 0, 0), EMPTY);
        else
          stim.send(stim.store(variant == 2, index, k), variant == 2 ? EMPTY : stim.store(0, index, 16 + k), 0, 2, 2);
        if (k == 1)
          stim.attach_load(variant == 1 ? 1 : 0, index, stim.random512(), 1, 1);
        if (k == 2 && variant == 0)
          stim.attach_load(0, index, stim.random512(), 1, 0);
      end
      settle();
      if (variant == 3)
        dump_registers();
    end

    // lane write d cycles before the transfer of a load to its register, then reads
    $display("bench: cycle %0d, lane writes against loads", cycle);
    for (int d = -6; d <= 6; d++) begin
      int index;
      index = 2 * stim.pick(32) + (d & 1);
      settle();
      base = cycle + 12;
      stim.send(stim.slot_ins(OP_VADD, 0, index, 2 * stim.pick(32), 2 * stim.pick(32) + 1, 0, 0),
           stim.slot_ins(OP_VXOR, 0, index, 2 * stim.pick(32), 2 * stim.pick(32) + 1, 0, 0), base, d == -1 ? -1 : 2, d == -1 ? -1 : 2);
      void'(stim.load(d % 2 == 0 ? 0 : 1, index, stim.random512(), base + 2 + d));
      stim.send(stim.store(1, index, 12'h300 + d + 6), stim.store(0, index, 12'h320 + d + 6), base + 1);
      stim.send(stim.store(0, index, 12'h340 + d + 6), stim.store(1, index, 12'h360 + d + 6), base + 14);
      settle();
    end

    // load pairs of equal and opposite parity under full split issue
    $display("bench: cycle %0d, load pairs under full issue", cycle);
    for (int k = 0; k < 160; k++) begin
      stim.send(stim.random_alu(0, 0, 32 + stim.pick(32), 2 * stim.pick(16), 2 * stim.pick(16) + 1, 0),
           stim.random_alu(0, 0, 32 + stim.pick(32), 2 * stim.pick(16), 2 * stim.pick(16) + 1, 0));
      if (k % 14 == 3) begin
        int index;
        index = 32 + stim.pick(32);
        stim.attach_load(stim.pick(2), index, stim.random512(), 1, 0);
        stim.attach_load(stim.pick(2), (k % 28 == 3) ? (index ^ 2) : (index ^ 1), stim.random512(), 2, 0);
      end
    end
    settle();
    dump_registers();
  endtask

  // multiplies and same-parity pairs against loads of their sources
  task automatic test_multiply();
    int base;
    fill_registers();

    // passes in every format, with predicates
    $display("bench: cycle %0d, multiply formats", cycle);
    for (int format = 0; format < 3; format++) begin
      format_all(format, stim.pick(2), stim.pick(2));
      for (int k = 0; k < 8; k++)
        stim.send(stim.slot_ins(OP_VMUL, k % 3 == 0, 32 + k, 2 * k, 2 * k + 1, stim.pick(8), stim.alu_imm(7, 1, 1, stim.pick(32))),
             stim.slot_ins(OP_VMUL, k % 4 == 1, 40 + k, 2 * k + 1, 2 * k + 3, stim.pick(8), stim.alu_imm(0, 0, 0, stim.pick(32))));
      stim.send(stim.slot_ins(OP_VCMPLT, 0, 3, 4, 5, 0, 0), stim.slot_ins(OP_VCMPEQ, 0, 3, 6, 6, 0, 0));
      stim.send(stim.slot_ins(OP_VMUL, 0, 50, 8, 9, 3, stim.alu_imm(0, 0, 0, 4)), stim.slot_ins(OP_VMUL, 0, 50, 8, 9, 3, stim.alu_imm(0, 0, 0, 4)));
      settle();
    end
    dump_registers();

    // sources loaded in the cycle of the issue and the next, destination loaded during the passes
    for (int format = 0; format < 3; format++) begin
      format_all(format, 0, 0);
      $display("bench: cycle %0d, multiplies against loads, format %0d", cycle, format);
      for (int offset = -2; offset <= 3; offset++) begin
        int vd;
        vd = 20 + stim.pick(10);
        settle();
        base = cycle + 10;
        stim.send(stim.slot_ins(OP_VMUL, 0, vd, 10, 13, 0, stim.alu_imm(0, 0, 0, 3)), EMPTY, base, offset < 0 ? -1 : 2, -1);
        void'(stim.load(0, 10, stim.random512(), base + 2 + offset));
        void'(stim.load(0, (offset > 0) ? 13 : vd, stim.random512(), base + 3 + offset));
        stim.send(stim.store(1, vd, 12'h500 + offset), EMPTY, base + 1);
        stim.send(stim.store(1, 10, 12'h510), stim.store(0, 13, 12'h520), base + 14);
        settle();
      end
    end
    format_all(0, 0, 0);

    // same-parity pairs whose sources load in the first and second read cycles
    $display("bench: cycle %0d, same-parity pairs against loads", cycle);
    for (int offset = -2; offset <= 2; offset++) begin
      for (int which = 0; which < 3; which++) begin
        settle();
        base = cycle + 10;
        stim.send(stim.slot_ins(OP_VADD, which == 2, 24 + 2 * which + 1, 8, 10, 0, 0), EMPTY, base, -1, -1);
        if (which != 1)
          void'(stim.load(0, 8, stim.random512(), base + 2 + offset));
        if (which != 0)
          void'(stim.load(0, 10, stim.random512(), base + 3 + offset));
        stim.send(stim.store(1, 24 + 2 * which + 1, 12'h600), EMPTY, base + 1);
        settle();
      end
    end

    // multiply-accumulate in every format, then reads of the accumulators
    $display("bench: cycle %0d, accumulators", cycle);
    for (int format = 0; format < 3; format++) begin
      format_all(format, stim.pick(2), stim.pick(2));
      for (int k = 0; k < 6; k++)
        stim.send(stim.slot_ins(OP_VMAC, k == 3, 0, stim.pick(64), stim.pick(64), 0, stim.alu_imm(0, 0, 0, 0, k == 0)),
             stim.slot_ins(OP_VMAC, 0, 0, stim.pick(64), stim.pick(64), 0, stim.alu_imm(0, 0, 0, 0, k == 1)));
      for (int shift = 0; shift < 32; shift += 9)
        stim.send(stim.slot_ins(OP_VACC, 1, 56 + shift / 9, 0, 0, stim.pick(8), stim.alu_imm(0, 0, 0, shift)),
             stim.slot_ins(OP_VACC, 1, 56 + shift / 9, 0, 0, stim.pick(8), stim.alu_imm(0, 0, 0, shift + 1)));
      for (int k = 0; k < 4; k++)
        stim.send(stim.store(1, 56 + k, 12'h700 + k), stim.store(1, 56 + k, 12'h710 + k));
      settle();
    end

    limit_cases();
    format_all(0, 0, 0);
  endtask

  // limit cases: pattern registers and destinations
  localparam int LIMIT_PATTERN = 48;
  localparam int LIMIT_DEST    = 20;
  localparam int LIMIT_BATCH   = 24;

  // pattern kinds
  localparam int PATTERN_TOP     = 0;
  localparam int PATTERN_BOTTOM  = 1;
  localparam int PATTERN_EVEN    = 2;
  localparam int PATTERN_ODD     = 3;
  localparam int PATTERN_QUARTER = 4;
  localparam int PATTERN_RANDOM  = 5;

  limit_op_t limit_ops [$];

  // One register per pattern kind: the largest or smallest element everywhere, the two alternating,
  // a quarter of the range past the middle with alternating signs, or random data.
  function automatic logic [511:0] limit_pattern(int format, int kind);
    logic [511:0] value;
    int bytes;
    longint top;
    longint bottom;
    value = stim.random512();
    if (kind == PATTERN_RANDOM)
      return value;
    bytes = element_bytes(format);
    top = (64'sd1 <<< (8 * bytes - 1)) - 1;
    bottom = -(64'sd1 <<< (8 * bytes - 1));
    for (int e = 0; e < 64 / bytes; e++) begin
      longint element;
      case (kind)
        PATTERN_TOP:    element = top;
        PATTERN_BOTTOM: element = bottom;
        PATTERN_EVEN:   element = (e % 2 == 0) ? top : bottom;
        PATTERN_ODD:    element = (e % 2 == 0) ? bottom : top;
        default:        element = (e % 2 == 0) ? (top >>> 1) + 1 : (bottom >>> 1) - 1;
      endcase
      value = set_element(value, e * bytes, bytes, element);
    end
    return value;
  endfunction

  // queue one operation of a limit round, its sources named by pattern kind
  function automatic void limit_op(int op, int vs1, int vs2, int span = 0, bit shuf_b = 0, int shift = 0,
                                   bit clear = 0);
    limit_op_t entry;
    entry.op = op;
    entry.vs1 = LIMIT_PATTERN + vs1;
    entry.vs2 = LIMIT_PATTERN + vs2;
    entry.imm = stim.alu_imm(span, 0, shuf_b, shift, clear);
    limit_ops.push_back(entry);
  endfunction

  // Issue the listed operations on both halves at once, then at full width from each hart, and store
  // every destination at full width. A VMAC has no destination and its accumulators are read by the VACC
  // that follows it in the list.
  task automatic limit_round();
    for (int shape = 0; shape < 3; shape++) begin
      int first;
      first = 0;
      while (first < limit_ops.size()) begin
        int last;
        int written [$];
        last = first;
        written.delete();

        // send one batch
        while (last < limit_ops.size() && written.size() < LIMIT_BATCH) begin
          limit_op_t entry;
          logic [47:0] slot [2];
          int vd;
          entry = limit_ops[last];
          vd = (entry.op == OP_VMAC) ? 0 : LIMIT_DEST + written.size();
          for (int h = 0; h < 2; h++)
            slot[h] = stim.slot_ins(entry.op, shape != 0, vd, entry.vs1, entry.vs2, 0, entry.imm);
          if (shape == 1)
            slot[1] = EMPTY;
          if (shape == 2)
            slot[0] = EMPTY;
          stim.send(slot[0], slot[1]);
          if (entry.op != OP_VMAC)
            written.push_back(vd);
          last++;
        end

        // store the batch
        foreach (written[k])
          stim.send(shape == 2 ? EMPTY : stim.store(1, written[k], 12'ha00 + 16 * shape + k),
                    shape == 1 ? EMPTY : stim.store(1, written[k], 12'hb00 + 16 * shape + k));
        settle();
        first = last;
      end
    end
    limit_ops.delete();
  endtask

  // saturation at both limits and shifts of every count, in every format and mode
  task automatic limit_cases();
    for (int format = 0; format < 3; format++) begin
      int element_span;
      int bits;
      element_span = (format == FMT_64X8) ? 1 : (format == FMT_16X32) ? 3 : 2;
      bits = 8 * element_bytes(format);

      // load the patterns of this format into both harts
      for (int kind = PATTERN_TOP; kind <= PATTERN_RANDOM; kind++)
        for (int h = 0; h < 2; h++)
          void'(stim.load(h, LIMIT_PATTERN + kind, limit_pattern(format, kind)));
      settle();

      for (int mode = 0; mode < 2; mode++) begin
        // saturate and round, then wrap and truncate
        format_all(format, mode == 0, mode == 0);
        $display("bench: cycle %0d, saturation limits, format %0d, saturation %0d", cycle, format, mode == 0);

        // sums and differences past both limits
        limit_op(OP_VADD, PATTERN_TOP, PATTERN_TOP);
        limit_op(OP_VADD, PATTERN_BOTTOM, PATTERN_BOTTOM);
        limit_op(OP_VADD, PATTERN_EVEN, PATTERN_EVEN);
        limit_op(OP_VADD, PATTERN_QUARTER, PATTERN_QUARTER);
        limit_op(OP_VSUB, PATTERN_TOP, PATTERN_BOTTOM);
        limit_op(OP_VSUB, PATTERN_BOTTOM, PATTERN_TOP);
        limit_op(OP_VSUB, PATTERN_EVEN, PATTERN_ODD);
        limit_op(OP_VBFLY, PATTERN_TOP, PATTERN_BOTTOM, element_span);
        limit_op(OP_VBFLY, PATTERN_BOTTOM, PATTERN_TOP, element_span);
        limit_op(OP_VBFLY, PATTERN_EVEN, PATTERN_EVEN, element_span, 1);
        limit_op(OP_VBFLY, PATTERN_QUARTER, PATTERN_ODD, 5);

        // left shifts past both limits, and rounded right shifts at the top
        limit_op(OP_VSLL, PATTERN_TOP, PATTERN_TOP, 0, 0, 1);
        limit_op(OP_VSLL, PATTERN_BOTTOM, PATTERN_BOTTOM, 0, 0, 1);
        limit_op(OP_VSLL, PATTERN_QUARTER, PATTERN_QUARTER, 0, 0, 1);
        limit_op(OP_VSLL, PATTERN_EVEN, PATTERN_EVEN, 0, 0, bits - 1);
        limit_op(OP_VSRA, PATTERN_TOP, PATTERN_TOP, 0, 0, 1);
        limit_op(OP_VSRA, PATTERN_EVEN, PATTERN_EVEN, 0, 0, bits - 1);

        // products past both limits
        limit_op(OP_VMUL, PATTERN_BOTTOM, PATTERN_BOTTOM);
        limit_op(OP_VMUL, PATTERN_BOTTOM, PATTERN_TOP);
        limit_op(OP_VMUL, PATTERN_EVEN, PATTERN_BOTTOM);
        limit_op(OP_VMUL, PATTERN_QUARTER, PATTERN_ODD, 0, 0, 3);

        // Accumulate four products of one sign, which passes the 32-bit limit of 16x32 as well.
        for (int kind = PATTERN_TOP; kind <= PATTERN_EVEN; kind++) begin
          for (int k = 0; k < 4; k++)
            limit_op(OP_VMAC, kind, PATTERN_BOTTOM, 0, 0, 0, k == 0);
          limit_op(OP_VACC, 0, 0, 0, 0, 0);
          limit_op(OP_VACC, 0, 0, 0, 0, 1);
          limit_op(OP_VACC, 0, 0, 0, 0, 2);
        end
        limit_round();

        // every shift count both ways, on random and limit data
        $display("bench: cycle %0d, shifts, format %0d, saturation %0d", cycle, format, mode == 0);
        for (int shift = 0; shift < 32; shift++) begin
          limit_op(OP_VSLL, PATTERN_RANDOM, PATTERN_RANDOM, 0, 0, shift);
          limit_op(OP_VSRA, PATTERN_RANDOM, PATTERN_RANDOM, 0, 0, shift);
          if (shift % 4 == 1) begin
            limit_op(OP_VSLL, PATTERN_ODD, PATTERN_ODD, 0, 0, shift);
            limit_op(OP_VSRA, PATTERN_ODD, PATTERN_ODD, 0, 0, shift);
          end
        end
        limit_round();
      end
    end
  endtask

  // enables in link order, drops and the sticky error
  task automatic test_config();
    int index;
    fill_registers();

    // a disable behind a stalled add, then an enable from the disabled hart
    $display("bench: cycle %0d, enable ordering", cycle);
    stim.send(stim.slot_ins(OP_VMUL, 0, 1, 2, 3, 0, 0), EMPTY);
    stim.send(stim.slot_ins(OP_VADD, 0, 4, 1, 1, 0, 0), EMPTY);
    stim.send(stim.slot_cfg(0, 0, 0, 1, 1, 0), EMPTY);
    stim.send(EMPTY, stim.slot_cfg(0, 0, 0, 1, 1, 1));
    stim.send(stim.store(0, 4, 12'h004), stim.slot_ins(OP_VSUB, 0, 6, 2, 3, 0, 0));
    stim.send(EMPTY, stim.store(0, 6, 12'h006));
    settle();
    if (error_flag)
      fail("the enable sequence dropped a slot");

    // slots already queued issue after their hart is disabled
    stim.send(EMPTY, stim.slot_ins(OP_VMUL, 0, 8, 2, 3, 0, 0));
    stim.send(EMPTY, stim.slot_ins(OP_VADD, 0, 9, 8, 8, 0, 0));
    stim.send(EMPTY, stim.store(0, 9, 12'h009));
    stim.send(stim.slot_cfg(0, 0, 0, 1, 1, 0), EMPTY);
    stim.send(EMPTY, stim.slot_cfg(0, 0, 0, 1, 1, 1));
    stim.send(EMPTY, stim.store(0, 8, 12'h008));
    settle();

    // a packet and a slot of one beat are checked against the enables before it
    stim.send(stim.slot_cfg(0, 0, 0, 1, 1, 0), stim.store(0, 9, 12'h019));
    stim.send(EMPTY, stim.slot_cfg(0, 0, 0, 1, 1, 1));
    stim.send(stim.slot_cfg(0, 0, 0, 1, 0, 1), EMPTY);
    stim.send(stim.slot_cfg(0, 0, 0, 1, 1, 1), stim.store(0, 9, 12'h039));
    stim.send(stim.store(0, 4, 12'h024), stim.store(0, 9, 12'h029));
    settle();
    if (error_flag)
      fail("a slot was dropped in the one-beat sequence");

    // format, rounding and saturation follow the hart's own order
    $display("bench: cycle %0d, configuration order", cycle);
    stim.send(stim.slot_cfg(1, 1, 1), stim.slot_cfg(2, 1, 0));
    stim.send(stim.slot_ins(OP_VMUL, 0, 12, 14, 15, 0, stim.alu_imm(0, 0, 0, 3)), stim.slot_ins(OP_VMUL, 0, 12, 14, 16, 0, stim.alu_imm(0, 0, 0, 17)));
    stim.send(stim.slot_cfg(0, 0, 1), stim.slot_cfg(0, 1, 1));
    stim.send(stim.slot_ins(OP_VADD, 0, 13, 14, 15, 0, 0), stim.slot_ins(OP_VSRA, 0, 13, 14, 15, 0, stim.alu_imm(0, 0, 0, 3)));
    stim.send(stim.store(0, 12, 12'h012), stim.store(0, 12, 12'h112));
    stim.send(stim.store(0, 13, 12'h013), stim.store(0, 13, 12'h113));
    settle();

    // an instruction for a disabled hart is dropped
    $display("bench: cycle %0d, drops", cycle);
    stim.send(stim.slot_cfg(0, 0, 0, 1, 1, 0), EMPTY);
    stim.send(EMPTY, stim.slot_ins(OP_VADD, 0, 20, 2, 3, 0, 0));
    stim.send(EMPTY, stim.slot_cfg(0, 0, 0, 1, 1, 1));
    stim.send(EMPTY, stim.store(0, 20, 12'h020));
    settle();
    apply_reset();

    // a hart 0 slot for a disabled hart 0
    stim.send(stim.slot_cfg(0, 0, 0, 1, 0, 1), EMPTY);
    stim.send(stim.slot_ins(OP_VADD, 0, 21, 2, 3, 0, 0), stim.slot_ins(OP_VADD, 0, 21, 2, 3, 0, 0));
    stim.send(stim.slot_cfg(0, 0, 0, 1, 1, 1), EMPTY);
    stim.send(stim.store(0, 21, 12'h021), stim.store(0, 21, 12'h121));
    settle();
    apply_reset();

    // format code 3 is dropped with its enables
    stim.send(stim.slot_cfg(3, 0, 0, 1, 1, 0), EMPTY);
    stim.send(EMPTY, stim.slot_ins(OP_VADD, 0, 22, 2, 3, 0, 0));
    stim.send(EMPTY, stim.store(0, 22, 12'h022));
    settle();
    apply_reset();

    // illegal operations
    for (int op = 15; op < 32; op += 4) begin
      stim.send(stim.slot_ins(op, 0, 23, 2, 3, 0, 0), EMPTY);
      stim.send(stim.store(0, 23, 12'h023), EMPTY);
      settle();
      apply_reset();
    end
    stim.send(EMPTY, stim.slot_ins(31, 1, 23, 2, 3, 0, 0));
    stim.send(EMPTY, stim.store(0, 23, 12'h123));
    settle();
  endtask

  // reset with every port active, in mid-traffic, and the first cycle after it
  task automatic test_reset();
    int index;
    fill_registers();

    // a multiply-accumulate as the first bundle after reset
    $display("bench: cycle %0d, multiply-accumulate after reset", cycle);
    stim.send(stim.slot_ins(OP_VMAC, 0, 0, 4, 5, 0, stim.alu_imm(0, 0, 0, 0, 1)), stim.slot_ins(OP_VMAC, 1, 0, 6, 7, 0, 0));
    settle();
    stim.send(stim.slot_ins(OP_VMAC, 0, 0, 4, 5, 0, 0), stim.slot_ins(OP_VMAC, 0, 0, 6, 7, 0, 0));
    void'(stim.load(0, 30, stim.random512()));
    apply_reset(3);
    stim.send(stim.slot_ins(OP_VACC, 1, 40, 0, 0, 0, 0), stim.slot_ins(OP_VACC, 1, 40, 0, 0, 0, stim.alu_imm(0, 0, 0, 3)));
    stim.send(stim.store(1, 40, 12'h040), stim.store(1, 40, 12'h140));
    stim.send(stim.store(1, 30, 12'h030), EMPTY);
    settle();

    // drop rst_n in mid-cycle with a beat, a load and a store all active
    $display("bench: cycle %0d, reset with every port active", cycle);
    for (int trial = 0; trial < 3; trial++) begin
      int base;
      settle();
      base = cycle + 2;
      stim.send(stim.store(0, 1, 12'h0a1), stim.store(0, 2, 12'h0a2), base, 2, 2);
      for (int k = 0; k < 12; k++)
        stim.send(stim.slot_ins(OP_VADD, 0, 50 + k, 2 * k, 2 * k + 1, 0, 0), stim.slot_ins(OP_VSUB, 0, 50 + k, 2 * k, 2 * k + 1, 0, 0));
      void'(stim.load(trial % 2, 60 + trial, stim.random512(), base + 6 + trial));
      void'(stim.load(1 - trial % 2, 62, stim.random512(), base + 6 + trial));
      while (cycle < base + 6 + trial)
        tick();
      apply_reset(2 + trial);
      if (trial == 0 && ports_at_fall !== 4'b1111)
        fail($sformatf("beat, load and both stores were not all active when reset fell (%b)", ports_at_fall));
      settle();
      dump_registers();
    end

    // reset in mid-traffic, then traffic from the first cycle after it
    $display("bench: cycle %0d, reset in mid-traffic", cycle);
    for (int k = 0; k < 60; k++) begin
      stim.send(stim.random_alu(0, stim.pick(4) == 0, stim.pick(64), stim.pick(64), stim.pick(64), 0),
           (k % 3 == 0) ? stim.store(0, stim.pick(64), stim.pick(4096)) : stim.random_alu(0, 0, stim.pick(64), stim.pick(64), stim.pick(64), 0));
      if (k % 9 == 0)
        void'(stim.load(stim.pick(2), stim.pick(64), stim.random512()));
    end
    tick(25);
    apply_reset(1);
    stim.beat_queue.delete();
    stim.load_queue.delete();
    for (int h = 0; h < 2; h++)
      for (int r = 0; r < 64; r++)
        if (!model.known_in(h, r, '1))
          void'(stim.load(h, r, stim.random512()));
    stim.send(stim.slot_ins(OP_VMAC, 1, 0, 8, 9, 0, 0), stim.store(0, 3, 12'h0b3));
    stim.send(stim.slot_ins(OP_VACC, 1, 41, 0, 0, 0, 0), EMPTY);
    stim.send(stim.store(1, 41, 12'h0b4), EMPTY);
    settle();
    dump_registers();
    $display("bench: %0d beats and %0d loads taken in the first cycle after a reset", beats_after_reset,
             loads_after_reset);
    if (beats_after_reset < 4 || loads_after_reset < 4)
      fail("too few beats or loads were taken in the first cycle after a reset");
  endtask

  // every span in every format and width
  task automatic test_spans();
    int ops [10] = '{OP_VADD, OP_VSUB, OP_VAND, OP_VOR, OP_VXOR, OP_VBFLY, OP_VSRA, OP_VSLL, OP_VCMPEQ, OP_VCMPLT};
    int count;
    fill_registers();

    // legal spans, operations and shuffles
    $display("bench: cycle %0d, legal spans", cycle);
    for (int format = 0; format < 3; format++) begin
      format_all(format, stim.pick(2), stim.pick(2));
      for (int full = 0; full < 2; full++) begin
        for (int code = 0; code < 7; code++) begin
          if (!span_legal(OP_VBFLY, code, format, full))
            continue;
          foreach (ops[k]) begin
            int vd;
            vd = (ops[k] >= OP_VCMPEQ) ? 1 + stim.pick(7) : 32 + stim.pick(32);
            stim.send(stim.slot_ins(ops[k], full, vd, stim.pick(32), stim.pick(32), (ops[k] >= OP_VCMPEQ) ? 0 : stim.pick(8),
                          stim.alu_imm(code, stim.pick(2), stim.pick(2), stim.pick(32))),
                 stim.slot_ins(ops[k], full, vd, stim.pick(32), stim.pick(32), 0, stim.alu_imm(code, ops[k] == OP_VBFLY, 1, stim.pick(32))));
          end
        end
      end

      // radix-2 butterflies on one register
      for (int code = 0; code < 7; code++)
        if (span_legal(OP_VBFLY, code, format, 1))
          stim.send(stim.slot_ins(OP_VBFLY, 1, 40 + code, 16 + code, 16 + code, 0, stim.alu_imm(code, 0, 1, 0)), EMPTY);
      settle();
      dump_registers();
    end

    // operations that take no span
    format_all(1, 0, 0);
    stim.send(stim.slot_ins(OP_VMUL, 0, 33, 2, 3, 0, stim.alu_imm(7, 1, 1, 0)), stim.slot_ins(OP_VMAC, 0, 0, 2, 3, 0, stim.alu_imm(7, 1, 1, 0)));
    stim.send(stim.slot_ins(OP_VACC, 0, 34, 0, 0, 0, stim.alu_imm(7, 1, 1, 0)), stim.store(0, 5, 12'h007));
    stim.send(stim.slot_ins(OP_NOP, 0, 0, 0, 0, 0, stim.alu_imm(7, 1, 1, 0)), EMPTY);
    settle();
    if (error_flag)
      fail("an operation without a span set the error");

    // illegal spans, one reset each to see the error rise
    $display("bench: cycle %0d, illegal spans", cycle);
    count = 0;
    for (int format = 0; format < 3; format++) begin
      for (int full = 0; full < 2; full++) begin
        for (int code = 0; code < 8; code++) begin
          int op;
          if (span_legal(OP_VBFLY, code, format, full))
            continue;
          op = ops[count % 10];
          count++;
          apply_reset(1);
          format_all(format, 0, 0);
          stim.send(stim.slot_ins(op, full, (op >= OP_VCMPEQ) ? 2 : 36 + count % 8, 4, 6, 0, stim.alu_imm(code, 0, 0, 1)),
               stim.slot_ins(OP_VADD, 0, 48, 4, 5, 0, 0));
          stim.send(stim.store(1, 36 + count % 8, 12'h900 + count), stim.store(0, 48, 12'h980 + count));
          stim.send(stim.slot_ins(OP_VADD, 0, 49, 4, 5, 2, 0), stim.slot_ins(OP_VADD, 0, 49, 4, 5, 2, 0));
          stim.send(stim.store(1, 49, 12'h9c0 + count), EMPTY);
          settle();
          if (!error_flag)
            fail("illegal span left the error low in the bench's own flags");
        end
      end
    end
    $display("bench: %0d illegal spans", count);
  endtask

  // stores: five cycles, split and full width, two in one cycle
  task automatic test_stores();
    int base;
    fill_registers();

    $display("bench: cycle %0d, stores", cycle);
    for (int k = 0; k < 40; k++)
      stim.send(stim.store(0, stim.pick(64), stim.pick(4096)), stim.store(0, stim.pick(64), stim.pick(4096)), 0, 2, 2);
    for (int k = 0; k < 20; k++)
      stim.send(stim.store(1, stim.pick(64), stim.pick(4096)), stim.store(0, stim.pick(64), stim.pick(4096)));
    for (int k = 0; k < 20; k++)
      stim.send(k % 2 ? stim.store(1, stim.pick(64), stim.pick(4096)) : EMPTY, stim.store(k % 3 == 0, stim.pick(64), stim.pick(4096)));
    settle();

    // a store right behind the write it reads; at full width the priority orders the two writes
    for (int k = 0; k < 8; k++) begin
      int late;
      known_priority();
      late = (k % 2 == 1) ? 1 - priority_hart : -1;
      stim.send(stim.random_alu(0, k % 2, 20 + k, 2 * k, 2 * k + 1, 0), stim.random_alu(0, 0, 20 + k, 2 * k, 2 * k + 1, 0));
      stim.send(stim.store(k % 2, 20 + k, 12'h200 + k), stim.store(0, 20 + k, 12'h300 + k), 0, late == 0 ? 8 : 7,
                late == 1 ? 8 : 7);
    end
    settle();

    // a store in the transfer cycle of a load and after it
    for (int offset = -1; offset <= 2; offset++) begin
      int first;
      known_priority();
      first = (priority_hart == 0) ? 2 : 3;
      base = cycle + 10;
      stim.send(stim.store(1, 44, 12'h440 + offset), stim.store(0, 45, 12'h450 + offset), base, first, 5 - first);
      void'(stim.load(0, 44, stim.random512(), base + first - offset));
      void'(stim.load(1, 45, stim.random512(), base + 5 - first - offset));
    end

    // idle inputs with stores on the east port
    beat_throttle = 60;
    for (int k = 0; k < 40; k++)
      stim.send(stim.store(stim.pick(2), stim.pick(64), stim.pick(4096)), stim.store(0, stim.pick(64), stim.pick(4096)));
    settle();
    beat_throttle = 0;
    probe(0, 7);
    probe(1, 8);
  endtask

  // full-width priority
  task automatic test_fullwidth();
    int base;
    apply_reset(1);
    fill_registers();
    apply_reset(1);

    // priority at hart 0 after reset
    $display("bench: cycle %0d, full-width priority", cycle);
    base = cycle + 4;
    stim.send(stim.slot_ins(OP_VADD, 1, 40, 0, 1, 0, 0), stim.slot_ins(OP_VADD, 1, 40, 0, 1, 0, 0), base, 2, 3);
    stim.send(stim.slot_ins(OP_VADD, 1, 41, 40, 3, 0, 0), stim.slot_ins(OP_VADD, 1, 41, 40, 3, 0, 0), base + 1, 7, 8);
    stim.send(stim.slot_ins(OP_VSUB, 1, 42, 4, 5, 0, 0), stim.slot_ins(OP_VSUB, 1, 42, 4, 5, 0, 0), base + 2, 8, 9);
    stim.send(stim.slot_ins(OP_VXOR, 1, 43, 6, 7, 0, 0), stim.slot_ins(OP_VXOR, 1, 43, 6, 7, 0, 0), base + 3, 9, 10);
    settle();

    // full width against a half-width instruction of the other hart, hart 1 holding the priority
    $display("bench: cycle %0d, full width against split", cycle);
    stim.send(stim.slot_ins(OP_VADD, 1, 44, 0, 1, 0, 0), stim.slot_ins(OP_VADD, 0, 44, 0, 1, 0, 0), 0, 3, 2);
    settle();
    stim.send(stim.slot_ins(OP_VADD, 0, 45, 0, 1, 0, 0), stim.slot_ins(OP_VADD, 1, 45, 0, 1, 0, 0), 0, 2, 3);
    settle();

    // full width waits for the passes of the other hart
    base = cycle + 4;
    stim.send(EMPTY, stim.slot_ins(OP_VMUL, 0, 46, 2, 3, 0, 0), base, -1, 2);
    stim.send(stim.slot_ins(OP_VADD, 1, 47, 4, 5, 0, 0), EMPTY, base + 1, 3, -1);
    settle();

    // a full-width multiply holds both halves for every pass
    stim.send(stim.slot_ins(OP_VMUL, 1, 48, 2, 3, 0, 0), EMPTY, 0, 2, -1);
    stim.send(EMPTY, stim.slot_ins(OP_VADD, 0, 49, 4, 5, 0, 0), 0, -1, 3);
    settle();

    // a full-width pair holds both halves in both read cycles
    stim.send(stim.slot_ins(OP_VADD, 1, 50, 2, 4, 0, 0), EMPTY, 0, 3, -1);
    stim.send(EMPTY, stim.slot_ins(OP_VADD, 0, 51, 4, 5, 0, 0), 0, -1, 3);
    settle();

    // the first read of a pair starts its width in a conflict, hart 1 holding the priority
    stim.send(stim.slot_ins(OP_VADD, 0, 53, 2, 4, 0, 0), stim.slot_ins(OP_VADD, 1, 53, 4, 5, 0, 0), 0, 4, 2);
    settle();
    stim.send(stim.slot_ins(OP_VADD, 1, 54, 4, 5, 0, 0), stim.slot_ins(OP_VSUB, 0, 54, 2, 4, 0, 0), 0, 2, 4);
    settle();

    // sustained mixed widths
    for (int k = 0; k < 80; k++)
      stim.send(stim.random_alu(0, stim.pick(3) == 0, 32 + stim.pick(32), 2 * stim.pick(16), 2 * stim.pick(16) + 1, 0),
           stim.random_alu(0, stim.pick(3) == 0, 32 + stim.pick(32), 2 * stim.pick(16), 2 * stim.pick(16) + 1, 0));
    settle();
    dump_registers();
  endtask

  // One multiply of hart 0 to v5, with a load transferring offset cycles after the intended pass 0. The
  // load goes to v5 itself (target 0), to v7 of the same parity (target 1) or to v5 of hart 1
  // (target 2). A load in the cycle before pass 0 reserves it, so the multiply issues a cycle later.
  task automatic overtake_case(int format, bit full, int offset, int target);
    int           base;
    int           issue;
    int           load_hart;
    int           load_index;
    logic [511:0] data;
    logic [511:0] value;
    logic [63:0]  known;
    logic [63:0]  width;
    logic [63:0]  product_bytes;

    settle();
    base = cycle + 10;
    issue = (offset == -1) ? 3 : 2;
    load_hart = (target == 2) ? 1 : 0;
    load_index = (target == 1) ? 7 : 5;
    data = stim.random512();
    stim.send(stim.slot_ins(OP_VMUL, full, 5, 2, 3, 0, stim.alu_imm(0, 0, 0, stim.pick(32))), EMPTY, base, issue, -1);
    stim.send(stim.store(0, 5, 12'h5c0 + 16 * format + offset + 2), EMPTY, base + 1);
    void'(stim.load(load_hart, load_index, data, base + 2 + offset));
    settle();

    // the model's own register against the ordering rule
    width = width_bytes(0, full);
    model.read_register(0, 5, cycle, value, known);
    product_bytes = (offset < 0 || target != 0) ? width : '0;
    for (int b = 0; b < 64; b++) begin
      logic [7:0] expected;
      if (product_bytes[b])
        expected = model.multiply[0].result[8*b +: 8];
      else if (target == 0)
        expected = data[8*b +: 8];
      else
        continue;
      if (value[8*b +: 8] !== expected) begin
        fail($sformatf("model v5 byte %0d %h, expected %h (format %0d, full %0d, load of hart %0d v%0d at offset %0d)",
                       b, value[8*b +: 8], expected, format, full, load_hart, load_index, offset));
        break;
      end
    end
    checks++;

    // every byte through the east port
    stim.send(stim.store(1, 5, 12'h580 + offset + 2), EMPTY);
    if (target == 1)
      stim.send(stim.store(1, 7, 12'h590 + offset + 2), EMPTY);
    if (target == 2)
      stim.send(EMPTY, stim.store(1, 5, 12'h5a0 + offset + 2));
    settle();
  endtask

  // multiplies against loads of their destination
  task automatic test_overtake();
    fill_registers(6);
    for (int format = FMT_32X16; format <= FMT_64X8; format++) begin
      format_all(format, 0, 0);
      $display("bench: cycle %0d, multiplies against loads of v5 and v7, format %0d", cycle, format);
      for (int full = 0; full < 2; full++)
        for (int offset = -2; offset <= 3; offset++)
          for (int target = 0; target < 3; target++)
            overtake_case(format, full, offset, target);
    end
    format_all(0, 0, 0);
  endtask

  // Loads in consecutive cycles, each read in the cycle after its transfer by an instruction queued
  // for it. Load k goes to hart k % 2 (hart 0 alone when one_hart is set) and register index[k];
  // reader[k] names the reading slot.
  task automatic load_burst(string name, bit one_hart, int index [$], logic [47:0] reader [$]);
    int first;
    int hart [$];
    int rounds;
    bit unread;

    settle();
    $display("bench: cycle %0d, %s", cycle, name);
    first = stim.loads.size();
    foreach (index[k]) begin
      hart.push_back(one_hart ? 0 : k % 2);
      if (hart[k] == 0)
        stim.send(reader[k], EMPTY, 0, 2, -1);
      else
        stim.send(EMPTY, reader[k], 0, -1, 2);
      stim.attach_load(hart[k], index[k], stim.random512(), 1, 1);
      probe_count++;
    end

    // Store every loaded register at full width, in rounds right behind the readers and again after a
    // drain while a load is still unread, so that the latency of a late load is measured too.
    rounds = 0;
    unread = 1;
    while (unread && rounds < 20) begin
      for (int k = 0; k < index.size(); k++) begin
        bit repeated;
        repeated = 0;
        for (int j = 0; j < k; j++)
          repeated |= (index[j] == index[k] && hart[j] == hart[k]);
        if (repeated)
          continue;
        if (hart[k] == 0)
          stim.send(stim.store(1, index[k], 12'hd00 + k), EMPTY);
        else
          stim.send(EMPTY, stim.store(1, index[k], 12'hd80 + k));
      end
      rounds++;
      if (rounds >= (index.size() + 1) / 2) begin
        settle();
        unread = 0;
        for (int k = first; k < stim.loads.size(); k++)
          unread |= !stim.loads[k].claimed;
      end
    end

    // taken in the first cycle, read in the next
    for (int k = first; k < stim.loads.size(); k++) begin
      if (stim.loads[k].transfer != stim.loads[k].first_offer)
        fail($sformatf("%s: load %0d of hart %0d v%0d offered in cycle %0d was taken in cycle %0d", name, k - first,
                       stim.loads[k].hart, stim.loads[k].index, stim.loads[k].first_offer, stim.loads[k].transfer));
      else if (stim.loads[k].read_cycle - stim.loads[k].first_offer != 1)
        fail($sformatf("%s: load %0d of hart %0d v%0d offered in cycle %0d was first read in cycle %0d", name,
                       k - first, stim.loads[k].hart, stim.loads[k].index, stim.loads[k].first_offer,
                       stim.loads[k].read_cycle));
      checks++;
    end
  endtask

  // Loads of hart 0 in sixteen consecutive cycles, to register 48 + k % period, with one reader a cycle
  // that reads the load of one to six cycles before. Stores read through operand A and the store path,
  // and ORs through operand B. A period of three makes two entries hold one register.
  task automatic load_ages(int period);
    int written [$];

    settle();
    $display("bench: cycle %0d, reads of loads one to six cycles old, registers repeating every %0d loads", cycle,
             period);
    for (int j = 0; j < 22; j++) begin
      int age;
      int index;
      int parity;
      age = 1 + j % 6;
      index = (j - age >= 0 && j - age < 16) ? 48 + (j - age) % period : 1;
      if (j % 2 == 0) begin
        stim.send(stim.store(1, index, 12'ha00 + j), EMPTY, 0, 2, -1);
      end else begin
        // write the parity that the load of the cycle before left free
        parity = (j - 1 < 16) ? 1 - (48 + (j - 1) % period) % 2 : 0;
        stim.send(stim.slot_ins(OP_VOR, 1, 4 + 2 * j + parity, 3 - index % 2, index, 0, 0), EMPTY, 0, 2, -1);
        written.push_back(4 + 2 * j + parity);
      end
      if (j < 16)
        stim.attach_load(0, 48 + j % period, stim.random512(), 2, 0);
    end
    settle();
    foreach (written[k])
      stim.send(stim.store(1, written[k], 12'ha40 + k), EMPTY);
    settle();
  endtask

  // loads in every cycle of a burst or stream, each with its reader
  task automatic test_bursts();
    int          index [$];
    logic [47:0] reader [$];
    fill_registers(6);

    // three loads to hart 0, read by full-width stores
    for (int k = 0; k < 3; k++) begin
      index.push_back(10 + k);
      reader.push_back(stim.store(1, 10 + k, 12'he00 + k));
    end
    load_burst("three loads in consecutive cycles", 1, index, reader);

    // Seven loads of even registers, both harts, read by adds that write odd registers so that no
    // reservation withholds them.
    index.delete();
    reader.delete();
    for (int k = 0; k < 7; k++) begin
      index.push_back(16 + 2 * (k / 2));
      reader.push_back(stim.slot_ins(OP_VADD, 0, 33 + 2 * k, 16 + 2 * (k / 2), 1, 0, 0));
    end
    load_burst("burst of seven loads", 0, index, reader);

    // Twenty loads, hart 0 to even and hart 1 to odd registers, each register loaded again six cycles
    // later while its first entry still lives.
    index.delete();
    reader.delete();
    for (int k = 0; k < 20; k++) begin
      if (k % 2 == 0) begin
        index.push_back(24 + 2 * ((k / 2) % 3));
        reader.push_back(stim.slot_ins(OP_VADD, 0, 41 + 2 * ((k / 2) % 4), 24 + 2 * ((k / 2) % 3), 1, 0, 0));
      end else begin
        index.push_back(25 + 2 * ((k / 2) % 3));
        reader.push_back(stim.store(0, 25 + 2 * ((k / 2) % 3), 12'he40 + k));
      end
    end
    load_burst("stream of twenty loads", 0, index, reader);

    // forwarding from every age of entry while loads keep arriving
    load_ages(16);
    load_ages(3);

    // the adds' results
    for (int k = 33; k < 48; k += 2)
      stim.send(stim.store(1, k, 12'hf00 + k), stim.store(1, k, 12'hf80 + k));
    settle();
  endtask

  // One same-parity pair of hart h, its first read in base+2, with a load of one source transferring
  // offset cycles after that and, where second is not negative, a load of register second in the cycle
  // after. A load of the parity of vd withholds the second read in the cycle after its transfer.
  task automatic pair_case(int hart, int op, bit full, int vs1, int vs2, int loaded, int offset, int vd,
                           int second = -1);
    int base;
    int issue;
    logic [47:0] slot;

    settle();
    base = cycle + 12;
    issue = 3;
    while ((loaded % 2 == vd % 2 && issue == 3 + offset) || (second >= 0 && second % 2 == vd % 2 && issue == 4 + offset))
      issue++;
    slot = stim.slot_ins(op, full, vd, vs1, vs2, 0, stim.alu_imm(0, 0, 0, stim.pick(32)));
    if (hart == 0)
      stim.send(slot, EMPTY, base, issue, -1);
    else
      stim.send(EMPTY, slot, base, -1, issue);
    void'(stim.load(hart, loaded, stim.random512(), base + 2 + offset));
    if (second >= 0)
      void'(stim.load(hart, second, stim.random512(), base + 3 + offset));
    settle();
    if (hart == 0)
      stim.send(stim.store(1, vd, 12'h600 + offset + 8), EMPTY);
    else
      stim.send(EMPTY, stim.store(1, vd, 12'h680 + offset + 8));
    settle();
  endtask

  // same-parity pairs against loads of their sources
  task automatic test_pairs();
    int ops [3] = '{OP_VADD, OP_VSUB, OP_VMUL};
    string variants [3] = '{"hart 0, half width, vd of the other parity", "hart 1, full width, vd of the loaded parity",
                            "hart 0, full width, two loads in consecutive cycles"};
    fill_registers(6);
    foreach (variants[variant]) begin
      $display("bench: cycle %0d, pairs against loads, %s", cycle, variants[variant]);
      foreach (ops[k]) begin
        for (int offset = -8; offset <= 2; offset++) begin
          int hart;
          int vd;
          hart = (variant == 1) ? 1 : 0;
          vd = (variant == 0) ? 9 : 12;
          if (variant < 2) begin
            pair_case(hart, ops[k], variant, 4, 4, 4, offset, vd);
            pair_case(hart, ops[k], variant, 4, 6, 4, offset, vd + 2);
            pair_case(hart, ops[k], variant, 4, 6, 6, offset, vd + 4);
          end else begin
            pair_case(hart, ops[k], 1, 4, 4, 4, offset, vd, 4);
            pair_case(hart, ops[k], 1, 4, 6, 4, offset, vd + 2, 6);
            pair_case(hart, ops[k], 1, 4, 6, 6, offset, vd + 4, 4);
          end
        end
      end
    end
  endtask

  // loads of the pairloads run and the cycles they were queued for
  int planned_load [$];
  int planned_cycle [$];

  // One same-parity pair of hart h whose beat transfers in base. It takes its first read in F = base+2, a
  // load in each cycle from F on withholds its second read for the given number of cycles, and it issues in
  // S = F+withheld+1. A load of vs1 (target 0), of vs2 (target 1) or of the register named as both sources
  // (target 2) transfers in F+offset, for an offset from 0 to withheld. The other loads go to registers that
  // the pair does not read, every second one to the other hart's register of vs1's number.
  function automatic void pair_load_case(int hart, bit full, int target, int withheld, int offset, int base,
                                         int number);
    int          parity;
    int          write_parity;
    int          vs1;
    int          vs2;
    int          vd;
    int          loaded;
    int          first;
    logic [47:0] pair;
    logic [47:0] store;

    // Give vd the parity opposite to the sources when the source load comes in S-1, since a load of vd's
    // parity there would reserve S as well.
    parity = number % 2;
    write_parity = (offset == withheld) ? 1 - parity : parity;
    vs1 = 4 + parity;
    vs2 = (target == 2) ? vs1 : 6 + parity;
    vd = 48 + 2 * (number % 8) + write_parity;
    loaded = (target == 1) ? vs2 : vs1;

    // queue the pair and a full-width store of its result
    pair = stim.slot_ins(target == 2 ? OP_VADD : OP_VSUB, full, vd, vs1, vs2, 0, '0);
    store = stim.store(1, vd, number % 4096);
    if (hart == 0) begin
      stim.send(pair, EMPTY, base, 3 + withheld, -1);
      stim.send(store, EMPTY, base + 1);
    end else begin
      stim.send(EMPTY, pair, base, -1, 3 + withheld);
      stim.send(EMPTY, store, base + 1);
    end

    // queue one load a cycle from F to S-1, those up to S-2 of vd's parity
    first = base + 2;
    for (int k = 0; k <= withheld; k++) begin
      int position;
      if (k == offset)
        position = stim.load(hart, loaded, stim.random512(), first + k);
      else if (k == withheld)
        continue;
      else if (k % 2 == 0)
        position = stim.load(hart, 16 + 2 * k + write_parity, stim.random512(), first + k);
      else
        position = stim.load(1 - hart, 2 * (vs1 / 2) + write_parity, stim.random512(), first + k);
      planned_load.push_back(position);
      planned_cycle.push_back(first + k);
    end
  endfunction

  // Same-parity pairs whose second read is withheld 1 to 14 cycles, with a load of a source in each cycle
  // from the first read to the one before the issue. Each case starts once the store of the one before has
  // issued, so that every expected issue cycle counts from an empty queue.
  task automatic test_pairloads();
    string sources [3] = '{"vs1", "vs2", "the register named as both sources"};
    int    number;
    int    base;

    fill_registers(6);
    number = 0;
    for (int hart = 0; hart < 2; hart++)
      for (int full = 0; full < 2; full++)
        for (int target = 0; target < 3; target++) begin
          settle();
          $display("bench: cycle %0d, pairs of hart %0d at %s width withheld 1 to 14 cycles, loads of %s", cycle,
                   hart, full ? "full" : "half", sources[target]);

          // queue the cases of every withholding and load cycle
          planned_load.delete();
          planned_cycle.delete();
          base = cycle + 4;
          for (int withheld = 1; withheld <= 14; withheld++)
            for (int offset = 0; offset <= withheld; offset++) begin
              pair_load_case(hart, full, target, withheld, offset, base, number);
              base += withheld + 10;
              number++;
            end
          settle(base - cycle + 100);

          // check that every load transferred in its planned cycle
          foreach (planned_load[k])
            if (stim.loads[planned_load[k]].transfer != planned_cycle[k]) begin
              fail($sformatf("load of hart %0d v%0d planned for cycle %0d transferred in cycle %0d",
                             stim.loads[planned_load[k]].hart, stim.loads[planned_load[k]].index, planned_cycle[k],
                             stim.loads[planned_load[k]].transfer));
              break;
            end
          checks++;
        end
    $display("bench: cycle %0d, %0d pairs stored", cycle, number);
  endtask

  // Issue priority between the harts, from hart 0 after each reset. Expected cycles count from each
  // beat's transfer.
  task automatic test_priority();
    fill_registers(6);

    // first conflict after reset, full width on either hart
    $display("bench: cycle %0d, first conflict after reset", cycle);
    apply_reset(1);
    stim.send(stim.slot_ins(OP_VADD, 0, 32, 0, 1, 0, 0), stim.slot_ins(OP_VADD, 1, 32, 0, 1, 0, 0), 0, 2, 3);
    settle();
    apply_reset(1);
    stim.send(stim.slot_ins(OP_VADD, 1, 33, 0, 1, 0, 0), stim.store(0, 2, 12'h102), 0, 2, 3);
    settle();

    // Hart 1 holds a store while hart 0 streams full-width adds, one a beat. The store loses at most one
    // conflict. The backlog that it leaves in hart 0's queue holds bnd_ready low for a cycle, so beats 4
    // and 5 transfer two cycles apart.
    $display("bench: cycle %0d, a store against a full-width stream", cycle);
    apply_reset(1);
    for (int k = 0; k < 8; k++) begin
      int stream [8] = '{2, 3, 3, 3, 4, 3, 3, 3};
      stim.send(stim.slot_ins(OP_VADD, 1, 34 + k, 2 * k, 2 * k + 1, 0, 0),
                (k % 4 == 0) ? stim.store(0, 3 + k, 12'h110 + k) : EMPTY, 0, stream[k], (k % 4 == 0) ? 3 : -1);
    end
    settle();

    // the mirror, hart 0 winning the first conflict with its store and losing the second
    apply_reset(1);
    for (int k = 0; k < 8; k++) begin
      int stream [8] = '{3, 3, 3, 3, 2, 3, 3, 3};
      stim.send((k % 4 == 0) ? stim.store(0, 3 + k, 12'h120 + k) : EMPTY,
                stim.slot_ins(OP_VSUB, 1, 34 + k, 2 * k, 2 * k + 1, 0, 0), 0, (k == 0) ? 2 : (k == 4) ? 3 : -1,
                stream[k]);
    end
    settle();

    // both harts streaming full-width adds take every second cycle; beat 4 waits a cycle for bnd_ready
    $display("bench: cycle %0d, two full-width streams", cycle);
    apply_reset(1);
    for (int k = 0; k < 5; k++) begin
      int first [5] = '{2, 3, 4, 5, 5};
      stim.send(stim.slot_ins(OP_VXOR, 1, 40 + k, 2 * k, 2 * k + 1, 0, 0),
                stim.slot_ins(OP_VADD, 1, 40 + k, 2 * k + 1, 2 * k + 2, 0, 0), 0, first[k], first[k] + 1);
    end
    settle();

    // The priority stays with hart 1 through a full-width start without a conflict, and a full-width
    // NOP counts.
    $display("bench: cycle %0d, priority kept outside conflicts", cycle);
    apply_reset(1);
    stim.send(stim.slot_ins(OP_VADD, 1, 45, 0, 1, 0, 0), stim.slot_ins(OP_VADD, 1, 45, 0, 1, 0, 0), 0, 2, 3);
    settle();
    stim.send(stim.slot_ins(OP_VSUB, 1, 46, 0, 1, 0, 0), stim.slot_ins(OP_VSUB, 1, 46, 0, 1, 0, 0), 0, 3, 2);
    settle();
    stim.send(stim.store(0, 4, 12'h130), stim.slot_ins(OP_NOP, 1, 0, 0, 0, 0, 0), 0, 2, 3);
    settle();
    stim.send(stim.slot_ins(OP_NOP, 1, 0, 0, 0, 0, 0), stim.store(0, 4, 12'h131), 0, 3, 2);
    settle();

    // a full-width multiply against a store, losing and then winning
    apply_reset(1);
    stim.send(stim.slot_ins(OP_VADD, 1, 47, 0, 1, 0, 0), stim.slot_ins(OP_VADD, 1, 47, 0, 1, 0, 0), 0, 2, 3);
    settle();
    stim.send(stim.slot_ins(OP_VMUL, 1, 48, 2, 3, 0, 0), stim.store(0, 5, 12'h140), 0, 3, 2);
    settle();
    stim.send(stim.slot_ins(OP_VMUL, 1, 49, 2, 3, 0, 0), stim.store(0, 5, 12'h141), 0, 2, 4);
    settle();

    // stored results
    for (int k = 32; k < 50; k++)
      stim.send(stim.store(1, k, 12'h180 + k), stim.store(1, k, 12'h1c0 + k));
    settle();
  endtask

  // Same-parity pairs whose second read a load withholds, against the other hart. A load that transfers in
  // cycle T reserves T+1 for its parity, so a pair that writes that parity and takes its first read in T
  // issues in the first later cycle that no load reserves, its second read pending until then. Every pair
  // here writes an even register, the loads go to even registers of hart 1 that nothing here reads, and
  // delays count from each beat's transfer.
  task automatic withheld_pair(int hart, bit full, int loads, int vd);
    logic [47:0] pair;
    logic [47:0] rival;
    settle();
    pair = stim.slot_ins(OP_VSUB, full, vd, 2, 4, 0, 0);
    // The rival of the other width waits for the pair's issue cycle and starts in the cycle after it,
    // whether the pair or the rival is the full-width one.
    rival = stim.slot_ins(OP_VADD, !full, vd + 1, 1, 2, 0, 0);
    if (hart == 0)
      stim.send(pair, EMPTY, 0, 3 + loads, -1);
    else
      stim.send(EMPTY, pair, 0, -1, 3 + loads);
    stim.attach_load(1, 60, stim.random512(), 2, 0);
    if (loads == 2)
      stim.attach_load(1, 62, stim.random512(), 3, 0);
    if (hart == 0)
      stim.send(EMPTY, rival, 0, -1, 3 + loads);
    else
      stim.send(rival, EMPTY, 0, 3 + loads, -1);
    settle();
  endtask

  // Hart h's full-width pair takes its first read in T and a load withholds its second read in T+1. The
  // other hart's half-width pair is ready in T+1, and a load of odd parity reserves T+2, so its issue
  // cycle alone tells its first read. It waits for the full-width pair's issue in T+2, takes its first
  // read in T+3 and issues in T+4. Had it started in T+1 it would issue in T+3.
  task automatic withheld_hidden_pair(int hart);
    logic [47:0] pair;
    logic [47:0] rival;
    settle();
    pair = stim.slot_ins(OP_VSUB, 1, 46, 2, 4, 0, 0);
    rival = stim.slot_ins(OP_VADD, 0, 51, 1, 3, 0, 0);
    if (hart == 0)
      stim.send(pair, EMPTY, 0, 4, -1);
    else
      stim.send(EMPTY, pair, 0, -1, 4);
    stim.attach_load(1, 60, stim.random512(), 2, 0);
    if (hart == 0)
      stim.send(EMPTY, rival, 0, -1, 5);
    else
      stim.send(rival, EMPTY, 0, 5, -1);
    stim.attach_load(1, 61, stim.random512(), 2, 0);
    settle();
  endtask

  task automatic test_withheld();
    fill_registers(6);

    // Hart 0 holds the priority after reset, so its full-width pair wins the first conflict against hart
    // 1's full-width add. A load reserves the next cycle, so the pair issues two cycles after its first
    // read. Hart 1 waits for the second read and the issue cycle, then wins the next conflict, and hart
    // 0 the one after.
    $display("bench: cycle %0d, a full-width pair wins a conflict, and a load withholds its second read", cycle);
    apply_reset(1);
    stim.send(stim.slot_ins(OP_VADD, 1, 40, 2, 4, 0, 0), stim.slot_ins(OP_VADD, 1, 41, 1, 2, 0, 0), 0, 4, 5);
    stim.attach_load(1, 60, stim.random512(), 2, 0);
    stim.send(stim.slot_ins(OP_VXOR, 1, 43, 5, 6, 0, 0), stim.slot_ins(OP_VSUB, 1, 45, 7, 8, 0, 0), 0, 5, 6);
    settle();

    // the mirror, with hart 1 holding the priority after a first conflict
    apply_reset(1);
    stim.send(stim.slot_ins(OP_VADD, 1, 32, 0, 1, 0, 0), stim.slot_ins(OP_VADD, 1, 32, 0, 1, 0, 0), 0, 2, 3);
    settle();
    stim.send(stim.slot_ins(OP_VADD, 1, 41, 1, 2, 0, 0), stim.slot_ins(OP_VADD, 1, 40, 2, 4, 0, 0), 0, 5, 4);
    stim.attach_load(1, 60, stim.random512(), 2, 0);
    stim.send(stim.slot_ins(OP_VXOR, 1, 43, 5, 6, 0, 0), stim.slot_ins(OP_VSUB, 1, 45, 7, 8, 0, 0), 0, 6, 5);
    settle();

    // Hart 1 holds the priority, and hart 0's full-width pair loses a conflict in a cycle whose next one
    // a load reserves. In that next cycle, reserved too, the pair takes its first read in a conflict with
    // hart 1's next full-width instruction and wins it; its second read is withheld for a cycle, and
    // then hart 1 wins the conflict after it.
    $display("bench: cycle %0d, a full-width pair loses a conflict and wins the next, both before reserved cycles", cycle);
    apply_reset(1);
    stim.send(stim.slot_ins(OP_VADD, 1, 32, 0, 1, 0, 0), stim.slot_ins(OP_VADD, 1, 32, 0, 1, 0, 0), 0, 2, 3);
    settle();
    stim.send(stim.slot_ins(OP_VADD, 1, 40, 2, 4, 0, 0), stim.slot_ins(OP_VADD, 1, 41, 1, 2, 0, 0), 0, 5, 2);
    stim.attach_load(1, 60, stim.random512(), 2, 0);
    stim.attach_load(1, 62, stim.random512(), 3, 0);
    stim.send(stim.slot_ins(OP_VXOR, 1, 43, 5, 6, 0, 0), stim.slot_ins(OP_VSUB, 1, 45, 7, 8, 0, 0), 0, 6, 5);
    settle();

    // one hart's pair with its second read withheld for one and for two cycles, against an instruction
    // of the other hart and of the other width, which waits for the pair's issue
    $display("bench: cycle %0d, withheld second reads against the other hart", cycle);
    for (int hart = 0; hart < 2; hart++)
      for (int loads = 1; loads <= 2; loads++) begin
        withheld_pair(hart, 0, loads, 42);
        withheld_pair(hart, 1, loads, 46);
      end

    // a half-width pair beside a withheld full-width pair, with its own next cycle reserved
    $display("bench: cycle %0d, a half-width pair beside a withheld full-width pair, its next cycle reserved", cycle);
    withheld_hidden_pair(0);
    withheld_hidden_pair(1);

    // stored results
    for (int k = 40; k < 52; k++)
      stim.send(stim.store(1, k, 12'h200 + k), stim.store(1, k, 12'h240 + k));
    settle();
  endtask

  // enables written in one beat
  task automatic test_enables();
    fill_registers(6);

    // an instruction beside a packet that disables its hart is queued and issues
    $display("bench: cycle %0d, enables in one beat", cycle);
    stim.send(stim.slot_cfg(0, 0, 0, 1, 1, 0), stim.store(0, 9, 12'h009), 0, -1, 2);
    settle();
    expect_enables(2'b01);
    stim.send(EMPTY, stim.slot_cfg(0, 0, 0, 1, 1, 1));
    stim.send(stim.store(0, 8, 12'h008), stim.slot_cfg(0, 0, 0, 1, 0, 1), 0, 2, -1);
    settle();
    expect_enables(2'b10);
    stim.send(stim.slot_cfg(0, 0, 0, 1, 1, 1), EMPTY);
    stim.send(stim.slot_cfg(0, 0, 0, 1, 0, 0), stim.slot_ins(OP_VADD, 0, 10, 2, 3, 0, 0), 0, -1, 2);
    stim.send(EMPTY, stim.slot_cfg(0, 0, 0, 1, 1, 1));
    stim.send(stim.slot_ins(OP_VADD, 0, 10, 2, 3, 0, 0), stim.slot_cfg(0, 0, 0, 1, 0, 0), 0, 2, -1);
    stim.send(stim.slot_cfg(0, 0, 0, 1, 1, 1), EMPTY);
    settle();
    if (error_flag)
      fail("an instruction beside a disabling packet was dropped");

    // both slots write the enables, and hart 1's packet wins
    stim.send(stim.slot_cfg(0, 0, 0, 1, 1, 0), stim.slot_cfg(0, 0, 0, 1, 0, 1));
    settle();
    expect_enables(2'b10);
    stim.send(stim.slot_cfg(0, 0, 0, 1, 0, 1), stim.slot_cfg(0, 0, 0, 1, 1, 0));
    settle();
    expect_enables(2'b01);
    stim.send(stim.slot_cfg(0, 0, 0, 1, 0, 0), stim.slot_cfg(0, 0, 0, 1, 1, 1));
    settle();
    expect_enables(2'b11);
    stim.send(stim.slot_cfg(0, 0, 0, 1, 1, 1), stim.slot_cfg(0, 0, 0, 1, 0, 0));
    settle();
    expect_enables(2'b00);

    // a packet without the enable write leaves the other one to decide
    stim.send(stim.slot_cfg(0, 0, 0, 1, 1, 0), stim.slot_cfg(0, 0, 0, 0, 0, 0));
    settle();
    expect_enables(2'b01);
    stim.send(stim.slot_cfg(0, 0, 0, 0, 0, 0), stim.slot_cfg(0, 0, 0, 1, 1, 1));
    settle();
    expect_enables(2'b11);
    stim.send(stim.store(0, 10, 12'h010), stim.store(0, 10, 12'h110));
    settle();
    if (error_flag)
      fail("a slot was dropped while both harts were enabled");

    // the winning enables apply to the next beat
    $display("bench: cycle %0d, drops after a two-packet beat", cycle);
    stim.send(stim.slot_cfg(0, 0, 0, 1, 0, 1), stim.slot_cfg(0, 0, 0, 1, 1, 0));
    stim.send(stim.store(0, 11, 12'h011), stim.store(0, 11, 12'h111), 0, 2, -1);
    settle();
    if (!error_flag)
      fail("the slot of the disabled hart 1 was not dropped in the bench's own flags");
    apply_reset(1);
    stim.send(stim.slot_cfg(0, 0, 0, 1, 1, 0), stim.slot_cfg(0, 0, 0, 1, 0, 1));
    stim.send(stim.store(0, 12, 12'h012), stim.store(0, 12, 12'h112), 0, -1, 2);
    settle();
    if (!error_flag)
      fail("the slot of the disabled hart 0 was not dropped in the bench's own flags");
    apply_reset(1);
  endtask

  // sts_hart_en after a settle
  function automatic void expect_enables(logic [1:0] expected);
    if (sts_hart_en !== expected)
      fail($sformatf("sts_hart_en %b, expected %b", sts_hart_en, expected));
    checks++;
  endfunction

  // dispatch
  // run each test of a comma-separated list in turn, from a reset
  task automatic run_test();
    string names [$];
    int    start;
    start = 0;
    for (int k = 0; k <= test_name.len(); k++) begin
      if (k == test_name.len() || test_name[k] == ",") begin
        names.push_back(test_name.substr(start, k - 1));
        start = k + 1;
      end
    end
    foreach (names[n]) begin
      if (n > 0) begin
        settle();
        apply_reset();
      end
      $display("bench: cycle %0d, test %s", cycle, names[n]);
      run_one(names[n]);
    end

    // close with probes of both harts
    settle();
    probe(0, stim.pick(64));
    probe(1, stim.pick(64));
  endtask

  task automatic run_one(string name);
    case (name)
      "workload":  test_workload();
      "random":    test_random();
      "loads":     test_loads();
      "multiply":  test_multiply();
      "config":    test_config();
      "reset":     test_reset();
      "spans":     test_spans();
      "stores":    test_stores();
      "fullwidth": test_fullwidth();
      "overtake":  test_overtake();
      "bursts":    test_bursts();
      "pairs":     test_pairs();
      "pairloads": test_pairloads();
      "priority":  test_priority();
      "withheld":  test_withheld();
      "enables":   test_enables();
      default:     fail($sformatf("unknown test %s", name));
    endcase
  endtask

  // print a figure, whole numbers without a fraction
  function automatic void figure(string name, real value);
    if (value == real'(longint'(value)))
      $display("FIGURE %s %0d", name, longint'(value));
    else
      $display("FIGURE %s %0.2f", name, value);
  endfunction

  // figures and verdict
  task automatic finish_run();
    foreach (stim.loads[k])
      if (stim.loads[k].probe && !stim.loads[k].claimed)
        fail($sformatf("probe load of hart %0d v%0d was never read", stim.loads[k].hart, stim.loads[k].index));
    if (test_name == "workload") begin
      if (segment_count[0] > 0)
        figure("lanes_per_cycle", real'(segment_lanes[0]) / real'(segment_last[0] - segment_first[0] + 1));
      if (segment_count[1] > 0)
        $display("bench: full-width lanes per cycle %0.2f",
                 real'(segment_lanes[1]) / real'(segment_last[1] - segment_first[1] + 1));
      if (segment_count[2] > 0)
        figure("macs_per_cycle", real'(segment_macs[2]) / real'(segment_last[2] - segment_first[2] + 1));
    end
    if (store_latency_max > 0)
      figure("store_latency_cycles", store_latency_max);
    if (probe_count > 0)
      figure("load_latency_cycles", load_latency_max);
    $display("bench: %0d conflicts between the harts, %0d cycles left unjudged", conflicts, unjudged);
    $display("bench: pairs beside load reservations: %0d hidden first reads and %0d withheld second reads judged, %0d half-width starts held by a withheld full-width read",
             hidden_starts, withheld_reads, held_starts);
    $display("bench: %0d cycles, %0d checks, %0d mismatches", cycle, checks, errors);
    if (errors == 0 && checks > 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // clock
  initial begin
    clk = 0;
    period_ns = 0.909;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // watchdog
  initial begin
    #1;
    #(WATCHDOG_CYCLES * period_ns);
    $display("MISMATCH watchdog after %0d cycles", cycle);
    $display("BENCH FAIL");
    $finish;
  end

  // run
  initial begin
    rst_n = 0;
    scan_en = 0;
    scan_in = '0;
    bnd_valid = 0;
    bnd_data = '0;
    ld_valid = 0;
    ld_hart = 0;
    ld_reg = '0;
    ld_data = '0;
    cycle = 0;
    errors = 0;
    checks = 0;
    started = 0;
    beat_throttle = 0;
    load_throttle = 0;
    store_latency_max = 0;
    load_latency_max = 0;
    probe_count = 0;
    conflicts = 0;
    unjudged = 0;
    hidden_starts = 0;
    withheld_reads = 0;
    held_starts = 0;
    first_after_reset = 0;
    beats_after_reset = 0;
    loads_after_reset = 0;
    for (int k = 0; k < 8; k++) begin
      segment_first[k] = NO_CYCLE;
      segment_last[k] = NO_CYCLE;
      segment_lanes[k] = 0;
      segment_macs[k] = 0;
      segment_count[k] = 0;
    end
    request_reset_fall = 0;
    sync_first = 0;
    sync_second = 0;
    reset_n_previous = 0;
    reset_fall = 0;
    rst_n_at_edge = 0;
    clear_state();
    expect_busy = 2'b00;
    expect_hart_en = 2'b11;
    expect_bnd_ready = 1;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    trace = $test$plusargs("trace");
    stim = new(seed);
    model = new(MUL_LANES);
    $display("bench: test %s, seed %0d, period %0.3f ns", test_name, seed, period_ns);

    // power-on reset
    tick(1);
    started = 1;
    tick(3);
    rst_n = 1;
    tick(2);

    run_test();
    settle();
    finish_run();
  end

endmodule
