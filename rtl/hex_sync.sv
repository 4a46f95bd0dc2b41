// Two-flop synchronizer

module hex_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] stage1_reg;
  logic [WIDTH-1:0] stage2_reg;

  always_ff @(posedge clk) begin
    stage1_reg <= d;
    stage2_reg <= stage1_reg;
  end

  assign q = stage2_reg;

endmodule
