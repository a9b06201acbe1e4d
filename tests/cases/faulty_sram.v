// SRAM model with bit 5 of word 37 stuck at 1, for the memory BIST check
`timescale 1ns/10ps

module RM_IHPSG13_1P_512x64_c2_bm_bist (
  input A_CLK,
  input A_MEN,
  input A_WEN,
  input A_REN,
  input [8:0] A_ADDR,
  input [63:0] A_DIN,
  input A_DLY,
  output [63:0] A_DOUT,
  input [63:0] A_BM,
  input A_BIST_CLK,
  input A_BIST_EN,
  input A_BIST_MEN,
  input A_BIST_WEN,
  input A_BIST_REN,
  input [8:0] A_BIST_ADDR,
  input [63:0] A_BIST_DIN,
  input [63:0] A_BIST_BM
);

  localparam [8:0] FAULT_ADDR = 9'd37;
  localparam integer FAULT_BIT = 5;

  wire [63:0] core_dout;

  SRAM_1P_behavioral_bm_bist #(
    .P_DATA_WIDTH(64),
    .P_ADDR_WIDTH(9)
  ) u_core (
    .A_CLK(A_CLK),
    .A_MEN(A_MEN),
    .A_WEN(A_WEN),
    .A_REN(A_REN),
    .A_ADDR(A_ADDR),
    .A_DLY(A_DLY),
    .A_DIN(A_DIN),
    .A_DOUT(core_dout),
    .A_BM(A_BM),
    .A_BIST_CLK(A_BIST_CLK),
    .A_BIST_EN(A_BIST_EN),
    .A_BIST_MEN(A_BIST_MEN),
    .A_BIST_WEN(A_BIST_WEN),
    .A_BIST_REN(A_BIST_REN),
    .A_BIST_ADDR(A_BIST_ADDR),
    .A_BIST_DIN(A_BIST_DIN),
    .A_BIST_BM(A_BIST_BM)
  );

  // Word of the last read, on the same port selection as the core
  wire clock = A_BIST_EN ? A_BIST_CLK : A_CLK;
  wire read = A_BIST_EN ? (A_BIST_MEN && A_BIST_REN) : (A_MEN && A_REN);
  wire [8:0] address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  reg [8:0] read_addr = 9'd0;

  always @(posedge clock)
    if (read)
      read_addr <= address;

  assign A_DOUT = core_dout | ((read_addr == FAULT_ADDR) ? (64'd1 << FAULT_BIT) : 64'd0);

endmodule
