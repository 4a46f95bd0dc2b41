// Lane driver of the device model
`timescale 1ns/1fs

module hex_lane_driver #(
  parameter int LANE = 0
) (
  input  logic        rx_clk,
  output logic [63:0] rx_data,
  output logic        rx_valid,
  output logic        rx_start,
  output logic        rx_skp
);

  import hex_device_pkg::*;

  initial begin
    rx_data = '0;
    rx_valid = 1'b0;
    rx_start = 1'b0;
    rx_skp = 1'b0;
  end

  // Drive at the falling edge, for the block's rising edge
  always @(negedge rx_clk) begin
    lane_beat_t beat;
    if (device != null) begin
      beat = device.lane_next(LANE, $realtime);
      rx_data <= beat.data;
      rx_valid <= beat.valid;
      rx_start <= beat.start;
      rx_skp <= beat.skp;
    end
  end

endmodule
