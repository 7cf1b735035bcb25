// ============================================================================
// xlu_select_expand.sv
// Head operation to per-tile network settings
// ============================================================================

module xlu_select_expand
  import xlu_pkg::*;
  import xlu_op_pkg::*;
(
  input  logic [1:0]                         family,
  input  logic [2:0]                         variant,
  input  logic [11:0]                        route,
  output logic [TILES-1:0][LEVELS*4-1:0]     select,
  output logic [TILES-1:0][TILE_LANES-1:0]   partner_select,
  output logic [TILES-1:0][TILE_LANES-1:0]   fill,
  output logic [1:0]                         kind,
  output logic                               exclusive
);

  logic                          permute;
  logic                          xor_op;
  logic                          broadcast_op;
  logic                          rotate_op;
  logic                          shift_up;
  logic                          shift_down;
  logic                          quad_op;
  logic [5:0]                    offset;
  logic                          beyond;
  logic [3:0]                    quad_level1;
  logic [3:0]                    quad_level2;
  logic [3:0]                    quad_level12;
  logic [LANES-1:0][LEVELS-1:0]  lane_select;
  logic [LANES-1:0]              lane_fill;

  // ==========================================================================
  // Family
  // ==========================================================================

  assign permute      = (family == FAMILY_PERMUTE[1:0]);
  assign xor_op       = permute & (variant == PERMUTE_XOR);
  assign broadcast_op = permute & (variant == PERMUTE_BROADCAST);
  assign shift_up     = permute & (variant == PERMUTE_SHIFT_UP);
  assign shift_down   = permute & (variant == PERMUTE_SHIFT_DN);
  assign rotate_op    = permute & ((variant == PERMUTE_ROTATE) | shift_up | shift_down);
  assign quad_op      = permute & (variant == PERMUTE_QUAD);

  assign offset       = route[5:0];
  assign beyond       = route[ROUTE_BEYOND];
  assign quad_level1  = route[ROUTE_LEVEL1 +: 4];
  assign quad_level2  = route[ROUTE_LEVEL2 +: 4];
  assign quad_level12 = route[ROUTE_LEVEL12 +: 4];

  always_comb begin
    case (family)
      FAMILY_PERMUTE[1:0]: kind = KIND_PERMUTE;
      FAMILY_REDUCE[1:0]:  kind = KIND_REDUCE;
      default:             kind = KIND_SCAN;
    endcase
  end

  assign exclusive = (family == FAMILY_EXCLUSIVE[1:0]);

  // ==========================================================================
  // Lane selects and fill
  // ==========================================================================

  // Butterfly level b+1 and inverse butterfly level 12-b both use stride 2^b.
  always_comb begin
    logic [5:0] lane;
    logic [5:0] below;
    logic       wraps;

    for (int i = 0; i < LANES; i++) begin
      lane = 6'(i);
      for (int b = 0; b < 6; b++) begin
        below = 6'((1 << b) - 1);
        lane_select[i][b] = (xor_op & offset[b])
                          | (broadcast_op & (lane[b] ^ offset[b]));
        lane_select[i][11-b] = rotate_op
                             & (offset[b] ^ ((lane & below) < (offset & below)));
      end
      lane_select[i][0]  = lane_select[i][0]  | (quad_op & quad_level1[i % 4]);
      lane_select[i][1]  = lane_select[i][1]  | (quad_op & quad_level2[i % 4]);
      lane_select[i][11] = lane_select[i][11] | (quad_op & quad_level12[i % 4]);

      // lanes whose source lies past the wave edge
      wraps        = ({1'b0, offset} + 7'(i)) > 7'd63;
      lane_fill[i] = (shift_up & (beyond | ((offset != 6'd0) & ~wraps)))
                   | (shift_down & (beyond | wraps));
    end
  end

  // ==========================================================================
  // Per tile
  // ==========================================================================

  always_comb begin
    for (int t = 0; t < TILES; t++) begin
      for (int j = 0; j < TILE_LANES; j++) begin
        for (int l = 0; l < LEVELS; l++) begin
          select[t][4*l + j] = lane_select[4*t + j][l];
        end
        partner_select[t][j] = lane_select[4*(t ^ 8) + j][5];
        fill[t][j]           = lane_fill[4*t + j];
      end
    end
  end

endmodule
