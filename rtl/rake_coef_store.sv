// Coefficient store: two 512x64 macros, even lattices in macro 0
//
// Every access is registered in front of the macro and every read is
// registered behind it, so read data reaches the engine three cycles after
// its request. A read of a lattice being reseeded returns the reset state,
// and its weight words come from the staging area, conjugated. Staging
// writes take the cycles the engine leaves free, and an initialization pass
// after reset writes every word once.
module rake_coef_store (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,
  input  logic [1:0]       eng_enable,
  input  logic [1:0]       eng_write,
  input  logic [1:0][4:0]  eng_word,
  input  logic [1:0][63:0] eng_wdata,
  input  logic [1:0][5:0]  eng_lattice,
  input  logic [1:0]       eng_reseed,
  output logic [1:0][63:0] eng_rdata,
  input  logic             stage_valid,
  output logic             stage_ready,
  input  logic [5:0]       stage_lattice,
  input  logic [1:0]       stage_word,
  input  logic [63:0]      stage_data,
  output logic             init_done,
  input  logic [1:0]       bist_en,
  input  logic [1:0]       bist_enable,
  input  logic [1:0]       bist_write,
  input  logic [1:0][8:0]  bist_addr,
  input  logic [1:0][63:0] bist_wdata,
  output logic [1:0][63:0] bist_rdata
);

  localparam logic [31:0] EnergyInit = 32'h0010_0000;
  localparam logic [8:0]  StagingBase = 9'd416;

  // Read data kinds
  localparam logic [2:0] ReadMacro = 3'd0;
  localparam logic [2:0] ReadZero = 3'd1;
  localparam logic [2:0] ReadGains = 3'd2;
  localparam logic [2:0] ReadEnergy = 3'd3;
  localparam logic [2:0] ReadError = 3'd4;

  logic [8:0]  init_addr;
  logic [4:0]  init_word;
  logic        init_lattice;
  logic [63:0] init_data;
  logic        stage_macro;

  // Conjugate part, with -(-32768) saturated to 32767
  function automatic logic [15:0] negate(input logic [15:0] value);
    return (value == 16'h8000) ? 16'h7fff : -value;
  endfunction

  logic        stage_blocked;
  logic [1:0]  stage_grant;

  // Initialization pass
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      init_addr <= 9'd0;
      init_word <= 5'd0;
      init_lattice <= 1'b1;
      init_done <= 1'b0;
    end else if (!init_done) begin
      init_addr <= init_addr + 9'd1;
      init_word <= (init_word == 5'd22) ? 5'd0 : init_word + 5'd1;
      if (init_addr == 9'd413) begin
        init_lattice <= 1'b0;
      end
      if (init_addr == 9'd511) begin
        init_done <= 1'b1;
      end
    end
  end

  always_comb begin
    init_data = 64'd0;
    if (init_lattice) begin
      if (init_word == 5'd22) begin
        init_data = {32'd0, EnergyInit};
      end else if (init_word >= 5'd18) begin
        init_data = {EnergyInit, EnergyInit};
      end
    end
  end

  // Staging writes in free cycles, never into a lattice being reseeded
  assign stage_macro = stage_lattice[0];
  assign stage_blocked = eng_reseed[stage_macro] && (eng_lattice[stage_macro] == stage_lattice);
  assign stage_ready = init_done && !eng_enable[stage_macro] && !stage_blocked;
  assign stage_grant[0] = stage_valid && stage_ready && !stage_macro;
  assign stage_grant[1] = stage_valid && stage_ready && stage_macro;

  for (genvar k = 0; k < 2; k++) begin : g_macro
    logic [4:0]  pair;
    logic [8:0]  lattice_addr;
    logic [8:0]  staging_addr;
    logic [1:0]  gain_index;
    logic        gains;
    logic        reseed_read;
    logic [2:0]  read_kind;
    logic        mem_enable;
    logic        mem_write;
    logic [8:0]  mem_addr;
    logic [63:0] mem_wdata;
    logic [63:0] mem_rdata;
    logic [63:0] read_q;
    logic [2:0]  kind_1;
    logic [2:0]  kind_2;
    logic [2:0]  kind_3;

    // Addresses
    assign pair = eng_lattice[k][5:1];
    assign lattice_addr = 9'(pair) * 9'd23 + 9'(eng_word[k]);
    assign gain_index = eng_word[k][1:0] + 2'd2;
    assign staging_addr = StagingBase + {2'b00, pair, gain_index};
    assign gains = (eng_word[k] >= 5'd14) && (eng_word[k] <= 5'd17);
    assign reseed_read = eng_reseed[k] && !eng_write[k];

    always_comb begin
      read_kind = ReadMacro;
      if (reseed_read) begin
        if (gains) begin
          read_kind = ReadGains;
        end else if (eng_word[k] == 5'd22) begin
          read_kind = ReadError;
        end else if (eng_word[k] >= 5'd18) begin
          read_kind = ReadEnergy;
        end else begin
          read_kind = ReadZero;
        end
      end
    end

    // Request register, priority to the initialization pass, then the engine.
    // The pass ends with a read of word 0 in place of a write of unused word
    // 511, so that read_q holds a known word before the engine's first access.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        mem_enable <= 1'b0;
        mem_write <= 1'b0;
      end else if (!init_done) begin
        mem_enable <= 1'b1;
        mem_write <= init_addr != 9'd511;
      end else if (eng_enable[k]) begin
        mem_enable <= eng_write[k] || read_kind == ReadMacro || read_kind == ReadGains;
        mem_write <= eng_write[k];
      end else begin
        mem_enable <= stage_grant[k];
        mem_write <= 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (!init_done) begin
        mem_addr <= (init_addr == 9'd511) ? 9'd0 : init_addr;
        mem_wdata <= init_data;
      end else if (eng_enable[k]) begin
        mem_addr <= (read_kind == ReadGains) ? staging_addr : lattice_addr;
        mem_wdata <= eng_wdata[k];
      end else begin
        mem_addr <= StagingBase + {2'b00, stage_lattice[5:1], stage_word};
        mem_wdata <= stage_data;
      end
    end

    rake_sram_1p512x64 u_sram (
      .clk         (clk),
      .test_mode   (test_mode),
      .enable      (mem_enable),
      .write       (mem_write),
      .addr        (mem_addr),
      .wdata       (mem_wdata),
      .rdata       (mem_rdata),
      .bist_en     (bist_en[k]),
      .bist_enable (bist_enable[k]),
      .bist_write  (bist_write[k]),
      .bist_addr   (bist_addr[k]),
      .bist_wdata  (bist_wdata[k])
    );

    // Macro output register, shared with the BIST collar
    always_ff @(posedge clk) begin
      read_q <= mem_rdata;
      kind_1 <= eng_enable[k] ? read_kind : ReadMacro;
      kind_2 <= kind_1;
      kind_3 <= kind_2;
    end

    assign bist_rdata[k] = read_q;

    always_comb begin
      case (kind_3)
        ReadZero: eng_rdata[k] = 64'd0;
        ReadGains: eng_rdata[k] = {read_q[63:48], negate(read_q[47:32]), read_q[31:16], negate(read_q[15:0])};
        ReadEnergy: eng_rdata[k] = {EnergyInit, EnergyInit};
        ReadError: eng_rdata[k] = {32'd0, EnergyInit};
        default: eng_rdata[k] = read_q;
      endcase
    end
  end

endmodule
