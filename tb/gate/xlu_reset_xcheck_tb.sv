// ============================================================================
// xlu_reset_xcheck_tb.sv
// Four-state check of the control outputs after reset
// ============================================================================

`timescale 1ps/1ps

module xlu_reset_xcheck_tb;

  localparam int CLK_HIGH_PS     = 444;
  localparam int CLK_LOW_PS      = 445;
  localparam int PCLK_HALF_PS    = 5000;
  localparam int SAMPLE_AHEAD_PS = 1;
  localparam int DRIVE_AFTER_PS  = 1000;
  localparam int REPORT_LIMIT    = 20;

  localparam logic [11:0] ADDRESS_ID      = 12'h000;
  localparam logic [11:0] ADDRESS_CTRL    = 12'h004;
  localparam logic [11:0] ADDRESS_STATUS  = 12'h008;
  localparam logic [11:0] ADDRESS_SYNC    = 12'h00C;
  localparam logic [11:0] ADDRESS_PARAM   = 12'h010;
  localparam logic [11:0] ADDRESS_UNUSED  = 12'h014;

  // ==========================================================================
  // Unit under test
  // ==========================================================================

  logic          clk;
  logic          rst_n;
  logic          pclk;
  logic          presetn;

  logic          op_valid;
  logic [3:0]    op_tag;
  logic [5:0]    op_code;
  logic [7:0]    op_imm;
  logic          op_kscalar;
  logic          op_init;
  logic [3:0]    op_source;
  logic          op_load_en;
  logic [3:0]    op_load_entry;
  logic [3:0]    op_merge;
  logic          op_save_en;
  logic [3:0]    op_save_entry;
  logic [63:0]   op_mask;
  logic [31:0]   op_scalar;
  logic          opnd_valid;
  logic [3:0]    opnd_tag;
  logic [2047:0] opnd_data;

  wire           res_valid;
  wire  [3:0]    res_tag;
  wire  [2047:0] res_data;
  wire  [63:0]   res_mask;
  wire           red_valid;
  wire  [3:0]    red_tag;
  wire  [31:0]   red_data;

  logic          apb_psel;
  logic          apb_penable;
  logic          apb_pwrite;
  logic [11:0]   apb_paddr;
  logic [31:0]   apb_pwdata;
  wire  [31:0]   apb_prdata;
  wire           apb_pready;
  wire           apb_pslverr;

  logic          scan_en;
  logic          test_mode;
  logic [16:0]   scan_in;
  wire  [16:0]   scan_out;

  xlu_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .pclk          (pclk),
    .presetn       (presetn),
    .op_valid      (op_valid),
    .op_tag        (op_tag),
    .op_code       (op_code),
    .op_imm        (op_imm),
    .op_kscalar    (op_kscalar),
    .op_init       (op_init),
    .op_source     (op_source),
    .op_load_en    (op_load_en),
    .op_load_entry (op_load_entry),
    .op_merge      (op_merge),
    .op_save_en    (op_save_en),
    .op_save_entry (op_save_entry),
    .op_mask       (op_mask),
    .op_scalar     (op_scalar),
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
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Settings
  // ==========================================================================

  function automatic int plusarg_int(input string name, input int fallback);
    int value;
    if ($value$plusargs({name, "=%d"}, value))
      return value;
    return fallback;
  endfunction

  // reset length defaults to its 40 ns minimum
  int reset_ps      = 1000 * plusarg_int("reset_ns", 40);
  int pclk_phase_ps = plusarg_int("pclk_phase_ps", 3217);
  int idle_cycles   = plusarg_int("idle_cycles", 64);
`ifdef SKIP_RESET
  bit skip_reset    = 1'b1;
`else
  bit skip_reset    = $test$plusargs("skip_reset");
`endif

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // Each clock process raises a sample event just ahead of its rising edge,
  // so the checks see what a receiving register would capture.
  event clk_sample;
  event pclk_sample;

  initial begin
    clk = 1'b0;
    forever begin
      #(CLK_LOW_PS - SAMPLE_AHEAD_PS);
      -> clk_sample;
      #(SAMPLE_AHEAD_PS) clk = 1'b1;
      #(CLK_HIGH_PS) clk = 1'b0;
    end
  end

  initial begin
    pclk = 1'b0;
    #(pclk_phase_ps % (2 * PCLK_HALF_PS));
    forever begin
      #(PCLK_HALF_PS - SAMPLE_AHEAD_PS);
      -> pclk_sample;
      #(SAMPLE_AHEAD_PS) pclk = 1'b1;
      #(PCLK_HALF_PS) pclk = 1'b0;
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  // Control outputs and the reason for each output left out:
  //   res_valid, red_valid     in clk, from the fourth edge after rst_n falls,
  //                            where the valids must already be 0
  //   res_tag, red_tag         while their valid is 1, because they qualify it
  //   apb_pready, apb_pslverr  always, in pclk
  //   apb_prdata               in every access phase, where the bridge takes it
  //   res_data, res_mask       data of a result, not control
  //   red_data                 data of a reduction, not control
  //   scan_out                 test outputs, which follow unreset register-file
  //                            flops through the chains in function
  bit   checking;
  bit   valid_checking;
  int   misses;
  int   clk_samples;
  int   pclk_samples;

  function automatic bit unknown(input logic [31:0] value);
    return (^value) === 1'bx;
  endfunction

  task automatic miss(input string name, input logic [31:0] value);
    misses++;
    if (misses <= REPORT_LIMIT)
      $display("XCHECK MISS %0t ps %s = %b", $time, name, value);
  endtask

  always @(clk_sample) begin
    if (valid_checking) begin
      if (unknown(res_valid))                       miss("res_valid", res_valid);
      if (unknown(red_valid))                       miss("red_valid", red_valid);
    end
    if (checking) begin
      clk_samples++;
      if (res_valid === 1'b1 && unknown(res_tag))   miss("res_tag", res_tag);
      if (red_valid === 1'b1 && unknown(red_tag))   miss("red_tag", red_tag);
    end
  end

  always @(pclk_sample) begin
    if (checking) begin
      pclk_samples++;
      if (unknown(apb_pready))                      miss("apb_pready", apb_pready);
      if (unknown(apb_pslverr))                     miss("apb_pslverr", apb_pslverr);
      if (apb_psel && apb_penable && unknown(apb_prdata))
        miss("apb_prdata", apb_prdata);
    end
  end

  // ==========================================================================
  // APB access
  // ==========================================================================

  task automatic apb_access(input logic write, input logic [11:0] address,
                            input logic [31:0] data);
    int waits;

    @(posedge pclk);
    #(DRIVE_AFTER_PS);
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = data;

    @(posedge pclk);
    #(DRIVE_AFTER_PS);
    apb_penable = 1'b1;

    // no wait state is allowed once the APB logic is out of reset
    waits = 0;
    @(posedge pclk);
    while (apb_pready !== 1'b1 && waits < 4) begin
      waits++;
      @(posedge pclk);
    end
    if (apb_pready !== 1'b1)
      miss($sformatf("apb_pready at 0x%03h", address), apb_pready);
    else
      $display("XCHECK APB %s 0x%03h prdata %h pslverr %b", write ? "write" : "read ",
               address, apb_prdata, apb_pslverr);

    #(DRIVE_AFTER_PS);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    checking       = 1'b0;
    valid_checking = 1'b0;
    misses         = 0;
    clk_samples    = 0;
    pclk_samples   = 0;

    op_valid      = 1'b0;
    op_tag        = '0;
    op_code       = '0;
    op_imm        = '0;
    op_kscalar    = 1'b0;
    op_init       = 1'b0;
    op_source     = '0;
    op_load_en    = 1'b0;
    op_load_entry = '0;
    op_merge      = '0;
    op_save_en    = 1'b0;
    op_save_entry = '0;
    op_mask       = '0;
    op_scalar     = '0;
    opnd_valid    = 1'b0;
    opnd_tag      = '0;
    opnd_data     = '0;
    apb_psel      = 1'b0;
    apb_penable   = 1'b0;
    apb_pwrite    = 1'b0;
    apb_paddr     = '0;
    apb_pwdata    = '0;
    scan_en       = 1'b0;
    test_mode     = 1'b0;
    scan_in       = '0;

    if (skip_reset) begin
      rst_n   = 1'b1;
      presetn = 1'b1;
      $display("XCHECK reset skipped");
    end else begin
      rst_n   = 1'b0;
      presetn = 1'b0;
      $display("XCHECK both resets low for %0d ps, pclk phase %0d ps", reset_ps, pclk_phase_ps);
    end

    fork
      begin
        repeat (4) @(posedge clk);
        valid_checking = 1'b1;
      end
    join_none

    #(reset_ps);
    rst_n    = 1'b1;
    presetn  = 1'b1;
    checking = 1'b1;

    // idle core cycles, then every register and one unused address
    repeat (idle_cycles) @(posedge clk);
    apb_access(1'b0, ADDRESS_ID,     32'h0);
    apb_access(1'b0, ADDRESS_CTRL,   32'h0);
    apb_access(1'b0, ADDRESS_STATUS, 32'h0);
    apb_access(1'b0, ADDRESS_SYNC,   32'h0);
    apb_access(1'b0, ADDRESS_PARAM,  32'h0);
    apb_access(1'b0, ADDRESS_UNUSED, 32'h0);
    apb_access(1'b1, ADDRESS_CTRL,   32'h1);
    apb_access(1'b1, ADDRESS_STATUS, 32'hFF);
    apb_access(1'b0, ADDRESS_SYNC,   32'h0);
    repeat (8) @(posedge pclk);
    apb_access(1'b0, ADDRESS_SYNC,   32'h0);
    apb_access(1'b0, ADDRESS_STATUS, 32'h0);
    apb_access(1'b0, ADDRESS_CTRL,   32'h0);
    repeat (idle_cycles) @(posedge clk);

    $display("XCHECK %0d clk and %0d pclk samples after release", clk_samples, pclk_samples);
    if (misses == 0)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL %0d unknown control samples", misses);
    $finish;
  end

endmodule
