// Single-port SRAM 256 x 32 model

module fakeram7_256x32 (
  output logic [31:0]  rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [31:0]  wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [31:0]  mem [0:255];

  always @(posedge clk) begin
    // Corrupt the array on an unknown control, since the macro guarantees nothing then
    if ($isunknown(ce_in) || (ce_in && ($isunknown(we_in) || $isunknown(addr_in)))) begin
      for (int i = 0; i < 256; i++) begin
        mem[i] <= 'x;
      end
      rd_out <= 'x;
    end else if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
