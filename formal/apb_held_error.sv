// Equivalence of vpc_slice with a mutant of u_apb's held_error, under the interface's reset lengths and clock ratio.
module apb_held_error_check (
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

  // MUTANT BESIDE u_apb, ON ITS INPUTS
  // The mutant loads held_error in every core_clk cycle, not only with a
  // response.
  logic [31:0] apb_rdata;
  logic        apb_ready;
  logic        apb_slverr;
  logic        request_valid;
  logic        request_write;
  logic [13:0] request_addr;
  logic [31:0] request_wdata;

  `MUTANT u_mutant (
    .apb_clk         (u_slice.u_apb.apb_clk),
    .apb_rst_n       (u_slice.u_apb.apb_rst_n),
    .core_rst_port_n (u_slice.u_apb.core_rst_port_n),
    .apb_sel, .apb_enable, .apb_write, .apb_addr, .apb_wdata,
    .apb_rdata, .apb_ready, .apb_slverr,
    .core_clk        (u_slice.u_apb.core_clk),
    .core_rst_n      (u_slice.u_apb.core_rst_n),
    .request_valid, .request_write, .request_addr, .request_wdata,
    .response_valid  (u_slice.u_apb.response_valid),
    .response_rdata  (u_slice.u_apb.response_rdata),
    .response_error  (u_slice.u_apb.response_error)
  );

  // FUNCTIONAL MODE, FROM POWER-UP
  logic first;

  power_up_step u_first (.first);

  always_comb begin
    assume (!test_mode && !scan_en && scan_clk == 4'd0);
    if (first) begin
      assume (!core_rst_n && !apb_rst_n);
      assume (u_mutant.held_write == u_slice.u_apb.held_write);
      assume (u_mutant.held_addr == u_slice.u_apb.held_addr);
      assume (u_mutant.held_wdata == u_slice.u_apb.held_wdata);
      assume (u_mutant.held_rdata == u_slice.u_apb.held_rdata);
      assume (u_mutant.held_error == u_slice.u_apb.held_error);
    end
  end

  // CORE RESET LENGTH
  // core_rst_n stays low for five apb_clk edges at least, the minimum that the
  // interface allows, so that the APB side drops a request before the core
  // leaves reset.
  logic [2:0] core_reset_edges;
  logic       core_reset_long;
  logic       core_reset_long_before;
  logic       core_rst_n_before;

  always_ff @(posedge apb_clk or posedge core_rst_n) begin
    if (core_rst_n)
      core_reset_edges <= 3'd0;
    else if (core_reset_edges < 3'd5)
      core_reset_edges <= core_reset_edges + 3'd1;
  end

  assign core_reset_long = core_reset_edges == 3'd5;

  previous_step u_long_before (.value (core_reset_long), .previous (core_reset_long_before));
  previous_step u_reset_before (.value (core_rst_n), .previous (core_rst_n_before));

  always_comb begin
    if (!first && !core_rst_n_before && core_rst_n)
      assume (core_reset_long_before);
  end

  // APB RESET LENGTH
  // apb_rst_n stays low for three apb_clk edges at least.
  logic [1:0] apb_reset_edges;
  logic       apb_reset_long;
  logic       apb_reset_long_before;
  logic       apb_rst_n_before;

  always_ff @(posedge apb_clk or posedge apb_rst_n) begin
    if (apb_rst_n)
      apb_reset_edges <= 2'd0;
    else if (apb_reset_edges < 2'd3)
      apb_reset_edges <= apb_reset_edges + 2'd1;
  end

  assign apb_reset_long = apb_reset_edges == 2'd3;

  previous_step u_apb_long_before (.value (apb_reset_long), .previous (apb_reset_long_before));
  previous_step u_apb_reset_before (.value (apb_rst_n), .previous (apb_rst_n_before));

  always_comb begin
    if (!first && !apb_rst_n_before && apb_rst_n)
      assume (apb_reset_long_before);
  end

  // CLOCK RATIO
  // core_clk (137.5 MHz) rises at least twice between two rises of apb_clk
  // (50 MHz), and at most 14 times.
  // With a slower core_clk, a request that an APB reset cut short can still
  // be answered after the next one has started.
  logic [3:0] core_edges;
  logic [3:0] core_edges_at_apb;
  logic [3:0] core_edges_since;
  logic       apb_clk_before;
  logic [3:0] since_before;

  always_ff @(posedge core_clk) core_edges <= core_edges + 4'd1;
  always_ff @(posedge apb_clk) core_edges_at_apb <= core_edges;

  assign core_edges_since = core_edges - core_edges_at_apb;

  previous_step u_apb_clk_before (.value (apb_clk), .previous (apb_clk_before));
  for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : g_since
    previous_step u_before (.value (core_edges_since[bit_index]), .previous (since_before[bit_index]));
  end

`ifndef NO_CLOCK_RATIO
  always_comb begin
    assume (core_edges_since != 4'd15);
    if (!first && apb_clk && !apb_clk_before)
      assume (since_before >= 4'd2);
  end
`endif

  // APB3 MASTER
  // From the setup phase to the edge that samples apb_ready in the access
  // phase, the master holds apb_sel, apb_write, apb_addr and apb_wdata. Only
  // an APB reset cuts a transfer short.
  logic        transfer;
  logic        transfer_write;
  logic [13:0] transfer_addr;
  logic [31:0] transfer_wdata;

  always_ff @(posedge apb_clk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      transfer <= 1'b0;
    end else begin
      transfer <= apb_sel && !(apb_enable && u_slice.u_apb.apb_ready);
      transfer_write <= apb_write;
      transfer_addr <= apb_addr;
      transfer_wdata <= apb_wdata;
    end
  end

  always_comb begin
    if (transfer && apb_rst_n) begin
      assume (apb_sel);
      assume (apb_write == transfer_write);
      assume (apb_addr == transfer_addr);
      assume (apb_wdata == transfer_wdata);
    end
  end

  // EQUAL OUTPUTS
  always_comb begin
    assert (apb_rdata == u_slice.u_apb.apb_rdata);
    assert (apb_ready == u_slice.u_apb.apb_ready);
    assert (apb_slverr == u_slice.u_apb.apb_slverr);
    assert (request_valid == u_slice.u_apb.request_valid);
    assert (request_write == u_slice.u_apb.request_write);
    assert (request_addr == u_slice.u_apb.request_addr);
    assert (request_wdata == u_slice.u_apb.request_wdata);
  end

endmodule
