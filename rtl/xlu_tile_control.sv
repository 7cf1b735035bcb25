// ============================================================================
// xlu_tile_control.sv
// Stage valids, operation records and result arbitration
// ============================================================================

module xlu_tile_control
  import xlu_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  test_mode,

  input  logic                  ctl_valid,
  input  logic                  ctl_load_en,
  input  logic [3:0]            ctl_load_entry,

  input  logic                  permute_kind,
  input  logic                  scan_kind,
  input  logic                  reduce_kind,

  input  logic [TILE_LANES-1:0] mask,
  input  logic [3:0]            merge,
  input  logic                  save_en,
  input  logic [3:0]            save_entry,

  output logic [6:1]            network_valid,
  output logic [14:1]           tree_valid,

  output logic                  read_c_enable,
  output logic [ENTRIES-1:0]    read_c_select,
  output logic                  read_c_write0,
  output logic                  read_c_write1,

  output logic                  result_enable,
  output logic                  take_scan,
  output logic [TILE_LANES-1:0] result_mask,
  output logic                  write1_enable,
  output logic [3:0]            write1_entry,
  output logic                  save_due,
  output logic [3:0]            save_entry_due
);

  // ==========================================================================
  // Stage valids
  // ==========================================================================

  logic        reset_q;
  logic [7:1]  permute_valid;
  logic [15:1] scan_valid;
  logic [7:1]  reduce_valid;
  logic [7:2]  permute_stage;
  logic [15:2] scan_stage;
  logic [7:2]  reduce_stage;

  always_ff @(posedge clk) begin
    reset_q <= reset;
  end

  // cycle 1 from the pairing register, on kinds decoded in cycle 0
  assign permute_valid = {permute_stage, ctl_valid && permute_kind};
  assign scan_valid    = {scan_stage, ctl_valid && scan_kind};
  assign reduce_valid  = {reduce_stage, ctl_valid && reduce_kind};

  always_ff @(posedge clk) begin
    if (reset_q) begin
      permute_stage <= '0;
      scan_stage    <= '0;
      reduce_stage  <= '0;
    end else begin
      permute_stage <= permute_valid[6:1];
      scan_stage    <= scan_valid[14:1];
      reduce_stage  <= reduce_valid[6:1];
    end
  end

  assign network_valid = permute_valid[6:1];
  assign tree_valid    = {scan_valid[14:8], scan_valid[7:1] | reduce_valid[7:1]};

  // ==========================================================================
  // Operation records
  // ==========================================================================

  typedef struct packed {
    logic [TILE_LANES-1:0] mask;
    logic [3:0]            merge;
    logic                  save_en;
    logic [3:0]            save_entry;
  } record_t;

  record_t [15:1] record;
  logic    [14:1] record_hold;

  assign record[1]   = '{mask: mask, merge: merge, save_en: save_en, save_entry: save_entry};
  assign record_hold = {scan_valid[14:7], scan_valid[6:1] | permute_valid[6:1]};

  for (genvar k = 1; k < 15; k++) begin : g_record
    xlu_stage_bank #(.WIDTH($bits(record_t))) u_bank (
      .clk       (clk),
      .test_mode (test_mode),
      .enable    (record_hold[k]),
      .d         (record[k]),
      .q         (record[k+1])
    );
  end

  // ==========================================================================
  // Port C and result arbitration
  // ==========================================================================

  // A scan and a permute meet at C, the result register and W1 only when
  // both are due in one cycle, and the scan is then taken.
  logic               next_c_enable;
  logic [3:0]         next_c_entry;
  logic [ENTRIES-1:0] next_c_select;
  logic               next_c_write0;
  logic               next_c_write1;
  logic               load_c_match;

  assign read_c_enable = scan_valid[14] || permute_valid[6];
  assign next_c_enable = scan_valid[13] || permute_valid[5];
  assign next_c_entry  = scan_valid[13] ? record[13].merge : record[5].merge;

  assign take_scan     = scan_valid[15];
  assign result_enable = scan_valid[15] || permute_valid[7];
  assign result_mask   = take_scan ? record[15].mask : record[7].mask;

  assign save_due       = take_scan ? record[15].save_en : (permute_valid[7] && record[7].save_en);
  assign save_entry_due = take_scan ? record[15].save_entry : record[7].save_entry;

  // C entry decode and write matches, one cycle ahead
  for (genvar e = 0; e < ENTRIES; e++) begin : g_next_c
    assign next_c_select[e] = (next_c_entry == 4'(e));
  end

  // Whether the beat of cycle 0 executes is known only in cycle 1, so its
  // W0 match is registered without ctl_valid and qualified in cycle 1.
  assign next_c_write0 = ctl_load_en && (ctl_load_entry == next_c_entry);
  assign next_c_write1 = save_due && (save_entry_due == next_c_entry);

  xlu_stage_bank #(.WIDTH(ENTRIES + 2)) u_read_c_bank (
    .clk       (clk),
    .test_mode (test_mode),
    .enable    (next_c_enable),
    .d         ({next_c_select, next_c_write0, next_c_write1}),
    .q         ({read_c_select, load_c_match, read_c_write1})
  );

  assign read_c_write0 = ctl_valid && load_c_match;

  // ==========================================================================
  // W1 from the result register
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (reset_q) begin
      write1_enable <= 1'b0;
    end else begin
      write1_enable <= save_due;
    end
  end

  xlu_stage_bank #(.WIDTH(4)) u_write1_bank (
    .clk       (clk),
    .test_mode (test_mode),
    .enable    (result_enable),
    .d         (save_entry_due),
    .q         (write1_entry)
  );

endmodule
