// ============================================================================
// xlu_clock_gate.sv
// Integrated clock gate wrapper
// ============================================================================

module xlu_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  // ICGx3 drives one 32-bit entry with a sharp edge at SS; ICGx1 is too slow
  ICGx3_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

endmodule
