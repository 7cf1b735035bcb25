// ============================================================================
// xlu_apb_regs.sv
// APB register file in the APB clock
// ============================================================================

module xlu_apb_regs
  import xlu_pkg::*;
(
  input  logic        pclk,
  input  logic        reset,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  // bits 31 to 8 are reserved in every writable register
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] apb_pwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  input  logic [7:0]  core_status,
  input  logic        busy,
  output logic        ctrl_enable,
  output logic        ctrl_write,
  output logic [7:0]  clear_write
);

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [11:0] ADDRESS_ID     = 12'h000;
  localparam logic [11:0] ADDRESS_CTRL   = 12'h004;
  localparam logic [11:0] ADDRESS_STATUS = 12'h008;
  localparam logic [11:0] ADDRESS_SYNC   = 12'h00C;
  localparam logic [11:0] ADDRESS_PARAM  = 12'h010;

  localparam logic [31:0] ID_VALUE = 32'h584C_5501;

  logic [7:0]  status_sync;
  logic        load;
  logic        write;
  logic        known;
  logic        writable;
  logic [31:0] read_value;

  // ==========================================================================
  // Status from the core
  // ==========================================================================

  for (genvar b = 0; b < 8; b++) begin : g_status_sync
    xlu_sync u_sync (
      .clk      (pclk),
      .data_in  (core_status[b]),
      .data_out (status_sync[b])
    );
  end

  // ==========================================================================
  // Access
  // ==========================================================================

  // The reset synchronizer output is itself a register, so the port leaves
  // reset on the edge after release without a further stage.
  assign apb_pready = ~reset;

  assign known    = (apb_paddr == ADDRESS_ID)
                  | (apb_paddr == ADDRESS_CTRL)
                  | (apb_paddr == ADDRESS_STATUS)
                  | (apb_paddr == ADDRESS_SYNC)
                  | (apb_paddr == ADDRESS_PARAM);
  assign writable = (apb_paddr == ADDRESS_CTRL) | (apb_paddr == ADDRESS_STATUS);

  assign write       = apb_psel & apb_penable & apb_pwrite & apb_pready;
  assign ctrl_write  = write & (apb_paddr == ADDRESS_CTRL);
  assign clear_write = (write & (apb_paddr == ADDRESS_STATUS)) ? apb_pwdata[7:0] : 8'd0;

  always_ff @(posedge pclk) begin
    if (reset) begin
      ctrl_enable <= 1'b1;
    end else if (ctrl_write) begin
      ctrl_enable <= apb_pwdata[0];
    end
  end

  // ==========================================================================
  // Read data and error
  // ==========================================================================

  always_comb begin
    case (apb_paddr)
      ADDRESS_ID:     read_value = ID_VALUE;
      ADDRESS_CTRL:   read_value = {31'd0, ctrl_enable};
      ADDRESS_STATUS: read_value = {24'd0, status_sync};
      ADDRESS_SYNC:   read_value = {31'd0, busy};
      ADDRESS_PARAM:  read_value = 32'(ENTRIES);
      default:        read_value = 32'd0;
    endcase
  end

  // Data and error are registered in the setup phase, and again in every
  // access phase that reset stretches, so the first ready access finds them.
  assign load = apb_psel & (~apb_penable | ~apb_pready);

  always_ff @(posedge pclk) begin
    if (load) begin
      apb_prdata <= apb_pwrite ? 32'd0 : read_value;
    end
  end

  always_ff @(posedge pclk) begin
    if (load) begin
      apb_pslverr <= ~known | (apb_pwrite & ~writable);
    end else if (reset) begin
      apb_pslverr <= 1'b0;
    end
  end

endmodule
