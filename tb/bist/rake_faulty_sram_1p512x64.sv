// Coefficient store macro with one data output bit stuck at 0, in one chosen instance
//
// It takes the place of the kit model of the same name for a run. The faulty instance
// is the one whose path contains both +faulty_partition and +faulty_macro, and the bit
// is +faulty_bit (17 by default). Every other instance behaves as the kit model.
`timescale 1ns/1ps

module RM_IHPSG13_1P_512x64_c2_bm_bist (
  input         A_CLK,
  input         A_MEN,
  input         A_WEN,
  input         A_REN,
  input  [8:0]  A_ADDR,
  input  [63:0] A_DIN,
  input         A_DLY,
  output [63:0] A_DOUT,
  input  [63:0] A_BM,
  input         A_BIST_CLK,
  input         A_BIST_EN,
  input         A_BIST_MEN,
  input         A_BIST_WEN,
  input         A_BIST_REN,
  input  [8:0]  A_BIST_ADDR,
  input  [63:0] A_BIST_DIN,
  input  [63:0] A_BIST_BM
);

  wire [63:0] core_dout;

  SRAM_1P_behavioral_bm_bist #(
    .P_DATA_WIDTH (64),
    .P_ADDR_WIDTH (9)
  ) i_SRAM_1P_behavioral_bm_bist (
    .A_CLK       (A_CLK),
    .A_MEN       (A_MEN),
    .A_WEN       (A_WEN),
    .A_REN       (A_REN),
    .A_ADDR      (A_ADDR),
    .A_DLY       (A_DLY),
    .A_DIN       (A_DIN),
    .A_DOUT      (core_dout),
    .A_BM        (A_BM),
    .A_BIST_CLK  (A_BIST_CLK),
    .A_BIST_EN   (A_BIST_EN),
    .A_BIST_MEN  (A_BIST_MEN),
    .A_BIST_WEN  (A_BIST_WEN),
    .A_BIST_REN  (A_BIST_REN),
    .A_BIST_ADDR (A_BIST_ADDR),
    .A_BIST_DIN  (A_BIST_DIN),
    .A_BIST_BM   (A_BIST_BM)
  );

  reg [63:0] stuck_mask = 64'd0;

  assign A_DOUT = core_dout & ~stuck_mask;

  // Instance selection by path
  function automatic bit contains(input string text, input string part);
    for (int start = 0; start + part.len() <= text.len(); start++)
      if (text.substr(start, start + part.len() - 1) == part)
        return 1'b1;
    return 1'b0;
  endfunction

  initial begin
    string path;
    string partition;
    string macro;
    int bit_index;

    path = $sformatf("%m");
    if (!$value$plusargs("faulty_bit=%d", bit_index))
      bit_index = 17;
    if ($value$plusargs("faulty_partition=%s", partition) && $value$plusargs("faulty_macro=%s", macro)
        && contains(path, partition) && contains(path, macro)) begin
      stuck_mask[bit_index] = 1'b1;
      $display("faulty macro: %s, A_DOUT[%0d] stuck at 0", path, bit_index);
    end
  end

endmodule
