// Unit testbench of rake_partition against the reference model's words
`timescale 1ns/1ps
module rake_partition_tb;

  localparam int MAX_UPDATES  = 64;
  localparam int MAX_PERIODS  = 32;
  localparam int MAX_SYMBOLS  = 1024;
  localparam int MAX_BRANCHES = 8192;
  localparam int OVERFLOW_PERIODS = 3;

  logic clk_core = 1'b0;
  real  period_ns = 8.68;

  always #(period_ns / 2.0) clk_core = ~clk_core;

  int cycle = 0;

  always @(posedge clk_core) cycle <= cycle + 1;

  // Ports
  logic         rst_n;
  logic         test_mode;
  logic         scan_en;
  logic [5:0]   scan_in;
  logic [5:0]   scan_out;
  logic [1:0]   partition_id;
  logic         smp_wr_valid;
  logic         smp_wr_ring;
  logic [7:0]   smp_wr_addr;
  logic [63:0]  smp_wr_data;
  logic         sym_start;
  logic [2:0]   sym_carrier_active;
  logic [6:0]   sym_chip_base;
  logic [11:0]  cfg_slot_enable;
  logic [47:0]  cfg_slot_code;
  logic [47:0]  cfg_slot_forget;
  logic [47:0]  cfg_scramble;
  logic         upd_valid;
  logic         upd_ready;
  logic         upd_first;
  logic [31:0]  upd_data;
  logic         out_valid;
  logic         out_ready;
  logic [5:0]   out_user;
  logic [31:0]  out_data;
  logic [11:0]  stat_overflow;
  logic         stat_overrun;
  logic         stat_clear;
  logic [10:0]  stat_cycles;
  logic         init_done;
  logic         bist_mode;
  logic         bist_valid;
  logic         bist_write;
  logic [8:0]   bist_addr;
  logic         bist_data;
  logic         bist_port_b;
  logic         bist_ack;
  logic [4:0]   bist_fail;

  rake_partition dut (.*);

  // Case files
  logic [63:0] ring_words   [480];
  logic [31:0] update_words [10 * MAX_UPDATES];
  logic [47:0] period_words [6 * MAX_PERIODS];
  logic [31:0] symbol_words [3 * MAX_SYMBOLS];
  logic [31:0] branch_words [3 * MAX_BRANCHES];
  logic [15:0] counts       [5];
  string       case_dir;

  int periods;
  int updates;
  int symbols;
  int branches;
  int errors;

  task automatic fail(input string message);
    errors++;
    $display("ERROR at %0t ns: %s", $time, message);
  endtask

  // Drivers, all changed at the falling edge
  task automatic cycles(input int count);
    repeat (count) @(negedge clk_core);
  endtask

  task automatic ring_write(input logic ring, input logic [7:0] addr, input logic [63:0] data);
    smp_wr_valid = 1'b1;
    smp_wr_ring  = ring;
    smp_wr_addr  = addr;
    smp_wr_data  = data;
    @(negedge clk_core);
    smp_wr_valid = 1'b0;
  endtask

  task automatic send_word(input logic first, input logic [31:0] data);
    upd_valid = 1'b1;
    upd_first = first;
    upd_data  = data;
    while (!upd_ready) @(negedge clk_core);
    @(negedge clk_core);
    upd_valid = 1'b0;
    upd_first = 1'b0;
  endtask

  task automatic send_update(input int index);
    for (int w = 0; w < 9; w++) begin
      send_word(w == 0, update_words[10 * index + 1 + w]);
    end
  endtask

  task automatic strobe(input int period);
    sym_start          = 1'b1;
    sym_carrier_active = period_words[6 * period][2:0];
    sym_chip_base      = period_words[6 * period + 1][6:0];
    cfg_slot_enable    = period_words[6 * period + 2][11:0];
    cfg_slot_code      = period_words[6 * period + 3];
    cfg_slot_forget    = period_words[6 * period + 4];
    cfg_scramble       = period_words[6 * period + 5];
    @(negedge clk_core);
    sym_start = 1'b0;
  endtask

  // Ring traffic during the schedule: each chip rewrites six stored words, so the data
  // stays as the model has it while the despreader loses those cycles.
  logic traffic_on = 1'b0;
  int   traffic_address = 0;

  initial begin
    forever begin
      @(negedge clk_core);
      if (traffic_on && !smp_wr_valid) begin
        for (int beat = 0; beat < 6; beat++) begin
          ring_write(beat[0], 8'(traffic_address), ring_words[240 * beat[0] + traffic_address]);
          if (beat[0]) begin
            traffic_address = (traffic_address + 37) % 240;
          end
        end
        cycles(84);
      end
    end
  end

  // Branch ring writes against the golden despread values
  int  branch_seen = 0;
  bit  check_branches = 1'b1;

  always @(posedge clk_core) begin
    if (check_branches && dut.branch_write_enable && !dut.macro_hold) begin
      if (branch_seen >= branches) begin
        fail($sformatf("unexpected branch write at %0d", dut.branch_write_addr));
      end else if (dut.branch_write_addr != branch_words[3 * branch_seen + 1][8:0] ||
                   dut.branch_write_data != branch_words[3 * branch_seen + 2]) begin
        fail($sformatf("branch %0d: address %0d data %08x, expected %0d %08x", branch_seen,
                       dut.branch_write_addr, dut.branch_write_data,
                       branch_words[3 * branch_seen + 1], branch_words[3 * branch_seen + 2]));
      end
      branch_seen++;
    end
  end

  // Symbols against the model, in order
  int  symbol_seen = 0;
  int  symbol_limit = 0;
  int  symbol_skip_from = 0;
  int  symbol_skip_to = 0;
  bit  check_symbols = 1'b1;

  always @(posedge clk_core) begin
    if (out_valid && out_ready && check_symbols) begin
      if (symbol_seen == symbol_skip_from) begin
        symbol_seen = symbol_skip_to;
      end
      if (symbol_seen >= symbol_limit) begin
        fail($sformatf("unexpected symbol user %0d data %08x", out_user, out_data));
      end else if (out_user != symbol_words[3 * symbol_seen + 1][5:0] ||
                   out_data != symbol_words[3 * symbol_seen + 2]) begin
        fail($sformatf("symbol %0d (period %0d): user %0d data %08x, expected %0d %08x",
                       symbol_seen, symbol_words[3 * symbol_seen], out_user, out_data,
                       symbol_words[3 * symbol_seen + 1], symbol_words[3 * symbol_seen + 2]));
      end
      symbol_seen++;
    end
  end

  // Engine results, printed with +trace
  bit trace;

  initial trace = $test$plusargs("trace");

  always @(posedge clk_core) begin
    if (trace && dut.lat_valid && dut.lat_ready) begin
      $display("LAT %0d forget %0d reseed %0d", dut.lat_index, dut.lat_forget, dut.lat_reseed);
    end
    if (trace && dut.stage_valid && dut.stage_ready) begin
      $display("STAGE %0d %0d %016x", dut.stage_lattice, dut.stage_word, dut.stage_data);
    end
    if (trace && dut.branch_read_enable) begin
      $display("BRD %0d at %0d", dut.branch_read_addr, cycle);
    end
    if (trace && dut.branch_write_enable) begin
      $display("BWR %0d %08x at %0d", dut.branch_write_addr, dut.branch_write_data, cycle);
    end
    if (trace && dut.res_valid) begin
      $display("RES %0d %0d %0d %0d %0d", dut.res_index, $signed(dut.res_y[31:16]),
               $signed(dut.res_y[15:0]), dut.res_rj, dut.res_pj);
    end
  end

  // Macro switching rule: no access in the cycle before, of and after a BIST_EN change
  localparam int PORTS = 6;

  logic [PORTS-1:0] switch_bist_en;
  logic [PORTS-1:0] switch_access;
  logic [PORTS-1:0] last_bist_en = '0;
  logic [PORTS-1:0] last_access  = '0;
  logic [PORTS-1:0] check_next   = '0;
  logic             branch_access;

  assign branch_access  = dut.u_branch_ring.u_macro.A_MEN || dut.u_branch_ring.u_macro.A_BIST_MEN ||
                          dut.u_branch_ring.u_macro.B_MEN || dut.u_branch_ring.u_macro.B_BIST_MEN;
  assign switch_bist_en = {dut.u_coef_store.g_macro[1].u_sram.u_macro.A_BIST_EN,
                           dut.u_coef_store.g_macro[0].u_sram.u_macro.A_BIST_EN,
                           dut.u_branch_ring.u_macro.B_BIST_EN, dut.u_branch_ring.u_macro.A_BIST_EN,
                           dut.u_sample_rings.g_ring[1].u_ring.u_macro.A_BIST_EN,
                           dut.u_sample_rings.g_ring[0].u_ring.u_macro.A_BIST_EN};
  assign switch_access  = {dut.u_coef_store.g_macro[1].u_sram.u_macro.A_MEN ||
                           dut.u_coef_store.g_macro[1].u_sram.u_macro.A_BIST_MEN,
                           dut.u_coef_store.g_macro[0].u_sram.u_macro.A_MEN ||
                           dut.u_coef_store.g_macro[0].u_sram.u_macro.A_BIST_MEN,
                           branch_access, branch_access,
                           dut.u_sample_rings.g_ring[1].u_ring.u_macro.A_MEN ||
                           dut.u_sample_rings.g_ring[1].u_ring.u_macro.A_BIST_MEN,
                           dut.u_sample_rings.g_ring[0].u_ring.u_macro.A_MEN ||
                           dut.u_sample_rings.g_ring[0].u_ring.u_macro.A_BIST_MEN};

  int bist_en_changes = 0;

  always @(posedge clk_core) begin
    for (int m = 0; m < PORTS; m++) begin
      if (check_next[m] && switch_access[m]) begin
        fail($sformatf("macro %0d accessed in the cycle after a BIST_EN change", m));
      end
      check_next[m] = 1'b0;
      if (switch_bist_en[m] != last_bist_en[m]) begin
        bist_en_changes++;
        if (last_access[m] || switch_access[m]) begin
          fail($sformatf("macro %0d accessed next to a BIST_EN change", m));
        end
        check_next[m] = 1'b1;
      end
    end
    last_bist_en = switch_bist_en;
    last_access  = switch_access;
  end

  // March C- as the top's controller sends it
  task automatic march_op(input logic write, input int addr, input logic data, input logic port_b);
    bist_valid  = 1'b1;
    bist_write  = write;
    bist_addr   = 9'(addr);
    bist_data   = data;
    bist_port_b = port_b;
    @(negedge clk_core);
    bist_valid = 1'b0;
  endtask

  task automatic march(input logic port_b);
    for (int a = 0; a < 512; a++) march_op(1'b1, a, 1'b0, port_b);
    for (int a = 0; a < 512; a++) begin
      march_op(1'b0, a, 1'b0, port_b);
      march_op(1'b1, a, 1'b1, port_b);
    end
    for (int a = 0; a < 512; a++) begin
      march_op(1'b0, a, 1'b1, port_b);
      march_op(1'b1, a, 1'b0, port_b);
    end
    for (int a = 511; a >= 0; a--) begin
      march_op(1'b0, a, 1'b0, port_b);
      march_op(1'b1, a, 1'b1, port_b);
    end
    for (int a = 511; a >= 0; a--) begin
      march_op(1'b0, a, 1'b1, port_b);
      march_op(1'b1, a, 1'b0, port_b);
    end
    for (int a = 0; a < 512; a++) march_op(1'b0, a, 1'b0, port_b);
    cycles(4);
  endtask

  task automatic bist_run(input logic [4:0] expected_fail);
    int wait_cycles;
    bist_mode = 1'b1;
    wait_cycles = 0;
    while (!bist_ack && wait_cycles < 400) begin
      @(negedge clk_core);
      wait_cycles++;
    end
    if (!bist_ack) fail("bist_ack did not rise");
    $display("bist_ack %0d cycles after bist_mode", wait_cycles);
    if (out_valid) fail("out_valid in bist_mode");
    march(1'b0);
    march(1'b1);
    if (bist_fail != expected_fail) begin
      fail($sformatf("bist_fail %05b, expected %05b", bist_fail, expected_fail));
    end
    bist_mode = 1'b0;
    wait_cycles = 0;
    while (bist_ack && wait_cycles < 20) begin
      @(negedge clk_core);
      wait_cycles++;
    end
    if (bist_ack) fail("bist_ack did not fall");
    if (wait_cycles != 4) fail($sformatf("bist_ack fell after %0d cycles, expected 4", wait_cycles));
  endtask

  task automatic core_reset();
    int wait_cycles;
    rst_n = 1'b0;
    cycles(8);
    if (upd_ready || init_done) fail("upd_ready or init_done in reset");
    rst_n = 1'b1;
    wait_cycles = 0;
    while (!init_done && wait_cycles < 4000) begin
      if (upd_ready) fail("upd_ready before init_done");
      @(negedge clk_core);
      wait_cycles++;
    end
    if (!init_done) fail("init_done did not rise");
    $display("init_done %0d cycles after reset", wait_cycles);
    cycles(1);
    if (!upd_ready) fail("upd_ready low after init_done");
  endtask

  // Watchdog
  initial begin
    #(2ms);
    $display("BENCH FAIL watchdog");
    $finish;
  end

  int normal_periods;
  int overflow_first;
  int overflow_last;
  logic [11:0] expected_overflow;

  initial begin
    if (!$value$plusargs("case=%s", case_dir)) case_dir = "build/partition/case";
    $readmemh({case_dir, "/rings.hex"}, ring_words);
    $readmemh({case_dir, "/updates.hex"}, update_words);
    $readmemh({case_dir, "/periods.hex"}, period_words);
    $readmemh({case_dir, "/symbols.hex"}, symbol_words);
    $readmemh({case_dir, "/branches.hex"}, branch_words);
    $readmemh({case_dir, "/counts.hex"}, counts);
    periods  = int'(counts[1]);
    updates  = int'(counts[2]);
    symbols  = int'(counts[3]);
    branches = int'(counts[4]);
    normal_periods = periods - OVERFLOW_PERIODS;

    errors = 0;
    rst_n = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    partition_id = 2'(counts[0]);
    smp_wr_valid = 1'b0;
    smp_wr_ring = 1'b0;
    smp_wr_addr = '0;
    smp_wr_data = '0;
    sym_start = 1'b0;
    sym_carrier_active = '0;
    sym_chip_base = '0;
    cfg_slot_enable = '0;
    cfg_slot_code = '0;
    cfg_slot_forget = '0;
    cfg_scramble = '0;
    upd_valid = 1'b0;
    upd_first = 1'b0;
    upd_data = '0;
    out_ready = 1'b1;
    stat_clear = 1'b0;
    bist_mode = 1'b0;
    bist_valid = 1'b0;
    bist_write = 1'b0;
    bist_addr = '0;
    bist_data = 1'b0;
    bist_port_b = 1'b0;
    cycles(3);

    // Reset and initialization pass
    core_reset();
    if (scan_out != '0) fail("scan_out not tied low");

    // Rings and first finger updates
    for (int ring = 0; ring < 2; ring++) begin
      for (int a = 0; a < 240; a++) ring_write(ring[0], 8'(a), ring_words[240 * ring + a]);
    end
    for (int u = 0; u < updates; u++) begin
      if (update_words[10 * u] == 0) send_update(u);
    end
    cycles(300);

    // Periods compared with the model, then periods with the output blocked
    symbol_limit = symbols;
    overflow_first = symbols;
    for (int s = 0; s < symbols; s++) begin
      if (int'(symbol_words[3 * s]) >= normal_periods && overflow_first == symbols) begin
        overflow_first = s;
      end
    end
    overflow_last = (symbols - overflow_first > 16) ? overflow_first + 16 : symbols;
    symbol_skip_from = overflow_last;
    symbol_skip_to = symbols;
    expected_overflow = '0;
    for (int s = overflow_last; s < symbols; s++) begin
      expected_overflow[symbol_words[3 * s + 1][5:0] - 6'(12 * counts[0])] = 1'b1;
    end

    traffic_on = 1'b1;
    for (int p = 0; p < periods; p++) begin
      int strobe_cycle;
      if (p == normal_periods) out_ready = 1'b0;
      strobe_cycle = cycle;
      strobe(p);
      cycles(200);
      for (int u = 0; u < updates; u++) begin
        if (int'(update_words[10 * u]) == p + 1) send_update(u);
      end
      if (cycle > strobe_cycle + 1140) fail("finger updates too late for the next strobe");
      while (cycle < strobe_cycle + 1440) @(negedge clk_core);
      if (p == 0 && (stat_cycles == 0 || stat_cycles > 1440)) begin
        fail($sformatf("stat_cycles %0d after the first period", stat_cycles));
      end
    end
    traffic_on = 1'b0;
    cycles(1440);

    // Overflow: the first 16 blocked symbols stay, the rest are dropped and flagged
    if (stat_overflow != expected_overflow) begin
      fail($sformatf("stat_overflow %03x, expected %03x", stat_overflow, expected_overflow));
    end
    out_ready = 1'b1;
    cycles(40);
    if (symbol_seen != overflow_last) begin
      fail($sformatf("%0d of %0d symbols seen", symbol_seen, overflow_last));
    end
    if (branch_seen != branches) fail($sformatf("%0d of %0d branches seen", branch_seen, branches));
    if (stat_overrun) fail("stat_overrun set");
    $display("stat_cycles %0d, overflow %03x", stat_cycles, stat_overflow);
    $display("FIGURE partition_cycles %0d", stat_cycles);

    stat_clear = 1'b1;
    cycles(1);
    stat_clear = 1'b0;
    if (stat_overflow != '0 || stat_cycles != '0) fail("stat_clear left flags");

    // Overrun: a strobe in the middle of a schedule is not taken
    check_branches = 1'b0;
    check_symbols = 1'b0;
    strobe(periods - 1);
    cycles(300);
    strobe(periods - 1);
    cycles(1440);
    if (!stat_overrun) fail("stat_overrun not set by an early strobe");
    if (stat_cycles < 300) fail($sformatf("stat_cycles %0d after an overrun", stat_cycles));
    strobe(periods - 1);
    cycles(10);
    stat_clear = 1'b1;
    cycles(1);
    stat_clear = 1'b0;
    if (stat_overrun) fail("stat_clear left stat_overrun");

    // BIST in mid-schedule, a clean run, then a run with two stuck output bits
    cycles(200);
    bist_run(5'b00000);
    force dut.u_sample_rings.g_ring[1].u_ring.rdata[5] = 1'b1;
    force dut.u_branch_ring.read_data[3] = 1'b0;
    bist_run(5'b00110);
    release dut.u_sample_rings.g_ring[1].u_ring.rdata[5];
    release dut.u_branch_ring.read_data[3];
    if (bist_en_changes != 4 * PORTS) begin
      fail($sformatf("%0d BIST_EN changes, expected %0d", bist_en_changes, 4 * PORTS));
    end
    cycles(10);
    if (out_valid || upd_ready) fail("partition not held after BIST");

    // Core reset reruns the initialization pass
    core_reset();

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
