`timescale 1ns / 1ps

module RM_IHPSG13_2P_256x32_c2_bm_bist (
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
  input [31:0] A_BIST_BM,
  input B_CLK,
  input B_MEN,
  input B_WEN,
  input B_REN,
  input [7:0] B_ADDR,
  input [31:0] B_DIN,
  input B_DLY,
  output logic [31:0] B_DOUT,
  input [31:0] B_BM,
  input B_BIST_CLK,
  input B_BIST_EN,
  input B_BIST_MEN,
  input B_BIST_WEN,
  input B_BIST_REN,
  input [7:0] B_BIST_ADDR,
  input [31:0] B_BIST_DIN,
  input [31:0] B_BIST_BM
);

  logic [31:0] memory [0:255];
  real last_edge_ns = -1.0;
  int phy_index = -2;

  // port A
  wire a_clock = A_BIST_EN ? A_BIST_CLK : A_CLK;
  wire a_enable = A_BIST_EN ? A_BIST_MEN : A_MEN;
  wire a_write = A_BIST_EN ? A_BIST_WEN : A_WEN;
  wire a_read = A_BIST_EN ? A_BIST_REN : A_REN;
  wire [7:0] a_address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  wire [31:0] a_data = A_BIST_EN ? A_BIST_DIN : A_DIN;
  wire [31:0] a_mask = A_BIST_EN ? A_BIST_BM : A_BM;

  always @(posedge a_clock) begin
    if (a_enable && a_write) begin
      memory[a_address] <= (memory[a_address] & ~a_mask) | (a_data & a_mask);
      praia_tb_probe_pkg::note_write(phy_index, int'(a_address));
    end
    if (a_enable && a_read)
      A_DOUT <= a_write ? ((memory[a_address] & ~a_mask) | (a_data & a_mask)) : memory[a_address];
  end

  // port B
  wire b_clock = B_BIST_EN ? B_BIST_CLK : B_CLK;
  wire b_enable = B_BIST_EN ? B_BIST_MEN : B_MEN;
  wire b_write = B_BIST_EN ? B_BIST_WEN : B_WEN;
  wire b_read = B_BIST_EN ? B_BIST_REN : B_REN;
  wire [7:0] b_address = B_BIST_EN ? B_BIST_ADDR : B_ADDR;
  wire [31:0] b_data = B_BIST_EN ? B_BIST_DIN : B_DIN;
  wire [31:0] b_mask = B_BIST_EN ? B_BIST_BM : B_BM;

  always @(posedge b_clock) begin
    if (b_enable && b_write)
      memory[b_address] <= (memory[b_address] & ~b_mask) | (b_data & b_mask);
    if (b_enable && b_read)
      B_DOUT <= b_write ? ((memory[b_address] & ~b_mask) | (b_data & b_mask)) : memory[b_address];
  end

  // write clock pulse widths and phase
  always @(A_CLK) begin
    if (phy_index == -2)
      phy_index = praia_tb_probe_pkg::place_write_clock($sformatf("%m"));
    praia_tb_probe_pkg::note_write_edge(phy_index, A_CLK);
    if (praia_tb_probe_pkg::measure_write_clock && last_edge_ns >= 0.0 && !$isunknown(A_CLK))
      praia_tb_probe_pkg::note_write_clock(phy_index, A_CLK, $realtime - last_edge_ns);
    last_edge_ns = $isunknown(A_CLK) ? -1.0 : $realtime;
  end

endmodule
