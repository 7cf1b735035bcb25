// ============================================================================
// xlu_status.sv
// Sticky error bits in the core clock
// ============================================================================

module xlu_status (
  input  logic       clk,
  input  logic       reset,
  input  logic [7:0] set,
  input  logic [7:0] clear,
  output logic [7:0] status
);

  // set wins over clear
  always_ff @(posedge clk) begin
    if (reset) begin
      status <= '0;
    end else begin
      status <= (status & ~clear) | set;
    end
  end

endmodule
