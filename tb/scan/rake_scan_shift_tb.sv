// Scan shift through every chain of a scan-inserted netlist
`timescale 1ns/1ps

module rake_scan_shift_tb;

  localparam int MAX_CHAINS = 32;
  localparam int MAX_CYCLES = 4096;
  localparam int PATTERN_CYCLES = 64;

  // Clocks: the 25 MHz test clock drives clk_core and clk_reg in shift
  logic test_clock = 1'b0;
  logic tck = 1'b0;

  always #20 test_clock = ~test_clock;
  always #25 tck = ~tck;

  logic        scan_en = 1'b0;
  logic [29:0] scan_in = '0;
  wire  [29:0] scan_out;

`ifdef RAKE_TOP
  logic rst_core_n = 1'b0;
  logic rst_reg_n = 1'b0;
  logic trst_n = 1'b0;
  logic tap_tms = 1'b1;
  logic tap_tdi = 1'b0;
  wire  tap_tdo;
  wire  fng_ready;
  wire  sym_valid;
  wire  [5:0] sym_user;
  wire  [31:0] sym_data;
  wire  reg_ack;
  wire  [31:0] reg_rdata;

  rake_top dut (
    .clk_core    (test_clock),
    .rst_core_n  (rst_core_n),
    .clk_reg     (test_clock),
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
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );
`else
  logic rst_n = 1'b0;

  rake_partition dut (
    .clk_core           (test_clock),
    .rst_n              (rst_n),
    .test_mode          (1'b1),
    .scan_en            (scan_en),
    .scan_in            (scan_in[5:0]),
    .scan_out           (scan_out[5:0]),
    .partition_id       (2'd0),
    .smp_wr_valid       (1'b0),
    .smp_wr_ring        (1'b0),
    .smp_wr_addr        (8'd0),
    .smp_wr_data        (64'd0),
    .sym_start          (1'b0),
    .sym_carrier_active (3'd0),
    .sym_chip_base      (7'd0),
    .cfg_slot_enable    (12'd0),
    .cfg_slot_code      (48'd0),
    .cfg_slot_forget    (48'd0),
    .cfg_scramble       (48'd0),
    .upd_valid          (1'b0),
    .upd_ready          (),
    .upd_first          (1'b0),
    .upd_data           (32'd0),
    .out_valid          (),
    .out_ready          (1'b1),
    .out_user           (),
    .out_data           (),
    .stat_overflow      (),
    .stat_overrun       (),
    .stat_clear         (1'b0),
    .stat_cycles        (),
    .init_done          (),
    .bist_mode          (1'b0),
    .bist_valid         (1'b0),
    .bist_write         (1'b0),
    .bist_addr          (9'd0),
    .bist_data          (1'b0),
    .bist_port_b        (1'b0),
    .bist_ack           (),
    .bist_fail          ()
  );

  assign scan_out[29:6] = '0;
`endif

  // Chain table: scan_in bit, scan_out bit, length and inversion of each chain
  logic [31:0] chain_table [0:4*MAX_CHAINS-1];
  int chain_count;
  int chain_in [MAX_CHAINS];
  int chain_out [MAX_CHAINS];
  int chain_length [MAX_CHAINS];
  logic chain_invert [MAX_CHAINS];
  int longest;
  int failures = 0;

  logic driven [MAX_CHAINS][MAX_CYCLES];
  logic observed [MAX_CHAINS][MAX_CYCLES];

  function automatic logic source_bit(int kind, int chain, int cycle);
    case (kind)
      0: return 1'b0;
      1: return cycle == 0;
      2: return cycle[1];
      default: return $urandom % 2;
    endcase
  endfunction

  // One phase of shifting: every chain takes a bit and gives one each cycle
  task automatic shift_phase(int kind, int cycles);
    logic value;

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge test_clock);
      for (int chain = 0; chain < chain_count; chain++) begin
        observed[chain][cycle] = scan_out[chain_out[chain]] ^ chain_invert[chain];
        value = source_bit(kind, chain, cycle);
        driven[chain][cycle] = value;
        scan_in[chain_in[chain]] = value;
      end
    end
  endtask

  task automatic check_delayed(string name, int cycles);
    int errors;

    for (int chain = 0; chain < chain_count; chain++) begin
      errors = 0;
      for (int cycle = chain_length[chain]; cycle < cycles; cycle++)
        if (observed[chain][cycle] !== driven[chain][cycle - chain_length[chain]])
          errors++;
      if (errors != 0) begin
        $display("FAIL %s: chain %0d (scan_in[%0d] to scan_out[%0d]) has %0d wrong bits", name, chain,
                 chain_in[chain], chain_out[chain], errors);
        failures++;
      end
    end
  endtask

`ifdef RAKE_TOP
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

  task automatic enter_scan_mode();
    logic tdo;
    logic [31:0] captured;

    repeat (4) @(negedge tck);
    trst_n = 1'b1;
    repeat (5) tap_step(1, 0, tdo);
    tap_step(0, 0, tdo);

    tap_shift(1, 4, 32'b0100, captured);
    if (captured[3:0] !== 4'b0001) begin
      $display("FAIL: instruction register captured %b, not 0001", captured[3:0]);
      failures++;
    end

    // SCAN_MODE selects the bypass bit, which captures 0
    tap_shift(0, 8, 32'b1011_0110, captured);
    if (captured[7:0] !== 8'b0110_1100) begin
      $display("FAIL: data register after SCAN_MODE gave %b, not the bypass bit", captured[7:0]);
      failures++;
    end

    @(negedge test_clock);
    rst_core_n = 1'b1;
    rst_reg_n = 1'b1;
  endtask
`endif

  initial begin
    string table_file;
    int seed;
    int first_one;
    int ones;

    if (!$value$plusargs("chains=%s", table_file)) begin
      $display("FAIL: no +chains= table");
      $finish;
    end
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    $readmemh(table_file, chain_table);
    chain_count = chain_table[0];
    longest = 0;
    for (int chain = 0; chain < chain_count; chain++) begin
      chain_in[chain] = chain_table[4 * chain + 1];
      chain_out[chain] = chain_table[4 * chain + 2];
      chain_length[chain] = chain_table[4 * chain + 3];
      chain_invert[chain] = chain_table[4 * chain + 4][0];
      if (chain_length[chain] > longest)
        longest = chain_length[chain];
    end
    if (longest + PATTERN_CYCLES > MAX_CYCLES) begin
      $display("FAIL: chains of %0d registers exceed the bench's %0d cycles", longest, MAX_CYCLES);
      $finish;
    end

`ifdef RAKE_TOP
    enter_scan_mode();
`else
    repeat (2) @(negedge test_clock);
    rst_n = 1'b1;
`endif
    @(negedge test_clock);
    scan_en = 1'b1;

    // Zeros fill every chain, and each must then give known zeros
    shift_phase(0, longest + 4);
    check_delayed("zero fill", longest + 4);

    // A single one measures each chain's length
    shift_phase(1, longest + 4);
    for (int chain = 0; chain < chain_count; chain++) begin
      first_one = -1;
      ones = 0;
      for (int cycle = 0; cycle < longest + 4; cycle++)
        if (observed[chain][cycle] === 1'b1) begin
          ones++;
          if (first_one < 0)
            first_one = cycle;
        end
      $display("chain %0d scan_in[%0d] scan_out[%0d] length %0d measured %0d", chain, chain_in[chain],
               chain_out[chain], chain_length[chain], first_one);
      if (first_one != chain_length[chain] || ones != 1) begin
        $display("FAIL length: chain %0d gave its one after %0d cycles (%0d ones), expected %0d", chain,
                 first_one, ones, chain_length[chain]);
        failures++;
      end
    end

    // Flush pattern 0011 and a random pattern
    shift_phase(2, longest + PATTERN_CYCLES);
    check_delayed("flush", longest + PATTERN_CYCLES);
    shift_phase(3, longest + PATTERN_CYCLES);
    check_delayed("random", longest + PATTERN_CYCLES);

    scan_en = 1'b0;
    if (failures == 0)
      $display("SCAN PASS: %0d chains, longest %0d", chain_count, longest);
    else
      $display("SCAN FAIL: %0d failures in %0d chains", failures, chain_count);
    $finish;
  end

  initial begin
    #50ms;
    $display("SCAN FAIL: watchdog");
    $finish;
  end

endmodule
