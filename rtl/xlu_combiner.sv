// ============================================================================
// xlu_combiner.sv
// Scan combiner for add, min and max
// ============================================================================

module xlu_combiner
  import xlu_pkg::*;
(
  input  logic [2:0]  combiner,
  input  logic [31:0] left,
  input  logic [31:0] right,
  output logic [31:0] result
);

  localparam int WIDTH         = 32;
  localparam int PREFIX_LEVELS = 5;

  // ==========================================================================
  // Decode
  // ==========================================================================

  logic is_add;
  logic is_signed;
  logic is_float;
  logic is_maximum;
  logic flip_sign;
  logic carry_in;

  assign is_add     = (combiner == COMBINE_ADD);
  assign is_signed  = (combiner == COMBINE_SMIN) || (combiner == COMBINE_SMAX);
  assign is_float   = (combiner == COMBINE_FMIN) || (combiner == COMBINE_FMAX);
  assign is_maximum = (combiner == COMBINE_SMAX) || (combiner == COMBINE_UMAX) || (combiner == COMBINE_FMAX);
  assign flip_sign  = is_signed || is_float;
  assign carry_in   = !is_add;

  // ==========================================================================
  // Operands
  // ==========================================================================

  // A compare adds the left key to the inverted right key. The keys flip
  // the sign bit of signed and float values. The magnitude inversion of a
  // negative float is applied to the carry out instead of to 31 inputs,
  // which keeps the sign bits off a wide fanout ahead of the carry network.
  logic [WIDTH-1:0] operand_left;
  logic [WIDTH-1:0] operand_right;

  assign operand_left[WIDTH-2:0]  = left[WIDTH-2:0];
  assign operand_right[WIDTH-2:0] = right[WIDTH-2:0] ^ {(WIDTH - 1){carry_in}};
  assign operand_left[WIDTH-1]    = left[WIDTH-1] ^ flip_sign;
  assign operand_right[WIDTH-1]   = right[WIDTH-1] ^ flip_sign ^ carry_in;

  // ==========================================================================
  // Kogge-Stone carry network
  // ==========================================================================

  // The network runs on transmit (a or b) instead of propagate, so the
  // operand inversion is the only XOR ahead of it. The sum forms its own.
  logic [PREFIX_LEVELS:0][WIDTH-1:0] group_generate;
  logic [PREFIX_LEVELS:0][WIDTH-1:0] group_transmit;
  logic [WIDTH:0]                    carry;

  assign group_generate[0] = operand_left & operand_right;
  assign group_transmit[0] = operand_left | operand_right;

  for (genvar level = 0; level < PREFIX_LEVELS; level++) begin : g_level
    localparam int SPAN = 1 << level;

    for (genvar i = 0; i < WIDTH; i++) begin : g_bit
      if (i >= SPAN) begin : g_merge
        assign group_generate[level+1][i] = group_generate[level][i] | (group_transmit[level][i] & group_generate[level][i-SPAN]);
        assign group_transmit[level+1][i] = group_transmit[level][i] & group_transmit[level][i-SPAN];
      end else begin : g_pass
        assign group_generate[level+1][i] = group_generate[level][i];
        assign group_transmit[level+1][i] = group_transmit[level][i];
      end
    end
  end

  assign carry[0] = carry_in;

  for (genvar i = 0; i < WIDTH; i++) begin : g_carry
    assign carry[i+1] = group_generate[PREFIX_LEVELS][i] | (group_transmit[PREFIX_LEVELS][i] & carry_in);
  end

  // ==========================================================================
  // NaN detection
  // ==========================================================================

  logic left_nan;
  logic right_nan;
  logic float_nan;

  assign left_nan  = (&left[30:23]) && (|left[22:0]);
  assign right_nan = (&right[30:23]) && (|right[22:0]);
  assign float_nan = is_float && (left_nan || right_nan);

  // ==========================================================================
  // Select
  // ==========================================================================

  // The carry out reports the left key at or above the right key. Both
  // candidates are chosen ahead of it, so the carry drives only the final
  // mux. Equal magnitudes under one sign are equal values, so either side
  // may be taken on equality.
  logic             both_negative_float;
  logic             left_on_carry;
  logic [WIDTH-1:0] sum;
  logic [WIDTH-1:0] carry_choice;
  logic [WIDTH-1:0] borrow_choice;

  assign both_negative_float = is_float && left[WIDTH-1] && right[WIDTH-1];
  assign left_on_carry       = is_maximum ^ both_negative_float;
  assign sum                 = operand_left ^ operand_right ^ carry[WIDTH-1:0];

  always_comb begin
    if (float_nan) begin
      carry_choice  = CANONICAL_NAN;
      borrow_choice = CANONICAL_NAN;
    end else if (left_on_carry) begin
      carry_choice  = left;
      borrow_choice = right;
    end else begin
      carry_choice  = right;
      borrow_choice = left;
    end
  end

  always_comb begin
    if (is_add) begin
      result = sum;
    end else if (carry[WIDTH]) begin
      result = carry_choice;
    end else begin
      result = borrow_choice;
    end
  end

endmodule
