// Equivalence of vpc_apb with a mutant of its request start, under the APB3 master's rule.
module apb_request_check (
  input logic        apb_clk,
  input logic        apb_rst_n,
  input logic        core_rst_port_n,
  input logic        apb_sel,
  input logic        apb_enable,
  input logic        apb_write,
  input logic [13:0] apb_addr,
  input logic [31:0] apb_wdata,
  input logic        core_clk,
  input logic        core_rst_n,
  input logic        response_valid,
  input logic [31:0] response_rdata,
  input logic        response_error
);

  // ORIGINAL AND MUTANT
  logic [31:0] apb_rdata      [2];
  logic        apb_ready      [2];
  logic        apb_slverr     [2];
  logic        request_valid  [2];
  logic        request_write  [2];
  logic [13:0] request_addr   [2];
  logic [31:0] request_wdata  [2];

  vpc_apb u_original (
    .apb_clk, .apb_rst_n, .core_rst_port_n, .apb_sel, .apb_enable, .apb_write, .apb_addr, .apb_wdata,
    .apb_rdata      (apb_rdata[0]),
    .apb_ready      (apb_ready[0]),
    .apb_slverr     (apb_slverr[0]),
    .core_clk, .core_rst_n,
    .request_valid  (request_valid[0]),
    .request_write  (request_write[0]),
    .request_addr   (request_addr[0]),
    .request_wdata  (request_wdata[0]),
    .response_valid, .response_rdata, .response_error
  );

  `MUTANT u_mutant (
    .apb_clk, .apb_rst_n, .core_rst_port_n, .apb_sel, .apb_enable, .apb_write, .apb_addr, .apb_wdata,
    .apb_rdata      (apb_rdata[1]),
    .apb_ready      (apb_ready[1]),
    .apb_slverr     (apb_slverr[1]),
    .core_clk, .core_rst_n,
    .request_valid  (request_valid[1]),
    .request_write  (request_write[1]),
    .request_addr   (request_addr[1]),
    .request_wdata  (request_wdata[1]),
    .response_valid, .response_rdata, .response_error
  );

  // POWER-UP
  // Both start in one arbitrary state, with both resets asserted.
  logic first;

  power_up_step u_first (.first);

  always_comb begin
    if (first) begin
      assume (!apb_rst_n && !core_rst_n);
      assume (u_mutant.held_write == u_original.held_write);
      assume (u_mutant.held_addr == u_original.held_addr);
      assume (u_mutant.held_wdata == u_original.held_wdata);
      assume (u_mutant.held_rdata == u_original.held_rdata);
      assume (u_mutant.held_error == u_original.held_error);
    end
  end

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
      transfer <= apb_sel && !(apb_enable && apb_ready[0]);
      transfer_write <= apb_write;
      transfer_addr <= apb_addr;
      transfer_wdata <= apb_wdata;
    end
  end

`ifndef NO_APB3_RULE
  always_comb begin
    if (transfer && apb_rst_n) begin
      assume (apb_sel);
      assume (apb_write == transfer_write);
      assume (apb_addr == transfer_addr);
      assume (apb_wdata == transfer_wdata);
    end
  end
`endif

  // EQUAL OUTPUTS
  always_comb begin
    assert (apb_rdata[1] == apb_rdata[0]);
    assert (apb_ready[1] == apb_ready[0]);
    assert (apb_slverr[1] == apb_slverr[0]);
    assert (request_valid[1] == request_valid[0]);
    assert (request_write[1] == request_write[0]);
    assert (request_addr[1] == request_addr[0]);
    assert (request_wdata[1] == request_wdata[0]);
  end

endmodule
