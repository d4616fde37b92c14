`timescale 1ns/1ps

// RULE AROUND A CHANGE OF A_BIST_EN
// The IHP datasheets of RM_IHPSG13_1P_256x64_c2_bm_bist and
// RM_IHPSG13_1P_256x48_c2_bm_bist, section "Operation Tables", allow no read,
// write or write-through in the cycle before and the cycle after A_BIST_EN
// changes, and ask for A_MEN and A_BIST_MEN low there. Both readings of
// "cycle" are checked: the edges that sample the last old and the first new
// level, and the edge after them.
// A core reset drops A_BIST_EN at any point of a March, so a change that a
// reset made is not judged. The macros count as undefined after such a reset.
module vpc_bist_switch_check (
  input logic clk,
  input logic bist_select,                    // A_BIST_EN
  input logic enable,                         // A_MEN
  input logic bist_enable                     // A_BIST_MEN
);

  bit select_before = 1'b0;
  bit quiet_before = 1'b1;
  bit enable_before = 1'b0;
  bit bist_enable_before = 1'b0;
  bit change_before = 1'b0;
  bit started = 1'b0;
  int falls_seen = 0;
  bit quiet;
  bit cut;
  bit change;

  always @(posedge clk) begin
    quiet = enable === 1'b0 && bist_enable === 1'b0;
    cut = vpc_ref_pkg::core_reset_low || vpc_ref_pkg::core_reset_falls != falls_seen;
    falls_seen = vpc_ref_pkg::core_reset_falls;
    change = started && !cut && bist_select !== select_before;

    if (change && !quiet_before)
      $error("%m: A_MEN %b A_BIST_MEN %b at the edge before A_BIST_EN went to %b",
             enable_before, bist_enable_before, bist_select);
    if (change && !quiet)
      $error("%m: A_MEN %b A_BIST_MEN %b at the edge where A_BIST_EN went to %b",
             enable, bist_enable, bist_select);
    if (change_before && !quiet)
      $error("%m: A_MEN %b A_BIST_MEN %b at the edge after A_BIST_EN changed",
             enable, bist_enable);

    change_before = change;
    select_before = bist_select;
    quiet_before = quiet;
    enable_before = enable;
    bist_enable_before = bist_enable;
    started = started || vpc_ref_pkg::core_reset_falls > 0;
  end

endmodule

// MACRO MODELS
// The kit's behavioural core does the storage, and each instance gets its own
// check of the rule above.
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

  SRAM_1P_behavioral_bm_bist #(
    .P_DATA_WIDTH (64),
    .P_ADDR_WIDTH (8)
  ) u_core (
    .A_CLK       (A_CLK),
    .A_MEN       (A_MEN),
    .A_WEN       (A_WEN),
    .A_REN       (A_REN),
    .A_ADDR      (A_ADDR),
    .A_DLY       (A_DLY),
    .A_DIN       (A_DIN),
    .A_DOUT      (A_DOUT),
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

  vpc_bist_switch_check u_check (
    .clk         (A_CLK),
    .bist_select (A_BIST_EN),
    .enable      (A_MEN),
    .bist_enable (A_BIST_MEN)
  );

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

  SRAM_1P_behavioral_bm_bist #(
    .P_DATA_WIDTH (48),
    .P_ADDR_WIDTH (8)
  ) u_core (
    .A_CLK       (A_CLK),
    .A_MEN       (A_MEN),
    .A_WEN       (A_WEN),
    .A_REN       (A_REN),
    .A_ADDR      (A_ADDR),
    .A_DLY       (A_DLY),
    .A_DIN       (A_DIN),
    .A_DOUT      (A_DOUT),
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

  vpc_bist_switch_check u_check (
    .clk         (A_CLK),
    .bist_select (A_BIST_EN),
    .enable      (A_MEN),
    .bist_enable (A_BIST_MEN)
  );

endmodule
