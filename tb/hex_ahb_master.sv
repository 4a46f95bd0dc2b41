// AHB-Lite master of the fabric side
`timescale 1ns/1fs

module hex_ahb_master (
  input  logic        hclk,
  output logic        hresetn,
  output logic        hsel,
  output logic [11:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [31:0] hwdata,
  output logic        hready,
  input  logic        hreadyout,
  input  logic        hresp,
  input  logic [31:0] hrdata
);

  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] NONSEQ = 2'b10;

  // Request kinds
  localparam int SINGLE = 0;
  localparam int PIPELINED = 1;
  localparam int STRETCHED = 2;
  localparam int FOREIGN = 3;
  localparam int BLIND = 4;
  localparam int RESET_ASSERT = 5;
  localparam int RESET_RELEASE = 6;
  localparam int RESET_RELEASE_WRITE = 7;

  typedef struct {
    int kind;
    bit write;
    logic [11:0] address;
    logic [31:0] data;
    logic [2:0] size;
    logic [11:0] second_address;
  } request_t;

  int failures = 0;
  longint transfers = 0;
  bit stretch = 0;
  request_t requests[$];
  longint issued = 0;
  longint completed = 0;
  logic [31:0] result_data[longint];
  bit result_error[longint];

  // Another slave may hold hready low
  assign hready = hreadyout && !stretch;

  initial begin
    hresetn = 1'b0;
    hsel = 1'b0;
    haddr = '0;
    htrans = IDLE;
    hwrite = 1'b0;
    hsize = 3'd2;
    hwdata = '0;
  end

  function automatic void fail(string message);
    failures++;
    $display("BENCH FAIL ahb %0.1f ns: %s", $realtime, message);
  endfunction

  // Outputs known out of reset
  always @(negedge hclk) begin
    if (hresetn && ($isunknown(hreadyout) || $isunknown(hresp) || (hreadyout && $isunknown(hrdata)))) begin
      fail("unknown value on an AHB output");
    end
  end

  function automatic void drive_address(bit write, logic [11:0] address, logic [2:0] size, bit select);
    hsel = select;
    haddr = address;
    htrans = NONSEQ;
    hwrite = write;
    hsize = size;
  endfunction

  function automatic void drive_idle();
    hsel = 1'b0;
    htrans = IDLE;
    hwrite = 1'b0;
    haddr = '0;
  endfunction

  // Transfer process: one request at a time, driven at falling edges
  initial begin
    request_t request;
    logic [31:0] read_data;
    logic [31:0] unused;
    bit error;
    bit first_error;
    int waits;
    bit write;
    forever begin
      wait (requests.size() > 0);
      request = requests[0];
      read_data = '0;
      error = 0;
      @(negedge hclk);
      case (request.kind)
        RESET_ASSERT: begin
          hresetn = 1'b0;
        end
        RESET_RELEASE: begin
          hresetn = 1'b1;
        end
        FOREIGN, BLIND: begin
          drive_address(1'b1, request.address, 3'd2, request.kind == BLIND);
          @(negedge hclk);
          drive_idle();
          hwdata = request.data;
          @(negedge hclk);
        end
        default: begin
          if (request.kind == RESET_RELEASE_WRITE) begin
            hresetn = 1'b1;
          end
          drive_address(request.write, request.address, request.size, 1'b1);
          if (request.kind == STRETCHED) begin
            stretch = 1;
            @(negedge hclk);
            stretch = 0;
          end
          @(negedge hclk);
          if (request.kind == PIPELINED) begin
            drive_address(1'b0, request.second_address, 3'd2, 1'b1);
          end else begin
            drive_idle();
          end

          // Data phase, then the second data phase of a pipelined pair
          for (int phase = 0; phase < ((request.kind == PIPELINED) ? 2 : 1); phase++) begin
            write = (phase == 0) ? request.write : 1'b0;
            if (phase == 1) begin
              @(negedge hclk);
              drive_idle();
            end
            hwdata = write ? request.data : 32'h0;
            first_error = 0;
            waits = 0;
            forever begin
              if (hreadyout) begin
                read_data = hrdata;
                error = hresp;
                break;
              end
              if (!hresp) begin
                fail("wait state from a slave that has none");
              end
              first_error = 1;
              @(negedge hclk);
              waits++;
              if (waits > 1) begin
                fail("ERROR response longer than two cycles");
                error = 1;
                break;
              end
            end
            if (error && !first_error) begin
              fail("ERROR response without its first cycle");
            end
            if (!error && first_error) begin
              fail("first ERROR cycle followed by OKAY");
            end
            if (phase == 0 && request.kind == PIPELINED && error) begin
              fail("first transfer of a pipelined pair got ERROR");
            end
            transfers++;
          end
        end
      endcase
      result_data[completed] = read_data;
      result_error[completed] = error;
      void'(requests.pop_front());
      completed++;
    end
  end

  task automatic submit(input request_t request, output logic [31:0] read_data, output bit error);
    longint ticket = issued;
    issued++;
    requests.push_back(request);
    wait (completed > ticket);
    read_data = result_data[ticket];
    error = result_error[ticket];
    result_data.delete(ticket);
    result_error.delete(ticket);
  endtask

  task automatic request(input int kind, input bit write, input logic [11:0] address, input logic [31:0] value,
                         input logic [2:0] size, input logic [11:0] second_address, output logic [31:0] read_data,
                         output bit error);
    request_t item;
    item.kind = kind;
    item.write = write;
    item.address = address;
    item.data = value;
    item.size = size;
    item.second_address = second_address;
    submit(item, read_data, error);
  endtask

  // One transfer of any size, starting at the next falling edge
  task automatic transfer(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                          input logic [2:0] size, output logic [31:0] read_data, output bit error);
    request(SINGLE, write, address, write_data, size, 12'h0, read_data, error);
  endtask

  task automatic write(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] unused;
    bit error;
    request(SINGLE, 1'b1, address, value, 3'd2, 12'h0, unused, error);
    if (error) begin
      fail($sformatf("write to %h got ERROR", address));
    end
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] value);
    bit error;
    request(SINGLE, 1'b0, address, 32'h0, 3'd2, 12'h0, value, error);
    if (error) begin
      fail($sformatf("read of %h got ERROR", address));
    end
  endtask

  // Write, with a read of another address beside its data phase
  task automatic pipelined(input logic [11:0] write_address, input logic [31:0] value, input logic [11:0] read_address,
                           output logic [31:0] read_value);
    bit error;
    request(PIPELINED, 1'b1, write_address, value, 3'd2, read_address, read_value, error);
    if (error) begin
      fail("pipelined read got ERROR");
    end
  endtask

  // Address phase held while another slave stretches hready
  task automatic stretched_write(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] unused;
    bit error;
    request(STRETCHED, 1'b1, address, value, 3'd2, 12'h0, unused, error);
    if (error) begin
      fail("stretched write got ERROR");
    end
  endtask

  // Transfer addressed to another slave
  task automatic foreign_write(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] unused;
    bit error;
    request(FOREIGN, 1'b1, address, value, 3'd2, 12'h0, unused, error);
  endtask

  // Write while the slave is in reset; its response is not looked at
  task automatic blind_write(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] unused;
    bit error;
    request(BLIND, 1'b1, address, value, 3'd2, 12'h0, unused, error);
  endtask

  task automatic reset_assert();
    logic [31:0] unused;
    bit error;
    request(RESET_ASSERT, 1'b0, 12'h0, 32'h0, 3'd2, 12'h0, unused, error);
  endtask

  task automatic reset_release();
    logic [31:0] unused;
    bit error;
    request(RESET_RELEASE, 1'b0, 12'h0, 32'h0, 3'd2, 12'h0, unused, error);
  endtask

  // Reset ends with a write in the same cycle
  task automatic reset_release_with_write(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] unused;
    bit error;
    request(RESET_RELEASE_WRITE, 1'b1, address, value, 3'd2, 12'h0, unused, error);
    if (error) begin
      fail("write in the first cycle after hresetn got ERROR");
    end
  endtask

endmodule
