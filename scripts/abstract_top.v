// Top level around the block's timing view

module leeward_viu_top (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire [15:0]  scan_in,
  output wire [15:0]  scan_out,

  input  wire         bnd_valid,
  output wire         bnd_ready,
  input  wire [95:0]  bnd_data,
  output wire [1:0]   sts_issue,
  output wire [1:0]   sts_busy,
  output wire [1:0]   sts_hart_en,
  output wire         sts_error,

  input  wire         ld_valid,
  output wire         ld_ready,
  input  wire         ld_hart,
  input  wire [5:0]   ld_reg,
  input  wire [511:0] ld_data,

  output wire [1:0]   st_valid,
  output wire [23:0]  st_addr,
  output wire [511:0] st_data
);

  leeward_viu u_viu (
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

endmodule
