// ============================================================================
// xlu_tile.sv
// Lane tile with four lanes of the unit
// ============================================================================

module xlu_tile
  import xlu_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  // stitched after synthesis
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         scan_en,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]   scan_out,
  input  logic [3:0]   tile_index,

  input  logic [127:0] opnd_data,
  input  logic         ctl_valid,
  input  logic [1:0]   ctl_kind,
  input  logic         ctl_exclusive,
  input  logic         ctl_init,
  input  logic [2:0]   ctl_combiner,
  input  logic         ctl_load_en,
  input  logic [3:0]   ctl_load_entry,
  input  logic [3:0]   ctl_source,
  input  logic [3:0]   ctl_merge,
  input  logic         ctl_save_en,
  input  logic [3:0]   ctl_save_entry,
  input  logic [47:0]  ctl_select,
  input  logic [3:0]   ctl_partner_select,
  input  logic [3:0]   ctl_fill,
  input  logic [3:0]   ctl_mask,

  output logic [127:0] net3_out,
  input  logic [127:0] net3_in,
  output logic [127:0] net4_out,
  input  logic [127:0] net4_in,
  output logic [127:0] net5_out,
  input  logic [127:0] net5_in,
  output logic [127:0] net6_out,
  input  logic [127:0] net6_in,
  output logic [127:0] net8_out,
  input  logic [127:0] net8_in,
  output logic [127:0] net9_out,
  input  logic [127:0] net9_in,
  output logic [127:0] net10_out,
  input  logic [127:0] net10_in,

  output logic [31:0]  tree_up4_out,
  input  logic [31:0]  tree_up4_in,
  output logic [31:0]  tree_up8_out,
  input  logic [31:0]  tree_up8_in,
  output logic [31:0]  tree_up16_out,
  input  logic [31:0]  tree_up16_in,
  output logic [31:0]  tree_up32_out,
  input  logic [31:0]  tree_up32_in,
  output logic [31:0]  tree_down16_out,
  input  logic [31:0]  tree_down16_in,
  output logic [31:0]  tree_down8_out,
  input  logic [31:0]  tree_down8_in,
  output logic [31:0]  tree_down4_out,
  input  logic [31:0]  tree_down4_in,
  output logic [31:0]  tree_pair_out,
  input  logic [31:0]  tree_pair_in,

  output logic [127:0] res_data,
  output logic [3:0]   res_mask,
  output logic [31:0]  red_total
);

  typedef logic [TILE_LANES-1:0][31:0] lanes_t;

  // chains stitched after synthesis
  assign scan_out = 4'd0;

  // ==========================================================================
  // Cycle 0 capture
  // ==========================================================================

  typedef struct packed {
    logic               permute_kind;
    logic               scan_kind;
    logic               reduce_kind;
    logic               exclusive;
    logic               init;
    logic [2:0]         combiner;
    logic [ENTRIES-1:0] load_select;
    logic [ENTRIES-1:0] source_select;
    logic               source_write0;
    logic               source_write1;
    logic [3:0]         merge;
    logic               save_en;
    logic [3:0]         save_entry;
    logic [47:0]        select;
    logic [3:0]         partner_select;
    logic [3:0]         fill;
    logic [3:0]         mask;
  } capture_t;

  capture_t           capture_d;
  capture_t           captured;
  lanes_t             beat;
  logic [ENTRIES-1:0] load_select;
  logic [ENTRIES-1:0] source_select;
  logic               source_write0;
  logic               source_write1;
  logic               save_due;
  logic [3:0]         save_entry_due;

  // W0 and source decodes, and write matches of cycle 1
  for (genvar e = 0; e < ENTRIES; e++) begin : g_source
    assign load_select[e]   = ctl_load_en && (ctl_load_entry == 4'(e));
    assign source_select[e] = (ctl_source == 4'(e));
  end

  assign source_write0 = ctl_load_en && (ctl_load_entry == ctl_source);
  assign source_write1 = save_due && (save_entry_due == ctl_source);

  assign capture_d = '{
    permute_kind:   (ctl_kind == KIND_PERMUTE),
    scan_kind:      (ctl_kind == KIND_SCAN),
    reduce_kind:    (ctl_kind == KIND_REDUCE),
    exclusive:      ctl_exclusive,
    init:           ctl_init,
    combiner:       ctl_combiner,
    load_select:    load_select,
    source_select:  source_select,
    source_write0:  source_write0,
    source_write1:  source_write1,
    merge:          ctl_merge,
    save_en:        ctl_save_en,
    save_entry:     ctl_save_entry,
    select:         ctl_select,
    partner_select: ctl_partner_select,
    fill:           ctl_fill,
    mask:           ctl_mask
  };

  // The capture loads in every cycle, because ctl_valid comes a cycle after
  // the beat and no other enable is known from registers in time.
  always_ff @(posedge clk) begin
    beat     <= opnd_data;
    captured <= capture_d;
  end

  // ==========================================================================
  // Pipeline control
  // ==========================================================================

  logic [6:1]         network_valid;
  logic [14:1]        tree_valid;
  logic               read_c_enable;
  logic [ENTRIES-1:0] read_c_select;
  logic               read_c_write0;
  logic               read_c_write1;
  logic               result_enable;
  logic               take_scan;
  logic [3:0]         result_mask;
  logic               write1_enable;
  logic [3:0]         write1_entry;

  xlu_tile_control u_control (
    .clk            (clk),
    .reset          (reset),
    .test_mode      (test_mode),
    .ctl_valid      (ctl_valid),
    .ctl_load_en    (ctl_load_en),
    .ctl_load_entry (ctl_load_entry),
    .permute_kind   (captured.permute_kind),
    .scan_kind      (captured.scan_kind),
    .reduce_kind    (captured.reduce_kind),
    .mask           (captured.mask),
    .merge          (captured.merge),
    .save_en        (captured.save_en),
    .save_entry     (captured.save_entry),
    .network_valid  (network_valid),
    .tree_valid     (tree_valid),
    .read_c_enable  (read_c_enable),
    .read_c_select  (read_c_select),
    .read_c_write0  (read_c_write0),
    .read_c_write1  (read_c_write1),
    .result_enable  (result_enable),
    .take_scan      (take_scan),
    .result_mask    (result_mask),
    .write1_enable  (write1_enable),
    .write1_entry   (write1_entry),
    .save_due       (save_due),
    .save_entry_due (save_entry_due)
  );

  // ==========================================================================
  // Register file
  // ==========================================================================

  lanes_t read_a_data;
  lanes_t read_b_data;
  lanes_t read_c_data;

  // W1 writes from the result register one cycle after it loads, so no
  // path runs from the level 10 exchange or the last scan stage into a read.
  xlu_regfile u_regfile (
    .clk           (clk),
    .test_mode     (test_mode),
    .write0_valid  (ctl_valid),
    .write0_select (captured.load_select),
    .write0_data   (beat),
    .write1_enable (write1_enable),
    .write1_entry  (write1_entry),
    .write1_lanes  (res_mask),
    .write1_data   (res_data),
    .read_a_select (captured.source_select),
    .read_a_write0 (captured.source_write0),
    .read_a_write1 (captured.source_write1),
    .read_a_data   (read_a_data),
    .read_b_select (captured.source_select),
    .read_b_write0 (captured.source_write0),
    .read_b_write1 (captured.source_write1),
    .read_b_data   (read_b_data),
    .read_c_select (read_c_select),
    .read_c_write0 (read_c_write0),
    .read_c_write1 (read_c_write1),
    .read_c_data   (read_c_data)
  );

  // merge and initial values
  lanes_t merge_data;

  xlu_stage_bank #(.WIDTH($bits(lanes_t))) u_merge_bank (
    .clk       (clk),
    .test_mode (test_mode),
    .enable    (read_c_enable),
    .d         (read_c_data),
    .q         (merge_data)
  );

  // ==========================================================================
  // Network and scan tree
  // ==========================================================================

  lanes_t permute_result;
  lanes_t scan_result;

  xlu_network_slice u_network (
    .clk            (clk),
    .test_mode      (test_mode),
    .stage_valid    (network_valid),
    .source         (read_a_data),
    .select         (captured.select),
    .partner_select (captured.partner_select),
    .fill           (captured.fill),
    .net3_in        (net3_in),
    .net4_in        (net4_in),
    .net5_in        (net5_in),
    .net6_in        (net6_in),
    .net8_in        (net8_in),
    .net9_in        (net9_in),
    .net10_in       (net10_in),
    .net3_out       (net3_out),
    .net4_out       (net4_out),
    .net5_out       (net5_out),
    .net6_out       (net6_out),
    .net8_out       (net8_out),
    .net9_out       (net9_out),
    .net10_out      (net10_out),
    .result         (permute_result)
  );

  xlu_scan_slice u_scan (
    .clk             (clk),
    .test_mode       (test_mode),
    .tile_index      (tile_index),
    .stage_valid     (tree_valid),
    .source          (read_b_data),
    .mask            (captured.mask),
    .combiner        (captured.combiner),
    .exclusive       (captured.exclusive),
    .init            (captured.init),
    .merge           (merge_data),
    .tree_up4_in     (tree_up4_in),
    .tree_up8_in     (tree_up8_in),
    .tree_up16_in    (tree_up16_in),
    .tree_up32_in    (tree_up32_in),
    .tree_down16_in  (tree_down16_in),
    .tree_down8_in   (tree_down8_in),
    .tree_down4_in   (tree_down4_in),
    .tree_pair_in    (tree_pair_in),
    .tree_up4_out    (tree_up4_out),
    .tree_up8_out    (tree_up8_out),
    .tree_up16_out   (tree_up16_out),
    .tree_up32_out   (tree_up32_out),
    .tree_down16_out (tree_down16_out),
    .tree_down8_out  (tree_down8_out),
    .tree_down4_out  (tree_down4_out),
    .tree_pair_out   (tree_pair_out),
    .red_total       (red_total),
    .result          (scan_result)
  );

  // ==========================================================================
  // Result register
  // ==========================================================================

  lanes_t result_d;

  for (genvar j = 0; j < TILE_LANES; j++) begin : g_result
    always_comb begin
      if (!result_mask[j]) begin
        result_d[j] = merge_data[j];
      end else if (take_scan) begin
        result_d[j] = scan_result[j];
      end else begin
        result_d[j] = permute_result[j];
      end
    end
  end

  xlu_stage_bank #(.WIDTH(4 + $bits(lanes_t))) u_result_bank (
    .clk       (clk),
    .test_mode (test_mode),
    .enable    (result_enable),
    .d         ({result_mask, result_d}),
    .q         ({res_mask, res_data})
  );

endmodule
