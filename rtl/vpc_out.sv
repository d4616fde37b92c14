// Row rounding, saturation and output registers.
module vpc_out (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  input  logic               row_valid,
  input  logic [1:0]         row,
  input  logic [6:0]         row_tone,
  input  logic [30:13]       row_real,
  input  logic [30:13]       row_imag,

  output logic               out_valid,
  output logic [6:0]         out_tone,
  output logic [127:0]       out_data
);

  // ROUND AND SATURATE
  // Adding 2^13 before the shift by 14 carries into bit 14 exactly when bit 13 is set, so the
  // rounding is an increment of the upper bits.
  function automatic logic [15:0] saturate(input logic [30:13] value);
    logic signed [17:0] scaled;
    scaled = 18'($signed(value[30:14])) + 18'(value[13]);
    if (scaled > 18'sd32767) begin
      return 16'h7fff;
    end else if (scaled < -18'sd32768) begin
      return 16'h8000;
    end
    return scaled[15:0];
  endfunction

  logic [31:0] sample;

  assign sample = {saturate(row_imag), saturate(row_real)};

  // OUTPUT REGISTERS
  logic [3:0] row_clk;

  for (genvar index = 0; index < 4; index++) begin : g_row
    vpc_clock_gate u_gate (
      .clk         (clk),
      .enable      (row_valid && row == 2'(index)),
      .test_enable (scan_en),
      .gated_clk   (row_clk[index])
    );

    logic [31:0] row_data;

    always_ff @(posedge row_clk[index]) begin
      row_data <= sample;
    end

    assign out_data[32*index +: 32] = row_data;
  end

  always_ff @(posedge row_clk[3]) begin
    out_tone <= row_tone;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= row_valid && row == 2'd3;
    end
  end

endmodule
