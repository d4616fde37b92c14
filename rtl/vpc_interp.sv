// Four-tap coefficient interpolation.
module vpc_interp (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         busy,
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

  // M1 PARTIAL PRODUCTS
  // Each 16x16 product is split at bit 8 of the coefficient, with the low byte taken unsigned.
  logic signed [23:0] partial_high [4][2];
  logic signed [23:0] partial_low  [4][2];

  always_ff @(posedge gated_clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      for (int part = 0; part < 2; part++) begin
        logic signed [15:0] tap_weight;
        logic        [15:0] value;
        tap_weight = weight[16*bank +: 16];
        value = coefficient[32*bank+16*part +: 16];
        partial_high[bank][part] <= tap_weight * $signed(value[15:8]);
        partial_low[bank][part] <= tap_weight * $signed({1'b0, value[7:0]});
      end
    end
  end

  // M2 PRODUCTS
  logic signed [31:0] product [4][2];

  always_ff @(posedge gated_clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      for (int part = 0; part < 2; part++) begin
        product[bank][part] <= $signed({partial_high[bank][part], 8'd0}) + 32'(partial_low[bank][part]);
      end
    end
  end

  // S1 PAIR SUMS
  logic signed [32:0] pair_sum [2][2];

  always_ff @(posedge gated_clk) begin
    for (int part = 0; part < 2; part++) begin
      pair_sum[0][part] <= 33'(product[0][part]) + 33'(product[1][part]);
      pair_sum[1][part] <= 33'(product[2][part]) + 33'(product[3][part]) + ROUND;
    end
  end

  // S2 FINAL SUM
  // Only bits [33:14] of the rounded sum are kept. Saturation waits for S3 to keep the
  // 34-bit carry chain alone in this stage.
  logic signed [19:0] scaled [2];

  always_ff @(posedge gated_clk) begin
    for (int part = 0; part < 2; part++) begin
      scaled[part] <= 20'((34'(pair_sum[0][part]) + 34'(pair_sum[1][part])) >>> 14);
    end
  end

  // S3 SATURATE
  always_ff @(posedge gated_clk) begin
    for (int part = 0; part < 2; part++) begin
      if (scaled[part] > 20'sd32767) begin
        interpolated[16*part +: 16] <= 16'h7fff;
      end else if (scaled[part] < -20'sd32768) begin
        interpolated[16*part +: 16] <= 16'h8000;
      end else begin
        interpolated[16*part +: 16] <= scaled[part][15:0];
      end
    end
  end

endmodule
