// Two-port register file 128 x 64 model

module fakeregfile_128x64 (
  output logic [63:0] rdata_out,
  input  logic [6:0]  raddr_in,
  input  logic        ren_in,
  input  logic        rclk,
  input  logic [63:0] wdata_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wmask_in,
  input  logic        wen_in,
  input  logic        wclk
);

  logic [63:0] mem [0:127];

  // Write port with bit mask
  always @(posedge wclk) begin
    if ($isunknown(wen_in) || (wen_in && $isunknown(waddr_in))) begin
      for (int i = 0; i < 128; i++) begin
        mem[i] <= 'x;
      end
    end else if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // Read port
  always @(posedge rclk) begin
    if (ren_in === 1'b1 && !$isunknown(raddr_in)) begin
      rdata_out <= mem[raddr_in];
    end else begin
      rdata_out <= 'x;
    end
  end

endmodule
