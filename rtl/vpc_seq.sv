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
  output logic [6:0]  symbol_tone,

  output logic        transport_valid,
  output logic        transport_copy,
  output logic        transport_half,
  output logic [3:0]  bank_enable,
  output logic        weight_load,
  output logic [15:0] weight_row_select,      // one-hot table row
  output logic [15:0] weight_tap_select,      // bank b takes tap t with bit 4b+t

  output logic        weight_copy,
  output logic        interp_busy,
  output logic        cmac_busy,
  output logic [1:0]  column,
  output logic        first_low,
  output logic        first_high,
  output logic        row_valid,
  output logic [1:0]  row,
  output logic [6:0]  row_tone,

  output logic        idle,
  output logic        swap_pending,
  output logic        active_copy,
  output logic        underrun
);

  // Stage n holds the element issued n cycles earlier: A (1), macro read (2), capture (3),
  // transport (4), M1 to S3 (5 to 9) with the symbol column (9), C1 to C3 (10 to 12), Q1 and Q2
  // (13, 14).
  localparam int DEPTH = 14;

  // The symbol is read at element 4, so its transport register changes just as element 0 of
  // the tone reaches the column select ahead of C1 and then holds for the tone's sixteen cycles.
  localparam logic [3:0] SYMBOL_ELEMENT = 4'd4;

  logic       busy;
  logic [6:0] tone;
  logic [3:0] element;                        // row in [3:2], column in [1:0]
  logic [2:0] word;
  logic       last_element;
  logic       boundary;

  // TONE AND ELEMENT COUNTERS
  assign last_element = busy && tone == 7'd127 && element == 4'd15;
  assign boundary = !busy || last_element;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      tone <= 7'd0;
      element <= 4'd0;
    end else if (boundary) begin
      busy <= run && read_full;
      tone <= 7'd0;
      element <= 4'd0;
    end else begin
      element <= element + 4'd1;
      if (element == 4'd15) begin
        tone <= tone + 7'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      underrun <= 1'b0;
    end else begin
      underrun <= last_element && run && !read_full;
    end
  end

  // SWAP
  // The old copy's last word is still in its capture register for a few cycles after the
  // toggle, and a shadow read would overwrite it there, so anchor accesses stay refused
  // until that word has been transported.
  logic       swap_waiting;
  logic [3:0] swap_settle;
  logic       swap_now;

  assign swap_now = (swap_waiting || swap_request) && boundary;
  assign swap_pending = swap_waiting || (|swap_settle);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      swap_waiting <= 1'b0;
      swap_settle <= 4'd0;
      active_copy <= 1'b0;
    end else begin
      swap_settle <= {swap_settle[2:0], swap_now};
      if (swap_now) begin
        swap_waiting <= 1'b0;
        active_copy <= !active_copy;
      end else if (swap_request) begin
        swap_waiting <= 1'b1;
      end
    end
  end

  // BANK ADDRESSES
  logic [4:0] segment;
  logic [3:0] anchor_base;

  always_comb begin
    case (spacing)
      2'd1:    segment = {1'b0, tone[6:3]};
      2'd2:    segment = {2'b00, tone[6:4]};
      default: segment = tone[6:2];
    endcase
  end

  // Bank b holds tap (b - k) mod 4, whose anchor lies in the next group of four when b < k mod 4.
  assign anchor_base = {1'b0, segment[4:2]};
  assign word = element[3:1];

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      bank_addr[8*bank +: 8] = {1'b0, anchor_base + {3'd0, 2'(bank) < segment[1:0]}, word};
    end
  end

  // A word holds two elements, so it is read at the even one and held for the odd one.
  assign read_valid = busy && !element[0];
  assign read_copy = active_copy;
  assign symbol_read = busy && element == SYMBOL_ELEMENT;
  assign symbol_tone = tone;

  // CONTROL PIPELINE
  logic       valid_pipe   [1:DEPTH];
  logic       copy_pipe    [1:3];
  logic [3:0] element_pipe [1:DEPTH];
  logic [6:0] tone_pipe    [1:DEPTH];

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
    element_pipe[1] <= element;
    tone_pipe[1] <= tone;
    copy_pipe[2] <= copy_pipe[1];
    copy_pipe[3] <= copy_pipe[2];
    for (int stage = 2; stage <= DEPTH; stage++) begin
      element_pipe[stage] <= element_pipe[stage-1];
      tone_pipe[stage] <= tone_pipe[stage-1];
    end
  end

  // WEIGHT FETCH AND TAPS
  // Row and rotation are decoded from the tone a stage before the fetch, which keeps the
  // spacing decode out of the weight table read. The table is read in stage 2 and copied
  // into the interpolator in stage 3, so the long wires from the table to the centre have
  // a cycle of their own. Row and tap leave here one-hot, so that each select bit drives
  // a single AND-OR level of the table read instead of a tree of 2:1 muxes.
  logic [5:0] fetch_tone;
  logic [3:0] fetch_row;
  logic [1:0] fetch_rotate;
  logic [1:0] rotate;
  logic [1:0] transport_rotate;

  assign fetch_tone = tone_pipe[1][5:0];

  always_comb begin
    case (spacing)
      2'd1: begin
        fetch_row = {fetch_tone[2:0], 1'b0};
        fetch_rotate = fetch_tone[4:3];
      end
      2'd2: begin
        fetch_row = fetch_tone[3:0];
        fetch_rotate = fetch_tone[5:4];
      end
      default: begin
        fetch_row = {fetch_tone[1:0], 2'b00};
        fetch_rotate = fetch_tone[3:2];
      end
    endcase
  end

  // Linear mode uses taps 1 and 2, so the banks holding taps 0 and 3 get no weight.
  always_ff @(posedge clk) begin
    rotate <= fetch_rotate;
    for (int table_row = 0; table_row < 16; table_row++) begin
      weight_row_select[table_row] <= fetch_row == 4'(table_row);
    end
    for (int bank = 0; bank < 4; bank++) begin
      logic [1:0] weight_tap;
      weight_tap = 2'(bank) - fetch_rotate;
      for (int tap = 0; tap < 4; tap++) begin
        weight_tap_select[4*bank+tap] <= weight_tap == 2'(tap) && (cubic || tap == 1 || tap == 2);
      end
    end
  end

  always_ff @(posedge clk) begin
    transport_rotate <= rotate;
  end

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      logic [1:0] transport_tap;
      transport_tap = 2'(bank) - transport_rotate;
      bank_enable[bank] = cubic || transport_tap == 2'd1 || transport_tap == 2'd2;
    end
  end

  assign weight_load = valid_pipe[2] && element_pipe[2] == 4'd0;
  assign weight_copy = valid_pipe[3] && element_pipe[3] == 4'd0;
  assign transport_valid = valid_pipe[3];
  assign transport_copy = copy_pipe[3];
  assign transport_half = element_pipe[3][0];

  // DATAPATH CONTROL
  assign interp_busy = valid_pipe[4] || valid_pipe[5] || valid_pipe[6] || valid_pipe[7] || valid_pipe[8];
  assign cmac_busy = valid_pipe[8] || valid_pipe[9] || valid_pipe[10] || valid_pipe[11] || valid_pipe[12]
                     || valid_pipe[13];
  assign column = element_pipe[8][1:0];
  assign first_low = element_pipe[12][1:0] == 2'd0;
  assign first_high = element_pipe[13][1:0] == 2'd0;
  assign row_valid = valid_pipe[14] && element_pipe[14][1:0] == 2'd3;
  assign row = element_pipe[14][3:2];
  assign row_tone = tone_pipe[14];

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
