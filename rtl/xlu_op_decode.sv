// ============================================================================
// xlu_op_decode.sv
// Operation fields to compact queue entry
// ============================================================================

module xlu_op_decode
  import xlu_pkg::*;
  import xlu_op_pkg::*;
(
  input  logic [3:0]  op_tag,
  input  logic [5:0]  op_code,
  input  logic [7:0]  op_imm,
  input  logic        op_kscalar,
  input  logic        op_init,
  input  logic [3:0]  op_source,
  input  logic        op_load_en,
  input  logic [3:0]  op_load_entry,
  input  logic [3:0]  op_merge,
  input  logic        op_save_en,
  input  logic [3:0]  op_save_entry,
  input  logic [63:0] op_mask,
  input  logic [31:0] op_scalar,
  output op_entry_t   entry,
  output logic        bad_code,
  output logic        bad_entry
);

  localparam logic [3:0] ENTRY_LIMIT = 4'(ENTRIES);

  // ==========================================================================
  // Fields
  // ==========================================================================

  logic [2:0]  family;
  logic [2:0]  variant;
  logic        writes_result;
  logic [31:0] amount;
  logic        beyond;
  logic [5:0]  offset;

  assign family  = op_code[5:3];
  assign variant = op_code[2:0];

  // undefined codes
  always_comb begin
    case (family)
      FAMILY_PERMUTE:   bad_code = (variant > PERMUTE_QUAD);
      FAMILY_INCLUSIVE: bad_code = (variant == 3'd7);
      FAMILY_EXCLUSIVE: bad_code = (variant == 3'd7);
      FAMILY_REDUCE:    bad_code = (variant == 3'd7);
      default:          bad_code = 1'b1;
    endcase
  end

  // entry numbers in use
  assign writes_result = (family < FAMILY_REDUCE);

  assign bad_entry = (op_source >= ENTRY_LIMIT)
                   | (op_load_en & (op_load_entry >= ENTRY_LIMIT))
                   | (writes_result & (op_merge >= ENTRY_LIMIT))
                   | (writes_result & op_save_en & (op_save_entry >= ENTRY_LIMIT));

  // k and the rotation that serves it
  assign amount = op_kscalar ? op_scalar : {24'd0, op_imm};
  assign beyond = |amount[31:6];
  assign offset = (variant == PERMUTE_SHIFT_UP) ? (6'd0 - amount[5:0]) : amount[5:0];

  // entry
  always_comb begin
    entry.tag           = op_tag;
    entry.null_op       = bad_code | bad_entry;
    entry.family        = family[1:0];
    entry.variant       = variant;
    entry.init          = op_init;
    entry.route         = {5'd0, beyond, offset};
    entry.source        = op_source;
    entry.load_en       = op_load_en;
    entry.load_entry    = op_load_entry;
    entry.merge         = op_merge;
    entry.save_en       = op_save_en & writes_result;
    entry.save_entry    = op_save_entry;
    entry.mask          = op_mask;
    entry.initial_value = op_init ? op_scalar : identity(variant);
    if ((family == FAMILY_PERMUTE) && (variant == PERMUTE_QUAD)) begin
      entry.route = {4'd0, op_imm};
    end
  end

endmodule
