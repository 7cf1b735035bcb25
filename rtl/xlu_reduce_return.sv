// ============================================================================
// xlu_reduce_return.sv
// Reduction total, initial value combine and scalar port
// ============================================================================

module xlu_reduce_return (
  input  logic        clk,
  input  logic        reset,
  input  logic        test_mode,
  input  logic        start,
  input  logic [3:0]  tag,
  input  logic [2:0]  combiner,
  input  logic [31:0] initial_value,
  input  logic [31:0] total,
  output logic        red_valid,
  output logic [3:0]  red_tag,
  output logic [31:0] red_data
);

  // tile 15 holds the total on red_total in cycle 8
  localparam int STAGES      = 9;
  localparam int TOTAL_STAGE = 7;

  typedef struct packed {
    logic [3:0]  tag;
    logic [2:0]  combiner;
    logic [31:0] value;
  } stage_t;

  logic   [STAGES-1:0] stage_valid;
  stage_t              stage [STAGES];
  logic   [STAGES-1:0] stage_load;
  logic   [31:0]       total_held;
  logic                total_clk;
  logic   [31:0]       combined;
  logic                combined_valid;
  logic   [3:0]        combined_tag;
  logic   [31:0]       combined_value;
  logic                combined_clk;
  logic                port_clk;

  // ==========================================================================
  // Shadow stages
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[STAGES-2:0], start};
    end
  end

  assign stage_load = {stage_valid[STAGES-2:0], start};

  for (genvar s = 0; s < STAGES; s++) begin : g_stage
    logic   stage_clk;
    stage_t stored;

    xlu_clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_load[s]),
      .test_enable (test_mode),
      .gated_clk   (stage_clk)
    );

    if (s == 0) begin : g_first
      always_ff @(posedge stage_clk) begin
        stored <= '{tag: tag, combiner: combiner, value: initial_value};
      end
    end else begin : g_next
      always_ff @(posedge stage_clk) begin
        stored <= stage[s-1];
      end
    end

    assign stage[s] = stored;
  end

  // ==========================================================================
  // Total and initial value
  // ==========================================================================

  xlu_clock_gate u_total_gate (
    .clk         (clk),
    .enable      (stage_valid[TOTAL_STAGE]),
    .test_enable (test_mode),
    .gated_clk   (total_clk)
  );

  always_ff @(posedge total_clk) begin
    total_held <= total;
  end

  xlu_combiner u_combiner (
    .combiner (stage[STAGES-1].combiner),
    .left     (total_held),
    .right    (stage[STAGES-1].value),
    .result   (combined)
  );

  xlu_clock_gate u_combined_gate (
    .clk         (clk),
    .enable      (stage_valid[STAGES-1]),
    .test_enable (test_mode),
    .gated_clk   (combined_clk)
  );

  always_ff @(posedge combined_clk) begin
    combined_tag   <= stage[STAGES-1].tag;
    combined_value <= combined;
  end

  // ==========================================================================
  // Scalar port
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (reset) begin
      combined_valid <= 1'b0;
      red_valid      <= 1'b0;
    end else begin
      combined_valid <= stage_valid[STAGES-1];
      red_valid      <= combined_valid;
    end
  end

  xlu_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (combined_valid),
    .test_enable (test_mode),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk) begin
    red_tag  <= combined_tag;
    red_data <= combined_value;
  end

endmodule
