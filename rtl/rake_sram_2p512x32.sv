// Branch ring macro wrapper, port A writes and port B reads
module rake_sram_2p512x32 (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        write_enable,
  input  logic [8:0]  write_addr,
  input  logic [31:0] write_data,
  input  logic        read_enable,
  input  logic [8:0]  read_addr,
  output logic [31:0] read_data,
  input  logic        bist_en,
  input  logic        bist_a_enable,
  input  logic        bist_a_write,
  input  logic [8:0]  bist_a_addr,
  input  logic [31:0] bist_a_wdata,
  output logic [31:0] bist_a_rdata,
  input  logic        bist_b_enable,
  input  logic        bist_b_write,
  input  logic [8:0]  bist_b_addr,
  input  logic [31:0] bist_b_wdata
);

  // Scan shifts would otherwise write random data into the arrays
  logic write_enable_gated;
  logic read_enable_gated;
  logic bist_a_enable_gated;
  logic bist_b_enable_gated;

  assign write_enable_gated = write_enable & ~test_mode;
  assign read_enable_gated = read_enable & ~test_mode;
  assign bist_a_enable_gated = bist_a_enable & ~test_mode;
  assign bist_b_enable_gated = bist_b_enable & ~test_mode;

  // Both clock pairs share the one clock net, because the Liberty times
  // A_DOUT and B_DOUT from A_CLK and B_CLK only.
  RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (write_enable_gated),
    .A_WEN       (write_enable_gated),
    .A_REN       (1'b0),
    .A_ADDR      (write_addr),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (bist_a_rdata),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (bist_a_enable_gated),
    .A_BIST_WEN  (bist_a_write),
    .A_BIST_REN  (~bist_a_write),
    .A_BIST_ADDR (bist_a_addr),
    .A_BIST_DIN  (bist_a_wdata),
    .A_BIST_BM   ({32{1'b1}}),
    .B_CLK       (clk),
    .B_MEN       (read_enable_gated),
    .B_WEN       (1'b0),
    .B_REN       (read_enable_gated),
    .B_ADDR      (read_addr),
    .B_DIN       (32'b0),
    .B_DLY       (1'b1),
    .B_DOUT      (read_data),
    .B_BM        ({32{1'b1}}),
    .B_BIST_CLK  (clk),
    .B_BIST_EN   (bist_en),
    .B_BIST_MEN  (bist_b_enable_gated),
    .B_BIST_WEN  (bist_b_write),
    .B_BIST_REN  (~bist_b_write),
    .B_BIST_ADDR (bist_b_addr),
    .B_BIST_DIN  (bist_b_wdata),
    .B_BIST_BM   ({32{1'b1}})
  );

endmodule
