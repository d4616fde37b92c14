// Complex multiply-accumulate of one lane over its two columns.
module vpc_cmac (
  input  logic               clk,
  input  logic               scan_en,
  input  logic               busy,
  input  logic               column_select,
  input  logic               second_column,
  input  logic [31:0]        coefficient,     // I in [15:0], Q in [31:16]
  input  logic [47:0]        symbol,          // the lane's two columns, second one high
  output logic signed [29:0] row_real,
  output logic signed [29:0] row_imag
);

  logic gated_clk;

  vpc_clock_gate u_gate (
    .clk         (clk),
    .enable      (busy),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // C1 PRODUCTS
  logic [23:0]        column;
  logic signed [15:0] coefficient_real;
  logic signed [15:0] coefficient_imag;
  logic signed [11:0] symbol_real;
  logic signed [11:0] symbol_imag;

  assign column = column_select ? symbol[47:24] : symbol[23:0];
  assign coefficient_real = coefficient[15:0];
  assign coefficient_imag = coefficient[31:16];
  assign symbol_real = column[11:0];
  assign symbol_imag = column[23:12];

  logic signed [27:0] real_real;
  logic signed [27:0] imag_imag;
  logic signed [27:0] real_imag;
  logic signed [27:0] imag_real;

  always_ff @(posedge gated_clk) begin
    real_real <= coefficient_real * symbol_real;
    imag_imag <= coefficient_imag * symbol_imag;
    real_imag <= coefficient_real * symbol_imag;
    imag_real <= coefficient_imag * symbol_real;
  end

  // C2 COMBINE
  logic signed [28:0] product_real;
  logic signed [28:0] product_imag;

  always_ff @(posedge gated_clk) begin
    product_real <= 29'(real_real) - 29'(imag_imag);
    product_imag <= 29'(real_imag) + 29'(imag_real);
  end

  // Q COLUMN ACCUMULATE
  always_ff @(posedge gated_clk) begin
    if (second_column) begin
      row_real <= row_real + 30'(product_real);
      row_imag <= row_imag + 30'(product_imag);
    end else begin
      row_real <= 30'(product_real);
      row_imag <= 30'(product_imag);
    end
  end

endmodule
