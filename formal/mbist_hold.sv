// Equivalence of vpc_slice with a mutant of u_mbist's bist_hold, compared where the macros read it.
module mbist_hold_check (
  input logic         core_clk,
  input logic         core_rst_n,
  input logic         apb_clk,
  input logic         apb_rst_n,
  input logic         apb_sel,
  input logic         apb_enable,
  input logic         apb_write,
  input logic [13:0]  apb_addr,
  input logic [31:0]  apb_wdata,
  input logic         sym_valid,
  input logic         sym_first,
  input logic [95:0]  sym_data,
  input logic [135:0] pt_in,
  input logic         test_mode,
  input logic         scan_en,
  input logic [3:0]   scan_clk,
  input logic [15:0]  scan_in
);

  // DESIGN
  vpc_slice u_slice (
    .core_clk, .core_rst_n, .apb_clk, .apb_rst_n,
    .apb_sel, .apb_enable, .apb_write, .apb_addr, .apb_wdata,
    .apb_rdata (), .apb_ready (), .apb_slverr (),
    .sym_valid, .sym_ready (), .sym_first, .sym_data,
    .out_valid (), .out_tone (), .out_data (),
    .pt_in, .pt_out (),
    .test_mode, .scan_en, .scan_clk, .scan_in, .scan_out ()
  );

  // MUTANT BESIDE u_mbist, ON ITS INPUTS
  logic        busy;
  logic        done;
  logic [11:0] fail_macro;
  logic        bist_hold;
  logic        bist_select;
  logic        bist_enable;
  logic        bist_write;
  logic [7:0]  bist_addr;
  logic [1:0]  bist_pattern;

  `MUTANT u_mutant (
    .clk            (u_slice.u_mbist.clk),
    .clk_banks_low  (u_slice.u_mbist.clk_banks_low),
    .clk_banks_high (u_slice.u_mbist.clk_banks_high),
    .rst_n          (u_slice.u_mbist.rst_n),
    .scan_en        (u_slice.u_mbist.scan_en),
    .start          (u_slice.u_mbist.start),
    .busy,
    .done,
    .fail_macro,
    .bist_hold,
    .bist_select,
    .bist_enable,
    .bist_write,
    .bist_addr,
    .bist_pattern,
    .anchor_rdata   (u_slice.u_mbist.anchor_rdata),
    .symbol_rdata   (u_slice.u_mbist.symbol_rdata)
  );

  // FUNCTIONAL MODE, FROM POWER-UP
  // In test mode the wrappers force both macro enables low, so nothing reads
  // bist_hold there.
  logic first;

  power_up_step u_first (.first);

  always_comb begin
    assume (!test_mode && !scan_en && scan_clk == 4'd0);
    if (first)
      assume (!core_rst_n && !apb_rst_n);
  end

  // EQUAL OUTPUTS
  // bist_hold is read only by the twelve wrappers, as A_MEN = enable and not
  // bist_hold, so the two may differ only while no wrapper is enabled.
  logic enabled;

  assign enabled = u_slice.u_anchor.u_bank0_copy0.enable || u_slice.u_anchor.u_bank0_copy1.enable
                || u_slice.u_anchor.u_bank1_copy0.enable || u_slice.u_anchor.u_bank1_copy1.enable
                || u_slice.u_anchor.u_bank2_copy0.enable || u_slice.u_anchor.u_bank2_copy1.enable
                || u_slice.u_anchor.u_bank3_copy0.enable || u_slice.u_anchor.u_bank3_copy1.enable
                || u_slice.u_sym_buf.u_pair0_low.enable || u_slice.u_sym_buf.u_pair0_high.enable
                || u_slice.u_sym_buf.u_pair1_low.enable || u_slice.u_sym_buf.u_pair1_high.enable;

  always_comb begin
    assert (!enabled || bist_hold == u_slice.u_mbist.bist_hold);
    assert (busy == u_slice.u_mbist.busy);
    assert (done == u_slice.u_mbist.done);
    assert (fail_macro == u_slice.u_mbist.fail_macro);
    assert (bist_select == u_slice.u_mbist.bist_select);
    assert (bist_enable == u_slice.u_mbist.bist_enable);
    assert (bist_write == u_slice.u_mbist.bist_write);
    assert (bist_addr == u_slice.u_mbist.bist_addr);
    assert (bist_pattern == u_slice.u_mbist.bist_pattern);
  end

endmodule
