// ----------------------------------------------------------------------
// nuc_xcheck_tb.sv
// Four-state check of the control outputs after reset
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module nuc_xcheck_tb;

  // ----------------------------------------------------------------------
  // Clocks and resets
  // ----------------------------------------------------------------------

  localparam real LOW_NS  = 0.472;
  localparam real HIGH_NS = 0.471;

  logic core_clk   = 1'b0;
  logic cfg_clk    = 1'b0;
  logic core_rst_n = 1'b0;
  logic cfg_rst_n  = 1'b0;

  // cfg_clk toggles at every core_clk rising edge, so its rising edges align
  initial
    forever begin
      #(LOW_NS);
      core_clk = 1'b1;
      cfg_clk  = ~cfg_clk;
      #(HIGH_NS);
      core_clk = 1'b0;
    end

  // ----------------------------------------------------------------------
  // Engine with quiet inputs
  // ----------------------------------------------------------------------

  logic        pix_tvalid     = 1'b0;
  logic [63:0] pix_tdata      = '0;
  logic        pix_tlast      = 1'b0;
  logic        pix_tuser      = 1'b0;
  logic        ofs_in_tvalid  = 1'b0;
  logic [31:0] ofs_in_tdata   = '0;
  logic        ofs_in_tlast   = 1'b0;
  logic        ofs_out_tready = 1'b1;
  logic        base_tready    = 1'b1;
  logic        det_tready     = 1'b1;
  logic        axil_awvalid   = 1'b0;
  logic [11:0] axil_awaddr    = '0;
  logic [2:0]  axil_awprot    = '0;
  logic        axil_wvalid    = 1'b0;
  logic [31:0] axil_wdata     = '0;
  logic [3:0]  axil_wstrb     = '0;
  logic        axil_bready    = 1'b1;
  logic        axil_arvalid   = 1'b0;
  logic [11:0] axil_araddr    = '0;
  logic [2:0]  axil_arprot    = '0;
  logic        axil_rready    = 1'b1;
  logic        scan_en        = 1'b0;
  logic        test_mode      = 1'b0;
  logic [15:0] scan_in        = '0;

  wire         pix_tready;
  wire         ofs_in_tready;
  wire         ofs_out_tvalid;
  wire [31:0]  ofs_out_tdata;
  wire         ofs_out_tlast;
  wire         base_tvalid;
  wire [63:0]  base_tdata;
  wire         base_tlast;
  wire         base_tuser;
  wire         det_tvalid;
  wire [63:0]  det_tdata;
  wire         det_tlast;
  wire         det_tuser;
  wire         axil_awready;
  wire         axil_wready;
  wire         axil_bvalid;
  wire [1:0]   axil_bresp;
  wire         axil_arready;
  wire         axil_rvalid;
  wire [31:0]  axil_rdata;
  wire [1:0]   axil_rresp;
  wire         irq;
  wire [15:0]  scan_out;

  nuc_engine dut (
    .core_clk       (core_clk),
    .cfg_clk        (cfg_clk),
    .core_rst_n     (core_rst_n),
    .cfg_rst_n      (cfg_rst_n),
    .pix_tvalid     (pix_tvalid),
    .pix_tready     (pix_tready),
    .pix_tdata      (pix_tdata),
    .pix_tlast      (pix_tlast),
    .pix_tuser      (pix_tuser),
    .ofs_in_tvalid  (ofs_in_tvalid),
    .ofs_in_tready  (ofs_in_tready),
    .ofs_in_tdata   (ofs_in_tdata),
    .ofs_in_tlast   (ofs_in_tlast),
    .ofs_out_tvalid (ofs_out_tvalid),
    .ofs_out_tready (ofs_out_tready),
    .ofs_out_tdata  (ofs_out_tdata),
    .ofs_out_tlast  (ofs_out_tlast),
    .base_tvalid    (base_tvalid),
    .base_tready    (base_tready),
    .base_tdata     (base_tdata),
    .base_tlast     (base_tlast),
    .base_tuser     (base_tuser),
    .det_tvalid     (det_tvalid),
    .det_tready     (det_tready),
    .det_tdata      (det_tdata),
    .det_tlast      (det_tlast),
    .det_tuser      (det_tuser),
    .axil_awvalid   (axil_awvalid),
    .axil_awready   (axil_awready),
    .axil_awaddr    (axil_awaddr),
    .axil_awprot    (axil_awprot),
    .axil_wvalid    (axil_wvalid),
    .axil_wready    (axil_wready),
    .axil_wdata     (axil_wdata),
    .axil_wstrb     (axil_wstrb),
    .axil_bvalid    (axil_bvalid),
    .axil_bready    (axil_bready),
    .axil_bresp     (axil_bresp),
    .axil_arvalid   (axil_arvalid),
    .axil_arready   (axil_arready),
    .axil_araddr    (axil_araddr),
    .axil_arprot    (axil_arprot),
    .axil_rvalid    (axil_rvalid),
    .axil_rready    (axil_rready),
    .axil_rdata     (axil_rdata),
    .axil_rresp     (axil_rresp),
    .irq            (irq),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ----------------------------------------------------------------------
  // Control outputs
  // ----------------------------------------------------------------------

  localparam int CONTROLS = 19;

  bit     checking = 1'b0;
  bit     reported [CONTROLS];
  int     unknown_outputs = 0;
  longint cycle = 0;
  longint release_cycle = 0;

  always @(posedge core_clk)
    cycle <= cycle + 1;

  task automatic check_output(input int index, input string name, input logic [15:0] value);
    if ($isunknown(value) && !reported[index]) begin
      reported[index] = 1'b1;
      unknown_outputs++;
      $display("ERROR %s is %b at core_clk cycle %0d after the reset release", name, value, cycle - release_cycle);
    end
  endtask

  // Sampled between edges, where every output has settled
  always @(negedge core_clk)
    if (checking) begin
      check_output(0,  "pix_tready",     16'(pix_tready));
      check_output(1,  "ofs_in_tready",  16'(ofs_in_tready));
      check_output(2,  "ofs_out_tvalid", 16'(ofs_out_tvalid));
      check_output(3,  "ofs_out_tlast",  16'(ofs_out_tlast));
      check_output(4,  "base_tvalid",    16'(base_tvalid));
      check_output(5,  "base_tlast",     16'(base_tlast));
      check_output(6,  "base_tuser",     16'(base_tuser));
      check_output(7,  "det_tvalid",     16'(det_tvalid));
      check_output(8,  "det_tlast",      16'(det_tlast));
      check_output(9,  "det_tuser",      16'(det_tuser));
      check_output(10, "axil_awready",   16'(axil_awready));
      check_output(11, "axil_wready",    16'(axil_wready));
      check_output(12, "axil_bvalid",    16'(axil_bvalid));
      check_output(13, "axil_bresp",     16'(axil_bresp));
      check_output(14, "axil_arready",   16'(axil_arready));
      check_output(15, "axil_rvalid",    16'(axil_rvalid));
      check_output(16, "axil_rresp",     16'(axil_rresp));
      check_output(17, "irq",            16'(irq));
      check_output(18, "scan_out",       scan_out);
    end

  // ----------------------------------------------------------------------
  // Register read
  // ----------------------------------------------------------------------

  localparam logic [31:0] ID_VALUE = 32'h4E55_4301;

  // Inputs move on the core_clk falling edge after a cfg_clk rising edge
  task automatic read_register(input logic [11:0] address, output logic [31:0] data,
                               output logic [1:0] resp, output bit answered);
    int waited;
    answered = 1'b0;
    @(posedge cfg_clk);
    @(negedge core_clk);
    axil_araddr  = address;
    axil_arvalid = 1'b1;
    waited = 0;
    do begin
      @(posedge cfg_clk);
      waited++;
    end while (axil_arready !== 1'b1 && waited < 50);
    @(negedge core_clk);
    axil_arvalid = 1'b0;
    while (axil_rvalid !== 1'b1 && waited < 50) begin
      @(posedge cfg_clk);
      waited++;
    end
    data     = axil_rdata;
    resp     = axil_rresp;
    answered = (waited < 50);
  endtask

  // ----------------------------------------------------------------------
  // Run
  // ----------------------------------------------------------------------

  initial begin
    int          reset_cycles;
    int          check_cycles;
    logic [31:0] data;
    logic [1:0]  resp;
    bit          answered;

    // The specification's minimum low time of both pins by default
    if (!$value$plusargs("reset_cycles=%d", reset_cycles))
      reset_cycles = 8;
    if (!$value$plusargs("check_cycles=%d", check_cycles))
      check_cycles = 400;
    foreach (reported[i])
      reported[i] = 1'b0;

    repeat (reset_cycles) @(posedge core_clk);
    #(0.3 * (LOW_NS + HIGH_NS));
    core_rst_n    = 1'b1;
    cfg_rst_n     = 1'b1;
    release_cycle = cycle;
    checking      = 1'b1;

    repeat (check_cycles / 2) @(posedge core_clk);
    read_register(12'h000, data, resp, answered);
    repeat (check_cycles / 2) @(posedge core_clk);
    checking = 1'b0;

    if (!answered)
      $display("XCHECK FAIL the ID read found no answer");
    else if (resp !== 2'b00 || data !== ID_VALUE)
      $display("XCHECK FAIL the ID read gave %h with response %b", data, resp);
    else if (unknown_outputs > 0)
      $display("XCHECK FAIL %0d control outputs were X or Z after a reset of %0d core_clk cycles",
               unknown_outputs, reset_cycles);
    else
      $display("XCHECK PASS every control output known for %0d core_clk cycles after a reset of %0d",
               check_cycles, reset_cycles);
    $finish;
  end

endmodule
