// ============================================================================
// xlu_regfile.sv
// Lane register file with three reads and two writes
// ============================================================================

module xlu_regfile
  import xlu_pkg::*;
(
  input  logic                           clk,
  input  logic                           test_mode,

  input  logic                           write0_valid,
  input  logic [ENTRIES-1:0]             write0_select,
  input  logic [TILE_LANES-1:0][31:0]    write0_data,

  input  logic                           write1_enable,
  input  logic [3:0]                     write1_entry,
  input  logic [TILE_LANES-1:0]          write1_lanes,
  input  logic [TILE_LANES-1:0][31:0]    write1_data,

  input  logic [ENTRIES-1:0]             read_a_select,
  input  logic                           read_a_write0,
  input  logic                           read_a_write1,
  output logic [TILE_LANES-1:0][31:0]    read_a_data,
  input  logic [ENTRIES-1:0]             read_b_select,
  input  logic                           read_b_write0,
  input  logic                           read_b_write1,
  output logic [TILE_LANES-1:0][31:0]    read_b_data,
  input  logic [ENTRIES-1:0]             read_c_select,
  input  logic                           read_c_write0,
  input  logic                           read_c_write1,
  output logic [TILE_LANES-1:0][31:0]    read_c_data
);

  logic [ENTRIES-1:0][TILE_LANES-1:0][31:0] storage;
  logic [ENTRIES-1:0]                       write0_hit;
  logic [ENTRIES-1:0]                       write1_match;
  logic [ENTRIES-1:0]                       write0_wins;
  logic [ENTRIES-1:0]                       write0_open;
  logic [ENTRIES-1:0][TILE_LANES-1:0]       write1_hit;

  // ==========================================================================
  // Entries
  // ==========================================================================

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry

    assign write0_hit[e]   = write0_valid && write0_select[e];
    assign write1_match[e] = write1_enable && (write1_entry == 4'(e));

    // W0 wins. The data select is decoded from registers, because
    // write0_valid arrives late in cycle 1, and it waits for write0_valid
    // only when W1 writes the same entry.
    assign write0_wins[e] = write0_select[e] && (write0_valid || !write1_match[e]);

    // The gate opens on the W0 select alone and the lane holds its value
    // when the beat does not come. write0_valid arrives too late in cycle 1
    // for the gate's enable check, whose clock is ahead of the flops' own.
    assign write0_open[e] = write0_select[e];

    for (genvar j = 0; j < TILE_LANES; j++) begin : g_lane

      logic        lane_write;
      logic        lane_keep;
      logic        lane_clk;
      logic [31:0] lane_value;

      assign write1_hit[e][j] = write1_match[e] && write1_lanes[j];
      assign lane_write       = write0_open[e] || write1_hit[e][j];
      assign lane_keep        = !write0_hit[e] && !write1_hit[e][j];

      xlu_clock_gate u_gate (
        .clk         (clk),
        .enable      (lane_write),
        .test_enable (test_mode),
        .gated_clk   (lane_clk)
      );

      always_ff @(posedge lane_clk) begin
        if (!lane_keep) begin
          lane_value <= write0_wins[e] ? write0_data[j] : write1_data[j];
        end
      end

      assign storage[e][j] = lane_value;

    end

  end

  // ==========================================================================
  // Read ports with write bypass
  // ==========================================================================

  // Each read port takes its entry decoded and its write matches from a
  // register, so no compare lies in the cycle that crosses to the stride-4
  // partner.
  logic [2:0][ENTRIES-1:0]             read_select;
  logic [2:0]                          read_write0;
  logic [2:0]                          read_write1;
  logic [2:0][TILE_LANES-1:0][31:0]    read_data;

  assign read_select = {read_c_select, read_b_select, read_a_select};
  assign read_write0 = {read_c_write0, read_b_write0, read_a_write0};
  assign read_write1 = {read_c_write1, read_b_write1, read_a_write1};

  for (genvar p = 0; p < 3; p++) begin : g_read

    logic [TILE_LANES-1:0][31:0] array_value;

    always_comb begin
      array_value = '0;
      for (int e = 0; e < ENTRIES; e++) begin
        array_value = array_value | (storage[e] & {(TILE_LANES * 32){read_select[p][e]}});
      end
    end

    // bypass ahead of the array
    for (genvar j = 0; j < TILE_LANES; j++) begin : g_lane
      always_comb begin
        if (read_write0[p]) begin
          read_data[p][j] = write0_data[j];
        end else if (read_write1[p] && write1_lanes[j]) begin
          read_data[p][j] = write1_data[j];
        end else begin
          read_data[p][j] = array_value[j];
        end
      end
    end

  end

  assign read_a_data = read_data[0];
  assign read_b_data = read_data[1];
  assign read_c_data = read_data[2];

endmodule
