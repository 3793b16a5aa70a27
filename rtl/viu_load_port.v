// Load port and load buffer

module viu_load_port #(
  parameter ENTRIES = 7
) (
  input  wire                   clk,
  input  wire                   reset_n,
  input  wire                   scan_en,

  // west port
  input  wire                   ld_valid,
  output wire                   ld_ready,
  input  wire                   ld_hart,
  input  wire [5:0]             ld_reg,
  input  wire [511:0]           ld_data,

  // port register and entries, seen by the slot checker
  output reg                    port_valid,
  output reg                    port_hart,
  output reg  [5:0]             port_reg,
  output reg  [2:0]             port_entry,
  output wire [ENTRIES-1:0]     entry_live,
  output wire [ENTRIES-1:0]     entry_hart,
  output wire [6*ENTRIES-1:0]   entry_reg,

  // forwarding data in RD, entry e at [512*e +: 512]
  output wire [512*ENTRIES-1:0] entry_data,

  // write slot in T+6
  output wire                   write_valid,
  output wire                   write_parity,
  output wire [5:0]             write_word,
  output wire [511:0]           write_data
);

  // Seven entries that each live seven cycles take a load in every cycle,
  // so the port is ready whenever the block is out of reset.
  wire take = ld_valid & reset_n;

  assign ld_ready = reset_n;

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

  // Entries are used in turn. The entry whose turn comes took its load seven
  // loads earlier, at least seven cycles ago, so it retires at the latest at
  // the edge that captures the new load.
  always @(posedge clk) begin
    if (!reset_n)
      port_entry <= 3'd0;
    else if (port_valid)
      port_entry <= (port_entry == ENTRIES - 1) ? 3'd0 : port_entry + 3'd1;
  end

  wire [ENTRIES-1:0] write_entry;

  genvar e;
  generate
    for (e = 0; e < ENTRIES; e = e + 1) begin : g_entry
      localparam [2:0] INDEX = e;

      wire capture = port_valid & (port_entry == INDEX);

      // age counts from 0 in T+2 to 6 in T+8
      reg       valid;
      reg       current;
      reg [2:0] age;
      reg       hart;
      reg [5:0] name;

      // A younger load of the same register takes over forwarding, so at
      // most one live entry matches a source.
      wire newer = port_valid & ~capture & (port_hart == hart) & (port_reg == name);

      always @(posedge clk) begin
        if (!reset_n) begin
          valid <= 1'b0;
          current <= 1'b0;
          age <= 3'd0;
        end else if (capture) begin
          valid <= 1'b1;
          current <= 1'b1;
          age <= 3'd0;
        end else if (valid) begin
          valid <= age != 3'd6;
          current <= current & ~newer;
          age <= age + 3'd1;
        end
      end

      // gate the entry data
      wire       entry_clk;
      reg [511:0] data;

      viu_clock_gate u_cg_entry (
        .clk         (clk),
        .enable      (capture | ~reset_n),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always @(posedge entry_clk) begin
        hart <= port_hart;
        name <= port_reg;
        data <= port_data;
      end

      // forward to reads issued up to T+6, load the write registers in T+6
      assign entry_live[e] = valid & current & (age <= 3'd4);
      assign entry_hart[e] = hart;
      assign entry_reg[6*e +: 6] = name;
      assign entry_data[512*e +: 512] = data;
      assign write_entry[e] = valid & (age == 3'd4);
    end
  endgenerate

  // one entry at most reaches the write slot in a cycle
  reg         select_parity;
  reg [5:0]   select_word;
  reg [511:0] select_data;
  integer k;

  always @(*) begin
    select_parity = 1'b0;
    select_word = 6'd0;
    select_data = 512'd0;
    for (k = 0; k < ENTRIES; k = k + 1) begin
      select_parity = select_parity | (write_entry[k] & entry_reg[6*k]);
      select_word = select_word | ({6{write_entry[k]}} & {entry_hart[k], entry_reg[6*k+1 +: 5]});
      select_data = select_data | ({512{write_entry[k]}} & entry_data[512*k +: 512]);
    end
  end

  assign write_valid = |write_entry;
  assign write_parity = select_parity;
  assign write_word = select_word;
  assign write_data = select_data;

endmodule
