// ============================================================================
// xlu_reset_sync.sv
// Reset synchronizer with synchronous assertion and release
// ============================================================================

module xlu_reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  output logic reset_out
);

  logic meta_n;
  logic sync_n;
  logic settle_n;
  logic hold_n;

  // asynchronous clear, synchronous release
  always_ff @(posedge clk or negedge reset_in_n) begin
    if (!reset_in_n) begin
      meta_n <= 1'b0;
      sync_n <= 1'b0;
    end else begin
      meta_n <= 1'b1;
      sync_n <= meta_n;
    end
  end

  // The cleared output falls at any time, so two plain stages bring the
  // assertion onto the clock too before it reaches synchronous-reset logic.
  always_ff @(posedge clk) begin
    settle_n <= sync_n;
    hold_n   <= settle_n;
  end

  assign reset_out = ~hold_n;

endmodule
