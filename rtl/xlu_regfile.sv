// ============================================================================
// xlu_regfile.sv
// Lane register file with three reads and two writes
// ============================================================================

module xlu_regfile
  import xlu_pkg::*;
(
  input  logic                           clk,
  input  logic                           test_mode,

  input  logic                           write0_enable,
  input  logic [3:0]                     write0_entry,
  input  logic [TILE_LANES-1:0][31:0]    write0_data,

  input  logic                           write1_enable,
  input  logic [3:0]                     write1_entry,
  input  logic [TILE_LANES-1:0]          write1_lanes,
  input  logic [TILE_LANES-1:0][31:0]    write1_data,

  input  logic [3:0]                     read_a_entry,
  output logic [TILE_LANES-1:0][31:0]    read_a_data,
  input  logic [3:0]                     read_b_entry,
  output logic [TILE_LANES-1:0][31:0]    read_b_data,
  input  logic [3:0]                     read_c_entry,
  output logic [TILE_LANES-1:0][31:0]    read_c_data
);

  logic [ENTRIES-1:0][TILE_LANES-1:0][31:0] storage;
  logic [ENTRIES-1:0]                       write0_hit;
  logic [ENTRIES-1:0][TILE_LANES-1:0]       write1_hit;

  // ==========================================================================
  // Entries
  // ==========================================================================

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry

    assign write0_hit[e] = write0_enable && (write0_entry == 4'(e));

    for (genvar j = 0; j < TILE_LANES; j++) begin : g_lane

      logic        lane_write;
      logic        lane_clk;
      logic [31:0] lane_value;

      assign write1_hit[e][j] = write1_enable && (write1_entry == 4'(e)) && write1_lanes[j];
      assign lane_write       = write0_hit[e] || write1_hit[e][j];

      xlu_clock_gate u_gate (
        .clk         (clk),
        .enable      (lane_write),
        .test_enable (test_mode),
        .gated_clk   (lane_clk)
      );

      // W0 wins
      always_ff @(posedge lane_clk) begin
        lane_value <= write0_hit[e] ? write0_data[j] : write1_data[j];
      end

      assign storage[e][j] = lane_value;

    end

  end

  // ==========================================================================
  // Read ports with write bypass
  // ==========================================================================

  logic [2:0][3:0]                     read_entry;
  logic [2:0][TILE_LANES-1:0][31:0]    read_data;

  assign read_entry = {read_c_entry, read_b_entry, read_a_entry};

  for (genvar p = 0; p < 3; p++) begin : g_read

    logic [TILE_LANES-1:0][31:0] array_value;
    logic                        write0_match;
    logic                        write1_match;

    always_comb begin
      array_value = '0;
      for (int e = 0; e < ENTRIES; e++) begin
        array_value = array_value | (storage[e] & {(TILE_LANES * 32){read_entry[p] == 4'(e)}});
      end
    end

    assign write0_match = write0_enable && (write0_entry == read_entry[p]);
    assign write1_match = write1_enable && (write1_entry == read_entry[p]);

    // W1 data arrives late in the cycle, so its select is placed last.
    for (genvar j = 0; j < TILE_LANES; j++) begin : g_lane
      always_comb begin
        if (write1_match && write1_lanes[j] && !write0_match) begin
          read_data[p][j] = write1_data[j];
        end else if (write0_match) begin
          read_data[p][j] = write0_data[j];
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
