// Symbol sink with backpressure, checking every user's stream in order
module rake_tb_symbols (
  input  logic        clk,
  input  int          cycle,
  input  logic        sym_valid,
  input  logic [5:0]  sym_user,
  input  logic [31:0] sym_data,
  output logic        sym_ready
);

  timeunit 1ns;
  timeprecision 1ps;

  import rake_tb_pkg::*;

  typedef enum int {READY_ALWAYS, READY_RANDOM, READY_LONG, READY_STALL} ready_mode_t;

  // Expected symbols in file order, linked into one list for each user. A case may give
  // further outcomes that the specification allows, each a whole file, and every user
  // follows the outcomes that its symbols have matched so far.
  localparam int OUTCOMES = 3;

  int          expect_period[$];
  logic [31:0] expect_data[$];
  int          expect_next[$];
  int          head[OUTCOMES][SLOTS];
  int          tail[OUTCOMES][SLOTS];
  int          left[OUTCOMES][SLOTS];
  bit [OUTCOMES-1:0] candidates[SLOTS];
  int          outcomes = 0;
  int          case_symbols = 0;

  ready_mode_t ready_mode;
  int          ready_percent;
  int          long_phase;
  bit          checking;
  bit          ignoring;
  bit          timing_check;
  bit          hold_check;
  logic        held;
  logic [5:0]  held_user;
  logic [31:0] held_data;
  int          timer_start;
  int          ignore_from;
  int          drop_first_period;
  int          drop_last_period;
  bit          dropped[SLOTS];
  int          drop_count;
  int          received;
  int          unexpected;
  int          ready_low_run;
  bit          low_history[PERIOD_CYCLES];
  int          history_slot;
  int          lows_in_window;

  task automatic load(string folder, int below_period);
    clear();
    read_outcome({folder, "/symbols.hex"}, below_period);
    case_symbols = expect_period.size();
  endtask

  // Another outcome of the same case
  task automatic load_outcome(string file_name, int below_period);
    if (outcomes == OUTCOMES) begin
      fail($sformatf("more than %0d outcomes, %s is not read", OUTCOMES, file_name));
      return;
    end
    read_outcome(file_name, below_period);
  endtask

  task automatic read_outcome(string file_name, int below_period);
    int          file;
    string       line;
    int          period;
    int          user;
    logic [31:0] data;
    int          outcome = outcomes;

    file = $fopen(file_name, "r");
    if (file == 0) begin
      fail($sformatf("cannot read %s", file_name));
      return;
    end
    while ($fgets(line, file) != 0) begin
      if (line.len() < 2 || line.substr(0, 1) == "//")
        continue;
      if ($sscanf(line, "%h %h %h", period, user, data) == 3 && period < below_period) begin
        automatic int index = expect_period.size();
        if (user >= SLOTS) begin
          fail($sformatf("%s names user %0d", file_name, user));
          continue;
        end
        expect_period.push_back(period);
        expect_data.push_back(data);
        expect_next.push_back(-1);
        if (left[outcome][user] == 0)
          head[outcome][user] = index;
        else
          expect_next[tail[outcome][user]] = index;
        tail[outcome][user] = index;
        left[outcome][user]++;
      end
    end
    $fclose(file);
    for (int u = 0; u < SLOTS; u++)
      candidates[u][outcome] = 1'b1;
    outcomes++;
  endtask

  // Symbols of users with nothing left to expect are ignored from cycle cut on
  task automatic start(int start_cycle, int cut = 1 << 30);
    timer_start = start_cycle;
    ignore_from = cut;
    received    = 0;
    unexpected  = 0;
    drop_count  = 0;
    drop_first_period = -1;
    drop_last_period  = -1;
    for (int u = 0; u < SLOTS; u++)
      dropped[u] = 0;
    held       = 0;
    hold_check = 1;
    checking   = 1;
  endtask

  function automatic void clear();
    expect_period.delete();
    expect_data.delete();
    expect_next.delete();
    for (int v = 0; v < OUTCOMES; v++)
      for (int u = 0; u < SLOTS; u++) begin
        head[v][u] = -1;
        tail[v][u] = -1;
        left[v][u] = 0;
      end
    for (int u = 0; u < SLOTS; u++)
      candidates[u] = '0;
    outcomes = 0;
    case_symbols = 0;
  endfunction

  // First outcome of a set
  function automatic int lead_of(bit [OUTCOMES-1:0] set);
    for (int v = 0; v < OUTCOMES; v++)
      if (set[v])
        return v;
    return 0;
  endfunction

  function automatic bit expecting(int user);
    for (int v = 0; v < outcomes; v++)
      if (candidates[user][v] && left[v][user] != 0)
        return 1;
    return 0;
  endfunction

  function automatic void pop(int outcome, int user);
    head[outcome][user] = expect_next[head[outcome][user]];
    left[outcome][user]--;
  endfunction

  // Expected symbols still missing are errors
  function automatic void finish(string what);
    for (int u = 0; u < SLOTS; u++) begin
      automatic int v = lead_of(candidates[u]);
      automatic bit complete = outcomes == 0;
      for (int o = 0; o < outcomes; o++)
        if (candidates[u][o] && left[o][u] == 0)
          complete = 1;
      if (!complete)
        fail($sformatf("%s: user %0d is missing %0d symbols, first of period %0d (%h)",
                       what, u, left[v][u], expect_period[head[v][u]], expect_data[head[v][u]]));
    end
    clear();
  endfunction

  // Expectations of an interrupted stream are dropped without error
  function automatic void discard();
    clear();
    hold_check = 0;
    checking   = 0;
  endfunction

  function automatic void take(int user, logic [31:0] data, int at_cycle);
    bit [OUTCOMES-1:0] matched = '0;
    int                first;

    received++;
    if (ignoring)
      return;
    if (!checking) begin
      unexpected++;
      fail($sformatf("symbol of user %0d (%h) while none is expected", user, data));
      return;
    end
    if (user < SLOTS && !expecting(user) && at_cycle >= ignore_from)
      return;
    if (user >= SLOTS || !expecting(user)) begin
      unexpected++;
      fail($sformatf("unexpected symbol of user %0d (%h) at cycle %0d", user, data, at_cycle));
      return;
    end

    // Outside the drop window every symbol must be the next one of its user
    first = lead_of(candidates[user]);
    for (int v = 0; v < outcomes; v++) begin
      if (!candidates[user][v] || left[v][user] == 0)
        continue;
      while (expect_data[head[v][user]] != data && expect_period[head[v][user]] >= drop_first_period
             && expect_period[head[v][user]] <= drop_last_period && left[v][user] > 1) begin
        if (v == first) begin
          dropped[user] = 1;
          drop_count++;
        end
        pop(v, user);
      end
      matched[v] = expect_data[head[v][user]] == data;
    end

    if (matched == 0) begin
      fail($sformatf("user %0d symbol of period %0d: got %h, expected %h (cycle %0d)",
                     user, expect_period[head[first][user]], data, expect_data[head[first][user]], at_cycle));
      matched = candidates[user];
    end else if (timing_check) begin
      automatic int period = expect_period[head[lead_of(matched)][user]];
      automatic int opens  = timer_start + PERIOD_CYCLES * period;
      if (at_cycle < opens || at_cycle > opens + PERIOD_CYCLES + 64)
        fail($sformatf("user %0d symbol of period %0d left at cycle %0d, outside cycles %0d to %0d",
                       user, period, at_cycle, opens, opens + PERIOD_CYCLES + 64));
    end
    for (int v = 0; v < outcomes; v++)
      if (matched[v] && left[v][user] != 0)
        pop(v, user);
    candidates[user] = matched;
  endfunction

  function automatic void allow_drops(int first_period, int last_period);
    drop_first_period = first_period;
    drop_last_period  = last_period;
  endfunction

  initial begin
    clear();
    sym_ready     = 1'b1;
    ready_mode    = READY_ALWAYS;
    ready_percent = 50;
    long_phase    = 0;
    checking      = 0;
    ignoring      = 0;
    timing_check  = 0;
    hold_check    = 0;
    held          = 0;
    received      = 0;
    ready_low_run = 0;
    history_slot  = 0;
    lows_in_window = 0;
    foreach (low_history[n])
      low_history[n] = 0;
    drop_first_period = -1;
    drop_last_period  = -1;
  end

  // The long pattern holds ready low for the specification's limit in every 1,440 cycles
  function automatic bit next_ready();
    case (ready_mode)
      READY_RANDOM: begin
        if (ready_low_run != 0) begin
          ready_low_run--;
          return 0;
        end
        if ($urandom_range(199) == 0)
          ready_low_run = $urandom_range(200);
        return $urandom_range(99) >= ready_percent;
      end
      READY_LONG: begin
        long_phase = (long_phase + 1) % PERIOD_CYCLES;
        return long_phase >= READY_LOW_LIMIT;
      end
      READY_STALL:
        return 0;
      default:
        return 1;
    endcase
  endfunction

  // Ready is forced high where one more low cycle would pass the limit, except in a stall
  always @(negedge clk) begin
    automatic int upcoming = cycle + 1;
    automatic bit ready = next_ready();

    lows_in_window -= int'(low_history[history_slot]);
    if (!ready && ready_mode != READY_STALL && lows_in_window >= READY_LOW_LIMIT)
      ready = 1;
    low_history[history_slot] = !ready;
    lows_in_window += int'(!ready);
    history_slot = (history_slot + 1) % PERIOD_CYCLES;
    sym_ready = ready;

    // A symbol offered and not taken stays on the port
    #1;
    if (hold_check && held && (!sym_valid || sym_user != held_user || sym_data != held_data))
      fail($sformatf("symbol of user %0d (%h) withdrawn or changed before it was taken: now valid %b, user %0d, data %h",
                     held_user, held_data, sym_valid, sym_user, sym_data));
    held      = sym_valid && !sym_ready;
    held_user = sym_user;
    held_data = sym_data;
    if (sym_valid && sym_ready)
      take(int'(sym_user), sym_data, upcoming);
  end

endmodule
