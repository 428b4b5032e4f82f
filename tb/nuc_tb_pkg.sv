// ----------------------------------------------------------------------
// nuc_tb_pkg.sv
// Testbench constants, frame records and error reporting
// ----------------------------------------------------------------------

`timescale 1ns/1ps

package nuc_tb_pkg;

  // ----------------------------------------------------------------------
  // Register map
  // ----------------------------------------------------------------------

  localparam logic [11:0] REG_ID           = 12'h000;
  localparam logic [11:0] REG_CTRL         = 12'h004;
  localparam logic [11:0] REG_COMMIT       = 12'h008;
  localparam logic [11:0] REG_STATUS       = 12'h00C;
  localparam logic [11:0] REG_IRQ_ENABLE   = 12'h010;
  localparam logic [11:0] REG_HEIGHT       = 12'h020;
  localparam logic [11:0] REG_EPS          = 12'h024;
  localparam logic [11:0] REG_THRESHOLD    = 12'h028;
  localparam logic [11:0] REG_GAIN         = 12'h02C;
  localparam logic [11:0] REG_S0_IN_START  = 12'h040;
  localparam logic [11:0] REG_S1_IN_START  = 12'h050;

  localparam logic [31:0] ID_VALUE = 32'h4E55_4301;

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  localparam logic [31:0] ST_ACTIVE_SET  = 32'h001;
  localparam logic [31:0] ST_BUSY        = 32'h002;
  localparam logic [31:0] ST_PENDING     = 32'h004;
  localparam logic [31:0] ST_FRAME_DONE  = 32'h100;
  localparam logic [31:0] ST_PIX_FRAMING = 32'h200;
  localparam logic [31:0] ST_OFS_FRAMING = 32'h400;
  localparam logic [31:0] ST_PARITY      = 32'h800;
  localparam logic [31:0] ST_STICKY      = 32'hF00;

  localparam int OFFSETS    = 2304;
  localparam int COLUMNS    = 1280;
  localparam int OFFSET_MIN = -262144;
  localparam int OFFSET_MAX = 262143;

  // Settings file order: HEIGHT, EPS, THRESHOLD, GAIN, then S0 and S1 windows
  localparam logic [11:0] SETTING_ADDR [12] = '{
    12'h020, 12'h024, 12'h028, 12'h02C,
    12'h040, 12'h044, 12'h048, 12'h04C,
    12'h050, 12'h054, 12'h058, 12'h05C
  };

  // Listed registers, their reset values and readable bits
  localparam int REGISTERS = 17;
  localparam logic [11:0] LISTED_ADDR [REGISTERS] = '{
    12'h000, 12'h004, 12'h008, 12'h00C, 12'h010,
    12'h020, 12'h024, 12'h028, 12'h02C,
    12'h040, 12'h044, 12'h048, 12'h04C,
    12'h050, 12'h054, 12'h058, 12'h05C
  };
  localparam logic [31:0] LISTED_RESET [REGISTERS] = '{
    32'h4E55_4301, 32'h0, 32'h0, 32'h0, 32'h0,
    32'h400, 32'h64, 32'h40, 32'h20,
    32'h0, 32'h284, 32'h0, 32'h280,
    32'h27C, 32'h284, 32'h280, 32'h280
  };
  localparam logic [31:0] LISTED_MASK [REGISTERS] = '{
    32'hFFFF_FFFF, 32'h3, 32'h1, 32'hF07, 32'hF00,
    32'h7FF, 32'hFF_FFFF, 32'h1FF, 32'hFF,
    32'h7FC, 32'h7FC, 32'h7FC, 32'h7FC,
    32'h7FC, 32'h7FC, 32'h7FC, 32'h7FC
  };

  function automatic string reg_name(logic [11:0] addr);
    case (addr)
      12'h000: return "ID";
      12'h004: return "CTRL";
      12'h008: return "COMMIT";
      12'h00C: return "STATUS";
      12'h010: return "IRQ_ENABLE";
      12'h020: return "HEIGHT";
      12'h024: return "EPS";
      12'h028: return "THRESHOLD";
      12'h02C: return "GAIN";
      12'h040: return "S0_IN_START";
      12'h044: return "S0_IN_WIDTH";
      12'h048: return "S0_OUT_START";
      12'h04C: return "S0_OUT_WIDTH";
      12'h050: return "S1_IN_START";
      12'h054: return "S1_IN_WIDTH";
      12'h058: return "S1_OUT_START";
      12'h05C: return "S1_OUT_WIDTH";
      default: return $sformatf("0x%03h", addr);
    endcase
  endfunction

  // ----------------------------------------------------------------------
  // Error reporting
  // ----------------------------------------------------------------------

  int errors     = 0;
  int max_errors = 1;
  string first_error = "";

  bit finished = 1'b0;

  function automatic void fail_now(string reason);
    if (finished)
      return;
    finished = 1'b1;
    $display("BENCH FAIL %s", reason);
    $finish;
  endfunction

  function automatic void error(string message);
    if (finished)
      return;
    $display("ERROR %0t ns: %s", $time, message);
    if (errors == 0)
      first_error = message;
    errors++;
    if (errors >= max_errors)
      fail_now(first_error);
  endfunction

  // ----------------------------------------------------------------------
  // One frame of a case: settings, stimulus and expected beats
  // ----------------------------------------------------------------------

  class frame_t;
    string       name;
    logic [31:0] settings [12];
    logic [31:0] ofs_in [$];
    logic [31:0] ofs_out [$];
    logic [63:0] pix [2][$];
    logic [63:0] base [2][$];
    logic [63:0] det [2][$];

    function int height();
      return int'(settings[0]);
    endfunction

    function int in_start(int s);
      return int'(settings[4 + 4 * s]);
    endfunction

    function int in_width(int s);
      return int'(settings[5 + 4 * s]);
    endfunction

    function int out_start(int s);
      return int'(settings[6 + 4 * s]);
    endfunction

    function int out_width(int s);
      return int'(settings[7 + 4 * s]);
    endfunction
  endclass

  // ----------------------------------------------------------------------
  // One pass of a frame through the engine, with its progress
  // ----------------------------------------------------------------------

  class pass_t;
    frame_t      frame;
    string       label;
    logic [31:0] expected_ofs_out [$];
    bit          gain_zero;
    bit          steady;
    int          ofs_in_count;
    int          ofs_out_count;
    bit          started;
    bit          loaded;
    bit          pixels_done;
    bit          unloaded;
    longint      start_cycle;
    longint      unload_end_cycle;
    longint      pix_cycle [2][$];
    int          max_latency;

    function new(frame_t frame, string label, bit gain_zero, bit steady);
      this.frame     = frame;
      this.label     = label;
      this.steady    = steady;
      set_gain_zero(gain_zero);
    endfunction

    // GAIN 0 leaves every offset as loaded
    function void set_gain_zero(bit value);
      gain_zero = value;
      expected_ofs_out = {};
      if (value)
        foreach (frame.ofs_in[i])
          expected_ofs_out.push_back({{13{frame.ofs_in[i][18]}}, frame.ofs_in[i][18:0]});
      else
        expected_ofs_out = frame.ofs_out;
    endfunction

    function logic [31:0] setting(int i);
      if (i == 3 && gain_zero)
        return 32'h0;
      return frame.settings[i];
    endfunction
  endclass

endpackage
