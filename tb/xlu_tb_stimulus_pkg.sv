// ============================================================================
// xlu_tb_stimulus_pkg.sv
// Random operations, waves and schedules for the testbench
// ============================================================================

package xlu_tb_stimulus_pkg;

  import xlu_pkg::ENTRIES;
  import xlu_tb_ref_pkg::*;

  typedef struct {
    logic [3:0] tag;
    wave_t      data;
  } beat_t;

  // merge entries below, source entries above
  localparam int MERGE_ENTRIES  = ENTRIES / 2;
  localparam int SOURCE_ENTRIES = ENTRIES - MERGE_ENTRIES;

  int    failures      = 0;
  string first_failure = "";

  function automatic void fail(string reason);
    failures++;
    if (failures == 1)
      first_failure = reason;
    $display("BENCH FAIL: %s", reason);
    $error("%s", reason);
  endfunction

  // Methods of a class are not inlined into the bench's processes, which
  // keeps its build small.
  class xlu_stimulus;

    xlu_reference model;
    longint       now;
    operation_t   scheduled_op [longint];
    beat_t        scheduled_beat [longint];
    int           beat_kind [longint];
    logic [3:0]   next_tag;

    function new(xlu_reference reference);
      model    = reference;
      now      = 0;
      next_tag = 4'($urandom);
    endfunction

    // ------------------------------------------------------------------------
    // Words, waves and operations
    // ------------------------------------------------------------------------

    function operation_t idle_operation();
      logic [159:0] noise;
      noise = {$urandom, $urandom, $urandom, $urandom, $urandom};
      return noise[$bits(operation_t)-1:0];
    endfunction

    function logic [3:0] new_tag();
      logic [3:0] tag;
      tag      = next_tag;
      next_tag = next_tag + 4'd1;
      return tag;
    endfunction

    function logic [31:0] special_word();
      case ($urandom_range(0, 17))
        0:       return 32'h0000_0000;
        1:       return 32'h8000_0000;
        2:       return 32'h7F80_0000;
        3:       return 32'hFF80_0000;
        4:       return 32'h7FC0_0000;
        5:       return 32'hFFC0_0000;
        6:       return 32'h7F80_0001;
        7:       return 32'hFFFF_FFFF;
        8:       return 32'h0000_0001;
        9:       return 32'h807F_FFFF;
        10:      return 32'h007F_FFFF;
        11:      return 32'h7F7F_FFFF;
        12:      return 32'hFF7F_FFFF;
        13:      return 32'h0080_0000;
        14:      return 32'h3F80_0000;
        15:      return 32'hBF80_0000;
        16:      return 32'h7FFF_FFFF;
        default: return 32'h8000_0001;
      endcase
    endfunction

    // styles: 0 integers, 1 floats with specials, 2 dense specials
    function logic [31:0] random_word(int style);
      logic [31:0] word;
      word = $urandom;
      if (style == 2 || (style == 1 && $urandom_range(0, 2) == 0) || (style == 0 && $urandom_range(0, 7) == 0))
        return special_word();
      if (style == 1 && word[30:23] == 8'hFF)
        word[30] = 1'b0;
      return word;
    endfunction

    function wave_t random_wave(int style);
      wave_t wave;
      for (int i = 0; i < LANES; i++)
        wave[32*i +: 32] = random_word(style);
      return wave;
    endfunction

    function logic [63:0] random_mask();
      case ($urandom_range(0, 19))
        0, 1, 2, 3, 4, 5, 6, 7, 8: return '1;
        9:                         return '0;
        10:                        return 64'd1 << $urandom_range(0, 63);
        11, 12:                    return {$urandom, $urandom} & {$urandom, $urandom} & {$urandom, $urandom};
        default:                   return {$urandom, $urandom};
      endcase
    endfunction

    function logic [31:0] random_k();
      case ($urandom_range(0, 9))
        0:       return 32'd0;
        1:       return 32'd1;
        2:       return 32'd63;
        3:       return 32'd64;
        4:       return 32'hFFFF_FFFF;
        5:       return 32'd65 + $urandom_range(0, 1000);
        6:       return $urandom;
        default: return $urandom_range(0, 63);
      endcase
    endfunction

    function logic [5:0] random_code(int kind);
      case (kind)
        KIND_PERMUTE: return {FAMILY_PERMUTE, 3'($urandom_range(0, 5))};
        KIND_SCAN:    return {$urandom_range(0, 1) ? FAMILY_INCLUSIVE : FAMILY_EXCLUSIVE, 3'($urandom_range(0, 6))};
        default:      return {FAMILY_REDUCE, 3'($urandom_range(0, 6))};
      endcase
    endfunction

    function operation_t random_operation(int kind);
      operation_t op;
      op            = idle_operation();
      op.code       = random_code(kind);
      op.kscalar    = $urandom_range(0, 1);
      op.scalar     = (kind == KIND_PERMUTE) ? random_k() : random_word(op.code[2:0] >= COMBINER_FMIN ? 1 : 0);
      op.init       = $urandom_range(0, 1);
      op.source     = $urandom_range(0, ENTRIES - 1);
      op.load_en    = $urandom_range(0, 1);
      op.load_entry = $urandom_range(0, 2) == 0 ? op.source : 4'($urandom_range(0, ENTRIES - 1));
      op.merge      = $urandom_range(0, ENTRIES - 1);
      op.save_en    = $urandom_range(0, 2) == 0;
      op.save_entry = $urandom_range(0, ENTRIES - 1);
      op.mask       = random_mask();
      return op;
    endfunction

    function logic [3:0] merge_entry();
      return $urandom_range(0, MERGE_ENTRIES - 1);
    endfunction

    function logic [3:0] source_entry();
      return $urandom_range(MERGE_ENTRIES, ENTRIES - 1);
    endfunction

    function int data_style(operation_t op);
      if (op.code[5:3] != FAMILY_PERMUTE && op.code[2:0] >= COMBINER_FMIN)
        return $urandom_range(1, 2);
      return $urandom_range(0, 2);
    endfunction

    function operation_t load_operation(int entry);
      operation_t op;
      op            = idle_operation();
      op.code       = {FAMILY_PERMUTE, VARIANT_XOR};
      op.kscalar    = 1'b0;
      op.imm        = 8'd0;
      op.source     = entry;
      op.load_en    = 1'b1;
      op.load_entry = entry;
      op.merge      = entry;
      op.save_en    = 1'b0;
      op.mask       = '1;
      return op;
    endfunction

    // ------------------------------------------------------------------------
    // Schedules
    // ------------------------------------------------------------------------

    function void put_op(longint at, operation_t op);
      if (at <= now + 1 || scheduled_op.exists(at))
        fail($sformatf("bench schedules two operations for now %0d", at));
      scheduled_op[at] = op;
    endfunction

    function void put_beat(longint at, logic [3:0] tag, wave_t data);
      beat_t beat;
      if (at <= now + 1 || scheduled_beat.exists(at))
        fail($sformatf("bench schedules two beats for now %0d", at));
      beat.tag            = tag;
      beat.data           = data;
      scheduled_beat[at]  = beat;
      beat_kind[at]       = KIND_NULL;
    endfunction

    // operation and beat with a fresh tag
    function void send(operation_t op, longint at, longint beat_at, wave_t data);
      op.tag = new_tag();
      put_op(at, op);
      put_beat(beat_at, op.tag, data);
      beat_kind[beat_at] = kind_of(op.code);
    endfunction

    // The scheduler keeps a permute's result slot apart from a scan's.
    function bit slot_free(longint beat_at, int kind);
      if (kind != KIND_PERMUTE)
        return 1'b1;
      return !(beat_kind.exists(beat_at - CONFLICT_BEATS) && beat_kind[beat_at - CONFLICT_BEATS] == KIND_SCAN);
    endfunction

    function int random_kind(longint beat_at);
      int kind;
      kind = $urandom_range(0, 2);
      if (!slot_free(beat_at, kind))
        kind = $urandom_range(0, 1) ? KIND_SCAN : KIND_REDUCE;
      return kind;
    endfunction

    // one operation per cycle, every beat lead cycles after its operation
    function longint schedule_stream(int count, int lead, longint at);
      operation_t op;
      for (int j = 0; j < count; j++) begin
        op = random_operation(random_kind(at + lead));
        send(op, at, at + lead, random_wave(data_style(op)));
        at++;
      end
      return at + lead;
    endfunction

    // ignored traffic while the core is held
    function void ignored_traffic(longint from, longint last);
      operation_t op;
      for (longint at = from; at <= last; at++) begin
        if ($urandom_range(0, 1)) begin
          op     = random_operation($urandom_range(0, 2));
          op.tag = 4'($urandom);
          put_op(at, op);
        end
        if ($urandom_range(0, 1))
          put_beat(at, 4'($urandom), random_wave(0));
      end
    endfunction

    // Operations and beats at E4 must be ignored and those at E5 accepted. An
    // E4 operation would be removed by the E5 beat (MISSING_BEAT). An E4 beat
    // would make the E5 operation late (LATE_OP and no result). The E5 beat
    // itself finds no operation (ORPHAN_BEAT).
    function void first_accepting_traffic(longint first);
      operation_t op;
      logic [3:0] tag;
      tag    = next_tag + 4'd2;
      op     = random_operation(KIND_PERMUTE);
      op.tag = tag - 4'd2;
      put_op(first + 3, op);
      put_beat(first + 3, tag, random_wave(0));
      op            = random_operation($urandom_range(0, 1) ? KIND_PERMUTE : KIND_REDUCE);
      op.tag        = tag;
      op.load_en    = 1'b1;
      op.load_entry = op.source;
      put_op(first + 4, op);
      put_beat(first + 4, tag - 4'd1, random_wave(0));
      put_beat(first + 6, tag, random_wave(1));
      next_tag = tag + 4'd1;
    endfunction

    // ------------------------------------------------------------------------
    // Cases of single runs
    // ------------------------------------------------------------------------

    // lanes 15, 31 and 47 move the prefix, the other lanes hold it
    function wave_t crossing_wave(logic [2:0] combiner);
      wave_t       wave;
      logic [31:0] low;
      logic [31:0] high;
      for (int i = 0; i < LANES; i++) begin
        low  = $urandom_range(0, 1000);
        high = 32'h7000_0000 + $urandom_range(0, 1000);
        case (combiner)
          COMBINER_ADD:  wave[32*i +: 32] = 32'd0;
          COMBINER_SMIN: wave[32*i +: 32] = high;
          COMBINER_SMAX: wave[32*i +: 32] = -low - 32'd5000;
          COMBINER_UMIN: wave[32*i +: 32] = 32'hF000_0000 | low;
          COMBINER_UMAX: wave[32*i +: 32] = low;
          COMBINER_FMIN: wave[32*i +: 32] = 32'h4000_0000 | low;
          default:       wave[32*i +: 32] = 32'hC000_0000 | low;
        endcase
      end
      for (int n = 1; n <= 3; n++) begin
        case (combiner)
          COMBINER_ADD:  wave[32*(16*n-1) +: 32] = $urandom;
          COMBINER_SMIN: wave[32*(16*n-1) +: 32] = -32'(n * 100);
          COMBINER_SMAX: wave[32*(16*n-1) +: 32] = 32'(n * 100);
          COMBINER_UMIN: wave[32*(16*n-1) +: 32] = 32'(400 - n * 100);
          COMBINER_UMAX: wave[32*(16*n-1) +: 32] = 32'h8000_0000 + 32'(n);
          COMBINER_FMIN: wave[32*(16*n-1) +: 32] = n == 3 ? 32'hFF80_0000 : 32'hBF80_0000 + 32'(n << 23);
          default:       wave[32*(16*n-1) +: 32] = n == 3 ? 32'h7F80_0000 : 32'h3F80_0000 + 32'(n << 23);
        endcase
      end
      return wave;
    endfunction

    // every lane at the identity, or a few steps inside the combiner's range
    function wave_t identity_wave(logic [2:0] combiner, bit exact);
      wave_t       wave;
      logic [31:0] step;
      for (int i = 0; i < LANES; i++) begin
        step = exact ? 32'd0 : 32'($urandom_range(0, 3));
        case (combiner)
          COMBINER_SMIN, COMBINER_UMIN, COMBINER_FMIN, COMBINER_FMAX:
            wave[32*i +: 32] = identity_of(combiner) - step;
          default:
            wave[32*i +: 32] = identity_of(combiner) + step;
        endcase
      end
      return wave;
    endfunction

    function operation_t good_operation();
      return random_operation($urandom_range(0, 1) ? KIND_PERMUTE : KIND_REDUCE);
    endfunction

    function operation_t merging_operation(int kind, int entry);
      operation_t op;
      op         = random_operation(kind);
      op.merge   = entry;
      op.mask    = {$urandom, $urandom};
      op.init    = 1'b1;
      op.load_en = 1'b0;
      op.save_en = 1'b0;
      op.source  = source_entry();
      return op;
    endfunction

    function operation_t loading_operation(int entry);
      operation_t op;
      op            = random_operation(KIND_REDUCE);
      op.load_en    = 1'b1;
      op.load_entry = entry;
      op.save_en    = 1'b0;
      return op;
    endfunction

    function operation_t saving_operation(int kind, int entry);
      operation_t op;
      op            = random_operation(kind);
      op.save_en    = 1'b1;
      op.save_entry = entry;
      op.load_en    = 1'b0;
      op.mask       = {$urandom, $urandom};
      op.source     = source_entry();
      return op;
    endfunction

    // an operation whose W0 and W1 leave one entry alone
    function operation_t sparing_operation(int kind, int entry);
      operation_t op;
      op = random_operation(kind);
      if (op.load_entry == entry)
        op.load_entry = 4'((entry + $urandom_range(1, ENTRIES - 1)) % ENTRIES);
      if (op.save_entry == entry)
        op.save_entry = 4'((entry + $urandom_range(1, ENTRIES - 1)) % ENTRIES);
      return op;
    endfunction

    function operation_t reading_operation(int entry);
      operation_t op;
      op         = load_operation(entry);
      op.load_en = 1'b0;
      op.merge   = 4'd0;
      return op;
    endfunction

    // two errors of one kind in consecutive cycles, the first at start
    function void error_pair(int bit_index, longint start);
      operation_t op;
      case (bit_index)
        STATUS_OVERFLOW: begin
          // a beat first, so that the eight queued tags follow the last beat
          send(good_operation(), start - 11, start - 9, random_wave(0));
          for (int j = 0; j < 8; j++)
            send(good_operation(), start - 8 + j, start + 4 + j, random_wave(0));
          void'(new_tag());
          void'(new_tag());
          op     = good_operation();
          op.tag = next_tag - 4'd2;
          put_op(start, op);
          op.tag = next_tag - 4'd1;
          put_op(start + 1, op);
        end
        STATUS_LATE_OP: begin
          send(good_operation(), start - 4, start - 2, random_wave(0));
          op     = good_operation();
          op.tag = next_tag - 4'd1;
          put_op(start, op);
          put_op(start + 1, op);
        end
        STATUS_UNDECODED: begin
          send(good_operation(), start - 1, start, random_wave(0));
          send(good_operation(), start, start + 1, random_wave(0));
        end
        STATUS_ORPHAN_BEAT: begin
          put_beat(start, new_tag(), random_wave(0));
          put_beat(start + 1, new_tag(), random_wave(0));
        end
        STATUS_MISSING_BEAT: begin
          for (int j = 0; j < 4; j++) begin
            op     = good_operation();
            op.tag = new_tag();
            put_op(start - 6 + j, op);
            if (j % 2 == 1)
              put_beat(start + j / 2, op.tag, random_wave(0));
          end
        end
        STATUS_BAD_CODE: begin
          for (int j = 0; j < 2; j++) begin
            op      = good_operation();
            op.code = {3'($urandom_range(4, 7)), 3'($urandom)};
            send(op, start + j, start + j + 3, random_wave(0));
          end
        end
        STATUS_BAD_ENTRY: begin
          for (int j = 0; j < 2; j++) begin
            op        = good_operation();
            op.source = $urandom_range(ENTRIES, 15);
            send(op, start + j, start + j + 3, random_wave(0));
          end
        end
        default: begin
          for (int j = 0; j < 2; j++)
            send(random_operation(KIND_SCAN), start - CONFLICT_BEATS - 2 + j, start - CONFLICT_BEATS + j,
                 random_wave(0));
          for (int j = 0; j < 2; j++)
            send(random_operation(KIND_PERMUTE), start - 2 + j, start + j, random_wave(0));
        end
      endcase
    endfunction

  endclass

endpackage
