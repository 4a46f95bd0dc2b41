// Scan clock mux

module hex_clock_mux (
  input  logic functional_clk,
  input  logic scan_clk,
  input  logic select,
  output logic clk_out
);

  logic select_n;

  // Select is static (scan_mode), so the mux needs no glitch protection
  INVx1_ASAP7_75t_R u_select_inverter (
    .A (select),
    .Y (select_n)
  );

  AO22x2_ASAP7_75t_R u_mux (
    .A1 (functional_clk),
    .A2 (select_n),
    .B1 (scan_clk),
    .B2 (select),
    .Y  (clk_out)
  );

endmodule
