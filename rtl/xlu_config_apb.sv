// ============================================================================
// xlu_config_apb.sv
// APB end of the configuration transfer
// ============================================================================

module xlu_config_apb (
  input  logic       clk,
  input  logic       reset,
  input  logic       peer_reset,
  input  logic       ctrl_enable,
  input  logic       ctrl_write,
  input  logic [7:0] clear_write,
  input  logic       acknowledge,
  output logic       request,
  output logic       payload_enable,
  output logic [7:0] payload_clear,
  output logic       busy
);

  logic       acknowledge_sync;
  logic       closed;
  logic       pending;
  logic [7:0] pending_clear;
  logic       start;

  xlu_sync u_acknowledge_sync (
    .clk      (clk),
    .data_in  (acknowledge),
    .data_out (acknowledge_sync)
  );

  assign closed = reset | peer_reset;
  assign start  = pending & ~request & ~acknowledge_sync;
  assign busy   = pending | request | acknowledge_sync;

  // Pending comes out of either reset set, so CTRL is sent again once both
  // ends run. Clears wait in pending_clear while a transfer is open, and
  // also while the core end alone is in reset, so that the resend after it
  // carries every clear written since.
  always_ff @(posedge clk) begin
    if (closed) begin
      request <= 1'b0;
      pending <= 1'b1;
    end else begin
      if (start) begin
        request <= 1'b1;
      end else if (acknowledge_sync) begin
        request <= 1'b0;
      end
      pending <= (pending & ~start) | ctrl_write | (|clear_write);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pending_clear <= '0;
    end else begin
      pending_clear <= ((start & ~peer_reset) ? 8'd0 : pending_clear) | clear_write;
    end
  end

  // payload, held while the request is high
  always_ff @(posedge clk) begin
    if (start) begin
      payload_enable <= ctrl_enable;
      payload_clear  <= pending_clear;
    end
  end

endmodule
