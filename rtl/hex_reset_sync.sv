// Reset synchronizer

module hex_reset_sync (
  input  logic clk,
  input  logic reset_n_in,
  output logic reset_out
);

  logic stage1_reg;
  logic stage2_reg;

  // Sample the raw reset twice
  always_ff @(posedge clk) begin
    stage1_reg <= reset_n_in;
    stage2_reg <= stage1_reg;
  end

  assign reset_out = !stage2_reg;

endmodule
