// Reset synchronizer

module viu_reset_sync (
  input  wire clk,
  input  wire rst_n,
  output wire reset_n
);

  reg stage1;
  reg stage2;

  // assert at once, release after two edges
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  assign reset_n = stage2;

endmodule
