// Coefficient store macro with one stuck-at-1 cell, for the faulty-macro BIST bench
//
// Only the instance whose path holds both FAULT_PARTITION and FAULT_STORE gets the fault,
// so that exactly one of the 20 macros fails. Elsewhere it behaves as the kit's functional
// model: BIST_EN selects the BIST port, and the output register changes only on a read.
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

  localparam        FAULT_PARTITION = "u_partition_2";
  localparam        FAULT_STORE     = "[1]";
  localparam [8:0]  FAULT_ADDR      = 9'd301;
  localparam [63:0] FAULT_MASK      = 64'h0000_0020_0000_0000;

  reg [63:0] memory [0:511];
  reg [63:0] read_register;
  reg        faulty;

  wire [8:0]  addr  = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  wire [63:0] din   = A_BIST_EN ? A_BIST_DIN : A_DIN;
  wire [63:0] mask  = A_BIST_EN ? A_BIST_BM : A_BM;
  wire        men   = A_BIST_EN ? A_BIST_MEN : A_MEN;
  wire        wen   = A_BIST_EN ? A_BIST_WEN : A_WEN;
  wire        ren   = A_BIST_EN ? A_BIST_REN : A_REN;
  wire        clock = A_BIST_EN ? A_BIST_CLK : A_CLK;

  function automatic contains(input string text, input string part);
    integer start;
    contains = 0;
    for (start = 0; start + part.len() <= text.len(); start = start + 1)
      if (text.substr(start, start + part.len() - 1) == part)
        contains = 1;
  endfunction

  initial begin
    string path;
    path   = $sformatf("%m");
    faulty = contains(path, FAULT_PARTITION) && contains(path, FAULT_STORE);
    if (faulty)
      $display("NOTE faulty macro model in %s: address %0d, mask %h stuck at 1", path, FAULT_ADDR, FAULT_MASK);
  end

  function [63:0] stored(input [8:0] address, input [63:0] value);
    stored = (faulty && address == FAULT_ADDR) ? value | FAULT_MASK : value;
  endfunction

  always @(posedge clock) begin
    if (men && wen) begin
      memory[addr] <= stored(addr, (memory[addr] & ~mask) | (din & mask));
      if (ren)
        read_register <= stored(addr, (memory[addr] & ~mask) | (din & mask));
    end else if (men && ren) begin
      read_register <= stored(addr, memory[addr]);
    end
  end

  assign A_DOUT = read_register;

endmodule
