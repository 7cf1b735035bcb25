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

  // One gate drives at most 40 flops, as a register-file entry gate does,
  // so that no buffer tree is needed behind it and gated banks reach the
  // latency of the rest of the tile's clock tree.
  localparam int GATE_LOAD = 40;
  localparam int GATES     = (WIDTH + GATE_LOAD - 1) / GATE_LOAD;
  localparam int GROUP     = (WIDTH + GATES - 1) / GATES;

  for (genvar g = 0; g < GATES; g++) begin : g_group
    localparam int LOW  = g * GROUP;
    localparam int HIGH = (LOW + GROUP < WIDTH) ? LOW + GROUP : WIDTH;

    logic group_clk;

    xlu_clock_gate u_gate (
      .clk         (clk),
      .enable      (enable),
      .test_enable (test_mode),
      .gated_clk   (group_clk)
    );

    always_ff @(posedge group_clk) begin
      q[HIGH-1:LOW] <= d[HIGH-1:LOW];
    end
  end

endmodule
