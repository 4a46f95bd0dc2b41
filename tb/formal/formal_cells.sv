// Cell and macro stand-ins for proofs

module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic enable_latch;

  always_latch begin
    if (!CLK) begin
      enable_latch = ENA || SE;
    end
  end

  assign GCLK = CLK & enable_latch;

endmodule

// Read data is left undriven, and the proof script makes it free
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

endmodule
