// ============================================================================
// xlu_network_slice.sv
// Four lanes of the twelve-level permute network
// ============================================================================

module xlu_network_slice
  import xlu_pkg::*;
(
  input  logic                        clk,
  input  logic                        test_mode,

  input  logic [6:1]                  stage_valid,
  input  logic [TILE_LANES-1:0][31:0] source,
  input  logic [47:0]                 select,
  input  logic [3:0]                  partner_select,
  input  logic [3:0]                  fill,

  input  logic [TILE_LANES-1:0][31:0] net3_in,
  input  logic [TILE_LANES-1:0][31:0] net4_in,
  input  logic [TILE_LANES-1:0][31:0] net5_in,
  input  logic [TILE_LANES-1:0][31:0] net6_in,
  input  logic [TILE_LANES-1:0][31:0] net8_in,
  input  logic [TILE_LANES-1:0][31:0] net9_in,
  input  logic [TILE_LANES-1:0][31:0] net10_in,
  output logic [TILE_LANES-1:0][31:0] net3_out,
  output logic [TILE_LANES-1:0][31:0] net4_out,
  output logic [TILE_LANES-1:0][31:0] net5_out,
  output logic [TILE_LANES-1:0][31:0] net6_out,
  output logic [TILE_LANES-1:0][31:0] net8_out,
  output logic [TILE_LANES-1:0][31:0] net9_out,
  output logic [TILE_LANES-1:0][31:0] net10_out,

  output logic [TILE_LANES-1:0][31:0] result
);

  typedef logic [TILE_LANES-1:0][31:0] lanes_t;

  localparam int LANES_WIDTH = $bits(lanes_t);

  // ==========================================================================
  // Switch functions
  // ==========================================================================

  function automatic lanes_t pick(input lanes_t own, input lanes_t other, input logic [3:0] take_other);
    for (int j = 0; j < TILE_LANES; j++) begin
      pick[j] = take_other[j] ? other[j] : own[j];
    end
  endfunction

  function automatic lanes_t stride1(input lanes_t value);
    stride1 = {value[2], value[3], value[0], value[1]};
  endfunction

  function automatic lanes_t stride2(input lanes_t value);
    stride2 = {value[1], value[0], value[3], value[2]};
  endfunction

  // ==========================================================================
  // Cycle 1: levels 1 to 3
  // ==========================================================================

  lanes_t      level1;
  lanes_t      level2;
  lanes_t      level3_d;
  lanes_t      level3_q;
  logic [35:0] select_2;
  logic [3:0]  partner_2;
  logic [3:0]  fill_2;

  assign level1   = pick(source, stride1(source), select[3:0]);
  assign level2   = pick(level1, stride2(level1), select[7:4]);
  assign level3_d = pick(level2, net3_in, select[11:8]);

  // Level 2 leaves unregistered because level 3 completes in cycle 1.
  assign net3_out = level2;

  xlu_stage_bank #(.WIDTH(36 + 8 + LANES_WIDTH)) u_level3_bank (
    .clk       (clk),
    .test_mode (test_mode),
    .enable    (stage_valid[1]),
    .d         ({select[47:12], partner_select, fill, level3_d}),
    .q         ({select_2, partner_2, fill_2, level3_q})
  );

  // ==========================================================================
  // Cycles 2 and 3: levels 4 and 5
  // ==========================================================================

  lanes_t      level4_d;
  lanes_t      level4_q;
  logic [31:0] select_3;
  logic [3:0]  partner_3;
  logic [3:0]  fill_3;

  assign net4_out = level3_q;
  assign level4_d = pick(level3_q, net4_in, select_2[3:0]);

  xlu_stage_bank #(.WIDTH(32 + 8 + LANES_WIDTH)) u_level4_bank (
    .clk       (clk),
    .test_mode (test_mode),
    .enable    (stage_valid[2]),
    .d         ({select_2[35:4], partner_2, fill_2, level4_d}),
    .q         ({select_3, partner_3, fill_3, level4_q})
  );

  lanes_t      level5_d;
  lanes_t      level5_q;
  logic [27:0] select_4;
  logic [3:0]  partner_4;
  logic [3:0]  fill_4;

  assign net5_out = level4_q;
  assign level5_d = pick(level4_q, net5_in, select_3[3:0]);

  xlu_stage_bank #(.WIDTH(28 + 8 + LANES_WIDTH)) u_level5_bank (
    .clk       (clk),
    .test_mode (test_mode),
    .enable    (stage_valid[3]),
    .d         ({select_3[31:4], partner_3, fill_3, level5_d}),
    .q         ({select_4, partner_4, fill_4, level5_q})
  );

  // ==========================================================================
  // Cycle 4: levels 6 and 7 over one stride-32 exchange
  // ==========================================================================

  lanes_t      own_level6;
  lanes_t      partner_level6;
  lanes_t      level7_d;
  lanes_t      level7_q;
  logic [19:0] select_5;
  logic [3:0]  fill_5;

  assign net6_out = level5_q;

  // The partner's level 6 is rebuilt here from its selects, so one exchange
  // serves both levels.
  assign own_level6     = pick(level5_q, net6_in, select_4[3:0]);
  assign partner_level6 = pick(net6_in, level5_q, partner_4);
  assign level7_d       = pick(own_level6, partner_level6, select_4[7:4]);

  xlu_stage_bank #(.WIDTH(20 + 4 + LANES_WIDTH)) u_level7_bank (
    .clk       (clk),
    .test_mode (test_mode),
    .enable    (stage_valid[4]),
    .d         ({select_4[27:8], fill_4, level7_d}),
    .q         ({select_5, fill_5, level7_q})
  );

  // ==========================================================================
  // Cycles 5 and 6: levels 8 and 9
  // ==========================================================================

  lanes_t      level8_d;
  lanes_t      level8_q;
  logic [15:0] select_6;
  logic [3:0]  fill_6;

  assign net8_out = level7_q;
  assign level8_d = pick(level7_q, net8_in, select_5[3:0]);

  xlu_stage_bank #(.WIDTH(16 + 4 + LANES_WIDTH)) u_level8_bank (
    .clk       (clk),
    .test_mode (test_mode),
    .enable    (stage_valid[5]),
    .d         ({select_5[19:4], fill_5, level8_d}),
    .q         ({select_6, fill_6, level8_q})
  );

  lanes_t      level9_d;
  lanes_t      level9_q;
  logic [11:0] select_7;
  logic [3:0]  fill_7;

  assign net9_out = level8_q;
  assign level9_d = pick(level8_q, net9_in, select_6[3:0]);

  xlu_stage_bank #(.WIDTH(12 + 4 + LANES_WIDTH)) u_level9_bank (
    .clk       (clk),
    .test_mode (test_mode),
    .enable    (stage_valid[6]),
    .d         ({select_6[15:4], fill_6, level9_d}),
    .q         ({select_7, fill_7, level9_q})
  );

  // ==========================================================================
  // Cycle 7: levels 10 to 12 and fill
  // ==========================================================================

  lanes_t level10;
  lanes_t level11;
  lanes_t level12;

  assign net10_out = level9_q;
  assign level10   = pick(level9_q, net10_in, select_7[3:0]);
  assign level11   = pick(level10, stride2(level10), select_7[7:4]);
  assign level12   = pick(level11, stride1(level11), select_7[11:8]);

  for (genvar j = 0; j < TILE_LANES; j++) begin : g_fill
    assign result[j] = fill_7[j] ? 32'd0 : level12[j];
  end

endmodule
