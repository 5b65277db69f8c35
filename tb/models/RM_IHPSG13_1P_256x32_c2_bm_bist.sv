`timescale 1ns / 1ps

module RM_IHPSG13_1P_256x32_c2_bm_bist (
  input A_CLK,
  input A_MEN,
  input A_WEN,
  input A_REN,
  input [7:0] A_ADDR,
  input [31:0] A_DIN,
  input A_DLY,
  output logic [31:0] A_DOUT,
  input [31:0] A_BM,
  input A_BIST_CLK,
  input A_BIST_EN,
  input A_BIST_MEN,
  input A_BIST_WEN,
  input A_BIST_REN,
  input [7:0] A_BIST_ADDR,
  input [31:0] A_BIST_DIN,
  input [31:0] A_BIST_BM
);

  logic [31:0] memory [0:255];

  wire clock = A_BIST_EN ? A_BIST_CLK : A_CLK;
  wire enable = A_BIST_EN ? A_BIST_MEN : A_MEN;
  wire write = A_BIST_EN ? A_BIST_WEN : A_WEN;
  wire read = A_BIST_EN ? A_BIST_REN : A_REN;
  wire [7:0] address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  wire [31:0] data = A_BIST_EN ? A_BIST_DIN : A_DIN;
  wire [31:0] mask = A_BIST_EN ? A_BIST_BM : A_BM;

  always @(posedge clock) begin
    if (enable && write)
      memory[address] <= (memory[address] & ~mask) | (data & mask);
    if (enable && read)
      A_DOUT <= write ? ((memory[address] & ~mask) | (data & mask)) : memory[address];
  end

endmodule
