// BIST bench with one faulty coefficient store macro: the report must name exactly that macro
module rake_faulty_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import rake_tb_pkg::*;

  // Coefficient store 1 of partition 2
  localparam int FAULTY_MACRO = 5 * 2 + 4;

  realtime core_period = 8.68;
  logic    clk_core = 1'b0;
  logic    clk_reg  = 1'b0;
  logic    tck      = 1'b0;

  initial begin
    real period_ns;
    if ($value$plusargs("period_ns=%f", period_ns))
      core_period = period_ns;
    #0.37;
    forever #(core_period / 2) clk_core = ~clk_core;
  end

  initial begin
    #3.13;
    forever #10 clk_reg = ~clk_reg;
  end

  initial begin
    #11.57;
    forever #25 tck = ~tck;
  end

  logic         rst_core_n = 1'b0;
  logic         rst_reg_n  = 1'b0;
  logic         trst_n     = 1'b1;
  logic         fng_ready;
  logic         sym_valid;
  logic [5:0]   sym_user;
  logic [31:0]  sym_data;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         tap_tms;
  logic         tap_tdi;
  logic         tap_tdo;
  logic [29:0]  scan_out;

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

  rake_tb_tap u_tap (
    .tck     (tck),
    .trst_n  (trst_n),
    .tap_tms (tap_tms),
    .tap_tdi (tap_tdi),
    .tap_tdo (tap_tdo)
  );

  initial begin
    logic [3:0]  captured;
    logic [63:0] out;
    logic [19:0] expected = 20'(1) << FAULTY_MACRO;
    int          polls = 0;

    #0.2;
    trst_n = 1'b0;
    repeat (3)
      @(posedge tck);
    trst_n = 1'b1;
    rst_reg_n = 1'b1;
    @(posedge clk_core);
    #1;
    rst_core_n = 1'b1;
    repeat (1000)
      @(posedge clk_core);

    u_tap.reset_by_tms();

    // A second run without a core reset must report the same
    for (int run = 1; run <= 2; run++) begin
      polls = 0;
      u_tap.load_ir(IR_MBIST_RUN, captured);
      u_tap.load_ir(IR_MBIST_STATUS, captured);
      do begin
        u_tap.shift_dr(22, 0, out);
        polls++;
      end while (!out[0] && polls < 400);
      note($sformatf("BIST run %0d done %b after %0d polls: pass %b, fail map %h", run, out[0], polls, out[1],
                     out[21:2]));
      if (out[0] !== 1'b1)
        fail($sformatf("BIST run %0d did not finish", run));
      if (out[1] !== 1'b0)
        fail($sformatf("BIST run %0d passes with a faulty macro", run));
      if (out[21:2] !== expected)
        fail($sformatf("BIST run %0d: fail map %h, expected %h (macro %0d)", run, out[21:2], expected, FAULTY_MACRO));
      u_tap.load_ir(IR_BYPASS, captured);
    end

    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

  initial begin
    #1_500_000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
