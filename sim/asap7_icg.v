// Behavioural model of the kit's clock gate cell, for the project's own runs

module ICGx2_ASAP7_75t_R (
  output wire GCLK,
  input  wire ENA,
  input  wire SE,
  input  wire CLK
);

  reg enable_latch;

  // latch the enable while the clock is low
  always @(CLK or ENA or SE) begin
    if (!CLK)
      enable_latch = ENA | SE;
  end

  assign GCLK = CLK & enable_latch;

endmodule
