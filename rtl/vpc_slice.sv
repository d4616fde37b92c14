// Top level of the vectoring precoder slice.
module vpc_slice (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         apb_clk,
  input  logic         apb_rst_n,

  input  logic         apb_sel,
  input  logic         apb_enable,
  input  logic         apb_write,
  input  logic [13:0]  apb_addr,
  input  logic [31:0]  apb_wdata,
  output logic [31:0]  apb_rdata,
  output logic         apb_ready,
  output logic         apb_slverr,

  input  logic         sym_valid,
  output logic         sym_ready,
  input  logic         sym_first,
  input  logic [95:0]  sym_data,

  output logic         out_valid,
  output logic [6:0]   out_tone,
  output logic [127:0] out_data,

  input  logic [135:0] pt_in,
  output logic [135:0] pt_out,

  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [3:0]   scan_clk,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // CLOCKS
  logic clk_g0;                               // interpolator
  logic clk_g1;                               // multiply-accumulate, anchor capture and transport
  logic clk_g2;                               // weight table, sequencer, output, anchor macros
  logic clk_g3;                               // symbol buffer, registers, BIST, pass-through
  logic clk_apb;

  vpc_clock_mux u_clock_mux_g0 (
    .clk0    (core_clk),
    .clk1    (scan_clk[0]),
    .select  (test_mode),
    .clk_out (clk_g0)
  );

  vpc_clock_mux u_clock_mux_g1 (
    .clk0    (core_clk),
    .clk1    (scan_clk[1]),
    .select  (test_mode),
    .clk_out (clk_g1)
  );

  vpc_clock_mux u_clock_mux_g2 (
    .clk0    (core_clk),
    .clk1    (scan_clk[2]),
    .select  (test_mode),
    .clk_out (clk_g2)
  );

  vpc_clock_mux u_clock_mux_g3 (
    .clk0    (core_clk),
    .clk1    (scan_clk[3]),
    .select  (test_mode),
    .clk_out (clk_g3)
  );

  vpc_clock_mux u_clock_mux_apb (
    .clk0    (apb_clk),
    .clk1    (scan_clk[3]),
    .select  (test_mode),
    .clk_out (clk_apb)
  );

  // RESETS
  logic core_reset_n;
  logic apb_reset_n;

  vpc_reset_sync u_core_reset_sync (
    .clk       (clk_g2),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_reset_n)
  );

  vpc_reset_sync u_apb_reset_sync (
    .clk       (clk_apb),
    .rst_in_n  (apb_rst_n),
    .test_mode (test_mode),
    .rst_out_n (apb_reset_n)
  );

  // SCAN PORT GATING
  // The chain heads and tails are connected by the stitching step, so scan_head is left unloaded here.
  logic [15:0] scan_head;
  logic [15:0] scan_tail;

  assign scan_tail = 16'd0;

  (* keep *) sg13g2_and2_1 u_scan_in_gate0 (.A(scan_in[0]), .B(test_mode), .X(scan_head[0]));
  (* keep *) sg13g2_and2_1 u_scan_in_gate1 (.A(scan_in[1]), .B(test_mode), .X(scan_head[1]));
  (* keep *) sg13g2_and2_1 u_scan_in_gate2 (.A(scan_in[2]), .B(test_mode), .X(scan_head[2]));
  (* keep *) sg13g2_and2_1 u_scan_in_gate3 (.A(scan_in[3]), .B(test_mode), .X(scan_head[3]));
  (* keep *) sg13g2_and2_1 u_scan_in_gate4 (.A(scan_in[4]), .B(test_mode), .X(scan_head[4]));
  (* keep *) sg13g2_and2_1 u_scan_in_gate5 (.A(scan_in[5]), .B(test_mode), .X(scan_head[5]));
  (* keep *) sg13g2_and2_1 u_scan_in_gate6 (.A(scan_in[6]), .B(test_mode), .X(scan_head[6]));
  (* keep *) sg13g2_and2_1 u_scan_in_gate7 (.A(scan_in[7]), .B(test_mode), .X(scan_head[7]));
  (* keep *) sg13g2_and2_1 u_scan_in_gate8 (.A(scan_in[8]), .B(test_mode), .X(scan_head[8]));
  (* keep *) sg13g2_and2_1 u_scan_in_gate9 (.A(scan_in[9]), .B(test_mode), .X(scan_head[9]));
  (* keep *) sg13g2_and2_1 u_scan_in_gate10 (.A(scan_in[10]), .B(test_mode), .X(scan_head[10]));
  (* keep *) sg13g2_and2_1 u_scan_in_gate11 (.A(scan_in[11]), .B(test_mode), .X(scan_head[11]));
  (* keep *) sg13g2_and2_1 u_scan_in_gate12 (.A(scan_in[12]), .B(test_mode), .X(scan_head[12]));
  (* keep *) sg13g2_and2_1 u_scan_in_gate13 (.A(scan_in[13]), .B(test_mode), .X(scan_head[13]));
  (* keep *) sg13g2_and2_1 u_scan_in_gate14 (.A(scan_in[14]), .B(test_mode), .X(scan_head[14]));
  (* keep *) sg13g2_and2_1 u_scan_in_gate15 (.A(scan_in[15]), .B(test_mode), .X(scan_head[15]));

  (* keep *) sg13g2_and2_1 u_scan_out_gate0 (.A(scan_tail[0]), .B(test_mode), .X(scan_out[0]));
  (* keep *) sg13g2_and2_1 u_scan_out_gate1 (.A(scan_tail[1]), .B(test_mode), .X(scan_out[1]));
  (* keep *) sg13g2_and2_1 u_scan_out_gate2 (.A(scan_tail[2]), .B(test_mode), .X(scan_out[2]));
  (* keep *) sg13g2_and2_1 u_scan_out_gate3 (.A(scan_tail[3]), .B(test_mode), .X(scan_out[3]));
  (* keep *) sg13g2_and2_1 u_scan_out_gate4 (.A(scan_tail[4]), .B(test_mode), .X(scan_out[4]));
  (* keep *) sg13g2_and2_1 u_scan_out_gate5 (.A(scan_tail[5]), .B(test_mode), .X(scan_out[5]));
  (* keep *) sg13g2_and2_1 u_scan_out_gate6 (.A(scan_tail[6]), .B(test_mode), .X(scan_out[6]));
  (* keep *) sg13g2_and2_1 u_scan_out_gate7 (.A(scan_tail[7]), .B(test_mode), .X(scan_out[7]));
  (* keep *) sg13g2_and2_1 u_scan_out_gate8 (.A(scan_tail[8]), .B(test_mode), .X(scan_out[8]));
  (* keep *) sg13g2_and2_1 u_scan_out_gate9 (.A(scan_tail[9]), .B(test_mode), .X(scan_out[9]));
  (* keep *) sg13g2_and2_1 u_scan_out_gate10 (.A(scan_tail[10]), .B(test_mode), .X(scan_out[10]));
  (* keep *) sg13g2_and2_1 u_scan_out_gate11 (.A(scan_tail[11]), .B(test_mode), .X(scan_out[11]));
  (* keep *) sg13g2_and2_1 u_scan_out_gate12 (.A(scan_tail[12]), .B(test_mode), .X(scan_out[12]));
  (* keep *) sg13g2_and2_1 u_scan_out_gate13 (.A(scan_tail[13]), .B(test_mode), .X(scan_out[13]));
  (* keep *) sg13g2_and2_1 u_scan_out_gate14 (.A(scan_tail[14]), .B(test_mode), .X(scan_out[14]));
  (* keep *) sg13g2_and2_1 u_scan_out_gate15 (.A(scan_tail[15]), .B(test_mode), .X(scan_out[15]));

  // APB FRONT END
  logic        request_valid;
  logic        request_write;
  logic [13:0] request_addr;
  logic [31:0] request_wdata;
  logic        response_valid;
  logic [31:0] response_rdata;
  logic        response_error;

  vpc_apb u_apb (
    .apb_clk         (clk_apb),
    .apb_rst_n       (apb_reset_n),
    .core_rst_port_n (core_rst_n),
    .apb_sel         (apb_sel),
    .apb_enable      (apb_enable),
    .apb_write       (apb_write),
    .apb_addr        (apb_addr),
    .apb_wdata       (apb_wdata),
    .apb_rdata       (apb_rdata),
    .apb_ready       (apb_ready),
    .apb_slverr      (apb_slverr),
    .core_clk        (clk_g3),
    .core_rst_n      (core_reset_n),
    .request_valid   (request_valid),
    .request_write   (request_write),
    .request_addr    (request_addr),
    .request_wdata   (request_wdata),
    .response_valid  (response_valid),
    .response_rdata  (response_rdata),
    .response_error  (response_error)
  );

  // REGISTER FILE
  logic        run;
  logic [1:0]  spacing;
  logic        cubic;
  logic        swap_request;
  logic        idle;
  logic        swap_pending;
  logic        active_copy;
  logic        bist_start;
  logic        bist_busy;
  logic        bist_done;
  logic [11:0] bist_fail_macro;
  logic        frame_error;
  logic        underrun;
  logic        access_valid;
  logic        access_write;
  logic [1:0]  access_bank;
  logic [7:0]  access_addr;
  logic        access_half;
  logic [31:0] access_wdata;
  logic [31:0] access_rdata;
  logic        weight_load;
  logic [15:0] weight_row_select;
  logic [15:0] weight_tap_select;
  logic [3:0]  bank_enable;
  logic [63:0] weight;

  vpc_regs u_regs (
    .clk             (clk_g3),
    .clk_table       (clk_g2),
    .clk_table_low   (clk_g0),
    .rst_n           (core_reset_n),
    .scan_en         (scan_en),
    .request_valid   (request_valid),
    .request_write   (request_write),
    .request_addr    (request_addr),
    .request_wdata   (request_wdata),
    .response_valid  (response_valid),
    .response_rdata  (response_rdata),
    .response_error  (response_error),
    .run             (run),
    .spacing         (spacing),
    .cubic           (cubic),
    .swap_request    (swap_request),
    .idle            (idle),
    .swap_pending    (swap_pending),
    .active_copy     (active_copy),
    .bist_start      (bist_start),
    .bist_busy       (bist_busy),
    .bist_done       (bist_done),
    .bist_fail_macro (bist_fail_macro),
    .frame_error     (frame_error),
    .underrun        (underrun),
    .access_valid    (access_valid),
    .access_write    (access_write),
    .access_bank     (access_bank),
    .access_addr     (access_addr),
    .access_half     (access_half),
    .access_wdata    (access_wdata),
    .access_rdata    (access_rdata),
    .weight_load     (weight_load),
    .weight_row_select (weight_row_select),
    .weight_tap_select (weight_tap_select),
    .weight          (weight)
  );

  // SEQUENCER
  logic        read_valid;
  logic        read_copy;
  logic [31:0] bank_addr;
  logic        symbol_read;
  logic [6:0]  symbol_tone;
  logic        read_full;
  logic        transport_valid;
  logic        transport_copy;
  logic        transport_half;
  logic        weight_copy;
  logic        interp_busy;
  logic        cmac_busy;
  logic [1:0]  column;
  logic        first_low;
  logic        first_high;
  logic        row_valid;
  logic [1:0]  row;
  logic [6:0]  row_tone;

  vpc_seq u_seq (
    .clk             (clk_g2),
    .rst_n           (core_reset_n),
    .run             (run),
    .spacing         (spacing),
    .cubic           (cubic),
    .swap_request    (swap_request),
    .read_full       (read_full),
    .read_valid      (read_valid),
    .read_copy       (read_copy),
    .bank_addr       (bank_addr),
    .symbol_read     (symbol_read),
    .symbol_tone     (symbol_tone),
    .transport_valid (transport_valid),
    .transport_copy  (transport_copy),
    .transport_half  (transport_half),
    .bank_enable     (bank_enable),
    .weight_load     (weight_load),
    .weight_row_select (weight_row_select),
    .weight_tap_select (weight_tap_select),
    .weight_copy     (weight_copy),
    .interp_busy     (interp_busy),
    .cmac_busy       (cmac_busy),
    .column          (column),
    .first_low       (first_low),
    .first_high      (first_high),
    .row_valid       (row_valid),
    .row             (row),
    .row_tone        (row_tone),
    .idle            (idle),
    .swap_pending    (swap_pending),
    .active_copy     (active_copy),
    .underrun        (underrun)
  );

  // MEMORY BIST
  logic         bist_hold;
  logic         bist_select;
  logic         bist_enable;
  logic         bist_write;
  logic [7:0]   bist_addr;
  logic [1:0]   bist_pattern;
  logic [511:0] anchor_rdata;
  logic [191:0] symbol_rdata;

  vpc_mbist u_mbist (
    .clk            (clk_g3),
    .clk_banks_low  (clk_g0),
    .clk_banks_high (clk_g1),
    .rst_n          (core_reset_n),
    .scan_en        (scan_en),
    .start          (bist_start),
    .busy           (bist_busy),
    .done           (bist_done),
    .fail_macro     (bist_fail_macro),
    .bist_hold      (bist_hold),
    .bist_select    (bist_select),
    .bist_enable    (bist_enable),
    .bist_write     (bist_write),
    .bist_addr      (bist_addr),
    .bist_pattern   (bist_pattern),
    .anchor_rdata   (anchor_rdata),
    .symbol_rdata   (symbol_rdata)
  );

  // SYMBOL BUFFER
  logic [95:0] symbol;

  vpc_sym_buf u_sym_buf (
    .clk          (clk_g3),
    .rst_n        (core_reset_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .sym_valid    (sym_valid),
    .sym_first    (sym_first),
    .sym_data     (sym_data),
    .sym_ready    (sym_ready),
    .bist_start   (bist_start),
    .bist_busy    (bist_busy),
    .frame_error  (frame_error),
    .read_request (symbol_read),
    .read_tone    (symbol_tone),
    .read_full    (read_full),
    .symbol       (symbol),
    .bist_hold    (bist_hold),
    .bist_select  (bist_select),
    .bist_enable  (bist_enable),
    .bist_write   (bist_write),
    .bist_addr    (bist_addr),
    .bist_pattern (bist_pattern),
    .macro_rdata  (symbol_rdata)
  );

  // ANCHOR STORE
  logic [127:0] coefficient;

  vpc_anchor u_anchor (
    .clk_capture      (clk_g1),
    .clk_macro        (clk_g2),
    .clk_write        (clk_g3),
    .rst_n            (core_reset_n),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .read_valid       (read_valid),
    .read_copy        (read_copy),
    .bank_addr        (bank_addr),
    .access_valid     (access_valid),
    .access_write     (access_write),
    .access_bank      (access_bank),
    .access_addr      (access_addr),
    .access_half      (access_half),
    .access_wdata     (access_wdata),
    .access_rdata     (access_rdata),
    .transport_valid  (transport_valid),
    .transport_copy   (transport_copy),
    .transport_half   (transport_half),
    .bank_enable      (bank_enable),
    .coefficient      (coefficient),
    .bist_hold        (bist_hold),
    .bist_select      (bist_select),
    .bist_enable      (bist_enable),
    .bist_write       (bist_write),
    .bist_addr        (bist_addr),
    .bist_pattern     (bist_pattern),
    .macro_rdata      (anchor_rdata)
  );

  // INTERPOLATOR
  logic [31:0] interpolated;

  vpc_interp u_interp (
    .clk          (clk_g0),
    .scan_en      (scan_en),
    .busy         (interp_busy),
    .weight_copy  (weight_copy),
    .weight       (weight),
    .coefficient  (coefficient),
    .interpolated (interpolated)
  );

  // MULTIPLY-ACCUMULATE
  logic [30:13] row_real;
  logic [30:13] row_imag;

  vpc_cmac u_cmac (
    .clk         (clk_g1),
    .scan_en     (scan_en),
    .busy        (cmac_busy),
    .column      (column),
    .first_low   (first_low),
    .first_high  (first_high),
    .coefficient (interpolated),
    .symbol      (symbol),
    .row_real    (row_real),
    .row_imag    (row_imag)
  );

  // OUTPUT
  vpc_out u_out (
    .clk       (clk_g2),
    .rst_n     (core_reset_n),
    .scan_en   (scan_en),
    .row_valid (row_valid),
    .row       (row),
    .row_tone  (row_tone),
    .row_real  (row_real),
    .row_imag  (row_imag),
    .out_valid (out_valid),
    .out_tone  (out_tone),
    .out_data  (out_data)
  );

  // PASS-THROUGH
  vpc_pass #(.WIDTH(136)) u_pass (
    .clk      (clk_g3),
    .data_in  (pt_in),
    .data_out (pt_out)
  );

endmodule
