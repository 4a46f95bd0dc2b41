// Shadow bank unit test

`timescale 1ns / 1ps

module hex_shadow_bank_tb;

  localparam int RANDOM_CYCLES = 20000;

  logic         core_clock;
  logic         core_reset;
  logic         write_valid;
  logic [8:0]   write_line;
  logic [511:0] write_data;
  logic [1:0]   write_ready;
  logic [1:0]   meta_request;
  logic [1:0]   meta_write;
  logic [7:0]   meta_row;
  logic [31:0]  meta_write_data;
  logic [1:0][31:0] meta_read_data;
  logic [1:0]   check_valid;
  logic         check_part;
  logic [7:0]   check_row;
  logic [255:0] check_data;
  logic [1:0]   result_valid;
  logic [1:0][1:0] result_equal;

  hex_shadow_bank #(
    .BANK (0)
  ) u_bank0 (
    .core_clock      (core_clock),
    .core_reset      (core_reset),
    .scan_en         (1'b0),
    .write_valid     (write_valid),
    .write_line      (write_line),
    .write_data      (write_data),
    .write_ready     (write_ready[0]),
    .meta_request    (meta_request[0]),
    .meta_write      (meta_write[0]),
    .meta_row        (meta_row),
    .meta_write_data (meta_write_data),
    .meta_read_data  (meta_read_data[0]),
    .check_valid     (check_valid[0]),
    .check_part      (check_part),
    .check_row       (check_row),
    .check_data      (check_data),
    .result_valid    (result_valid[0]),
    .result_equal    (result_equal[0])
  );

  hex_shadow_bank #(
    .BANK (1)
  ) u_bank1 (
    .core_clock      (core_clock),
    .core_reset      (core_reset),
    .scan_en         (1'b0),
    .write_valid     (write_valid),
    .write_line      (write_line),
    .write_data      (write_data),
    .write_ready     (write_ready[1]),
    .meta_request    (meta_request[1]),
    .meta_write      (meta_write[1]),
    .meta_row        (meta_row),
    .meta_write_data (meta_write_data),
    .meta_read_data  (meta_read_data[1]),
    .check_valid     (check_valid[1]),
    .check_part      (check_part),
    .check_row       (check_row),
    .check_data      (check_data),
    .result_valid    (result_valid[1]),
    .result_equal    (result_equal[1])
  );

  // Reference store and counters

  logic [511:0] shadow [0:511];
  logic         written [0:511];
  logic         in_register [0:511];
  logic [8:0]   register_line [0:1];
  logic         register_busy [0:1];
  int           errors;
  int           checks;
  int           mismatches_found;
  int           writes;
  int           stalled_writes;

  // Expected results, one entry per cycle since the request
  logic [1:0]      next_valid;
  logic [1:0][1:0] next_equal;
  logic [1:0]      expect_valid [0:1];
  logic [1:0][1:0] expect_equal [0:1];

  // Received half-line of a check, sent in the cycle after it
  logic [255:0] next_data;

  initial begin
    core_clock = 1'b0;
    forever #0.5 core_clock = ~core_clock;
  end

  // Compare results with the expectation, between edges
  always @(negedge core_clock) begin
    if (!core_reset) begin
      for (int b = 0; b < 2; b++) begin
        if (result_valid[b] !== expect_valid[1][b]) begin
          $error("bank %0d: result_valid %b, expected %b", b, result_valid[b], expect_valid[1][b]);
          errors++;
        end else if (expect_valid[1][b] && (result_equal[b] !== expect_equal[1][b])) begin
          $error("bank %0d: result_equal %b, expected %b", b, result_equal[b], expect_equal[1][b]);
          errors++;
        end
      end
    end
  end

  task automatic idle_inputs();
    write_valid = 1'b0;
    write_line = '0;
    write_data = '0;
    meta_request = 2'b00;
    meta_write = 2'b00;
    meta_row = '0;
    meta_write_data = '0;
    check_valid = 2'b00;
    check_part = 1'b0;
    check_row = '0;
    check_data = '0;
  endtask

  function automatic logic [511:0] random_line_data();
    logic [511:0] value;
    for (int w = 0; w < 16; w++) begin
      value[32 * w +: 32] = $urandom;
    end
    return value;
  endfunction

  // Advance one cycle and shift the expectation pipe
  task automatic step();
    @(posedge core_clock);
    expect_valid[1] = expect_valid[0];
    expect_equal[1] = expect_equal[0];
    expect_valid[0] = core_reset ? 2'b00 : next_valid;
    expect_equal[0] = next_equal;
    next_valid = '0;
    next_equal = '0;
    #0.1;
    for (int b = 0; b < 2; b++) begin
      if (register_busy[b] && write_ready[b]) begin
        in_register[register_line[b]] = 1'b0;
        register_busy[b] = 1'b0;
      end
    end
    idle_inputs();
    check_data = next_data;
    next_data = '0;
  endtask

  // Present a write on the shared bus
  task automatic drive_write(input logic [8:0] line);
    write_valid = 1'b1;
    write_line = line;
    write_data = random_line_data();
    shadow[line] = write_data;
    written[line] = 1'b1;
    in_register[line] = 1'b1;
    register_line[line[0]] = line;
    register_busy[line[0]] = 1'b1;
    writes++;
  endtask

  // Present a check, with an optional flipped bit in one macro word that follows a cycle later
  task automatic drive_check(input logic [8:0] line, input logic part, input int flip_word);
    logic [255:0] received;
    logic [1:0]   equal;
    int           flip_bit;
    received = shadow[line][256 * part +: 256];
    equal = 2'b11;
    if (flip_word >= 0) begin
      flip_bit = 128 * flip_word + ($urandom % 128);
      received[flip_bit] = !received[flip_bit];
      equal[flip_word] = 1'b0;
      mismatches_found++;
    end
    check_valid[line[0]] = 1'b1;
    check_part = part;
    check_row = line[8:1];
    next_data = received;
    next_valid[line[0]] = 1'b1;
    next_equal[line[0]] = equal;
    checks++;
  endtask

  function automatic logic [8:0] random_written_line();
    logic [8:0] line;
    for (int tries = 0; tries < 64; tries++) begin
      line = $urandom % 512;
      if (written[line] && !in_register[line]) begin
        return line;
      end
    end
    return 9'h1ff;
  endfunction

  initial begin
    errors = 0;
    checks = 0;
    mismatches_found = 0;
    writes = 0;
    stalled_writes = 0;
    for (int l = 0; l < 512; l++) begin
      written[l] = 1'b0;
      in_register[l] = 1'b0;
    end
    for (int b = 0; b < 2; b++) begin
      register_busy[b] = 1'b0;
      register_line[b] = '0;
    end
    next_valid = '0;
    next_equal = '0;
    next_data = '0;
    for (int s = 0; s < 2; s++) begin
      expect_valid[s] = '0;
      expect_equal[s] = '0;
    end
    idle_inputs();
    core_reset = 1'b1;
    repeat (4) @(posedge core_clock);
    #0.1;
    core_reset = 1'b0;
    if (write_ready !== 2'b11) begin
      $error("write_ready %b after reset", write_ready);
      errors++;
    end

    // Fill every line through the write registers
    $display("filling 512 lines");
    for (int l = 0; l < 512; l++) begin
      while (!write_ready[l % 2]) begin
        step();
      end
      drive_write(l[8:0]);
      step();
    end
    repeat (3) step();

    // Check every line, both parts, equal
    $display("checking every line");
    for (int l = 0; l < 512; l++) begin
      for (int p = 0; p < 2; p++) begin
        drive_check(l[8:0], p[0], -1);
        step();
      end
    end
    repeat (3) step();

    // Hold a write behind check reads of its own half-line pair
    $display("starving a write behind check reads");
    drive_write(9'd6);
    step();
    for (int c = 0; c < 12; c++) begin
      drive_check(9'd10, 1'b0, -1);
      step();
      if (write_ready[0]) begin
        $error("bank 0 write drained under check reads on its pair");
        errors++;
      end
    end
    step();
    step();
    if (!write_ready[0]) begin
      $error("bank 0 write register still busy after the reads stopped");
      errors++;
    end
    drive_check(9'd6, 1'b0, -1);
    step();
    drive_check(9'd6, 1'b1, -1);
    step();
    repeat (3) step();

    // Random traffic: writes, checks with mismatches, meta accesses
    $display("random traffic for %0d cycles", RANDOM_CYCLES);
    for (int c = 0; c < RANDOM_CYCLES; c++) begin
      int choice;
      logic [8:0] line;
      choice = $urandom % 8;
      if (choice < 3) begin
        line = $urandom % 512;
        if (write_ready[line[0]] && !in_register[line]) begin
          drive_write(line);
        end else begin
          stalled_writes++;
        end
      end
      if ($urandom % 4 != 0) begin
        line = random_written_line();
        if (written[line] && !in_register[line]) begin
          drive_check(line, $urandom % 2, ($urandom % 3 == 0) ? ($urandom % 2) : -1);
        end
      end
      step();
    end
    repeat (3) step();

    // Meta words in both banks
    $display("meta word port");
    for (int r = 0; r < 8; r++) begin
      meta_request = 2'b11;
      meta_write = 2'b11;
      meta_row = r[7:0];
      meta_write_data = 32'h1000_0000 + r;
      step();
    end
    for (int r = 0; r < 8; r++) begin
      meta_request = 2'b11;
      meta_row = r[7:0];
      step();
      for (int b = 0; b < 2; b++) begin
        if (meta_read_data[b] !== 32'h1000_0000 + r) begin
          $error("bank %0d meta row %0d read %h", b, r, meta_read_data[b]);
          errors++;
        end
      end
    end

    // Reset with a write waiting, then a write in the first cycle after
    $display("reset with a write waiting");
    drive_write(9'd20);
    step();
    for (int c = 0; c < 3; c++) begin
      drive_check(9'd30, 1'b0, -1);
      #0.2;
      core_reset = (c == 2);
      step();
    end
    core_reset = 1'b1;
    step();
    core_reset = 1'b0;
    for (int s = 0; s < 2; s++) begin
      expect_valid[s] = '0;
    end
    register_busy[0] = 1'b0;
    in_register[20] = 1'b0;
    if (write_ready !== 2'b11) begin
      $error("write_ready %b after reset", write_ready);
      errors++;
    end
    drive_write(9'd40);
    step();
    repeat (3) step();
    drive_check(9'd40, 1'b1, -1);
    step();
    drive_check(9'd40, 1'b0, 1);
    step();
    repeat (3) step();

    $display("hex_shadow_bank_tb: %0d writes, %0d checks, %0d with a flipped bit, %0d writes held back",
             writes, checks, mismatches_found, stalled_writes);
    if (errors == 0) begin
      $display("1 passed, 0 failed");
    end else begin
      $display("0 passed, 1 failed (%0d errors)", errors);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #200000;
    $error("watchdog");
    $display("0 passed, 1 failed (watchdog)");
    $finish;
  end

endmodule
