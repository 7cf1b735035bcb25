// ============================================================================
// xlu_op_queue.sv
// Operation queue, head decode register and beat pairing
// ============================================================================

module xlu_op_queue
  import xlu_pkg::*;
  import xlu_op_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   reset,
  input  logic                                   test_mode,
  input  logic                                   enable,

  input  logic                                   op_valid,
  input  op_entry_t                              op_entry,
  input  logic                                   op_bad_code,
  input  logic                                   op_bad_entry,

  input  logic                                   opnd_valid,
  input  logic [3:0]                             opnd_tag,

  output op_entry_t                              dec,
  output logic [1:0]                             kind,
  output logic                                   execute,

  output logic                                   leave,
  output logic                                   dec_gate,
  output op_entry_t [1:0]                        candidate_op,
  output logic [1:0][TILES-1:0][LEVELS*4-1:0]    candidate_select,
  output logic [1:0][TILES-1:0][TILE_LANES-1:0]  candidate_partner_select,
  output logic [1:0][TILES-1:0][TILE_LANES-1:0]  candidate_fill,
  output logic [1:0][1:0]                        candidate_kind,
  output logic [1:0]                             candidate_exclusive,

  output logic                                   overflow,
  output logic                                   late_op,
  output logic                                   undecoded,
  output logic                                   orphan_beat,
  output logic                                   missing_beat,
  output logic                                   bad_code,
  output logic                                   bad_entry
);

  localparam int DEPTH = 8;

  op_entry_t              slot [DEPTH];
  logic [2:0]             head;
  logic [3:0]             count;
  logic [3:0]             last_tag;
  logic                   seen;
  logic                   dec_valid;

  logic                   flush;
  logic                   beat;
  logic                   arrival;
  logic                   full;
  logic                   late;
  logic                   queued;
  logic [2:0]             tail;
  logic [DEPTH-1:0]       write_slot;

  typedef struct packed {
    logic [DEPTH:0] removed;
    logic [2:0]     head;
    logic [3:0]     count;
    logic           dec_valid;
    logic           leave_one;
    logic           matched;
    logic           missing;
  } outcome_t;

  logic [DEPTH-1:0][3:0]  position_tag;
  logic [DEPTH-1:0][3:0]  order_next;
  logic [DEPTH-1:0]       present;
  outcome_t [15:0]        outcome;
  outcome_t               idle;
  outcome_t               chosen;
  op_entry_t              head_op;
  op_entry_t              second_op;
  op_entry_t              dec_load;
  logic                   dec_hold;
  logic                   dec_clk;

  // ==========================================================================
  // Arrivals
  // ==========================================================================

  // While the core's copy of CTRL.ENABLE is 0 the queue is emptied and the
  // last beat forgotten, as in reset, so that the scheduler's stream finds
  // the queue in step when the unit is enabled again. Operations already
  // paired with their beats are past the queue and complete.
  assign flush   = reset | ~enable;
  assign beat    = opnd_valid & ~flush;
  assign arrival = op_valid & ~flush;

  assign full = count[3];
  assign late = (seen & ~newer(op_entry.tag, last_tag))
              | (beat & ~newer(op_entry.tag, opnd_tag));
  assign queued = arrival & ~full & ~late;
  assign tail   = head + count[2:0];

  // The tail slot is free whenever the queue is not full, so it is written
  // without waiting for the late check, which keeps the beat tag off the gate
  // enables.
  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      write_slot[e] = arrival & ~full & (tail == 3'(e));
    end
  end

  for (genvar e = 0; e < DEPTH; e++) begin : g_slot
    logic      slot_clk;
    op_entry_t stored;

    xlu_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_slot[e]),
      .test_enable (test_mode),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      stored <= op_entry;
    end

    assign slot[e] = stored;
  end

  // ==========================================================================
  // Beat against the queue
  // ==========================================================================

  // The beat tag arrives 315 ps into the cycle at the north-west corner, so
  // the outcome of a beat, down to the next head, count and decode register
  // control, is settled from registers for each of the sixteen tags it can
  // carry. The tag only selects one outcome, and the beat valid picks it over
  // the idle one. Tags are also kept in queue order, which takes the head
  // rotation off the path.
  always_comb begin
    logic [DEPTH-1:0] older;
    logic [DEPTH-1:0] same;
    logic [DEPTH-1:0] stale;
    logic [DEPTH-1:0] first;
    logic [DEPTH-1:0] leaving;
    logic [DEPTH-1:0] span;
    logic [DEPTH:0]   removed;

    for (int p = 0; p < DEPTH; p++) begin
      present[p] = (4'(p) < count);
    end

    for (int v = 0; v < 16; v++) begin
      // stale prefix, then the next operation
      for (int p = 0; p < DEPTH; p++) begin
        older[p] = present[p] & newer(4'(v), position_tag[p]);
        same[p]  = present[p] & (position_tag[p] == 4'(v));
      end
      for (int p = 0; p < DEPTH; p++) begin
        span     = DEPTH'((2 << p) - 1);
        stale[p] = &(older | ~span);
        if (p == 0) begin
          first[p] = ~older[p];
        end else begin
          first[p] = stale[p-1] & ~older[p];
        end
        leaving[p] = stale[p] | (first[p] & same[p]);
      end

      // leaving is a prefix, so it marks exactly one removal count
      for (int r = 0; r <= DEPTH; r++) begin
        if (r == 0) begin
          removed[r] = ~leaving[0];
        end else if (r == DEPTH) begin
          removed[r] = leaving[DEPTH-1];
        end else begin
          removed[r] = leaving[r-1] & ~leaving[r];
        end
      end
      outcome[v].removed = removed;
      outcome[v].matched = |(first & same);
      outcome[v].missing = stale[0];

      // pointers after the removal
      outcome[v].head  = '0;
      outcome[v].count = '0;
      for (int r = 0; r <= DEPTH; r++) begin
        outcome[v].head  = outcome[v].head  | ({3{removed[r]}} & (head + 3'(r)));
        outcome[v].count = outcome[v].count | ({4{removed[r]}} & (count - 4'(r)));
      end

      // decode register control
      outcome[v].leave_one = removed[1];
      if (removed[0]) begin
        outcome[v].dec_valid = dec_valid | present[0];
      end else if (removed[1]) begin
        outcome[v].dec_valid = present[1];
      end else begin
        outcome[v].dec_valid = 1'b0;
      end
    end
  end

  // nothing leaves without a beat
  always_comb begin
    idle           = '0;
    idle.removed   = (DEPTH+1)'(1);
    idle.head      = head;
    idle.count     = count;
    idle.dec_valid = dec_valid | present[0];
  end

  assign chosen = beat ? outcome[opnd_tag] : idle;

  // The head is decoded when dec holds it, so one tag compare decides.
  assign execute = beat & dec_valid & (dec.tag == opnd_tag) & ~dec.null_op;

  // ==========================================================================
  // Pointers, queue order and last beat
  // ==========================================================================

  // Positions past the new count are not present, so every one of them may
  // take the arriving tag. The source position is held in an unsigned
  // variable because a size cast of an int stays signed, and 3'(4) to 3'(7)
  // would then index below zero.
  always_comb begin
    logic [3:0] moved;
    logic [2:0] position;

    order_next = '0;
    for (int r = 0; r <= DEPTH; r++) begin
      for (int p = 0; p < DEPTH; p++) begin
        moved    = op_entry.tag;
        position = 3'(p + r);
        if ((p + r < DEPTH) && (4'(p + r) < count)) begin
          moved = position_tag[position];
        end
        order_next[p] = order_next[p] | ({4{chosen.removed[r]}} & moved);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (flush) begin
      head  <= '0;
      count <= '0;
      seen  <= 1'b0;
    end else begin
      head  <= chosen.head;
      count <= chosen.count + 4'(queued);
      if (beat) begin
        seen <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    position_tag <= order_next;
  end

  always_ff @(posedge clk) begin
    if (beat) begin
      last_tag <= opnd_tag;
    end
  end

  // ==========================================================================
  // Head decode register
  // ==========================================================================

  // The quad selects are derived here, ahead of the late select, because
  // the enqueue path from op_imm has no room for them.
  function automatic op_entry_t settle(input op_entry_t queued_op);
    settle = queued_op;
    if ((queued_op.family == FAMILY_PERMUTE[1:0]) && (queued_op.variant == PERMUTE_QUAD)) begin
      settle.route = quad_route(queued_op.route[7:0]);
    end
  endfunction

  assign head_op   = settle(slot[head]);
  assign second_op = settle(slot[head + 3'd1]);

  // A beat that removes the head alone brings in the second entry. Any
  // other case holds a valid dec, takes the head into an invalid one, or
  // leaves dec invalid. The column copies register both candidates and the
  // choice, and select after their registers.
  assign candidate_op[0] = head_op;
  assign candidate_op[1] = second_op;
  assign leave           = chosen.leave_one;

  assign dec_load = chosen.leave_one ? second_op : head_op;
  assign dec_hold = dec_valid & ~chosen.leave_one;

  always_ff @(posedge clk) begin
    if (flush) begin
      dec_valid <= 1'b0;
    end else begin
      dec_valid <= chosen.dec_valid;
    end
  end

  // The gate opens whenever the queue holds an entry, so no beat-timed signal
  // reaches its enable. An empty queue never leaves dec valid.
  assign dec_gate = |count;

  xlu_clock_gate u_dec_gate (
    .clk         (clk),
    .enable      (dec_gate),
    .test_enable (test_mode),
    .gated_clk   (dec_clk)
  );

  always_ff @(posedge dec_clk) begin
    if (!dec_hold) begin
      dec <= dec_load;
    end
  end

  // ==========================================================================
  // Head settings
  // ==========================================================================

  // The network settings of the head and second entries are expanded ahead
  // of the column copies' registers, so only a 2:1 select lies between those
  // flops and the tiles' select inputs. A select expanded after dec missed
  // setup by 293 ps at SS into the east column (run P7).
  typedef struct packed {
    logic [TILES-1:0][LEVELS*4-1:0]   select;
    logic [TILES-1:0][TILE_LANES-1:0] partner_select;
    logic [TILES-1:0][TILE_LANES-1:0] fill;
    logic [1:0]                       kind;
    logic                             exclusive;
  } settings_t;

  settings_t  head_settings;
  settings_t  second_settings;
  logic [1:0] kind_load;

  xlu_select_expand u_head_expand (
    .family         (head_op.family),
    .variant        (head_op.variant),
    .route          (head_op.route),
    .select         (head_settings.select),
    .partner_select (head_settings.partner_select),
    .fill           (head_settings.fill),
    .kind           (head_settings.kind),
    .exclusive      (head_settings.exclusive)
  );

  xlu_select_expand u_second_expand (
    .family         (second_op.family),
    .variant        (second_op.variant),
    .route          (second_op.route),
    .select         (second_settings.select),
    .partner_select (second_settings.partner_select),
    .fill           (second_settings.fill),
    .kind           (second_settings.kind),
    .exclusive      (second_settings.exclusive)
  );

  assign candidate_select[0]         = head_settings.select;
  assign candidate_select[1]         = second_settings.select;
  assign candidate_partner_select[0] = head_settings.partner_select;
  assign candidate_partner_select[1] = second_settings.partner_select;
  assign candidate_fill[0]           = head_settings.fill;
  assign candidate_fill[1]           = second_settings.fill;
  assign candidate_kind[0]           = head_settings.kind;
  assign candidate_kind[1]           = second_settings.kind;
  assign candidate_exclusive[0]      = head_settings.exclusive;
  assign candidate_exclusive[1]      = second_settings.exclusive;

  // The settings registers are held in the top, a copy for each column of
  // tiles, and only the kind is kept here for the result tracking.
  assign kind_load = chosen.leave_one ? second_settings.kind : head_settings.kind;

  always_ff @(posedge dec_clk) begin
    if (!dec_hold) begin
      kind <= kind_load;
    end
  end

  // ==========================================================================
  // Errors
  // ==========================================================================

  assign overflow     = arrival & full;
  assign late_op      = arrival & late;
  assign bad_code     = queued & op_bad_code;
  assign bad_entry    = queued & op_bad_entry;
  assign missing_beat = chosen.missing;
  assign undecoded    = chosen.matched & (chosen.missing | ~dec_valid);
  assign orphan_beat  = beat & ~chosen.matched;

endmodule
