// ============================================================================
// xlu_stage_bank.sv
// Pipeline register bank gated by its stage valid
// ============================================================================

module xlu_stage_bank #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             test_mode,
  input  logic             enable,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic bank_clk;

  xlu_clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_mode),
    .gated_clk   (bank_clk)
  );

  always_ff @(posedge bank_clk) begin
    q <= d;
  end

endmodule
