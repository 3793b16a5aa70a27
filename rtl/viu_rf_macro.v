// Register file macro wrapper
//
// Each clock pin of the macro runs only in the cycles that use its port: the
// read clock when the read enable is high, the write clock when the write
// enable is high. The macro charges its clock energy on every edge of a pin,
// whatever the enables say, and with the port idle it keeps its read data and
// its words, so a stopped clock changes nothing at the macro's pins. The
// enables come straight from registers of the cycle before, and the gates'
// latches take them while the clock is low. The scan enable opens both gates,
// so the macros see every shift clock as before.

module viu_rf_macro (
  input  wire        clk,
  input  wire        scan_en,
  input  wire        read_enable,
  input  wire [5:0]  read_addr,
  output wire [63:0] read_data,
  input  wire        write_enable,
  input  wire [5:0]  write_addr,
  input  wire [63:0] write_data,
  input  wire [63:0] write_mask
);

  wire read_clk;
  wire write_clk;

  viu_clock_gate u_cg_read (
    .clk         (clk),
    .enable      (read_enable),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  viu_clock_gate u_cg_write (
    .clk         (clk),
    .enable      (write_enable),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  fakeregfile_64x64 u_ram (
    .rclk      (read_clk),
    .ren_in    (read_enable),
    .raddr_in  (read_addr),
    .rdata_out (read_data),
    .wclk      (write_clk),
    .wen_in    (write_enable),
    .waddr_in  (write_addr),
    .wdata_in  (write_data),
    .wmask_in  (write_mask)
  );

endmodule
