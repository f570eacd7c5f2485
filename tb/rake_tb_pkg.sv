// Testbench constants, register map and error reporting
package rake_tb_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int SLOTS             = 48;
  localparam int PERIOD_CYCLES     = 1440;
  localparam int CHIP_CYCLES       = 90;
  localparam int FINGER_WORDS      = 9;
  localparam int UPDATE_LEAD       = 300;
  localparam int READY_LOW_LIMIT   = 1300;

  localparam int CORE_RESET_CYCLES = 8;
  localparam int REG_RESET_CYCLES  = 4;
  localparam int TAP_RESET_CYCLES  = 2;

  // Register map
  localparam logic [9:0] REG_ID            = 10'h000;
  localparam logic [9:0] REG_STATUS        = 10'h001;
  localparam logic [9:0] REG_SYMBOL_CYCLES = 10'h002;
  localparam logic [9:0] REG_FNG_ERRORS    = 10'h003;
  localparam logic [9:0] REG_OVERFLOW_LO   = 10'h004;
  localparam logic [9:0] REG_OVERFLOW_HI   = 10'h005;
  localparam logic [9:0] REG_OVERRUN       = 10'h006;
  localparam logic [9:0] REG_SCRAMBLE      = 10'h008;
  localparam logic [9:0] REG_FIELDS        = 10'h00C;
  localparam logic [9:0] REG_SLOT          = 10'h040;

  localparam logic [31:0] ID_VALUE         = 32'h5241_4B01;
  localparam logic [31:0] SLOT_RESET       = 32'h0000_0600;

  // TAP instructions
  localparam logic [3:0] IR_IDCODE       = 4'b0001;
  localparam logic [3:0] IR_SCAN_MODE    = 4'b0100;
  localparam logic [3:0] IR_MBIST_RUN    = 4'b0101;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b0110;
  localparam logic [3:0] IR_BYPASS       = 4'b1111;
  localparam logic [3:0] IR_CAPTURE      = 4'b0001;
  localparam logic [31:0] IDCODE_VALUE   = 32'h1A52_E001;

  int errors = 0;
  int errors_shown = 40;

  function automatic void fail(string text);
    errors++;
    if (errors <= errors_shown)
      $display("ERROR at %0.3f ns: %s", $realtime, text);
    else if (errors == errors_shown + 1)
      $display("ERROR further errors are counted but not printed");
  endfunction

  function automatic void note(string text);
    $display("NOTE at %0.3f ns: %s", $realtime, text);
  endfunction

  // Reset value of every readable register, X where it is not fixed
  function automatic logic [31:0] reset_value(logic [9:0] address);
    if (address == REG_ID)
      return ID_VALUE;
    if (address >= REG_SLOT && address < REG_SLOT + SLOTS)
      return SLOT_RESET;
    return 32'h0;
  endfunction

endpackage
