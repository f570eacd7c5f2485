// Tests of rake_tb, one task for each +test value

localparam int      SWEEP_STEPS   = 60;
localparam realtime SWEEP_STEP_NS = 4.9;
localparam int      REPLAY_PERIODS = 7;

// Register-port reset within one clk_reg period after the request edge. The window in which
// a cut write's fields can still reach the core is a few ns wide and moves with the phase of
// clk_core, so the steps also take eight phase bins of clk_core in turn, three bins apart.
localparam int      CUT_STEPS      = 40;
localparam realtime CUT_STEP_NS    = 0.5;
localparam int      CUT_PHASE_BINS = 8;

// Fully loaded schedule length with three multipliers, the shortest that the engine allows
localparam int      FULL_LOAD_MIN_CYCLES = 1161;

// Whole cases, decoder always ready

task automatic run_whole_case(string name);
  power_on();
  start_case(name);
  u_symbols.timing_check = 1;
  finish_case(name);
endtask

task automatic test_workload();
  logic [31:0] cycles;

  run_whole_case("workload");
  u_registers.read(REG_SYMBOL_CYCLES, cycles);
  $display("FIGURE symbol_cycles %0d", cycles[10:0]);
  if (cycles[10:0] < FULL_LOAD_MIN_CYCLES || cycles[10:0] > PERIOD_CYCLES)
    fail($sformatf("SYMBOL_CYCLES reads %0d after the workload, expected %0d to %0d",
                   cycles[10:0], FULL_LOAD_MIN_CYCLES, PERIOD_CYCLES));
  if (cycles[31:11] != 0)
    fail($sformatf("SYMBOL_CYCLES reads %h, with bits set above its field", cycles));

  // Periods after the last field have no symbols, so the cleared length stays 0
  u_registers.write(REG_SYMBOL_CYCLES, 0);
  u_registers.check(REG_SYMBOL_CYCLES, 0);
endtask

task automatic test_slots();
  run_whole_case("slots");
endtask

task automatic test_fingers();
  run_whole_case("fingers");
  updates_to_idle_partitions();
endtask

// One update to each idle partition, with a short gap after each, while the link holds its
// last word. That word looks like a header of the partition that is still writing its staging
// area, which must not hold the next update, to another partition.
task automatic updates_to_idle_partitions();
  int slots[4] = '{0, 24, 12, 36};
  int waited = 0;

  pulse_core_reset();
  while (fng_ready !== 1'b1 && waited < 2000) begin
    @(posedge clk_core);
    waited++;
  end
  if (fng_ready !== 1'b1)
    fail("fng_ready did not rise after the core reset");

  u_fingers.hold_idle = 1;
  foreach (slots[n]) begin
    u_fingers.extra.push_back({17'b0, 1'b0, 6'(n), 2'(n % 3), 6'(slots[n])});
    repeat (FINGER_WORDS - 1)
      u_fingers.extra.push_back({26'($urandom), 6'(slots[n])});
    wait (u_fingers.extra.size() == 0);
    repeat (n % 3 + 2)
      @(posedge clk_core);
  end
  repeat (20)
    @(posedge clk_core);
  u_fingers.hold_idle = 0;
endtask

task automatic test_headers();
  run_whole_case("headers");
endtask

// Small energies, then strong users whose error energies pass 2^25
task automatic test_energies();
  run_whole_case("energies");
  pulse_core_reset();
  start_case("fullscale");
  u_symbols.timing_check = 1;
  finish_case("fullscale");
endtask

// Pairs share their offer cycle and header. Each pair's outcome is named after the file that its
// user's symbols matched, and keyed by the offset of its second update's last word from the strobe.
task automatic pair_outcomes(input string names[3], ref string outcome[int]);
  for (int n = 0; n < u_fingers.update_taken.size(); n++) begin
    automatic int          planned = u_fingers.word_cycle[FINGER_WORDS * n];
    automatic logic [31:0] header  = u_fingers.word_value[FINGER_WORDS * n];
    for (int m = 0; m < n; m++)
      if (u_fingers.word_cycle[FINGER_WORDS * m] == planned
          && u_fingers.word_value[FINGER_WORDS * m][7:0] == header[7:0]) begin
        automatic int offset = u_fingers.update_taken[n] - u_fingers.next_strobe(planned);
        case (u_symbols.candidates[header[5:0]])
          3'b001:  outcome[offset] = names[0];
          3'b010:  outcome[offset] = names[1];
          3'b100:  outcome[offset] = names[2];
          default: outcome[offset] = "unclear";
        endcase
      end
  end
endtask

function automatic string outcome_map(string outcome[int]);
  string text = "";
  for (int offset = -PERIOD_CYCLES; offset <= PERIOD_CYCLES; offset++)
    if (outcome.exists(offset))
      text = {text, $sformatf(" %0d %s", offset, outcome[offset])};
  return text;
endfunction

// Two updates to one lattice back to back, each burst of pairs a cycle closer to its strobe.
// A strobe that meets the second update's staging writes leaves the first update pending, so
// the second replaces it and takes effect at the next strobe. Any of the three outcomes that
// the specification allows is accepted, and at least one pair must have met the writes.
task automatic test_staging();
  string folder = "tests/cases/staging";
  string outcome[int];
  int    met = 0;

  power_on();
  start_case("staging");
  u_symbols.load_outcome({folder, "/symbols_first.hex"}, 1 << 30);
  u_symbols.load_outcome({folder, "/symbols_second.hex"}, 1 << 30);
  u_symbols.timing_check = 1;
  u_fingers.lead_check   = 0;
  wait_core(case_cut);
  pair_outcomes('{"none", "first", "second"}, outcome);
  foreach (outcome[offset])
    if (outcome[offset] == "none" && offset <= 0)
      met++;
  note($sformatf("staging sweep, second update's last word against the strobe and the update that took effect there:%s",
                 outcome_map(outcome)));
  if (met == 0)
    fail("no strobe of the staging sweep fell within a second update's staging writes");
  finish_case("staging");

  reseed_sweep();
endtask

// The same sweep on lattices that still carry an earlier update's reseed flag, so each strobe
// brings a reseed visit. The visit reads one update whole: the second if the strobe takes it,
// else the first, and then the second reseeds the lattice at the next strobe.
task automatic reseed_sweep();
  string folder = "tests/cases/reseed";
  string outcome[int];
  int    count[string];

  pulse_core_reset();
  start_case("reseed");
  u_symbols.load_outcome({folder, "/symbols_first.hex"}, 1 << 30);
  u_symbols.timing_check = 1;
  u_fingers.lead_check   = 0;
  wait_core(case_cut);
  pair_outcomes('{"second", "first", "none"}, outcome);
  foreach (outcome[offset])
    count[outcome[offset]] = count.exists(outcome[offset]) ? count[outcome[offset]] + 1 : 1;
  note($sformatf("reseed sweep, second update's last word against the strobe and the update that took effect there:%s",
                 outcome_map(outcome)));
  if (!count.exists("first") || !count.exists("second"))
    fail("the reseed sweep did not reach both sides of the strobe");
  finish_case("reseed");
endtask

// Value that the case wrote first to a register, or the reset value
function automatic logic [31:0] case_written(logic [9:0] address);
  foreach (u_registers.access_addr[n])
    if (u_registers.access_write[n] && u_registers.access_addr[n] == address)
      return u_registers.access_data[n];
  return reset_value(address);
endfunction

// Mid-traffic updates and register changes with random backpressure and gaps on the link
task automatic test_traffic();
  power_on();
  start_case("traffic");
  u_symbols.ready_percent = 30;
  u_symbols.ready_mode    = u_symbols.READY_RANDOM;
  u_fingers.gap_percent   = 20;
  fork
    begin
      while (core_cycle < case_end_cycle - 4000) begin
        automatic logic [9:0] address = REG_SCRAMBLE + 10'($urandom_range(2));
        wait_core(core_cycle + $urandom_range(1500, 3500));
        u_registers.check(REG_ID, ID_VALUE);
        u_registers.check(address, case_written(address));
      end
    end
  join_none
  finish_case("traffic");
endtask

// Decoder stalls: at the specification's limit without loss, then beyond it with drops
task automatic test_backpressure();
  logic [31:0] flags_low;
  logic [31:0] flags_high;
  logic [47:0] expected;

  power_on();
  start_case("workload", 14);
  u_symbols.long_phase = $urandom_range(PERIOD_CYCLES - 1);
  u_symbols.ready_mode = u_symbols.READY_LONG;

  wait_core(strobe(8) + 700);
  u_symbols.allow_drops(7, 10);
  u_symbols.ready_mode = u_symbols.READY_STALL;
  wait_core(strobe(10) + 700);
  u_symbols.ready_mode = u_symbols.READY_ALWAYS;

  // Every dropped symbol flags its user, and only those
  wait_core(strobe(13) + 200);
  for (int u = 0; u < SLOTS; u++)
    expected[u] = u_symbols.dropped[u];
  note($sformatf("stall dropped %0d symbols, users %h", u_symbols.drop_count, expected));
  if (u_symbols.drop_count == 0)
    fail("a stall of two symbol periods dropped no symbol");
  u_registers.read(REG_OVERFLOW_LO, flags_low);
  u_registers.read(REG_OVERFLOW_HI, flags_high);
  if ({flags_high[15:0], flags_low} !== expected)
    fail($sformatf("OVERFLOW reads %h, users with dropped symbols are %h", {flags_high[15:0], flags_low}, expected));
  u_registers.check(REG_OVERRUN, 0);

  // Write one to clear, a part at a time
  u_registers.write(REG_OVERFLOW_LO, 0);
  u_registers.check(REG_OVERFLOW_LO, flags_low);
  u_registers.write(REG_OVERFLOW_LO, flags_low & 32'h5555_5555);
  u_registers.check(REG_OVERFLOW_LO, flags_low & 32'hAAAA_AAAA);
  u_registers.check(REG_OVERFLOW_HI, flags_high);
  u_registers.write(REG_OVERFLOW_LO, 32'hFFFF_FFFF);
  u_registers.write(REG_OVERFLOW_HI, flags_high);
  u_registers.check(REG_OVERFLOW_LO, 0);
  u_registers.check(REG_OVERFLOW_HI, 0);
  finish_case("workload");
endtask

// Resets

bit random_writer_on = 0;
bit random_writer_busy = 0;

// Register writes and reads of every kind, abandoned by a register-port reset without repeat
task automatic random_registers();
  logic [31:0] data;
  bit          completed;

  random_writer_busy = 1;
  while (random_writer_on) begin
    automatic logic [9:0]  address;
    automatic logic [31:0] value = $urandom;
    case ($urandom_range(5))
      0: address = REG_SCRAMBLE + 10'($urandom_range(2));
      1: address = REG_SYMBOL_CYCLES + 10'($urandom_range(4));
      2: address = REG_FIELDS + 10'($urandom_range(2));
      3: address = 10'($urandom);
      default: begin
        address = REG_SLOT + 10'($urandom_range(SLOTS - 1));
        value   = value & 32'hF00 | 32'($urandom_range(1)) | (32'($urandom_range(15)) << 4);
      end
    endcase
    u_registers.lock();
    u_registers.access($urandom_range(3) != 0, address, value, data, completed);
    u_registers.unlock();
    repeat ($urandom_range(1, 20))
      @(posedge clk_reg);
  end
  random_writer_busy = 0;
endtask

task automatic random_start_state(int cycles);
  u_symbols.discard();
  u_symbols.ignoring   = 1;
  u_symbols.ready_percent = 50;
  u_symbols.ready_mode = u_symbols.READY_RANDOM;
  u_samples.random_traffic();
  u_fingers.random_traffic();
  random_writer_on = 1;
  fork
    random_registers();
  join_none
  wait_core(core_cycle + cycles);
endtask

task automatic stop_random_registers();
  random_writer_on = 0;
  while (random_writer_busy)
    @(posedge clk_reg);
endtask

task automatic end_random_traffic();
  u_symbols.ignoring   = 0;
  u_symbols.ready_mode = u_symbols.READY_RANDOM;
endtask

// Register values after a core reset; init_done depends on time
task automatic check_reset_values();
  u_registers.check(REG_ID, ID_VALUE);
  u_registers.check(REG_STATUS, 0, 32'hFFFF_FFFE);
  u_registers.check(REG_SYMBOL_CYCLES, 0);
  u_registers.check(REG_FNG_ERRORS, 0);
  u_registers.check(REG_OVERFLOW_LO, 0);
  u_registers.check(REG_OVERFLOW_HI, 0);
  u_registers.check(REG_OVERRUN, 0);
  for (int c = 0; c < 3; c++) begin
    u_registers.check(REG_SCRAMBLE + 10'(c), 0);
    u_registers.check(REG_FIELDS + 10'(c), 0);
  end
  repeat (8)
    u_registers.check(REG_SLOT + 10'($urandom_range(SLOTS - 1)), SLOT_RESET);
endtask

// Case stimulus starts at the release; the case's register accesses wait for the checks
task automatic replay_after_core_reset();
  start_case("traffic", REPLAY_PERIODS);
  u_registers.stop();
  end_random_traffic();
  check_reset_values();
  u_registers.play(case_timer_start + PERIOD_CYCLES * (REPLAY_PERIODS - 1));
  finish_case("traffic");
endtask

task automatic tap_idcode_check(string when);
  logic [63:0] out;

  u_tap.shift_dr(32, 64'($urandom), out);
  if (out[31:0] !== IDCODE_VALUE)
    fail($sformatf("IDCODE %s reads %h", when, out[31:0]));
endtask

realtime ack_edge_time = 0;
realtime req_fall_time = 0;

always @(posedge reg_ack)
  ack_edge_time = $realtime;

always @(negedge reg_req)
  req_fall_time = $realtime;

function automatic string access_kind(bit write);
  if (write)
    return "write";
  return "read";
endfunction

function automatic logic [31:0] sweep_value(int step);
  return {20'h0, 4'(step % 6), 4'(step % 16), 4'h1};
endfunction

// rst_core_n asserted at every point of one access, stepping through both clocks' cycles
task automatic sweep_core_reset(bit write);
  int phases[3] = '{0, 0, 0};

  for (int step = 0; step < SWEEP_STEPS; step++) begin
    logic [9:0]  target = REG_SLOT + 10'(step % SLOTS);
    logic [31:0] value = sweep_value(step);
    logic [31:0] data;
    logic [31:0] after;
    bit          completed;
    bit          acknowledged;
    realtime     request_time;
    realtime     assert_time;
    realtime     release_time;
    realtime     request_fall;

    if (!write)
      u_registers.write(target, value);
    u_registers.lock();
    fork
      u_registers.access(write, target, value, data, completed);
      begin
        wait (reg_req);
        request_time = $realtime;
        #(SWEEP_STEP_NS * step + 0.4);
        assert_time  = $realtime;
        pulse_core_reset();
        release_time = $realtime;
        acknowledged = ack_edge_time > request_time && ack_edge_time <= core_reset_first_reg_edge;
      end
    join
    request_fall = req_fall_time;
    u_registers.unlock();
    phases[!acknowledged ? 0 : request_fall < assert_time ? 2 : 1]++;

    if (!completed)
      fail($sformatf("core reset sweep step %0d: the access did not complete", step));
    u_registers.read(target, after);
    if (!write) begin
      if (data !== (acknowledged ? value : SLOT_RESET))
        fail($sformatf("core reset %0.1f ns into a read of %h (%s): read %h, expected %h", assert_time - request_time,
                       target, acknowledged ? "acknowledged" : "request phase", data, acknowledged ? value : SLOT_RESET));
      if (after !== SLOT_RESET)
        fail($sformatf("core reset sweep step %0d: %h holds %h after the reset", step, target, after));
    end else if (!acknowledged) begin
      if (after !== value)
        fail($sformatf("core reset %0.1f ns into a write of %h (request phase): %h holds %h, expected %h",
                       assert_time - request_time, target, target, after, value));
    end else if (request_fall < release_time) begin
      if (after !== SLOT_RESET)
        fail($sformatf("core reset %0.1f ns into a write of %h (acknowledged, request dropped in reset): %h holds %h, expected %h",
                       assert_time - request_time, target, target, after, SLOT_RESET));
    end else if (request_fall > release_time + 6 * core_period) begin
      if (after !== value)
        fail($sformatf("core reset %0.1f ns into a write of %h (request held past the reset): %h holds %h, expected %h",
                       assert_time - request_time, target, target, after, value));
    end else if (after !== value && after !== SLOT_RESET) begin
      fail($sformatf("core reset sweep step %0d: %h holds %h", step, target, after));
    end
    repeat (3)
      @(posedge clk_reg);
  end
  note($sformatf("core reset sweep of a %s: %0d steps in the request phase, %0d with reg_ack high, %0d after the release",
                 access_kind(write), phases[0], phases[1], phases[2]));
endtask

// rst_reg_n at every point of one access; the next access starts in the first cycle after it
task automatic sweep_reg_reset(bit write);
  int abandoned = 0;

  for (int step = 0; step < SWEEP_STEPS; step++) begin
    logic [9:0]  first  = REG_SLOT + 10'((2 * step) % SLOTS);
    logic [9:0]  second = REG_SLOT + 10'((2 * step + 1) % SLOTS);
    logic [31:0] old_value = sweep_value(step);
    logic [31:0] new_value = sweep_value(step + 3);
    logic [31:0] other_value = sweep_value(step + 7);
    logic [31:0] second_value;
    logic [31:0] data;
    logic [31:0] after;
    bit          completed;
    bit          next_completed;

    u_registers.write(first, old_value);
    u_registers.write(second, other_value);
    u_registers.lock();
    fork
      u_registers.access(write, first, new_value, data, completed);
      begin
        wait (reg_req);
        #(SWEEP_STEP_NS * step + 0.4);
        pulse_reg_reset();
      end
    join
    second_value = other_value;
    abandoned += int'(!completed);
    if (completed) begin
      if (!write && data !== old_value)
        fail($sformatf("register-port reset sweep step %0d: read of %h gave %h, expected %h", step, first, data, old_value));
    end else begin
      u_registers.access(write, second, new_value, data, next_completed);
      if (write)
        second_value = new_value;
      if (!next_completed)
        fail($sformatf("register-port reset sweep step %0d: the access after the reset did not complete", step));
      else if (!write && data !== other_value)
        fail($sformatf("register-port reset %0.1f ns into a read of %h: the next read, of %h, gave %h, expected %h",
                       SWEEP_STEP_NS * step, first, second, data, other_value));
    end
    u_registers.unlock();

    // An abandoned write may or may not have been applied
    u_registers.read(first, after);
    if (!write && after !== old_value || write && completed && after !== new_value
        || write && after !== new_value && after !== old_value)
      fail($sformatf("register-port reset sweep step %0d: %h holds %h (old %h, new %h, access %s)", step, first, after,
                     old_value, new_value, completed ? "completed" : "abandoned"));
    u_registers.check(second, second_value);
  end
  note($sformatf("register-port reset sweep of a %s: %0d of %0d accesses abandoned", access_kind(write),
                 abandoned, SWEEP_STEPS));
endtask

realtime last_core_edge = 0;

always @(posedge clk_core)
  last_core_edge = $realtime;

// Time from a clk_reg edge to the first clk_core edge after it
function automatic realtime core_phase(realtime reg_edge);
  realtime since = reg_edge - last_core_edge;

  return core_period * ($floor(since / core_period) + 1) - since;
endfunction

// rst_reg_n cuts a write in the clk_reg cycle after the block takes its request, while the
// master drives a write of other data to another slot with reg_req low. The master repeats
// the cut write after the reset, and the other slot must keep its value.
task automatic sweep_reg_reset_fields();
  realtime reg_period;
  int      reached = 0;

  @(posedge clk_reg);
  reg_period = $realtime;
  @(posedge clk_reg);
  reg_period = $realtime - reg_period;

  for (int step = 0; step < CUT_STEPS; step++) begin
    logic [9:0]  target = REG_SLOT + 10'((step + 20) % SLOTS);
    logic [9:0]  other  = REG_SLOT + 10'((step + 9) % SLOTS);
    logic [31:0] target_value = sweep_value(step + 1);
    logic [31:0] other_value  = sweep_value(step);
    logic [31:0] driven_value = sweep_value(step + 3);
    realtime     bin_width = core_period / CUT_PHASE_BINS;
    realtime     phase_low = bin_width * ((3 * step) % CUT_PHASE_BINS) + 0.05 * bin_width;
    realtime     phase;
    int          waited = 0;
    logic [31:0] data;
    logic [31:0] after;
    bit          completed;
    realtime     request_edge;
    realtime     core_edge;
    realtime     next_edge;
    realtime     assert_time;

    u_registers.write(other, other_value);

    // The core drops its acknowledge about three clk_reg cycles after an access ends, and
    // only then does the block take the next request, at the first edge after reg_req.
    // The request edge is then chosen so that clk_core follows it at the step's phase.
    do begin
      @(posedge clk_reg);
      waited++;
      phase = core_phase($realtime + reg_period);
    end while (waited < 4 || (phase < phase_low || phase > phase_low + 0.9 * bin_width) && waited < 64);

    u_registers.lock();
    fork
      u_registers.access(1, target, target_value, data, completed);
      begin
        wait (reg_req);
        @(posedge clk_reg);
        request_edge = $realtime;
        fork
          begin
            @(posedge clk_core);
            core_edge = $realtime;
          end
          begin
            @(posedge clk_reg);
            next_edge = $realtime;
          end
          begin
            #(CUT_STEP_NS * step + CUT_STEP_NS / 2);
            fork
              pulse_reg_reset();
              begin
                #0.001;
                assert_time = $realtime;
                u_registers.drive_in_reset(1, other, driven_value);
              end
            join
          end
        join
      end
    join
    u_registers.unlock();

    // Reset after the second clk_core edge, which shows the request to the core, and before
    // the next clk_reg edge, with the third clk_core edge after that one
    if (assert_time > core_edge + core_period && assert_time < next_edge && core_edge + 2 * core_period > next_edge)
      reached++;

    u_registers.write(target, target_value);
    u_registers.read(other, after);
    if (after !== other_value)
      fail($sformatf("register-port reset %0.2f ns after the request edge of a write of %h to %h, first clk_core edge %0.2f ns after it (step %0d): slot %0d (%h) holds %h, expected %h, with %h driven to it in reset",
                     assert_time - request_edge, target_value, target, core_edge - request_edge, step, other - REG_SLOT,
                     other, after, other_value, driven_value));
    u_registers.check(target, target_value);
  end
  note($sformatf("register-port reset sweep of held fields: %0d of %0d steps after the core took the request and before its capture",
                 reached, CUT_STEPS));
  if (reached == 0)
    fail("no step of the register-port reset sweep of held fields fell after the core took the request and before its capture");
endtask

task automatic test_resets();
  logic [3:0]  captured;
  logic [31:0] data;

  power_on();

  // TAP and register-port resets alone in mid-traffic, which carries on unchanged
  start_case("traffic", REPLAY_PERIODS + 2);
  u_symbols.ready_mode = u_symbols.READY_RANDOM;
  wait_core(strobe(5) + 300);
  u_tap.load_ir(IR_BYPASS, captured);
  pulse_tap_reset();
  u_tap.leave_reset();
  tap_idcode_check("in the first cycle after trst_n");

  // TAP reset in Shift-DR while tdo carries the IDCODE's first bit, a 1
  u_tap.enter_shift_dr();
  @(negedge tck);
  #1;
  if (tap_tdo !== IDCODE_VALUE[0])
    fail($sformatf("tap_tdo is %b in the first Shift-DR cycle of IDCODE", tap_tdo));
  pulse_tap_reset();
  u_tap.leave_reset();
  tap_idcode_check("after trst_n in Shift-DR");
  wait_core(strobe(6) + 300);
  fork
    u_registers.read(REG_ID, data);
    begin
      wait (reg_req);
      #(20 + $urandom_range(40));
      pulse_reg_reset();
    end
  join
  if (data !== ID_VALUE)
    fail($sformatf("ID read across a register-port reset gave %h", data));
  finish_case("traffic");

  // Core reset alone in random traffic, released between the carrier words of a field's first
  // chip (design review S3). The reset synchronizer drops the words of the first two cycles, so
  // only a carrier-0 word from the third cycle on may start the chip timer.
  released_in_field_chip('{2, 3, 4}, 1);
  released_in_field_chip('{0, 1, 2}, 0);
  released_in_field_chip('{0, 30, 60}, 0);

  // Core reset alone from a random state, in the middle of a finger update. Carrier 1 brings
  // the first word after it, with smp_first, and the case's timer start follows.
  random_start_state(5000);
  stop_random_registers();
  wait (u_fingers.position == 4);
  @(negedge clk_core);
  #1.1;
  pulse_core_reset();
  u_samples.field_chip('{1, 2, 3});
  replay_after_core_reset();

  // All resets together from a random state
  fork
    u_tap.load_ir(IR_BYPASS, captured);
  join_none
  random_start_state(5000);
  random_writer_on = 0;
  wait_link_stall();
  fork
    begin
      pulse_core_reset();
      start_case("traffic", REPLAY_PERIODS);
      u_registers.stop();
      end_random_traffic();
    end
    begin
      pulse_reg_reset();
      u_registers.check(REG_ID, ID_VALUE);
    end
    begin
      pulse_tap_reset();
      u_tap.leave_reset();
      tap_idcode_check("in the first cycle after all resets");
    end
  join
  stop_random_registers();
  check_reset_values();
  u_registers.play(case_timer_start + PERIOD_CYCLES * (REPLAY_PERIODS - 1));
  finish_case("traffic");

  // Both resets in every cycle of a read and of a write
  sweep_core_reset(0);
  sweep_core_reset(1);
  sweep_reg_reset(0);
  sweep_reg_reset(1);
  sweep_reg_reset_fields();

  fingers_disabled_after_reset();
endtask

task automatic released_in_field_chip(int carrier_cycle[3], bit starts);
  logic [31:0] status = starts ? 32'h4 : 32'h0;

  random_start_state(600);
  stop_random_registers();
  pulse_core_reset();
  u_samples.field_chip(carrier_cycle);
  wait_core(carrier_cycle[2] + 20);
  u_registers.check(REG_STATUS, status, 32'h4);
  for (int c = 0; c < 3; c++)
    u_registers.check(REG_FIELDS + 10'(c), 32'(starts));
  note($sformatf("core reset released before a field's first chip, carrier words in cycles %0d, %0d and %0d",
                 carrier_cycle[0], carrier_cycle[1], carrier_cycle[2]));
endtask

// A core reset in a stalled link, with a word waiting in the input buffer
task automatic wait_link_stall();
  int waited = 0;

  do begin
    @(negedge clk_core);
    #1;
    waited++;
  end while (!(fng_valid && !fng_ready) && waited < 4 * PERIOD_CYCLES);
  if (!(fng_valid && !fng_ready))
    fail("random finger traffic never stalled the link");
  note($sformatf("link stalled after %0d cycles", waited));
endtask

// Every finger enabled before a core reset, then all slots enabled after it with no update.
// The workload's samples start a field on every carrier right after each release.
task automatic enable_all_slots();
  for (int slot = 0; slot < SLOTS; slot++)
    u_registers.write(REG_SLOT + 10'(slot), 32'h0000_0601 | 32'(slot % 16) << 4);
endtask

task automatic play_workload_samples(int periods);
  read_run("tests/cases/workload");
  u_samples.load("tests/cases/workload");
  u_samples.play(strobe(periods));
endtask

task automatic fingers_disabled_after_reset();
  int          received_before;
  logic [31:0] data;

  pulse_core_reset();
  u_symbols.discard();
  u_symbols.ignoring = 1;
  u_symbols.ready_mode = u_symbols.READY_ALWAYS;
  play_workload_samples(7);
  for (int slot = 0; slot < SLOTS; slot++)
    for (int finger = 0; finger < 3; finger++) begin
      u_fingers.extra.push_back({17'b0, 1'b1, 6'($urandom_range(47)), 2'(finger), 6'(slot)});
      repeat (FINGER_WORDS - 1)
        u_fingers.extra.push_back($urandom);
    end
  enable_all_slots();
  wait_core(strobe(5));
  received_before = u_symbols.received;
  wait_core(strobe(6) + 200);
  note($sformatf("every finger enabled: %0d symbols in period 5", u_symbols.received - received_before));
  if (u_symbols.received - received_before < SLOTS)
    fail($sformatf("%0d symbols in period 5 with every finger and slot enabled, expected at least %0d",
                   u_symbols.received - received_before, SLOTS));

  pulse_core_reset();
  u_symbols.discard();
  u_symbols.ignoring = 0;
  play_workload_samples(8);
  enable_all_slots();
  wait_core(strobe(8) + 200);
  u_registers.read(REG_STATUS, data);
  if (data[2] !== 1'b1)
    fail("the chip timer is not running after the workload's samples");
  note($sformatf("no finger enabled after the core reset: %0d symbols with every slot enabled", u_symbols.unexpected));
endtask

// Test access and memory BIST

task automatic tap_checks();
  logic [3:0]  captured;
  logic [63:0] out;
  logic [7:0]  pattern = 8'($urandom);

  u_tap.reset_by_tms();
  tap_idcode_check("after Test-Logic-Reset");
  u_tap.load_ir(IR_BYPASS, captured);
  if (captured !== IR_CAPTURE)
    fail($sformatf("IR captures %b, expected %b", captured, IR_CAPTURE));
  u_tap.shift_dr(9, 64'(pattern), out);
  if (out[8:0] !== {pattern, 1'b0})
    fail($sformatf("BYPASS shifts %b out of %b", out[8:0], pattern));
  u_tap.load_ir(4'b0011, captured);
  u_tap.shift_dr(9, 64'(pattern), out);
  if (out[8:0] !== {pattern, 1'b0})
    fail($sformatf("unused instruction 0011 shifts %b out of %b, expected BYPASS", out[8:0], pattern));
  u_tap.load_ir(IR_IDCODE, captured);
  tap_idcode_check("after loading IDCODE");

  // Pause-IR on both sides of the shift
  u_tap.load_ir(IR_BYPASS, captured);
  u_tap.load_ir_paused(IR_IDCODE, captured);
  if (captured !== IR_CAPTURE)
    fail($sformatf("IR scan through Pause-IR shifts out %b, expected %b", captured, IR_CAPTURE));
  tap_idcode_check("after loading IDCODE through Pause-IR");
endtask

task automatic run_bist(output logic [21:0] status);
  logic [3:0]  captured;

  // Outputs are quiet once bist_mode has crossed, three cycles, and reached the output flops
  u_fingers.link_closed = 1;
  u_tap.load_ir(IR_MBIST_RUN, captured);
  u_symbols.hold_check = 0;
  fork
    begin
      repeat (6)
        @(posedge clk_core);
      quiet = 1;
      u_symbols.discard();
    end
  join_none
  u_tap.load_ir(IR_MBIST_STATUS, captured);
  u_registers.check(REG_STATUS, 32'h2, 32'h2);
  poll_bist(status);
endtask

task automatic poll_bist(output logic [21:0] status);
  logic [63:0] out;
  int          polls = 0;

  do begin
    u_tap.shift_dr(22, 0, out);
    polls++;
    if (polls == 1 && out[0])
      fail("MBIST_STATUS says done before the March could have run");
    if (!out[0] && out[21:1] != 0)
      fail($sformatf("MBIST_STATUS shows pass %b and fail map %h before done", out[1], out[21:2]));
  end while (!out[0] && polls < 400);
  status = out[21:0];
  if (!out[0])
    fail($sformatf("BIST not done after %0d polls", polls));
  note($sformatf("BIST done after %0d polls: pass %b, fail map %h", polls, status[1], status[21:2]));
endtask

// Unmapped and read-only addresses, and the width of every field
task automatic register_map_checks();
  logic [9:0] unmapped[6] = '{10'h007, 10'h00B, 10'h00F, 10'h03F, 10'h070, 10'h3FF};

  foreach (unmapped[n]) begin
    u_registers.write(unmapped[n], 32'hFFFF_FFFF);
    u_registers.check(unmapped[n], 0);
  end
  u_registers.write(REG_ID, 0);
  u_registers.check(REG_ID, ID_VALUE);
  u_registers.write(REG_STATUS, 32'hFFFF_FFFF);
  u_registers.check(REG_STATUS, 0, 32'hFFFF_FFFE);
  for (int c = 0; c < 3; c++) begin
    u_registers.write(REG_SCRAMBLE + 10'(c), 32'hFFFF_FFFF);
    u_registers.check(REG_SCRAMBLE + 10'(c), 32'h0000_FFFF);
    u_registers.write(REG_SCRAMBLE + 10'(c), 32'h0000_A5C3 + 32'(c));
  end
  for (int c = 0; c < 3; c++)
    u_registers.check(REG_SCRAMBLE + 10'(c), 32'h0000_A5C3 + 32'(c));
  u_registers.write(REG_SLOT + 10'd17, 32'hFFFF_FFFF);
  u_registers.check(REG_SLOT + 10'd17, 32'h0000_0FF1);
  u_registers.write(REG_SLOT + 10'd17, 32'h0000_0372);
  u_registers.check(REG_SLOT + 10'd17, 32'h0000_0370);
  u_registers.check(REG_SLOT + 10'd16, SLOT_RESET);
  u_registers.check(REG_SLOT + 10'd18, SLOT_RESET);
endtask

task automatic leave_bist_and_reset();
  repeat (2000)
    @(posedge clk_core);
  pulse_core_reset();
  quiet = 0;
endtask

task automatic test_bist();
  logic [21:0] status;
  logic [3:0]  captured;

  power_on();
  tap_checks();
  u_registers.hold_cycles = 3;
  register_map_checks();
  u_registers.hold_cycles = 0;

  // Idle BIST, then a core reset in BIST, which aborts the run and starts a new one
  run_bist(status);
  if (status[1] !== 1'b1 || status[21:2] !== 0)
    fail($sformatf("idle BIST reports pass %b, fail map %h", status[1], status[21:2]));
  pulse_core_reset();
  repeat (3)
    @(posedge tck);
  poll_bist(status);
  if (status[1] !== 1'b1 || status[21:2] !== 0)
    fail($sformatf("BIST after a core reset reports pass %b, fail map %h", status[1], status[21:2]));
  u_tap.load_ir(IR_BYPASS, captured);
  u_registers.check(REG_STATUS, 0, 32'h2);
  leave_bist_and_reset();

  // BIST entered in mid-traffic, left by Test-Logic-Reset
  start_case("traffic", REPLAY_PERIODS + 2);
  wait_core(strobe(5) + 300);
  run_bist(status);
  if (status[1] !== 1'b1 || status[21:2] !== 0)
    fail($sformatf("BIST in mid-traffic reports pass %b, fail map %h", status[1], status[21:2]));
  u_tap.reset_by_tms();
  u_registers.check(REG_STATUS, 0, 32'h2);
  u_registers.stop();
  leave_bist_and_reset();
  start_case("traffic", REPLAY_PERIODS);
  finish_case("traffic");

  // Scan mode left by Test-Logic-Reset, so the macros work again
  u_tap.load_ir(IR_SCAN_MODE, captured);
  repeat (200)
    @(posedge clk_core);
  u_tap.reset_by_tms();
  pulse_core_reset();
  start_case("traffic", REPLAY_PERIODS);
  finish_case("traffic");
endtask
