// Four-state check that no control output of vpc_slice is unknown once reset has acted.
`timescale 1ns/1ps
module reset_x_tb;

  logic         core_clk = 1'b0;
  logic         apb_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         apb_rst_n = 1'b0;
  logic         apb_sel = 1'b0;
  logic         apb_enable = 1'b0;
  logic         apb_write = 1'b0;
  logic [13:0]  apb_addr = 14'h000c;
  logic [31:0]  apb_wdata = 32'd0;
  logic [31:0]  apb_rdata;
  logic         apb_ready;
  logic         apb_slverr;
  logic         sym_valid = 1'b0;
  logic         sym_ready;
  logic         sym_first = 1'b0;
  logic [95:0]  sym_data = 96'd0;
  logic         out_valid;
  logic [6:0]   out_tone;
  logic [127:0] out_data;
  logic [135:0] pt_in = 136'd0;
  logic [135:0] pt_out;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [3:0]   scan_clk = 4'd0;
  logic [15:0]  scan_in = 16'd0;
  logic [15:0]  scan_out;

  integer errors = 0;
  logic   checking = 1'b0;

  vpc_slice dut (.*);

  always #3.63635 core_clk = !core_clk;
  always #10.0 apb_clk = !apb_clk;

  // CONTROL OUTPUTS
  // Sampled on every edge of either clock once both resets have been low for
  // their minimum length.
  task automatic check_known(input string when);
    if ((^{sym_ready, out_valid, apb_ready, apb_slverr, scan_out}) === 1'bx) begin
      errors = errors + 1;
      if (errors <= 10)
        $display("unknown control output %s at %0.3f ns: sym_ready %b out_valid %b apb_ready %b apb_slverr %b scan_out %b",
                 when, $realtime, sym_ready, out_valid, apb_ready, apb_slverr, scan_out);
    end
  endtask

  always @(posedge core_clk) if (checking) check_known("core_clk");
  always @(posedge apb_clk) if (checking) check_known("apb_clk");

  // APB READ OF STATUS
  task automatic read_status;
    @(posedge apb_clk);
    apb_sel <= 1'b1;
    @(posedge apb_clk);
    apb_enable <= 1'b1;
    do @(posedge apb_clk); while (apb_ready !== 1'b1);
    if ((^{apb_rdata, apb_slverr}) === 1'bx) begin
      errors = errors + 1;
      $display("unknown APB response at %0.3f ns: %h %b", $realtime, apb_rdata, apb_slverr);
    end
    apb_sel <= 1'b0;
    apb_enable <= 1'b0;
  endtask

  initial begin
    #100.0;
    checking = 1'b1;
    #20.0;
    core_rst_n = 1'b1;
    apb_rst_n = 1'b1;
    repeat (40) @(posedge core_clk);
    read_status();
    repeat (40) @(posedge core_clk);

    // each reset alone, at its minimum length
    core_rst_n = 1'b0;
    #100.0;
    core_rst_n = 1'b1;
    repeat (40) @(posedge core_clk);
    apb_rst_n = 1'b0;
    #60.0;
    apb_rst_n = 1'b1;
    repeat (20) @(posedge apb_clk);
    read_status();

    if (errors == 0)
      $display("FOURSTATE PASS: no unknown control output after reset");
    else
      $display("FOURSTATE FAIL: %0d samples with an unknown control output", errors);
    $finish;
  end

endmodule
