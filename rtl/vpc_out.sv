// Lane sum, rounding, saturation and output registers.
module vpc_out (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  input  logic               row_valid,
  input  logic signed [29:0] lane0_real,
  input  logic signed [29:0] lane0_imag,
  input  logic signed [29:0] lane1_real,
  input  logic signed [29:0] lane1_imag,

  input  logic               out_row_valid,
  input  logic [1:0]         out_row,
  input  logic [7:0]         out_tone_in,

  output logic               out_valid,
  output logic [7:0]         out_tone,
  output logic [127:0]       out_data
);

  localparam logic signed [31:0] ROUND = 32'sd8192;

  // LANE SUM
  logic               sum_clk;
  logic signed [31:0] sum_real;
  logic signed [31:0] sum_imag;

  vpc_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (row_valid),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    sum_real <= 32'(lane0_real) + 32'(lane1_real) + ROUND;
    sum_imag <= 32'(lane0_imag) + 32'(lane1_imag) + ROUND;
  end

  // ROUND AND SATURATE
  function automatic logic [15:0] saturate(input logic signed [31:0] value);
    logic signed [17:0] scaled;
    scaled = 18'(value >>> 14);
    if (scaled > 18'sd32767) begin
      return 16'h7fff;
    end else if (scaled < -18'sd32768) begin
      return 16'h8000;
    end
    return scaled[15:0];
  endfunction

  logic [31:0] sample;

  assign sample = {saturate(sum_imag), saturate(sum_real)};

  // OUTPUT REGISTERS
  logic [3:0] row_clk;

  for (genvar row = 0; row < 4; row++) begin : g_row
    vpc_clock_gate u_gate (
      .clk         (clk),
      .enable      (out_row_valid && out_row == 2'(row)),
      .test_enable (scan_en),
      .gated_clk   (row_clk[row])
    );

    logic [31:0] row_data;

    always_ff @(posedge row_clk[row]) begin
      row_data <= sample;
    end

    assign out_data[32*row +: 32] = row_data;
  end

  always_ff @(posedge row_clk[3]) begin
    out_tone <= out_tone_in;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= out_row_valid && out_row == 2'd3;
    end
  end

endmodule
