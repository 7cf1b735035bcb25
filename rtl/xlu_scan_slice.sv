// ============================================================================
// xlu_scan_slice.sv
// Four lanes of the Brent-Kung scan tree
// ============================================================================

module xlu_scan_slice
  import xlu_pkg::*;
(
  input  logic                        clk,
  input  logic                        test_mode,
  input  logic [3:0]                  tile_index,

  input  logic [14:1]                 stage_valid,
  input  logic [TILE_LANES-1:0][31:0] source,
  input  logic [TILE_LANES-1:0]       mask,
  input  logic [2:0]                  combiner,
  input  logic                        exclusive,
  input  logic                        init,
  input  logic [TILE_LANES-1:0][31:0] merge,

  input  logic [31:0]                 tree_up4_in,
  input  logic [31:0]                 tree_up8_in,
  input  logic [31:0]                 tree_up16_in,
  input  logic [31:0]                 tree_up32_in,
  input  logic [31:0]                 tree_down16_in,
  input  logic [31:0]                 tree_down8_in,
  input  logic [31:0]                 tree_down4_in,
  input  logic [31:0]                 tree_pair_in,
  output logic [31:0]                 tree_up4_out,
  output logic [31:0]                 tree_up8_out,
  output logic [31:0]                 tree_up16_out,
  output logic [31:0]                 tree_up32_out,
  output logic [31:0]                 tree_down16_out,
  output logic [31:0]                 tree_down8_out,
  output logic [31:0]                 tree_down4_out,
  output logic [31:0]                 tree_pair_out,

  output logic [31:0]                 red_total,
  output logic [TILE_LANES-1:0][31:0] result
);

  typedef logic [TILE_LANES-1:0][31:0] lanes_t;

  typedef struct packed {
    logic       exclusive;
    logic       init;
    logic [2:0] combiner;
  } control_t;

  localparam int LANES_WIDTH = $bits(lanes_t);
  localparam int STAGE_WIDTH = $bits(control_t) + LANES_WIDTH;
  localparam int HOLD_WIDTH  = STAGE_WIDTH + 32;

  // ==========================================================================
  // Tile position
  // ==========================================================================

  logic take_up4;
  logic take_up8;
  logic take_up16;
  logic take_up32;
  logic take_down16;
  logic take_down8;
  logic take_down4;
  logic first_tile;
  logic odd_tile;

  assign take_up4    = tile_index[0];
  assign take_up8    = &tile_index[1:0];
  assign take_up16   = &tile_index[2:0];
  assign take_up32   = &tile_index;
  assign take_down16 = (tile_index == 4'd11);
  assign take_down8  = (tile_index[1:0] == 2'd1) && (tile_index[3:2] != 2'd0);
  assign take_down4  = !tile_index[0] && (tile_index[3:1] != 3'd0);
  assign first_tile  = (tile_index == 4'd0);
  assign odd_tile    = tile_index[0];

  // ==========================================================================
  // Cycle 1: identity for inactive lanes
  // ==========================================================================

  control_t control_1;
  lanes_t   active_d;
  control_t active_control;
  lanes_t   active_q;

  assign control_1 = '{exclusive: exclusive, init: init, combiner: combiner};

  for (genvar j = 0; j < TILE_LANES; j++) begin : g_active
    assign active_d[j] = mask[j] ? source[j] : identity(combiner);
  end

  xlu_stage_bank #(.WIDTH(STAGE_WIDTH)) u_active_bank (
    .clk       (clk),
    .test_mode (test_mode),
    .enable    (stage_valid[1]),
    .d         ({control_1, active_d}),
    .q         ({active_control, active_q})
  );

  // ==========================================================================
  // Cycle 2: up stride 1
  // ==========================================================================

  lanes_t   up1_d;
  control_t up1_control;
  lanes_t   up1_q;

  xlu_combiner u_up1_low (
    .combiner (active_control.combiner),
    .left     (active_q[0]),
    .right    (active_q[1]),
    .result   (up1_d[1])
  );

  xlu_combiner u_up1_high (
    .combiner (active_control.combiner),
    .left     (active_q[2]),
    .right    (active_q[3]),
    .result   (up1_d[3])
  );

  assign up1_d[0] = active_q[0];
  assign up1_d[2] = active_q[2];

  xlu_stage_bank #(.WIDTH(STAGE_WIDTH)) u_up1_bank (
    .clk       (clk),
    .test_mode (test_mode),
    .enable    (stage_valid[2]),
    .d         ({active_control, up1_d}),
    .q         ({up1_control, up1_q})
  );

  // ==========================================================================
  // Cycle 3: up stride 2
  // ==========================================================================

  lanes_t   up2_d;
  control_t up2_control;
  lanes_t   up2_q;

  xlu_combiner u_up2 (
    .combiner (up1_control.combiner),
    .left     (up1_q[1]),
    .right    (up1_q[3]),
    .result   (up2_d[3])
  );

  assign up2_d[2:0] = up1_q[2:0];

  xlu_stage_bank #(.WIDTH(STAGE_WIDTH)) u_up2_bank (
    .clk       (clk),
    .test_mode (test_mode),
    .enable    (stage_valid[3]),
    .d         ({up1_control, up2_d}),
    .q         ({up2_control, up2_q})
  );

  assign tree_up4_out = up2_q[3];

  // ==========================================================================
  // Cycles 4 to 7: up strides 4 to 32 across tiles
  // ==========================================================================

  logic [31:0] up4_total;
  lanes_t      up4_d;
  control_t    up4_control;
  lanes_t      up4_q;

  xlu_combiner u_up4 (
    .combiner (up2_control.combiner),
    .left     (tree_up4_in),
    .right    (up2_q[3]),
    .result   (up4_total)
  );

  assign up4_d[3]   = take_up4 ? up4_total : up2_q[3];
  assign up4_d[2:0] = up2_q[2:0];

  xlu_stage_bank #(.WIDTH(STAGE_WIDTH)) u_up4_bank (
    .clk       (clk),
    .test_mode (test_mode),
    .enable    (stage_valid[4]),
    .d         ({up2_control, up4_d}),
    .q         ({up4_control, up4_q})
  );

  assign tree_up8_out = up4_q[3];

  logic [31:0] up8_total;
  lanes_t      up8_d;
  control_t    up8_control;
  lanes_t      up8_q;

  xlu_combiner u_up8 (
    .combiner (up4_control.combiner),
    .left     (tree_up8_in),
    .right    (up4_q[3]),
    .result   (up8_total)
  );

  assign up8_d[3]   = take_up8 ? up8_total : up4_q[3];
  assign up8_d[2:0] = up4_q[2:0];

  xlu_stage_bank #(.WIDTH(STAGE_WIDTH)) u_up8_bank (
    .clk       (clk),
    .test_mode (test_mode),
    .enable    (stage_valid[5]),
    .d         ({up4_control, up8_d}),
    .q         ({up8_control, up8_q})
  );

  assign tree_up16_out = up8_q[3];

  logic [31:0] up16_total;
  lanes_t      up16_d;
  control_t    up16_control;
  lanes_t      up16_q;

  xlu_combiner u_up16 (
    .combiner (up8_control.combiner),
    .left     (tree_up16_in),
    .right    (up8_q[3]),
    .result   (up16_total)
  );

  assign up16_d[3]   = take_up16 ? up16_total : up8_q[3];
  assign up16_d[2:0] = up8_q[2:0];

  xlu_stage_bank #(.WIDTH(STAGE_WIDTH)) u_up16_bank (
    .clk       (clk),
    .test_mode (test_mode),
    .enable    (stage_valid[6]),
    .d         ({up8_control, up16_d}),
    .q         ({up16_control, up16_q})
  );

  assign tree_up32_out = up16_q[3];

  logic [31:0] up32_total;
  lanes_t      up32_d;
  control_t    up32_control;
  lanes_t      up32_q;

  xlu_combiner u_up32 (
    .combiner (up16_control.combiner),
    .left     (tree_up32_in),
    .right    (up16_q[3]),
    .result   (up32_total)
  );

  assign up32_d[3]   = take_up32 ? up32_total : up16_q[3];
  assign up32_d[2:0] = up16_q[2:0];

  xlu_stage_bank #(.WIDTH(STAGE_WIDTH)) u_up32_bank (
    .clk       (clk),
    .test_mode (test_mode),
    .enable    (stage_valid[7]),
    .d         ({up16_control, up32_d}),
    .q         ({up32_control, up32_q})
  );

  assign red_total       = up32_q[3];
  assign tree_down16_out = up32_q[3];

  // ==========================================================================
  // Cycle 8: down stride 16 from tile t-4
  // ==========================================================================

  logic [31:0] down16_total;
  lanes_t      down16_d;
  control_t    down16_control;
  lanes_t      down16_q;

  xlu_combiner u_down16 (
    .combiner (up32_control.combiner),
    .left     (tree_down16_in),
    .right    (up32_q[3]),
    .result   (down16_total)
  );

  assign down16_d[3]   = take_down16 ? down16_total : up32_q[3];
  assign down16_d[2:0] = up32_q[2:0];

  xlu_stage_bank #(.WIDTH(STAGE_WIDTH)) u_down16_bank (
    .clk       (clk),
    .test_mode (test_mode),
    .enable    (stage_valid[8]),
    .d         ({up32_control, down16_d}),
    .q         ({down16_control, down16_q})
  );

  assign tree_down8_out = down16_q[3];

  // ==========================================================================
  // Cycles 9 and 10: down stride 8 from tile t-2
  // ==========================================================================

  control_t    wire8_control;
  lanes_t      wire8_q;
  logic [31:0] wire8_value;

  // wire stage for the diagonal crossing
  xlu_stage_bank #(.WIDTH(HOLD_WIDTH)) u_wire8_bank (
    .clk       (clk),
    .test_mode (test_mode),
    .enable    (stage_valid[9]),
    .d         ({down16_control, down16_q, tree_down8_in}),
    .q         ({wire8_control, wire8_q, wire8_value})
  );

  logic [31:0] down8_total;
  lanes_t      down8_d;
  control_t    down8_control;
  lanes_t      down8_q;

  xlu_combiner u_down8 (
    .combiner (wire8_control.combiner),
    .left     (wire8_value),
    .right    (wire8_q[3]),
    .result   (down8_total)
  );

  assign down8_d[3]   = take_down8 ? down8_total : wire8_q[3];
  assign down8_d[2:0] = wire8_q[2:0];

  xlu_stage_bank #(.WIDTH(STAGE_WIDTH)) u_down8_bank (
    .clk       (clk),
    .test_mode (test_mode),
    .enable    (stage_valid[10]),
    .d         ({wire8_control, down8_d}),
    .q         ({down8_control, down8_q})
  );

  assign tree_down4_out = down8_q[3];

  // ==========================================================================
  // Cycles 11 and 12: down stride 4 from tile t-1
  // ==========================================================================

  control_t    wire4_control;
  lanes_t      wire4_q;
  logic [31:0] wire4_value;

  // wire stage for the row-end crossing
  xlu_stage_bank #(.WIDTH(HOLD_WIDTH)) u_wire4_bank (
    .clk       (clk),
    .test_mode (test_mode),
    .enable    (stage_valid[11]),
    .d         ({down8_control, down8_q, tree_down4_in}),
    .q         ({wire4_control, wire4_q, wire4_value})
  );

  logic [31:0] down4_total;
  lanes_t      down4_d;
  control_t    down4_control;
  lanes_t      down4_q;
  logic [31:0] down4_prior;

  xlu_combiner u_down4 (
    .combiner (wire4_control.combiner),
    .left     (wire4_value),
    .right    (wire4_q[3]),
    .result   (down4_total)
  );

  assign down4_d[3]   = take_down4 ? down4_total : wire4_q[3];
  assign down4_d[2:0] = wire4_q[2:0];

  // An even tile keeps the lane it received, which is already final, as
  // lane 4t-1 for the last three cycles instead of crossing the row again.
  xlu_stage_bank #(.WIDTH(HOLD_WIDTH)) u_down4_bank (
    .clk       (clk),
    .test_mode (test_mode),
    .enable    (stage_valid[12]),
    .d         ({wire4_control, down4_d, wire4_value}),
    .q         ({down4_control, down4_q, down4_prior})
  );

  assign tree_pair_out = down4_q[3];

  // ==========================================================================
  // Cycle 13: down stride 2, lane 4t-1 into lane 1
  // ==========================================================================

  logic [31:0] prior;
  lanes_t      down2_d;
  control_t    down2_control;
  lanes_t      down2_q;
  logic [31:0] down2_prior;

  // identity ahead of lane 0
  always_comb begin
    if (first_tile) begin
      prior = identity(down4_control.combiner);
    end else if (odd_tile) begin
      prior = tree_pair_in;
    end else begin
      prior = down4_prior;
    end
  end

  xlu_combiner u_down2 (
    .combiner (down4_control.combiner),
    .left     (prior),
    .right    (down4_q[1]),
    .result   (down2_d[1])
  );

  assign down2_d[0] = down4_q[0];
  assign down2_d[2] = down4_q[2];
  assign down2_d[3] = down4_q[3];

  xlu_stage_bank #(.WIDTH(HOLD_WIDTH)) u_down2_bank (
    .clk       (clk),
    .test_mode (test_mode),
    .enable    (stage_valid[13]),
    .d         ({down4_control, down2_d, prior}),
    .q         ({down2_control, down2_q, down2_prior})
  );

  // ==========================================================================
  // Cycle 14: down stride 1 into lanes 0 and 2
  // ==========================================================================

  lanes_t      down1_d;
  control_t    down1_control;
  lanes_t      down1_q;
  logic [31:0] down1_prior;

  xlu_combiner u_down1_low (
    .combiner (down2_control.combiner),
    .left     (down2_prior),
    .right    (down2_q[0]),
    .result   (down1_d[0])
  );

  xlu_combiner u_down1_high (
    .combiner (down2_control.combiner),
    .left     (down2_q[1]),
    .right    (down2_q[2]),
    .result   (down1_d[2])
  );

  assign down1_d[1] = down2_q[1];
  assign down1_d[3] = down2_q[3];

  xlu_stage_bank #(.WIDTH(HOLD_WIDTH)) u_down1_bank (
    .clk       (clk),
    .test_mode (test_mode),
    .enable    (stage_valid[14]),
    .d         ({down2_control, down1_d, down2_prior}),
    .q         ({down1_control, down1_q, down1_prior})
  );

  // ==========================================================================
  // Cycle 15: exclusive select and initial values
  // ==========================================================================

  lanes_t prefix;
  lanes_t initial_value;

  assign prefix = down1_control.exclusive ? {down1_q[2:0], down1_prior} : down1_q;

  // The identity also passes through the combiner, so a NaN in lane 0
  // leaves as the canonical NaN like every combined lane.
  for (genvar j = 0; j < TILE_LANES; j++) begin : g_initial
    assign initial_value[j] = down1_control.init ? merge[j] : identity(down1_control.combiner);

    xlu_combiner u_initial (
      .combiner (down1_control.combiner),
      .left     (initial_value[j]),
      .right    (prefix[j]),
      .result   (result[j])
    );
  end

endmodule
