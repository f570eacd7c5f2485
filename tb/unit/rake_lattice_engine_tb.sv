// Unit testbench of the lattice engine with the coefficient store and branch ring
`timescale 1ns/1ps

module rake_lattice_engine_tb;

  parameter int NUM_CMUL = 2;

  localparam int MaxPeriods = 16;
  localparam int MaxStaging = 64;
  localparam int Lattices = 36;
  localparam int DespreadCycles = 17;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #4.34 clk = ~clk;

  // Engine and store connections
  logic             period_start;
  logic [5:0]       branch_count;
  logic             busy;
  logic             done;
  logic             lat_valid;
  logic             lat_ready;
  logic [5:0]       lat_index;
  logic [3:0]       lat_forget;
  logic             lat_reseed;
  logic             branch_read;
  logic [8:0]       branch_addr;
  logic [31:0]      branch_data;
  logic [1:0]       coef_enable;
  logic [1:0]       coef_write;
  logic [1:0][4:0]  coef_word;
  logic [1:0][63:0] coef_wdata;
  logic [1:0][5:0]  coef_lattice;
  logic [1:0]       coef_reseed;
  logic [1:0][63:0] coef_rdata;
  logic             res_valid;
  logic [5:0]       res_index;
  logic [31:0]      res_y;
  logic [15:0]      res_rj;
  logic [4:0]       res_pj;
  logic             stage_valid;
  logic             stage_ready;
  logic [5:0]       stage_lattice;
  logic [1:0]       stage_word;
  logic [63:0]      stage_data;
  logic             init_done;
  logic [1:0][63:0] bist_rdata;
  logic             ring_write;
  logic [8:0]       ring_addr;
  logic [31:0]      ring_data;

  rake_lattice_engine #(
    .NUM_CMUL (NUM_CMUL)
  ) u_engine (
    .clk          (clk),
    .rst_n        (rst_n),
    .period_start (period_start),
    .branch_count (branch_count),
    .busy         (busy),
    .done         (done),
    .lat_valid    (lat_valid),
    .lat_ready    (lat_ready),
    .lat_index    (lat_index),
    .lat_forget   (lat_forget),
    .lat_reseed   (lat_reseed),
    .branch_read  (branch_read),
    .branch_addr  (branch_addr),
    .branch_data  (branch_data),
    .coef_enable  (coef_enable),
    .coef_write   (coef_write),
    .coef_word    (coef_word),
    .coef_wdata   (coef_wdata),
    .coef_lattice (coef_lattice),
    .coef_reseed  (coef_reseed),
    .coef_rdata   (coef_rdata),
    .res_valid    (res_valid),
    .res_index    (res_index),
    .res_y        (res_y),
    .res_rj       (res_rj),
    .res_pj       (res_pj)
  );

  rake_coef_store u_store (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (1'b0),
    .eng_enable    (coef_enable),
    .eng_write     (coef_write),
    .eng_word      (coef_word),
    .eng_wdata     (coef_wdata),
    .eng_lattice   (coef_lattice),
    .eng_reseed    (coef_reseed),
    .eng_rdata     (coef_rdata),
    .stage_valid   (stage_valid),
    .stage_ready   (stage_ready),
    .stage_lattice (stage_lattice),
    .stage_word    (stage_word),
    .stage_data    (stage_data),
    .init_done     (init_done),
    .bist_en       (2'b00),
    .bist_enable   (2'b00),
    .bist_write    (2'b00),
    .bist_addr     ('0),
    .bist_wdata    ('0),
    .bist_rdata    (bist_rdata)
  );

  rake_sram_2p512x32 u_ring (
    .clk           (clk),
    .test_mode     (1'b0),
    .write_enable  (ring_write),
    .write_addr    (ring_addr),
    .write_data    (ring_data),
    .read_enable   (branch_read),
    .read_addr     (branch_addr),
    .read_data     (branch_data),
    .bist_en       (1'b0),
    .bist_a_enable (1'b0),
    .bist_a_write  (1'b0),
    .bist_a_addr   ('0),
    .bist_a_wdata  ('0),
    .bist_a_rdata  (),
    .bist_b_enable (1'b0),
    .bist_b_write  (1'b0),
    .bist_b_addr   ('0),
    .bist_b_wdata  ('0)
  );

  // Vectors
  logic [11:0] queue_vec [MaxPeriods * Lattices];
  logic [31:0] branch_vec [MaxPeriods * Lattices * 8];
  logic [73:0] stage_vec [MaxPeriods * MaxStaging];
  logic [59:0] expect_vec [MaxPeriods * Lattices];
  logic [63:0] image_vec [MaxPeriods * 1024];
  logic [63:0] mem0_vec [512];
  logic [63:0] mem1_vec [512];

  string  vectors;
  int     periods;
  int     period;
  int     queue_pos;
  int     queue_count;
  int     result_pos;
  int     errors;
  longint cycle;
  longint start_cycle;
  longint last_result;

  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Lattice queue
  logic [11:0] queue_entry;

  assign queue_entry = queue_vec[period * Lattices + queue_pos];
  assign lat_valid = queue_pos < queue_count;
  assign lat_index = queue_entry[5:0];
  assign lat_forget = queue_entry[9:6];
  assign lat_reseed = queue_entry[10];

  always_ff @(posedge clk) begin
    if (period_start) begin
      queue_pos <= 0;
    end else if (lat_valid && lat_ready) begin
      queue_pos <= queue_pos + 1;
    end
  end

  // Results against the golden visit
  always_ff @(posedge clk) begin
    if (res_valid) begin
      logic [59:0] want;
      want = expect_vec[period * Lattices + result_pos];
      if (result_pos >= queue_count || want[59] !== 1'b1) begin
        $display("ERROR period %0d: unexpected result for lattice %0d", period, res_index);
        errors <= errors + 1;
      end else if ({res_index, res_y, res_rj, res_pj} !== want[58:0]) begin
        $display("ERROR period %0d result %0d: got L%0d y=%08x rJ=%04x pJ=%0d, want L%0d y=%08x rJ=%04x pJ=%0d",
                 period, result_pos, res_index, res_y, res_rj, res_pj,
                 want[58:53], want[52:21], want[20:5], want[4:0]);
        errors <= errors + 1;
      end
      result_pos <= result_pos + 1;
      last_result <= cycle;
    end
  end

  task automatic stage_writes(input bit late);
    for (int s = 0; s < MaxStaging; s++) begin
      logic [73:0] entry;
      entry = stage_vec[period * MaxStaging + s];
      if (entry[73] && entry[72] == late) begin
        stage_valid <= 1'b1;
        stage_lattice <= entry[71:66];
        stage_word <= entry[65:64];
        stage_data <= entry[63:0];
        @(posedge clk);
        while (!stage_ready) begin
          @(posedge clk);
        end
        stage_valid <= 1'b0;
      end
    end
  endtask

  // Despreader stand-in: eight branch writes per lattice, one lattice every
  // DespreadCycles cycles
  task automatic despread();
    for (int n = 0; n < queue_count; n++) begin
      logic [5:0] lattice;
      lattice = queue_vec[period * Lattices + n][5:0];
      for (int a = 0; a < 8; a++) begin
        ring_write <= 1'b1;
        ring_addr <= {lattice, 3'(a)};
        ring_data <= branch_vec[(period * Lattices + n) * 8 + a];
        @(posedge clk);
      end
      ring_write <= 1'b0;
      branch_count <= 6'(n + 1);
      repeat (DespreadCycles - 8) @(posedge clk);
    end
  endtask

  task automatic check_image();
    int bad;
    bad = 0;
    for (int addr = 0; addr < 512; addr++) begin
      logic [63:0] got0;
      logic [63:0] got1;
      got0 = u_store.g_macro[0].u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[addr];
      got1 = u_store.g_macro[1].u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[addr];
      if (got0 !== image_vec[period * 1024 + addr]) begin
        if (bad < 8) begin
          $display("ERROR period %0d macro 0 word %0d: got %016x want %016x", period, addr, got0,
                   image_vec[period * 1024 + addr]);
        end
        bad++;
      end
      if (got1 !== image_vec[period * 1024 + 512 + addr]) begin
        if (bad < 8) begin
          $display("ERROR period %0d macro 1 word %0d: got %016x want %016x", period, addr, got1,
                   image_vec[period * 1024 + 512 + addr]);
        end
        bad++;
      end
    end
    errors += bad;
  endtask

  initial begin
    int fd;
    int code;
    if (!$value$plusargs("vectors=%s", vectors)) begin
      vectors = "build/lattice/vectors";
    end
    $readmemh({vectors, "/queue.hex"}, queue_vec);
    $readmemh({vectors, "/branch.hex"}, branch_vec);
    $readmemh({vectors, "/stage.hex"}, stage_vec);
    $readmemh({vectors, "/expect.hex"}, expect_vec);
    $readmemh({vectors, "/image.hex"}, image_vec);
    $readmemh({vectors, "/mem0.hex"}, mem0_vec);
    $readmemh({vectors, "/mem1.hex"}, mem1_vec);
    fd = $fopen({vectors, "/periods.txt"}, "r");
    code = $fscanf(fd, "%d", periods);
    $fclose(fd);

    cycle = 0;
    errors = 0;
    period = 0;
    queue_count = 0;
    result_pos = 0;
    period_start = 1'b0;
    branch_count = 6'd0;
    stage_valid = 1'b0;
    stage_lattice = 6'd0;
    stage_word = 2'd0;
    stage_data = 64'd0;
    ring_write = 1'b0;
    ring_addr = 9'd0;
    ring_data = 32'd0;

    repeat (8) @(posedge clk);
    rst_n <= 1'b1;
    @(posedge clk);
    while (!init_done) begin
      @(posedge clk);
    end

    // Initialization pass result, then the random start state
    for (int addr = 0; addr < 512; addr++) begin
      logic [63:0] want;
      want = 64'd0;
      if (addr < 414 && addr % 23 == 22) begin
        want = 64'h0000_0000_0010_0000;
      end else if (addr < 414 && addr % 23 >= 18) begin
        want = 64'h0010_0000_0010_0000;
      end
      for (int k = 0; k < 2; k++) begin
        logic [63:0] got;
        got = k == 0 ? u_store.g_macro[0].u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[addr]
                     : u_store.g_macro[1].u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[addr];
        if (got !== want) begin
          $display("ERROR initialization macro %0d word %0d: %016x", k, addr, got);
          errors++;
        end
      end
    end
    for (int addr = 0; addr < 512; addr++) begin
      u_store.g_macro[0].u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[addr] = mem0_vec[addr];
      u_store.g_macro[1].u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[addr] = mem1_vec[addr];
    end

    for (int p = 0; p < periods; p++) begin
      int count;
      count = 0;
      for (int n = 0; n < Lattices; n++) begin
        if (queue_vec[p * Lattices + n][11]) begin
          count++;
        end
      end
      @(posedge clk);
      period <= p;
      result_pos <= 0;
      queue_count <= 0;
      @(posedge clk);
      stage_writes(1'b0);

      period_start <= 1'b1;
      branch_count <= 6'd0;
      queue_count <= count;
      start_cycle = cycle + 1;
      @(posedge clk);
      period_start <= 1'b0;
      fork
        despread();
        stage_writes(1'b1);
      join

      fork
        begin
          while (result_pos < count || busy) begin
            @(posedge clk);
          end
        end
        begin
          repeat (4000) @(posedge clk);
          $display("ERROR period %0d: timeout with %0d of %0d results", p, result_pos, count);
          errors++;
        end
      join_any
      disable fork;
      repeat (4) @(posedge clk);
      check_image();
      $display("period %0d: %0d lattices, last result %0d cycles after the strobe",
               p, count, last_result - start_cycle + 1);
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
