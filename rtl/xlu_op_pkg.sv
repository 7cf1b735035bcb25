// ============================================================================
// xlu_op_pkg.sv
// Queued operation fields of the top control
// ============================================================================

package xlu_op_pkg;

  // ==========================================================================
  // Queued operation
  // ==========================================================================

  // For a quad permute, route holds the pattern in a queue slot and the
  // selects {level 12, level 2, level 1} in dec. Other permutes keep
  // {beyond, offset} in its low seven bits.
  typedef struct packed {
    logic [3:0]  tag;
    logic        null_op;
    logic [1:0]  family;
    logic [2:0]  variant;
    logic        init;
    logic [11:0] route;
    logic [3:0]  source;
    logic        load_en;
    logic [3:0]  load_entry;
    logic [3:0]  merge;
    logic        save_en;
    logic [3:0]  save_entry;
    logic [63:0] mask;
    logic [31:0] initial_value;
  } op_entry_t;

  // route fields
  localparam int ROUTE_BEYOND  = 6;
  localparam int ROUTE_LEVEL1  = 0;
  localparam int ROUTE_LEVEL2  = 4;
  localparam int ROUTE_LEVEL12 = 8;

  // ==========================================================================
  // Quad permute route
  // ==========================================================================

  // Level 1 places each input on a carrier, level 2 moves a carrier onto a
  // slot of its own parity, and level 12 lets each output of a pair read
  // either slot of the pair. The first of the 16 slot choices in which no
  // carrier is asked for two values is taken, and every pattern has one.
  function automatic logic [11:0] quad_route(input logic [7:0] pattern);
    logic [1:0] wanted  [4];
    logic [1:0] carried [4];
    logic [3:0] used;
    logic [3:0] held;
    logic [3:0] level1;
    logic [3:0] level2;
    logic [3:0] level12;
    logic [1:0] value;
    logic [1:0] slot;
    logic [1:0] carrier;
    logic       fits;
    logic       found;

    found      = 1'b0;
    quad_route = '0;
    for (int option = 0; option < 16; option++) begin
      level12 = 4'(option);
      level2  = '0;
      level1  = '0;
      used    = '0;
      held    = '0;
      fits    = 1'b1;
      for (int q = 0; q < 4; q++) begin
        wanted[q]  = '0;
        carried[q] = '0;
      end

      // outputs to slots
      for (int q = 0; q < 4; q++) begin
        value = pattern[2*q +: 2];
        slot  = 2'(q) ^ {1'b0, level12[q]};
        if (used[slot] && (wanted[slot] != value)) begin
          fits = 1'b0;
        end
        used[slot]   = 1'b1;
        wanted[slot] = value;
      end

      // slots to carriers
      for (int s = 0; s < 4; s++) begin
        if (used[s]) begin
          carrier = {wanted[s][1], 1'(s)};
          if (held[carrier] && (carried[carrier] != wanted[s])) begin
            fits = 1'b0;
          end
          held[carrier]    = 1'b1;
          carried[carrier] = wanted[s];
          level2[s]        = carrier[1] ^ 1'(s >> 1);
        end
      end

      // inputs to carriers
      for (int c = 0; c < 4; c++) begin
        level1[c] = held[c] & (1'(c) ^ carried[c][0]);
      end

      if (fits && !found) begin
        found      = 1'b1;
        quad_route = {level12, level2, level1};
      end
    end
  endfunction

  // ==========================================================================
  // Tag order
  // ==========================================================================

  // a is newer than b
  function automatic logic newer(input logic [3:0] a, input logic [3:0] b);
    logic [3:0] distance;
    distance = a - b;
    newer = (distance != 4'd0) && (distance <= 4'd8);
  endfunction

endpackage
