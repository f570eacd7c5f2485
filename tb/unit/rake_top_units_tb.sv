// Unit testbench for the top-level units of rake_top
`timescale 1ns/1ps

module rake_top_units_tb;

  int errors = 0;

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      errors++;
      $display("FAIL %0t: %s", $time, what);
    end
  endtask

  // Clocks
  logic clk_core = 1'b0;
  logic clk_reg  = 1'b0;
  logic tck      = 1'b0;

  always #4.34 clk_core = !clk_core;
  always #10   clk_reg  = !clk_reg;
  always #25   tck      = !tck;

  // Register port and register block
  logic        rst_core_n = 1'b0;
  logic        rst_reg_n  = 1'b0;
  logic        core_rst_n;
  logic        reg_rst_n;
  logic        ack_rst_n;
  logic        reg_req    = 1'b0;
  logic        reg_ack;
  logic        reg_write  = 1'b0;
  logic [9:0]  reg_addr   = '0;
  logic [31:0] reg_wdata  = '0;
  logic [31:0] reg_rdata;
  logic        request;
  logic        request_write;
  logic [9:0]  request_addr;
  logic [31:0] request_wdata;
  logic        core_ack;
  logic [31:0] core_rdata;
  logic        reg_period_start = 1'b0;
  logic [47:0] stat_overflow    = '0;
  logic [3:0]  stat_overrun     = '0;
  logic [43:0] stat_cycles      = '0;
  logic        stat_clear;
  logic        header_error_in  = 1'b0;
  logic [2:0]  field_start_in   = '0;
  logic [47:0]  cfg_slot_enable;
  logic [191:0] cfg_slot_code;
  logic [191:0] cfg_slot_forget;
  logic [47:0]  cfg_scramble;

  rake_reset_sync u_core_reset_sync (
    .clk (clk_core), .rst_in_n (rst_core_n), .test_mode (1'b0), .rst_out_n (core_rst_n)
  );
  rake_reset_sync u_reg_reset_sync (
    .clk (clk_reg), .rst_in_n (rst_reg_n), .test_mode (1'b0), .rst_out_n (reg_rst_n)
  );
  rake_reset_sync u_ack_reset_sync (
    .clk (clk_reg), .rst_in_n (rst_core_n && rst_reg_n), .test_mode (1'b0), .rst_out_n (ack_rst_n)
  );

  rake_register_port u_register_port (
    .clk_reg (clk_reg), .rst_n (reg_rst_n), .ack_rst_n (ack_rst_n),
    .reg_req (reg_req), .reg_ack (reg_ack), .reg_write (reg_write), .reg_addr (reg_addr),
    .reg_wdata (reg_wdata), .reg_rdata (reg_rdata),
    .request (request), .request_write (request_write), .request_addr (request_addr),
    .request_wdata (request_wdata), .core_ack (core_ack), .core_rdata (core_rdata)
  );

  rake_register_block u_register_block (
    .clk (clk_core), .rst_n (core_rst_n),
    .request (request), .request_write (request_write), .request_addr (request_addr),
    .request_wdata (request_wdata), .core_ack (core_ack), .core_rdata (core_rdata),
    .period_start (reg_period_start), .init_done (1'b1), .bist_mode (1'b0),
    .timer_running (1'b0), .header_error (header_error_in), .field_start (field_start_in),
    .stat_overflow (stat_overflow), .stat_overrun (stat_overrun), .stat_cycles (stat_cycles),
    .stat_clear (stat_clear), .cfg_slot_enable (cfg_slot_enable),
    .cfg_slot_code (cfg_slot_code), .cfg_slot_forget (cfg_slot_forget),
    .cfg_scramble (cfg_scramble)
  );

  // No acknowledge may rise while the core side is in reset
  always @(posedge reg_ack) begin
    check(rst_core_n, "reg_ack rose during core reset");
  end

  task automatic reg_access(input bit write, input logic [9:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    @(posedge clk_reg);
    #1;
    reg_write = write;
    reg_addr  = addr;
    reg_wdata = wdata;
    reg_req   = 1'b1;
    while (!reg_ack) @(posedge clk_reg);
    #1;
    rdata   = reg_rdata;
    reg_req = 1'b0;
    while (reg_ack) @(posedge clk_reg);
  endtask

  task automatic reg_expect(input logic [9:0] addr, input logic [31:0] value, input string what);
    logic [31:0] rdata;
    reg_access(1'b0, addr, '0, rdata);
    check(rdata == value, $sformatf("%s: read 0x%08x, expected 0x%08x", what, rdata, value));
  endtask

  task automatic reg_write_word(input logic [9:0] addr, input logic [31:0] value);
    logic [31:0] rdata;
    reg_access(1'b1, addr, value, rdata);
  endtask

  task automatic pulse_core_reset;
    rst_core_n = 1'b0;
    repeat (8) @(posedge clk_core);
    #1;
    rst_core_n = 1'b1;
  endtask

  task automatic pulse_reg_reset;
    rst_reg_n = 1'b0;
    repeat (4) @(posedge clk_reg);
    #1;
    rst_reg_n = 1'b1;
  endtask

  task automatic test_register_port;
    logic [31:0] rdata;

    $display("register port");
    begin
      time start;
      start = $time;
      reg_expect(10'h000, 32'h5241_4B01, "ID");
      $display("register read took %0t", $time - start);
    end
    reg_expect(10'h06F, 32'h0000_0600, "SLOT47 reset value");
    reg_write_word(10'h008, 32'hFFFF_1234);
    reg_expect(10'h008, 32'h0000_1234, "SCRAMBLE0");
    reg_write_word(10'h045, 32'h0000_0A71);
    reg_expect(10'h045, 32'h0000_0A71, "SLOT5");
    reg_expect(10'h007, 32'h0, "unmapped");
    reg_expect(10'h00B, 32'h0, "unmapped scramble hole");
    reg_expect(10'h070, 32'h0, "past the last slot");

    // Configuration copies move at the strobe only
    check(cfg_slot_enable[5] == 1'b0, "slot copy changed before the strobe");
    @(posedge clk_core);
    #1 reg_period_start = 1'b1;
    @(posedge clk_core);
    #1 reg_period_start = 1'b0;
    check(cfg_slot_enable[5] && (cfg_slot_code[23:20] == 4'd7) && (cfg_slot_forget[23:20] == 4'hA),
          "slot copy after the strobe");
    check(cfg_scramble[15:0] == 16'h1234, "scramble copy after the strobe");

    // Core reset in the request phase: no acknowledge during reset, read gives post-reset data
    @(posedge clk_reg);
    #1;
    reg_write = 1'b0;
    reg_addr  = 10'h008;
    reg_req   = 1'b1;
    @(posedge clk_reg);
    #1 rst_core_n = 1'b0;
    repeat (8) @(posedge clk_core);
    #1 rst_core_n = 1'b1;
    while (!reg_ack) @(posedge clk_reg);
    #1;
    check(reg_rdata == 32'h0, "read across a core reset returns the reset value");
    reg_req = 1'b0;
    while (reg_ack) @(posedge clk_reg);

    // Core reset in the request phase of a write: the write lands after the reset
    @(posedge clk_reg);
    #1;
    reg_write = 1'b1;
    reg_addr  = 10'h009;
    reg_wdata = 32'h0000_BEEF;
    reg_req   = 1'b1;
    repeat (2) @(posedge clk_reg);
    #1 rst_core_n = 1'b0;
    repeat (8) @(posedge clk_core);
    #1 rst_core_n = 1'b1;
    while (!reg_ack) @(posedge clk_reg);
    #1 reg_req = 1'b0;
    while (reg_ack) @(posedge clk_reg);
    reg_expect(10'h009, 32'h0000_BEEF, "write across a core reset");

    // Core reset in the acknowledge phase: ack and data hold until the master lets go
    reg_write_word(10'h00A, 32'h0000_5A5A);
    @(posedge clk_reg);
    #1;
    reg_write = 1'b0;
    reg_addr  = 10'h00A;
    reg_req   = 1'b1;
    while (!reg_ack) @(posedge clk_reg);
    #1 rst_core_n = 1'b0;
    repeat (8) @(posedge clk_core);
    #1 rst_core_n = 1'b1;
    repeat (6) begin
      @(posedge clk_reg);
      #1 check(reg_ack && (reg_rdata == 32'h0000_5A5A), "ack phase held over a core reset");
    end
    reg_req = 1'b0;
    while (reg_ack) @(posedge clk_reg);
    reg_expect(10'h00A, 32'h0, "scramble after the core reset");

    // Register-port reset in the request phase and in the acknowledge phase
    @(posedge clk_reg);
    #1;
    reg_write = 1'b0;
    reg_addr  = 10'h000;
    reg_req   = 1'b1;
    @(posedge clk_reg);
    #1 rst_reg_n = 1'b0;
    reg_req = 1'b0;
    #1 check(!reg_ack && (reg_rdata == 32'h0), "reg reset clears ack and rdata");
    repeat (4) @(posedge clk_reg);
    #1 rst_reg_n = 1'b1;
    reg_expect(10'h000, 32'h5241_4B01, "first access after a reg reset");

    @(posedge clk_reg);
    #1;
    reg_addr = 10'h000;
    reg_req  = 1'b1;
    while (!reg_ack) @(posedge clk_reg);
    #1 rst_reg_n = 1'b0;
    #1 check(!reg_ack && (reg_rdata == 32'h0), "reg reset in the ack phase");
    reg_req = 1'b0;
    repeat (4) @(posedge clk_reg);
    #1 rst_reg_n = 1'b1;
    reg_expect(10'h001, 32'h1, "first access after a reg reset in the ack phase");

    // Access in the first cycle after a core reset ends
    pulse_core_reset();
    reg_expect(10'h000, 32'h5241_4B01, "first access after a core reset");

    // Both resets together in the request phase
    @(posedge clk_reg);
    #1;
    reg_write = 1'b1;
    reg_addr  = 10'h040;
    reg_wdata = 32'h1;
    reg_req   = 1'b1;
    @(posedge clk_reg);
    #1;
    rst_core_n = 1'b0;
    rst_reg_n  = 1'b0;
    reg_req    = 1'b0;
    repeat (8) @(posedge clk_core);
    repeat (4) @(posedge clk_reg);
    #1;
    rst_core_n = 1'b1;
    rst_reg_n  = 1'b1;
    reg_expect(10'h040, 32'h0000_0600, "slot after both resets");

    // Status: counters clear by a write, sticky flags clear by writing ones
    repeat (3) begin
      @(posedge clk_core);
      #1 header_error_in = 1'b1;
      @(posedge clk_core);
      #1 header_error_in = 1'b0;
    end
    @(posedge clk_core);
    #1 field_start_in = 3'b100;
    @(posedge clk_core);
    #1 field_start_in = 3'b000;
    reg_expect(10'h003, 32'd3, "FNG_ERRORS");
    reg_expect(10'h00E, 32'd1, "FIELDS2");
    reg_write_word(10'h003, 32'h0);
    reg_expect(10'h003, 32'd0, "FNG_ERRORS after clear");

    stat_overflow = 48'h8000_0000_0011;
    stat_overrun  = 4'b0100;
    stat_cycles   = {11'd0, 11'd1300, 11'd900, 11'd1100};
    repeat (4) @(posedge clk_core);
    stat_overflow = '0;
    stat_overrun  = '0;
    reg_expect(10'h004, 32'h0000_0011, "OVERFLOW_LO");
    reg_expect(10'h005, 32'h0000_8000, "OVERFLOW_HI");
    reg_expect(10'h006, 32'h4, "OVERRUN");
    reg_expect(10'h002, 32'd1300, "SYMBOL_CYCLES is the largest");
    fork
      reg_write_word(10'h004, 32'h0000_0001);
      begin
        @(posedge stat_clear);
        check(1'b1, "");
      end
    join
    reg_expect(10'h004, 32'h0000_0010, "OVERFLOW_LO after W1C");
    stat_cycles = '0;
    reg_write_word(10'h002, 32'h0);
    reg_expect(10'h002, 32'd0, "SYMBOL_CYCLES after clear");
  endtask

  // TAP
  logic        trst_n  = 1'b0;
  logic        tap_tms = 1'b1;
  logic        tap_tdi = 1'b0;
  logic        tap_tdo;
  logic        test_mode;
  logic        bist_mode;
  logic        tb_bist_done = 1'b0;
  logic        tb_bist_pass = 1'b0;
  logic [19:0] tb_bist_map  = '0;

  rake_tap u_tap (
    .tck (tck), .trst_n (trst_n), .tap_tms (tap_tms), .tap_tdi (tap_tdi), .tap_tdo (tap_tdo),
    .clk_core (clk_core), .rst_core_n (core_rst_n), .test_mode (test_mode),
    .bist_mode (bist_mode), .bist_done (tb_bist_done), .bist_pass (tb_bist_pass),
    .bist_fail_map (tb_bist_map)
  );

  // Inputs change on the falling edge, TDO is sampled on the rising edge
  task automatic tap_step(input bit tms, input bit tdi, output bit tdo);
    @(negedge tck);
    tap_tms = tms;
    tap_tdi = tdi;
    @(posedge tck);
    tdo = tap_tdo;
    #1;
  endtask

  task automatic tap_reset_state;
    bit unused;
    repeat (5) tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  // From Run-Test/Idle, back to Run-Test/Idle
  task automatic tap_ir(input logic [3:0] value, output logic [3:0] captured);
    bit unused;
    bit tdo;
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (int i = 0; i < 4; i++) begin
      tap_step(i == 3, value[i], tdo);
      captured[i] = tdo;
    end
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  task automatic tap_dr(input int length, input logic [31:0] value, output logic [31:0] captured);
    bit unused;
    bit tdo;
    captured = '0;
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1, value[i], tdo);
      captured[i] = tdo;
    end
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  task automatic test_tap;
    logic [3:0]  ir_captured;
    logic [31:0] dr;

    $display("TAP");
    trst_n = 1'b0;
    repeat (2) @(posedge tck);
    #1 trst_n = 1'b1;
    check(!test_mode && !bist_mode, "modes after trst_n");
    tap_reset_state();

    tap_dr(32, 32'h0, dr);
    check(dr == 32'h1A52_E001, $sformatf("IDCODE after reset: 0x%08x", dr));

    tap_ir(4'b1111, ir_captured);
    check(ir_captured == 4'b0001, "IR capture value");
    tap_dr(3, 32'b101, dr);
    check(dr[2:0] == 3'b010, "bypass delays by one bit");

    tap_ir(4'b0100, ir_captured);
    check(test_mode && !bist_mode, "SCAN_MODE sets test_mode");
    tap_dr(2, 32'b11, dr);
    check(dr[1:0] == 2'b10, "SCAN_MODE selects the bypass bit");

    tap_ir(4'b0101, ir_captured);
    check(!test_mode, "MBIST_RUN clears test_mode");
    repeat (3) @(posedge clk_core);
    #1 check(bist_mode, "MBIST_RUN sets bist_mode through the synchronizer");

    tap_ir(4'b0110, ir_captured);
    check(bist_mode, "MBIST_STATUS keeps the mode");
    tap_dr(22, 32'h0, dr);
    check(dr[21:0] == 22'h0, "MBIST_STATUS before done");
    tb_bist_map  = 20'h00400;
    tb_bist_pass = 1'b0;
    tb_bist_done = 1'b1;
    tap_dr(22, 32'h0, dr);
    check(dr[21:0] == {20'h00400, 1'b0, 1'b1}, $sformatf("MBIST_STATUS after done: 0x%06x", dr));

    tap_ir(4'b0100, ir_captured);
    check(test_mode, "SCAN_MODE again");
    tap_reset_state();
    check(!test_mode && !bist_mode, "Test-Logic-Reset clears the modes");
    tap_dr(32, 32'h0, dr);
    check(dr == 32'h1A52_E001, "IDCODE after Test-Logic-Reset");

    tap_ir(4'b0101, ir_captured);
    repeat (3) @(posedge clk_core);
    #1 check(bist_mode, "bist_mode before trst_n");
    trst_n = 1'b0;
    #1 check(!test_mode, "trst_n clears test_mode");
    repeat (3) @(posedge clk_core);
    #1 check(!bist_mode, "trst_n clears bist_mode");
    trst_n = 1'b1;
    tap_reset_state();
  endtask

  // Sample packer and chip timer
  logic         smp_valid   = 1'b0;
  logic         smp_first   = 1'b0;
  logic [1:0]   smp_carrier = '0;
  logic [127:0] smp_data    = '0;
  logic         packer_enable = 1'b1;
  logic         west_wr_valid;
  logic         west_wr_ring;
  logic [7:0]   west_wr_addr;
  logic [63:0]  west_wr_data;
  logic         west_sym_start;
  logic [2:0]   west_carrier_active;
  logic [6:0]   west_chip_base;
  logic         east_wr_valid;
  logic         east_wr_ring;
  logic [7:0]   east_wr_addr;
  logic [63:0]  east_wr_data;
  logic         east_sym_start;
  logic [2:0]   east_carrier_active;
  logic [6:0]   east_chip_base;
  logic         period_start;
  logic [2:0]   field_start;
  logic         timer_running;

  rake_sample_packer u_sample_packer (
    .clk (clk_core), .rst_n (core_rst_n), .enable (packer_enable),
    .smp_valid (smp_valid), .smp_first (smp_first), .smp_carrier (smp_carrier),
    .smp_data (smp_data),
    .west_wr_valid (west_wr_valid), .west_wr_ring (west_wr_ring), .west_wr_addr (west_wr_addr),
    .west_wr_data (west_wr_data), .west_sym_start (west_sym_start),
    .west_carrier_active (west_carrier_active), .west_chip_base (west_chip_base),
    .east_wr_valid (east_wr_valid), .east_wr_ring (east_wr_ring), .east_wr_addr (east_wr_addr),
    .east_wr_data (east_wr_data), .east_sym_start (east_sym_start),
    .east_carrier_active (east_carrier_active), .east_chip_base (east_chip_base),
    .period_start (period_start), .field_start (field_start), .timer_running (timer_running)
  );

  // Beat and strobe log
  logic [7:0]  beat_addr [$];
  logic        beat_ring [$];
  logic [63:0] beat_data [$];
  int          strobe_cycle [$];
  logic [2:0]  strobe_active [$];
  logic [6:0]  strobe_base [$];
  logic [4:0]  strobe_left [$];
  int          field_count [3] = '{0, 0, 0};
  int          core_cycle = 0;

  always @(posedge clk_core) begin
    core_cycle <= core_cycle + 1;
    check({west_wr_valid, west_wr_ring, west_wr_addr, west_wr_data, west_sym_start,
           west_carrier_active, west_chip_base} ==
          {east_wr_valid, east_wr_ring, east_wr_addr, east_wr_data, east_sym_start,
           east_carrier_active, east_chip_base}, "west and east buses differ");
    if (west_wr_valid) begin
      beat_addr.push_back(west_wr_addr);
      beat_ring.push_back(west_wr_ring);
      beat_data.push_back(west_wr_data);
    end
    if (west_sym_start) begin
      strobe_cycle.push_back(core_cycle);
      strobe_active.push_back(west_carrier_active);
      strobe_base.push_back(west_chip_base);
      strobe_left.push_back(u_sample_packer.u_chip_timer.g_carrier[0].symbols_left);
    end
    for (int c = 0; c < 3; c++) begin
      if (field_start[c]) field_count[c]++;
    end
  end

  function automatic logic [127:0] sample_word(int chip, int carrier);
    logic [127:0] word;
    for (int a = 0; a < 8; a++) begin
      word[16*a +: 16] = 16'((chip * 8 + a) * 4 + carrier);
    end
    return word;
  endfunction

  task automatic send_sample(input bit first, input int carrier, input int chip);
    @(posedge clk_core);
    #1;
    smp_valid   = 1'b1;
    smp_first   = first;
    smp_carrier = 2'(carrier);
    smp_data    = sample_word(chip, carrier);
    @(posedge clk_core);
    #1;
    smp_valid = 1'b0;
    smp_first = 1'b0;
  endtask

  task automatic test_chip_timer;
    int first_beat;
    int chips;

    $display("chip timer");
    pulse_core_reset();
    repeat (4) @(posedge clk_core);
    beat_addr.delete();
    beat_ring.delete();
    beat_data.delete();
    strobe_cycle.delete();
    strobe_active.delete();
    strobe_base.delete();
    strobe_left.delete();

    // Words before the start are dropped; a carrier-1 first does not start the timer
    send_sample(1'b1, 1, 0);
    send_sample(1'b0, 0, 0);
    repeat (20) @(posedge clk_core);
    check(!timer_running && (beat_addr.size() == 0), "timer started by a word other than carrier-0 first");

    // Start on carrier 0 with smp_first, then one chip per 90 cycles. Carrier 0 starts
    // fields in chips 0, 70 and 90 (the last replaces the one from chip 70), carrier 1 in
    // chip 20. Chip 60 sends its words at the end of the chip, so six come back to back.
    chips = 16 * 30;
    @(posedge clk_core);
    #1;
    for (int chip = 0; chip < chips; chip++) begin
      for (int cycle = 0; cycle < 90; cycle++) begin
        int carrier;
        carrier     = (chip == 60) ? cycle - 87 : cycle;
        smp_valid   = (carrier >= 0 && carrier < 3) || (cycle == 50 && chip == 30);
        smp_carrier = (carrier >= 0 && carrier < 3) ? 2'(carrier) : 2'd3;
        smp_first   = smp_valid && (((chip == 0 || chip == 70 || chip == 90) && carrier == 0) ||
                                    (chip == 20 && carrier == 1));
        smp_data    = sample_word(chip, carrier);
        @(posedge clk_core);
        #1;
      end
    end
    smp_valid = 1'b0;
    smp_first = 1'b0;
    repeat (10) @(posedge clk_core);

    // Two beats per word, ring 0 first, address carrier*80 + chip mod 80
    check(beat_addr.size() == 2 * 3 * chips, $sformatf("beat count %0d", beat_addr.size()));
    for (int chip = 0; chip < chips; chip++) begin
      for (int carrier = 0; carrier < 3; carrier++) begin
        int           index;
        logic [127:0] word;
        index = 2 * (3 * chip + carrier);
        word  = sample_word(chip, carrier);
        if (index + 1 < beat_addr.size()) begin
          check(beat_addr[index] == 8'(carrier * 80 + chip % 80) && beat_addr[index + 1] == beat_addr[index],
                $sformatf("ring address chip %0d carrier %0d", chip, carrier));
          check(!beat_ring[index] && beat_ring[index + 1], "ring order");
          check(beat_data[index] == word[63:0] && beat_data[index + 1] == word[127:64], "ring data");
        end
      end
    end

    // One strobe per 1,440 cycles; carrier 0 runs its first field from period 4 and its
    // third from period 9, carrier 1 from period 5 to 26
    check(strobe_cycle.size() == 31, $sformatf("strobe count %0d", strobe_cycle.size()));
    for (int q = 0; q < 30; q++) begin
      logic [2:0] active;
      active = {1'b0, (q >= 5 && q <= 26), (q >= 4)};
      if (q > 0) begin
        check(strobe_cycle[q] - strobe_cycle[q - 1] == 1440, "strobe spacing");
      end
      check(strobe_base[q] == 7'((16 * (q + 1)) % 80), "chip base");
      check(strobe_active[q] == active, $sformatf("period %0d active %b, expected %b", q, strobe_active[q], active));
      if (q >= 4) begin
        check(strobe_left[q] == 5'((q < 9) ? 25 - q : 30 - q),
              $sformatf("period %0d carrier 0 symbols left %0d", q, strobe_left[q]));
      end
    end
    check(field_count[0] == 3 && field_count[1] == 1 && field_count[2] == 0, "field starts counted");
  endtask

  // Finger unit
  logic         link_open = 1'b0;
  logic         fng_valid = 1'b0;
  logic         fng_ready;
  logic [31:0]  fng_data  = '0;
  logic [3:0]   upd_valid;
  logic [3:0]   upd_ready = '0;
  logic [3:0]   upd_first;
  logic [127:0] upd_data;
  logic         header_error;
  int           header_errors = 0;
  logic [32:0]  received [4][$];

  rake_finger_unit u_finger_unit (
    .clk (clk_core), .rst_n (core_rst_n), .link_open (link_open),
    .fng_valid (fng_valid), .fng_ready (fng_ready), .fng_data (fng_data),
    .upd_valid (upd_valid), .upd_ready (upd_ready), .upd_first (upd_first),
    .upd_data (upd_data), .header_error (header_error)
  );

  always @(posedge clk_core) begin
    if (header_error) begin
      header_errors++;
    end
    for (int p = 0; p < 4; p++) begin
      if (upd_valid[p] && upd_ready[p]) begin
        received[p].push_back({upd_first[p], upd_data[32*p +: 32]});
      end
    end
  end

  task automatic send_finger_word(input logic [31:0] word);
    @(posedge clk_core);
    #1;
    fng_valid = 1'b1;
    fng_data  = word;
    @(posedge clk_core);
    while (!fng_ready) @(posedge clk_core);
    #1 fng_valid = 1'b0;
  endtask

  task automatic test_finger_unit;
    logic [32:0] expected [4][$];
    logic [31:0] header;

    $display("finger unit");
    pulse_core_reset();
    repeat (3) @(posedge clk_core);
    check(!fng_ready, "fng_ready while the link is closed");
    link_open = 1'b1;
    repeat (2) @(posedge clk_core);
    #1 check(fng_ready, "fng_ready after the link opens");

    fork
      begin
        for (int update = 0; update < 24; update++) begin
          int slot;
          int finger;
          int delay;
          bit bad;
          slot   = (update * 7) % 52;
          finger = update % 4;
          delay  = (update * 11) % 50;
          bad    = (slot > 47) || (finger == 3) || (delay > 47);
          header = {17'd0, 1'b1, 6'(delay), 2'(finger), 6'(slot)};
          send_finger_word(header);
          if (!bad) expected[slot / 12].push_back({1'b1, header});
          for (int word = 0; word < 8; word++) begin
            logic [31:0] gain;
            gain = {16'(update * 100 + word), 16'(word)};
            send_finger_word(gain);
            if (!bad) expected[slot / 12].push_back({1'b0, gain});
          end
        end
      end
      begin
        repeat (2500) begin
          @(posedge clk_core);
          #1 upd_ready = 4'($urandom_range(0, 15));
        end
        upd_ready = 4'hF;
      end
    join
    repeat (20) @(posedge clk_core);

    for (int p = 0; p < 4; p++) begin
      check(received[p].size() == expected[p].size(),
            $sformatf("partition %0d got %0d words, expected %0d", p, received[p].size(), expected[p].size()));
      for (int i = 0; i < expected[p].size() && i < received[p].size(); i++) begin
        check(received[p][i] == expected[p][i], $sformatf("partition %0d word %0d", p, i));
      end
    end
    check(header_errors == 9, $sformatf("header errors %0d", header_errors));

    link_open = 1'b0;
    repeat (2) @(posedge clk_core);
    #1 check(!fng_ready, "fng_ready after the link closes");
  endtask

  // Symbol merger and output slice
  logic         merger_flush = 1'b0;
  logic [3:0]   part_valid   = '0;
  logic [3:0]   part_ready;
  logic [23:0]  part_user    = '0;
  logic [127:0] part_data    = '0;
  logic         merge_valid;
  logic         merge_ready;
  logic [37:0]  merge_data;
  logic         sym_valid;
  logic         sym_ready = 1'b0;
  logic [5:0]   sym_user;
  logic [31:0]  sym_data;
  int           part_sent [4];
  int           part_seen [4];

  rake_symbol_merger u_symbol_merger (
    .clk (clk_core), .rst_n (core_rst_n), .flush (merger_flush),
    .part_valid (part_valid), .part_ready (part_ready), .part_user (part_user),
    .part_data (part_data), .merge_valid (merge_valid), .merge_ready (merge_ready),
    .merge_data (merge_data)
  );

  rake_output_slice u_output_slice (
    .clk (clk_core), .rst_n (core_rst_n), .flush (merger_flush),
    .in_valid (merge_valid), .in_ready (merge_ready), .in_data (merge_data),
    .sym_valid (sym_valid), .sym_ready (sym_ready), .sym_user (sym_user), .sym_data (sym_data)
  );

  // Each partition sends user 12p + (n mod 12) with data n
  always @(posedge clk_core) begin
    if (sym_valid && sym_ready) begin
      int p;
      p = int'(sym_user) / 12;
      check(sym_data == 32'(part_seen[p]) && int'(sym_user) == 12 * p + part_seen[p] % 12,
            $sformatf("symbol order partition %0d: data %0d expected %0d", p, sym_data, part_seen[p]));
      part_seen[p]++;
    end
  end

  task automatic test_merger;
    int total;

    $display("symbol merger");
    pulse_core_reset();
    for (int p = 0; p < 4; p++) begin
      part_sent[p] = 0;
      part_seen[p] = 0;
    end
    repeat (3) @(posedge clk_core);
    check(!sym_valid, "sym_valid after reset");

    fork
      // Sources hold a word until it is taken
      begin
        repeat (4000) begin
          @(posedge clk_core);
          for (int p = 0; p < 4; p++) begin
            if (part_valid[p] && part_ready[p]) begin
              part_sent[p]++;
            end
          end
          #1;
          for (int p = 0; p < 4; p++) begin
            if (!part_valid[p] || part_ready[p]) begin
              part_valid[p] = (part_sent[p] < 300) && ($urandom_range(0, 3) != 0);
              part_user[6*p +: 6]   = 6'(12 * p + part_sent[p] % 12);
              part_data[32*p +: 32] = 32'(part_sent[p]);
            end
          end
        end
      end
      // sym_ready low for long stretches
      begin
        repeat (4000) begin
          @(posedge clk_core);
          #1 sym_ready = ($urandom_range(0, 9) < 4);
        end
        sym_ready = 1'b1;
      end
    join
    repeat (2000) @(posedge clk_core);
    total = 0;
    for (int p = 0; p < 4; p++) begin
      check(part_seen[p] == part_sent[p], $sformatf("partition %0d: %0d of %0d symbols out", p, part_seen[p], part_sent[p]));
      total += part_seen[p];
    end
    check(total > 1000, $sformatf("only %0d symbols", total));

    // A flush withdraws everything and holds sym_valid low
    sym_ready = 1'b0;
    part_valid = 4'hF;
    repeat (10) @(posedge clk_core);
    #1 merger_flush = 1'b1;
    repeat (3) begin
      @(posedge clk_core);
      #1 check(!sym_valid, "sym_valid during flush");
    end
    merger_flush = 1'b0;
    part_valid = '0;
  endtask

  // BIST controller
  logic        tb_bist_mode = 1'b0;
  logic [3:0]  tb_bist_ack  = '0;
  logic [19:0] tb_bist_fail = '0;
  logic        part_bist_mode;
  logic        part_bist_valid;
  logic        part_bist_write;
  logic [8:0]  part_bist_addr;
  logic        part_bist_data;
  logic        part_bist_port_b;
  logic        bist_halted;
  logic        bist_done;
  logic        bist_pass;
  logic [19:0] bist_map;
  logic [2:0]  ack_delay = '0;
  logic        march_memory [2][512];
  int          march_operations = 0;

  rake_bist_controller u_bist_controller (
    .clk (clk_core), .rst_n (core_rst_n), .bist_mode (tb_bist_mode),
    .bist_ack (tb_bist_ack), .bist_fail (tb_bist_fail),
    .part_bist_mode (part_bist_mode), .part_bist_valid (part_bist_valid),
    .part_bist_write (part_bist_write), .part_bist_addr (part_bist_addr),
    .part_bist_data (part_bist_data), .part_bist_port_b (part_bist_port_b),
    .halted (bist_halted), .done (bist_done), .pass (bist_pass), .fail_map (bist_map)
  );

  // Collar stand-in: acknowledge three cycles after the mode, and a memory per port that
  // checks every read against its expected value
  always @(posedge clk_core) begin
    ack_delay   <= {ack_delay[1:0], part_bist_mode};
    tb_bist_ack <= {4{ack_delay[2] && part_bist_mode}};
    if (part_bist_valid) begin
      check(tb_bist_ack == 4'hF, "March command before every acknowledge");
      march_operations++;
      if (part_bist_write) begin
        march_memory[part_bist_port_b][part_bist_addr] <= part_bist_data;
      end else begin
        check(march_memory[part_bist_port_b][part_bist_addr] === part_bist_data,
              $sformatf("March read port %0d address %0d", part_bist_port_b, part_bist_addr));
      end
    end
  end

  task automatic test_bist;
    $display("BIST controller");
    pulse_core_reset();
    repeat (3) @(posedge clk_core);
    #1 tb_bist_mode = 1'b1;
    repeat (2000) @(posedge clk_core);
    #1 tb_bist_fail = 20'h00400;
    while (!bist_done) @(posedge clk_core);
    #1;
    check(march_operations == 2 * 512 * 10, $sformatf("March operations %0d", march_operations));
    check(!bist_pass && bist_map == 20'h00400 && bist_halted, "result with a failing macro");
    tb_bist_mode = 1'b0;
    tb_bist_fail = '0;
    repeat (10) @(posedge clk_core);
    #1 check(bist_done && bist_halted && !part_bist_mode, "done and halted after bist_mode falls");

    // A fall of bist_mode or a core reset cuts a run short
    pulse_core_reset();
    march_operations = 0;
    @(posedge clk_core);
    #1 tb_bist_mode = 1'b1;
    repeat (500) @(posedge clk_core);
    #1 tb_bist_mode = 1'b0;
    repeat (10) @(posedge clk_core);
    #1 check(!bist_done && bist_halted && !part_bist_valid, "run cut short by bist_mode");
    tb_bist_mode = 1'b1;
    repeat (500) @(posedge clk_core);
    pulse_core_reset();
    #1 check(!bist_done && !bist_halted, "core reset aborts the run");
    tb_bist_mode = 1'b0;

    // Passing run
    repeat (5) @(posedge clk_core);
    march_operations = 0;
    #1 tb_bist_mode = 1'b1;
    while (!bist_done) @(posedge clk_core);
    #1 check(bist_pass && bist_map == 20'h0 && march_operations == 10240, "passing run");
    tb_bist_mode = 1'b0;
  endtask

  // Stimulus
  initial begin
    #100;
    rst_reg_n = 1'b1;
    rst_core_n = 1'b1;
    repeat (4) @(posedge clk_reg);

    test_register_port();
    test_tap();
    test_chip_timer();
    test_finger_unit();
    test_merger();
    test_bist();

    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #5ms;
    $display("UNIT FAIL: watchdog");
    $finish;
  end

endmodule
