// ============================================================================
// xlu_pkg.sv
// Shared sizes and codes of the unit
// ============================================================================

package xlu_pkg;

  // sizes
  localparam int ENTRIES    = 4;
  localparam int LANES      = 64;
  localparam int TILES      = 16;
  localparam int TILE_LANES = 4;
  localparam int LEVELS     = 12;

  // operation families, op_code[5:3]
  localparam logic [2:0] FAMILY_PERMUTE   = 3'd0;
  localparam logic [2:0] FAMILY_INCLUSIVE = 3'd1;
  localparam logic [2:0] FAMILY_EXCLUSIVE = 3'd2;
  localparam logic [2:0] FAMILY_REDUCE    = 3'd3;

  // permute variants, op_code[2:0]
  localparam logic [2:0] PERMUTE_XOR       = 3'd0;
  localparam logic [2:0] PERMUTE_SHIFT_UP  = 3'd1;
  localparam logic [2:0] PERMUTE_SHIFT_DN  = 3'd2;
  localparam logic [2:0] PERMUTE_ROTATE    = 3'd3;
  localparam logic [2:0] PERMUTE_BROADCAST = 3'd4;
  localparam logic [2:0] PERMUTE_QUAD      = 3'd5;

  // combiners, op_code[2:0] of a scan or reduction
  localparam logic [2:0] COMBINE_ADD  = 3'd0;
  localparam logic [2:0] COMBINE_SMIN = 3'd1;
  localparam logic [2:0] COMBINE_SMAX = 3'd2;
  localparam logic [2:0] COMBINE_UMIN = 3'd3;
  localparam logic [2:0] COMBINE_UMAX = 3'd4;
  localparam logic [2:0] COMBINE_FMIN = 3'd5;
  localparam logic [2:0] COMBINE_FMAX = 3'd6;

  // tile operation kinds, ctl_kind
  localparam logic [1:0] KIND_PERMUTE = 2'd0;
  localparam logic [1:0] KIND_SCAN    = 2'd1;
  localparam logic [1:0] KIND_REDUCE  = 2'd2;

  // canonical quiet NaN
  localparam logic [31:0] CANONICAL_NAN = 32'h7FC0_0000;

  // identity of each combiner
  function automatic logic [31:0] identity(input logic [2:0] combiner);
    case (combiner)
      COMBINE_SMIN: identity = 32'h7FFF_FFFF;
      COMBINE_SMAX: identity = 32'h8000_0000;
      COMBINE_UMIN: identity = 32'hFFFF_FFFF;
      COMBINE_FMIN: identity = 32'h7F80_0000;
      COMBINE_FMAX: identity = 32'hFF80_0000;
      default:      identity = 32'h0000_0000;
    endcase
  endfunction

endpackage
