// Tone sequencer and pipeline control of the precoder slice.
module vpc_seq (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        run,
  input  logic [1:0]  spacing,               // 0: 4 tones, 1: 8, 2: 16
  input  logic        cubic,
  input  logic        swap_request,
  input  logic        read_full,             // pair next in turn is full

  output logic        read_valid,
  output logic        read_copy,
  output logic [31:0] bank_addr,             // bank b in [8b+7:8b]
  output logic        symbol_read,
  output logic [7:0]  symbol_tone,

  output logic        transport_valid,
  output logic        transport_copy,
  output logic [3:0]  bank_enable,
  output logic        weight_load,
  output logic [3:0]  weight_row,
  output logic [1:0]  weight_rotate,

  output logic        interp_busy,
  output logic        cmac_busy,
  output logic        column_select,
  output logic        second_column,
  output logic        row_valid,
  output logic        out_row_valid,
  output logic [1:0]  out_row,
  output logic [7:0]  out_tone,

  output logic        idle,
  output logic        swap_pending,
  output logic        active_copy,
  output logic        underrun
);

  localparam int DEPTH = 12;

  // The symbol is read at word 4, so its transport register changes just as word 0 of the
  // tone reaches C1 and then holds for the tone's eight cycles.
  localparam logic [2:0] SYMBOL_WORD = 3'd4;

  logic       busy;
  logic [7:0] tone;
  logic [2:0] word;
  logic       last_read;
  logic       boundary;

  // TONE AND WORD COUNTERS
  assign last_read = busy && tone == 8'd255 && word == 3'd7;
  assign boundary = !busy || last_read;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      tone <= 8'd0;
      word <= 3'd0;
    end else if (boundary) begin
      busy <= run && read_full;
      tone <= 8'd0;
      word <= 3'd0;
    end else begin
      word <= word + 3'd1;
      if (word == 3'd7) begin
        tone <= tone + 8'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      underrun <= 1'b0;
    end else begin
      underrun <= last_read && run && !read_full;
    end
  end

  // SWAP
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      swap_pending <= 1'b0;
      active_copy <= 1'b0;
    end else if ((swap_pending || swap_request) && boundary) begin
      swap_pending <= 1'b0;
      active_copy <= !active_copy;
    end else if (swap_request) begin
      swap_pending <= 1'b1;
    end
  end

  // BANK ADDRESSES
  logic [5:0] segment;
  logic [4:0] anchor_base;

  always_comb begin
    case (spacing)
      2'd1:    segment = {1'b0, tone[7:3]};
      2'd2:    segment = {2'b00, tone[7:4]};
      default: segment = tone[7:2];
    endcase
  end

  // Bank b holds tap (b - k) mod 4, whose anchor lies in the next group of four when b < k mod 4.
  assign anchor_base = {1'b0, segment[5:2]};

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      bank_addr[8*bank +: 8] = {anchor_base + {4'd0, 2'(bank) < segment[1:0]}, word};
    end
  end

  assign read_valid = busy;
  assign read_copy = active_copy;
  assign symbol_read = busy && word == SYMBOL_WORD;
  assign symbol_tone = tone;

  // CONTROL PIPELINE
  // Stage n follows the anchor read issued n cycles earlier, which then sits in A (1), the macro (2),
  // capture (3), T (4), M1 to S2 (5 to 8), C1, C2 and Q (9 to 11) or the lane sum (12).
  logic       valid_pipe [1:DEPTH];
  logic       copy_pipe  [1:3];
  logic [2:0] word_pipe  [1:DEPTH];
  logic [7:0] tone_pipe  [1:DEPTH];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 1; stage <= DEPTH; stage++) begin
        valid_pipe[stage] <= 1'b0;
      end
    end else begin
      valid_pipe[1] <= busy;
      for (int stage = 2; stage <= DEPTH; stage++) begin
        valid_pipe[stage] <= valid_pipe[stage-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    copy_pipe[1] <= active_copy;
    word_pipe[1] <= word;
    tone_pipe[1] <= tone;
    copy_pipe[2] <= copy_pipe[1];
    copy_pipe[3] <= copy_pipe[2];
    for (int stage = 2; stage <= DEPTH; stage++) begin
      word_pipe[stage] <= word_pipe[stage-1];
      tone_pipe[stage] <= tone_pipe[stage-1];
    end
  end

  // WEIGHT FETCH AND TAPS
  logic [5:0] fetch_tone;
  logic [1:0] rotate;

  assign fetch_tone = tone_pipe[3][5:0];

  always_comb begin
    case (spacing)
      2'd1: begin
        weight_row = {fetch_tone[2:0], 1'b0};
        rotate = fetch_tone[4:3];
      end
      2'd2: begin
        weight_row = fetch_tone[3:0];
        rotate = fetch_tone[5:4];
      end
      default: begin
        weight_row = {fetch_tone[1:0], 2'b00};
        rotate = fetch_tone[3:2];
      end
    endcase
  end

  // Linear mode uses taps 1 and 2, so the banks holding taps 0 and 3 keep their operands.
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      logic [1:0] tap;
      tap = 2'(bank) - rotate;
      bank_enable[bank] = cubic || tap == 2'd1 || tap == 2'd2;
    end
  end

  assign weight_rotate = rotate;
  assign transport_valid = valid_pipe[3];
  assign transport_copy = copy_pipe[3];
  assign weight_load = valid_pipe[3] && word_pipe[3] == 3'd0;

  // LANE AND OUTPUT CONTROL
  assign interp_busy = valid_pipe[4] || valid_pipe[5] || valid_pipe[6] || valid_pipe[7];
  assign cmac_busy = valid_pipe[8] || valid_pipe[9] || valid_pipe[10];
  assign column_select = word_pipe[8][0];
  assign second_column = word_pipe[10][0];
  assign row_valid = valid_pipe[11] && word_pipe[11][0];
  assign out_row_valid = valid_pipe[12] && word_pipe[12][0];
  assign out_row = word_pipe[12][2:1];
  assign out_tone = tone_pipe[12];

  // IDLE
  logic pipeline_busy;

  always_comb begin
    pipeline_busy = 1'b0;
    for (int stage = 1; stage <= DEPTH; stage++) begin
      pipeline_busy = pipeline_busy || valid_pipe[stage];
    end
  end

  assign idle = !run && !busy && !pipeline_busy;

endmodule
