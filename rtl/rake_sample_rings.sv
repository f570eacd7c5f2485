// Sample rings: two 256x64 macros holding 80 chips of every antenna and carrier
module rake_sample_rings (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         macro_hold,

  input  logic         wr_valid,
  input  logic         wr_ring,
  input  logic [7:0]   wr_addr,
  input  logic [63:0]  wr_data,

  input  logic         read_request,
  input  logic [7:0]   read_addr,
  output logic         read_grant,
  output logic [127:0] read_data,

  input  logic         bist_en,
  input  logic         bist_enable,
  input  logic         bist_write,
  input  logic [7:0]   bist_addr,
  input  logic [63:0]  bist_wdata
);

  // Broadcast beat register
  logic        beat_valid;
  logic        beat_ring;
  logic [7:0]  beat_addr;
  logic [63:0] beat_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= wr_valid;
    end
  end

  always_ff @(posedge clk) begin
    beat_ring <= wr_ring;
    beat_addr <= wr_addr;
    beat_data <= wr_data;
  end

  // Port arbitration
  // A beat blocks the despreader on both rings, so one read always returns a whole chip
  // of all eight antennas.
  logic       ring_enable [2];
  logic [7:0] ring_addr;

  assign read_grant     = read_request && !beat_valid && !macro_hold;
  assign ring_addr      = beat_valid ? beat_addr : read_addr;
  assign ring_enable[0] = !macro_hold && (beat_valid ? !beat_ring : read_request);
  assign ring_enable[1] = !macro_hold && (beat_valid ? beat_ring : read_request);

  // Macros and their output registers
  logic [63:0] ring_dout [2];

  for (genvar ring = 0; ring < 2; ring++) begin : g_ring
    rake_sram_1p256x64 u_ring (
      .clk         (clk),
      .test_mode   (test_mode),
      .enable      (ring_enable[ring]),
      .write       (beat_valid),
      .addr        (ring_addr),
      .wdata       (beat_data),
      .rdata       (ring_dout[ring]),
      .bist_en     (bist_en),
      .bist_enable (bist_enable),
      .bist_write  (bist_write),
      .bist_addr   (bist_addr),
      .bist_wdata  (bist_wdata)
    );

    always_ff @(posedge clk) begin
      read_data[64*ring +: 64] <= ring_dout[ring];
    end
  end

endmodule
