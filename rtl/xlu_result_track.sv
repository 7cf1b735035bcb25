// ============================================================================
// xlu_result_track.sv
// Result valid and tag pipelines for permutes and scans
// ============================================================================

module xlu_result_track (
  input  logic       clk,
  input  logic       reset,
  input  logic       test_mode,
  input  logic       start_permute,
  input  logic       start_scan,
  input  logic [3:0] tag,
  output logic       res_valid,
  output logic [3:0] res_tag,
  output logic       conflict
);

  localparam int PERMUTE_STAGES = 7;
  localparam int SCAN_STAGES    = 15;

  logic [PERMUTE_STAGES-1:0]      permute_valid;
  logic [PERMUTE_STAGES-1:0][3:0] permute_tag;
  logic [SCAN_STAGES-1:0]         scan_valid;
  logic [SCAN_STAGES-1:0][3:0]    scan_tag;
  logic                           permute_clk;
  logic                           scan_clk;
  logic                           deliver;

  // ==========================================================================
  // Stage valids
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (reset) begin
      permute_valid <= '0;
      scan_valid    <= '0;
    end else begin
      permute_valid <= {permute_valid[PERMUTE_STAGES-2:0], start_permute};
      scan_valid    <= {scan_valid[SCAN_STAGES-2:0], start_scan};
    end
  end

  // ==========================================================================
  // Tag chains
  // ==========================================================================

  // Each chain shifts while it holds an operation. Tags of empty stages are
  // never read.
  xlu_clock_gate u_permute_gate (
    .clk         (clk),
    .enable      (start_permute | (|permute_valid)),
    .test_enable (test_mode),
    .gated_clk   (permute_clk)
  );

  xlu_clock_gate u_scan_gate (
    .clk         (clk),
    .enable      (start_scan | (|scan_valid)),
    .test_enable (test_mode),
    .gated_clk   (scan_clk)
  );

  always_ff @(posedge permute_clk) begin
    permute_tag <= {permute_tag[PERMUTE_STAGES-2:0], tag};
  end

  always_ff @(posedge scan_clk) begin
    scan_tag <= {scan_tag[SCAN_STAGES-2:0], tag};
  end

  // ==========================================================================
  // Result port
  // ==========================================================================

  // A permute whose beat follows a scan's by 8 cycles meets it here, and the
  // scan wins the result cycle.
  assign conflict = permute_valid[PERMUTE_STAGES-1] & scan_valid[SCAN_STAGES-1];
  assign deliver  = permute_valid[PERMUTE_STAGES-1] | scan_valid[SCAN_STAGES-1];

  always_ff @(posedge clk) begin
    if (reset) begin
      res_valid <= 1'b0;
    end else begin
      res_valid <= deliver;
    end
  end

  always_ff @(posedge clk) begin
    if (deliver) begin
      res_tag <= scan_valid[SCAN_STAGES-1] ? scan_tag[SCAN_STAGES-1]
                                           : permute_tag[PERMUTE_STAGES-1];
    end
  end

endmodule
