// Equivalence of vpc_slice with a mutant of u_anchor's read_return, compared where its outputs are read.
module anchor_read_return_check (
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

  // MUTANT BESIDE u_anchor, ON ITS INPUTS
  logic [31:0]  access_rdata;
  logic [127:0] coefficient;
  logic [511:0] macro_rdata;

  `MUTANT u_mutant (
    .clk_capture     (u_slice.u_anchor.clk_capture),
    .clk_macro       (u_slice.u_anchor.clk_macro),
    .clk_write       (u_slice.u_anchor.clk_write),
    .rst_n           (u_slice.u_anchor.rst_n),
    .test_mode       (u_slice.u_anchor.test_mode),
    .scan_en         (u_slice.u_anchor.scan_en),
    .read_valid      (u_slice.u_anchor.read_valid),
    .read_copy       (u_slice.u_anchor.read_copy),
    .bank_addr       (u_slice.u_anchor.bank_addr),
    .access_valid    (u_slice.u_anchor.access_valid),
    .access_write    (u_slice.u_anchor.access_write),
    .access_bank     (u_slice.u_anchor.access_bank),
    .access_addr     (u_slice.u_anchor.access_addr),
    .access_half     (u_slice.u_anchor.access_half),
    .access_wdata    (u_slice.u_anchor.access_wdata),
    .access_rdata,
    .transport_valid (u_slice.u_anchor.transport_valid),
    .transport_copy  (u_slice.u_anchor.transport_copy),
    .transport_half  (u_slice.u_anchor.transport_half),
    .bank_enable     (u_slice.u_anchor.bank_enable),
    .coefficient,
    .bist_hold       (u_slice.u_anchor.bist_hold),
    .bist_select     (u_slice.u_anchor.bist_select),
    .bist_enable     (u_slice.u_anchor.bist_enable),
    .bist_write      (u_slice.u_anchor.bist_write),
    .bist_addr       (u_slice.u_anchor.bist_addr),
    .bist_pattern    (u_slice.u_anchor.bist_pattern),
    .macro_rdata
  );

  // FUNCTIONAL MODE, FROM POWER-UP
  // Both anchor stores start in one arbitrary state, and both resets are
  // asserted. In test mode the wrappers disable the macros.
  logic first;

  power_up_step u_first (.first);

  always_comb begin
    assume (!test_mode && !scan_en && scan_clk == 4'd0);
    if (first) begin
      assume (!core_rst_n && !apb_rst_n);
      assume (u_mutant.macro_addr == u_slice.u_anchor.macro_addr);
      assume (u_mutant.write_data == u_slice.u_anchor.write_data);
      assume (u_mutant.word_half == u_slice.u_anchor.word_half);
      assume (u_mutant.select_bank == u_slice.u_anchor.select_bank);
      assume (u_mutant.select_copy == u_slice.u_anchor.select_copy);
    end
  end

  for (genvar macro = 0; macro < 8; macro++) begin : g_capture
    always_comb if (first) assume (u_mutant.g_capture[macro].word == u_slice.u_anchor.g_capture[macro].word);
  end

  for (genvar column = 0; column < 2; column++) begin : g_readback
    always_comb if (first) assume (u_mutant.g_readback[column].half == u_slice.u_anchor.g_readback[column].half);
  end

  for (genvar bank = 0; bank < 4; bank++) begin : g_transport
    always_comb if (first) assume (u_mutant.g_transport[bank].transport == u_slice.u_anchor.g_transport[bank].transport);
  end

  // SHARED MACROS
  // Both stores read the same eight macros. That holds while their macro pins
  // agree, which is asserted below, so each read returns the same word to both.
  always_comb assume (macro_rdata == u_slice.u_anchor.macro_rdata);

  // EQUAL OUTPUTS
  // The register file takes access_rdata only four cycles after a read access.
  always_comb begin
    assert (coefficient == u_slice.u_anchor.coefficient);
    if (u_slice.u_regs.anchor_wait[3] && u_slice.u_regs.anchor_read[3])
      assert (access_rdata == u_slice.u_anchor.access_rdata);
    assert (u_mutant.macro_addr == u_slice.u_anchor.macro_addr);
    assert (u_mutant.macro_wdata == u_slice.u_anchor.macro_wdata);
    assert (u_mutant.macro_wmask == u_slice.u_anchor.macro_wmask);
  end

  for (genvar macro = 0; macro < 8; macro++) begin : g_pins
    always_comb begin
      assert (u_mutant.macro_enable[macro] == u_slice.u_anchor.macro_enable[macro]);
      assert (u_mutant.macro_write[macro] == u_slice.u_anchor.macro_write[macro]);
    end
  end

endmodule
