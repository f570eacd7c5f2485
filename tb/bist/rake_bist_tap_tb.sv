// Memory BIST run through the TAP, with the result read from MBIST_STATUS
`timescale 1ns/1ps

module rake_bist_tap_tb;

  // Clocks
  logic clk_core = 1'b0;
  logic clk_reg = 1'b0;
  logic tck = 1'b0;

  always #4.34 clk_core = ~clk_core;
  always #10 clk_reg = ~clk_reg;
  always #25 tck = ~tck;

  logic        rst_core_n = 1'bx;
  logic        rst_reg_n = 1'bx;
  logic        trst_n = 1'bx;
  logic        tap_tms = 1'b1;
  logic        tap_tdi = 1'b0;
  wire         tap_tdo;
  wire         fng_ready;
  wire         sym_valid;
  wire  [5:0]  sym_user;
  wire  [31:0] sym_data;
  wire         reg_ack;
  wire  [31:0] reg_rdata;
  wire  [29:0] scan_out;

  rake_top dut (
    .clk_core    (clk_core),
    .rst_core_n  (rst_core_n),
    .clk_reg     (clk_reg),
    .rst_reg_n   (rst_reg_n),
    .tck         (tck),
    .trst_n      (trst_n),
    .smp_valid   (1'b0),
    .smp_first   (1'b0),
    .smp_carrier (2'd0),
    .smp_data    (128'd0),
    .fng_valid   (1'b0),
    .fng_ready   (fng_ready),
    .fng_data    (32'd0),
    .sym_valid   (sym_valid),
    .sym_ready   (1'b1),
    .sym_user    (sym_user),
    .sym_data    (sym_data),
    .reg_req     (1'b0),
    .reg_ack     (reg_ack),
    .reg_write   (1'b0),
    .reg_addr    (10'd0),
    .reg_wdata   (32'd0),
    .reg_rdata   (reg_rdata),
    .tap_tms     (tap_tms),
    .tap_tdi     (tap_tdi),
    .tap_tdo     (tap_tdo),
    .scan_en     (1'b0),
    .scan_in     (30'd0),
    .scan_out    (scan_out)
  );

  int failures = 0;

  task automatic fail(string text);
    $display("FAIL %0t: %s", $time, text);
    failures++;
  endtask

  // TAP master: TMS and TDI change on the falling edge of tck
  task automatic tap_step(input logic tms, input logic tdi, output logic tdo);
    @(negedge tck);
    tap_tms = tms;
    tap_tdi = tdi;
    @(posedge tck);
    tdo = tap_tdo;
  endtask

  task automatic tap_shift(input logic instruction, input int length, input logic [31:0] data_in,
                           output logic [31:0] data_out);
    logic tdo;

    data_out = '0;
    tap_step(1, 0, tdo);
    if (instruction)
      tap_step(1, 0, tdo);
    tap_step(0, 0, tdo);
    tap_step(0, 0, tdo);
    for (int n = 0; n < length; n++) begin
      tap_step(n == length - 1, data_in[n], tdo);
      data_out[n] = tdo;
    end
    tap_step(1, 0, tdo);
    tap_step(0, 0, tdo);
  endtask

  initial begin
    logic [31:0] captured;
    logic [31:0] status;
    logic [19:0] expected_map;
    logic        tdo;
    int          tck_cycles;
    int          polls;

    $timeformat(-9, 1, " ns", 0);
    if (!$value$plusargs("expect_map=%h", expected_map))
      expected_map = '0;

    // Resets
    #1;
    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
    trst_n = 1'b0;
    repeat (8) @(posedge clk_core);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    rst_reg_n = 1'b1;
    repeat (2) @(negedge tck);
    trst_n = 1'b1;

    // The TAP wakes up with IDCODE
    repeat (5)
      tap_step(1, 0, tdo);
    tap_step(0, 0, tdo);
    tap_shift(1'b0, 32, 32'h0, captured);
    if (captured !== 32'h1A52_E001)
      fail($sformatf("IDCODE read %h", captured));

    // MBIST_RUN, then MBIST_STATUS until done
    tap_shift(1'b1, 4, 32'b0101, captured);
    if (captured[3:0] !== 4'b0001)
      fail($sformatf("instruction register captured %b", captured[3:0]));
    tap_shift(1'b1, 4, 32'b0110, captured);
    tck_cycles = 14;
    polls = 0;
    status = '0;
    while (status[0] !== 1'b1 && tck_cycles < 4000) begin
      repeat (100)
        tap_step(0, 0, tdo);
      tap_shift(1'b0, 22, 32'h0, status);
      tck_cycles += 128;
      polls++;
      if (status[0] === 1'b0 && status[21:1] !== '0)
        fail($sformatf("MBIST_STATUS %06h shows pass or fail bits before done", status[21:0]));
      if (fng_ready !== 1'b0 || sym_valid !== 1'b0)
        fail("traffic not stopped during BIST");
    end
    $display("MBIST_STATUS %06h after %0d polls, about %0d tck cycles", status[21:0], polls, tck_cycles);

    if (status[0] !== 1'b1)
      fail("BIST never reported done");
    else if (status[1] !== (expected_map == '0) || status[21:2] !== expected_map)
      fail($sformatf("pass %b map %05h, expected pass %b map %05h", status[1], status[21:2],
                     expected_map == '0, expected_map));

    if (failures == 0)
      $display("BIST PASS: done %b pass %b fail map %05h", status[0], status[1], status[21:2]);
    else
      $display("BIST FAIL: %0d failures", failures);
    $finish;
  end

  initial begin
    #1ms;
    $display("BIST FAIL: watchdog");
    $finish;
  end

endmodule
