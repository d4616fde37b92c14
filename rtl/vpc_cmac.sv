// Complex multiply-accumulate of one matrix row over its four columns.
module vpc_cmac (
  input  logic               clk,
  input  logic               scan_en,
  input  logic               busy,
  input  logic [1:0]         column,          // column of the coefficient one cycle before C1
  input  logic               first_low,       // column 0 is in Q1
  input  logic               first_high,      // column 0 is in Q2
  input  logic [31:0]        coefficient,     // I in [15:0], Q in [31:16]
  input  logic [95:0]        symbol,          // line l in [24l+23:24l]
  output logic [30:13]       row_real,        // upper bits of the row sum
  output logic [30:13]       row_imag
);

  localparam int LOW_BITS = 15;

  logic gated_clk;

  vpc_clock_gate u_gate (
    .clk         (clk),
    .enable      (busy),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // SYMBOL COLUMN
  // The column is selected a cycle ahead of C1 so that the select stays out of the multipliers.
  logic [23:0] line;

  always_ff @(posedge gated_clk) begin
    case (column)
      2'd0:    line <= symbol[23:0];
      2'd1:    line <= symbol[47:24];
      2'd2:    line <= symbol[71:48];
      default: line <= symbol[95:72];
    endcase
  end

  // C1 PARTIAL PRODUCTS
  // Each 16x12 product is split at bit 6 of the symbol, with the low six bits taken unsigned.
  logic signed [15:0] coefficient_real;
  logic signed [15:0] coefficient_imag;
  logic signed [11:0] symbol_real;
  logic signed [11:0] symbol_imag;

  assign coefficient_real = coefficient[15:0];
  assign coefficient_imag = coefficient[31:16];
  assign symbol_real = line[11:0];
  assign symbol_imag = line[23:12];

  logic signed [21:0] partial_high [4];       // real_real, imag_imag, real_imag, imag_real
  logic signed [21:0] partial_low  [4];

  always_ff @(posedge gated_clk) begin
    partial_high[0] <= coefficient_real * $signed(symbol_real[11:6]);
    partial_low[0] <= coefficient_real * $signed({1'b0, symbol_real[5:0]});
    partial_high[1] <= coefficient_imag * $signed(symbol_imag[11:6]);
    partial_low[1] <= coefficient_imag * $signed({1'b0, symbol_imag[5:0]});
    partial_high[2] <= coefficient_real * $signed(symbol_imag[11:6]);
    partial_low[2] <= coefficient_real * $signed({1'b0, symbol_imag[5:0]});
    partial_high[3] <= coefficient_imag * $signed(symbol_real[11:6]);
    partial_low[3] <= coefficient_imag * $signed({1'b0, symbol_real[5:0]});
  end

  // C2 PRODUCTS
  logic signed [27:0] real_real;
  logic signed [27:0] imag_imag;
  logic signed [27:0] real_imag;
  logic signed [27:0] imag_real;

  always_ff @(posedge gated_clk) begin
    real_real <= $signed({partial_high[0], 6'd0}) + 28'(partial_low[0]);
    imag_imag <= $signed({partial_high[1], 6'd0}) + 28'(partial_low[1]);
    real_imag <= $signed({partial_high[2], 6'd0}) + 28'(partial_low[2]);
    imag_real <= $signed({partial_high[3], 6'd0}) + 28'(partial_low[3]);
  end

  // C3 COMBINE
  logic signed [28:0] product [2];            // real, imaginary

  always_ff @(posedge gated_clk) begin
    product[0] <= 29'(real_real) - 29'(imag_imag);
    product[1] <= 29'(real_imag) + 29'(imag_real);
  end

  // Q1 LOW ACCUMULATE
  // The row sum is accumulated in two halves to keep each carry chain short. The low half
  // runs one cycle ahead, and its carry and the high half of the product follow in registers.
  logic [LOW_BITS-1:0]        low_sum     [2];
  logic                       low_carry   [2];
  logic signed [28-LOW_BITS:0] high_product [2];

  always_ff @(posedge gated_clk) begin
    for (int part = 0; part < 2; part++) begin
      logic [LOW_BITS-1:0] previous;
      previous = first_low ? '0 : low_sum[part];
      {low_carry[part], low_sum[part]} <= (LOW_BITS+1)'(previous) + (LOW_BITS+1)'(product[part][LOW_BITS-1:0]);
      high_product[part] <= product[part][28:LOW_BITS];
    end
  end

  // Q2 HIGH ACCUMULATE
  logic signed [30-LOW_BITS:0] high_sum  [2];
  logic [LOW_BITS-1:13]        low_delay [2];  // only the bits that reach rounding

  always_ff @(posedge gated_clk) begin
    for (int part = 0; part < 2; part++) begin
      logic signed [30-LOW_BITS:0] previous;
      previous = first_high ? '0 : high_sum[part];
      high_sum[part] <= previous + (31-LOW_BITS)'(high_product[part]) + (31-LOW_BITS)'(low_carry[part]);
      low_delay[part] <= low_sum[part][LOW_BITS-1:13];
    end
  end

  assign row_real = {high_sum[0], low_delay[0]};
  assign row_imag = {high_sum[1], low_delay[1]};

endmodule
