// Symbol buffer with two ping-pong SRAM pairs.
module vpc_sym_buf (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         scan_en,

  input  logic         sym_valid,
  input  logic         sym_first,
  input  logic [95:0]  sym_data,
  output logic         sym_ready,

  input  logic         bist_start,
  input  logic         bist_busy,
  output logic         frame_error,

  input  logic         read_request,
  input  logic [6:0]   read_tone,
  output logic         read_full,
  output logic [95:0]  symbol,

  input  logic         bist_hold,
  input  logic         bist_select,
  input  logic         bist_enable,
  input  logic         bist_write,
  input  logic [7:0]   bist_addr,
  input  logic [1:0]   bist_pattern,
  output logic [191:0] macro_rdata            // pair p half h in [48(2p+h)+47:48(2p+h)]
);

  // FILL STATE
  logic       transfer;
  logic       fill_pair;
  logic [6:0] fill_count;                     // 0 while waiting for tone 0
  logic       read_pair;
  logic [1:0] full;
  logic       store;
  logic       complete;
  logic       release_pair;

  assign transfer = sym_valid && sym_ready;
  assign store = transfer && (sym_first || fill_count != 7'd0);
  assign complete = transfer && !sym_first && fill_count == 7'd127;
  // The pair is released by the symbol read of its tone 127, eleven cycles before the tone's last element.
  assign release_pair = read_request && read_tone == 7'd127;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_count <= 7'd0;
    end else if (bist_start || complete) begin
      fill_count <= 7'd0;
    end else if (transfer && sym_first) begin
      fill_count <= 7'd1;
    end else if (store) begin
      fill_count <= fill_count + 7'd1;
    end
  end

  logic [1:0] full_next;
  logic       fill_pair_next;
  logic       read_pair_next;

  always_comb begin
    full_next = full;
    fill_pair_next = fill_pair;
    read_pair_next = read_pair;
    if (complete) begin
      full_next[fill_pair] = 1'b1;
      fill_pair_next = !fill_pair;
    end
    if (release_pair) begin
      full_next[read_pair] = 1'b0;
      read_pair_next = !read_pair;
    end
    // A BIST start empties both pairs and filling restarts with pair A, so the read order stays aligned.
    if (bist_start) begin
      full_next = 2'b00;
      fill_pair_next = 1'b0;
      read_pair_next = 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      full <= 2'b00;
      fill_pair <= 1'b0;
      read_pair <= 1'b0;
      sym_ready <= 1'b0;
      frame_error <= 1'b0;
    end else begin
      full <= full_next;
      fill_pair <= fill_pair_next;
      read_pair <= read_pair_next;
      sym_ready <= !bist_start && !bist_busy && !full_next[fill_pair_next];
      frame_error <= transfer && (sym_first ? fill_count != 7'd0 : fill_count == 7'd0);
    end
  end

  assign read_full = full[read_pair];

  // INPUT REGISTER
  logic        input_clk;
  logic [95:0] input_data;

  vpc_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (store),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk) begin
    input_data <= sym_data;
  end

  // ADDRESS AND CONTROL REGISTERS
  logic       pair_enable [2];
  logic       pair_write  [2];
  logic [7:0] pair_addr   [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int pair = 0; pair < 2; pair++) begin
        pair_enable[pair] <= 1'b0;
        pair_write[pair] <= 1'b0;
      end
    end else begin
      for (int pair = 0; pair < 2; pair++) begin
        logic reading;
        logic writing;
        reading = read_request && read_pair == pair[0];
        writing = store && fill_pair == pair[0];
        pair_enable[pair] <= reading || writing;
        pair_write[pair] <= writing && !reading;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int pair = 0; pair < 2; pair++) begin
      if (read_request && read_pair == pair[0]) begin
        pair_addr[pair] <= {1'b0, read_tone};
      end else if (sym_first) begin
        pair_addr[pair] <= 8'd0;
      end else begin
        pair_addr[pair] <= {1'b0, fill_count};
      end
    end
  end

  // MACROS
  vpc_sram_256x48 u_pair0_low (
    .clk          (clk),
    .test_mode    (test_mode),
    .enable       (pair_enable[0]),
    .write        (pair_write[0]),
    .addr         (pair_addr[0]),
    .wdata        (input_data[47:0]),
    .wmask        ({48{1'b1}}),
    .rdata        (macro_rdata[47:0]),
    .bist_hold    (bist_hold),
    .bist_select  (bist_select),
    .bist_enable  (bist_enable),
    .bist_write   (bist_write),
    .bist_addr    (bist_addr),
    .bist_pattern (bist_pattern)
  );

  vpc_sram_256x48 u_pair0_high (
    .clk          (clk),
    .test_mode    (test_mode),
    .enable       (pair_enable[0]),
    .write        (pair_write[0]),
    .addr         (pair_addr[0]),
    .wdata        (input_data[95:48]),
    .wmask        ({48{1'b1}}),
    .rdata        (macro_rdata[95:48]),
    .bist_hold    (bist_hold),
    .bist_select  (bist_select),
    .bist_enable  (bist_enable),
    .bist_write   (bist_write),
    .bist_addr    (bist_addr),
    .bist_pattern (bist_pattern)
  );

  vpc_sram_256x48 u_pair1_low (
    .clk          (clk),
    .test_mode    (test_mode),
    .enable       (pair_enable[1]),
    .write        (pair_write[1]),
    .addr         (pair_addr[1]),
    .wdata        (input_data[47:0]),
    .wmask        ({48{1'b1}}),
    .rdata        (macro_rdata[143:96]),
    .bist_hold    (bist_hold),
    .bist_select  (bist_select),
    .bist_enable  (bist_enable),
    .bist_write   (bist_write),
    .bist_addr    (bist_addr),
    .bist_pattern (bist_pattern)
  );

  vpc_sram_256x48 u_pair1_high (
    .clk          (clk),
    .test_mode    (test_mode),
    .enable       (pair_enable[1]),
    .write        (pair_write[1]),
    .addr         (pair_addr[1]),
    .wdata        (input_data[95:48]),
    .wmask        ({48{1'b1}}),
    .rdata        (macro_rdata[191:144]),
    .bist_hold    (bist_hold),
    .bist_select  (bist_select),
    .bist_enable  (bist_enable),
    .bist_write   (bist_write),
    .bist_addr    (bist_addr),
    .bist_pattern (bist_pattern)
  );

  // READ CAPTURE AND TRANSPORT
  logic [1:0]  read_done;
  logic        transport_load;
  logic        transport_pair;
  logic        transport_clk;
  logic [95:0] capture [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_done <= 2'b00;
      transport_load <= 1'b0;
    end else begin
      for (int pair = 0; pair < 2; pair++) begin
        read_done[pair] <= pair_enable[pair] && !pair_write[pair];
      end
      transport_load <= read_done != 2'b00;
    end
  end

  always_ff @(posedge clk) begin
    transport_pair <= read_done[1];
  end

  // The capture registers take DOUT on every edge, as in the anchor store, to keep the read path short.
  always_ff @(posedge clk) begin
    capture[0] <= macro_rdata[95:0];
    capture[1] <= macro_rdata[191:96];
  end

  vpc_clock_gate u_transport_gate (
    .clk         (clk),
    .enable      (transport_load),
    .test_enable (scan_en),
    .gated_clk   (transport_clk)
  );

  always_ff @(posedge transport_clk) begin
    symbol <= transport_pair ? capture[1] : capture[0];
  end

endmodule
