// APB3 slave with a four-phase request and acknowledge crossing into the core clock domain.
module vpc_apb (
  // APB side
  input  logic        apb_clk,
  input  logic        apb_rst_n,
  input  logic        core_rst_port_n,
  input  logic        apb_sel,
  input  logic        apb_enable,
  input  logic        apb_write,
  input  logic [13:0] apb_addr,
  input  logic [31:0] apb_wdata,
  output logic [31:0] apb_rdata,
  output logic        apb_ready,
  output logic        apb_slverr,

  // core side
  input  logic        core_clk,
  input  logic        core_rst_n,
  output logic        request_valid,
  output logic        request_write,
  output logic [13:0] request_addr,
  output logic [31:0] request_wdata,
  input  logic        response_valid,
  input  logic [31:0] response_rdata,
  input  logic        response_error
);

  logic [1:0]  startup;             // synchronizers filled after reset
  logic        core_running;        // core reset released, seen on apb_clk
  logic        acknowledge_sync;
  logic        request_level;       // crosses to core_clk
  logic        held_write;          // crosses to core_clk, stable while requested
  logic [13:0] held_addr;
  logic [31:0] held_wdata;

  logic        request_sync;
  logic        pending;             // request taken, response not yet seen
  logic        acknowledge_level;   // crosses to apb_clk
  logic        held_error;          // crosses to apb_clk, stable while acknowledged
  logic [31:0] held_rdata;

  logic        access;
  logic        start_request;

  // APB SIDE SYNCHRONIZERS
  vpc_sync u_core_reset_sync (
    .clk      (apb_clk),
    .rst_n    (apb_rst_n),
    .data_in  (core_rst_port_n),
    .data_out (core_running)
  );

  vpc_sync u_acknowledge_sync (
    .clk      (apb_clk),
    .rst_n    (apb_rst_n),
    .data_in  (acknowledge_level),
    .data_out (acknowledge_sync)
  );

  // Both synchronizers read their reset value for two cycles after apb_rst_n
  // rises, so no decision is taken on them until they have filled.
  always_ff @(posedge apb_clk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      startup <= 2'b00;
    end else begin
      startup <= {startup[0], 1'b1};
    end
  end

  // APB TRANSFER
  // A request starts in the access phase. The cycle with apb_ready set is
  // the last of the access phase, so no new request is taken in it.
  assign access = apb_sel & apb_enable & startup[1] & ~apb_ready;
  assign start_request = access && !request_level && core_running && !acknowledge_sync;

  always_ff @(posedge apb_clk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      request_level <= 1'b0;
      apb_ready <= 1'b0;
      apb_slverr <= 1'b0;
      apb_rdata <= '0;
    end else begin
      apb_ready <= 1'b0;
      apb_slverr <= 1'b0;

      if (request_level) begin
        if (!core_running) begin
          request_level <= 1'b0;
          apb_ready <= 1'b1;
          apb_slverr <= 1'b1;
          apb_rdata <= '0;
        end else if (acknowledge_sync) begin
          request_level <= 1'b0;
          apb_ready <= 1'b1;
          apb_slverr <= held_error;
          apb_rdata <= held_error ? '0 : held_rdata;
        end
      end else if (access && !core_running) begin
        apb_ready <= 1'b1;
        apb_slverr <= 1'b1;
        apb_rdata <= '0;
      end else if (start_request) begin
        request_level <= 1'b1;
      end
    end
  end

  // The held request has no reset, because the core may still be serving
  // it while apb_rst_n is low.
  always_ff @(posedge apb_clk) begin
    if (start_request) begin
      held_write <= apb_write;
      held_addr <= apb_addr;
      held_wdata <= apb_wdata;
    end
  end

  assign request_write = held_write;
  assign request_addr = held_addr;
  assign request_wdata = held_wdata;

  // CORE SIDE
  vpc_sync u_request_sync (
    .clk      (core_clk),
    .rst_n    (core_rst_n),
    .data_in  (request_level),
    .data_out (request_sync)
  );

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      request_valid <= 1'b0;
      pending <= 1'b0;
      acknowledge_level <= 1'b0;
    end else begin
      request_valid <= 1'b0;

      if (request_sync && !pending && !acknowledge_level) begin
        request_valid <= 1'b1;
        pending <= 1'b1;
      end

      if (pending && response_valid) begin
        pending <= 1'b0;
        acknowledge_level <= 1'b1;
      end

      if (acknowledge_level && !request_sync) begin
        acknowledge_level <= 1'b0;
      end
    end
  end

  // The held response has no reset, so that a core reset cannot change it
  // while the APB side may be sampling it.
  always_ff @(posedge core_clk) begin
    if (pending && response_valid) begin
      held_rdata <= response_rdata;
      held_error <= response_error;
    end
  end

endmodule
