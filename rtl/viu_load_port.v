// Load port and load buffer

module viu_load_port (
  input  wire         clk,
  input  wire         reset_n,
  input  wire         scan_en,

  // west port
  input  wire         ld_valid,
  output wire         ld_ready,
  input  wire         ld_hart,
  input  wire [5:0]   ld_reg,
  input  wire [511:0] ld_data,

  // port register and entries, seen by the slot checker
  output reg          port_valid,
  output reg          port_hart,
  output reg  [5:0]   port_reg,
  output reg          port_entry,
  output wire [1:0]   entry_live,
  output wire [1:0]   entry_hart,
  output wire [11:0]  entry_reg,

  // forwarding data in RD
  output reg  [511:0] entry0_data,
  output reg  [511:0] entry1_data,

  // write slot in T+6
  output wire         write_valid,
  output wire         write_parity,
  output wire [5:0]   write_word,
  output wire [511:0] write_data
);

  // ready when fewer than two loads transferred in the last six cycles
  reg       ready;
  reg [4:0] recent;

  wire take = ld_valid & ready & reset_n;

  wire [2:0] window = {2'b00, take} + {2'b00, recent[0]} + {2'b00, recent[1]}
                    + {2'b00, recent[2]} + {2'b00, recent[3]} + {2'b00, recent[4]};

  always @(posedge clk) begin
    if (!reset_n) begin
      ready <= 1'b1;
      recent <= 5'd0;
    end else begin
      ready <= window < 3'd2;
      recent <= {recent[3:0], take};
    end
  end

  assign ld_ready = ready & reset_n;

  // west port register
  reg [511:0] port_data;
  wire        port_clk;

  viu_clock_gate u_cg_port (
    .clk         (clk),
    .enable      (take | ~reset_n),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always @(posedge clk) begin
    if (!reset_n)
      port_valid <= 1'b0;
    else
      port_valid <= take;
  end

  always @(posedge port_clk) begin
    port_hart <= ld_hart;
    port_reg <= ld_reg;
    port_data <= ld_data;
  end

  // Entries are used in turn. At two loads in seven cycles an entry has
  // retired before its turn comes again.
  always @(posedge clk) begin
    if (!reset_n)
      port_entry <= 1'b0;
    else if (port_valid)
      port_entry <= ~port_entry;
  end

  wire [1:0] capture = {port_valid & port_entry, port_valid & ~port_entry};

  // entry age counts from 0 in T+2 to 6 in T+8
  reg [1:0] valid;
  reg [2:0] age0;
  reg [2:0] age1;
  reg       hart0;
  reg       hart1;
  reg [5:0] reg0;
  reg [5:0] reg1;

  always @(posedge clk) begin
    if (!reset_n) begin
      valid <= 2'b00;
      age0 <= 3'd0;
      age1 <= 3'd0;
    end else begin
      if (capture[0]) begin
        valid[0] <= 1'b1;
        age0 <= 3'd0;
      end else if (valid[0]) begin
        valid[0] <= age0 != 3'd6;
        age0 <= age0 + 3'd1;
      end
      if (capture[1]) begin
        valid[1] <= 1'b1;
        age1 <= 3'd0;
      end else if (valid[1]) begin
        valid[1] <= age1 != 3'd6;
        age1 <= age1 + 3'd1;
      end
    end
  end

  // gate the entry data
  wire entry0_clk;
  wire entry1_clk;

  viu_clock_gate u_cg_entry0 (
    .clk         (clk),
    .enable      (capture[0] | ~reset_n),
    .test_enable (scan_en),
    .gated_clk   (entry0_clk)
  );

  viu_clock_gate u_cg_entry1 (
    .clk         (clk),
    .enable      (capture[1] | ~reset_n),
    .test_enable (scan_en),
    .gated_clk   (entry1_clk)
  );

  always @(posedge entry0_clk) begin
    hart0 <= port_hart;
    reg0 <= port_reg;
    entry0_data <= port_data;
  end

  always @(posedge entry1_clk) begin
    hart1 <= port_hart;
    reg1 <= port_reg;
    entry1_data <= port_data;
  end

  // forward to reads issued up to T+6
  assign entry_live[0] = valid[0] & (age0 <= 3'd4);
  assign entry_live[1] = valid[1] & (age1 <= 3'd4);
  assign entry_hart = {hart1, hart0};
  assign entry_reg = {reg1, reg0};

  // load the write registers in T+6
  wire write0 = valid[0] & (age0 == 3'd4);
  wire write1 = valid[1] & (age1 == 3'd4);

  assign write_valid = write0 | write1;
  assign write_parity = write1 ? reg1[0] : reg0[0];
  assign write_word = write1 ? {hart1, reg1[5:1]} : {hart0, reg0[5:1]};
  assign write_data = ({512{write0}} & entry0_data) | ({512{write1}} & entry1_data);

endmodule
