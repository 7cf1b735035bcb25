// ============================================================================
// xlu_tb.sv
// Self-checking top-level testbench of the unit
// ============================================================================

module xlu_tb;

  import xlu_pkg::ENTRIES;
  import xlu_tb_ref_pkg::*;
  import xlu_tb_stimulus_pkg::*;

  localparam logic [11:0] ADDRESS_ID      = 12'h000;
  localparam logic [11:0] ADDRESS_CTRL    = 12'h004;
  localparam logic [11:0] ADDRESS_STATUS  = 12'h008;
  localparam logic [11:0] ADDRESS_SYNC    = 12'h00C;
  localparam logic [11:0] ADDRESS_PARAM   = 12'h010;
  localparam logic [31:0] ID_VALUE        = 32'h584C_5501;
  localparam int          PCLK_PERIOD_PS  = 10000;
  localparam int          RESET_LENGTH_PS = 40000;
  localparam int          CASE_COUNT      = 128;
  localparam int          INITIAL_STYLES  = 4;
  localparam int          WATCHDOG_NS     = 60000;
  localparam int          RESET_SETTLE    = 8;

  // ==========================================================================
  // Unit under test
  // ==========================================================================

  logic        clk;
  logic        rst_n;
  logic        pclk;
  logic        presetn;

  logic        bus_op_valid;
  operation_t  bus_op;
  logic        opnd_valid;
  logic [3:0]  opnd_tag;
  wave_t       opnd_data;

  logic        res_valid;
  logic [3:0]  res_tag;
  wave_t       res_data;
  logic [63:0] res_mask;
  logic        red_valid;
  logic [3:0]  red_tag;
  logic [31:0] red_data;

  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;

  logic [16:0] scan_out;

  xlu_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .pclk          (pclk),
    .presetn       (presetn),
    .op_valid      (bus_op_valid),
    .op_tag        (bus_op.tag),
    .op_code       (bus_op.code),
    .op_imm        (bus_op.imm),
    .op_kscalar    (bus_op.kscalar),
    .op_init       (bus_op.init),
    .op_source     (bus_op.source),
    .op_load_en    (bus_op.load_en),
    .op_load_entry (bus_op.load_entry),
    .op_merge      (bus_op.merge),
    .op_save_en    (bus_op.save_en),
    .op_save_entry (bus_op.save_entry),
    .op_mask       (bus_op.mask),
    .op_scalar     (bus_op.scalar),
    .opnd_valid    (opnd_valid),
    .opnd_tag      (opnd_tag),
    .opnd_data     (opnd_data),
    .res_valid     (res_valid),
    .res_tag       (res_tag),
    .res_data      (res_data),
    .res_mask      (res_mask),
    .red_valid     (red_valid),
    .red_tag       (red_tag),
    .red_data      (red_data),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (17'd0),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Run state
  // ==========================================================================

  xlu_reference model;
  string        test_name;
  real          period_ns;
  int           clk_period_ps;
  int           pclk_phase_ps;

  longint       cycle;
  longint       pclk_cycle;
  xlu_stimulus  stimulus;
  logic [31:0]  apb_ctrl;

  // figures
  int           permute_latency;
  int           scan_latency;
  int           reduce_latency;
  longint       window_start;
  longint       window_end;
  int           window_outputs;
  int           results_seen;
  int           values_seen;

  // vectors of the reference model
  logic [127:0] case_control [CASE_COUNT];
  wave_t        case_source [CASE_COUNT];
  wave_t        case_merge [CASE_COUNT];
  wave_t        case_result [CASE_COUNT];
  int           case_of_beat [longint];
  int           cases_compared;

  // result and value registers held through a core reset
  bit           hold_armed;
  longint       hold_from;
  bit           hold_result;
  bit           hold_value;
  wave_t        held_data;
  logic [63:0]  held_mask;
  logic [31:0]  held_value;

  // pclk starts at a phase of its own in every run
  function automatic int phase_of(string name);
    int sum;
    sum = 0;
    for (int i = 0; i < name.len(); i++)
      sum = sum * 31 + int'(name[i]);
    if (sum < 0)
      sum = -sum;
    return 300 + sum % 9400;
  endfunction

  // ==========================================================================
  // Core port driver and checker
  // ==========================================================================

  function automatic string kind_name(int kind);
    return kind == KIND_PERMUTE ? "permute" : "scan";
  endfunction

  function automatic void compare_result(result_t expected);
    int wrong;
    int first_lane;
    wrong      = 0;
    first_lane = -1;
    if (res_tag !== expected.tag)
      fail($sformatf("cycle %0d res_tag %h, expected %h", cycle, res_tag, expected.tag));
    if (res_mask !== expected.mask)
      fail($sformatf("cycle %0d tag %h res_mask %h, expected %h", cycle, expected.tag, res_mask, expected.mask));
    for (int i = 0; i < LANES; i++)
      if (expected.known[i] && res_data[32*i +: 32] !== expected.data[32*i +: 32]) begin
        wrong++;
        if (first_lane < 0)
          first_lane = i;
      end
    if (wrong > 0)
      fail($sformatf("cycle %0d tag %h res_data lane %0d is %h, expected %h (%0d lanes wrong, %s from beat %0d)",
                     cycle, expected.tag, first_lane, res_data[32*first_lane +: 32],
                     expected.data[32*first_lane +: 32], wrong, kind_name(expected.kind), expected.beat));
    if (case_of_beat.exists(expected.beat)) begin
      cases_compared++;
      if (res_data !== case_result[case_of_beat[expected.beat]])
        fail($sformatf("cycle %0d res_data differs from vector %0d", cycle, case_of_beat[expected.beat]));
    end
  endfunction

  function automatic void compare_value(value_t expected);
    if (red_tag !== expected.tag)
      fail($sformatf("cycle %0d red_tag %h, expected %h", cycle, red_tag, expected.tag));
    if (expected.known && red_data !== expected.data)
      fail($sformatf("cycle %0d tag %h red_data %h, expected %h (beat %0d)",
                     cycle, expected.tag, red_data, expected.data, expected.beat));
    if (case_of_beat.exists(expected.beat)) begin
      cases_compared++;
      if (red_data !== case_result[case_of_beat[expected.beat]][31:0])
        fail($sformatf("cycle %0d red_data differs from vector %0d", cycle, case_of_beat[expected.beat]));
    end
  endfunction

  function automatic void check_outputs();
    result_t expected;
    value_t  value;
    bit      result_due;
    bit      value_due;
    result_due = model.expected_result.exists(cycle);
    value_due  = model.expected_value.exists(cycle);
    if (result_due) begin
      expected = model.expected_result[cycle];
      model.expected_result.delete(cycle);
    end
    if (value_due) begin
      value = model.expected_value[cycle];
      model.expected_value.delete(cycle);
    end
    if (cycle <= model.ignore_until)
      return;

    // results
    if (result_due && res_valid !== 1'b1)
      fail($sformatf("cycle %0d no result, expected tag %h from beat %0d", cycle, expected.tag, expected.beat));
    else if (!result_due && res_valid !== 1'b0)
      fail($sformatf("cycle %0d unexpected result tag %h", cycle, res_tag));
    else if (result_due) begin
      compare_result(expected);
      results_seen++;
      if (expected.kind == KIND_PERMUTE && cycle - expected.beat > permute_latency)
        permute_latency = int'(cycle - expected.beat);
      if (expected.kind == KIND_SCAN && cycle - expected.beat > scan_latency)
        scan_latency = int'(cycle - expected.beat);
    end

    // reduction values
    if (value_due && red_valid !== 1'b1)
      fail($sformatf("cycle %0d no reduction value, expected tag %h from beat %0d", cycle, value.tag, value.beat));
    else if (!value_due && red_valid !== 1'b0)
      fail($sformatf("cycle %0d unexpected reduction value tag %h", cycle, red_tag));
    else if (value_due) begin
      compare_value(value);
      values_seen++;
      if (cycle - value.beat > reduce_latency)
        reduce_latency = int'(cycle - value.beat);
    end

    if (cycle >= window_start && cycle < window_end)
      window_outputs += int'(res_valid) + int'(red_valid);
  endfunction

  // No stage valid survives a core reset to load the result or reduction
  // registers, so res_data, res_mask and red_data hold from RESET_SETTLE
  // cycles after rst_n falls until the first result after release. That
  // start leaves the tiles' reset registers a few cycles past the valid bound.
  function automatic void check_held_outputs();
    if (!hold_armed || cycle < hold_from)
      return;
    if (cycle == hold_from) begin
      held_data   = res_data;
      held_mask   = res_mask;
      held_value  = red_data;
      hold_result = 1'b1;
      hold_value  = 1'b1;
      return;
    end
    if (res_valid === 1'b1)
      hold_result = 1'b0;
    if (red_valid === 1'b1)
      hold_value = 1'b0;
    if (hold_result && (res_data !== held_data || res_mask !== held_mask))
      fail($sformatf("cycle %0d res_data or res_mask changes with no result, %0d cycles after the core reset",
                     cycle, cycle - hold_from + RESET_SETTLE));
    if (hold_value && red_data !== held_value)
      fail($sformatf("cycle %0d red_data changes with no value, %0d cycles after the core reset",
                     cycle, cycle - hold_from + RESET_SETTLE));
    if (!hold_result && !hold_value)
      hold_armed = 1'b0;
  endfunction

  // Inputs change on the edge after it has sampled them, so the model sees
  // exactly what the unit samples.
  always @(posedge clk) begin
    cycle++;
    stimulus.now = cycle;
    check_outputs();
    check_held_outputs();
    model.step(cycle, bus_op_valid, bus_op, opnd_valid, opnd_tag, opnd_data);

    if (stimulus.scheduled_op.exists(cycle + 1)) begin
      bus_op_valid <= 1'b1;
      bus_op       <= stimulus.scheduled_op[cycle + 1];
      stimulus.scheduled_op.delete(cycle + 1);
    end else begin
      bus_op_valid <= 1'b0;
      bus_op       <= stimulus.idle_operation();
    end
    if (stimulus.scheduled_beat.exists(cycle + 1)) begin
      opnd_valid <= 1'b1;
      opnd_tag   <= stimulus.scheduled_beat[cycle + 1].tag;
      opnd_data  <= stimulus.scheduled_beat[cycle + 1].data;
      stimulus.scheduled_beat.delete(cycle + 1);
    end else begin
      opnd_valid <= 1'b0;
      opnd_tag   <= 4'($urandom);
    end
  end

  always @(posedge pclk)
    pclk_cycle++;

  // ==========================================================================
  // Schedules
  // ==========================================================================

  task automatic sync_clk();
    @(posedge clk);
    #1ps;
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
    #1ps;
  endtask

  // until every scheduled wave has left the unit
  task automatic drain();
    int guard;
    guard = 0;
    sync_clk();
    while ((stimulus.scheduled_op.size() > 0 || stimulus.scheduled_beat.size() > 0 || !model.idle()) && guard < 5000) begin
      sync_clk();
      guard++;
    end
    if (guard >= 5000)
      fail("unit does not drain");
    stimulus.beat_kind.delete();
    wait_cycles(2);
  endtask

  task automatic stream(int count, int lead);
    void'(stimulus.schedule_stream(count, lead, cycle + 3));
    drain();
  endtask

  task automatic load_entries();
    longint at;
    sync_clk();
    at = cycle + 3;
    for (int e = 0; e < ENTRIES; e++)
      stimulus.send(stimulus.load_operation(e), at + e, at + e + 2, stimulus.random_wave(e % 3));
    drain();
  endtask

  // entries whose contents a reset left unknown
  task automatic refresh_entries();
    longint at;
    int     count;
    bit     unknown;
    sync_clk();
    at    = cycle + 3;
    count = 0;
    for (int e = 0; e < ENTRIES; e++) begin
      unknown = 1'b0;
      for (int i = 0; i < LANES; i++)
        unknown |= !model.entry_known[e][i];
      if (unknown) begin
        stimulus.send(stimulus.load_operation(e), at + count, at + count + 2, stimulus.random_wave(e % 3));
        count++;
      end
    end
    drain();
  endtask

  // ==========================================================================
  // APB
  // ==========================================================================

  // Drive on the falling edge and sample 1 ns before the rising one.
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit error, output int waits);
    @(negedge pclk);
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = wdata;
    @(negedge pclk);
    apb_penable = 1'b1;
    #4ns;
    waits = 0;
    while (apb_pready !== 1'b1 && waits < 16) begin
      waits++;
      @(negedge pclk);
      #4ns;
    end
    if (apb_pready !== 1'b1)
      fail($sformatf("apb_pready stays low, address %h", address));
    rdata = apb_prdata;
    error = apb_pslverr;
    #2ns;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
    apb_paddr   = 12'($urandom);
    apb_pwdata  = $urandom;
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    bit error;
    int waits;
    apb_access(1'b0, address, 32'h0, data, error, waits);
    if (error !== 1'b0 || waits != 0)
      fail($sformatf("read of %h: pslverr %0b after %0d waits", address, error, waits));
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit          error;
    int          waits;
    apb_access(1'b1, address, data, unused, error, waits);
    if (error !== 1'b0 || waits != 0)
      fail($sformatf("write of %h: pslverr %0b after %0d waits", address, error, waits));
    if (address == ADDRESS_CTRL)
      apb_ctrl = {31'd0, data[0]};
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] expected, input string where);
    logic [31:0] data;
    apb_read(address, data);
    if (data !== expected)
      fail($sformatf("%s: register %h reads %h, expected %h", where, address, data, expected));
  endtask

  task automatic wait_not_busy(input string where);
    logic [31:0] data;
    int          reads;
    reads = 0;
    do begin
      apb_read(ADDRESS_SYNC, data);
      reads++;
    end while (data[0] === 1'b1 && reads < 40);
    if (data !== 32'h0)
      fail($sformatf("%s: SYNC reads %h", where, data));
  endtask

  task automatic write_ctrl(input logic [31:0] value);
    apb_write(ADDRESS_CTRL, value);
    wait_not_busy("CTRL transfer");
  endtask

  // sticky bits of the model, with those it leaves open
  task automatic check_status(input string where);
    logic [31:0] data;
    logic [7:0]  must;
    logic [7:0]  may;
    // core bits show within four pclk cycles
    repeat (5) @(posedge pclk);
    apb_read(ADDRESS_STATUS, data);
    must = model.status_set;
    may  = model.status_maybe;
    if (data[31:8] !== 24'd0 || (data[7:0] & must) !== must || (data[7:0] & ~(must | may)) !== 8'd0)
      fail($sformatf("%s: STATUS reads %h, expected %h (open %h)", where, data, must, may));
  endtask

  // traffic meant to break no pairing or entry rule
  task automatic check_no_error(input string where);
    if (model.status_set != 8'd0)
      fail($sformatf("%s: bench traffic sets STATUS %h", where, model.status_set));
    check_status(where);
  endtask

  task automatic clear_status(input logic [7:0] bits);
    apb_write(ADDRESS_STATUS, {24'd0, bits});
    model.request_clear(bits);
    wait_not_busy("STATUS clear");
    model.transfer_closed();
  endtask

  task automatic check_and_clear(input string where);
    drain();
    check_status(where);
    clear_status(8'hFF);
    check_status({where, ", after clear"});
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  // a release at least 100 ps ahead of the next edge, so E1 is that edge
  function automatic bit release_clear_of_edge(int phase_ps, int period_ps);
    return phase_ps >= 1 && phase_ps <= period_ps - 150;
  endfunction

  function automatic int pclk_phase_at(realtime moment);
    longint since;
    since = longint'(moment / 1ps) - longint'(pclk_phase_ps);
    return int'(since % PCLK_PERIOD_PS);
  endfunction

  task automatic core_reset_assert();
    rst_n        = 1'b0;
    bus_op_valid = 1'b0;
    opnd_valid   = 1'b0;
    stimulus.scheduled_op.delete();
    stimulus.scheduled_beat.delete();
    stimulus.beat_kind.delete();
    model.core_reset();
    hold_armed  = 1'b1;
    hold_from   = cycle + RESET_SETTLE;
    hold_result = 1'b0;
    hold_value  = 1'b0;
  endtask

  // edge E1 after rst_n rises, then E4 ignored and E5 accepted
  task automatic core_reset_release(output longint first);
    realtime released;
    rst_n    = 1'b1;
    released = $realtime;
    do
      @(posedge clk);
    while ($realtime - released < 0.1ns);
    #1ps;
    first = cycle;
    model.core_release(first + 4);
  endtask

  task automatic apb_reset_assert();
    presetn  = 1'b0;
    apb_ctrl = 32'h1;
    model.apb_reset();
  endtask

  task automatic apb_reset_release(output longint first);
    realtime released;
    presetn  = 1'b1;
    released = $realtime;
    do
      @(posedge pclk);
    while ($realtime - released < 0.1ns);
    #1ps;
    first = pclk_cycle;
  endtask

  // APB access whose access phase is sampled first at E4 or at E5
  task automatic first_apb_access(input longint first, input bit from_e4);
    logic [31:0] data;
    bit          error;
    int          waits;
    while (pclk_cycle < first + (from_e4 ? 1 : 2)) begin
      @(posedge pclk);
      #1ps;
    end
    apb_access(1'b0, ADDRESS_ID, 32'h0, data, error, waits);
    if (waits != (from_e4 ? 1 : 0))
      fail($sformatf("apb_pready after APB reset: %0d waits, expected %0d", waits, from_e4 ? 1 : 0));
    if (data !== ID_VALUE || error !== 1'b0)
      fail($sformatf("first access after APB reset reads %h, pslverr %0b", data, error));
  endtask

  task automatic power_on_reset();
    longint first;
    longint apb_first;
    rst_n   = 1'b0;
    presetn = 1'b0;
    #(RESET_LENGTH_PS * 1ps);
    @(posedge clk);
    #($urandom_range(1, clk_period_ps - 150) * 1ps);
    core_reset_release(first);
    stimulus.first_accepting_traffic(first);
    @(posedge pclk);
    #($urandom_range(200, 9800) * 1ps);
    apb_reset_release(apb_first);
    first_apb_access(apb_first, $urandom_range(0, 1));
    check_and_clear("power-on reset");
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  // ------------------------------------------------------------------------
  // workload
  // ------------------------------------------------------------------------

  task automatic test_workload();
    // slot pattern that never makes a permute due with a scan
    string      pattern;
    operation_t op;
    longint     at;
    longint     beat_at;
    longint     first_beat;
    int         lead;
    int         kind;
    pattern = "SSSPPPPRSSSPPPPR";

    load_entries();

    // leads of two to seven
    sync_clk();
    at      = cycle + 3;
    beat_at = at + 2;
    for (int j = 0; j < 120; j++) begin
      kind = stimulus.random_kind(beat_at);
      op   = stimulus.random_operation(kind);
      stimulus.send(op, at, beat_at, stimulus.random_wave(stimulus.data_style(op)));
      at++;
      if ($urandom_range(0, 5) == 0)
        at++;
      beat_at++;
      if ($urandom_range(0, 5) == 0)
        beat_at++;
      if (beat_at < at + 2)
        beat_at = at + 2;
      if (beat_at > at + 7)
        at = beat_at - 7;
    end

    // steady stream at one operation per cycle
    lead       = $urandom_range(2, 7);
    first_beat = beat_at + 8;
    at         = first_beat - lead;
    for (int j = 0; j < 512; j++) begin
      case (pattern[j % 16])
        "S":     kind = KIND_SCAN;
        "R":     kind = KIND_REDUCE;
        default: kind = KIND_PERMUTE;
      endcase
      op = stimulus.random_operation(kind);
      stimulus.send(op, at + j, first_beat + j, stimulus.random_wave(stimulus.data_style(op)));
    end
    window_start = first_beat + SCAN_LATENCY;
    window_end   = window_start + 31 * 16;
    drain();

    check_no_error("workload");
    $display("FIGURE results_per_cycle %0.3f", real'(window_outputs) / real'(window_end - window_start));
  endtask

  // ------------------------------------------------------------------------
  // permute
  // ------------------------------------------------------------------------

  task automatic test_permute();
    logic [31:0] immediates [6];
    logic [31:0] scalars [9];
    operation_t  op;
    longint      at;
    immediates = '{32'd0, 32'd1, 32'd63, 32'd64, 32'd255, 32'($urandom_range(2, 254))};
    scalars    = '{32'd0, 32'd1, 32'd63, 32'd64, 32'd65, 32'h8000_0000, 32'hFFFF_FFFF,
                   32'($urandom_range(2, 62)), $urandom};

    load_entries();

    // every family and edge k
    sync_clk();
    at = cycle + 3;
    for (int variant = 0; variant <= 4; variant++) begin
      for (int n = 0; n < 6 + 9; n++) begin
        op         = stimulus.random_operation(KIND_PERMUTE);
        op.code    = {FAMILY_PERMUTE, 3'(variant)};
        op.kscalar = n >= 6;
        if (n < 6) begin
          op.imm    = immediates[n][7:0];
          op.scalar = $urandom;
        end else
          op.scalar = scalars[n - 6];
        if (n % 3 == 0) begin
          op.load_en    = 1'b1;
          op.load_entry = op.source;
        end
        stimulus.send(op, at, at + 2 + variant % 3, stimulus.random_wave(n % 3));
        at++;
      end
      drain();
      sync_clk();
      at = cycle + 3;
    end

    // every quad pattern, the scalar ignored
    sync_clk();
    at = cycle + 3;
    for (int pattern = 0; pattern < 256; pattern++) begin
      op         = stimulus.random_operation(KIND_PERMUTE);
      op.code    = {FAMILY_PERMUTE, VARIANT_QUAD};
      op.imm     = pattern;
      op.scalar  = $urandom;
      op.kscalar = pattern[0];
      if (pattern % 4 == 0)
        op.mask = stimulus.random_mask();
      stimulus.send(op, at + pattern, at + pattern + 2, stimulus.random_wave(0));
    end
    drain();

    // fill against merge under partial masks
    sync_clk();
    at = cycle + 3;
    for (int n = 0; n < 40; n++) begin
      op         = stimulus.random_operation(KIND_PERMUTE);
      op.code    = {FAMILY_PERMUTE, n % 2 ? VARIANT_SHIFT_UP : VARIANT_SHIFT_DN};
      op.kscalar = 1'b1;
      op.scalar  = $urandom_range(0, 70);
      op.mask    = {$urandom, $urandom};
      op.save_en = 1'b1;
      stimulus.send(op, at + n, at + n + 3, stimulus.random_wave(0));
    end
    drain();
    check_no_error("permute");
  endtask

  // ------------------------------------------------------------------------
  // scan
  // ------------------------------------------------------------------------

  task automatic test_scan();
    operation_t  op;
    wave_t       data;
    longint      at;
    int          slot;
    logic [63:0] crossing;
    int          rounds;
    crossing = (64'd1 << 15) | (64'd1 << 31) | (64'd1 << 47);
    rounds   = (INITIAL_STYLES + MERGE_ENTRIES - 1) / MERGE_ENTRIES;

    load_entries();

    // Every combiner meets initial values of all four styles, which takes
    // two rounds with fewer than four merge entries.
    for (int combiner = 0; combiner < 7; combiner++)
      for (int round = 0; round < rounds; round++) begin
        sync_clk();
        at = cycle + 3;
        for (int e = 0; e < MERGE_ENTRIES; e++)
          stimulus.send(stimulus.load_operation(e), at + e, at + e + 2,
                        stimulus.random_wave((e + round * MERGE_ENTRIES) % INITIAL_STYLES));
        drain();

        sync_clk();
        at   = cycle + 3;
        slot = 0;
        for (int family = 1; family <= 3; family++)
          for (int init = 0; init < 2; init++)
            for (int shape = 0; shape < 9; shape++) begin
              op            = stimulus.random_operation(family == 3 ? KIND_REDUCE : KIND_SCAN);
              op.code       = {3'(family), 3'(combiner)};
              op.init       = init;
              op.source     = stimulus.source_entry();
              op.load_en    = 1'b1;
              op.load_entry = op.source;
              op.merge      = stimulus.merge_entry();
              op.save_entry = stimulus.source_entry();
              op.scalar     = stimulus.random_word(combiner >= COMBINER_FMIN ? 2 : 0);
              case (shape)
                0: data = stimulus.random_wave(combiner >= COMBINER_FMIN ? 1 : 0);
                1: begin
                  data    = stimulus.random_wave(2);
                  op.mask = '1;
                end
                2: begin
                  data    = stimulus.random_wave(2);
                  op.mask = '0;
                end
                3: begin
                  data    = stimulus.crossing_wave(3'(combiner));
                  op.mask = '1;
                end
                4: begin
                  data    = stimulus.crossing_wave(3'(combiner));
                  op.mask = {$urandom, $urandom} | crossing;
                end
                5: begin
                  // NaNs only in inactive lanes
                  data    = stimulus.random_wave(1);
                  op.mask = {$urandom, $urandom};
                  for (int i = 0; i < LANES; i++)
                    if (!op.mask[i] && $urandom_range(0, 1))
                      data[32*i +: 32] = 32'h7FC0_0000 | $urandom_range(0, 3);
                end
                6: begin
                  // a wrong identity in any lane's initial value shows
                  data    = stimulus.identity_wave(3'(combiner), 1'b1);
                  op.mask = '1;
                end
                7: begin
                  data    = stimulus.identity_wave(3'(combiner), 1'b0);
                  op.mask = {$urandom, $urandom};
                end
                default: begin
                  data    = stimulus.random_wave(1);
                  op.mask = crossing >> (16 * $urandom_range(0, 2)) & crossing;
                end
              endcase
              stimulus.send(op, at + slot, at + slot + 2 + combiner % 4, data);
              slot++;
            end
        drain();
      end

    // new initial values, then one more mixed pass
    sync_clk();
    at = cycle + 3;
    for (int e = 0; e < MERGE_ENTRIES; e++)
      stimulus.send(stimulus.load_operation(e), at + e, at + e + 2, stimulus.random_wave(2));
    drain();
    sync_clk();
    at = cycle + 3;
    for (int n = 0; n < 48; n++) begin
      op            = stimulus.random_operation(n % 3 == 0 ? KIND_REDUCE : KIND_SCAN);
      op.load_en    = 1'b1;
      op.source     = stimulus.source_entry();
      op.load_entry = op.source;
      op.merge      = stimulus.merge_entry();
      stimulus.send(op, at + n, at + n + 3, stimulus.random_wave(2));
    end
    drain();
    check_no_error("scan");
  endtask

  // ------------------------------------------------------------------------
  // errors
  // ------------------------------------------------------------------------

  // waves after an error, then the sticky bits
  task automatic after_error(input string where);
    stream(24, $urandom_range(2, 5));
    check_and_clear(where);
  endtask

  task automatic test_errors();
    operation_t op;
    longint     at;
    logic [3:0] tag;
    logic [3:0] orphan;
    logic [3:0] witness;

    load_entries();

    // overflow, two in a row, then their beats find nothing
    sync_clk();
    at = cycle + 3;
    for (int j = 0; j < 10; j++)
      stimulus.send(stimulus.good_operation(), at + j, at + 12 + j, stimulus.random_wave(0));
    drain();
    after_error("overflow");

    // overflow while a beat frees a place in the same cycle
    sync_clk();
    at = cycle + 3;
    for (int j = 0; j < 12; j++)
      stimulus.send(stimulus.good_operation(), at + j, at + 8 + j, stimulus.random_wave(0));
    drain();
    after_error("overflow against a beat");

    // late operations: after its beat, with its beat, and far behind
    sync_clk();
    at  = cycle + 3;
    tag = stimulus.new_tag();
    stimulus.put_beat(at, tag, stimulus.random_wave(0));
    op     = stimulus.good_operation();
    op.tag = tag;
    stimulus.put_op(at + 2, op);
    tag = stimulus.new_tag();
    op.tag = tag;
    stimulus.put_op(at + 4, op);
    stimulus.put_beat(at + 4, tag, stimulus.random_wave(0));
    op.tag = tag - 4'd3;
    stimulus.put_op(at + 6, op);
    stimulus.send(stimulus.good_operation(), at + 7, at + 9, stimulus.random_wave(0));
    drain();
    after_error("late operation");

    // beat one cycle after its operation
    sync_clk();
    at = cycle + 3;
    stimulus.send(stimulus.good_operation(), at, at + 1, stimulus.random_wave(0));
    stimulus.send(stimulus.good_operation(), at + 1, at + 4, stimulus.random_wave(0));
    stimulus.send(stimulus.good_operation(), at + 2, at + 5, stimulus.random_wave(0));
    drain();
    after_error("undecoded");

    // orphans: empty queue, and a head that is newer
    sync_clk();
    at = cycle + 3;
    stimulus.put_beat(at, stimulus.new_tag(), stimulus.random_wave(0));
    tag = stimulus.new_tag();
    stimulus.send(stimulus.good_operation(), at + 1, at + 5, stimulus.random_wave(0));
    stimulus.put_beat(at + 4, tag, stimulus.random_wave(0));
    stimulus.send(stimulus.good_operation(), at + 2, at + 6, stimulus.random_wave(0));
    drain();
    after_error("orphan beat");

    // Orphans behind operations that lost their beats, at every queue
    // position and every beat tag. Each case starts seven tags behind its
    // orphan, so nothing queued is late, and the eighth position takes the
    // oldest tag twice.
    sync_clk();
    at = cycle + 3;
    for (int position = 0; position < QUEUE_DEPTH; position++)
      for (int n = 0; n < 16; n++) begin
        stimulus.send(stimulus.good_operation(), at, at + 2, stimulus.random_wave(0));
        orphan = stimulus.next_tag + 4'd6;
        for (int lost = 0; lost < position; lost++) begin
          op     = stimulus.good_operation();
          op.tag = orphan - 4'(position - lost > 6 ? 6 : position - lost);
          stimulus.put_op(at + 3 + lost, op);
        end
        op     = stimulus.good_operation();
        op.tag = orphan + 4'd1;
        stimulus.put_op(at + 3 + position, op);
        stimulus.put_beat(at + 5 + position, orphan, stimulus.random_wave(0));
        stimulus.put_beat(at + 8 + position, op.tag, stimulus.random_wave(0));
        stimulus.next_tag = orphan + 4'd2;
        at += 9 + position;
      end
    drain();
    after_error("orphan behind lost operations");

    // a missing beat, which also takes the next two operations
    sync_clk();
    at = cycle + 3;
    op     = stimulus.good_operation();
    op.tag = stimulus.new_tag();
    stimulus.put_op(at, op);
    for (int j = 1; j < 6; j++)
      stimulus.send(stimulus.good_operation(), at + j, at + 6 + j, stimulus.random_wave(0));
    drain();
    after_error("missing beat");

    // undefined codes among good ones, each consuming its beat and writing nothing
    sync_clk();
    at = cycle + 3;
    for (int j = 0; j < 16; j++) begin
      op = stimulus.good_operation();
      if (j % 2 == 1) begin
        case (j / 2)
          0:       op.code = {FAMILY_PERMUTE, 3'd6};
          1:       op.code = {FAMILY_PERMUTE, 3'd7};
          2:       op.code = {FAMILY_INCLUSIVE, 3'd7};
          3:       op.code = {FAMILY_EXCLUSIVE, 3'd7};
          4:       op.code = {FAMILY_REDUCE, 3'd7};
          default: op.code = {3'($urandom_range(4, 7)), 3'($urandom)};
        endcase
        op.load_en = 1'b1;
      end
      stimulus.send(op, at + j, at + j + 2, stimulus.random_wave(0));
    end
    drain();
    after_error("undefined code");

    // entries out of range in every field that counts, and in fields that do not
    sync_clk();
    at = cycle + 3;
    for (int j = 0; j < 14; j++) begin
      op = stimulus.random_operation(j % 2 ? KIND_SCAN : KIND_PERMUTE);
      case (j / 2)
        0: op.source = $urandom_range(ENTRIES, 15);
        1: begin
          op.load_en    = 1'b1;
          op.load_entry = $urandom_range(ENTRIES, 15);
        end
        2: op.merge = $urandom_range(ENTRIES, 15);
        3: begin
          op.save_en    = 1'b1;
          op.save_entry = $urandom_range(ENTRIES, 15);
        end
        4: begin
          op            = stimulus.random_operation(KIND_REDUCE);
          op.merge      = $urandom_range(ENTRIES, 15);
          op.save_en    = 1'b1;
          op.save_entry = $urandom_range(ENTRIES, 15);
        end
        default: begin
          op.load_en    = 1'b0;
          op.load_entry = $urandom_range(ENTRIES, 15);
          op.save_en    = 1'b0;
          op.save_entry = $urandom_range(ENTRIES, 15);
        end
      endcase
      stimulus.send(op, at + 3 * j, at + 3 * j + 3, stimulus.random_wave(0));
    end
    drain();
    after_error("entry out of range");

    // undefined code with an entry out of range sets both bits
    sync_clk();
    at        = cycle + 3;
    op        = stimulus.good_operation();
    op.code   = {3'd5, 3'd2};
    op.source = 4'd15;
    stimulus.send(op, at, at + 2, stimulus.random_wave(0));
    drain();
    after_error("undefined code and entry");

    // Permute due with a scan, and after a reduction or a null scan. The
    // operations that follow leave the witness entry alone, so the last one
    // reads it as the scan saved it.
    sync_clk();
    at            = cycle + 3;
    witness       = $urandom_range(0, ENTRIES - 1);
    op            = stimulus.random_operation(KIND_SCAN);
    op.save_en    = 1'b1;
    op.save_entry = witness;
    stimulus.send(op, at, at + 2, stimulus.random_wave(0));
    op            = stimulus.random_operation(KIND_PERMUTE);
    op.save_en    = 1'b1;
    op.save_entry = witness;
    op.mask       = '1;
    stimulus.send(op, at + CONFLICT_BEATS, at + CONFLICT_BEATS + 2, stimulus.random_wave(0));
    op = stimulus.sparing_operation(KIND_REDUCE, witness);
    stimulus.send(op, at + 11, at + 13, stimulus.random_wave(0));
    op = stimulus.sparing_operation(KIND_PERMUTE, witness);
    stimulus.send(op, at + 11 + CONFLICT_BEATS, at + 13 + CONFLICT_BEATS, stimulus.random_wave(0));
    op        = stimulus.sparing_operation(KIND_SCAN, witness);
    op.merge  = 4'd15;
    stimulus.send(op, at + 22, at + 24, stimulus.random_wave(0));
    op = stimulus.sparing_operation(KIND_PERMUTE, witness);
    stimulus.send(op, at + 22 + CONFLICT_BEATS, at + 24 + CONFLICT_BEATS, stimulus.random_wave(0));
    op            = stimulus.sparing_operation(KIND_PERMUTE, witness);
    op.source     = witness;
    op.code       = {FAMILY_PERMUTE, VARIANT_XOR};
    op.kscalar    = 1'b0;
    op.imm        = 8'd0;
    op.mask       = '1;
    stimulus.send(op, at + 40, at + 42, stimulus.random_wave(0));
    drain();
    after_error("result conflict");
  endtask

  // ------------------------------------------------------------------------
  // ordering
  // ------------------------------------------------------------------------

  task automatic test_ordering();
    operation_t op;
    longint     at;
    int         reach;
    int         kind;
    logic [3:0] target;

    load_entries();

    // W0 into the merge entry of an older operation
    for (int older = 0; older < 2; older++) begin
      kind  = older ? KIND_SCAN : KIND_PERMUTE;
      reach = older ? SCAN_READ_C + 1 : PERMUTE_READ_C + 1;
      for (int distance = 1; distance <= reach; distance++) begin
        sync_clk();
        at     = cycle + 3;
        target = stimulus.merge_entry();
        stimulus.send(stimulus.load_operation(target), at, at + 2, stimulus.random_wave(0));
        stimulus.send(stimulus.merging_operation(kind, target), at + 1, at + 3, stimulus.random_wave(0));
        stimulus.send(stimulus.loading_operation(target), at + 2, at + 3 + distance, stimulus.random_wave(0));
        drain();
      end
    end

    // its own W0 into its merge entry
    sync_clk();
    at     = cycle + 3;
    target = stimulus.merge_entry();
    for (int n = 0; n < 4; n++) begin
      op            = stimulus.merging_operation(n % 2 ? KIND_SCAN : KIND_PERMUTE, target);
      op.load_en    = 1'b1;
      op.load_entry = target;
      stimulus.send(op, at + 4 * n, at + 4 * n + 2, stimulus.random_wave(0));
    end
    drain();

    // W1 into the merge entry of a younger operation
    for (int older = 0; older < 2; older++)
      for (int younger = 0; younger < 2; younger++)
        for (int distance = 1; distance <= 10; distance++) begin
          if (older == 1 && younger == 0 && distance == CONFLICT_BEATS)
            continue;
          sync_clk();
          at     = cycle + 3;
          target = stimulus.merge_entry();
          stimulus.send(stimulus.saving_operation(older ? KIND_SCAN : KIND_PERMUTE, target), at, at + 2,
                        stimulus.random_wave(0));
          stimulus.send(stimulus.merging_operation(younger ? KIND_SCAN : KIND_PERMUTE, target), at + distance,
                        at + 2 + distance, stimulus.random_wave(0));
          drain();
        end

    // W0 of a younger operation against a later W1 into the same entry
    for (int older = 0; older < 2; older++) begin
      reach = older ? SCAN_LATENCY + 1 : PERMUTE_LATENCY + 1;
      for (int distance = 1; distance <= reach; distance++) begin
        sync_clk();
        at     = cycle + 3;
        target = stimulus.merge_entry();
        stimulus.send(stimulus.saving_operation(older ? KIND_SCAN : KIND_PERMUTE, target), at, at + 2,
                      stimulus.random_wave(0));
        stimulus.send(stimulus.loading_operation(target), at + 1, at + 2 + distance, stimulus.random_wave(0));
        stimulus.send(stimulus.reading_operation(target), at + 30, at + 32, stimulus.random_wave(0));
        drain();
      end
    end

    // read A in the cycle of a W1
    for (int distance = 4; distance <= 8; distance++) begin
      sync_clk();
      at     = cycle + 3;
      target = stimulus.merge_entry();
      stimulus.send(stimulus.saving_operation(KIND_PERMUTE, target), at, at + 2, stimulus.random_wave(0));
      stimulus.send(stimulus.reading_operation(target), at + 1, at + 2 + distance, stimulus.random_wave(0));
      drain();
    end

    // random traffic with every rule ignored
    stream(160, 3);
    check_no_error("ordering");
  endtask

  // ------------------------------------------------------------------------
  // apb
  // ------------------------------------------------------------------------

  task automatic expect_error(input bit write, input logic [11:0] address);
    logic [31:0] data;
    bit          error;
    int          waits;
    apb_access(write, address, $urandom, data, error, waits);
    if (error !== 1'b1 || waits != 0)
      fail($sformatf("%s of %h: pslverr %0b, expected 1", write ? "write" : "read", address, error));
  endtask

  task automatic test_apb();
    longint      at;
    logic [3:0]  late_tag;
    operation_t  op;

    // reset values and the map
    apb_expect(ADDRESS_ID, ID_VALUE, "reset");
    apb_expect(ADDRESS_CTRL, 32'h1, "reset");
    apb_expect(ADDRESS_STATUS, 32'h0, "reset");
    apb_expect(ADDRESS_SYNC, 32'h0, "reset");
    apb_expect(ADDRESS_PARAM, 32'(ENTRIES), "reset");

    // pslverr and nothing changed
    expect_error(1'b0, 12'h014);
    expect_error(1'b0, 12'h100);
    expect_error(1'b0, 12'hFFC);
    expect_error(1'b0, 12'h002);
    expect_error(1'b0, 12'h011);
    expect_error(1'b1, ADDRESS_ID);
    expect_error(1'b1, ADDRESS_SYNC);
    expect_error(1'b1, ADDRESS_PARAM);
    expect_error(1'b1, 12'h014);
    expect_error(1'b1, 12'h805);
    expect_error(1'b1, 12'h005);
    apb_expect(ADDRESS_ID, ID_VALUE, "after writes to read-only registers");
    apb_expect(ADDRESS_PARAM, 32'(ENTRIES), "after writes to read-only registers");
    apb_expect(ADDRESS_SYNC, 32'h0, "after writes to read-only registers");
    apb_expect(ADDRESS_CTRL, 32'h1, "after writes to other addresses");

    // a write of zeros to STATUS opens no transfer
    apb_write(ADDRESS_STATUS, 32'h0);
    apb_expect(ADDRESS_SYNC, 32'h0, "STATUS written with zeros");

    // CTRL holds ENABLE alone, and every write opens a transfer
    apb_write(ADDRESS_CTRL, 32'hFFFF_FFFE);
    apb_expect(ADDRESS_SYNC, 32'h1, "CTRL write");
    wait_not_busy("CTRL write");
    apb_expect(ADDRESS_CTRL, 32'h0, "CTRL written");
    model.set_enable(1'b0);
    traffic_while_disabled();
    apb_write(ADDRESS_CTRL, 32'hFFFF_FFFF);
    wait_not_busy("CTRL write");
    apb_expect(ADDRESS_CTRL, 32'h1, "CTRL written");
    model.set_enable(1'b1);
    load_entries();
    stream(40, 3);
    check_status("ENABLE off and on");
    traffic_past_last_beat();

    // status clear, one bit of two, and clears that accumulate
    sync_clk();
    at = cycle + 3;
    stimulus.error_pair(STATUS_ORPHAN_BEAT, at);
    stimulus.error_pair(STATUS_LATE_OP, at + 10);
    stimulus.error_pair(STATUS_BAD_CODE, at + 20);
    drain();
    check_status("three errors");
    clear_status(8'h08);
    check_status("ORPHAN_BEAT cleared");
    apb_write(ADDRESS_STATUS, 32'h02);
    model.request_clear(8'h02);
    apb_write(ADDRESS_STATUS, 32'h20);
    model.request_clear(8'h20);
    wait_not_busy("accumulated clears");
    model.transfer_closed();
    check_status("accumulated clears");

    // errors go on through a clear, so the bit stays set
    sync_clk();
    at       = cycle + 3;
    late_tag = stimulus.next_tag;
    stimulus.send(stimulus.good_operation(), at - 1, at + 1, stimulus.random_wave(0));
    op     = stimulus.good_operation();
    op.tag = late_tag;
    for (int j = 0; j < 400; j++)
      stimulus.put_op(at + 3 + j, op);
    wait_cycles(20);
    clear_status(8'h02);
    drain();
    check_status("clear against errors");
    clear_status(8'hFF);

    // each error twice in a row at several pclk phases
    for (int bit_index = 0; bit_index < 8; bit_index++)
      for (int phase = 0; phase < 3; phase++) begin
        @(posedge pclk);
        #1ps;
        stimulus.error_pair(bit_index, cycle + 14 + 4 * phase + bit_index % 4);
        drain();
        if (model.status_set != 8'(1 << bit_index))
          fail($sformatf("bench error pair %0d sets %h", bit_index, model.status_set));
        check_status($sformatf("error pair %0d at phase %0d", bit_index, phase));
        clear_status(8'hFF);
      end
    check_and_clear("apb");
  endtask

  // Traffic is ignored while ENABLE is 0, both in tag order and stray, and
  // the tags after it go on from the last one sent.
  task automatic traffic_while_disabled();
    longint at;
    sync_clk();
    at = cycle + 3;
    for (int j = 0; j < 4; j++)
      stimulus.send(stimulus.random_operation(KIND_PERMUTE), at + j, at + j + 2, stimulus.random_wave(0));
    stimulus.ignored_traffic(at + 8, at + 20);
    drain();
    check_status("ENABLE off");
  endtask

  // ------------------------------------------------------------------------
  // enable
  // ------------------------------------------------------------------------

  task automatic write_enable(input bit value);
    write_ctrl({31'd0, value});
    model.set_enable(value);
  endtask

  // one wave to the end, so the last beat seen is one tag behind the next
  task automatic last_beat_behind();
    stream(1, 2);
    if (!model.last_beat_valid || model.last_beat_tag != stimulus.next_tag - 4'd1)
      fail("bench leaves no last beat one tag behind");
  endtask

  // Operations sent while ENABLE is 0, with leads of two and their beats back
  // to back, eight or more so that a last beat kept from before would make
  // the next ones late. Four more follow once ENABLE is 1.
  task automatic traffic_past_last_beat();
    longint at;
    int     executed;
    for (int count = 8; count <= 15; count += (count == 8) ? 2 : 5) begin
      last_beat_behind();
      write_enable(1'b0);
      sync_clk();
      at = cycle + 3;
      for (int j = 0; j < count; j++)
        stimulus.send(stimulus.good_operation(), at + j, at + j + 2, stimulus.random_wave(0));
      drain();
      check_status($sformatf("%0d sent while ENABLE is 0", count));
      write_enable(1'b1);

      sync_clk();
      at       = cycle + 3;
      executed = model.executed;
      for (int j = 0; j < 4; j++)
        stimulus.send(stimulus.good_operation(), at + j, at + j + 2, stimulus.random_wave(0));
      drain();
      if (model.executed - executed != 4)
        fail($sformatf("bench expects %0d of 4 operations after ENABLE", model.executed - executed));
      check_no_error($sformatf("4 after %0d sent while ENABLE was 0", count));
      clear_status(8'hFF);
    end
  endtask

  task automatic test_enable();
    operation_t op;
    longint     at;
    logic [3:0] tag;
    int         executed;

    load_entries();

    // Operations queued when ENABLE falls are dropped, and their beats come
    // while it is 0. B and C then follow with leads of two, and 24 more.
    for (int queued = 1; queued <= 3; queued++) begin
      last_beat_behind();
      sync_clk();
      at  = cycle + 3;
      tag = stimulus.next_tag;
      for (int j = 0; j < queued; j++) begin
        op     = stimulus.good_operation();
        op.tag = stimulus.new_tag();
        stimulus.put_op(at + j, op);
      end
      wait_cycles(queued + 4);
      write_enable(1'b0);

      sync_clk();
      at = cycle + 3;
      for (int j = 0; j < queued; j++)
        stimulus.put_beat(at + j, tag + 4'(j), stimulus.random_wave(0));
      drain();
      check_status($sformatf("%0d queued, beats while ENABLE is 0", queued));
      write_enable(1'b1);

      sync_clk();
      at       = cycle + 3;
      executed = model.executed;
      stimulus.send(stimulus.good_operation(), at, at + 2, stimulus.random_wave(0));
      stimulus.send(stimulus.good_operation(), at + 1, at + 3, stimulus.random_wave(0));
      void'(stimulus.schedule_stream(24, $urandom_range(2, 4), at + 2));
      drain();
      if (model.executed - executed != 26)
        fail($sformatf("bench expects %0d of 26 operations after ENABLE", model.executed - executed));
      check_no_error($sformatf("B, C and 24 after %0d queued when ENABLE fell", queued));
      clear_status(8'hFF);
    end

    // A scan paired in the cycles before the core takes ENABLE 0 runs on to
    // its result. The take comes about a pclk cycle after the write ends.
    for (int n = 0; n < 3; n++) begin
      sync_clk();
      op     = stimulus.random_operation(KIND_SCAN);
      op.tag = stimulus.new_tag();
      stimulus.put_op(cycle + 3, op);
      wait_cycles(4);
      apb_write(ADDRESS_CTRL, 32'h0);
      stimulus.put_beat(cycle + 2, op.tag, stimulus.random_wave(0));
      wait_not_busy("CTRL write with a scan paired");
      model.set_enable(1'b0);
      drain();
      write_enable(1'b1);
      check_no_error("scan paired before ENABLE fell");
    end
  endtask

  // ------------------------------------------------------------------------
  // clears across a core reset
  // ------------------------------------------------------------------------

  // A STATUS clear written while rst_n is low, or after it rises while its
  // pclk copy is still in reset, is carried by the resend of CTRL. An orphan
  // beat at E6 sets the bit to be cleared, and a pass with no clear shows it.
  task automatic test_clear_in_core_reset();
    longint  first;
    int      phase;
    realtime asserted;
    realtime released;
    realtime edge_one;
    string   where;

    for (int when = 0; when < 3; when++) begin
      where = when == 0 ? "no clear" : when == 1 ? "clear while rst_n is low" : "clear after rst_n rises";
      drain();
      @(posedge clk);
      do
        phase = $urandom_range(6, clk_period_ps - 150);
      while (!release_clear_of_edge((phase + RESET_LENGTH_PS) % clk_period_ps, clk_period_ps));
      #(phase * 1ps);
      asserted = $realtime;
      core_reset_assert();

      // The write starts once rst_n's pclk copy is asserted, two pclk edges
      // after the fall, and ends before the release.
      if (when == 1) begin
        repeat (2) @(posedge pclk);
        apb_write(ADDRESS_STATUS, 32'hFF);
        model.request_clear(8'hFF);
      end
      if ($realtime < asserted + RESET_LENGTH_PS * 1ps)
        #(asserted + RESET_LENGTH_PS * 1ps - $realtime);
      else begin
        @(posedge clk);
        #(phase * 1ps);
      end

      fork
        begin
          core_reset_release(first);
          stimulus.put_beat(first + 5, stimulus.new_tag(), stimulus.random_wave(0));
        end
        begin
          // access phase at pclk E3 after the rise, and rst_n's pclk copy
          // leaves reset at E4
          if (when == 2) begin
            released = $realtime;
            do
              @(posedge pclk);
            while ($realtime - released < 0.1ns);
            edge_one = $realtime;
            apb_write(ADDRESS_STATUS, 32'hFF);
            model.request_clear(8'hFF);
            if ($realtime - edge_one > 2 * PCLK_PERIOD_PS * 1ps + 2ns)
              fail("bench writes the clear after pclk E3");
          end
        end
      join
      drain();
      wait_not_busy(where);
      model.transfer_closed();
      if (model.status_set != (when == 0 ? 8'h08 : 8'h00))
        fail($sformatf("%s: bench expects STATUS %h", where, model.status_set));
      check_status(where);
      clear_status(8'hFF);
    end
  endtask

  // ------------------------------------------------------------------------
  // resets
  // ------------------------------------------------------------------------

  // Each pass opens a CTRL transfer, then asserts the reset a number of
  // pclk cycles later, so every stage of the handshake is hit.
  task automatic test_reset(input bit core, input bit apb);
    longint      first;
    longint      apb_first;
    longint      at;
    int          offset;
    int          phase;
    logic [31:0] value;
    bit          disable_core;
    realtime     asserted;

    load_entries();
    for (int pass = 0; pass < 12; pass++) begin
      offset       = pass % 6;
      value        = pass < 6 ? 32'h1 : 32'h0;
      disable_core = core && !apb && value == 32'h0;

      // random state, with LATE_OP set
      sync_clk();
      at = cycle + 3;
      stimulus.error_pair(STATUS_LATE_OP, at + 4);
      void'(stimulus.schedule_stream(8 + $urandom_range(0, 8), $urandom_range(2, 6), at + 6));
      drain();
      if (pass == 0)
        check_status("before reset");

      // mid-traffic, except when the written value stops the core
      sync_clk();
      if (value == 32'h1)
        void'(stimulus.schedule_stream(140, $urandom_range(2, 7), cycle + 3));
      apb_write(ADDRESS_CTRL, value);
      repeat (offset) @(posedge pclk);
      #($urandom_range(100, 9000) * 1ps);

      if (apb && core) begin
        do begin
          @(posedge clk);
          phase = $urandom_range(6, clk_period_ps - 150);
        end while (!release_clear_of_edge((phase + RESET_LENGTH_PS) % clk_period_ps, clk_period_ps) ||
                   pclk_phase_at($realtime + phase * 1ps) >= PCLK_PERIOD_PS - 200 ||
                   pclk_phase_at($realtime + phase * 1ps) < 100);
        #(phase * 1ps);
      end else if (core) begin
        @(posedge clk);
        do
          phase = $urandom_range(6, clk_period_ps - 150);
        while (!release_clear_of_edge((phase + RESET_LENGTH_PS) % clk_period_ps, clk_period_ps));
        #(phase * 1ps);
      end else begin
        @(posedge pclk);
        #($urandom_range(200, 9800) * 1ps);
      end

      asserted = $realtime;
      if (core)
        core_reset_assert();
      if (apb)
        apb_reset_assert();

      fork
        begin
          if (core) begin
            // ignored traffic once the reset has reached the core
            wait_cycles(6);
            stimulus.ignored_traffic(cycle + 3, cycle + RESET_LENGTH_PS / clk_period_ps - 8);
            #(asserted + RESET_LENGTH_PS * 1ps - $realtime);
            core_reset_release(first);
            if (!disable_core)
              stimulus.first_accepting_traffic(first);
          end
        end
        begin
          if (apb) begin
            #(asserted + RESET_LENGTH_PS * 1ps - $realtime);
            apb_reset_release(apb_first);
            first_apb_access(apb_first, pass % 2);
          end
        end
        begin
          if (core && !apb) begin
            // the APB port works while rst_n alone is low
            apb_expect(ADDRESS_ID, ID_VALUE, "rst_n low");
            apb_expect(ADDRESS_CTRL, value, "rst_n low");
          end
        end
      join
      drain();
      wait_not_busy($sformatf("pass %0d after reset", pass));
      model.transfer_closed();
      repeat (6) @(posedge pclk);
      apb_expect(ADDRESS_CTRL, apb_ctrl, $sformatf("pass %0d after reset", pass));
      check_status($sformatf("pass %0d after reset", pass));

      // the core copy ends equal to CTRL
      if (disable_core || (apb_ctrl == 32'h0)) begin
        repeat (8) @(posedge pclk);
        model.set_enable(1'b0);
        traffic_while_disabled();
        write_ctrl(32'h1);
        model.set_enable(1'b1);
      end

      // Traffic runs ahead of the next APB write, because that write sends
      // CTRL again and would hide a core copy that the reset left stale.
      refresh_entries();
      stream(12, 2);
      check_status($sformatf("pass %0d traffic after reset", pass));
      clear_status(8'hFF);
    end
  endtask

  // ------------------------------------------------------------------------
  // cases
  // ------------------------------------------------------------------------

  task automatic test_cases();
    operation_t op;
    longint     at;
    int         slot;
    $readmemh("tests/cases/vectors_control.memh", case_control);
    $readmemh("tests/cases/vectors_source.memh", case_source);
    $readmemh("tests/cases/vectors_merge.memh", case_merge);
    $readmemh("tests/cases/vectors_result.memh", case_result);
    slot = 0;
    for (int n = 0; n < CASE_COUNT; n++)
      slot += int'(case_control[n] != 128'd0 && case_result[n] != '0);
    if (slot < CASE_COUNT / 2)
      fail("vectors are missing");

    load_entries();
    for (int first = 0; first < CASE_COUNT; first += MERGE_ENTRIES) begin
      sync_clk();
      at   = cycle + 3;
      slot = 0;
      for (int n = first; n < first + MERGE_ENTRIES && n < CASE_COUNT; n++) begin
        stimulus.send(stimulus.load_operation(n % MERGE_ENTRIES), at + slot, at + slot + 2, case_merge[n]);
        slot++;
      end
      for (int n = first; n < first + MERGE_ENTRIES && n < CASE_COUNT; n++) begin
        op            = stimulus.idle_operation();
        op.mask       = case_control[n][127:64];
        op.scalar     = case_control[n][63:32];
        op.imm        = case_control[n][31:24];
        op.code       = case_control[n][23:18];
        op.kscalar    = case_control[n][17];
        op.init       = case_control[n][16];
        op.source     = 4'(MERGE_ENTRIES + n % SOURCE_ENTRIES);
        op.load_en    = 1'b1;
        op.load_entry = op.source;
        op.merge      = 4'(n % MERGE_ENTRIES);
        op.save_en    = 1'b0;
        // nine apart, so no permute is due with a scan
        stimulus.send(op, at + slot, at + slot + 8, case_source[n]);
        case_of_beat[at + slot + 8] = n;
        slot += 9;
      end
      drain();
    end
    if (cases_compared != CASE_COUNT)
      fail($sformatf("%0d of %0d vectors compared", cases_compared, CASE_COUNT));
    check_no_error("cases");
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  function automatic void run_settings();
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.889;
    clk_period_ps = int'(period_ns * 1000.0);
    pclk_phase_ps = phase_of(test_name);
  endfunction

  // clocks and watchdog
  initial begin
    run_settings();
    clk = 1'b0;
    forever begin
      #((clk_period_ps - clk_period_ps / 2) * 1ps);
      clk = 1'b1;
      #((clk_period_ps / 2) * 1ps);
      clk = 1'b0;
    end
  end

  initial begin
    run_settings();
    pclk = 1'b0;
    #(pclk_phase_ps * 1ps);
    forever begin
      pclk = 1'b1;
      #(PCLK_PERIOD_PS / 2 * 1ps);
      pclk = 1'b0;
      #(PCLK_PERIOD_PS / 2 * 1ps);
    end
  end

  initial begin
    #(WATCHDOG_NS * 1ns);
    fail($sformatf("watchdog at cycle %0d", cycle));
    $finish;
  end

  initial begin
    failures        = 0;
    first_failure   = "";
    cycle           = 0;
    pclk_cycle      = 0;
    apb_ctrl        = 32'h1;
    permute_latency = 0;
    scan_latency    = 0;
    reduce_latency  = 0;
    window_start    = -1;
    window_end      = -1;
    window_outputs  = 0;
    results_seen    = 0;
    values_seen     = 0;
    cases_compared  = 0;
    hold_armed      = 1'b0;
    hold_from       = 0;
    hold_result     = 1'b0;
    hold_value      = 1'b0;
    rst_n           = 1'b0;
    presetn         = 1'b0;
    bus_op_valid    = 1'b0;
    bus_op          = '0;
    opnd_valid      = 1'b0;
    opnd_tag        = 4'd0;
    opnd_data       = '0;
    apb_psel        = 1'b0;
    apb_penable     = 1'b0;
    apb_pwrite      = 1'b0;
    apb_paddr       = 12'd0;
    apb_pwdata      = 32'd0;
    model           = new();
    stimulus        = new(model);
    model.ignore_until = 6;
    run_settings();
    $display("run %s, clk %0d ps, pclk phase %0d ps", test_name, clk_period_ps, pclk_phase_ps);

    power_on_reset();
    case (test_name)
      "workload":   test_workload();
      "permute":    test_permute();
      "scan":       test_scan();
      "errors":     test_errors();
      "ordering":   test_ordering();
      "apb":        test_apb();
      "enable":     test_enable();
      "reset_core": begin
        test_reset(1'b1, 1'b0);
        test_clear_in_core_reset();
      end
      "reset_apb":  test_reset(1'b0, 1'b1);
      "reset_both": test_reset(1'b1, 1'b1);
      "cases":      test_cases();
      default:      fail($sformatf("unknown run %s", test_name));
    endcase
    drain();

    if (permute_latency > 0)
      $display("FIGURE permute_latency %0d", permute_latency);
    if (scan_latency > 0)
      $display("FIGURE scan_latency %0d", scan_latency);
    if (values_seen > 0)
      $display("FIGURE reduce_latency %0d", reduce_latency);
    $display("run %s: %0d cycles, %0d operations executed, %0d discarded, %0d dropped, %0d results, %0d values",
             test_name, cycle, model.executed, model.discarded, model.dropped, results_seen, values_seen);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d mismatches, first: %s", failures, first_failure);
    $finish;
  end

endmodule
