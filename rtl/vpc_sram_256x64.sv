// Wrapper of one 256x64 single-port SRAM macro with its BIST port.
module vpc_sram_256x64 (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  input  logic [63:0] wmask,
  output logic [63:0] rdata,
  input  logic        bist_hold,
  input  logic        bist_select,
  input  logic        bist_enable,
  input  logic        bist_write,
  input  logic [7:0]  bist_addr,
  input  logic [1:0]  bist_pattern
);

  logic memory_enable;
  logic bist_memory_enable;

  // Both enables are forced low in test mode, so that scan shift never
  // starts an access.
  assign memory_enable = enable & ~bist_hold & ~test_mode;
  assign bist_memory_enable = bist_enable & ~test_mode;

  RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (memory_enable),
    .A_WEN       (write),
    .A_REN       (~write),
    .A_ADDR      (addr),
    .A_DIN       (wdata),
    .A_BM        (wmask),
    .A_DOUT      (rdata),
    .A_DLY       (1'b1),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_select),
    .A_BIST_MEN  (bist_memory_enable),
    .A_BIST_WEN  (bist_write),
    .A_BIST_REN  (~bist_write),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  ({32{bist_pattern}}),
    .A_BIST_BM   ({64{1'b1}})
  );

endmodule
