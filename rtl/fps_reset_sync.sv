// Reset synchronizer: the raw reset is sampled as data, so every register inside sees a synchronous reset.
module fps_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  output logic rst_n
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= rst_in_n;
    stage2 <= stage1;
  end

  assign rst_n = stage2;

endmodule
