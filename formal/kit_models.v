// Proof models of the kit cells and SRAM macros that the RTL instantiates.

// CELLS
module sg13g2_slgcp_1 (output GCLK, input GATE, input CLK, input SCE);
  reg enable;
  always @* if (!CLK) enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule

module sg13g2_mux2_2 (output X, input A0, input A1, input S);
  assign X = S ? A1 : A0;
endmodule

module sg13g2_and2_1 (output X, input A, input B);
  assign X = A & B;
endmodule

// SRAM MACROS
// A_DOUT changes only at an edge that reads, through either port, as in the
// operation tables of the macros' datasheets. What it reads is left free, so a
// proof holds for any contents.
module RM_IHPSG13_1P_256x64_c2_bm_bist (
  input         A_CLK,
  input         A_MEN,
  input         A_WEN,
  input         A_REN,
  input  [7:0]  A_ADDR,
  input  [63:0] A_DIN,
  input         A_DLY,
  output [63:0] A_DOUT,
  input  [63:0] A_BM,
  input         A_BIST_CLK,
  input         A_BIST_EN,
  input         A_BIST_MEN,
  input         A_BIST_WEN,
  input         A_BIST_REN,
  input  [7:0]  A_BIST_ADDR,
  input  [63:0] A_BIST_DIN,
  input  [63:0] A_BIST_BM
);
  wire        read = A_BIST_EN ? A_BIST_MEN && A_BIST_REN : A_MEN && A_REN;
  wire [63:0] word = $anyseq;
  reg  [63:0] data;
  always @(posedge A_CLK) if (read) data <= word;
  assign A_DOUT = data;
endmodule

module RM_IHPSG13_1P_256x48_c2_bm_bist (
  input         A_CLK,
  input         A_MEN,
  input         A_WEN,
  input         A_REN,
  input  [7:0]  A_ADDR,
  input  [47:0] A_DIN,
  input         A_DLY,
  output [47:0] A_DOUT,
  input  [47:0] A_BM,
  input         A_BIST_CLK,
  input         A_BIST_EN,
  input         A_BIST_MEN,
  input         A_BIST_WEN,
  input         A_BIST_REN,
  input  [7:0]  A_BIST_ADDR,
  input  [47:0] A_BIST_DIN,
  input  [47:0] A_BIST_BM
);
  wire        read = A_BIST_EN ? A_BIST_MEN && A_BIST_REN : A_MEN && A_REN;
  wire [47:0] word = $anyseq;
  reg  [47:0] data;
  always @(posedge A_CLK) if (read) data <= word;
  assign A_DOUT = data;
endmodule

// PROOF HELPERS
// read_slang has neither $initstate nor the global clock, so the proofs take
// them from here.
module power_up_step (output first);
  assign first = $initstate;
endmodule

module previous_step (input value, output previous);
  reg held;
  always @($global_clock) held <= value;
  assign previous = held;
endmodule
