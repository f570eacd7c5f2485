// Finger link driver: the channel estimator's updates, nine words each
module rake_tb_fingers (
  input  logic        clk,
  input  int          cycle,
  output logic        fng_valid,
  output logic [31:0] fng_data,
  input  logic        fng_ready
);

  timeunit 1ns;
  timeprecision 1ps;

  import rake_tb_pkg::*;

  int          word_cycle[$];
  logic [31:0] word_value[$];
  int          next_word;
  int          last_cycle;
  int          timer_start;
  int          gap_percent;
  bit          hold_idle;
  bit          playing;
  bit          noise;
  int          accepted;
  int          position;
  bit          lead_check;

  // Cycle in which the last word of each case update was taken
  int          update_taken[$];

  // Words of the bench's own, sent ahead of the case
  logic [31:0] extra[$];

  // Stall bookkeeping. A partition holds its path for at most two symbol periods after an
  // update to it, so an update to a partition with no update in that window, behind updates
  // that each found their partition idle, is taken without a stall.
  localparam int BUSY_WINDOW = 2 * PERIOD_CYCLES;

  bit          link_closed;
  bit          ready_seen;
  int          previous_cycle;
  int          update_target;
  int          update_end [4][2];

  task automatic load(string folder);
    int          file;
    string       line;
    int          when;
    logic [31:0] value;

    word_cycle.delete();
    word_value.delete();
    file = $fopen({folder, "/fingers.hex"}, "r");
    if (file == 0) begin
      fail($sformatf("cannot read %s/fingers.hex", folder));
      return;
    end
    while ($fgets(line, file) != 0) begin
      if (line.len() < 2 || line.substr(0, 1) == "//")
        continue;
      if ($sscanf(line, "%h %h", when, value) == 2) begin
        word_cycle.push_back(when);
        word_value.push_back(value);
      end
    end
    $fclose(file);
    if (word_cycle.size() % FINGER_WORDS != 0)
      fail($sformatf("%s/fingers.hex holds %0d words, not whole updates", folder, word_cycle.size()));
  endtask

  task automatic play(int end_cycle, int start);
    next_word   = 0;
    last_cycle  = end_cycle;
    timer_start = start;
    noise       = 0;
    extra.delete();
    position    = 0;
    lead_check  = 1;
    update_taken.delete();
    playing     = 1;
  endtask

  task automatic random_traffic();
    playing  = 0;
    extra.delete();
    position = 0;
    noise    = 1;
  endtask

  task automatic stop();
    playing  = 0;
    noise    = 0;
    position = 0;
    extra.delete();
  endtask

  function automatic bit done();
    return !playing || next_word >= word_cycle.size() || word_cycle[next_word] >= last_cycle;
  endfunction

  // A random update, with an invalid header one time in four
  function automatic void random_update();
    logic [31:0] header;

    header = {17'b0, 1'($urandom_range(1)), 6'($urandom_range(47)), 2'($urandom_range(2)),
              6'($urandom_range(47))};
    case ($urandom_range(7))
      0: header[5:0]  = 6'(48 + $urandom_range(15));
      1: header[7:6]  = 2'd3;
      2: header[13:8] = 6'(48 + $urandom_range(15));
      default: ;
    endcase
    extra.push_back(header);
    repeat (FINGER_WORDS - 1)
      extra.push_back($urandom);
  endfunction

  function automatic int target_of(logic [31:0] header);
    if (header[5:0] > 6'd47 || header[7:6] == 2'd3 || header[13:8] > 6'd47)
      return -1;
    return int'(header[5:0]) / 12;
  endfunction

  function automatic bit path_busy(int now, int target);
    for (int p = 0; p < 4; p++)
      if (update_end[p][1] > now - BUSY_WINDOW)
        return 1;
    return target >= 0 && update_end[target][0] > now - BUSY_WINDOW;
  endfunction

  function automatic void forget_updates();
    for (int p = 0; p < 4; p++)
      update_end[p] = '{-BUSY_WINDOW, -BUSY_WINDOW};
    ready_seen  = 0;
    link_closed = 0;
  endfunction

  function automatic int next_strobe(int planned);
    if (planned < timer_start)
      return timer_start;
    return timer_start + PERIOD_CYCLES * ((planned - timer_start) / PERIOD_CYCLES + 1);
  endfunction

  initial begin
    fng_valid = 1'b0;
    fng_data  = '0;
    playing   = 0;
    noise     = 0;
    accepted  = 0;
    position  = 0;
    lead_check = 1;
    gap_percent = 0;
    hold_idle = 0;
    previous_cycle = 0;
    forget_updates();
  end

  // Offer for the next rising edge, then see whether that edge takes the word
  always @(negedge clk) begin
    automatic int  upcoming = cycle + 1;
    automatic bit  offer = 0;
    automatic bit  from_case = 0;
    automatic logic [31:0] value = $urandom;
    automatic int  target;

    // A core reset has been released
    if (upcoming < previous_cycle)
      forget_updates();
    previous_cycle = upcoming;

    if (noise && extra.size() == 0)
      random_update();
    if (extra.size() != 0) begin
      offer = 1;
      value = extra[0];
    end else if (playing && next_word < word_cycle.size() && word_cycle[next_word] < last_cycle
                 && word_cycle[next_word] <= upcoming) begin
      offer = 1;
      from_case = 1;
      value = word_value[next_word];
    end
    if (offer && gap_percent != 0 && $urandom_range(99) < gap_percent)
      offer = 0;
    fng_valid = offer;
    if (offer || !hold_idle)
      fng_data = value;

    #1;
    target = position == 0 ? target_of(value) : update_target;
    if (offer && !fng_ready && ready_seen && !link_closed && !path_busy(upcoming, target))
      fail($sformatf("fng_ready low in cycle %0d at word %0d of an update to partition %0d, which no busy partition explains",
                     upcoming, position, target));
    if (fng_ready)
      ready_seen = 1;
    if (offer && fng_ready) begin
      accepted++;
      update_target = target;
      if (position == FINGER_WORDS - 1 && target >= 0) begin
        update_end[target][1] = update_end[target][0];
        update_end[target][0] = upcoming;
      end
      position = (position + 1) % FINGER_WORDS;
      if (!from_case) begin
        void'(extra.pop_front());
      end else begin
        if (next_word % FINGER_WORDS == FINGER_WORDS - 1) begin
          automatic int planned = word_cycle[next_word];
          automatic int strobe  = next_strobe(planned);
          update_taken.push_back(upcoming);
          if (lead_check && upcoming > strobe - UPDATE_LEAD)
            fail($sformatf("finger update %0d (header %h) planned at cycle %0d was taken at cycle %0d, too close to the strobe at %0d for the expected outcome",
                           next_word / FINGER_WORDS, word_value[next_word - FINGER_WORDS + 1], planned, upcoming, strobe));
        end
        next_word++;
      end
    end
  end

endmodule
