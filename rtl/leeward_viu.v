// Leeward-VIU top level

module leeward_viu #(
  parameter MUL_LANES = 16
) (
  // south
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire [15:0]  scan_in,
  output wire [15:0]  scan_out,

  // north
  input  wire         bnd_valid,
  output wire         bnd_ready,
  input  wire [95:0]  bnd_data,
  output wire [1:0]   sts_issue,
  output wire [1:0]   sts_busy,
  output wire [1:0]   sts_hart_en,
  output wire         sts_error,

  // west
  input  wire         ld_valid,
  output wire         ld_ready,
  input  wire         ld_hart,
  input  wire [5:0]   ld_reg,
  input  wire [511:0] ld_data,

  // east
  output wire [1:0]   st_valid,
  output wire [23:0]  st_addr,
  output wire [511:0] st_data
);

  // Scan chains are stitched after synthesis.
  assign scan_out = 16'd0;

  // reset
  wire reset_n;

  viu_reset_sync u_reset_sync (
    .clk     (clk),
    .rst_n   (rst_n),
    .reset_n (reset_n)
  );

  // link to queues, field of hart h at [h*W +: W]
  wire [1:0]  link_slot_valid;
  wire        link_error;
  wire [1:0]  push;
  wire [1:0]  push_config;
  wire [3:0]  push_format;
  wire [1:0]  push_round;
  wire [1:0]  push_sat;
  wire [7:0]  push_op;
  wire [1:0]  push_full;
  wire [11:0] push_vd;
  wire [11:0] push_vs1;
  wire [11:0] push_vs2;
  wire [5:0]  push_pred;
  wire [23:0] push_imm;
  wire [1:0]  push_reads_a;
  wire [1:0]  push_reads_b;
  wire [1:0]  push_pair;
  wire [1:0]  push_writes_vec;
  wire [1:0]  push_writes_pred;
  wire [1:0]  push_store;
  wire [1:0]  push_vmul;
  wire [1:0]  push_vmac;
  wire [1:0]  push_exec;
  wire [5:0]  push_span_ok;

  // queue heads
  wire [1:0]  pop;
  wire [2:0]  queue0_count;
  wire [2:0]  queue1_count;
  wire [1:0]  head_valid;
  wire [1:0]  head_config;
  wire [3:0]  head_format;
  wire [1:0]  head_round;
  wire [1:0]  head_sat;
  wire [7:0]  head_op;
  wire [1:0]  head_full;
  wire [11:0] head_vd;
  wire [11:0] head_vs1;
  wire [11:0] head_vs2;
  wire [5:0]  head_pred;
  wire [23:0] head_imm;
  wire [1:0]  head_reads_a;
  wire [1:0]  head_reads_b;
  wire [1:0]  head_pair;
  wire [1:0]  head_writes_vec;
  wire [1:0]  head_writes_pred;
  wire [1:0]  head_store;
  wire [1:0]  head_vmul;
  wire [1:0]  head_vmac;
  wire [1:0]  head_exec;
  wire [5:0]  head_span_ok;

  viu_link u_link (
    .clk              (clk),
    .reset_n          (reset_n),
    .bnd_valid        (bnd_valid),
    .bnd_ready        (bnd_ready),
    .bnd_data         (bnd_data),
    .queue0_count     (queue0_count),
    .queue1_count     (queue1_count),
    .slot_valid       (link_slot_valid),
    .hart_enable      (sts_hart_en),
    .drop_error       (link_error),
    .push             (push),
    .push_config      (push_config),
    .push_format      (push_format),
    .push_round       (push_round),
    .push_sat         (push_sat),
    .push_op          (push_op),
    .push_full        (push_full),
    .push_vd          (push_vd),
    .push_vs1         (push_vs1),
    .push_vs2         (push_vs2),
    .push_pred        (push_pred),
    .push_imm         (push_imm),
    .push_reads_a     (push_reads_a),
    .push_reads_b     (push_reads_b),
    .push_pair        (push_pair),
    .push_writes_vec  (push_writes_vec),
    .push_writes_pred (push_writes_pred),
    .push_store       (push_store),
    .push_vmul        (push_vmul),
    .push_vmac        (push_vmac),
    .push_exec        (push_exec),
    .push_span_ok     (push_span_ok)
  );

  viu_bundle_queue u_queue0 (
    .clk              (clk),
    .reset_n          (reset_n),
    .push             (push[0]),
    .push_config      (push_config[0]),
    .push_format      (push_format[1:0]),
    .push_round       (push_round[0]),
    .push_sat         (push_sat[0]),
    .push_op          (push_op[3:0]),
    .push_full        (push_full[0]),
    .push_vd          (push_vd[5:0]),
    .push_vs1         (push_vs1[5:0]),
    .push_vs2         (push_vs2[5:0]),
    .push_pred        (push_pred[2:0]),
    .push_imm         (push_imm[11:0]),
    .push_reads_a     (push_reads_a[0]),
    .push_reads_b     (push_reads_b[0]),
    .push_pair        (push_pair[0]),
    .push_writes_vec  (push_writes_vec[0]),
    .push_writes_pred (push_writes_pred[0]),
    .push_store       (push_store[0]),
    .push_vmul        (push_vmul[0]),
    .push_vmac        (push_vmac[0]),
    .push_exec        (push_exec[0]),
    .push_span_ok     (push_span_ok[2:0]),
    .pop              (pop[0]),
    .count            (queue0_count),
    .head_valid       (head_valid[0]),
    .head_config      (head_config[0]),
    .head_format      (head_format[1:0]),
    .head_round       (head_round[0]),
    .head_sat         (head_sat[0]),
    .head_op          (head_op[3:0]),
    .head_full        (head_full[0]),
    .head_vd          (head_vd[5:0]),
    .head_vs1         (head_vs1[5:0]),
    .head_vs2         (head_vs2[5:0]),
    .head_pred        (head_pred[2:0]),
    .head_imm         (head_imm[11:0]),
    .head_reads_a     (head_reads_a[0]),
    .head_reads_b     (head_reads_b[0]),
    .head_pair        (head_pair[0]),
    .head_writes_vec  (head_writes_vec[0]),
    .head_writes_pred (head_writes_pred[0]),
    .head_store       (head_store[0]),
    .head_vmul        (head_vmul[0]),
    .head_vmac        (head_vmac[0]),
    .head_exec        (head_exec[0]),
    .head_span_ok     (head_span_ok[2:0])
  );

  viu_bundle_queue u_queue1 (
    .clk              (clk),
    .reset_n          (reset_n),
    .push             (push[1]),
    .push_config      (push_config[1]),
    .push_format      (push_format[3:2]),
    .push_round       (push_round[1]),
    .push_sat         (push_sat[1]),
    .push_op          (push_op[7:4]),
    .push_full        (push_full[1]),
    .push_vd          (push_vd[11:6]),
    .push_vs1         (push_vs1[11:6]),
    .push_vs2         (push_vs2[11:6]),
    .push_pred        (push_pred[5:3]),
    .push_imm         (push_imm[23:12]),
    .push_reads_a     (push_reads_a[1]),
    .push_reads_b     (push_reads_b[1]),
    .push_pair        (push_pair[1]),
    .push_writes_vec  (push_writes_vec[1]),
    .push_writes_pred (push_writes_pred[1]),
    .push_store       (push_store[1]),
    .push_vmul        (push_vmul[1]),
    .push_vmac        (push_vmac[1]),
    .push_exec        (push_exec[1]),
    .push_span_ok     (push_span_ok[5:3]),
    .pop              (pop[1]),
    .count            (queue1_count),
    .head_valid       (head_valid[1]),
    .head_config      (head_config[1]),
    .head_format      (head_format[3:2]),
    .head_round       (head_round[1]),
    .head_sat         (head_sat[1]),
    .head_op          (head_op[7:4]),
    .head_full        (head_full[1]),
    .head_vd          (head_vd[11:6]),
    .head_vs1         (head_vs1[11:6]),
    .head_vs2         (head_vs2[11:6]),
    .head_pred        (head_pred[5:3]),
    .head_imm         (head_imm[23:12]),
    .head_reads_a     (head_reads_a[1]),
    .head_reads_b     (head_reads_b[1]),
    .head_pair        (head_pair[1]),
    .head_writes_vec  (head_writes_vec[1]),
    .head_writes_pred (head_writes_pred[1]),
    .head_store       (head_store[1]),
    .head_vmul        (head_vmul[1]),
    .head_vmac        (head_vmac[1]),
    .head_exec        (head_exec[1]),
    .head_span_ok     (head_span_ok[5:3])
  );

  // load port
  wire         port_valid;
  wire         port_hart;
  wire [5:0]   port_reg;
  wire [2:0]   port_entry;
  wire [6:0]   entry_live;
  wire [6:0]   entry_hart;
  wire [41:0]  entry_reg;
  wire [3583:0] entry_data;
  wire         load_write;
  wire         load_parity;
  wire [5:0]   load_word;
  wire [511:0] load_data;

  viu_load_port u_load_port (
    .clk          (clk),
    .reset_n      (reset_n),
    .scan_en      (scan_en),
    .ld_valid     (ld_valid),
    .ld_ready     (ld_ready),
    .ld_hart      (ld_hart),
    .ld_reg       (ld_reg),
    .ld_data      (ld_data),
    .port_valid   (port_valid),
    .port_hart    (port_hart),
    .port_reg     (port_reg),
    .port_entry   (port_entry),
    .entry_live   (entry_live),
    .entry_hart   (entry_hart),
    .entry_reg    (entry_reg),
    .entry_data   (entry_data),
    .write_valid  (load_write),
    .write_parity (load_parity),
    .write_word   (load_word),
    .write_data   (load_data)
  );

  // slot checker
  wire [3:0]  read_request;
  wire [23:0] read_word;
  wire [19:0] ra_a_select;
  wire [17:0] ra_b_select;
  wire [1:0]  ra_load_hold;
  wire [1:0]  ra_load_operand;
  wire [1:0]  ra_store;
  wire [23:0] ra_store_addr;
  wire [1:0]  e1_valid;
  wire [1:0]  e1_hart;
  wire [7:0]  e1_op;
  wire [3:0]  e1_format;
  wire [1:0]  e1_round;
  wire [1:0]  e1_sat;
  wire [9:0]  e1_shift;
  wire [5:0]  e1_span;
  wire [1:0]  e1_shuf_a;
  wire [1:0]  e1_shuf_b;
  wire [1:0]  e1_clear;
  wire [5:0]  e1_pass;
  wire        e1_full;
  wire [1:0]  e3_write;
  wire [1:0]  e3_compare;
  wire [1:0]  e3_hart;
  wire [11:0] e3_vd;
  wire [5:0]  e3_pred;

  viu_slot_checker #(
    .MUL_LANES (MUL_LANES)
  ) u_checker (
    .clk              (clk),
    .reset_n          (reset_n),
    .head_valid       (head_valid),
    .head_config      (head_config),
    .head_format      (head_format),
    .head_round       (head_round),
    .head_sat         (head_sat),
    .head_op          (head_op),
    .head_full        (head_full),
    .head_vd          (head_vd),
    .head_vs1         (head_vs1),
    .head_vs2         (head_vs2),
    .head_pred        (head_pred),
    .head_imm         (head_imm),
    .head_reads_a     (head_reads_a),
    .head_reads_b     (head_reads_b),
    .head_pair        (head_pair),
    .head_writes_vec  (head_writes_vec),
    .head_writes_pred (head_writes_pred),
    .head_store       (head_store),
    .head_vmul        (head_vmul),
    .head_vmac        (head_vmac),
    .head_exec        (head_exec),
    .head_span_ok     (head_span_ok),
    .pop              (pop),
    .link_slot_valid  (link_slot_valid),
    .queue_nonempty   (head_valid),
    .link_error       (link_error),
    .port_valid       (port_valid),
    .port_hart        (port_hart),
    .port_reg         (port_reg),
    .port_entry       (port_entry),
    .entry_live       (entry_live),
    .entry_hart       (entry_hart),
    .entry_reg        (entry_reg),
    .read_request     (read_request),
    .read_word        (read_word),
    .ra_a_select      (ra_a_select),
    .ra_b_select      (ra_b_select),
    .ra_load_hold     (ra_load_hold),
    .ra_load_operand  (ra_load_operand),
    .ra_store         (ra_store),
    .ra_store_addr    (ra_store_addr),
    .e1_valid         (e1_valid),
    .e1_hart          (e1_hart),
    .e1_op            (e1_op),
    .e1_format        (e1_format),
    .e1_round         (e1_round),
    .e1_sat           (e1_sat),
    .e1_shift         (e1_shift),
    .e1_span          (e1_span),
    .e1_shuf_a        (e1_shuf_a),
    .e1_shuf_b        (e1_shuf_b),
    .e1_clear         (e1_clear),
    .e1_pass          (e1_pass),
    .e1_full          (e1_full),
    .e3_write         (e3_write),
    .e3_compare       (e3_compare),
    .e3_hart          (e3_hart),
    .e3_vd            (e3_vd),
    .e3_pred          (e3_pred),
    .sts_issue        (sts_issue),
    .sts_busy         (sts_busy),
    .sts_error        (sts_error)
  );

  // execute section
  wire [511:0] operand_a;
  wire [511:0] operand_b;
  wire [511:0] e3_result;
  wire [63:0]  e3_cmp;
  wire [63:0]  e3_pass_bytes;

  viu_exec #(
    .MUL_LANES (MUL_LANES)
  ) u_exec (
    .clk           (clk),
    .reset_n       (reset_n),
    .scan_en       (scan_en),
    .opa           (operand_a),
    .opb           (operand_b),
    .e1_valid      (e1_valid),
    .e1_hart       (e1_hart),
    .e1_op         (e1_op),
    .e1_format     (e1_format),
    .e1_round      (e1_round),
    .e1_sat        (e1_sat),
    .e1_shift      (e1_shift),
    .e1_span       (e1_span),
    .e1_shuf_a     (e1_shuf_a),
    .e1_shuf_b     (e1_shuf_b),
    .e1_clear      (e1_clear),
    .e1_pass       (e1_pass),
    .e1_full       (e1_full),
    .e3_result     (e3_result),
    .e3_cmp        (e3_cmp),
    .e3_pass_bytes (e3_pass_bytes)
  );

  // predicate files
  wire [31:0] pred0_low;
  wire [31:0] pred0_high;
  wire [31:0] pred1_low;
  wire [31:0] pred1_high;

  viu_pred_file u_pred0 (
    .clk            (clk),
    .reset_n        (reset_n),
    .scan_en        (scan_en),
    .read_index0    (e3_pred[2:0]),
    .read_index1    (e3_pred[5:3]),
    .read_bytes0    (pred0_low),
    .read_bytes1    (pred0_high),
    .compare_valid  (e3_compare & ~e3_hart),
    .compare_index0 (e3_vd[2:0]),
    .compare_index1 (e3_vd[8:6]),
    .compare_bytes  (e3_cmp)
  );

  viu_pred_file u_pred1 (
    .clk            (clk),
    .reset_n        (reset_n),
    .scan_en        (scan_en),
    .read_index0    (e3_pred[2:0]),
    .read_index1    (e3_pred[5:3]),
    .read_bytes0    (pred1_low),
    .read_bytes1    (pred1_high),
    .compare_valid  (e3_compare & e3_hart),
    .compare_index0 (e3_vd[2:0]),
    .compare_index1 (e3_vd[8:6]),
    .compare_bytes  (e3_cmp)
  );

  // form the write masks in E3
  wire [31:0] low_bytes = (e3_hart[0] ? pred1_low : pred0_low) & e3_pass_bytes[31:0];
  wire [31:0] high_bytes = (e3_hart[1] ? pred1_high : pred0_high) & e3_pass_bytes[63:32];
  wire [5:0]  low_word = {e3_hart[0], e3_vd[5:1]};
  wire [5:0]  high_word = {e3_hart[1], e3_vd[11:7]};

  // register banks, bank = 2*half + parity
  wire [255:0] bank0_data;
  wire [255:0] bank1_data;
  wire [255:0] bank2_data;
  wire [255:0] bank3_data;

  viu_bank u_bank0 (
    .clk          (clk),
    .reset_n      (reset_n),
    .scan_en      (scan_en),
    .read_request (read_request[0]),
    .read_word    (read_word[5:0]),
    .read_data    (bank0_data),
    .lane_write   (e3_write[0] & ~e3_vd[0]),
    .lane_word    (low_word),
    .lane_data    (e3_result[255:0]),
    .lane_bytes   (low_bytes),
    .load_write   (load_write & ~load_parity),
    .load_word    (load_word),
    .load_data    (load_data[255:0])
  );

  viu_bank u_bank1 (
    .clk          (clk),
    .reset_n      (reset_n),
    .scan_en      (scan_en),
    .read_request (read_request[1]),
    .read_word    (read_word[11:6]),
    .read_data    (bank1_data),
    .lane_write   (e3_write[0] & e3_vd[0]),
    .lane_word    (low_word),
    .lane_data    (e3_result[255:0]),
    .lane_bytes   (low_bytes),
    .load_write   (load_write & load_parity),
    .load_word    (load_word),
    .load_data    (load_data[255:0])
  );

  viu_bank u_bank2 (
    .clk          (clk),
    .reset_n      (reset_n),
    .scan_en      (scan_en),
    .read_request (read_request[2]),
    .read_word    (read_word[17:12]),
    .read_data    (bank2_data),
    .lane_write   (e3_write[1] & ~e3_vd[6]),
    .lane_word    (high_word),
    .lane_data    (e3_result[511:256]),
    .lane_bytes   (high_bytes),
    .load_write   (load_write & ~load_parity),
    .load_word    (load_word),
    .load_data    (load_data[511:256])
  );

  viu_bank u_bank3 (
    .clk          (clk),
    .reset_n      (reset_n),
    .scan_en      (scan_en),
    .read_request (read_request[3]),
    .read_word    (read_word[23:18]),
    .read_data    (bank3_data),
    .lane_write   (e3_write[1] & e3_vd[6]),
    .lane_word    (high_word),
    .lane_data    (e3_result[511:256]),
    .lane_bytes   (high_bytes),
    .load_write   (load_write & load_parity),
    .load_word    (load_word),
    .load_data    (load_data[511:256])
  );

  // entry data of each half, entry e at [256*e +: 256]
  wire [1791:0] entry_low;
  wire [1791:0] entry_high;

  genvar e;
  generate
    for (e = 0; e < 7; e = e + 1) begin : g_entry_half
      assign entry_low[256*e +: 256] = entry_data[512*e +: 256];
      assign entry_high[256*e +: 256] = entry_data[512*e+256 +: 256];
    end
  endgenerate

  // operand path per half
  wire [1:0]   store_valid;
  wire [23:0]  store_addr;
  wire [511:0] store_data;

  viu_operand u_operand0 (
    .clk           (clk),
    .reset_n       (reset_n),
    .scan_en       (scan_en),
    .a_select      (ra_a_select[9:0]),
    .b_select      (ra_b_select[8:0]),
    .load_hold     (ra_load_hold[0]),
    .load_operand  (ra_load_operand[0]),
    .store         (ra_store[0]),
    .store_addr    (ra_store_addr[11:0]),
    .bank0_data    (bank0_data),
    .bank1_data    (bank1_data),
    .entry_data    (entry_low),
    .operand_a     (operand_a[255:0]),
    .operand_b     (operand_b[255:0]),
    .store_valid   (store_valid[0]),
    .store_address (store_addr[11:0]),
    .store_data    (store_data[255:0])
  );

  viu_operand u_operand1 (
    .clk           (clk),
    .reset_n       (reset_n),
    .scan_en       (scan_en),
    .a_select      (ra_a_select[19:10]),
    .b_select      (ra_b_select[17:9]),
    .load_hold     (ra_load_hold[1]),
    .load_operand  (ra_load_operand[1]),
    .store         (ra_store[1]),
    .store_addr    (ra_store_addr[23:12]),
    .bank0_data    (bank2_data),
    .bank1_data    (bank3_data),
    .entry_data    (entry_high),
    .operand_a     (operand_a[511:256]),
    .operand_b     (operand_b[511:256]),
    .store_valid   (store_valid[1]),
    .store_address (store_addr[23:12]),
    .store_data    (store_data[511:256])
  );

  // store port
  viu_store_port u_store_port (
    .clk         (clk),
    .reset_n     (reset_n),
    .scan_en     (scan_en),
    .store_valid (store_valid),
    .store_addr  (store_addr),
    .store_data  (store_data),
    .st_valid    (st_valid),
    .st_addr     (st_addr),
    .st_data     (st_data)
  );

endmodule
