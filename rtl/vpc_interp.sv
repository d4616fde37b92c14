// Four-tap coefficient interpolation.
module vpc_interp (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         busy,
  input  logic         weight_copy,
  input  logic [63:0]  weight,                // bank b in [16b+15:16b]
  input  logic [127:0] coefficient,           // bank b in [32b+31:32b], I low
  output logic [31:0]  interpolated           // I in [15:0], Q in [31:16]
);

  localparam logic signed [32:0] ROUND = 33'sd8192;

  logic gated_clk;

  vpc_clock_gate u_gate (
    .clk         (clk),
    .enable      (busy),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // LOCAL WEIGHTS
  // The weights of a tone are copied from the table one cycle before its first products.
  logic        weight_clk;
  logic [63:0] tap_weights;

  vpc_clock_gate u_weight_gate (
    .clk         (clk),
    .enable      (weight_copy),
    .test_enable (scan_en),
    .gated_clk   (weight_clk)
  );

  always_ff @(posedge weight_clk) begin
    tap_weights <= weight;
  end

  // I and Q take separate paths from the partial products to saturation.
  for (genvar part = 0; part < 2; part++) begin : g_part
    logic [127:0] products;                   // bank b in [32b+31:32b]

    for (genvar bank = 0; bank < 4; bank++) begin : g_bank
      logic signed [15:0] tap_weight;
      logic        [15:0] value;
      logic signed [23:0] partial_high;
      logic signed [23:0] partial_low;
      logic signed [31:0] product;

      assign tap_weight = tap_weights[16*bank +: 16];
      assign value = coefficient[32*bank+16*part +: 16];

      // M1 PARTIAL PRODUCTS
      // Each 16x16 product is split at bit 8 of the coefficient, with the low byte taken unsigned.
      always_ff @(posedge gated_clk) begin
        partial_high <= tap_weight * $signed(value[15:8]);
        partial_low <= tap_weight * $signed({1'b0, value[7:0]});
      end

      // M2 PRODUCT
      always_ff @(posedge gated_clk) begin
        product <= $signed({partial_high, 8'd0}) + 32'(partial_low);
      end

      assign products[32*bank +: 32] = product;
    end

    // S1 PAIR SUMS
    logic signed [32:0] sum_low;              // banks 0 and 1
    logic signed [32:0] sum_high;             // banks 2 and 3, with the rounding constant

    always_ff @(posedge gated_clk) begin
      sum_low <= 33'($signed(products[31:0])) + 33'($signed(products[63:32]));
      sum_high <= 33'($signed(products[95:64])) + 33'($signed(products[127:96])) + ROUND;
    end

    // S2 FINAL SUM
    // Only bits [33:14] of the rounded sum are kept. Saturation waits for S3 to keep the
    // 34-bit carry chain alone in this stage.
    logic signed [19:0] scaled;

    always_ff @(posedge gated_clk) begin
      scaled <= 20'((34'(sum_low) + 34'(sum_high)) >>> 14);
    end

    // S3 SATURATE
    always_ff @(posedge gated_clk) begin
      if (scaled > 20'sd32767) begin
        interpolated[16*part +: 16] <= 16'h7fff;
      end else if (scaled < -20'sd32768) begin
        interpolated[16*part +: 16] <= 16'h8000;
      end else begin
        interpolated[16*part +: 16] <= scaled[15:0];
      end
    end
  end

endmodule
