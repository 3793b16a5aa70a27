// Leeward-VIU reference model

`timescale 1ns/1ps

package viu_model_pkg;

  // operation codes
  localparam int OP_NOP    = 0;
  localparam int OP_VADD   = 1;
  localparam int OP_VSUB   = 2;
  localparam int OP_VAND   = 3;
  localparam int OP_VOR    = 4;
  localparam int OP_VXOR   = 5;
  localparam int OP_VBFLY  = 6;
  localparam int OP_VSRA   = 7;
  localparam int OP_VSLL   = 8;
  localparam int OP_VMUL   = 9;
  localparam int OP_VMAC   = 10;
  localparam int OP_VACC   = 11;
  localparam int OP_VCMPEQ = 12;
  localparam int OP_VCMPLT = 13;
  localparam int OP_VST    = 14;

  // format codes
  localparam int FMT_32X16 = 0;
  localparam int FMT_64X8  = 1;
  localparam int FMT_16X32 = 2;

  // instruction payload, bits 45:0 of a slot
  typedef struct packed {
    logic [4:0]  op;
    logic        full;
    logic [5:0]  vd;
    logic [5:0]  vs1;
    logic [5:0]  vs2;
    logic [2:0]  pred;
    logic [18:0] imm;
  } instr_t;

  // vector register write, ordered by key
  typedef struct {
    int           hart;
    int           index;
    logic [511:0] data;
    logic [63:0]  write_bytes;
    logic [63:0]  known_bytes;
    logic [63:0]  lose_bytes;
    longint       key;
    int           land_cycle;
  } vector_write_t;

  // predicate write of a compare
  typedef struct {
    int          hart;
    int          index;
    logic [63:0] value;
    logic [63:0] write_bits;
    logic [63:0] known_bits;
    int          issue_cycle;
  } predicate_write_t;

  // store seen at the east edge
  typedef struct {
    int           cycle;
    int           hart;
    logic [1:0]   halves;
    logic [11:0]  addr;
    logic [511:0] data;
    logic [63:0]  known_bytes;
  } store_t;

  // multiply with passes still to write
  typedef struct {
    bit           active;
    bit           writes;
    bit           overtaken;
    bit           wrote;
    bit           full;
    int           vd;
    int           passes;
    int           done;
    int           pred;
    int           format;
    int           last_cycle;
    logic [511:0] result;
    logic [63:0]  result_known;
  } multiply_t;

  // helpers on element values
  function automatic int element_bytes(int format);
    case (format)
      FMT_64X8:  return 1;
      FMT_16X32: return 4;
      default:   return 2;
    endcase
  endfunction

  function automatic longint sign_extend(longint value, int bits);
    longint mask;
    mask = (bits >= 64) ? -64'sd1 : ((64'sd1 <<< bits) - 1);
    value = value & mask;
    if (bits < 64 && value[bits-1])
      value = value | ~mask;
    return value;
  endfunction

  function automatic longint limit(longint value, int bits, bit saturate);
    longint top;
    longint bottom;
    top    = (64'sd1 <<< (bits - 1)) - 1;
    bottom = -(64'sd1 <<< (bits - 1));
    if (saturate) begin
      if (value > top)
        return top;
      if (value < bottom)
        return bottom;
      return value;
    end
    return sign_extend(value, bits);
  endfunction

  function automatic longint shift_right(longint value, int shift, bit round);
    if (round && shift > 0)
      value = value + (64'sd1 <<< (shift - 1));
    return value >>> shift;
  endfunction

  function automatic bit span_legal(int op, int span, int format, bit full);
    int bytes;
    if (!(op >= OP_VADD && op <= OP_VSLL) && op != OP_VCMPEQ && op != OP_VCMPLT)
      return 1;
    if (span == 0)
      return 1;
    if (span == 7)
      return 0;
    bytes = 1 << (span - 1);
    if (bytes == 32)
      return full;
    return bytes >= element_bytes(format);
  endfunction

  function automatic int pass_count(int format, int mul_lanes);
    int group;
    group = 2 * (32 / mul_lanes);
    if (group < element_bytes(format))
      return 1;
    return group / element_bytes(format);
  endfunction

  // bytes of pass p, in both halves
  function automatic logic [63:0] pass_bytes(int format, int mul_lanes, int pass);
    logic [63:0] bytes;
    int group;
    group = 2 * (32 / mul_lanes);
    bytes = '0;
    for (int b = 0; b < 64; b++) begin
      if (group < element_bytes(format))
        bytes[b] = (pass == 0);
      else
        bytes[b] = (((b % group) / element_bytes(format)) == pass);
    end
    return bytes;
  endfunction

  function automatic logic [63:0] width_bytes(int hart, bit full);
    if (full)
      return '1;
    return hart ? {32'hffff_ffff, 32'h0} : {32'h0, 32'hffff_ffff};
  endfunction

  function automatic logic [511:0] shuffle(logic [511:0] value, int span);
    logic [511:0] out;
    for (int b = 0; b < 64; b++)
      out[8*b +: 8] = value[8*(b ^ span) +: 8];
    return out;
  endfunction

  function automatic logic [63:0] shuffle_known(logic [63:0] known, int span);
    logic [63:0] out;
    for (int b = 0; b < 64; b++)
      out[b] = known[b ^ span];
    return out;
  endfunction

  function automatic longint get_element(logic [511:0] value, int offset, int bytes);
    logic [31:0] raw;
    raw = '0;
    for (int k = 0; k < bytes; k++)
      raw[8*k +: 8] = value[8*(offset + k) +: 8];
    return sign_extend(longint'(raw), 8 * bytes);
  endfunction

  function automatic logic [511:0] set_element(logic [511:0] value, int offset, int bytes, longint element);
    for (int k = 0; k < bytes; k++)
      value[8*(offset + k) +: 8] = element[8*k +: 8];
    return value;
  endfunction

  function automatic bit element_known(logic [63:0] known, int offset, int bytes);
    for (int b = offset; b < offset + bytes; b++)
      if (known[b] !== 1'b1)
        return 0;
    return 1;
  endfunction

  // one element of the ALU operations 1 to 8
  function automatic longint alu_element(int op, longint a, longint b, int bits, int offset, int span_bytes,
                                         int shift, bit round, bit saturate);
    longint result;
    int s;
    s = shift % bits;
    case (op)
      OP_VADD: result = limit(a + b, bits, saturate);
      OP_VSUB: result = limit(a - b, bits, saturate);
      OP_VAND: result = a & b;
      OP_VOR:  result = a | b;
      OP_VXOR: result = a ^ b;
      OP_VBFLY: begin
        if (span_bytes != 0 && (offset & span_bytes) != 0)
          result = limit(b - a, bits, saturate);
        else
          result = limit(a + b, bits, saturate);
      end
      OP_VSRA: result = limit(shift_right(a, s, round), bits, saturate);
      OP_VSLL: result = limit(a <<< s, bits, saturate);
      default: result = 0;
    endcase
    return result;
  endfunction

  // product of one element, as the multiplier forms it
  function automatic longint product(logic [511:0] a, logic [511:0] b, int offset, int format);
    case (format)
      FMT_64X8:  return get_element(a, offset, 1) * get_element(b, offset, 1);
      FMT_16X32: return get_element(a, offset + 2, 2) * get_element(b, offset + 2, 2);
      default:   return get_element(a, offset, 2) * get_element(b, offset, 2);
    endcase
  endfunction

  function automatic int product_bits(int format);
    return (format == FMT_64X8) ? 16 : 32;
  endfunction

  // lane whose accumulator an element uses
  function automatic int element_lane(int offset);
    return offset / 2;
  endfunction

  class viu_model;

    int mul_lanes;

    // architectural state
    logic [511:0] vreg [2][64];
    logic [63:0]  vknown [2][64];
    logic [63:0]  pred [2][8];
    logic [63:0]  pknown [2][8];
    logic [39:0]  acc [2][32];
    bit           acc_known [2][32];
    int           format [2];
    bit           round [2];
    bit           saturate [2];

    // writes in order of landing
    vector_write_t    pending [$];
    vector_write_t    in_flight [$];
    predicate_write_t pred_pending [$];
    longint           committed_key;

    // loads and their reservations
    int reserve_cycle [$];
    int reserve_parity [$];
    int reserve_hart [$];
    int reserve_index [$];

    // passes and stores
    multiply_t multiply [2];
    store_t    stores [$];

    // counts for figures
    longint mac_count;

    function new(int lanes);
      mul_lanes = lanes;
      for (int h = 0; h < 2; h++) begin
        for (int r = 0; r < 64; r++) begin
          vreg[h][r] = '0;
          vknown[h][r] = '0;
        end
      end
      pending.delete();
      in_flight.delete();
      pred_pending.delete();
      reserve_cycle.delete();
      reserve_parity.delete();
      reserve_hart.delete();
      reserve_index.delete();
      stores.delete();
      committed_key = -1000;
      mac_count = 0;
      reset_state();
    endfunction

    // reset everything but the vector registers
    function void reset_state();
      for (int h = 0; h < 2; h++) begin
        for (int p = 0; p < 8; p++) begin
          pred[h][p] = '1;
          pknown[h][p] = '1;
        end
        for (int l = 0; l < 32; l++) begin
          acc[h][l] = '0;
          acc_known[h][l] = 1;
        end
        format[h] = FMT_32X16;
        round[h] = 0;
        saturate[h] = 0;
        multiply[h].active = 0;
        multiply[h].overtaken = 0;
        multiply[h].wrote = 0;
        multiply[h].last_cycle = -100;
      end
    endfunction

    function void configure(int hart, int new_format, bit new_round, bit new_saturate);
      format[hart] = new_format;
      round[hart] = new_round;
      saturate[hart] = new_saturate;
    endfunction

    // apply the writes that every later read sees
    function void commit_until(longint key);
      while (pending.size() > 0 && pending[0].key < key) begin
        vector_write_t w;
        w = pending.pop_front();
        for (int b = 0; b < 64; b++) begin
          if (w.write_bytes[b]) begin
            vreg[w.hart][w.index][8*b +: 8] = w.data[8*b +: 8];
            vknown[w.hart][w.index][b] = w.known_bytes[b];
          end else if (w.lose_bytes[b]) begin
            vknown[w.hart][w.index][b] = 1'b0;
          end
        end
      end
      if (key > committed_key)
        committed_key = key;
    endfunction

    function void add_write(vector_write_t w);
      int position;
      if (w.write_bytes == '0 && w.lose_bytes == '0)
        return;
      position = pending.size();
      while (position > 0 && pending[position-1].key > w.key)
        position--;
      pending.insert(position, w);
      in_flight.push_back(w);
    endfunction

    // a reader issued in cycle S sees lane writes issued before S and loads taken before S
    function void read_register(int hart, int index, int cycle, output logic [511:0] value,
                                output logic [63:0] known);
      commit_until(2 * longint'(cycle));
      value = vreg[hart][index];
      known = vknown[hart][index];
    endfunction

    // the write mask reads a predicate as of E3, after compares issued two cycles earlier
    function void read_predicate(int hart, int index, int cycle, output logic [63:0] value,
                                 output logic [63:0] known);
      int k;
      k = 0;
      while (k < pred_pending.size()) begin
        if (pred_pending[k].issue_cycle <= cycle - 2) begin
          predicate_write_t p;
          p = pred_pending[k];
          pred[p.hart][p.index] = (pred[p.hart][p.index] & ~p.write_bits) | (p.value & p.write_bits);
          pknown[p.hart][p.index] = (pknown[p.hart][p.index] & ~p.write_bits) | (p.known_bits & p.write_bits);
          pred_pending.delete(k);
        end else begin
          k++;
        end
      end
      value = pred[hart][index];
      known = pknown[hart][index];
    endfunction

    function bit reserved(int cycle, int parity);
      for (int k = 0; k < reserve_cycle.size(); k++)
        if (reserve_cycle[k] == cycle && reserve_parity[k] == parity)
          return 1;
      return 0;
    endfunction

    // load transferred in cycle T
    function void load(int hart, int index, logic [511:0] data, int cycle);
      vector_write_t w;
      w.hart = hart;
      w.index = index;
      w.data = data;
      w.write_bytes = '1;
      w.known_bytes = '1;
      w.lose_bytes = '0;
      w.key = 2 * longint'(cycle) + 1;
      w.land_cycle = cycle + 7;
      add_write(w);
      reserve_cycle.push_back(cycle + 1);
      reserve_parity.push_back(index % 2);
      reserve_hart.push_back(hart);
      reserve_index.push_back(index);

      // A VMUL of this register issued by now is older than the load, so its later passes write nothing.
      if (multiply[hart].active && multiply[hart].writes && multiply[hart].vd == index)
        multiply[hart].overtaken = 1;
    endfunction

    // a load of this register transferred in the given cycle
    function bit loaded_in(int hart, int index, int cycle);
      for (int k = 0; k < reserve_cycle.size(); k++)
        if (reserve_cycle[k] == cycle + 1 && reserve_hart[k] == hart && reserve_index[k] == index)
          return 1;
      return 0;
    endfunction

    // lane write of bytes under the predicate
    function void lane_write(int hart, int index, int cycle, logic [511:0] data, logic [63:0] data_known,
                             logic [63:0] bytes, int pred_index);
      vector_write_t w;
      logic [63:0] mask;
      logic [63:0] mask_known;
      read_predicate(hart, pred_index, cycle, mask, mask_known);
      w.hart = hart;
      w.index = index;
      w.data = data;
      w.write_bytes = bytes & mask & mask_known;
      w.known_bytes = data_known;
      w.lose_bytes = bytes & ~mask_known;
      w.key = 2 * longint'(cycle);
      w.land_cycle = cycle + 6;
      add_write(w);
    endfunction

    function bit pass_pending(int hart);
      return multiply[hart].active;
    endfunction

    // one pass of hart h in cycle C; a VMUL pass waits where a load reserved its write parity
    function void pass_of(int hart, int cycle, bit first);
      if (!multiply[hart].active || multiply[hart].last_cycle >= cycle)
        return;
      if (!first && multiply[hart].writes && reserved(cycle, multiply[hart].vd % 2))
        return;
      multiply[hart].wrote = multiply[hart].writes && !multiply[hart].overtaken;
      if (multiply[hart].wrote)
        lane_write(hart, multiply[hart].vd, cycle, multiply[hart].result, multiply[hart].result_known,
                   width_bytes(hart, multiply[hart].full) & pass_bytes(multiply[hart].format, mul_lanes, multiply[hart].done),
                   multiply[hart].pred);
      multiply[hart].done++;
      multiply[hart].last_cycle = cycle;
      if (multiply[hart].done == multiply[hart].passes)
        multiply[hart].active = 0;
    endfunction

    // passes of cycle C, after the loads of cycle C-1 are known
    function void passes(int cycle);
      pass_of(0, cycle, 0);
      pass_of(1, cycle, 0);
    endfunction

    function int last_pass_cycle(int hart);
      return multiply[hart].last_cycle;
    endfunction

    // instruction of hart h issued in cycle S; returns 1 when it sets the error
    function bit issue(int hart, instr_t ins, int cycle);
      int op;
      int bytes;
      int span_code;
      int span_bytes;
      int shift;
      logic [63:0] width;
      logic [511:0] a;
      logic [511:0] b;
      logic [63:0] a_known;
      logic [63:0] b_known;
      logic [511:0] result;
      logic [63:0] result_known;

      op = ins.op;
      bytes = element_bytes(format[hart]);
      span_code = ins.imm[2:0];
      span_bytes = (span_code == 0 || span_code == 7) ? 0 : (1 << (span_code - 1));
      shift = ins.imm[10:6];
      width = width_bytes(hart, ins.full);

      if (op == OP_NOP)
        return 0;
      if (!span_legal(op, span_code, format[hart], ins.full))
        return 1;

      // read sources
      read_register(hart, ins.vs1, cycle, a, a_known);
      read_register(hart, ins.vs2, cycle, b, b_known);

      // store
      if (op == OP_VST) begin
        store_t s;
        s.cycle = cycle + 5;
        s.hart = hart;
        s.halves = ins.full ? 2'b11 : (hart ? 2'b10 : 2'b01);
        s.addr = ins.imm[11:0];
        s.data = a;
        s.known_bytes = a_known;
        stores.push_back(s);
        return 0;
      end

      // multiplies
      if (op == OP_VMUL || op == OP_VMAC) begin
        bit first [32];
        for (int l = 0; l < 32; l++)
          first[l] = 1;
        result = '0;
        result_known = '0;
        for (int o = 0; o < 64; o += bytes) begin
          longint p;
          bit known;
          if (!width[o])
            continue;
          p = product(a, b, o, format[hart]);
          known = element_known(a_known, o, bytes) && element_known(b_known, o, bytes);
          if (op == OP_VMUL) begin
            int s;
            longint value;
            s = shift % product_bits(format[hart]);
            value = limit(shift_right(p, s, round[hart]), 8 * bytes, saturate[hart]);
            result = set_element(result, o, bytes, value);
            for (int k = o; k < o + bytes; k++)
              result_known[k] = known;
          end else begin
            int l;
            l = element_lane(o);
            if (ins.imm[5] && first[l])
              acc[hart][l] = 40'(p);
            else
              acc[hart][l] = acc[hart][l] + 40'(p);
            acc_known[hart][l] = (ins.imm[5] && first[l]) ? known : (acc_known[hart][l] && known);
            first[l] = 0;
            mac_count++;
          end
        end
        multiply[hart].active = 1;
        multiply[hart].writes = (op == OP_VMUL);
        multiply[hart].overtaken = 0;
        multiply[hart].full = ins.full;
        multiply[hart].vd = ins.vd;
        multiply[hart].passes = pass_count(format[hart], mul_lanes);
        multiply[hart].done = 0;
        multiply[hart].pred = ins.pred;
        multiply[hart].format = format[hart];
        multiply[hart].last_cycle = cycle - 1;
        multiply[hart].result = result;
        multiply[hart].result_known = result_known;
        pass_of(hart, cycle, 1);
        if (op == OP_VMUL && loaded_in(hart, ins.vd, cycle))
          multiply[hart].overtaken = 1;
        return 0;
      end

      // accumulators to vd
      if (op == OP_VACC) begin
        result = '0;
        result_known = '0;
        for (int o = 0; o < 64; o += bytes) begin
          int l;
          longint value;
          if (!width[o])
            continue;
          l = element_lane(o);
          value = limit(shift_right(sign_extend(longint'(acc[hart][l]), 40), shift % 32, round[hart]),
                        8 * bytes, saturate[hart]);
          result = set_element(result, o, bytes, value);
          for (int k = o; k < o + bytes; k++)
            result_known[k] = acc_known[hart][l];
        end
        lane_write(hart, ins.vd, cycle, result, result_known, width, ins.pred);
        return 0;
      end

      // shuffle operands
      if (ins.imm[3]) begin
        a = shuffle(a, span_bytes);
        a_known = shuffle_known(a_known, span_bytes);
      end
      if (ins.imm[4]) begin
        b = shuffle(b, span_bytes);
        b_known = shuffle_known(b_known, span_bytes);
      end

      // compares
      if (op == OP_VCMPEQ || op == OP_VCMPLT) begin
        predicate_write_t p;
        p.hart = hart;
        p.index = ins.vd[2:0];
        p.value = '0;
        p.known_bits = '0;
        p.write_bits = width;
        p.issue_cycle = cycle;
        for (int o = 0; o < 64; o += bytes) begin
          longint ea;
          longint eb;
          bit hit;
          bit known;
          ea = get_element(a, o, bytes);
          eb = get_element(b, o, bytes);
          hit = (op == OP_VCMPEQ) ? (ea == eb) : (ea < eb);
          known = element_known(a_known, o, bytes) && element_known(b_known, o, bytes);
          for (int k = o; k < o + bytes; k++) begin
            p.value[k] = hit;
            p.known_bits[k] = known;
          end
        end
        pred_pending.push_back(p);
        return 0;
      end

      // ALU operations
      result = '0;
      result_known = '0;
      for (int o = 0; o < 64; o += bytes) begin
        longint value;
        bit known;
        if (!width[o])
          continue;
        value = alu_element(op, get_element(a, o, bytes), get_element(b, o, bytes), 8 * bytes, o, span_bytes,
                            shift, round[hart], saturate[hart]);
        known = element_known(a_known, o, bytes);
        if (op != OP_VSRA && op != OP_VSLL)
          known = known && element_known(b_known, o, bytes);
        result = set_element(result, o, bytes, value);
        for (int k = o; k < o + bytes; k++)
          result_known[k] = known;
      end
      lane_write(hart, ins.vd, cycle, result, result_known, width, ins.pred);
      return 0;
    endfunction

    // rst_n fell in cycle F: writes landing at its edge or later leave their registers undefined
    function void reset(int cycle);
      commit_until(pending.size() > 0 ? pending[pending.size()-1].key + 1 : committed_key);
      foreach (in_flight[k])
        if (in_flight[k].land_cycle >= cycle)
          vknown[in_flight[k].hart][in_flight[k].index] = '0;
      in_flight.delete();
      pred_pending.delete();
      reserve_cycle.delete();
      reserve_parity.delete();
      reserve_hart.delete();
      reserve_index.delete();
      stores.delete();
      reset_state();
    endfunction

    // drop bookkeeping that no later read can reach
    function void retire(int cycle);
      while (in_flight.size() > 0 && in_flight[0].land_cycle < cycle - 2)
        void'(in_flight.pop_front());
      while (reserve_cycle.size() > 0 && reserve_cycle[0] < cycle - 2) begin
        void'(reserve_cycle.pop_front());
        void'(reserve_parity.pop_front());
        void'(reserve_hart.pop_front());
        void'(reserve_index.pop_front());
      end
    endfunction

    // register known in the given bytes, as committed
    function bit known_in(int hart, int index, logic [63:0] bytes);
      return (vknown[hart][index] & bytes) == bytes;
    endfunction

  endclass

endpackage
