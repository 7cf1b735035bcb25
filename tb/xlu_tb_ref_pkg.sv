// ============================================================================
// xlu_tb_ref_pkg.sv
// Reference behaviour of the unit at its ports
// ============================================================================

package xlu_tb_ref_pkg;

  import xlu_pkg::ENTRIES;

  // ==========================================================================
  // Sizes, latencies and codes
  // ==========================================================================

  localparam int LANES           = 64;
  localparam int QUEUE_DEPTH     = 8;
  localparam int PERMUTE_LATENCY = 8;
  localparam int SCAN_LATENCY    = 16;
  localparam int REDUCE_LATENCY  = 11;
  localparam int PERMUTE_READ_C  = 6;
  localparam int SCAN_READ_C     = 14;
  localparam int CONFLICT_BEATS  = SCAN_LATENCY - PERMUTE_LATENCY;

  localparam logic [2:0] FAMILY_PERMUTE   = 3'd0;
  localparam logic [2:0] FAMILY_INCLUSIVE = 3'd1;
  localparam logic [2:0] FAMILY_EXCLUSIVE = 3'd2;
  localparam logic [2:0] FAMILY_REDUCE    = 3'd3;

  localparam logic [2:0] VARIANT_XOR       = 3'd0;
  localparam logic [2:0] VARIANT_SHIFT_UP  = 3'd1;
  localparam logic [2:0] VARIANT_SHIFT_DN  = 3'd2;
  localparam logic [2:0] VARIANT_ROTATE    = 3'd3;
  localparam logic [2:0] VARIANT_BROADCAST = 3'd4;
  localparam logic [2:0] VARIANT_QUAD      = 3'd5;

  localparam logic [2:0] COMBINER_ADD  = 3'd0;
  localparam logic [2:0] COMBINER_SMIN = 3'd1;
  localparam logic [2:0] COMBINER_SMAX = 3'd2;
  localparam logic [2:0] COMBINER_UMIN = 3'd3;
  localparam logic [2:0] COMBINER_UMAX = 3'd4;
  localparam logic [2:0] COMBINER_FMIN = 3'd5;
  localparam logic [2:0] COMBINER_FMAX = 3'd6;

  localparam logic [31:0] QUIET_NAN = 32'h7FC0_0000;

  // status bits
  localparam int STATUS_OVERFLOW     = 0;
  localparam int STATUS_LATE_OP      = 1;
  localparam int STATUS_UNDECODED    = 2;
  localparam int STATUS_ORPHAN_BEAT  = 3;
  localparam int STATUS_MISSING_BEAT = 4;
  localparam int STATUS_BAD_CODE     = 5;
  localparam int STATUS_BAD_ENTRY    = 6;
  localparam int STATUS_CONFLICT     = 7;

  // operation kinds
  localparam int KIND_PERMUTE = 0;
  localparam int KIND_SCAN    = 1;
  localparam int KIND_REDUCE  = 2;
  localparam int KIND_NULL    = 3;

  // ==========================================================================
  // Types
  // ==========================================================================

  typedef logic [LANES*32-1:0] wave_t;

  typedef struct packed {
    logic [3:0]  tag;
    logic [5:0]  code;
    logic [7:0]  imm;
    logic        kscalar;
    logic        init;
    logic [3:0]  source;
    logic        load_en;
    logic [3:0]  load_entry;
    logic [3:0]  merge;
    logic        save_en;
    logic [3:0]  save_entry;
    logic [63:0] mask;
    logic [31:0] scalar;
  } operation_t;

  typedef struct {
    operation_t op;
    longint     arrival;
    bit         null_op;
  } queued_t;

  typedef struct {
    operation_t  op;
    int          kind;
    longint      beat;
    wave_t       data;
    wave_t       source;
    logic [63:0] source_known;
    wave_t       result;
    logic [63:0] result_known;
    bit          dropped;
  } flight_t;

  typedef struct {
    logic [3:0]  tag;
    int          kind;
    longint      beat;
    wave_t       data;
    logic [63:0] mask;
    logic [63:0] known;
  } result_t;

  typedef struct {
    logic [3:0]  tag;
    longint      beat;
    logic [31:0] data;
    bit          known;
  } value_t;

  // ==========================================================================
  // Lane functions
  // ==========================================================================

  function automatic logic [31:0] lane_of(wave_t wave, int lane);
    return wave[32*lane +: 32];
  endfunction

  function automatic bit is_nan(logic [31:0] value);
    return value[30:23] == 8'hFF && value[22:0] != 23'd0;
  endfunction

  // monotonic in the numeric order, -0 below +0
  function automatic logic [31:0] order_key(logic [31:0] value);
    return value[31] ? ~value : {1'b1, value[30:0]};
  endfunction

  function automatic logic [31:0] identity_of(logic [2:0] combiner);
    case (combiner)
      COMBINER_SMIN: return 32'h7FFF_FFFF;
      COMBINER_SMAX: return 32'h8000_0000;
      COMBINER_UMIN: return 32'hFFFF_FFFF;
      COMBINER_FMIN: return 32'h7F80_0000;
      COMBINER_FMAX: return 32'hFF80_0000;
      default:       return 32'h0000_0000;
    endcase
  endfunction

  function automatic logic [31:0] combine(logic [2:0] combiner, logic [31:0] a, logic [31:0] b);
    case (combiner)
      COMBINER_ADD:  return a + b;
      COMBINER_SMIN: return ($signed(a) < $signed(b)) ? a : b;
      COMBINER_SMAX: return ($signed(a) > $signed(b)) ? a : b;
      COMBINER_UMIN: return (a < b) ? a : b;
      COMBINER_UMAX: return (a > b) ? a : b;
      COMBINER_FMIN: begin
        if (is_nan(a) || is_nan(b))
          return QUIET_NAN;
        return (order_key(a) < order_key(b)) ? a : b;
      end
      COMBINER_FMAX: begin
        if (is_nan(a) || is_nan(b))
          return QUIET_NAN;
        return (order_key(a) > order_key(b)) ? a : b;
      end
      default: return 32'h0;
    endcase
  endfunction

  // ==========================================================================
  // Operation fields
  // ==========================================================================

  function automatic bit code_defined(logic [5:0] code);
    case (code[5:3])
      FAMILY_PERMUTE:   return code[2:0] <= VARIANT_QUAD;
      FAMILY_INCLUSIVE,
      FAMILY_EXCLUSIVE,
      FAMILY_REDUCE:    return code[2:0] != 3'd7;
      default:          return 1'b0;
    endcase
  endfunction

  function automatic int kind_of(logic [5:0] code);
    if (!code_defined(code))
      return KIND_NULL;
    case (code[5:3])
      FAMILY_PERMUTE: return KIND_PERMUTE;
      FAMILY_REDUCE:  return KIND_REDUCE;
      default:        return KIND_SCAN;
    endcase
  endfunction

  // fields checked by family, also for an undefined code
  function automatic bit entry_fault(operation_t op);
    bit merging;
    merging = op.code[5:3] == FAMILY_PERMUTE || op.code[5:3] == FAMILY_INCLUSIVE ||
              op.code[5:3] == FAMILY_EXCLUSIVE;
    if (op.source >= ENTRIES)
      return 1'b1;
    if (op.load_en && op.load_entry >= ENTRIES)
      return 1'b1;
    if (merging && op.merge >= ENTRIES)
      return 1'b1;
    if (merging && op.save_en && op.save_entry >= ENTRIES)
      return 1'b1;
    return 1'b0;
  endfunction

  function automatic logic [31:0] k_of(operation_t op);
    return op.kscalar ? op.scalar : {24'd0, op.imm};
  endfunction

  // source lane of result lane, -1 for a filled lane
  function automatic int source_lane(operation_t op, int lane);
    logic [31:0] k;
    int          amount;
    k      = k_of(op);
    amount = int'(k[5:0]);
    case (op.code[2:0])
      VARIANT_XOR:       return lane ^ amount;
      VARIANT_SHIFT_UP:  return (k >= 32'd64 || lane < amount) ? -1 : lane - amount;
      VARIANT_SHIFT_DN:  return (k >= 32'd64 || lane + amount > 63) ? -1 : lane + amount;
      VARIANT_ROTATE:    return (lane + amount) % LANES;
      VARIANT_BROADCAST: return amount;
      default:           return 4 * (lane / 4) + int'(op.imm[2*(lane%4) +: 2]);
    endcase
  endfunction

  // b newer than a
  function automatic bit tag_newer(logic [3:0] b, logic [3:0] a);
    logic [3:0] distance;
    distance = b - a;
    return distance >= 4'd1 && distance <= 4'd8;
  endfunction

  // ==========================================================================
  // Unit model, stepped once per clk edge
  // ==========================================================================

  class xlu_reference;

    logic [31:0] entry_value [ENTRIES][LANES];
    bit          entry_known [ENTRIES][LANES];

    queued_t     queue [$];
    flight_t     flight [$];
    result_t     expected_result [longint];
    value_t      expected_value [longint];

    longint      now;
    bit          enabled;
    longint      accept_from;
    longint      ignore_until;
    bit          last_beat_valid;
    logic [3:0]  last_beat_tag;
    int          removed_previous;
    logic [7:0]  status_set;
    logic [7:0]  status_maybe;
    logic [7:0]  pending_clear;
    logic [7:0]  uncertain_clear;

    int          executed;
    int          discarded;
    int          dropped;

    function new();
      for (int e = 0; e < ENTRIES; e++)
        for (int i = 0; i < LANES; i++) begin
          entry_value[e][i] = 32'h0;
          entry_known[e][i] = 1'b0;
        end
      now              = 0;
      enabled          = 1'b1;
      accept_from      = 64'h7FFF_FFFF_FFFF_FFFF;
      ignore_until     = 0;
      last_beat_valid  = 1'b0;
      last_beat_tag    = 4'd0;
      removed_previous = 0;
      status_set       = 8'h00;
      status_maybe     = 8'h00;
      pending_clear    = 8'h00;
      uncertain_clear  = 8'h00;
      executed         = 0;
      discarded        = 0;
      dropped          = 0;
    endfunction

    // ------------------------------------------------------------------------
    // Register file
    // ------------------------------------------------------------------------

    function void write_entry(int entry, wave_t value, logic [63:0] lanes, logic [63:0] known);
      for (int i = 0; i < LANES; i++)
        if (lanes[i]) begin
          entry_value[entry][i] = lane_of(value, i);
          entry_known[entry][i] = known[i];
        end
    endfunction

    function void forget_entry(int entry, logic [63:0] lanes);
      if (entry >= ENTRIES)
        return;
      for (int i = 0; i < LANES; i++)
        if (lanes[i])
          entry_known[entry][i] = 1'b0;
    endfunction

    function void read_entry(int entry, output wave_t value, output logic [63:0] known);
      for (int i = 0; i < LANES; i++) begin
        value[32*i +: 32] = entry_value[entry][i];
        known[i]          = entry_known[entry][i];
      end
    endfunction

    // ------------------------------------------------------------------------
    // Results
    // ------------------------------------------------------------------------

    function void compute_permute(inout flight_t f);
      wave_t       merge;
      logic [63:0] merge_known;
      int          from;
      read_entry(f.op.merge, merge, merge_known);
      for (int i = 0; i < LANES; i++) begin
        from = source_lane(f.op, i);
        if (!f.op.mask[i]) begin
          f.result[32*i +: 32] = lane_of(merge, i);
          f.result_known[i]    = merge_known[i];
        end else if (from < 0) begin
          f.result[32*i +: 32] = 32'h0;
          f.result_known[i]    = 1'b1;
        end else begin
          f.result[32*i +: 32] = lane_of(f.source, from);
          f.result_known[i]    = f.source_known[from];
        end
      end
    endfunction

    function void compute_scan(inout flight_t f);
      wave_t       merge;
      logic [63:0] merge_known;
      logic [2:0]  combiner;
      logic [31:0] prefix;
      logic [31:0] start;
      bit          prefix_known;
      bit          exclusive;
      combiner     = f.op.code[2:0];
      exclusive    = f.op.code[5:3] == FAMILY_EXCLUSIVE;
      prefix       = identity_of(combiner);
      prefix_known = 1'b1;
      read_entry(f.op.merge, merge, merge_known);
      for (int i = 0; i < LANES; i++) begin
        if (!exclusive && f.op.mask[i]) begin
          prefix       = combine(combiner, prefix, lane_of(f.source, i));
          prefix_known = prefix_known & f.source_known[i];
        end
        start = f.op.init ? lane_of(merge, i) : identity_of(combiner);
        if (f.op.mask[i]) begin
          f.result[32*i +: 32] = combine(combiner, start, prefix);
          f.result_known[i]    = prefix_known & (merge_known[i] | !f.op.init);
        end else begin
          f.result[32*i +: 32] = lane_of(merge, i);
          f.result_known[i]    = merge_known[i];
        end
        if (exclusive && f.op.mask[i]) begin
          prefix       = combine(combiner, prefix, lane_of(f.source, i));
          prefix_known = prefix_known & f.source_known[i];
        end
      end
    endfunction

    function void compute_reduce(input flight_t f);
      logic [2:0]  combiner;
      logic [31:0] total;
      bit          total_known;
      value_t      value;
      combiner    = f.op.code[2:0];
      total       = identity_of(combiner);
      total_known = 1'b1;
      for (int i = 0; i < LANES; i++)
        if (f.op.mask[i]) begin
          total       = combine(combiner, total, lane_of(f.source, i));
          total_known = total_known & f.source_known[i];
        end
      value.tag   = f.op.tag;
      value.beat  = f.beat;
      value.data  = combine(combiner, f.op.init ? f.op.scalar : identity_of(combiner), total);
      value.known = total_known;
      expected_value[f.beat + REDUCE_LATENCY] = value;
    endfunction

    function void schedule_result(input flight_t f, input int latency);
      result_t result;
      result.tag   = f.op.tag;
      result.kind  = f.kind;
      result.beat  = f.beat;
      result.data  = f.result;
      result.mask  = f.op.mask;
      result.known = f.result_known;
      expected_result[f.beat + latency] = result;
    endfunction

    // ------------------------------------------------------------------------
    // Pairing
    // ------------------------------------------------------------------------

    function void execute(operation_t op, wave_t data);
      flight_t f;
      f.op           = op;
      f.kind         = kind_of(op.code);
      f.beat         = now;
      f.data         = data;
      f.source       = '0;
      f.source_known = '0;
      f.result       = '0;
      f.result_known = '0;
      f.dropped      = 1'b0;
      if (f.kind == KIND_PERMUTE)
        foreach (flight[n])
          if (flight[n].kind == KIND_SCAN && flight[n].beat == now - CONFLICT_BEATS) begin
            f.dropped = 1'b1;
            status_set[STATUS_CONFLICT] = 1'b1;
            dropped++;
          end
      flight.push_back(f);
      executed++;
    endfunction

    function bit is_decoded(queued_t entry);
      return entry.arrival <= now - 2 && removed_previous <= 1;
    endfunction

    function void handle_beat(logic [3:0] tag, wave_t data, output int removed);
      bit      head_lost;
      queued_t entry;
      removed   = 0;
      head_lost = 1'b0;
      while (queue.size() > 0 && tag_newer(tag, queue[0].op.tag)) begin
        void'(queue.pop_front());
        removed++;
        head_lost = 1'b1;
        status_set[STATUS_MISSING_BEAT] = 1'b1;
        discarded++;
      end
      if (queue.size() > 0 && queue[0].op.tag == tag) begin
        entry = queue.pop_front();
        removed++;
        if (head_lost) begin
          // whether this also counts as undecoded is not stated
          status_maybe[STATUS_UNDECODED] = 1'b1;
          discarded++;
        end else if (!is_decoded(entry)) begin
          status_set[STATUS_UNDECODED] = 1'b1;
          discarded++;
        end else if (!entry.null_op)
          execute(entry.op, data);
      end else
        status_set[STATUS_ORPHAN_BEAT] = 1'b1;
      last_beat_valid = 1'b1;
      last_beat_tag   = tag;
    endfunction

    function void handle_operation(operation_t op, int queued_at_start, bit beat_valid,
                                   logic [3:0] beat_tag, bit last_valid, logic [3:0] last_tag);
      queued_t entry;
      bit      late;
      late = (last_valid && !tag_newer(op.tag, last_tag)) || (beat_valid && !tag_newer(op.tag, beat_tag));
      // With eight queued ahead of their beats, the next tag is nine past
      // the last beat, so an overflow may count as late as well.
      if (queued_at_start >= QUEUE_DEPTH) begin
        status_set[STATUS_OVERFLOW] = 1'b1;
        if (late)
          status_maybe[STATUS_LATE_OP] = 1'b1;
        return;
      end
      if (late) begin
        status_set[STATUS_LATE_OP] = 1'b1;
        return;
      end
      entry.op      = op;
      entry.arrival = now;
      entry.null_op = !code_defined(op.code) || entry_fault(op);
      if (!code_defined(op.code))
        status_set[STATUS_BAD_CODE] = 1'b1;
      if (entry_fault(op))
        status_set[STATUS_BAD_ENTRY] = 1'b1;
      queue.push_back(entry);
    endfunction

    // ------------------------------------------------------------------------
    // One clk edge
    // ------------------------------------------------------------------------

    function void step(longint edge_index, bit op_valid, operation_t op,
                       bit beat_valid, logic [3:0] beat_tag, wave_t beat_data);
      int         queued_at_start;
      int         removed;
      bit         accepting;
      bit         last_valid;
      logic [3:0] last_tag;
      flight_t    f;
      now = edge_index;

      // W1 from the result register, then W0, so W0 wins
      foreach (flight[n]) begin
        if (flight[n].op.save_en && !flight[n].dropped &&
            ((flight[n].kind == KIND_PERMUTE && flight[n].beat + PERMUTE_LATENCY == now) ||
             (flight[n].kind == KIND_SCAN && flight[n].beat + SCAN_LATENCY == now)))
          write_entry(flight[n].op.save_entry, flight[n].result, flight[n].op.mask, flight[n].result_known);
      end
      foreach (flight[n])
        if (flight[n].beat + 1 == now && flight[n].op.load_en)
          write_entry(flight[n].op.load_entry, flight[n].data, '1, '1);

      // reads A, B and C
      foreach (flight[n]) begin
        f = flight[n];
        if (f.beat + 1 == now) begin
          read_entry(f.op.source, f.source, f.source_known);
          if (f.kind == KIND_REDUCE)
            compute_reduce(f);
        end
        if (f.kind == KIND_PERMUTE && f.beat + PERMUTE_READ_C == now) begin
          compute_permute(f);
          if (!f.dropped)
            schedule_result(f, PERMUTE_LATENCY);
        end
        if (f.kind == KIND_SCAN && f.beat + SCAN_READ_C == now) begin
          compute_scan(f);
          schedule_result(f, SCAN_LATENCY);
        end
        flight[n] = f;
      end
      while (flight.size() > 0 && flight[0].beat + SCAN_LATENCY < now)
        void'(flight.pop_front());

      // While ENABLE is 0 the queue stays empty and no beat is remembered,
      // as after a core reset. Operations paired before run on.
      if (!enabled) begin
        queue.delete();
        last_beat_valid = 1'b0;
      end

      // pairing against the queue at the start of the cycle
      accepting       = enabled && now >= accept_from;
      queued_at_start = queue.size();
      last_valid      = last_beat_valid;
      last_tag        = last_beat_tag;
      removed         = 0;
      if (accepting && beat_valid)
        handle_beat(beat_tag, beat_data, removed);
      if (accepting && op_valid)
        handle_operation(op, queued_at_start, beat_valid, beat_tag, last_valid, last_tag);
      removed_previous = removed;
    endfunction

    // ------------------------------------------------------------------------
    // Resets and configuration
    // ------------------------------------------------------------------------

    // The reset reaches the core a few edges after rst_n falls, so whatever
    // queued or running operations could still write is no longer known.
    function void core_reset();
      foreach (queue[n])
        if (queue[n].op.load_en)
          forget_entry(queue[n].op.load_entry, '1);
      foreach (flight[n]) begin
        if (flight[n].op.load_en && flight[n].beat + 1 >= now)
          forget_entry(flight[n].op.load_entry, '1);
        if (flight[n].op.save_en && flight[n].kind != KIND_REDUCE)
          forget_entry(flight[n].op.save_entry, flight[n].op.mask);
      end
      queue.delete();
      flight.delete();
      expected_result.delete();
      expected_value.delete();
      last_beat_valid  = 1'b0;
      removed_previous = 0;
      status_set       = 8'h00;
      status_maybe     = 8'h00;
      enabled          = 1'b1;
      accept_from      = 64'h7FFF_FFFF_FFFF_FFFF;
      ignore_until     = now + 4;
      hold_pending_clear();
    endfunction

    function void core_release(longint first_edge);
      accept_from = first_edge;
    endfunction

    function void clear_status(logic [7:0] bits);
      status_set   = status_set & ~bits;
      status_maybe = status_maybe & ~bits;
    endfunction

    // core copy of CTRL.ENABLE, once its transfer has closed
    function void set_enable(bit value);
      enabled = value;
    endfunction

    // Clears wait in the APB domain until a transfer carries them. Those
    // written while the core end is in reset go with the resend after it.
    function void request_clear(logic [7:0] bits);
      pending_clear = pending_clear | bits;
    endfunction

    // A clear still pending when a reset falls may already be on its way in
    // a transfer that the reset abandons, so whether it acts is left open.
    function void hold_pending_clear();
      uncertain_clear = uncertain_clear | pending_clear;
      pending_clear   = 8'h00;
    endfunction

    function void apb_reset();
      hold_pending_clear();
    endfunction

    // SYNC.BUSY has read 0, so every clear written before has acted
    function void transfer_closed();
      clear_status(pending_clear);
      status_maybe    = status_maybe | (status_set & uncertain_clear);
      status_set      = status_set & ~uncertain_clear;
      pending_clear   = 8'h00;
      uncertain_clear = 8'h00;
    endfunction

    function bit idle();
      return queue.size() == 0 && flight.size() == 0 &&
             expected_result.size() == 0 && expected_value.size() == 0;
    endfunction

  endclass

endpackage
