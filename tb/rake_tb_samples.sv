// Sample bus driver: replays a case's words in their exact clk_core cycles
module rake_tb_samples (
  input  logic         clk,
  input  int           cycle,
  output logic         smp_valid,
  output logic         smp_first,
  output logic [1:0]   smp_carrier,
  output logic [127:0] smp_data
);

  timeunit 1ns;
  timeprecision 1ps;

  import rake_tb_pkg::*;

  int           word_cycle[$];
  logic [2:0]   word_tag[$];
  logic [127:0] word_data[$];
  int           next_word;
  int           last_cycle;
  bit           playing;
  bit           noise;

  // Words of the bench's own, in cycles counted from the last core reset release
  int           extra_cycle[$];
  logic [2:0]   extra_tag[$];

  task automatic load(string folder);
    int     file;
    string  line;
    int     when;
    logic [2:0]   tag;
    logic [127:0] data;

    word_cycle.delete();
    word_tag.delete();
    word_data.delete();
    file = $fopen({folder, "/samples.hex"}, "r");
    if (file == 0) begin
      fail($sformatf("cannot read %s/samples.hex", folder));
      return;
    end
    while ($fgets(line, file) != 0) begin
      if (line.len() < 2 || line.substr(0, 1) == "//")
        continue;
      if ($sscanf(line, "%h %h %h", when, tag, data) == 3) begin
        word_cycle.push_back(when);
        word_tag.push_back(tag);
        word_data.push_back(data);
      end
    end
    $fclose(file);
  endtask

  // Words of cycles before end_cycle are sent; the cycle count restarts at each core reset
  task automatic play(int end_cycle);
    next_word  = 0;
    last_cycle = end_cycle;
    noise      = 0;
    playing    = 1;
  endtask

  task automatic random_traffic();
    playing = 0;
    noise   = 1;
  endtask

  task automatic stop();
    playing = 0;
    noise   = 0;
    extra_cycle.delete();
    extra_tag.delete();
  endtask

  // The first chip of a field, with each carrier's word in the given cycle
  task automatic field_chip(int carrier_cycle[3]);
    for (int c = 0; c < 3; c++) begin
      extra_cycle.push_back(carrier_cycle[c]);
      extra_tag.push_back({1'b1, 2'(c)});
    end
  endtask

  initial begin
    smp_valid   = 1'b0;
    smp_first   = 1'b0;
    smp_carrier = 2'd0;
    smp_data    = '0;
    playing     = 0;
    noise       = 0;
  end

  // Drive for the next rising edge, which is edge cycle + 1
  always @(negedge clk) begin
    automatic int upcoming = cycle + 1;

    smp_valid   <= 1'b0;
    smp_first   <= 1'($urandom_range(1));
    smp_carrier <= 2'($urandom_range(3));
    smp_data    <= {$urandom, $urandom, $urandom, $urandom};
    if (extra_cycle.size() != 0 && extra_cycle[0] == upcoming) begin
      smp_valid   <= 1'b1;
      smp_first   <= extra_tag[0][2];
      smp_carrier <= extra_tag[0][1:0];
      void'(extra_cycle.pop_front());
      void'(extra_tag.pop_front());
    end else if (playing && upcoming < last_cycle) begin
      while (next_word < word_cycle.size() && word_cycle[next_word] < upcoming) begin
        fail($sformatf("sample word %0d of cycle %0d was not sent", next_word, word_cycle[next_word]));
        next_word++;
      end
      if (next_word < word_cycle.size() && word_cycle[next_word] == upcoming) begin
        smp_valid   <= 1'b1;
        smp_first   <= word_tag[next_word][2];
        smp_carrier <= word_tag[next_word][1:0];
        smp_data    <= word_data[next_word];
        next_word++;
      end
    end else if (noise && $urandom_range(29) == 0) begin
      smp_valid <= 1'b1;
      smp_first <= ($urandom_range(7) == 0);
    end
  end

endmodule
