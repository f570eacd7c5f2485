// IEEE 1149.1 TAP master: TMS and TDI change on the falling edge, TDO is taken on the rising edge
module rake_tb_tap (
  input  logic tck,
  input  logic trst_n,
  output logic tap_tms,
  output logic tap_tdi,
  input  logic tap_tdo
);

  timeunit 1ns;
  timeprecision 1ps;

  import rake_tb_pkg::*;

  realtime update_time = 0;

  initial begin
    tap_tms = 1'b1;
    tap_tdi = 1'b0;
  end

  // TDO is checked to be 0 outside Shift-IR and Shift-DR
  task automatic step(input bit tms, input bit tdi, output bit tdo, input bit shifting = 0);
    @(negedge tck);
    tap_tms = tms;
    tap_tdi = tdi;
    @(posedge tck);
    tdo = tap_tdo;
    if (!shifting && tdo !== 1'b0)
      fail($sformatf("tap_tdo is %b outside the shift states", tdo));
  endtask

  // Five ones reach Test-Logic-Reset from any state, then Run-Test/Idle
  task automatic reset_by_tms();
    bit tdo;
    repeat (5)
      step(1, 0, tdo);
    step(0, 0, tdo);
  endtask

  // From Test-Logic-Reset after trst_n
  task automatic leave_reset();
    bit tdo;
    step(0, 0, tdo);
  endtask

  task automatic idle(int cycles);
    bit tdo;
    repeat (cycles)
      step(0, 0, tdo);
  endtask

  // From Run-Test/Idle through one shift register and back; bits go LSB first
  task automatic scan(input bit instruction, input int length, input logic [63:0] data_in,
                      output logic [63:0] data_out);
    bit tdo;

    data_out = '0;
    step(1, 0, tdo);
    if (instruction)
      step(1, 0, tdo);
    step(0, 0, tdo);
    step(0, 0, tdo);
    for (int n = 0; n < length; n++) begin
      step(n == length - 1, data_in[n], tdo, 1);
      data_out[n] = tdo;
    end
    step(1, 0, tdo);
    // The new instruction takes effect on the rising edge that leaves Update-xR
    step(0, 0, tdo);
    update_time = $realtime;
  endtask

  task automatic load_ir(input logic [3:0] instruction, output logic [3:0] captured);
    logic [63:0] out;

    scan(1, 4, 64'(instruction), out);
    captured = out[3:0];
  endtask

  // IR scan through Exit1-IR, Pause-IR and Exit2-IR both before and after the shift
  task automatic load_ir_paused(input logic [3:0] instruction, output logic [3:0] captured);
    bit tdo;

    captured = '0;
    step(1, 0, tdo);
    step(1, 0, tdo);
    step(0, 0, tdo);
    step(1, 0, tdo);
    step(0, 0, tdo);
    step(0, 0, tdo);
    step(1, 0, tdo);
    step(0, 0, tdo);
    for (int n = 0; n < 4; n++) begin
      step(n == 3, instruction[n], tdo, 1);
      captured[n] = tdo;
    end
    step(0, 0, tdo);
    step(0, 0, tdo);
    step(1, 0, tdo);
    step(1, 0, tdo);
    step(0, 0, tdo);
    update_time = $realtime;
  endtask

  task automatic shift_dr(input int length, input logic [63:0] data_in, output logic [63:0] data_out);
    scan(0, length, data_in, data_out);
  endtask

  // From Run-Test/Idle into Shift-DR, where the TAP stays while TMS is 0
  task automatic enter_shift_dr();
    bit tdo;
    step(1, 0, tdo);
    step(0, 0, tdo);
    step(0, 0, tdo);
  endtask

  // tdo is judged in trst_n only after a falling edge of trst_n in this run. A start in reset
  // with no edge leaves the asynchronously reset tdo flop at its start value until tck falls.
  bit trst_seen = 0;

  always @(negedge trst_n) begin
    trst_seen = 1;
    #1;
    if (!trst_n && tap_tdo !== 1'b0)
      fail("tap_tdo is not 0 1 ns after trst_n fell");
  end

  always @(negedge tck)
    if (!trst_n && trst_seen && tap_tdo !== 1'b0)
      fail("tap_tdo is not 0 in trst_n");

endmodule
