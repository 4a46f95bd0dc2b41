// Shadow store bank

module hex_shadow_bank #(
  parameter int BANK = 0
) (
  input  logic         core_clock,
  input  logic         core_reset,
  input  logic         scan_en,
  input  logic         write_valid,
  input  logic [8:0]   write_line,
  input  logic [511:0] write_data,
  output logic         write_ready,
  input  logic         meta_request,
  input  logic         meta_write,
  input  logic [7:0]   meta_row,
  input  logic [31:0]  meta_write_data,
  output logic [31:0]  meta_read_data,
  input  logic         check_valid,
  input  logic         check_part,
  input  logic [7:0]   check_row,
  input  logic [255:0] check_data,
  output logic         result_valid,
  output logic [1:0]   result_equal
);

  // Write register

  logic         write_capture;
  logic         write_clock;
  logic [7:0]   write_row;
  logic [511:0] write_line_data;
  logic [1:0]   write_pending;
  logic [1:0]   check_use;
  logic [1:0]   write_drain;

  assign write_capture = write_valid && (write_line[0] == BANK[0]);

  hex_clock_gate u_write_clock_gate (
    .clk         (core_clock),
    .enable      (write_capture || core_reset),
    .test_enable (scan_en),
    .gated_clk   (write_clock)
  );

  always_ff @(posedge write_clock) begin
    write_row <= write_line[8:1];
    write_line_data <= write_data;
  end

  // Give each half-line pair to a check read first
  assign check_use[0] = check_valid && !check_part;
  assign check_use[1] = check_valid && check_part;
  assign write_drain = write_pending & ~check_use & {2{!core_reset}};

  always_ff @(posedge core_clock) begin
    if (core_reset) begin
      write_pending <= 2'b00;
    end else if (write_capture) begin
      write_pending <= 2'b11;
    end else begin
      write_pending <= write_pending & ~write_drain;
    end
  end

  assign write_ready = (write_pending == 2'b00);

  // Line data macros, two per half-line

  logic [3:0]        data_enable;
  logic [3:0]        data_write;
  logic [3:0][7:0]   data_address;
  logic [3:0][127:0] data_read;

  for (genvar m = 0; m < 4; m++) begin : g_data_port
    assign data_enable[m] = check_use[m / 2] || (write_pending[m / 2] && !core_reset);
    assign data_write[m] = write_drain[m / 2];
    assign data_address[m] = check_use[m / 2] ? check_row : write_row;
  end

  hex_sram_256x128 u_data0 (
    .clk        (core_clock),
    .enable     (data_enable[0]),
    .write      (data_write[0]),
    .address    (data_address[0]),
    .write_data (write_line_data[127:0]),
    .read_data  (data_read[0])
  );

  hex_sram_256x128 u_data1 (
    .clk        (core_clock),
    .enable     (data_enable[1]),
    .write      (data_write[1]),
    .address    (data_address[1]),
    .write_data (write_line_data[255:128]),
    .read_data  (data_read[1])
  );

  hex_sram_256x128 u_data2 (
    .clk        (core_clock),
    .enable     (data_enable[2]),
    .write      (data_write[2]),
    .address    (data_address[2]),
    .write_data (write_line_data[383:256]),
    .read_data  (data_read[2])
  );

  hex_sram_256x128 u_data3 (
    .clk        (core_clock),
    .enable     (data_enable[3]),
    .write      (data_write[3]),
    .address    (data_address[3]),
    .write_data (write_line_data[511:384]),
    .read_data  (data_read[3])
  );

  // Meta word macro

  hex_sram_256x32 u_meta (
    .clk        (core_clock),
    .enable     (meta_request),
    .write      (meta_write),
    .address    (meta_row),
    .write_data (meta_write_data),
    .read_data  (meta_read_data)
  );

  // The checker sends the received half-line from its own register in the cycle after the read
  logic compare_valid;
  logic compare_part;

  always_ff @(posedge core_clock) begin
    if (core_reset) begin
      compare_valid <= 1'b0;
      compare_part <= 1'b0;
    end else begin
      compare_valid <= check_valid;
      compare_part <= check_part;
    end
  end

  // Compare each macro word and register the result

  logic [255:0] shadow_half;
  logic [1:0]   word_equal;

  assign shadow_half = compare_part ? {data_read[3], data_read[2]} : {data_read[1], data_read[0]};
  assign word_equal[0] = (shadow_half[127:0] == check_data[127:0]);
  assign word_equal[1] = (shadow_half[255:128] == check_data[255:128]);

  always_ff @(posedge core_clock) begin
    if (core_reset) begin
      result_valid <= 1'b0;
      result_equal <= 2'b00;
    end else begin
      result_valid <= compare_valid;
      result_equal <= compare_valid ? word_equal : 2'b00;
    end
  end

`ifndef SYNTHESIS
  // Generator honours write_ready
  always @(posedge core_clock) begin
    if (!core_reset) begin
      assert (!(write_capture && !write_ready))
      else $error("bank %0d: line write while the write register is busy", BANK);
    end
  end
`endif

endmodule
