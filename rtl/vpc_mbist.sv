// March C- test of all twelve SRAM macros in parallel through their BIST ports.
module vpc_mbist (
  input  logic             clk,
  input  logic             clk_banks_low,       // compare registers of banks 0 and 1
  input  logic             clk_banks_high,      // compare registers of banks 2 and 3
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             start,
  output logic             busy,
  output logic             done,
  output logic [11:0]      fail_macro,
  output logic             bist_hold,
  output logic             bist_select,
  output logic             bist_enable,
  output logic             bist_write,
  output logic [7:0]       bist_addr,
  output logic [1:0]       bist_pattern,
  input  logic [8*64-1:0]  anchor_rdata,
  input  logic [4*48-1:0]  symbol_rdata
);

  localparam int ANCHOR_MACROS = 8;
  localparam int SYMBOL_MACROS = 4;
  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  typedef enum logic [2:0] {
    IDLE,
    HOLD,
    SELECT,
    SETTLE,
    MARCH,
    DRAIN,
    DESELECT,
    RELEASE
  } state_t;

  state_t      state;
  logic [2:0]  element;          // March element, 0 to 5
  logic        compare_valid;    // read data on DOUT this cycle
  logic [1:0]  compare_pattern;
  logic        reduce_valid;
  logic [11:0] miscompare;

  // MARCH ELEMENTS
  // 0 up(w0), 1 up(r0,w1), 2 up(r1,w0), 3 down(r0,w1), 4 down(r1,w0), 5 up(r0)
  function automatic logic reads_then_writes(input logic [2:0] index);
    return index != 3'd0 && index != LAST_ELEMENT;
  endfunction

  function automatic logic descending(input logic [2:0] index);
    return index == 3'd3 || index == 3'd4;
  endfunction

  function automatic logic read_value(input logic [2:0] index);
    return index == 3'd2 || index == 3'd4;
  endfunction

  function automatic logic write_value(input logic [2:0] index);
    return index == 3'd1 || index == 3'd3;
  endfunction

  logic        last_address;
  logic [7:0]  next_address;
  logic [2:0]  next_element;

  assign last_address = bist_addr == (descending(element) ? 8'h00 : 8'hFF);
  assign next_address = descending(element) ? bist_addr - 8'd1 : bist_addr + 8'd1;
  assign next_element = element + 3'd1;

  // SEQUENCE
  // The macro samples A_BIST_EN and allows no access at the edges just
  // before and after the one where it changes. Select therefore moves only
  // while hold is set, with a quiet cycle on each side, and hold stays set
  // for one cycle after select has fallen.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      element <= 3'd0;
      busy <= 1'b0;
      done <= 1'b0;
      bist_hold <= 1'b0;
      bist_select <= 1'b0;
      bist_enable <= 1'b0;
      bist_write <= 1'b0;
      bist_addr <= 8'h00;
      bist_pattern <= 2'b00;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= HOLD;
            busy <= 1'b1;
            done <= 1'b0;
            bist_hold <= 1'b1;
          end
        end

        HOLD: begin
          state <= SELECT;
          bist_select <= 1'b1;
        end

        SELECT: begin
          state <= SETTLE;
        end

        SETTLE: begin
          state <= MARCH;
          element <= 3'd0;
          bist_enable <= 1'b1;
          bist_write <= 1'b1;
          bist_addr <= 8'h00;
          bist_pattern <= 2'b00;
        end

        MARCH: begin
          if (reads_then_writes(element) && !bist_write) begin
            bist_write <= 1'b1;
            bist_pattern <= {2{write_value(element)}};
          end else if (!last_address) begin
            bist_addr <= next_address;
            bist_write <= element == 3'd0;
            bist_pattern <= {2{read_value(element)}};
          end else if (element != LAST_ELEMENT) begin
            element <= next_element;
            bist_addr <= descending(next_element) ? 8'hFF : 8'h00;
            bist_write <= 1'b0;
            bist_pattern <= {2{read_value(next_element)}};
          end else begin
            state <= DRAIN;
            bist_enable <= 1'b0;
            bist_write <= 1'b0;
            bist_pattern <= 2'b00;
          end
        end

        DRAIN: begin
          state <= DESELECT;
          bist_select <= 1'b0;
        end

        DESELECT: begin
          state <= RELEASE;
        end

        RELEASE: begin
          state <= IDLE;
          busy <= 1'b0;
          done <= 1'b1;
          bist_hold <= 1'b0;
          bist_addr <= 8'h00;
        end
      endcase
    end
  end

  // COMPARE PIPELINE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      compare_valid <= 1'b0;
      compare_pattern <= 2'b00;
      reduce_valid <= 1'b0;
    end else begin
      compare_valid <= bist_enable & ~bist_write;
      compare_pattern <= bist_pattern;
      reduce_valid <= compare_valid;
    end
  end

  // DOUT arrives about 5.3 ns into the cycle at the slow corner, so only an
  // XOR sits in front of these registers and the reduction waits a cycle.
  // Each macro's register sits behind its own clock gate, so functional reads
  // do not toggle it, and reduce_valid qualifies what it holds.
  for (genvar m = 0; m < ANCHOR_MACROS; m++) begin : anchor_compare
    logic [63:0] difference;
    logic        source_clk;
    logic        compare_clk;

    if (m < 4) begin : g_low
      assign source_clk = clk_banks_low;
    end else begin : g_high
      assign source_clk = clk_banks_high;
    end

    vpc_clock_gate u_gate (
      .clk         (source_clk),
      .enable      (compare_valid),
      .test_enable (scan_en),
      .gated_clk   (compare_clk)
    );

    always_ff @(posedge compare_clk) begin
      difference <= anchor_rdata[64*m +: 64] ^ {32{compare_pattern}};
    end

    assign miscompare[m] = |difference;
  end

  for (genvar m = 0; m < SYMBOL_MACROS; m++) begin : symbol_compare
    logic [47:0] difference;
    logic        compare_clk;

    vpc_clock_gate u_gate (
      .clk         (clk),
      .enable      (compare_valid),
      .test_enable (scan_en),
      .gated_clk   (compare_clk)
    );

    always_ff @(posedge compare_clk) begin
      difference <= symbol_rdata[48*m +: 48] ^ {24{compare_pattern}};
    end

    assign miscompare[ANCHOR_MACROS+m] = |difference;
  end

  // FAIL FLAGS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail_macro <= '0;
    end else if (state == IDLE && start) begin
      fail_macro <= '0;
    end else if (reduce_valid) begin
      fail_macro <= fail_macro | miscompare;
    end
  end

endmodule
