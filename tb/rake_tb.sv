// Self-checking top-level testbench of rake_top
module rake_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import rake_tb_pkg::*;

  localparam realtime WATCHDOG_NS = 2_000_000;

  // Clocks, mutually asynchronous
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

  // Ports
  logic         rst_core_n = 1'b0;
  logic         rst_reg_n  = 1'b0;
  logic         trst_n     = 1'b1;
  logic         smp_valid;
  logic         smp_first;
  logic [1:0]   smp_carrier;
  logic [127:0] smp_data;
  logic         fng_valid;
  logic         fng_ready;
  logic [31:0]  fng_data;
  logic         sym_valid;
  logic         sym_ready;
  logic [5:0]   sym_user;
  logic [31:0]  sym_data;
  logic         reg_req;
  logic         reg_ack;
  logic         reg_write;
  logic [9:0]   reg_addr;
  logic [31:0]  reg_wdata;
  logic [31:0]  reg_rdata;
  logic         tap_tms;
  logic         tap_tdi;
  logic         tap_tdo;
  logic         scan_en = 1'b0;
  logic [29:0]  scan_in = '0;
  logic [29:0]  scan_out;

  // Rising edges of clk_core since rst_core_n was last released, the first being 0
  int core_cycle = 0;

  always @(posedge clk_core)
    core_cycle <= core_cycle + 1;

  rake_top dut (
    .clk_core    (clk_core),
    .rst_core_n  (rst_core_n),
    .clk_reg     (clk_reg),
    .rst_reg_n   (rst_reg_n),
    .tck         (tck),
    .trst_n      (trst_n),
    .smp_valid   (smp_valid),
    .smp_first   (smp_first),
    .smp_carrier (smp_carrier),
    .smp_data    (smp_data),
    .fng_valid   (fng_valid),
    .fng_ready   (fng_ready),
    .fng_data    (fng_data),
    .sym_valid   (sym_valid),
    .sym_ready   (sym_ready),
    .sym_user    (sym_user),
    .sym_data    (sym_data),
    .reg_req     (reg_req),
    .reg_ack     (reg_ack),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_rdata   (reg_rdata),
    .tap_tms     (tap_tms),
    .tap_tdi     (tap_tdi),
    .tap_tdo     (tap_tdo),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  rake_tb_samples u_samples (
    .clk         (clk_core),
    .cycle       (core_cycle),
    .smp_valid   (smp_valid),
    .smp_first   (smp_first),
    .smp_carrier (smp_carrier),
    .smp_data    (smp_data)
  );

  rake_tb_fingers u_fingers (
    .clk       (clk_core),
    .cycle     (core_cycle),
    .fng_valid (fng_valid),
    .fng_data  (fng_data),
    .fng_ready (fng_ready)
  );

  rake_tb_symbols u_symbols (
    .clk       (clk_core),
    .cycle     (core_cycle),
    .sym_valid (sym_valid),
    .sym_user  (sym_user),
    .sym_data  (sym_data),
    .sym_ready (sym_ready)
  );

  rake_tb_registers u_registers (
    .clk       (clk_reg),
    .rst_n     (rst_reg_n),
    .cycle     (core_cycle),
    .reg_req   (reg_req),
    .reg_write (reg_write),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata)
  );

  rake_tb_tap u_tap (
    .tck     (tck),
    .trst_n  (trst_n),
    .tap_tms (tap_tms),
    .tap_tdi (tap_tdi),
    .tap_tdo (tap_tdo)
  );

  // Outputs that must stay low: in core reset, in BIST and until the reset after it
  bit quiet = 0;

  always @(negedge clk_core) begin
    if (!rst_core_n || quiet) begin
      if (sym_valid)
        fail($sformatf("sym_valid high %s", quiet ? "in or after BIST before the core reset" : "in rst_core_n"));
      if (fng_ready)
        fail($sformatf("fng_ready high %s", quiet ? "in or after BIST before the core reset" : "in rst_core_n"));
    end
  end

  // An acknowledge that has already passed the synchronizer's first stage reaches reg_ack
  // at the first clk_reg edge of a core reset, and only there.
  int      reg_edges_in_core_reset = 0;
  realtime core_reset_first_reg_edge = 0;

  always @(posedge clk_reg) begin
    reg_edges_in_core_reset <= rst_core_n ? 0 : reg_edges_in_core_reset + 1;
    if (!rst_core_n && reg_edges_in_core_reset == 0)
      core_reset_first_reg_edge = $realtime;
  end

  always @(posedge reg_ack)
    if (!rst_core_n && reg_edges_in_core_reset > 1)
      fail("reg_ack rises after the first clk_reg edge of a core reset");

  always @(negedge reg_ack)
    if (reg_req && rst_reg_n)
      fail("reg_ack falls while reg_req is still high");

  // Resets

  task automatic release_core();
    @(posedge clk_core);
    #1;
    rst_core_n = 1'b1;
    core_cycle = -1;
  endtask

  // trst_n starts high for a moment, so that its falling edge resets the TAP as on a tester
  task automatic power_on();
    rst_core_n = 1'b0;
    rst_reg_n  = 1'b0;
    #0.2;
    trst_n     = 1'b0;
    repeat (3)
      @(posedge tck);
    #1.7;
    trst_n = 1'b1;
    @(posedge clk_reg);
    #2.3;
    rst_reg_n = 1'b1;
    release_core();
  endtask

  // Each reset at the specification's minimum length. Clock edges fall on even picoseconds
  // and a reset asserts on an odd one, so no monitor samples in the instant of assertion.
  task automatic pulse_core_reset();
    #0.001;
    u_samples.stop();
    u_fingers.stop();
    u_symbols.hold_check = 0;
    rst_core_n = 1'b0;
    repeat (CORE_RESET_CYCLES)
      @(posedge clk_core);
    #1;
    rst_core_n = 1'b1;
    core_cycle = -1;
  endtask

  task automatic pulse_reg_reset();
    #0.001;
    rst_reg_n = 1'b0;
    repeat (REG_RESET_CYCLES)
      @(posedge clk_reg);
    #1.1;
    rst_reg_n = 1'b1;
  endtask

  task automatic pulse_tap_reset();
    #0.001;
    trst_n = 1'b0;
    repeat (TAP_RESET_CYCLES)
      @(posedge tck);
    #1.3;
    trst_n = 1'b1;
  endtask

  // Cases of the reference model

  int case_timer_start;
  int case_end_cycle;
  int case_cut;

  task automatic read_run(string folder);
    int    file;
    string line;
    int    value;
    int    index = 0;

    file = $fopen({folder, "/run.hex"}, "r");
    if (file == 0) begin
      fail($sformatf("cannot read %s/run.hex", folder));
      return;
    end
    while ($fgets(line, file) != 0) begin
      if (line.len() < 2 || line.substr(0, 1) == "//")
        continue;
      if ($sscanf(line, "%h", value) == 1) begin
        if (index == 0)
          case_timer_start = value;
        else if (index == 1)
          case_end_cycle = value;
        index++;
      end
    end
    $fclose(file);
  endtask

  // Starts a case at the core reset release that has just happened. With periods above 0
  // only the symbols of earlier periods are expected, and stimulus that cannot change them
  // is left out.
  task automatic start_case(string name, int periods = 0);
    string folder = {"tests/cases/", name};
    int    stimulus_end;
    int    control_end;

    read_run(folder);
    if (periods > 0) begin
      stimulus_end = case_timer_start + PERIOD_CYCLES * periods;
      control_end  = case_timer_start + PERIOD_CYCLES * (periods - 1);
      case_cut     = stimulus_end + 400;
    end else begin
      stimulus_end = case_end_cycle + 1;
      control_end  = case_end_cycle + 1;
      case_cut     = case_end_cycle;
    end
    u_samples.load(folder);
    u_fingers.load(folder);
    u_registers.load(folder);
    u_symbols.load(folder, periods > 0 ? periods : 1 << 30);
    u_symbols.start(case_timer_start, periods > 0 ? stimulus_end : 1 << 30);
    u_samples.play(stimulus_end);
    u_fingers.play(control_end, case_timer_start);
    u_registers.play(control_end);
    note($sformatf("case %s: %0d symbols expected%s", name, u_symbols.case_symbols,
                   periods > 0 ? $sformatf(" from periods below %0d", periods) : ""));
  endtask

  task automatic finish_case(string name);
    while (core_cycle < case_cut || !u_registers.done() || !u_fingers.done()) begin
      @(posedge clk_core);
      if (core_cycle > case_cut + 20 * PERIOD_CYCLES) begin
        fail($sformatf("case %s: stimulus not finished %0d cycles after its end", name, 20 * PERIOD_CYCLES));
        break;
      end
    end
    u_registers.stop();
    u_symbols.finish({"case ", name});
    note($sformatf("case %s done at cycle %0d, %0d symbols received", name, core_cycle, u_symbols.received));
  endtask

  task automatic wait_core(int cycle);
    while (core_cycle < cycle)
      @(posedge clk_core);
  endtask

  function automatic int strobe(int period);
    return case_timer_start + PERIOD_CYCLES * period;
  endfunction

  `include "tb/rake_tb_tests.svh"

  // Test selection and verdict
  initial begin
    string test = "workload";
    int    seed = 1;

    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("errors_shown=%d", errors_shown));
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    note($sformatf("test %s, seed %0d, clk_core period %0.3f ns", test, seed, core_period));

    case (test)
      "workload":     test_workload();
      "slots":        test_slots();
      "fingers":      test_fingers();
      "headers":      test_headers();
      "energies":     test_energies();
      "staging":      test_staging();
      "traffic":      test_traffic();
      "backpressure": test_backpressure();
      "resets":       test_resets();
      "bist":         test_bist();
      default:        fail($sformatf("unknown test %s", test));
    endcase

    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors in test %s", errors, test);
    $finish;
  end

  initial begin
    #(WATCHDOG_NS);
    fail($sformatf("watchdog: the test did not end within %0.0f ns", WATCHDOG_NS));
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
