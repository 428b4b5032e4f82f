// ----------------------------------------------------------------------
// nuc_tb.sv
// Self-checking top-level testbench of the NUC engine
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module nuc_tb;

  import nuc_tb_pkg::*;

  localparam int LANES  = nuc_pkg::LANES;
  localparam int PHASES = 4 / LANES;

  // ----------------------------------------------------------------------
  // Clocks and resets
  // ----------------------------------------------------------------------

  real    period_ns;
  logic   core_clk;
  logic   cfg_clk;
  logic   core_rst_n;
  logic   cfg_rst_n;
  longint cycle;
  logic [2:0] core_history;
  logic [2:0] cfg_history;

  initial begin
    period_ns = 0.943;
    void'($value$plusargs("period_ns=%f", period_ns));
    core_clk     = 1'b0;
    cfg_clk      = 1'b0;
    core_rst_n   = 1'b0;
    cfg_rst_n    = 1'b0;
    cycle        = 0;
    core_history = 3'b111;
    cfg_history  = 3'b111;
  end

  // cfg_clk toggles at every core_clk rising edge, so its rising edges align
  initial begin
    int  period_ps;
    real high_ns;
    real low_ns;
    #0;
    period_ps = int'(period_ns * 1000.0);
    high_ns   = real'(period_ps / 2) / 1000.0;
    low_ns    = real'(period_ps - period_ps / 2) / 1000.0;
    forever begin
      #(low_ns);
      core_clk = 1'b1;
      cfg_clk  = ~cfg_clk;
      #(high_ns);
      core_clk = 1'b0;
    end
  end

  always @(posedge core_clk) begin
    cycle        <= cycle + 1;
    core_history <= {core_history[1:0], core_rst_n};
  end

  always @(posedge cfg_clk)
    cfg_history <= {cfg_history[1:0], cfg_rst_n};

  // ----------------------------------------------------------------------
  // Engine
  // ----------------------------------------------------------------------

  logic        pix_tvalid;
  logic        pix_tready;
  logic [63:0] pix_tdata;
  logic        pix_tlast;
  logic        pix_tuser;
  logic        ofs_in_tvalid;
  logic        ofs_in_tready;
  logic [63:0] ofs_in_word;
  logic        ofs_in_tlast;
  logic        ofs_in_unused;
  logic        ofs_out_tvalid;
  logic        ofs_out_tready;
  logic [31:0] ofs_out_tdata;
  logic        ofs_out_tlast;
  logic        base_tvalid;
  logic        base_tready;
  logic [63:0] base_tdata;
  logic        base_tlast;
  logic        base_tuser;
  logic        det_tvalid;
  logic        det_tready;
  logic [63:0] det_tdata;
  logic        det_tlast;
  logic        det_tuser;
  logic        axil_awvalid;
  logic        axil_awready;
  logic [11:0] axil_awaddr;
  logic [2:0]  axil_awprot;
  logic        axil_wvalid;
  logic        axil_wready;
  logic [31:0] axil_wdata;
  logic [3:0]  axil_wstrb;
  logic        axil_bvalid;
  logic        axil_bready;
  logic [1:0]  axil_bresp;
  logic        axil_arvalid;
  logic        axil_arready;
  logic [11:0] axil_araddr;
  logic [2:0]  axil_arprot;
  logic        axil_rvalid;
  logic        axil_rready;
  logic [31:0] axil_rdata;
  logic [1:0]  axil_rresp;
  logic        irq;
  logic        scan_en;
  logic        test_mode;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  initial begin
    scan_en   = 1'b0;
    test_mode = 1'b0;
    scan_in   = '0;
  end

  // The synchronized reset seen at an edge is the pin sampled two edges
  // before, or the pin itself while test_mode bypasses the synchronizer
  function automatic bit core_in_reset();
    if (test_mode)
      return core_rst_n == 1'b0;
    return core_history[1] == 1'b0;
  endfunction

  function automatic bit cfg_in_reset();
    if (test_mode)
      return cfg_rst_n == 1'b0;
    return cfg_history[1] == 1'b0;
  endfunction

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
    .ofs_in_tdata   (ofs_in_word[31:0]),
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
  // Stream drivers, sinks and the configuration master
  // ----------------------------------------------------------------------

  nuc_tb_source u_pix (
    .clk    (core_clk),
    .tvalid (pix_tvalid),
    .tready (pix_tready),
    .tdata  (pix_tdata),
    .tlast  (pix_tlast),
    .tuser  (pix_tuser)
  );

  nuc_tb_source u_ofs_in (
    .clk    (core_clk),
    .tvalid (ofs_in_tvalid),
    .tready (ofs_in_tready),
    .tdata  (ofs_in_word),
    .tlast  (ofs_in_tlast),
    .tuser  (ofs_in_unused)
  );

  nuc_tb_sink u_base (
    .clk    (core_clk),
    .tvalid (base_tvalid),
    .tready (base_tready)
  );

  nuc_tb_sink u_det (
    .clk    (core_clk),
    .tvalid (det_tvalid),
    .tready (det_tready)
  );

  nuc_tb_sink u_ofs_out (
    .clk    (core_clk),
    .tvalid (ofs_out_tvalid),
    .tready (ofs_out_tready)
  );

  nuc_tb_axil u_axil (
    .clk     (cfg_clk),
    .rst_n   (cfg_rst_n),
    .awvalid (axil_awvalid),
    .awready (axil_awready),
    .awaddr  (axil_awaddr),
    .awprot  (axil_awprot),
    .wvalid  (axil_wvalid),
    .wready  (axil_wready),
    .wdata   (axil_wdata),
    .wstrb   (axil_wstrb),
    .bvalid  (axil_bvalid),
    .bready  (axil_bready),
    .bresp   (axil_bresp),
    .arvalid (axil_arvalid),
    .arready (axil_arready),
    .araddr  (axil_araddr),
    .arprot  (axil_arprot),
    .rvalid  (axil_rvalid),
    .rready  (axil_rready),
    .rdata   (axil_rdata),
    .rresp   (axil_rresp)
  );

  // ----------------------------------------------------------------------
  // Frame tracking
  // ----------------------------------------------------------------------

  pass_t passes [$];
  bit    tracking;
  int    load_index;
  int    pix_index;
  int    pix_stripe;
  int    pix_beat;
  int    out_index [2];
  int    out_stripe [2];
  int    out_beat [2];
  int    unload_index;

  initial begin
    tracking      = 1'b0;
    forget_passes();
  end

  function automatic void forget_passes();
    passes.delete();
    load_index    = 0;
    pix_index     = 0;
    pix_stripe    = 0;
    pix_beat      = 0;
    out_index     = '{0, 0};
    out_stripe    = '{0, 0};
    out_beat      = '{0, 0};
    unload_index  = 0;
  endfunction

  function automatic int row_cycles(pass_t p, int s);
    return (p.frame.in_width(s) / 4 + 1) * PHASES;
  endfunction

  function automatic bit frame_past_load();
    if (load_index == 0 || load_index > passes.size())
      return 1'b0;
    return !passes[load_index - 1].unloaded;
  endfunction

  function automatic bit frame_in_stripes();
    if (pix_index >= passes.size())
      return 1'b0;
    return passes[pix_index].loaded;
  endfunction

  function automatic bit frame_in_unload();
    if (unload_index >= passes.size())
      return 1'b0;
    return passes[unload_index].pixels_done;
  endfunction

  // Offset load beat
  function automatic void track_ofs_in();
    pass_t p;
    if (load_index >= passes.size()) begin
      error($sformatf("offset load beat accepted at cycle %0d with no frame expected", cycle));
      return;
    end
    p = passes[load_index];
    if (p.ofs_in_count == 0) begin
      if (frame_past_load())
        error($sformatf("offset load of %s began at cycle %0d before the unload of %s ended",
                        p.label, cycle, passes[load_index - 1].label));
      p.started     = 1'b1;
      p.start_cycle = cycle;
    end
    p.ofs_in_count++;
    if (p.ofs_in_count == OFFSETS) begin
      p.loaded = 1'b1;
      load_index++;
    end
  endfunction

  // Pixel beat
  function automatic void track_pix();
    pass_t p;
    int    beats;
    if (pix_index >= passes.size()) begin
      error($sformatf("pixel beat accepted at cycle %0d with no frame expected", cycle));
      return;
    end
    p = passes[pix_index];
    if (!p.loaded) begin
      error($sformatf("pixel beat of %s accepted at cycle %0d before its offset load ended (%0d of %0d offsets)",
                      p.label, cycle, p.ofs_in_count, OFFSETS));
      return;
    end
    if (pix_tdata !== p.frame.pix[pix_stripe][pix_beat])
      error($sformatf("testbench out of step: pixel beat %0d of %s stripe %0d", pix_beat, p.label, pix_stripe));
    p.pix_cycle[pix_stripe].push_back(cycle);
    pix_beat++;
    beats = p.frame.pix[pix_stripe].size();
    if (pix_beat == beats) begin
      if (p.steady)
        check_rate(p, pix_stripe);
      pix_beat = 0;
      if (pix_stripe == 1) begin
        pix_stripe    = 0;
        p.pixels_done = 1'b1;
        pix_index++;
      end else begin
        pix_stripe = 1;
      end
    end
  endfunction

  // A stripe of a steady frame takes one beat a word cycle plus one word cycle a row
  function automatic void check_rate(pass_t p, int s);
    longint span;
    longint limit;
    int     beats;
    beats = p.frame.in_width(s) / 4;
    span  = p.pix_cycle[s][$] - p.pix_cycle[s][0];
    limit = longint'(p.frame.height() - 1) * row_cycles(p, s) + longint'(beats - 1) * PHASES;
    if (span > limit)
      error($sformatf("%s stripe %0d took %0d cycles from its first to its last input beat, the rate allows %0d",
                      p.label, s, span, limit));
  endfunction

  // Base or detail beat
  function automatic void track_output(int stream, logic [63:0] data, logic last, logic user);
    pass_t       p;
    string       kind;
    int          s;
    int          n;
    int          row_beats;
    int          row;
    int          beat;
    int          input_beat;
    longint      latency;
    longint      bound;
    logic [63:0] expected;
    logic        expected_last;
    logic        expected_user;

    kind = (stream == 0) ? "base" : "detail";
    if (out_index[stream] >= passes.size()) begin
      error($sformatf("%s beat %016h left at cycle %0d with no frame expected", kind, data, cycle));
      return;
    end
    p = passes[out_index[stream]];
    s = out_stripe[stream];
    n = out_beat[stream];
    row_beats     = p.frame.out_width(s) / 4;
    row           = n / row_beats;
    beat          = n % row_beats;
    expected      = (stream == 0) ? p.frame.base[s][n] : p.frame.det[s][n];
    expected_last = (beat == row_beats - 1);
    expected_user = (n == 0);
    if (data !== expected || last !== expected_last || user !== expected_user)
      error($sformatf("%s mismatch in %s stripe %0d row %0d beat %0d at cycle %0d: expected %016h tlast %0b tuser %0b, seen %016h tlast %0b tuser %0b",
                      kind, p.label, s, row, beat, cycle, expected, expected_last, expected_user, data, last, user));

    // Latency from the input beat of the same row and columns
    input_beat = row * (p.frame.in_width(s) / 4) + (p.frame.out_start(s) - p.frame.in_start(s)) / 4 + beat;
    if (input_beat >= p.pix_cycle[s].size()) begin
      error($sformatf("%s beat of %s stripe %0d row %0d beat %0d left at cycle %0d before its input beat was accepted",
                      kind, p.label, s, row, beat, cycle));
    end else if (p.steady) begin
      latency = cycle - p.pix_cycle[s][input_beat];
      bound   = 4 * row_cycles(p, s) + 40;
      if (latency > p.max_latency)
        p.max_latency = int'(latency);
      if (latency > bound)
        error($sformatf("%s beat of %s stripe %0d row %0d beat %0d left %0d cycles after its input beat, the bound is %0d",
                        kind, p.label, s, row, beat, latency, bound));
    end

    out_beat[stream]++;
    if (out_beat[stream] == p.frame.base[s].size()) begin
      out_beat[stream] = 0;
      if (s == 1) begin
        out_stripe[stream] = 0;
        out_index[stream]++;
      end else begin
        out_stripe[stream] = 1;
      end
    end
  endfunction

  // Offset unload beat
  function automatic void track_ofs_out();
    pass_t       p;
    logic [31:0] expected;
    logic        expected_last;
    if (unload_index >= passes.size()) begin
      error($sformatf("offset unload beat %08h left at cycle %0d with no frame expected", ofs_out_tdata, cycle));
      return;
    end
    p = passes[unload_index];
    if (!p.pixels_done) begin
      error($sformatf("offset unload beat of %s left at cycle %0d before all its pixels were accepted", p.label, cycle));
      return;
    end
    expected      = p.expected_ofs_out[p.ofs_out_count];
    expected_last = (p.ofs_out_count == OFFSETS - 1);
    if (ofs_out_tdata !== expected || ofs_out_tlast !== expected_last)
      error($sformatf("offset unload mismatch in %s at offset %0d (%s %0d) at cycle %0d: expected %08h tlast %0b, seen %08h tlast %0b",
                      p.label, p.ofs_out_count, (p.ofs_out_count < 1280) ? "column" : "row",
                      (p.ofs_out_count < 1280) ? p.ofs_out_count : p.ofs_out_count - 1280,
                      cycle, expected, expected_last, ofs_out_tdata, ofs_out_tlast));
    p.ofs_out_count++;
    if (p.ofs_out_count == OFFSETS) begin
      p.unloaded         = 1'b1;
      p.unload_end_cycle = cycle;
      unload_index++;
    end
  endfunction

  // Every stream waits outside its own step of the frame
  function automatic void check_idle_streams();
    if (ofs_in_tready && frame_past_load())
      error($sformatf("ofs_in_tready high at cycle %0d while %s is past its offset load", cycle, passes[load_index - 1].label));
    if (pix_tready && !frame_in_stripes())
      error($sformatf("pix_tready high at cycle %0d outside a stripe", cycle));
    if (ofs_out_tvalid && !frame_in_unload())
      error($sformatf("ofs_out_tvalid high at cycle %0d outside an unload", cycle));
    if (base_tvalid && out_index[0] >= passes.size())
      error($sformatf("base_tvalid high at cycle %0d with no frame expected", cycle));
    if (det_tvalid && out_index[1] >= passes.size())
      error($sformatf("det_tvalid high at cycle %0d with no frame expected", cycle));
  endfunction

  always @(posedge core_clk) begin
    if (tracking && !core_in_reset()) begin
      check_idle_streams();
      if (ofs_in_tvalid && ofs_in_tready)
        track_ofs_in();
      if (pix_tvalid && pix_tready)
        track_pix();
      if (base_tvalid && base_tready)
        track_output(0, base_tdata, base_tlast, base_tuser);
      if (det_tvalid && det_tready)
        track_output(1, det_tdata, det_tlast, det_tuser);
      if (ofs_out_tvalid && ofs_out_tready)
        track_ofs_out();
    end
  end

  // ----------------------------------------------------------------------
  // Handshakes during reset
  // ----------------------------------------------------------------------

  // Outputs mean nothing until the first reset has acted
  bit core_reset_seen;
  bit cfg_reset_seen;

  initial begin
    core_reset_seen = 1'b0;
    cfg_reset_seen  = 1'b0;
  end

  always @(posedge core_clk)
    if (core_in_reset()) begin
      core_reset_seen = 1'b1;
      if (pix_tready || ofs_in_tready || ofs_out_tvalid || base_tvalid || det_tvalid)
        error($sformatf("core stream handshake open during core reset at cycle %0d: pix_tready %0b ofs_in_tready %0b ofs_out_tvalid %0b base_tvalid %0b det_tvalid %0b",
                        cycle, pix_tready, ofs_in_tready, ofs_out_tvalid, base_tvalid, det_tvalid));
    end

  always @(posedge cfg_clk)
    if (cfg_in_reset()) begin
      cfg_reset_seen = 1'b1;
      if (axil_awready || axil_wready || axil_bvalid || axil_arready || axil_rvalid)
        error($sformatf("AXI4-Lite handshake open during cfg reset at cycle %0d: awready %0b wready %0b bvalid %0b arready %0b rvalid %0b",
                        cycle, axil_awready, axil_wready, axil_bvalid, axil_arready, axil_rvalid));
    end

  // ----------------------------------------------------------------------
  // Output stream rules
  // ----------------------------------------------------------------------

  logic        base_held;
  logic [65:0] base_word;
  logic        det_held;
  logic [65:0] det_word;
  logic        ofs_out_held;
  logic [32:0] ofs_out_word;

  initial begin
    base_held    = 1'b0;
    det_held     = 1'b0;
    ofs_out_held = 1'b0;
    base_word    = '0;
    det_word     = '0;
    ofs_out_word = '0;
  end

  // A beat that is not taken stays on the port unchanged
  always @(posedge core_clk) begin
    if (core_reset_seen && !core_in_reset()) begin
      if (base_held && (!base_tvalid || {base_tdata, base_tlast, base_tuser} !== base_word))
        error($sformatf("base beat changed or withdrawn before it was accepted at cycle %0d", cycle));
      if (det_held && (!det_tvalid || {det_tdata, det_tlast, det_tuser} !== det_word))
        error($sformatf("detail beat changed or withdrawn before it was accepted at cycle %0d", cycle));
      if (ofs_out_held && (!ofs_out_tvalid || {ofs_out_tdata, ofs_out_tlast} !== ofs_out_word))
        error($sformatf("offset unload beat changed or withdrawn before it was accepted at cycle %0d", cycle));
    end
    base_held    <= core_reset_seen && base_tvalid && !base_tready && !core_in_reset();
    det_held     <= core_reset_seen && det_tvalid && !det_tready && !core_in_reset();
    ofs_out_held <= core_reset_seen && ofs_out_tvalid && !ofs_out_tready && !core_in_reset();
    base_word    <= {base_tdata, base_tlast, base_tuser};
    det_word     <= {det_tdata, det_tlast, det_tuser};
    ofs_out_word <= {ofs_out_tdata, ofs_out_tlast};
  end

  // ----------------------------------------------------------------------
  // AXI4-Lite slave rules
  // ----------------------------------------------------------------------

  int          aw_count;
  int          w_count;
  int          b_count;
  int          ar_count;
  int          r_count;
  logic        b_held;
  logic [1:0]  b_word;
  logic        r_held;
  logic [33:0] r_word;

  initial begin
    aw_count = 0;
    w_count  = 0;
    b_count  = 0;
    ar_count = 0;
    r_count  = 0;
    b_held   = 1'b0;
    r_held   = 1'b0;
    b_word   = '0;
    r_word   = '0;
  end

  always @(posedge cfg_clk) begin
    if (cfg_in_reset() || !cfg_reset_seen) begin
      aw_count = 0;
      w_count  = 0;
      b_count  = 0;
      ar_count = 0;
      r_count  = 0;
    end else begin
      if (b_held && (!axil_bvalid || axil_bresp !== b_word))
        error($sformatf("write response changed or withdrawn before it was accepted at cycle %0d", cycle));
      if (r_held && (!axil_rvalid || {axil_rdata, axil_rresp} !== r_word))
        error($sformatf("read response changed or withdrawn before it was accepted at cycle %0d", cycle));
      if (axil_bvalid && (aw_count <= b_count || w_count <= b_count))
        error($sformatf("write response at cycle %0d without a complete write", cycle));
      if (axil_rvalid && ar_count <= r_count)
        error($sformatf("read response at cycle %0d without a read", cycle));
      if (axil_awvalid && axil_awready) begin
        if (aw_count > b_count)
          error($sformatf("write address accepted at cycle %0d before the previous response was accepted", cycle));
        aw_count++;
      end
      if (axil_wvalid && axil_wready) begin
        if (w_count > b_count)
          error($sformatf("write data accepted at cycle %0d before the previous response was accepted", cycle));
        w_count++;
      end
      if (axil_arvalid && axil_arready) begin
        if (ar_count > r_count)
          error($sformatf("read address accepted at cycle %0d before the previous data was accepted", cycle));
        ar_count++;
      end
      if (axil_bvalid && axil_bready)
        b_count++;
      if (axil_rvalid && axil_rready)
        r_count++;
    end
    b_held <= cfg_reset_seen && axil_bvalid && !axil_bready && !cfg_in_reset();
    r_held <= cfg_reset_seen && axil_rvalid && !axil_rready && !cfg_in_reset();
    b_word <= axil_bresp;
    r_word <= {axil_rdata, axil_rresp};
  end

  // irq comes from cfg_clk logic
  realtime cfg_edge_time;
  bit      irq_watch;

  initial begin
    cfg_edge_time = 0;
    irq_watch     = 1'b0;
  end

  always @(posedge cfg_clk)
    cfg_edge_time = $realtime;

  always @(irq)
    if (irq_watch && $realtime != cfg_edge_time)
      error($sformatf("irq changed to %0b at %0t ns, between cfg_clk edges", irq, $realtime));

  // ----------------------------------------------------------------------
  // Watchdog
  // ----------------------------------------------------------------------

  longint watchdog_cycles;

  initial
    watchdog_cycles = 400_000;

  always @(posedge core_clk)
    if (cycle > watchdog_cycles)
      fail_now($sformatf("watchdog: run still going after %0d core_clk cycles", watchdog_cycles));

  // ----------------------------------------------------------------------
  // Run state
  // ----------------------------------------------------------------------

  localparam int          FILE_WORDS = 16384;
  localparam logic [63:0] EMPTY_WORD = 64'hDEAD_0BAD_5EED_F00D;

  localparam int FAULT_NONE = 0;
  localparam int FAULT_PIX  = 1;
  localparam int FAULT_OFS  = 2;

  localparam int WAIT_STARTED  = 0;
  localparam int WAIT_LOADED   = 1;
  localparam int WAIT_PIXELS   = 2;
  localparam int WAIT_PIX_DONE = 3;
  localparam int WAIT_UNLOADED = 4;
  localparam int WAIT_OFS_IN   = 5;
  localparam int WAIT_OFS_OUT  = 6;

  logic [63:0] file_words [0:FILE_WORDS-1];
  frame_t      frame_cache [string];
  int          pass_serial;
  bit          active_set;
  bit          active_set_known;
  bit          random_access_stop;
  bit          random_access_running;
  bit          churn_stop;
  string       test_name;
  int          seed;

  initial begin
    pass_serial           = 0;
    active_set            = 1'b0;
    active_set_known      = 1'b0;
    random_access_stop    = 1'b0;
    random_access_running = 1'b0;
    churn_stop            = 1'b0;
  end

  // Each run has its own default seed
  function automatic int default_seed(string name);
    int value;
    value = 17;
    foreach (name[i])
      value = value * 31 + int'(name[i]);
    return value & 32'h7FFF_FFFF;
  endfunction

  // ----------------------------------------------------------------------
  // Run procedures
  // ----------------------------------------------------------------------

  // The procedures sit in a class so that each is compiled once, because a
  // module task is copied into every place that calls it by the simulator
  class nuc_tb_runner;

    // ----------------------------------------------------------------------
    // Vector files
    // ----------------------------------------------------------------------

    function automatic bit file_exists(string path);
      int fd;
      fd = $fopen(path, "r");
      if (fd == 0)
        return 0;
      $fclose(fd);
      return 1;
    endfunction

    // The file must hold exactly count words
    function automatic void read_words(string path, int count);
      if (!file_exists(path)) begin
        fail_now($sformatf("vector file %s is missing", path));
        return;
      end
      if (count < 1 || count >= FILE_WORDS) begin
        fail_now($sformatf("vector file %s would need %0d words", path, count));
        return;
      end
      foreach (file_words[i])
        file_words[i] = EMPTY_WORD;
      $readmemh(path, file_words);
      if (file_words[count - 1] === EMPTY_WORD || file_words[count] !== EMPTY_WORD)
        fail_now($sformatf("vector file %s does not hold %0d words", path, count));
    endfunction

    function automatic frame_t load_frame(string name, int index);
      frame_t f;
      string  dir;
      string  key;
      int     frames;
      int     beats;

      key = $sformatf("%s/%0d", name, index);
      if (frame_cache.exists(key))
        return frame_cache[key];

      dir = {"tests/cases/", name, "/"};
      read_words({dir, "case.mem"}, 1);
      frames = int'(file_words[0]);
      if (index >= frames)
        fail_now($sformatf("case %s has %0d frames, frame %0d was asked for", name, frames, index));

      f = new;
      f.name = key;
      read_words({dir, $sformatf("frame%0d_settings.mem", index)}, 12);
      foreach (f.settings[i])
        f.settings[i] = file_words[i][31:0];
      if (f.height() < 8 || f.height() > 1024)
        fail_now($sformatf("case %s frame %0d has a height of %0d", name, index, f.height()));

      read_words({dir, $sformatf("frame%0d_ofs_in.mem", index)}, OFFSETS);
      for (int i = 0; i < OFFSETS; i++)
        f.ofs_in.push_back(file_words[i][31:0]);
      read_words({dir, $sformatf("frame%0d_ofs_out.mem", index)}, OFFSETS);
      for (int i = 0; i < OFFSETS; i++)
        f.ofs_out.push_back(file_words[i][31:0]);

      for (int s = 0; s < 2; s++) begin
        beats = f.height() * f.in_width(s) / 4;
        read_words({dir, $sformatf("frame%0d_pix%0d.mem", index, s)}, beats);
        for (int i = 0; i < beats; i++)
          f.pix[s].push_back(file_words[i]);
        beats = f.height() * f.out_width(s) / 4;
        read_words({dir, $sformatf("frame%0d_base%0d.mem", index, s)}, beats);
        for (int i = 0; i < beats; i++)
          f.base[s].push_back(file_words[i]);
        read_words({dir, $sformatf("frame%0d_det%0d.mem", index, s)}, beats);
        for (int i = 0; i < beats; i++)
          f.det[s].push_back(file_words[i]);
      end

      frame_cache[key] = f;
      return f;
    endfunction

    function automatic pass_t new_pass(frame_t f, bit gain_zero = 1'b0, bit steady = 1'b1);
      pass_t p;
      pass_serial++;
      p = new(f, $sformatf("%s (pass %0d)", f.name, pass_serial), gain_zero, steady);
      return p;
    endfunction

    // ----------------------------------------------------------------------
    // Stream stimulus
    // ----------------------------------------------------------------------

    // Framing faults: unexpected tuser and a lost tlast in stripe 0, a lost
    // tuser and an early tlast in stripe 1, none in the first four rows
    function automatic int first_pix_fault(pass_t p);
      return 4 * (p.frame.in_width(0) / 4) + 2;
    endfunction

    function automatic void push_pass(pass_t p, int faults = FAULT_NONE, bit ofs_junk = 1'b0);
      logic [31:0] offset;
      logic        last;
      logic        user;
      int          row_beats;
      int          row;
      int          beat;

      passes.push_back(p);

      for (int i = 0; i < OFFSETS; i++) begin
        offset = p.frame.ofs_in[i];
        if (ofs_junk)
          offset[31:19] = 13'($urandom);
        last = (i == OFFSETS - 1);
        if (faults == FAULT_OFS && (i == 1000 || i == OFFSETS - 1))
          last = !last;
        u_ofs_in.push({32'h0, offset}, last, 1'b0);
      end

      for (int s = 0; s < 2; s++) begin
        row_beats = p.frame.in_width(s) / 4;
        foreach (p.frame.pix[s][n]) begin
          row  = n / row_beats;
          beat = n % row_beats;
          last = (beat == row_beats - 1);
          user = (n == 0);
          if (faults == FAULT_PIX) begin
            if (s == 0 && n == first_pix_fault(p))
              user = 1'b1;
            if (s == 0 && row == 5 && beat == row_beats - 1)
              last = 1'b0;
            if (s == 1 && n == 0)
              user = 1'b0;
            if (s == 1 && row == 3 && beat == 0)
              last = 1'b1;
          end
          u_pix.push(p.frame.pix[s][n], last, user);
        end
      end
    endfunction

    function automatic void clear_sources();
      u_pix.clear();
      u_ofs_in.clear();
    endfunction

    task automatic set_readiness(int base_percent, int det_percent, int ofs_out_percent);
      u_base.ready_percent    = base_percent;
      u_det.ready_percent     = det_percent;
      u_ofs_out.ready_percent = ofs_out_percent;
    endtask

    // ----------------------------------------------------------------------
    // Waiting
    // ----------------------------------------------------------------------

    function automatic bit reached(pass_t p, int what, int count);
      case (what)
        WAIT_STARTED:  return p.started;
        WAIT_LOADED:   return p.loaded;
        WAIT_PIXELS:   return p.pix_cycle[0].size() >= count;
        WAIT_PIX_DONE: return p.pixels_done;
        WAIT_UNLOADED: return p.unloaded;
        WAIT_OFS_IN:   return p.ofs_in_count >= count;
        WAIT_OFS_OUT:  return p.ofs_out_count >= count;
        default:       return 1'b1;
      endcase
    endfunction

    task automatic wait_for(pass_t p, int what, int count = 0, int limit = 100_000);
      int waited;
      waited = 0;
      while (!reached(p, what, count)) begin
        @(posedge core_clk);
        if (++waited > limit) begin
          error($sformatf("%s made no progress for %0d cycles (step %0d, count %0d): offsets in %0d, pixels %0d+%0d, offsets out %0d",
                          p.label, limit, what, count, p.ofs_in_count, p.pix_cycle[0].size(), p.pix_cycle[1].size(),
                          p.ofs_out_count));
          return;
        end
      end
    endtask

    task automatic wait_core(int n);
      repeat (n) @(posedge core_clk);
    endtask

    task automatic wait_cfg(int n);
      repeat (n) @(posedge cfg_clk);
    endtask

    // ----------------------------------------------------------------------
    // Register access
    // ----------------------------------------------------------------------

    function automatic string resp_name(logic [1:0] resp);
      case (resp)
        OKAY:    return "OKAY";
        SLVERR:  return "SLVERR";
        default: return $sformatf("%0b", resp);
      endcase
    endfunction

    task automatic reg_write(input logic [11:0] addr, input logic [31:0] data,
                             input logic [1:0] expected = OKAY, input logic [3:0] strobes = 4'hF);
      logic [1:0] resp;
      bit         aborted;
      u_axil.write(addr, data, strobes, resp, aborted);
      if (aborted)
        error($sformatf("write of %08h to %s abandoned by a reset", data, reg_name(addr)));
      else if (resp !== expected)
        error($sformatf("write of %08h to %s with strobes %h answered %s, expected %s",
                        data, reg_name(addr), strobes, resp_name(resp), resp_name(expected)));
    endtask

    task automatic reg_read(input logic [11:0] addr, output logic [31:0] data, input logic [1:0] expected = OKAY);
      logic [1:0] resp;
      bit         aborted;
      u_axil.read(addr, data, resp, aborted);
      if (aborted)
        error($sformatf("read of %s abandoned by a reset", reg_name(addr)));
      else if (resp !== expected)
        error($sformatf("read of %s answered %s, expected %s", reg_name(addr), resp_name(resp), resp_name(expected)));
    endtask

    task automatic reg_expect(input logic [11:0] addr, input logic [31:0] value, input logic [31:0] mask = 32'hFFFF_FFFF);
      logic [31:0] data;
      reg_read(addr, data);
      if ((data & mask) !== (value & mask))
        error($sformatf("%s reads %08h, expected %08h under mask %08h", reg_name(addr), data, value, mask));
    endtask

    task automatic status_expect(input logic [31:0] value, input logic [31:0] mask, input string when);
      logic [31:0] data;
      reg_read(REG_STATUS, data);
      if ((data & mask) !== (value & mask))
        error($sformatf("STATUS reads %08h %s, expected %08h under mask %08h", data, when, value, mask));
    endtask

    // irq follows the enabled sticky bits once both are settled
    task automatic irq_expect(input bit value, input string when);
      wait_cfg(3);
      if (irq !== value)
        error($sformatf("irq is %0b %s, expected %0b", irq, when, value));
    endtask

    task automatic write_settings(pass_t p);
      for (int i = 0; i < 12; i++)
        reg_write(SETTING_ADDR[i], p.setting(i));
    endtask

    task automatic write_values(logic [31:0] values [12]);
      for (int i = 0; i < 12; i++)
        reg_write(SETTING_ADDR[i], values[i]);
    endtask

    function automatic bit same_set(pass_t a, pass_t b);
      for (int i = 0; i < 12; i++)
        if (a.setting(i) !== b.setting(i))
          return 1'b0;
      return 1'b1;
    endfunction

    // Uncommitted live writes, legal but different from every case
    task automatic write_junk();
      reg_write(REG_HEIGHT, 32'd9);
      reg_write(REG_EPS, 32'($urandom_range(0, 1000)));
      reg_write(REG_GAIN, 32'($urandom_range(0, 255)));
      reg_write(REG_S0_IN_START, 32'd4);
      reg_write(REG_S1_IN_START + 12'h4, 32'd12);
    endtask

    // ----------------------------------------------------------------------
    // Frames with one committed set each
    // ----------------------------------------------------------------------

    task automatic learn_active_set();
      logic [31:0] data;
      reg_read(REG_STATUS, data);
      active_set       = data[0];
      active_set_known = 1'b1;
    endtask

    // Reads STATUS early in a frame that took a pending set, or reused the active one
    task automatic check_frame_start(pass_t p, bit took_pending);
      logic [31:0] data;
      wait_core(24);
      reg_read(REG_STATUS, data);
      if (took_pending)
        active_set = !active_set;
      if (active_set_known && data[0] !== active_set)
        error($sformatf("STATUS.ACTIVE_SET is %0b after the start of %s, expected %0b", data[0], p.label, active_set));
      if (!data[1])
        error($sformatf("STATUS.BUSY is 0 during %s", p.label));
      if (data[2])
        error($sformatf("STATUS.PENDING is 1 after the start of %s, with no second commit", p.label));
      active_set       = data[0];
      active_set_known = 1'b1;
    endtask

    task automatic run_frames(pass_t list [$], bit junk = 1'b0, bit ofs_junk = 1'b0);
      int n;
      n = list.size();
      if (!active_set_known)
        learn_active_set();
      write_settings(list[0]);
      reg_write(REG_COMMIT, 32'h1);
      foreach (list[i])
        push_pass(list[i], FAULT_NONE, ofs_junk);
      reg_write(REG_CTRL, 32'h1);

      for (int i = 0; i < n; i++) begin
        wait_for(list[i], WAIT_STARTED);
        check_frame_start(list[i], i == 0 || !same_set(list[i], list[i - 1]));
        if (i + 1 < n && !same_set(list[i + 1], list[i])) begin
          write_settings(list[i + 1]);
          reg_write(REG_COMMIT, 32'h1);
          status_expect(ST_PENDING | ST_BUSY, ST_PENDING | ST_BUSY, $sformatf("after the commit for %s", list[i + 1].label));
        end
        if (i == n - 1)
          reg_write(REG_CTRL, 32'h0);

        // Live writes in mid-stripe and in the unload change nothing
        if (junk) begin
          write_junk();
          wait_for(list[i], WAIT_PIXELS, list[i].frame.pix[0].size() / 2);
          write_junk();
          wait_for(list[i], WAIT_OFS_OUT, 1000);
          write_junk();
        end
      end

      wait_for(list[n - 1], WAIT_UNLOADED);
      wait_core(16);
      status_expect(ST_FRAME_DONE, ST_FRAME_DONE | ST_BUSY | ST_PENDING, $sformatf("after %s", list[n - 1].label));
      reg_write(REG_STATUS, ST_FRAME_DONE);
    endtask

    // ----------------------------------------------------------------------
    // Resets
    // ----------------------------------------------------------------------

    // The pins move at a fraction of a core_clk cycle after an edge, and the
    // pulse covers exactly core_edges rising edges of core_clk
    task automatic pulse_reset(bit core, bit cfg, int core_edges, real fraction, bit after_cfg_edge);
      @(posedge core_clk);
      #(fraction * period_ns);
      if (cfg_clk !== after_cfg_edge) begin
        @(posedge core_clk);
        #(fraction * period_ns);
      end
      if (core)
        core_rst_n = 1'b0;
      if (cfg)
        cfg_rst_n = 1'b0;
      repeat (core_edges) @(posedge core_clk);
      #(fraction * period_ns);
      if (core)
        core_rst_n = 1'b1;
      if (cfg)
        cfg_rst_n = 1'b1;
    endtask

    // Stops tracking through a core reset and starts again with no frame expected
    task automatic core_reset_abandon(int core_edges, real fraction, bit after_cfg_edge);
      tracking = 1'b0;
      pulse_reset(1'b1, 1'b0, core_edges, fraction, after_cfg_edge);
      clear_sources();
      forget_passes();
      active_set_known = 1'b0;
      tracking = 1'b1;
    endtask

    // ----------------------------------------------------------------------
    // Random traffic
    // ----------------------------------------------------------------------

    // A legal small set for random frames
    task automatic write_random_set();
      int width0;
      int width1;
      int start1;
      reg_write(REG_HEIGHT, 32'($urandom_range(8, 12)));
      reg_write(REG_EPS, 32'($urandom_range(0, 5000)));
      reg_write(REG_THRESHOLD, 32'($urandom_range(0, 511)));
      reg_write(REG_GAIN, 32'($urandom_range(0, 255)));
      width0 = 4 * $urandom_range(2, 10);
      width1 = 4 * $urandom_range(2, 10);
      start1 = 4 * $urandom_range(0, 300);
      reg_write(12'h040, 32'h0);
      reg_write(12'h044, 32'(width0));
      reg_write(12'h048, 32'h0);
      reg_write(12'h04C, 32'(width0 - 4));
      reg_write(12'h050, 32'(start1));
      reg_write(12'h054, 32'(width1));
      reg_write(12'h058, 32'(start1 + 4));
      reg_write(12'h05C, 32'(width1 - 4));
    endtask

    task automatic random_streams();
      for (int i = 0; i < OFFSETS; i++)
        u_ofs_in.push({32'h0, 32'($urandom)}, $urandom_range(0, 1000) == 0 || i == OFFSETS - 1, 1'b0);
      for (int i = 0; i < 400; i++)
        u_pix.push({$urandom, $urandom}, $urandom_range(0, 3) == 0, i == 0);
      u_pix.gap_percent    = $urandom_range(0, 50);
      u_ofs_in.gap_percent = $urandom_range(0, 50);
      set_readiness($urandom_range(20, 100), $urandom_range(20, 100), $urandom_range(20, 100));
    endtask

    task automatic random_accesses();
      logic [31:0] data;
      logic [1:0]  resp;
      bit          aborted;
      int          pick;
      random_access_running = 1'b1;
      while (!random_access_stop) begin
        pick = $urandom_range(0, REGISTERS - 1);
        if ($urandom_range(0, 2) == 0)
          u_axil.write(LISTED_ADDR[pick] == REG_CTRL ? REG_IRQ_ENABLE : LISTED_ADDR[pick], $urandom, 4'hF, resp, aborted,
                       $urandom_range(0, 2), $urandom_range(0, 2), $urandom_range(0, 2));
        else
          u_axil.read(LISTED_ADDR[pick], data, resp, aborted, $urandom_range(0, 2), $urandom_range(0, 2));
        repeat ($urandom_range(0, 6)) begin
          if (random_access_stop)
            break;
          @(posedge cfg_clk);
        end
      end
      random_access_running = 1'b0;
    endtask

    task automatic stop_random_accesses();
      random_access_stop = 1'b1;
      while (random_access_running)
        @(posedge cfg_clk);
      random_access_stop = 1'b0;
    endtask

    // ----------------------------------------------------------------------
    // End of a run
    // ----------------------------------------------------------------------

    task automatic finish_run();
      wait_core(200);
      foreach (passes[i])
        if (!passes[i].unloaded)
          error($sformatf("%s did not finish: offsets in %0d, pixels %0d+%0d, base %0d, offsets out %0d",
                          passes[i].label, passes[i].ofs_in_count, passes[i].pix_cycle[0].size(),
                          passes[i].pix_cycle[1].size(), out_index[0], passes[i].ofs_out_count));
      if (out_index[0] != passes.size() || out_index[1] != passes.size())
        error($sformatf("output streams ended at frame %0d (base) and %0d (detail) of %0d",
                        out_index[0], out_index[1], passes.size()));
      $display("FIGURE cycles %0d", cycle);
      if (errors > 0 || finished) begin
        fail_now($sformatf("%0d errors, first: %s", errors, first_error));
        return;
      end
      $display("BENCH PASS");
      $finish;
    endtask



    // ----------------------------------------------------------------------
    // Stream runs
    // ----------------------------------------------------------------------

    // Workload: one steady frame, the throughput figures
    task automatic test_workload();
      pass_t  list [$];
      pass_t  p;
      real    rate [2];
      longint span;
      int     beats;

      p = new_pass(load_frame("workload", 0));
      list.push_back(p);
      run_frames(list);

      for (int s = 0; s < 2; s++) begin
        beats   = p.pix_cycle[s].size();
        span    = p.pix_cycle[s][beats - 1] - p.pix_cycle[s][0];
        rate[s] = 4000.0 * real'(beats - 1) / real'(span);
        $display("NOTE stripe %0d: %0d beats in %0d cycles, %0.1f pixels per 1,000 cycles", s, beats, span, rate[s]);
      end
      $display("FIGURE stripe_pixels_per_kcycle %0d", $rtoi((rate[0] + rate[1]) / 2.0));
      $display("FIGURE lanes %0d", LANES);
      $display("FIGURE latency_max_cycles %0d", p.max_latency);
      $display("FIGURE workload_start_ns %0d", $rtoi(real'(p.start_cycle) * period_ns));
      $display("FIGURE workload_end_ns %0d", $rtoi(real'(p.unload_end_cycle) * period_ns));
    endtask

    task automatic churn_readiness();
      while (!churn_stop) begin
        case ($urandom_range(0, 5))
          0:       set_readiness(100, 100, 100);
          1:       set_readiness(0, 100, $urandom_range(10, 100));
          2:       set_readiness(100, 0, $urandom_range(10, 100));
          default: set_readiness($urandom_range(10, 90), $urandom_range(10, 90), $urandom_range(10, 90));
        endcase
        wait_core($urandom_range(30, 400));
      end
    endtask

    task automatic stall_sink_after(pass_t p, int what, int count, bit base_sink);
      wait_for(p, what, count);
      if (base_sink)
        u_base.hold = 1'b1;
      else
        u_det.hold = 1'b1;
      wait_core(300);
      u_base.hold = 1'b0;
      u_det.hold  = 1'b0;
    endtask

    task automatic test_backpressure();
      pass_t list [$];
      list.push_back(new_pass(load_frame("narrow", 0), 1'b0, 1'b0));
      list.push_back(new_pass(load_frame("narrow", 1), 1'b0, 1'b0));
      list.push_back(new_pass(load_frame("small", 0), 1'b0, 1'b0));
      u_pix.gap_percent    = 30;
      u_ofs_in.gap_percent = 25;
      churn_stop = 1'b0;
      fork
        churn_readiness();
        begin
          stall_sink_after(list[0], WAIT_PIXELS, list[0].frame.pix[0].size(), 1'b0);
          stall_sink_after(list[0], WAIT_PIX_DONE, 0, 1'b1);
          stall_sink_after(list[2], WAIT_PIX_DONE, 0, 1'b0);
        end
      join_none
      run_frames(list, 1'b0, 1'b1);
      churn_stop = 1'b1;
      wait_core(400);
      set_readiness(100, 100, 100);
      u_pix.gap_percent    = 0;
      u_ofs_in.gap_percent = 0;
    endtask

    task automatic test_cases(string name, int frames, bit junk);
      pass_t list [$];
      for (int k = 0; k < frames; k++)
        list.push_back(new_pass(load_frame(name, k)));
      run_frames(list, junk);
    endtask

    // Widest stripe, then the tallest stripes and an odd height after them
    task automatic test_wide();
      pass_t list [$];
      list.push_back(new_pass(load_frame("wide", 0)));
      for (int k = 0; k < 2; k++)
        list.push_back(new_pass(load_frame("tall", k)));
      run_frames(list);
    endtask

    // ----------------------------------------------------------------------
    // Offsets at their limits
    // ----------------------------------------------------------------------

    function automatic int offset_of(logic [31:0] word);
      return int'($signed(word[18:0]));
    endfunction

    // Frame f with every column offset raised by a shift and every row offset
    // lowered by it. Each pixel keeps its total offset, so the outputs and the
    // statistics are the case's own, and every offset that moves takes the
    // case's step and is then clamped (Specification 3.6).
    function automatic frame_t offsets_at_limit(frame_t f, bit up);
      frame_t g;
      int     shift;
      int     loaded;
      int     updated;
      int     step;
      int     moved;
      int     result;
      int     reached [2][2];

      if (f.out_start(0) + f.out_width(0) > f.out_start(1) && f.out_start(1) + f.out_width(1) > f.out_start(0))
        fail_now($sformatf("testbench: case %s owns a column twice, so its steps cannot be shifted", f.name));

      // Largest shift towards the limit that keeps every loaded offset in range
      shift = up ? OFFSET_MAX : OFFSET_MIN;
      foreach (f.ofs_in[i]) begin
        loaded = offset_of(f.ofs_in[i]);
        if (i < COLUMNS && up && OFFSET_MAX - loaded < shift)
          shift = OFFSET_MAX - loaded;
        if (i < COLUMNS && !up && OFFSET_MIN - loaded > shift)
          shift = OFFSET_MIN - loaded;
        if (i >= COLUMNS && up && loaded - OFFSET_MIN < shift)
          shift = loaded - OFFSET_MIN;
        if (i >= COLUMNS && !up && loaded - OFFSET_MAX > shift)
          shift = loaded - OFFSET_MAX;
      end

      g = new;
      g.name     = $sformatf("%s shifted by %0d", f.name, shift);
      g.settings = f.settings;
      for (int s = 0; s < 2; s++) begin
        g.pix[s]  = f.pix[s];
        g.base[s] = f.base[s];
        g.det[s]  = f.det[s];
      end
      reached = '{'{0, 0}, '{0, 0}};

      foreach (f.ofs_in[i]) begin
        loaded  = offset_of(f.ofs_in[i]);
        updated = offset_of(f.ofs_out[i]);
        step    = updated - loaded;
        if (step != 0 && (updated == OFFSET_MIN || updated == OFFSET_MAX))
          fail_now($sformatf("testbench: offset %0d of case %s is clamped already", i, f.name));
        moved  = (i < COLUMNS) ? loaded + shift : loaded - shift;
        result = moved + step;
        if (result > OFFSET_MAX || result < OFFSET_MIN) begin
          result = (result > OFFSET_MAX) ? OFFSET_MAX : OFFSET_MIN;
          reached[i % 2][result == OFFSET_MAX]++;
        end
        g.ofs_in.push_back(32'(moved));
        g.ofs_out.push_back(32'(result));
      end

      // Both halves of an offset word must meet the clamp in both directions
      $display("NOTE %s: clamped at the minimum %0d even and %0d odd, at the maximum %0d even and %0d odd",
               g.name, reached[0][0], reached[1][0], reached[0][1], reached[1][1]);
      foreach (reached[h, d])
        if (reached[h][d] == 0)
          fail_now($sformatf("testbench: %s reaches no clamp for %s offsets at the %s",
                             g.name, (h == 0) ? "even" : "odd", (d == 0) ? "minimum" : "maximum"));
      return g;
    endfunction

    // Chained frames, then the first frame again with its offsets at each limit
    task automatic test_recursion();
      pass_t  list [$];
      frame_t f;
      for (int k = 0; k < 4; k++)
        list.push_back(new_pass(load_frame("recursion", k)));
      f = load_frame("recursion", 0);
      list.push_back(new_pass(offsets_at_limit(f, 1'b1)));
      list.push_back(new_pass(offsets_at_limit(f, 1'b0)));
      run_frames(list);
    endtask

    // ----------------------------------------------------------------------
    // Single frames for the event runs
    // ----------------------------------------------------------------------

    task automatic start_single(pass_t p, int faults = FAULT_NONE, logic [31:0] control = 32'h1);
      write_settings(p);
      reg_write(REG_COMMIT, 32'h1);
      push_pass(p, faults);
      reg_write(REG_CTRL, control);
      wait_for(p, WAIT_STARTED);
      check_frame_start(p, 1'b1);
    endtask

    task automatic finish_single(pass_t p);
      wait_for(p, WAIT_UNLOADED);
      wait_core(16);
    endtask

    task automatic test_framing();
      frame_t f;
      pass_t  p;
      if (!active_set_known)
        learn_active_set();
      f = load_frame("small", 0);

      // Pixel framing
      reg_write(REG_IRQ_ENABLE, ST_PIX_FRAMING);
      p = new_pass(f);
      start_single(p, FAULT_PIX);
      reg_write(REG_CTRL, 32'h0);
      wait_for(p, WAIT_PIXELS, 8);
      status_expect(32'h0, ST_STICKY, "before the first pixel framing fault");
      if (p.pix_cycle[0].size() > first_pix_fault(p))
        error("testbench: STATUS was read after the first pixel framing fault");
      irq_expect(1'b0, "before the first pixel framing fault");
      finish_single(p);
      status_expect(ST_FRAME_DONE | ST_PIX_FRAMING, ST_STICKY, "after a frame with pixel framing faults");
      irq_expect(1'b1, "with STATUS.PIX_FRAMING set and enabled");
      reg_write(REG_STATUS, ST_FRAME_DONE);
      status_expect(ST_PIX_FRAMING, ST_STICKY, "after clearing FRAME_DONE");
      irq_expect(1'b1, "with STATUS.PIX_FRAMING still set");
      reg_write(REG_STATUS, ST_PIX_FRAMING);
      status_expect(32'h0, ST_STICKY, "after clearing PIX_FRAMING");
      irq_expect(1'b0, "after clearing PIX_FRAMING");

      // Offset framing
      reg_write(REG_IRQ_ENABLE, ST_OFS_FRAMING);
      p = new_pass(f);
      start_single(p, FAULT_OFS);
      reg_write(REG_CTRL, 32'h0);
      wait_for(p, WAIT_OFS_IN, 500);
      status_expect(32'h0, ST_STICKY, "before the first offset framing fault");
      if (p.ofs_in_count >= 1000)
        error("testbench: STATUS was read after the first offset framing fault");
      finish_single(p);
      status_expect(ST_FRAME_DONE | ST_OFS_FRAMING, ST_STICKY, "after a frame with offset framing faults");
      irq_expect(1'b1, "with STATUS.OFS_FRAMING set and enabled");
      reg_write(REG_STATUS, ST_STICKY);
      irq_expect(1'b0, "after clearing every sticky bit");

      // Clean frame with every event enabled
      reg_write(REG_IRQ_ENABLE, ST_STICKY);
      p = new_pass(f);
      start_single(p);
      reg_write(REG_CTRL, 32'h0);
      irq_expect(1'b0, "during a clean frame");
      finish_single(p);
      status_expect(ST_FRAME_DONE, ST_STICKY, "after a clean frame");
      irq_expect(1'b1, "with STATUS.FRAME_DONE set and enabled");
      reg_write(REG_STATUS, ST_FRAME_DONE);
      irq_expect(1'b0, "after clearing FRAME_DONE");
      reg_write(REG_IRQ_ENABLE, 32'h0);
    endtask

    task automatic test_parity();
      frame_t f;
      pass_t  p;
      if (!active_set_known)
        learn_active_set();
      f = load_frame("small", 0);
      reg_write(REG_IRQ_ENABLE, ST_PARITY);

      // Every loaded word stored with bad parity
      p = new_pass(f);
      start_single(p, FAULT_NONE, 32'h3);
      wait_for(p, WAIT_LOADED);
      reg_write(REG_CTRL, 32'h0);
      finish_single(p);
      status_expect(ST_FRAME_DONE | ST_PARITY, ST_STICKY, "after a frame loaded with parity injection");
      irq_expect(1'b1, "with STATUS.PARITY set and enabled");
      reg_write(REG_STATUS, ST_STICKY);
      irq_expect(1'b0, "after clearing STATUS.PARITY");

      // No injection
      p = new_pass(f);
      start_single(p);
      reg_write(REG_CTRL, 32'h0);
      finish_single(p);
      status_expect(ST_FRAME_DONE, ST_STICKY, "after a frame without parity injection");
      irq_expect(1'b0, "with only FRAME_DONE set and PARITY enabled");
      reg_write(REG_STATUS, ST_STICKY);

      // Injection for part of the load only
      p = new_pass(f);
      start_single(p);
      wait_for(p, WAIT_OFS_IN, 600);
      reg_write(REG_CTRL, 32'h3);
      wait_for(p, WAIT_OFS_IN, 1200);
      reg_write(REG_CTRL, 32'h1);
      wait_for(p, WAIT_LOADED);
      reg_write(REG_CTRL, 32'h0);
      finish_single(p);
      status_expect(ST_FRAME_DONE | ST_PARITY, ST_STICKY, "after a frame with injection in mid-load");
      irq_expect(1'b1, "with STATUS.PARITY set and enabled");
      reg_write(REG_STATUS, ST_STICKY);
      reg_write(REG_IRQ_ENABLE, 32'h0);
      irq_expect(1'b0, "after clearing STATUS");
    endtask

    // ----------------------------------------------------------------------
    // Configuration port
    // ----------------------------------------------------------------------

    // The read sees the old value when it is accepted no later than the write
    task automatic read_write_meeting(logic [11:0] addr, logic [31:0] old_value, logic [31:0] new_value,
                                      int read_delay, int write_delay);
      logic [31:0] data;
      logic [1:0]  read_resp;
      logic [1:0]  write_resp;
      bit          read_lost;
      bit          write_lost;
      longint      write_edge;

      fork
        u_axil.write(addr, new_value, 4'hF, write_resp, write_lost, write_delay, write_delay, 0);
        u_axil.read(addr, data, read_resp, read_lost, read_delay, 0);
      join
      if (write_lost || read_lost || write_resp !== OKAY || read_resp !== OKAY) begin
        error($sformatf("read and write of %s together answered %s and %s", reg_name(addr),
                        resp_name(read_resp), resp_name(write_resp)));
        return;
      end
      write_edge = (u_axil.aw_edge > u_axil.w_edge) ? u_axil.aw_edge : u_axil.w_edge;
      if (u_axil.ar_edge <= write_edge && data !== old_value)
        error($sformatf("read of %s accepted with its write returned %08h, expected the old %08h",
                        reg_name(addr), data, old_value));
      if (u_axil.ar_edge > u_axil.b_edge && data !== new_value)
        error($sformatf("read of %s accepted after the write response returned %08h, expected %08h",
                        reg_name(addr), data, new_value));
      if (data !== old_value && data !== new_value)
        error($sformatf("read of %s during a write returned %08h, neither %08h nor %08h",
                        reg_name(addr), data, old_value, new_value));
    endtask

    // Commit of a full set and the pending flag after it
    task automatic try_commit(logic [31:0] values [12], logic [1:0] expected, bit pending_before);
      write_values(values);
      reg_write(REG_COMMIT, 32'h1, expected);
      if (expected == OKAY)
        reg_expect(REG_COMMIT, 32'h1, 32'h1);
      else
        reg_expect(REG_COMMIT, 32'(pending_before), 32'h1);
    endtask

    task automatic test_axil();
      frame_t      f;
      pass_t       p;
      pass_t       next;
      pass_t       sets [2];
      logic [31:0] base [12];
      logic [31:0] values [12];
      logic [31:0] data;
      logic [31:0] data2;
      logic [1:0]  resp1;
      logic [1:0]  resp2;
      logic [11:0] unlisted [10];
      logic [3:0]  strobes [6];
      int          delays [8];
      int          active;
      int          pending;
      int          used;
      int          chosen;
      bit          pending_after;
      bit          took_pending;
      bit          lost;
      int          took_new;
      longint      hold_base;

      f = load_frame("small", 0);
      sets[0] = new_pass(f, 1'b0);
      sets[1] = new_pass(f, 1'b1);
      foreach (base[i])
        base[i] = sets[0].setting(i);

      // Identifier and reset values
      for (int i = 0; i < REGISTERS; i++)
        reg_expect(LISTED_ADDR[i], LISTED_RESET[i]);
      irq_expect(1'b0, "after reset");
      active_set       = 1'b0;
      active_set_known = 1'b1;

      // Unlisted addresses
      unlisted = '{12'h014, 12'h018, 12'h01C, 12'h030, 12'h034, 12'h03C, 12'h060, 12'h080, 12'h400, 12'hFFC};
      foreach (unlisted[i]) begin
        reg_read(unlisted[i], data, SLVERR);
        reg_write(unlisted[i], 32'hFFFF_FFFF, SLVERR);
      end

      // Writes to ID are ignored
      reg_write(REG_ID, 32'h0);
      reg_expect(REG_ID, ID_VALUE);

      // Partial strobes
      strobes = '{4'h0, 4'h1, 4'h3, 4'h7, 4'h8, 4'hE};
      foreach (strobes[i]) begin
        reg_write(REG_GAIN, 32'h5A, SLVERR, strobes[i]);
        reg_write(REG_CTRL, 32'h1, SLVERR, strobes[i]);
        reg_write(REG_COMMIT, 32'h1, SLVERR, strobes[i]);
        reg_write(REG_IRQ_ENABLE, 32'hF00, SLVERR, strobes[i]);
      end
      reg_expect(REG_GAIN, 32'h20);
      reg_expect(REG_CTRL, 32'h0);
      reg_expect(REG_COMMIT, 32'h0);
      reg_expect(REG_IRQ_ENABLE, 32'h0);

      // Field widths
      for (int i = 4; i < REGISTERS; i++) begin
        reg_write(LISTED_ADDR[i], 32'hFFFF_FFFF);
        reg_expect(LISTED_ADDR[i], LISTED_MASK[i]);
        reg_write(LISTED_ADDR[i], 32'h0);
        reg_expect(LISTED_ADDR[i], 32'h0);
      end
      reg_write(REG_STATUS, 32'hFFFF_FFFF);
      reg_expect(REG_STATUS, 32'h0);
      reg_write(REG_COMMIT, 32'hFFFF_FFFE);
      reg_expect(REG_COMMIT, 32'h0);

      // Enabled with nothing committed: the engine stays idle
      reg_write(REG_CTRL, 32'hFFFF_FFFF);
      reg_expect(REG_CTRL, 32'h3);
      u_ofs_in.push(32'h0, 1'b0, 1'b0);
      wait_core(400);
      status_expect(32'h0, ST_BUSY | ST_PENDING, "while enabled with nothing committed");
      reg_write(REG_CTRL, 32'h0);
      clear_sources();

      // Refused commits with nothing pending
      reg_write(REG_COMMIT, 32'h1, SLVERR);
      for (int rule = 0; rule < 10; rule++) begin
        values = base;
        case (rule)
          0: values[0] = 32'd7;
          1: values[0] = 32'd1025;
          2: values[0] = 32'd0;
          3: begin
            values[5] = 32'd4;
            values[7] = 32'd4;
          end
          4: begin
            values[8]  = 32'd0;
            values[9]  = 32'd1028;
          end
          5: begin
            values[8]  = 32'd1252;
            values[10] = 32'd1256;
            values[11] = 32'd24;
          end
          6: values[7]  = 32'd0;
          7: values[10] = 32'd20;
          8: values[11] = 32'd32;
          default: begin
            values[5]  = 32'd1024;
            values[7]  = 32'd1024;
            values[8]  = 32'd256;
            values[9]  = 32'd1024;
            values[10] = 32'd256;
            values[11] = 32'd260;
          end
        endcase
        try_commit(values, SLVERR, 1'b0);
      end
      status_expect(32'h0, ST_PENDING, "after refused commits");

      // Commits at the limits
      for (int rule = 0; rule < 6; rule++) begin
        values = base;
        case (rule)
          0: values[0] = 32'd1024;
          1: begin
            values[8]  = 32'd256;
            values[9]  = 32'd1024;
            values[10] = 32'd256;
            values[11] = 32'd1024;
          end
          2: values[7] = 32'd4;
          3: begin
            values[10] = 32'd24;
            values[11] = 32'd32;
          end
          4: begin
            values[5] = 32'd8;
            values[7] = 32'd8;
          end
          default: begin
            values[5]  = 32'd1024;
            values[7]  = 32'd640;
            values[8]  = 32'd256;
            values[9]  = 32'd1024;
            values[10] = 32'd640;
            values[11] = 32'd640;
          end
        endcase
        try_commit(values, OKAY, rule > 0);
      end
      status_expect(ST_PENDING, ST_PENDING | ST_BUSY, "after accepted commits");

      // Requests that meet on the port
      reg_write(REG_GAIN, 32'h11);
      read_write_meeting(REG_GAIN, 32'h11, 32'h22, 0, 0);
      read_write_meeting(REG_EPS, base[1], 32'h1234, 0, 0);
      read_write_meeting(REG_IRQ_ENABLE, 32'h0, 32'h300, 0, 0);
      read_write_meeting(REG_GAIN, 32'h22, 32'h33, 1, 0);
      read_write_meeting(REG_GAIN, 32'h33, 32'h44, 0, 1);
      read_write_meeting(REG_HEIGHT, base[0], 32'd12, 2, 0);
      reg_write(REG_IRQ_ENABLE, 32'h0);

      u_axil.write(REG_GAIN, 32'h5, 4'hF, resp1, lost, 0, 3, 2);
      if (resp1 !== OKAY)
        error("write with data three cycles after the address failed");
      reg_expect(REG_GAIN, 32'h5);
      u_axil.write(REG_GAIN, 32'h6, 4'hF, resp1, lost, 4, 0, 0);
      if (resp1 !== OKAY)
        error("write with the address four cycles after the data failed");
      reg_expect(REG_GAIN, 32'h6);

      u_axil.write_behind_response(REG_GAIN, 32'h66, REG_EPS, 32'h777, 6, resp1, resp2);
      if (resp1 !== OKAY || resp2 !== OKAY)
        error($sformatf("writes behind a held response answered %s and %s", resp_name(resp1), resp_name(resp2)));
      reg_expect(REG_GAIN, 32'h66);
      reg_expect(REG_EPS, 32'h777);
      u_axil.write_behind_response(REG_GAIN, 32'h55, 12'h014, 32'h0, 6, resp1, resp2);
      if (resp1 !== OKAY || resp2 !== SLVERR)
        error($sformatf("writes behind a held response answered %s and %s, expected OKAY and SLVERR",
                        resp_name(resp1), resp_name(resp2)));
      u_axil.read_behind_response(REG_ID, REG_GAIN, 6, data, data2, resp1, resp2);
      if (resp1 !== OKAY || resp2 !== OKAY || data !== ID_VALUE || data2 !== 32'h55)
        error($sformatf("reads behind a held response gave %08h %s and %08h %s",
                        data, resp_name(resp1), data2, resp_name(resp2)));
      u_axil.read_behind_response(12'h018, REG_ID, 6, data, data2, resp1, resp2);
      if (resp1 !== SLVERR || resp2 !== OKAY || data2 !== ID_VALUE)
        error($sformatf("reads behind a held error response gave %s and %08h %s",
                        resp_name(resp1), data2, resp_name(resp2)));

      // A second commit replaces the pending set, a refused one keeps it
      write_settings(sets[1]);
      reg_write(REG_COMMIT, 32'h1);
      write_settings(sets[0]);
      reg_write(REG_COMMIT, 32'h1);
      reg_write(REG_HEIGHT, 32'd7);
      reg_write(REG_COMMIT, 32'h1, SLVERR);
      reg_expect(REG_COMMIT, 32'h1);
      reg_write(REG_GAIN, 32'h0);
      reg_write(REG_HEIGHT, 32'd16);

      // First frame, then commits at each distance from the next frame start
      p = new_pass(f, 1'b0);
      push_pass(p);
      reg_write(REG_CTRL, 32'h1);
      wait_for(p, WAIT_STARTED);
      hold_base = u_ofs_out.accepted;
      u_ofs_out.hold_at = hold_base + OFFSETS - 1;
      check_frame_start(p, 1'b1);
      active   = 0;
      pending  = -1;
      took_new = 0;
      delays   = '{-3, -2, -2, -1, -1, 0, 1, 4};

      foreach (delays[k]) begin
        chosen = 1 - active;
        write_settings(sets[chosen]);
        next = new_pass(f, 1'b0);
        push_pass(next);

        wait_for(p, WAIT_OFS_OUT, OFFSETS - 1);
        wait_core(8);
        if (!ofs_out_tvalid)
          error($sformatf("last offset of %s not presented while held", p.label));

        if (k == 0)
          status_expect(32'h0, ST_FRAME_DONE, "with the last offset held");

        // Every second release falls one core_clk cycle later
        @(posedge cfg_clk);
        fork
          begin
            if (delays[k] < 0)
              wait_cfg(-delays[k]);
            if (k % 2 == 1)
              wait_core(1);
            u_ofs_out.hold_at = -1;
          end
          begin
            if (delays[k] > 0)
              wait_cfg(delays[k]);
            reg_write(REG_COMMIT, 32'h1);
          end
        join

        wait_for(next, WAIT_STARTED);
        hold_base = u_ofs_out.accepted;
        if (k + 1 < $size(delays))
          u_ofs_out.hold_at = hold_base + OFFSETS - 1;
        else
          reg_write(REG_CTRL, 32'h0);
        wait_core(24);
        reg_read(REG_STATUS, data);
        pending_after = data[2];
        if (pending_after) begin
          used    = (pending >= 0) ? pending : active;
          took_pending = (pending >= 0);
          pending = chosen;
        end else begin
          used    = chosen;
          took_pending = 1'b1;
          pending = -1;
          took_new++;
        end
        if (took_pending)
          active_set = !active_set;
        if (data[0] !== active_set)
          error($sformatf("STATUS.ACTIVE_SET is %0b after the start of %s, expected %0b", data[0], next.label, active_set));
        if (data[1] !== 1'b1)
          error($sformatf("STATUS.BUSY is 0 during %s", next.label));
        reg_expect(REG_COMMIT, 32'(pending_after), 32'h1);
        next.set_gain_zero(used == 1);
        if (pending_after)
          $display("NOTE commit %0d cfg_clk cycles after the release of the last offset: older set taken", delays[k]);
        else
          $display("NOTE commit %0d cfg_clk cycles after the release of the last offset: new set taken", delays[k]);

        // Sticky FRAME_DONE, its clear and its interrupt
        if (k == 0) begin
          reg_write(REG_IRQ_ENABLE, ST_FRAME_DONE);
          irq_expect(1'b1, "with FRAME_DONE set and enabled");
          reg_write(REG_STATUS, 32'h0);
          reg_write(REG_STATUS, 32'h0FF);
          status_expect(ST_FRAME_DONE, ST_STICKY, "after writing zeros to the sticky bits");
          irq_expect(1'b1, "with FRAME_DONE still set");
          reg_write(REG_STATUS, ST_FRAME_DONE);
          status_expect(32'h0, ST_STICKY, "after clearing FRAME_DONE");
          irq_expect(1'b0, "after clearing FRAME_DONE");
          reg_write(REG_IRQ_ENABLE, 32'h0);
        end

        active = used;
        p      = next;
      end

      wait_for(p, WAIT_UNLOADED);
      $display("NOTE %0d of %0d frames took the set committed around their start", took_new, $size(delays));
    endtask

    // ----------------------------------------------------------------------
    // Reset runs
    // ----------------------------------------------------------------------

    // Accesses started as the pins rise, so they meet the first edge after release
    task automatic first_cycle_accesses(logic [11:0] read_addr, output logic [31:0] data, output logic [1:0] read_resp,
                                        input logic [31:0] gain, output logic [1:0] write_resp);
      bit read_lost;
      bit write_lost;
      fork
        u_axil.read(read_addr, data, read_resp, read_lost);
        u_axil.write(REG_GAIN, gain, 4'hF, write_resp, write_lost);
      join
      if (read_lost || write_lost)
        error("access in the first cycle after a reset abandoned");
    endtask

    // An idle engine takes no offset beat
    task automatic expect_idle(int cycles, string when);
      u_ofs_in.push(32'h0, 1'b0, 1'b0);
      wait_core(cycles);
      if (u_ofs_in.queued() == 0)
        error($sformatf("offset load beat accepted %s", when));
      status_expect(32'h0, ST_BUSY, when);
      clear_sources();
    endtask

    task automatic test_reset_core();
      frame_t      f;
      pass_t       p;
      logic [31:0] data;
      logic [1:0]  read_resp;
      logic [1:0]  write_resp;
      bit          early;

      f = load_frame("small", 0);
      learn_active_set();
      reg_write(REG_IRQ_ENABLE, ST_FRAME_DONE);

      // Long reset in stripe 0 with the source stalled, accesses inside it
      p = new_pass(f, 1'b0, 1'b0);
      write_settings(p);
      reg_write(REG_COMMIT, 32'h1);
      push_pass(p);
      reg_write(REG_CTRL, 32'h1);
      wait_for(p, WAIT_PIXELS, 44);
      u_pix.stall = 1'b1;
      while (pix_tvalid)
        @(posedge core_clk);
      wait_core(60);
      fork
        core_reset_abandon(300, 0.4, 1'b0);
        begin
          wait_core(40);
          reg_read(REG_CTRL, data, SLVERR);
          reg_read(REG_STATUS, data, SLVERR);
          reg_read(REG_COMMIT, data, SLVERR);
          reg_write(REG_CTRL, 32'h0, SLVERR);
          reg_write(REG_GAIN, 32'h0);
          reg_write(REG_COMMIT, 32'h1, SLVERR);
          reg_write(REG_STATUS, ST_STICKY, SLVERR);
          reg_expect(REG_ID, ID_VALUE);
          reg_expect(REG_GAIN, 32'h0);
          reg_expect(REG_HEIGHT, p.setting(0));
          reg_write(REG_GAIN, p.setting(3));
          reg_expect(REG_IRQ_ENABLE, ST_FRAME_DONE);
          if (core_rst_n)
            error("testbench: core reset ended before the accesses inside it");
        end
      join
      u_pix.stall = 1'b0;
      first_cycle_accesses(REG_STATUS, data, read_resp, p.setting(3), write_resp);
      $display("NOTE STATUS read in the first cfg_clk cycle after a core reset answered %s", resp_name(read_resp));
      if (read_resp !== OKAY && read_resp !== SLVERR)
        error($sformatf("STATUS read after a core reset answered %s", resp_name(read_resp)));
      if (write_resp !== OKAY)
        error($sformatf("GAIN write in the first cfg_clk cycle after a core reset answered %s", resp_name(write_resp)));
      wait_core(400);
      reg_expect(REG_CTRL, 32'h1);
      reg_expect(REG_COMMIT, 32'h0);

      // The last committed set runs the next frame
      p = new_pass(f);
      push_pass(p);
      wait_for(p, WAIT_STARTED);
      check_frame_start(p, 1'b0);
      wait_for(p, WAIT_UNLOADED);
      wait_core(16);
      status_expect(ST_FRAME_DONE, ST_STICKY, "after the first frame past a core reset");
      irq_expect(1'b1, "with FRAME_DONE set and enabled");

      // Minimum-length resets in stripe 0, in the unload and in the load
      for (int k = 0; k < 3; k++) begin
        p = new_pass(f, 1'b0, 1'b0);
        push_pass(p);
        case (k)
          0: begin
            wait_for(p, WAIT_PIXELS, 30);
            u_pix.stall = 1'b1;
            while (pix_tvalid)
              @(posedge core_clk);
            wait_core(40);
          end
          1: begin
            set_readiness(100, 100, 50);
            wait_for(p, WAIT_OFS_OUT, 1000);
          end
          default: begin
            wait_for(p, WAIT_OFS_IN, 1200);
            u_ofs_in.stall = 1'b1;
            wait_core(20);
          end
        endcase
        core_reset_abandon(8, 0.25 + 0.25 * k, k == 1);
        u_pix.stall    = 1'b0;
        u_ofs_in.stall = 1'b0;
        set_readiness(100, 100, 100);
        first_cycle_accesses(REG_CTRL, data, read_resp, p.setting(3), write_resp);
        if (read_resp === OKAY && data !== 32'h1)
          error($sformatf("CTRL reads %08h in the first cfg_clk cycle after a core reset", data));
        if (read_resp !== OKAY && read_resp !== SLVERR)
          error($sformatf("CTRL read after a core reset answered %s", resp_name(read_resp)));
        if (write_resp !== OKAY)
          error($sformatf("GAIN write in the first cfg_clk cycle after a core reset answered %s", resp_name(write_resp)));
        wait_core(300);
        status_expect(ST_FRAME_DONE, ST_STICKY, "after a core reset, sticky bits kept");

        p = new_pass(f);
        push_pass(p);
        wait_for(p, WAIT_STARTED);
        check_frame_start(p, 1'b0);
        if (k == 2)
          reg_write(REG_CTRL, 32'h0);
        wait_for(p, WAIT_UNLOADED);
      end
      wait_core(16);
      reg_write(REG_STATUS, ST_STICKY);
      reg_write(REG_IRQ_ENABLE, 32'h0);
    endtask

    task automatic test_reset_cfg();
      frame_t      f;
      pass_t       p;
      logic [31:0] data;
      logic [1:0]  read_resp;
      logic [1:0]  write_resp;
      pass_t       list [$];

      f = load_frame("small", 0);
      learn_active_set();

      for (int k = 0; k < 2; k++) begin
        // Frame in progress, a second set pending, every event enabled
        p = new_pass(f);
        reg_write(REG_IRQ_ENABLE, ST_STICKY);
        start_single(p);
        write_settings(new_pass(f, 1'b1));
        reg_write(REG_COMMIT, 32'h1);
        if (k == 0)
          wait_for(p, WAIT_PIXELS, 20);
        else
          wait_for(p, WAIT_OFS_OUT, 800);

        fork
          random_accesses();
        join_none
        wait_cfg(13);
        random_access_stop = 1'b1;
        pulse_reset(1'b0, 1'b1, 8, (k == 0) ? 0.6 : 0.3, k == 0);
        active_set_known = 1'b0;
        if (random_access_running)
          error("testbench: random accesses still running after the cfg reset");
        random_access_stop = 1'b0;
        first_cycle_accesses(REG_ID, data, read_resp, 32'h11, write_resp);
        if (read_resp !== OKAY || data !== ID_VALUE)
          error($sformatf("ID read in the first cfg_clk cycle after a cfg reset gave %08h %s", data, resp_name(read_resp)));
        if (write_resp !== OKAY)
          error($sformatf("GAIN write in the first cfg_clk cycle after a cfg reset answered %s", resp_name(write_resp)));

        // Registers at their reset values while the frame goes on
        for (int i = 0; i < REGISTERS; i++)
          if (LISTED_ADDR[i] == REG_GAIN)
            reg_expect(REG_GAIN, 32'h11);
          else if (LISTED_ADDR[i] == REG_STATUS)
            status_expect(k == 0 ? ST_BUSY : 32'h0, ST_STICKY | ST_PENDING | (k == 0 ? ST_BUSY : 32'h0),
                          "after a cfg reset");
          else
            reg_expect(LISTED_ADDR[i], LISTED_RESET[i]);
        irq_expect(1'b0, "after a cfg reset");

        // The frame ends with its own set, then the engine waits
        wait_for(p, WAIT_UNLOADED);
        wait_core(16);
        status_expect(ST_FRAME_DONE, ST_FRAME_DONE | ST_BUSY | ST_PENDING, "after the frame that a cfg reset crossed");
        reg_write(REG_CTRL, 32'h1);
        expect_idle(600, "after a cfg reset, enabled with nothing committed");
        reg_write(REG_CTRL, 32'h0);
        reg_write(REG_STATUS, ST_STICKY);
      end

      list.push_back(new_pass(f));
      run_frames(list);
    endtask

    task automatic test_reset_both();
      frame_t      f;
      pass_t       list [$];
      logic [31:0] data;
      logic [31:0] gain;
      logic [1:0]  read_resp;
      logic [1:0]  write_resp;
      logic [1:0]  resp;
      bit          lost;
      real         fraction [3];
      int          iterations;

      f = load_frame("small", 0);
      fraction   = '{0.2, 0.5, 0.8};
      iterations = 16;

      for (int k = 0; k < iterations; k++) begin
        // Random state
        tracking = 1'b0;
        write_random_set();
        reg_write(REG_COMMIT, 32'h1);
        reg_write(REG_IRQ_ENABLE, 32'($urandom) & ST_STICKY);
        reg_write(REG_CTRL, ($urandom_range(0, 3) == 0) ? 32'h3 : 32'h1);
        random_streams();
        fork
          random_accesses();
        join_none
        wait_core($urandom_range(100, 5500));
        stop_random_accesses();

        // A transfer in flight as both resets assert
        @(posedge cfg_clk);
        gain = 32'($urandom_range(0, 255));
        fork
          begin
            if (k % 2 == 0) begin
              u_axil.write(REG_GAIN, gain, 4'hF, resp, lost, $urandom_range(0, 1), $urandom_range(0, 1), $urandom_range(0, 2));
              if (!lost && resp !== OKAY)
                error($sformatf("GAIN write before a reset answered %s", resp_name(resp)));
            end else begin
              u_axil.read(REG_ID, data, resp, lost, $urandom_range(0, 1), $urandom_range(0, 2));
              if (!lost && (resp !== OKAY || data !== ID_VALUE))
                error($sformatf("ID read before a reset gave %08h %s", data, resp_name(resp)));
            end
          end
          begin
            wait_core(k % 8);
            if (k == iterations - 1)
              test_mode = 1'b1;
            pulse_reset(1'b1, 1'b1, 8, fraction[k % 3], k / 8);
          end
        join

        // First cycle after release, then every register at its reset value
        clear_sources();
        forget_passes();
        set_readiness(100, 100, 100);
        u_pix.gap_percent    = 0;
        u_ofs_in.gap_percent = 0;
        tracking = 1'b1;
        gain = 32'($urandom_range(0, 255));
        first_cycle_accesses(REG_ID, data, read_resp, gain, write_resp);
        if (read_resp !== OKAY || data !== ID_VALUE)
          error($sformatf("ID read in the first cfg_clk cycle after both resets gave %08h %s", data, resp_name(read_resp)));
        if (write_resp !== OKAY)
          error($sformatf("GAIN write in the first cfg_clk cycle after both resets answered %s", resp_name(write_resp)));
        wait_cfg(2);
        test_mode = 1'b0;
        for (int i = 0; i < REGISTERS; i++)
          if (LISTED_ADDR[i] == REG_GAIN)
            reg_expect(REG_GAIN, gain);
          else
            reg_expect(LISTED_ADDR[i], LISTED_RESET[i]);
        irq_expect(1'b0, "after both resets");
        active_set       = 1'b0;
        active_set_known = 1'b1;

        // Enabled but nothing committed
        reg_write(REG_CTRL, 32'h1);
        expect_idle(300, "after both resets, enabled with nothing committed");
        reg_write(REG_CTRL, 32'h0);

        if (k == iterations / 2 - 1 || k == iterations - 1) begin
          list.delete();
          list.push_back(new_pass(f));
          run_frames(list);
        end
      end
    endtask

    // ----------------------------------------------------------------------
    // Run dispatch
    // ----------------------------------------------------------------------

    task automatic run(string name);
      case (name)
        "workload":     test_workload();
        "backpressure": test_backpressure();
        "narrow":       test_cases("narrow", 2, 1'b1);
        "wide":         test_wide();
        "edges":        test_cases("edges", 2, 1'b1);
        "recursion":    test_recursion();
        "framing":      test_framing();
        "parity":       test_parity();
        "axil":         test_axil();
        "reset_core":   test_reset_core();
        "reset_cfg":    test_reset_cfg();
        "reset_both":   test_reset_both();
        default:        fail_now($sformatf("unknown test %s", name));
      endcase
      finish_run();
    endtask

  endclass

  // ----------------------------------------------------------------------
  // Start of a run
  // ----------------------------------------------------------------------

  initial begin
    nuc_tb_runner runner;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = default_seed(test_name);
    void'($value$plusargs("max_errors=%d", max_errors));
    void'($urandom(seed));
    $display("NOTE test %s, seed %0d, core_clk period %0.3f ns, LANES %0d", test_name, seed, period_ns, LANES);

    // Power-on reset of both domains
    #0;
    repeat (20) @(posedge core_clk);
    #(0.3 * period_ns);
    core_rst_n = 1'b1;
    cfg_rst_n  = 1'b1;
    repeat (8) @(posedge core_clk);
    irq_watch = 1'b1;
    tracking  = 1'b1;

    runner = new;
    runner.run(test_name);
  end

endmodule
