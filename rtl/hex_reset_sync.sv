// Reset synchronizer

module hex_reset_sync (
  input  logic clk,
  input  logic reset_n_in,
  output logic reset_out
);

  logic stage1_reg;
  logic stage2_reg;

  // Clear both stages at once and release on the second edge. A lane whose
  // rx_clk starts only after its reset has ended then still starts in reset.
  always_ff @(posedge clk or negedge reset_n_in) begin
    if (!reset_n_in) begin
      stage1_reg <= 1'b0;
      stage2_reg <= 1'b0;
    end
    else begin
      stage1_reg <= 1'b1;
      stage2_reg <= stage1_reg;
    end
  end

  assign reset_out = !stage2_reg;

endmodule
