// ============================================================================
// xlu_gate_sdfh.v
// Scan flop with a unit clock-to-output delay
// ============================================================================

`timescale 1ps/1ps

// The kit's flop models switch in zero time, and clock buffers add only delta
// cycles, so a flop on a deeper branch of the tree can sample its
// neighbour's new output in the same edge. A delay of 1 ps on QN keeps every
// shift to one stage, as the hold-repaired layout does.
module xlu_gate_sdfh (
  output reg QN,
  input      CLK,
  input      D,
  input      SE,
  input      SI
);

  always @(posedge CLK) begin
    QN <= #1 ~(SE ? SI : D);
  end

endmodule
