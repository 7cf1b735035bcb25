// ============================================================================
// xlu_config_core.sv
// Core end of the configuration transfer
// ============================================================================

module xlu_config_core (
  input  logic       clk,
  input  logic       reset,
  input  logic       peer_reset,
  input  logic       request,
  input  logic       payload_enable,
  input  logic [7:0] payload_clear,
  output logic       acknowledge,
  output logic       enable,
  output logic [7:0] clear
);

  logic request_sync;
  logic closed;
  logic take;

  xlu_sync u_request_sync (
    .clk      (clk),
    .data_in  (request),
    .data_out (request_sync)
  );

  // the payload is stable while the request is high
  assign closed = reset | peer_reset;
  assign take   = request_sync & ~acknowledge & ~closed;
  assign clear  = take ? payload_clear : 8'd0;

  always_ff @(posedge clk) begin
    if (closed) begin
      acknowledge <= 1'b0;
    end else if (take) begin
      acknowledge <= 1'b1;
    end else if (!request_sync) begin
      acknowledge <= 1'b0;
    end
  end

  // core copy of CTRL
  always_ff @(posedge clk) begin
    if (reset) begin
      enable <= 1'b1;
    end else if (take) begin
      enable <= payload_enable;
    end
  end

endmodule
