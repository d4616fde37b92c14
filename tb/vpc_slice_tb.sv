`timescale 1ns/1ps

`include "vpc_ref_pkg.sv"

module vpc_slice_tb;
  import vpc_ref_pkg::*;

  localparam logic [13:0] ADDRESS_ID = 14'h0000;
  localparam logic [13:0] ADDRESS_CTRL = 14'h0004;
  localparam logic [13:0] ADDRESS_MODE = 14'h0008;
  localparam logic [13:0] ADDRESS_STATUS = 14'h000c;
  localparam logic [13:0] ADDRESS_SWAP = 14'h0010;
  localparam logic [13:0] ADDRESS_BIST = 14'h0014;
  localparam logic [13:0] ADDRESS_ERROR = 14'h0018;
  localparam logic [13:0] ADDRESS_WEIGHT = 14'h1000;
  localparam logic [13:0] ADDRESS_ANCHOR = 14'h2000;
  localparam logic [31:0] ID_VALUE = 32'h5650_4301;

  localparam int TONE_CYCLES = 16;
  localparam int UNKNOWN = 2;          // a state or response the bench cannot predict
  localparam int ANY = -1;             // no explicit expectation, use the model
  localparam real APB_PERIOD = 20.0;
  localparam real CORE_RESET_MINIMUM = 100.0;
  localparam real APB_RESET_MINIMUM = 60.0;

  // PORTS
  logic core_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic apb_clk = 1'b0;
  logic apb_rst_n = 1'b1;
  logic apb_sel = 1'b0;
  logic apb_enable = 1'b0;
  logic apb_write = 1'b0;
  logic [13:0] apb_addr = '0;
  logic [31:0] apb_wdata = '0;
  logic [31:0] apb_rdata;
  logic apb_ready;
  logic apb_slverr;
  logic sym_valid = 1'b0;
  logic sym_ready;
  logic sym_first = 1'b0;
  logic [95:0] sym_data = '0;
  logic out_valid;
  logic [6:0] out_tone;
  logic [127:0] out_data;
  logic [135:0] pt_in;
  logic [135:0] pt_out;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [3:0] scan_clk = 4'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  // The master follows the clock that the APB port takes, which is scan_clk[3] in test mode.
  logic bus_clk;

  assign bus_clk = test_mode ? scan_clk[3] : apb_clk;

  // pass-through source of each mode
  logic [135:0] pt_core_in = '0;
  logic [135:0] pt_scan_in = '0;

  assign pt_in = test_mode ? pt_scan_in : pt_core_in;

  vpc_slice dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .apb_clk    (apb_clk),
    .apb_rst_n  (apb_rst_n),
    .apb_sel    (apb_sel),
    .apb_enable (apb_enable),
    .apb_write  (apb_write),
    .apb_addr   (apb_addr),
    .apb_wdata  (apb_wdata),
    .apb_rdata  (apb_rdata),
    .apb_ready  (apb_ready),
    .apb_slverr (apb_slverr),
    .sym_valid  (sym_valid),
    .sym_ready  (sym_ready),
    .sym_first  (sym_first),
    .sym_data   (sym_data),
    .out_valid  (out_valid),
    .out_tone   (out_tone),
    .out_data   (out_data),
    .pt_in      (pt_in),
    .pt_out     (pt_out),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_clk   (scan_clk),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // BENCH STATE
  string test_name = "workload";
  int seed = 0;
  int errors = 0;
  real core_period = 7.2727;
  real apb_phase = 0.0;
  longint core_cycle = 0;              // core_clk rising edges since time 0
  longint core_negedges = 0;
  bit core_checks = 1'b0;
  bit apb_checks = 1'b0;

  // REGISTER AND MEMORY MODEL
  bit run = 1'b0;
  longint run_set_cycle = -1000;
  longint run_clear_cycle = -1000;
  logic [1:0] spacing_code = 2'd0;
  bit cubic = 1'b0;
  weight_table_t weights;
  anchor_table_t copies [2];
  bit anchor_known [2][128][16];
  bit active = 1'b0;
  bit swap_pending = 1'b0;
  bit bist_running = 1'b0;
  longint bist_start_cycle = 0;
  bit bist_done = 1'b0;
  bit frame_value = 1'b0;
  bit frame_known = 1'b1;
  bit underrun_value = 1'b0;
  bit underrun_known = 1'b1;
  int core_resets = 0;
  real core_rise_time = -1000.0;
  real core_fall_time = -1000.0;
  real core_edge_time = -1000.0;
  longint core_rise_cycle = -1000;
  bit core_rise_clean = 1'b0;          // the release did not coincide with a clock edge
  real apb_fall_time = -1000.0;
  longint ready_hold_until = 0;

  // Tables are drawn here and not passed by value, because every copy expands element by element.
  anchor_table_t drawn;
  weight_table_t drawn_weights;

  // SYMBOL BUFFER AND OUTPUT MODEL
  symbol_t fill_tones;
  int fill_count = 0;                  // 0 while waiting for tone 0
  symbol_t full_tones [4];
  longint full_cycle [4];
  int full_head = 0;
  int full_count = 0;
  symbol_t current_tones;
  output_t expected;
  bit data_checked = 1'b0;
  bit in_symbol = 1'b0;
  int current_tone = 0;
  longint last_pulse_cycle = -1000;
  real last_pulse_time = 0.0;
  longint wait_since = 0;
  int symbols_started = 0;
  int symbols_done = 0;
  int symbols_checked = 0;
  longint tone0_cycle [64];
  real tone0_time [64];

  // SYMBOL SOURCE
  typedef struct packed {
    logic first;
    logic random;                      // data drawn when the tone is offered
    logic [95:0] data;
    logic [15:0] gap;                  // idle cycles ahead of the tone
    logic [31:0] hold;                 // not offered before this core cycle
  } tone_item_t;
  tone_item_t source_queue [$];
  tone_item_t held_item;
  bit holding = 1'b0;
  int pattern_mode = 0;                // pass-through data: 0 random, 1 alternating, 2 walking one
  logic [135:0] pt_history [2];
  longint pt_checks = 0;

  // APB MASTER STATE
  bit apb_active = 1'b0;
  bit inflight_write = 1'b0;
  logic [13:0] inflight_address = '0;
  logic [31:0] inflight_data = '0;
  int last_access_cycles = 0;

  // REPORTING
  function automatic void fail(input string message);
    errors++;
    $display("ERROR at %0.3f ns: %s", $realtime, message);
    if (errors >= 20) begin
      $display("BENCH FAIL after %0d errors", errors);
      $finish;
    end
  endfunction

  function automatic void finish_bench();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL with %0d errors", errors);
    $finish;
  endfunction

  // ADDRESS DECODE
  function automatic logic [13:0] word_address(input logic [13:0] address);
    return {address[13:2], 2'b00};
  endfunction

  function automatic bit is_weight(input logic [13:0] address);
    return address >= 14'h1000 && address < 14'h1100;
  endfunction

  function automatic bit is_anchor(input logic [13:0] address);
    return address >= 14'h2000;
  endfunction

  function automatic bit is_mapped(input logic [13:0] address);
    logic [13:0] aligned;
    aligned = word_address(address);
    return aligned <= ADDRESS_ERROR || is_weight(aligned) || is_anchor(aligned);
  endfunction

  function automatic logic [13:0] weight_address(input int row, input int tap);
    return ADDRESS_WEIGHT + 14'(4 * (4 * row + tap));
  endfunction

  function automatic logic [13:0] anchor_address(input int anchor, input int element);
    return ADDRESS_ANCHOR + 14'(64 * anchor + 4 * element);
  endfunction

  function automatic int spacing_of(input logic [1:0] code);
    return code == 2'd0 ? 4 : code == 2'd1 ? 8 : 16;
  endfunction

  function automatic logic [1:0] code_of(input int spacing);
    return spacing == 4 ? 2'd0 : spacing == 8 ? 2'd1 : 2'd2;
  endfunction

  // IN-FLIGHT ACCESSES
  function automatic bit inflight_to(input logic [13:0] address);
    return apb_active && inflight_write && word_address(inflight_address) == address;
  endfunction

  function automatic bit inflight_start(input logic [13:0] address);
    return inflight_to(address) && inflight_data[0];
  endfunction

  // MODEL STATES (0, 1 or UNKNOWN)
  function automatic int idle_state();
    if (inflight_to(ADDRESS_CTRL))
      return UNKNOWN;
    if (run)
      return 0;
    if (in_symbol && current_tone < TONES - 1)
      return 0;
    if (in_symbol || core_cycle - last_pulse_cycle <= TONE_CYCLES || core_cycle - run_clear_cycle <= 48)
      return UNKNOWN;
    return 1;
  endfunction

  function automatic int pending_state();
    if (inflight_start(ADDRESS_SWAP))
      return UNKNOWN;
    if (!swap_pending)
      return 0;
    if (in_symbol && current_tone < TONES - 8)
      return 1;
    return UNKNOWN;
  endfunction

  // March C- needs ten passes over 256 words, so BUSY is certain for 2,000 cycles.
  function automatic int bist_state();
    if (inflight_start(ADDRESS_BIST))
      return UNKNOWN;
    if (!bist_running)
      return 0;
    if (core_cycle - bist_start_cycle < 2000)
      return 1;
    return UNKNOWN;
  endfunction

  function automatic int merge(input int verdict, input int state);
    if (verdict == 1 || state == 1)
      return 1;
    if (verdict == UNKNOWN || state == UNKNOWN)
      return UNKNOWN;
    return 0;
  endfunction

  function automatic int not_state(input int state);
    return state == UNKNOWN ? UNKNOWN : 1 - state;
  endfunction

  // PSLVERR PREDICTION
  function automatic int predict_error(input bit write, input logic [13:0] address, input logic [31:0] data);
    logic [13:0] aligned;
    int verdict;
    aligned = word_address(address);
    verdict = 0;
    if (!core_rst_n)
      return 1;
    if (!is_mapped(aligned))
      return 1;
    if (write && (aligned == ADDRESS_ID || aligned == ADDRESS_STATUS))
      return 1;
    if (write && aligned == ADDRESS_MODE && data[1:0] == 2'd3)
      return 1;
    if ($realtime - core_rise_time < 5.0 * APB_PERIOD)
      verdict = UNKNOWN;
    if (write && (aligned == ADDRESS_MODE || is_weight(aligned) || (aligned == ADDRESS_BIST && data[0])))
      verdict = merge(verdict, not_state(idle_state()));
    if (write && (aligned == ADDRESS_BIST || aligned == ADDRESS_CTRL) && data[0])
      verdict = merge(verdict, bist_state());
    if (is_anchor(aligned)) begin
      verdict = merge(verdict, pending_state());
      verdict = merge(verdict, bist_state());
    end
    return verdict;
  endfunction

  // EXPECTED READ DATA
  function automatic void expected_read(input logic [13:0] address, output logic [31:0] value, output logic [31:0] mask);
    logic [13:0] aligned;
    int idle;
    int pending;
    int busy;
    int anchor;
    int element;
    aligned = word_address(address);
    value = '0;
    mask = '1;
    if (aligned == ADDRESS_ID) begin
      value = ID_VALUE;
    end else if (aligned == ADDRESS_CTRL) begin
      value[0] = run;
      mask[0] = !inflight_to(ADDRESS_CTRL);
    end else if (aligned == ADDRESS_MODE) begin
      value[1:0] = spacing_code;
      value[4] = cubic;
    end else if (aligned == ADDRESS_STATUS) begin
      idle = idle_state();
      pending = pending_state();
      busy = bist_state();
      value[0] = idle == 1;
      value[1] = pending == 1;
      value[2] = active;
      value[3] = busy == 1;
      mask[0] = idle != UNKNOWN;
      mask[1] = pending != UNKNOWN;
      mask[2] = pending != UNKNOWN;
      mask[3] = busy != UNKNOWN;
    end else if (aligned == ADDRESS_BIST) begin
      busy = bist_state();
      value[0] = busy == 1;
      value[1] = bist_done && busy == 0;
      mask[1:0] = busy == UNKNOWN ? 2'b00 : 2'b11;
    end else if (aligned == ADDRESS_ERROR) begin
      value[0] = frame_value;
      value[1] = underrun_value;
      mask[0] = frame_known;
      mask[1] = underrun_known;
    end else if (is_weight(aligned)) begin
      value[15:0] = weights[(aligned - ADDRESS_WEIGHT) / 16][((aligned - ADDRESS_WEIGHT) / 4) % 4];
    end else if (is_anchor(aligned)) begin
      anchor = (aligned - ADDRESS_ANCHOR) / 64;
      element = ((aligned - ADDRESS_ANCHOR) / 4) % 16;
      value = copies[!active][anchor][element];
      if (!anchor_known[!active][anchor][element] || pending_state() != 0)
        mask = '0;
    end
  endfunction

  // MODEL UPDATES
  function automatic void forget_anchors();
    for (int copy = 0; copy < 2; copy++)
      for (int anchor = 0; anchor < 128; anchor++) begin
        /*verilator unroll_disable*/
        for (int element = 0; element < 16; element++)
          anchor_known[copy][anchor][element] = 1'b0;
      end
  endfunction

  function automatic void apply_swap();
    active = !active;
    swap_pending = 1'b0;
  endfunction

  function automatic void empty_buffer();
    fill_count = 0;
    full_count = 0;
    full_head = 0;
  endfunction

  function automatic void model_core_reset();
    run = 1'b0;
    run_set_cycle = -1000;
    run_clear_cycle = -1000;
    spacing_code = 2'd0;
    cubic = 1'b0;
    /*verilator unroll_disable*/
    for (int row = 0; row < 16; row++)
      for (int tap = 0; tap < 4; tap++)
        weights[row][tap] = '0;
    forget_anchors();
    active = 1'b0;
    swap_pending = 1'b0;
    bist_running = 1'b0;
    bist_done = 1'b0;
    frame_value = 1'b0;
    frame_known = 1'b1;
    underrun_value = 1'b0;
    underrun_known = 1'b1;
    empty_buffer();
    in_symbol = 1'b0;
    last_pulse_cycle = -1000;
    core_resets++;
  endfunction

  function automatic void apply_write(input logic [13:0] address, input logic [31:0] data);
    logic [13:0] aligned;
    int anchor;
    int element;
    aligned = word_address(address);
    if (aligned == ADDRESS_CTRL) begin
      if (data[0] && !run)
        run_set_cycle = core_cycle;
      if (!data[0] && run)
        run_clear_cycle = core_cycle;
      run = data[0];
    end else if (aligned == ADDRESS_MODE) begin
      spacing_code = data[1:0];
      cubic = data[4];
    end else if (aligned == ADDRESS_SWAP) begin
      if (data[0]) begin
        if (in_symbol && (current_tone < 4 || current_tone > TONES - 16))
          fail($sformatf("bench: SWAP written at tone %0d, too close to a boundary", current_tone));
        swap_pending = 1'b1;
      end
    end else if (aligned == ADDRESS_BIST) begin
      if (data[0]) begin
        bist_running = 1'b1;
        bist_start_cycle = core_cycle;
        bist_done = 1'b0;
        empty_buffer();
        forget_anchors();
      end
    end else if (aligned == ADDRESS_ERROR) begin
      if (data[0]) begin
        frame_value = 1'b0;
        frame_known = 1'b1;
      end
      if (data[1]) begin
        underrun_value = 1'b0;
        underrun_known = !(in_symbol && current_tone >= TONES - 4);
      end
    end else if (is_weight(aligned)) begin
      weights[(aligned - ADDRESS_WEIGHT) / 16][((aligned - ADDRESS_WEIGHT) / 4) % 4] = data[15:0];
    end else if (is_anchor(aligned)) begin
      if (swap_pending)
        apply_swap();
      anchor = (aligned - ADDRESS_ANCHOR) / 64;
      element = ((aligned - ADDRESS_ANCHOR) / 4) % 16;
      copies[!active][anchor][element] = data;
      anchor_known[!active][anchor][element] = 1'b1;
    end
  endfunction

  // An access cut by an APB reset may or may not have reached the core.
  function automatic void note_aborted(input bit write, input logic [13:0] address, input logic [31:0] data);
    logic [13:0] aligned;
    aligned = word_address(address);
    if (!write)
      return;
    if (is_anchor(aligned)) begin
      anchor_known[!active][(aligned - ADDRESS_ANCHOR) / 64][((aligned - ADDRESS_ANCHOR) / 4) % 16] = 1'b0;
    end else if (aligned == ADDRESS_ERROR) begin
      if (data[0])
        frame_known = 1'b0;
      if (data[1])
        underrun_known = 1'b0;
    end else if (is_weight(aligned) || aligned == ADDRESS_MODE) begin
      if (idle_state() != 0)
        fail("bench: an accepted write was cut by the APB reset");
    end else if (aligned != ADDRESS_ID && aligned != ADDRESS_STATUS && is_mapped(aligned)) begin
      fail("bench: a control write was cut by the APB reset");
    end
  endfunction

  // Reads that settle a state the bench could not predict.
  function automatic void resolve_read(input logic [13:0] address, input logic [31:0] data);
    logic [13:0] aligned;
    aligned = word_address(address);
    if (aligned == ADDRESS_STATUS) begin
      if (swap_pending && pending_state() == UNKNOWN && !data[1])
        apply_swap();
      if (bist_running && bist_state() == UNKNOWN && !data[3]) begin
        bist_running = 1'b0;
        bist_done = 1'b1;
      end
    end else if (aligned == ADDRESS_BIST) begin
      if (bist_running && bist_state() == UNKNOWN && !data[0]) begin
        bist_running = 1'b0;
        bist_done = 1'b1;
      end
    end
  endfunction

  // APB MASTER
  task automatic apb_transfer(input bit write, input logic [13:0] address, input logic [31:0] data,
                              output logic [31:0] rdata, output bit slverr, output bit aborted);
    int cycles;
    rdata = '0;
    slverr = 1'b0;
    aborted = 1'b0;

    // setup phase
    if (apb_checks && apb_ready)
      fail("apb_ready high at a setup phase");
    apb_active = 1'b1;
    inflight_write = write;
    inflight_address = address;
    inflight_data = data;
    apb_sel <= 1'b1;
    apb_enable <= 1'b0;
    apb_write <= write;
    apb_addr <= address;
    apb_wdata <= write ? data : 32'($urandom);

    // first access cycle is always a wait state
    @(negedge bus_clk);
    cycles = 2;
    if (!apb_rst_n) begin
      aborted = 1'b1;
    end else begin
      if (apb_ready)
        fail($sformatf("access to %h completed without a wait state", address));
      apb_enable <= 1'b1;
      forever begin
        @(negedge bus_clk);
        cycles++;
        if (!apb_rst_n) begin
          aborted = 1'b1;
          break;
        end
        if (apb_ready) begin
          rdata = apb_rdata;
          slverr = apb_slverr;
          break;
        end
        if (cycles == 40) begin
          fail($sformatf("access to %h hangs", address));
          aborted = 1'b1;
          break;
        end
      end
    end
    // The 12-cycle limit is given for apb_clk against core_clk. In test mode both sides run on
    // scan_clk[3], so only the hang limit applies there.
    if (!aborted && !test_mode && cycles > 12)
      fail($sformatf("access to %h took %0d apb_clk cycles", address, cycles));
    last_access_cycles = cycles;

    // back to idle, with junk on the bus
    if (!aborted)
      @(negedge bus_clk);
    apb_sel <= 1'b0;
    apb_enable <= 1'b0;
    apb_write <= 1'($urandom);
    apb_addr <= 14'($urandom);
    apb_wdata <= 32'($urandom);
    if (apb_checks && apb_rst_n && apb_ready)
      fail("apb_ready high after the access phase");
    apb_active = 1'b0;
  endtask

  task automatic apb_access(input bit write, input logic [13:0] address, input logic [31:0] data,
                            output logic [31:0] rdata, output bit slverr, input int expect_error = ANY);
    int start_prediction;
    int end_prediction;
    int prediction;
    int start_resets;
    bit aborted;
    logic [31:0] start_value;
    logic [31:0] start_mask;
    logic [31:0] end_value;
    logic [31:0] end_mask;

    @(negedge bus_clk);
    while (!apb_rst_n)
      @(negedge bus_clk);
    start_prediction = predict_error(write, address, data);
    expected_read(address, start_value, start_mask);
    start_resets = core_resets;

    apb_transfer(write, address, data, rdata, slverr, aborted);
    if (aborted) begin
      if (start_resets == core_resets)
        note_aborted(write, address, data);
      return;
    end

    // response
    end_prediction = predict_error(write, address, data);
    prediction = (start_prediction == end_prediction && start_resets == core_resets) ? end_prediction : UNKNOWN;
    if (expect_error != ANY && prediction != UNKNOWN && prediction != expect_error)
      fail($sformatf("bench: model predicts slverr %0d for %h, the test %0d", prediction, address, expect_error));
    if (expect_error != ANY)
      prediction = expect_error;
    if (prediction != UNKNOWN && slverr != prediction[0])
      fail($sformatf("%s %h data %h: slverr %0d, expected %0d", write ? "write" : "read", address, data, slverr, prediction));
    if (slverr && !write && rdata !== '0)
      fail($sformatf("refused read of %h returned %h", address, rdata));
    if (slverr || start_resets != core_resets)
      return;

    // effect
    if (write) begin
      apply_write(address, data);
    end else begin
      resolve_read(address, rdata);
      expected_read(address, end_value, end_mask);
      end_mask &= start_mask & ~(start_value ^ end_value);
      if ((rdata & end_mask) !== (end_value & end_mask))
        fail($sformatf("read %h returned %h, expected %h (mask %h)", address, rdata, end_value, end_mask));
    end
  endtask

  // Every access runs in one server process, because Verilator inlines a task at each call.
  bit request_write = 1'b0;
  logic [13:0] request_address = '0;
  logic [31:0] request_data = '0;
  int request_expect = ANY;
  logic [31:0] reply_data = '0;
  bit reply_error = 1'b0;
  int requests = 0;
  int replies = 0;
  event request_event;

  initial begin
    forever begin
      @(request_event);
      apb_access(request_write, request_address, request_data, reply_data, reply_error, request_expect);
      replies++;
    end
  end

  task automatic apb_call(input bit write, input logic [13:0] address, input logic [31:0] data, input int expect_error);
    request_write = write;
    request_address = address;
    request_data = data;
    request_expect = expect_error;
    requests++;
    -> request_event;
    while (replies != requests)
      @(negedge bus_clk);
  endtask

  task automatic write_register(input logic [13:0] address, input logic [31:0] data, input int expect_error = ANY);
    apb_call(1'b1, address, data, expect_error);
  endtask

  task automatic read_register(input logic [13:0] address, output logic [31:0] data, input int expect_error = ANY);
    apb_call(1'b0, address, '0, expect_error);
    data = reply_data;
  endtask

  task automatic expect_read(input logic [13:0] address, input logic [31:0] value, input logic [31:0] mask = '1);
    logic [31:0] data;
    read_register(address, data, 0);
    if ((data & mask) !== (value & mask))
      fail($sformatf("read %h returned %h, the test expects %h", address, data, value & mask));
  endtask

  // RESETS
  // The macro models learn of the reset through the package, ahead of the design.
  task automatic core_reset_pulse(input real length);
    core_reset_falls++;
    core_reset_low = 1'b1;
    core_rst_n = 1'b0;
    core_fall_time = $realtime;
    model_core_reset();
    #(length);
    core_rst_n = 1'b1;
    core_reset_low = 1'b0;
    core_rise_time = $realtime;
    core_rise_cycle = core_cycle;
    core_rise_clean = $realtime != core_edge_time;
    ready_hold_until = core_cycle + 8;
  endtask

  task automatic apb_reset_pulse(input real length);
    apb_rst_n = 1'b0;
    apb_fall_time = $realtime;
    #(length);
    apb_rst_n = 1'b1;
  endtask

  // A first pulse lets the synchronized resets rise and fall once. A synchronizer flop that
  // powers up low gives no falling edge, and registers on gated clocks then miss their reset.
  task automatic power_up(input real core_length, input real apb_length);
    #0.5;
    fork
      core_reset_pulse(CORE_RESET_MINIMUM);
      apb_reset_pulse(APB_RESET_MINIMUM);
    join
    wait_core(4);
    wait_apb(4);
    fork
      core_reset_pulse(core_length);
      apb_reset_pulse(apb_length);
      begin
        repeat (2) @(posedge core_clk);
        core_checks = 1'b1;
      end
      begin
        repeat (2) @(posedge apb_clk);
        apb_checks = 1'b1;
      end
    join
  endtask

  // CORE SIDE MONITOR AND DRIVER
  function automatic bit table_known(input bit copy, input int spacing, input bit cubic_mode);
    for (int anchor = first_anchor(cubic_mode); anchor <= last_anchor(spacing, cubic_mode); anchor++) begin
      /*verilator unroll_disable*/
      for (int element = 0; element < 16; element++)
        if (!anchor_known[copy][anchor][element])
          return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic void check_tone_data(input int tone);
    if (data_checked && out_data !== expected[tone])
      fail($sformatf("symbol %0d tone %0d: out_data %h, expected %h", symbols_started - 1, tone, out_data, expected[tone]));
  endfunction

  function automatic void start_symbol();
    if (out_tone !== 7'd0)
      fail($sformatf("first tone of symbol %0d is %0d", symbols_started, out_tone));
    if (swap_pending)
      apply_swap();
    current_tones = full_tones[full_head];
    full_head = (full_head + 1) % 4;
    full_count--;
    data_checked = table_known(active, spacing_of(spacing_code), cubic);
    if (data_checked) begin
      precode_symbol(copies[active], weights, spacing_of(spacing_code), cubic, current_tones, expected);
      symbols_checked++;
    end
    in_symbol = 1'b1;
    current_tone = 0;
    last_pulse_cycle = core_cycle;
    last_pulse_time = $realtime;
    tone0_cycle[symbols_started % 64] = core_cycle;
    tone0_time[symbols_started % 64] = $realtime - core_period / 2.0;
    symbols_started++;
    check_tone_data(0);
  endfunction

  function automatic void enter_wait();
    in_symbol = 1'b0;
    wait_since = core_cycle;
    if (inflight_to(ADDRESS_CTRL)) begin
      if (!(underrun_known && underrun_value))
        underrun_known = 1'b0;
    end else if (run) begin
      underrun_value = 1'b1;
      underrun_known = 1'b1;
    end
  endfunction

  function automatic longint start_deadline();
    longint start;
    start = full_cycle[full_head];
    if (run_set_cycle > start)
      start = run_set_cycle;
    if (wait_since > start)
      start = wait_since;
    return start + 48;
  endfunction

  function automatic void score_output();
    longint since;
    since = core_cycle - last_pulse_cycle;
    if (in_symbol) begin
      if (since < TONE_CYCLES) begin
        if (out_valid)
          fail($sformatf("out_valid %0d cycles after tone %0d", since, current_tone));
      end else if (current_tone < TONES - 1) begin
        if (!out_valid) begin
          fail($sformatf("tone %0d of symbol %0d missing", current_tone + 1, symbols_started - 1));
          enter_wait();
        end else begin
          current_tone++;
          if (out_tone !== 7'(current_tone))
            fail($sformatf("out_tone %0d, expected %0d", out_tone, current_tone));
          check_tone_data(current_tone);
          last_pulse_cycle = core_cycle;
          last_pulse_time = $realtime;
          if (current_tone == TONES - 1)
            symbols_done++;
        end
      end else if (full_count > 0 && run && !inflight_to(ADDRESS_CTRL) && full_cycle[full_head] + TONE_CYCLES <= last_pulse_cycle) begin
        if (!out_valid) begin
          fail($sformatf("gap after symbol %0d although the next one was full", symbols_started - 1));
          enter_wait();
        end else begin
          start_symbol();
        end
      end else if (full_count > 0 && (run || inflight_to(ADDRESS_CTRL)) && full_cycle[full_head] <= last_pulse_cycle) begin
        if (out_valid)
          start_symbol();
        else
          enter_wait();
      end else begin
        if (out_valid)
          fail("out_valid after the last full symbol");
        enter_wait();
      end
    end else if (out_valid) begin
      if (full_count == 0)
        fail("out_valid with no full symbol");
      else if (!run && !inflight_to(ADDRESS_CTRL) && core_cycle - run_clear_cycle > 48)
        fail("symbol started while RUN is clear");
      else
        start_symbol();
    end else if (run && full_count > 0 && core_cycle > start_deadline()) begin
      fail($sformatf("symbol %0d not started", symbols_started));
      wait_since = core_cycle;
    end
  endfunction

  function automatic void check_ready();
    int busy;
    if (!core_rst_n) begin
      if (sym_ready !== 1'b0)
        fail("sym_ready high in core reset");
      return;
    end
    if (core_rise_clean && core_cycle - core_rise_cycle <= 2) begin
      if (sym_ready !== 1'b0)
        fail($sformatf("sym_ready high %0d edges after core_rst_n rose", core_cycle - core_rise_cycle));
      return;
    end
    if (core_cycle < ready_hold_until)
      return;
    busy = bist_state();
    if (busy == 1) begin
      if (sym_ready !== 1'b0)
        fail("sym_ready high while BIST runs");
      return;
    end
    if (busy == UNKNOWN || (in_symbol && current_tone >= TONES - 4))
      return;
    if (sym_ready !== ((full_count + int'(in_symbol)) < 2))
      fail($sformatf("sym_ready %b with %0d full and %0d in progress", sym_ready, full_count, in_symbol));
  endfunction

  function automatic void note_frame();
    frame_value = 1'b1;
    frame_known = 1'b1;
  endfunction

  function automatic void record_transfer(input bit first, input logic [95:0] data);
    int slot;
    if (first) begin
      if (fill_count != 0)
        note_frame();
      fill_tones[0] = data;
      fill_count = 1;
    end else if (fill_count == 0) begin
      note_frame();
    end else begin
      fill_tones[fill_count] = data;
      fill_count++;
      if (fill_count == TONES) begin
        if (full_count >= 2)
          fail("a tone was taken while both pairs were busy");
        slot = (full_head + full_count) % 4;
        full_tones[slot] = fill_tones;
        full_cycle[slot] = core_cycle + 1;
        full_count++;
        fill_count = 0;
      end
    end
  endfunction

  function automatic logic [135:0] pass_pattern();
    logic [135:0] value;
    if (pattern_mode == 1)
      return core_negedges[0] ? '1 : '0;
    if (pattern_mode == 2)
      return 136'(1) << (core_negedges % 136);
    for (int word = 0; word < 5; word++)
      value[32 * word +: 32] = 32'($urandom);
    return value;
  endfunction

  always @(posedge core_clk) begin
    core_cycle++;
    core_edge_time = $realtime;
  end

  always @(negedge core_clk) begin
    logic [135:0] pattern;
    core_negedges++;

    // pass-through, driven from the scan side in test mode
    if (!test_mode) begin
      if (core_negedges >= 3) begin
        pt_checks++;
        if (pt_out !== pt_history[1])
          fail($sformatf("pt_out %h, expected %h", pt_out, pt_history[1]));
      end
      pattern = pass_pattern();
      pt_history[1] = pt_history[0];
      pt_history[0] = pattern;
      pt_core_in <= pattern;
      scan_in <= 16'($urandom);
    end

    // A reset that falls on this very edge has not reached the outputs yet.
    if (core_checks && $realtime != core_fall_time) begin
      if (scan_out !== 16'h0)
        fail($sformatf("scan_out %h in functional mode", scan_out));
      if (!core_rst_n) begin
        if (out_valid !== 1'b0)
          fail("out_valid high in core reset");
      end else begin
        score_output();
      end
      check_ready();
    end

    // symbol source
    if (!holding) begin
      if (source_queue.size() > 0 && source_queue[0].gap > 0) begin
        source_queue[0].gap = source_queue[0].gap - 16'd1;
      end else if (source_queue.size() > 0 && core_cycle >= longint'(source_queue[0].hold)) begin
        held_item = source_queue.pop_front();
        if (held_item.random)
          held_item.data = random_tone();
        holding = 1'b1;
      end
      if (holding) begin
        sym_valid <= 1'b1;
        sym_first <= held_item.first;
        sym_data <= held_item.data;
      end else begin
        sym_valid <= 1'b0;
        sym_first <= 1'($urandom);
        sym_data <= {32'($urandom), 32'($urandom), 32'($urandom)};
      end
    end
    if (holding && sym_ready === 1'b1 && core_rst_n) begin
      record_transfer(held_item.first, held_item.data);
      holding = 1'b0;
    end
  end

  // APB IDLE MONITOR
  always @(negedge bus_clk) begin
    if (apb_checks && $realtime != apb_fall_time) begin
      if (apb_slverr === 1'b1 && apb_ready !== 1'b1)
        fail("apb_slverr high while apb_ready is low");
      if (!apb_rst_n && apb_ready !== 1'b0)
        fail("apb_ready high in APB reset");
      if (!apb_active && apb_ready !== 1'b0)
        fail("apb_ready high outside an access");
    end
  end

  // SCAN CLOCKS
  // The four scan clocks pulse together, as the test controller drives them for capture.
  bit scan_running = 1'b0;
  int scan_edges = 0;                  // scan_clk[3] pulses in test mode
  longint scan_checks = 0;
  logic [135:0] scan_history [2];

  initial begin
    forever begin
      wait (scan_running);
      #(APB_PERIOD / 2.0);
      scan_clk = 4'hf;
      #(APB_PERIOD / 2.0);
      scan_clk = 4'h0;
    end
  end

  always @(negedge scan_clk[3]) begin
    logic [135:0] pattern;
    if (test_mode) begin
      scan_edges++;
      if (scan_edges >= 3) begin
        scan_checks++;
        if (pt_out !== scan_history[1])
          fail($sformatf("test mode: pt_out %h, expected %h", pt_out, scan_history[1]));
      end
      if ($isunknown(scan_out))
        fail($sformatf("test mode: scan_out %b", scan_out));
      pattern = pass_pattern();
      scan_history[1] = scan_history[0];
      scan_history[0] = pattern;
      pt_scan_in <= pattern;
    end
  end

  // STIMULUS HELPERS
  function automatic logic [15:0] random_value(input bit extreme);
    if (extreme)
      return ($urandom % 2) ? 16'h8000 : 16'h7fff;
    return 16'($urandom);
  endfunction

  function automatic void random_anchors();
    bit extreme;
    for (int anchor = 0; anchor < 128; anchor++) begin
      extreme = ($urandom % 4) == 0;
      /*verilator unroll_disable*/
      for (int element = 0; element < 16; element++)
        drawn[anchor][element] = {random_value(extreme), random_value(extreme)};
    end
  endfunction

  function automatic void random_weights();
    /*verilator unroll_disable*/
    for (int row = 0; row < 16; row++)
      for (int tap = 0; tap < 4; tap++)
        drawn_weights[row][tap] = ($urandom % 8) == 0 ? random_value(1'b1) : 16'($urandom);
  endfunction

  function automatic logic [95:0] random_tone();
    logic [95:0] tone;
    bit extreme;
    extreme = ($urandom % 8) == 0;
    /*verilator unroll_disable*/
    for (int line = 0; line < 4; line++) begin
      if (extreme)
        tone[24 * line +: 24] = {($urandom % 2) ? 12'h800 : 12'h7ff, ($urandom % 2) ? 12'h800 : 12'h7ff};
      else
        tone[24 * line +: 24] = 24'($urandom);
    end
    return tone;
  endfunction

  task automatic send_random(input int count, input bit mark_first = 1'b1, input int gap = 0, input int spread = 0);
    tone_item_t item;
    item.random = 1'b1;
    item.data = '0;
    item.hold = '0;
    for (int tone = 0; tone < count; tone++) begin
      item.first = mark_first && tone == 0;
      item.gap = 16'(tone == 0 ? gap : spread);
      source_queue.push_back(item);
    end
  endtask

  task automatic send_symbol(input int gap = 0, input int spread = 0);
    send_random(TONES, 1'b1, gap, spread);
  endtask

  // The tone is offered so that it transfers at the given rising edge, with sym_ready high there.
  task automatic send_tone_at(input longint rising_edge);
    tone_item_t item;
    item.first = 1'b0;
    item.random = 1'b1;
    item.data = '0;
    item.gap = '0;
    item.hold = 32'(rising_edge - 1);
    source_queue.push_back(item);
  endtask

  task automatic wait_core(input int cycles);
    repeat (cycles) @(negedge core_clk);
  endtask

  task automatic wait_apb(input int cycles);
    repeat (cycles) @(negedge bus_clk);
  endtask

  task automatic wait_source_empty();
    while (source_queue.size() > 0 || holding)
      @(negedge core_clk);
  endtask

  task automatic wait_full(input int count);
    while (full_count < count)
      @(negedge core_clk);
  endtask

  task automatic wait_done(input int count);
    while (symbols_done < count)
      @(negedge core_clk);
  endtask

  task automatic wait_tone(input int symbol, input int tone);
    while (symbols_started <= symbol || (symbols_started == symbol + 1 && in_symbol && current_tone < tone))
      @(negedge core_clk);
  endtask

  task automatic load_anchors(input int first, input int last);
    for (int anchor = first; anchor <= last; anchor++)
      for (int element = 0; element < 16; element++)
        write_register(anchor_address(anchor, element), drawn[anchor][element], 0);
  endtask

  task automatic load_weights();
    for (int row = 0; row < 16; row++)
      for (int tap = 0; tap < 4; tap++)
        write_register(weight_address(row, tap), {16'($urandom), drawn_weights[row][tap]}, 0);
  endtask

  task automatic set_mode(input int spacing, input bit cubic_mode);
    write_register(ADDRESS_MODE, {27'($urandom) & 27'h7fffffe, cubic_mode, 2'($urandom), code_of(spacing)}, 0);
  endtask

  task automatic set_run(input bit value);
    write_register(ADDRESS_CTRL, {31'($urandom), value}, 0);
  endtask

  task automatic wait_idle();
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      read_register(ADDRESS_STATUS, status, 0);
      polls++;
      if (polls > 400) begin
        fail("STATUS.IDLE never set");
        break;
      end
    end while (!status[0]);
  endtask

  task automatic swap_when_idle();
    logic [31:0] status;
    bit previous;
    int polls;
    previous = active;
    write_register(ADDRESS_SWAP, 32'h1, 0);
    polls = 0;
    do begin
      read_register(ADDRESS_STATUS, status, 0);
      polls++;
      if (polls > 8) begin
        fail("SWAP_PENDING stays set while idle");
        break;
      end
    end while (status[1]);
    if (status[2] !== !previous)
      fail($sformatf("STATUS.ACTIVE %b after a swap from copy %b", status[2], previous));
  endtask

  task automatic wait_bist_done();
    logic [31:0] value;
    int polls;
    polls = 0;
    do begin
      wait_apb(20);
      read_register(ADDRESS_BIST, value, 0);
      polls++;
      if (polls > 100) begin
        fail("BIST never finished");
        break;
      end
    end while (value[0]);
    if (value !== 32'h2)
      fail($sformatf("BIST ended with %h, expected DONE alone", value));
  endtask

  // Loads a whole new table for one spacing into the shadow copy and makes it active.
  task automatic prepare_table(input int spacing, input bit cubic_mode);
    random_anchors();
    random_weights();
    load_anchors(0, last_anchor(spacing, 1'b1));
    load_weights();
    set_mode(spacing, cubic_mode);
    swap_when_idle();
  endtask

  task automatic expect_checked(input int count);
    if (symbols_checked != count)
      fail($sformatf("%0d symbols checked against the reference, expected %0d", symbols_checked, count));
  endtask

  task automatic stop_and_idle();
    wait_source_empty();
    while (in_symbol || full_count > 0)
      @(negedge core_clk);
    set_run(1'b0);
    wait_idle();
  endtask

  // TEST WORKLOAD
  task automatic test_workload();
    int base;
    longint interval;
    longint worst;
    real peak_from;
    real peak_to;

    prepare_table(4, 1'b1);
    base = symbols_started;
    repeat (2) begin
      send_symbol();
    end
    wait_full(2);
    set_run(1'b1);
    repeat (4) begin
      send_symbol();
    end

    wait_tone(base + 2, 100);
    expect_read(ADDRESS_ERROR, 32'h0);
    expect_read(ADDRESS_STATUS, 32'h4);
    wait_done(base + 6);

    // throughput and power window
    worst = 0;
    for (int symbol = base + 1; symbol < base + 6; symbol++) begin
      interval = tone0_cycle[symbol % 64] - tone0_cycle[(symbol - 1) % 64];
      if (interval != 2048)
        fail($sformatf("symbol %0d started %0d cycles after the previous one", symbol, interval));
      if (interval > worst)
        worst = interval;
    end
    peak_from = tone0_time[(base + 1) % 64];
    peak_to = last_pulse_time + core_period / 2.0;
    $display("FIGURE cycles_per_symbol %0d", worst);
    $display("FIGURE peak_from_ns %0d", $rtoi(peak_from));
    $display("FIGURE peak_to_ns %0d", $rtoi(peak_to) + 1);

    set_run(1'b0);
    wait_idle();
    expect_read(ADDRESS_ERROR, 32'h2);
    write_register(ADDRESS_ERROR, 32'h3, 0);
    expect_read(ADDRESS_ERROR, 32'h0);
    expect_checked(6);
  endtask

  // TEST SPACING
  task automatic test_spacing();
    int spacing;
    int anchor;
    int element;
    int checked;

    checked = 0;
    for (int index = 0; index < 3; index++) begin
      spacing = 4 << index;

      // cubic, from a fresh table
      random_anchors();
      random_weights();
      load_anchors(0, last_anchor(spacing, 1'b1));
      repeat (4) begin
        anchor = $urandom % (last_anchor(spacing, 1'b1) + 1);
        element = $urandom % 16;
        expect_read(anchor_address(anchor, element), drawn[anchor][element]);
      end
      load_weights();
      set_mode(spacing, 1'b1);
      swap_when_idle();
      send_symbol();
      set_run(1'b1);
      stop_and_idle();
      checked++;

      // linear, same anchors, new weights with live outer taps
      random_weights();
      load_weights();
      set_mode(spacing, 1'b0);
      send_symbol();
      set_run(1'b1);
      stop_and_idle();
      checked++;
    end
    expect_checked(checked);
  endtask

  // TEST GOLDEN
  logic [127:0] golden [0:2047];

  task automatic test_golden();
    string names [3];
    symbol_t tones;
    output_t reference;
    tone_item_t item;
    int spacing;
    bit cubic_mode;
    int count;
    int position;
    int mismatches;

    names[0] = "tests/cases/golden_s4_cubic.hex";
    names[1] = "tests/cases/golden_s8_linear.hex";
    names[2] = "tests/cases/golden_s16_cubic.hex";
    for (int index = 0; index < 3; index++) begin
      for (int word = 0; word < 2048; word++)
        golden[word] = '0;
      $readmemh(names[index], golden);
      spacing = int'(golden[0][31:0]);
      cubic_mode = golden[0][32];
      count = int'(golden[0][95:64]);
      if (!(spacing == 4 || spacing == 8 || spacing == 16) || count != TONES / spacing + 3) begin
        fail($sformatf("%s has header %h", names[index], golden[0]));
        continue;
      end

      // unpack the case
      random_anchors();
      position = 1;
      for (int anchor = 0; anchor < count; anchor++)
        for (int element = 0; element < 16; element++) begin
          drawn[anchor][element] = golden[position][31:0];
          position++;
        end
      for (int row = 0; row < 16; row++)
        for (int tap = 0; tap < 4; tap++) begin
          drawn_weights[row][tap] = golden[position][15:0];
          position++;
        end
      for (int tone = 0; tone < TONES; tone++)
        tones[tone] = golden[position + tone][95:0];
      position += TONES;

      // the bench reference against the Python model
      precode_symbol(drawn, drawn_weights, spacing, cubic_mode, tones, reference);
      mismatches = 0;
      for (int tone = 0; tone < TONES; tone++)
        if (reference[tone] !== golden[position + tone]) begin
          if (mismatches < 4)
            fail($sformatf("%s tone %0d: reference %h, golden %h", names[index], tone, reference[tone], golden[position + tone]));
          mismatches++;
        end
      $display("%s: %0d of %0d tones differ from the bench reference", names[index], mismatches, TONES);

      // the design against both
      load_anchors(0, count - 1);
      load_weights();
      set_mode(spacing, cubic_mode);
      swap_when_idle();
      for (int tone = 0; tone < TONES; tone++) begin
        item.first = tone == 0;
        item.random = 1'b0;
        item.data = tones[tone];
        item.gap = '0;
        item.hold = '0;
        source_queue.push_back(item);
      end
      set_run(1'b1);
      stop_and_idle();
    end
    expect_checked(3);
  endtask

  // TEST REGS
  task automatic test_regs();
    logic [13:0] unmapped [10];
    logic [31:0] value;
    logic [31:0] data;
    int element;
    int base;

    // reset values
    expect_read(ADDRESS_ID, ID_VALUE);
    expect_read(ADDRESS_CTRL, 32'h0);
    expect_read(ADDRESS_MODE, 32'h0);
    expect_read(ADDRESS_STATUS, 32'h1);
    expect_read(ADDRESS_SWAP, 32'h0);
    expect_read(ADDRESS_BIST, 32'h0);
    expect_read(ADDRESS_ERROR, 32'h0);
    for (int row = 0; row < 16; row++)
      for (int tap = 0; tap < 4; tap++)
        expect_read(weight_address(row, tap), 32'h0);

    // byte address bits are ignored
    expect_read(14'h0003, ID_VALUE);
    write_register(weight_address(0, 1) | 14'h2, 32'hffff_abcd, 0);
    expect_read(weight_address(0, 1), 32'h0000_abcd);

    // CTRL, and the writes that need IDLE
    write_register(ADDRESS_CTRL, 32'hffff_fffe, 0);
    expect_read(ADDRESS_CTRL, 32'h0);
    write_register(ADDRESS_CTRL, 32'hffff_ffff, 0);
    expect_read(ADDRESS_CTRL, 32'h1);
    expect_read(ADDRESS_STATUS, 32'h0);
    write_register(ADDRESS_MODE, 32'h11, 1);
    write_register(weight_address(3, 2), 32'h1234, 1);
    write_register(ADDRESS_BIST, 32'h1, 1);
    write_register(ADDRESS_BIST, 32'hffff_fffe, 0);
    expect_read(ADDRESS_BIST, 32'h0);
    expect_read(ADDRESS_MODE, 32'h0);
    expect_read(weight_address(3, 2), 32'h0);
    write_register(ADDRESS_CTRL, 32'h0, 0);
    wait_idle();
    expect_read(ADDRESS_ERROR, 32'h0);

    // MODE
    for (int code = 0; code < 3; code++)
      for (int cubic_mode = 0; cubic_mode < 2; cubic_mode++) begin
        data = 32'($urandom);
        data[1:0] = 2'(code);
        data[4] = 1'(cubic_mode);
        write_register(ADDRESS_MODE, data, 0);
        expect_read(ADDRESS_MODE, {27'h0, 1'(cubic_mode), 2'b00, 2'(code)});
      end
    write_register(ADDRESS_MODE, 32'hffff_ffef, 1);
    expect_read(ADDRESS_MODE, 32'h12);

    // WEIGHT
    for (int row = 0; row < 16; row++)
      for (int tap = 0; tap < 4; tap++)
        write_register(weight_address(row, tap), 32'($urandom), 0);
    for (int row = 0; row < 16; row++)
      for (int tap = 0; tap < 4; tap++)
        expect_read(weight_address(row, tap), {16'h0, weights[row][tap]});

    // read-only registers
    write_register(ADDRESS_ID, 32'h0, 1);
    expect_read(ADDRESS_ID, ID_VALUE);
    write_register(ADDRESS_STATUS, 32'hffff_ffff, 1);
    expect_read(ADDRESS_STATUS, 32'h1);

    // SWAP
    write_register(ADDRESS_SWAP, 32'hffff_fffe, 0);
    expect_read(ADDRESS_STATUS, 32'h1);
    expect_read(ADDRESS_SWAP, 32'h0);
    swap_when_idle();
    expect_read(ADDRESS_STATUS, 32'h5);
    expect_read(ADDRESS_SWAP, 32'h0);

    // ERROR
    write_register(ADDRESS_ERROR, 32'hffff_ffff, 0);
    expect_read(ADDRESS_ERROR, 32'h0);
    send_random(3, 1'b0);
    wait_source_empty();
    wait_core(4);
    expect_read(ADDRESS_ERROR, 32'h1);
    write_register(ADDRESS_ERROR, 32'h2, 0);
    expect_read(ADDRESS_ERROR, 32'h1);
    write_register(ADDRESS_ERROR, 32'h1, 0);
    expect_read(ADDRESS_ERROR, 32'h0);

    // unmapped addresses
    unmapped = '{14'h001c, 14'h0020, 14'h0040, 14'h0100, 14'h0800, 14'h0ffc, 14'h1100, 14'h1104, 14'h1800, 14'h1ffc};
    foreach (unmapped[index]) begin
      read_register(unmapped[index], value, 1);
      write_register(unmapped[index], 32'hffff_ffff, 1);
    end
    expect_read(ADDRESS_CTRL, 32'h0);
    expect_read(ADDRESS_ERROR, 32'h0);
    expect_read(weight_address(15, 3), {16'h0, weights[15][3]});

    // ANCHOR, every anchor and every element position
    random_anchors();
    for (int anchor = 0; anchor < 128; anchor++) begin
      write_register(anchor_address(anchor, anchor % 16), drawn[anchor][anchor % 16], 0);
      element = (5 * anchor + 3) % 16;
      write_register(anchor_address(anchor, element), drawn[anchor][element], 0);
    end
    for (int element_index = 0; element_index < 16; element_index++) begin
      write_register(anchor_address(0, element_index), drawn[0][element_index], 0);
      write_register(anchor_address(127, element_index), drawn[127][element_index], 0);
    end
    for (int anchor = 0; anchor < 128; anchor++) begin
      expect_read(anchor_address(anchor, anchor % 16), drawn[anchor][anchor % 16]);
      element = (5 * anchor + 3) % 16;
      expect_read(anchor_address(anchor, element), drawn[anchor][element]);
    end
    for (int element_index = 0; element_index < 16; element_index++) begin
      expect_read(anchor_address(0, element_index), drawn[0][element_index]);
      expect_read(anchor_address(127, element_index), drawn[127][element_index]);
    end

    // ANCHOR refused while a swap is pending
    set_mode(16, 1'b1);
    base = symbols_started;
    repeat (2) begin
      send_symbol();
    end
    set_run(1'b1);
    wait_tone(base, 40);
    write_register(ADDRESS_SWAP, 32'h1, 0);
    expect_read(ADDRESS_STATUS, 32'h6);
    write_register(anchor_address(7, 2), 32'h1111_2222, 1);
    read_register(anchor_address(7, 2), value, 1);
    wait_tone(base + 1, 10);
    expect_read(ADDRESS_STATUS, 32'h0);
    read_register(anchor_address(7, 2), value, 0);
    stop_and_idle();

    // BIST and its refusals
    write_register(ADDRESS_BIST, 32'h1, 0);
    write_register(ADDRESS_BIST, 32'h1, 1);
    write_register(ADDRESS_CTRL, 32'h1, 1);
    write_register(ADDRESS_CTRL, 32'h0, 0);
    write_register(anchor_address(7, 2), 32'h1111_2222, 1);
    read_register(anchor_address(7, 2), value, 1);
    expect_read(ADDRESS_STATUS, 32'h9);
    expect_read(ADDRESS_BIST, 32'h1);
    write_register(ADDRESS_MODE, 32'h1, 0);
    write_register(weight_address(2, 2), 32'h4000, 0);
    expect_read(ADDRESS_CTRL, 32'h0);
    wait_bist_done();
    expect_read(ADDRESS_STATUS, 32'h1);
    write_register(ADDRESS_BIST, 32'hffff_fffe, 0);
    expect_read(ADDRESS_BIST, 32'h2);

    // every access refused in core reset
    fork
      core_reset_pulse(600.0);
      begin
        wait_apb(1);
        read_register(ADDRESS_ID, value, 1);
        write_register(ADDRESS_CTRL, 32'h1, 1);
        read_register(ADDRESS_STATUS, value, 1);
      end
    join
    wait_apb(6);
    expect_read(ADDRESS_ID, ID_VALUE);
    expect_read(ADDRESS_CTRL, 32'h0);
    expect_read(ADDRESS_MODE, 32'h0);
    expect_read(ADDRESS_STATUS, 32'h1);
    expect_read(ADDRESS_BIST, 32'h0);
    expect_read(weight_address(2, 2), 32'h0);
  endtask

  // TEST SWAP
  task automatic test_swap();
    logic [31:0] first_values [11];
    logic [31:0] old_five [16];
    output_t wanted_output;
    logic [31:0] value;
    int last;
    int base;
    int differing;
    int tries;
    int settling;
    bit previous;

    // swap while idle, from the power-up contents of the copies
    last = last_anchor(16, 1'b1);
    prepare_table(16, 1'b1);
    for (int anchor = 0; anchor <= last; anchor++)
      first_values[anchor] = drawn[anchor][anchor % 16];
    expect_read(ADDRESS_STATUS, 32'h5);
    base = symbols_started;
    send_symbol();
    set_run(1'b1);
    wait_done(base + 1);

    // swap at a boundary while streaming
    random_anchors();
    load_anchors(0, last);
    base = symbols_started;
    send_symbol();
    send_symbol();
    wait_tone(base, 40);
    write_register(ADDRESS_SWAP, 32'h1, 0);
    expect_read(ADDRESS_STATUS, 32'h6);
    write_register(anchor_address(3, 0), 32'h5555_aaaa, 1);
    read_register(anchor_address(3, 0), value, 1);
    write_register(ADDRESS_SWAP, 32'h1, 0);
    expect_read(ADDRESS_STATUS, 32'h6);
    wait_tone(base + 1, 4);
    expect_read(ADDRESS_STATUS, 32'h0);
    for (int anchor = 0; anchor <= last; anchor += 2)
      expect_read(anchor_address(anchor, anchor % 16), first_values[anchor]);
    wait_done(base + 2);

    // two partial updates by the rule, then one that breaks it
    load_anchors(0, last);
    for (int element = 0; element < 16; element++)
      old_five[element] = drawn[5][element];
    base = symbols_started;
    repeat (4)
      send_symbol();

    wait_tone(base, 8);
    for (int element = 0; element < 16; element++)
      drawn[2][element] = 32'($urandom);
    load_anchors(2, 2);
    write_register(ADDRESS_SWAP, 32'h1, 0);

    wait_tone(base + 1, 8);
    for (int element = 0; element < 16; element++)
      drawn[5][element] = 32'($urandom);
    load_anchors(2, 2);
    load_anchors(5, 5);
    write_register(ADDRESS_SWAP, 32'h1, 0);

    wait_tone(base + 2, 8);
    for (int element = 0; element < 16; element++)
      drawn[8][element] = 32'($urandom);
    load_anchors(8, 8);
    write_register(ADDRESS_SWAP, 32'h1, 0);

    // the table software wanted against the one it built
    wait_tone(base + 3, 8);
    precode_symbol(drawn, weights, 16, 1'b1, current_tones, wanted_output);
    differing = 0;
    for (int tone = 0; tone < TONES; tone++)
      if (wanted_output[tone] !== expected[tone])
        differing++;
    for (int element = 0; element < 16; element++)
      if (copies[active][5][element] !== old_five[element] || copies[active][2][element] !== drawn[2][element])
        fail("bench: the active copy does not hold the table software built");
    if (differing == 0)
      fail("the last update shows no effect of the old anchor 5");
    $display("old anchor 5 came back and changed %0d tones of the last symbol", differing);
    wait_done(base + 4);
    set_run(1'b0);
    wait_idle();
    expect_checked(7);

    // two different tables, one in each copy
    random_anchors();
    load_anchors(0, last);
    swap_when_idle();
    random_anchors();
    load_anchors(0, last);

    // Anchor reads are retried from tone 123 until one is taken. The first try moves one apb_clk
    // period later at every boundary, so the accepted read sweeps the cycles after the toggle,
    // where a read taken too early would overwrite the old copy's last word of tone 127.
    base = symbols_started;
    repeat (25)
      send_symbol();
    set_run(1'b1);
    for (int boundary = 0; boundary < 12; boundary++) begin
      wait_tone(base + boundary, 60);
      write_register(ADDRESS_SWAP, 32'h1, 0);
      wait_tone(base + boundary, 123);
      wait_apb(boundary);
      tries = 0;
      do begin
        read_register(anchor_address(boundary % 4, (5 * boundary) % 14), value);
        tries++;
      end while (reply_error && tries < 40);
      if (reply_error)
        fail("no anchor read taken after the swap");
    end

    // STATUS polled across the toggle at the same sweep of phases. ACTIVE toggles four cycles
    // before SWAP_PENDING clears, and a read lands in that window at some boundary.
    settling = 0;
    for (int boundary = 12; boundary < 24; boundary++) begin
      wait_tone(base + boundary, 60);
      write_register(ADDRESS_SWAP, 32'h1, 0);
      previous = active;
      wait_tone(base + boundary, 123);
      wait_apb(boundary - 12);
      tries = 0;
      do begin
        read_register(ADDRESS_STATUS, value);
        tries++;
        if (value[2] != previous && value[1])
          settling++;
        if (value[2] == previous && !value[1])
          fail($sformatf("STATUS %h: the swap was lost", value));
      end while (value[2] == previous && tries < 40);
      while (value[1] && tries < 40) begin
        read_register(ADDRESS_STATUS, value);
        tries++;
      end
    end
    $display("%0d STATUS reads saw ACTIVE toggled with SWAP_PENDING set", settling);
    if (settling == 0)
      fail("no STATUS read saw ACTIVE toggled with SWAP_PENDING still set");
    wait_done(base + 25);
    set_run(1'b0);
    wait_idle();
    expect_checked(32);
  endtask

  // TEST RUNSTOP
  task automatic test_runstop();
    logic [31:0] value;
    int base;

    prepare_table(8, 1'b1);
    base = symbols_started;
    repeat (3) begin
      send_symbol();
    end
    set_run(1'b1);

    wait_tone(base, 100);
    write_register(ADDRESS_CTRL, 32'h0, 0);
    write_register(weight_address(4, 1), 32'h7fff, 1);
    write_register(ADDRESS_MODE, 32'h01, 1);
    write_register(ADDRESS_BIST, 32'h1, 1);
    expect_read(ADDRESS_STATUS, 32'h4);
    wait_done(base + 1);
    wait_full(2);
    wait_core(300);
    if (symbols_started != base + 1)
      fail("the sequencer went on after RUN was cleared");
    wait_idle();
    expect_read(ADDRESS_ERROR, 32'h0);

    random_weights();
    load_weights();
    set_mode(8, 1'b0);
    set_run(1'b1);
    wait_done(base + 3);
    set_run(1'b0);
    wait_idle();

    // a stop with nothing queued is no underrun
    write_register(ADDRESS_ERROR, 32'h3, 0);
    send_symbol();
    set_run(1'b1);
    wait_tone(base + 3, 60);
    set_run(1'b0);
    wait_idle();
    expect_read(ADDRESS_ERROR, 32'h0);

    // IDLE stays clear until the last tone is out, so STATUS is read at a sweep of phases
    for (int offset = 0; offset < 40; offset += 2) begin
      base = symbols_started;
      send_symbol();
      set_run(1'b1);
      wait_tone(base, 40);
      set_run(1'b0);
      wait_tone(base, TONES - 3);
      wait_core(offset);
      read_register(ADDRESS_STATUS, value);
      read_register(ADDRESS_STATUS, value);
      wait_idle();
    end
    expect_checked(24);
  endtask

  // TEST BIST
  task automatic test_bist();
    logic [31:0] value;
    int base;

    prepare_table(16, 1'b1);
    base = symbols_started;
    repeat (2) begin
      send_symbol();
    end
    set_run(1'b1);
    wait_tone(base, 20);
    write_register(ADDRESS_BIST, 32'h1, 1);
    wait_tone(base, 100);
    write_register(ADDRESS_CTRL, 32'h0, 0);
    write_register(ADDRESS_BIST, 32'h1, 1);
    send_random(60);
    wait_done(base + 1);
    wait_idle();
    wait_source_empty();
    if (full_count != 1 || fill_count != 60)
      fail($sformatf("bench: %0d full and %0d tones filled when BIST starts", full_count, fill_count));

    // start, and the refusals while it runs
    write_register(ADDRESS_BIST, 32'h1, 0);
    write_register(ADDRESS_BIST, 32'h1, 1);
    write_register(ADDRESS_CTRL, 32'h1, 1);
    write_register(anchor_address(2, 5), 32'h0bad_0bad, 1);
    read_register(anchor_address(2, 5), value, 1);
    expect_read(ADDRESS_STATUS, 32'h9 | (32'(active) << 2));
    expect_read(ADDRESS_BIST, 32'h1);
    send_random(TONES - 60, 1'b0);
    wait_bist_done();

    // the rest of the old symbol is discarded
    wait_source_empty();
    wait_core(4);
    expect_read(ADDRESS_ERROR, 32'h1);
    write_register(ADDRESS_ERROR, 32'h3, 0);

    // nothing old comes out, a new symbol is clean
    load_anchors(0, last_anchor(16, 1'b1));
    swap_when_idle();
    set_run(1'b1);
    wait_core(400);
    if (symbols_started != base + 1)
      fail("a symbol buffered ahead of BIST was sent");
    send_symbol();
    wait_done(base + 2);
    set_run(1'b0);
    wait_idle();

    // core reset in mid-BIST
    // This is the second March since reset, and it starts over a loaded table and symbol.
    // Its FAIL flags are read before the reset cuts it short.
    write_register(ADDRESS_BIST, 32'h1, 0);
    wait_core(1000);
    expect_read(ADDRESS_BIST, 32'h1);
    core_reset_pulse(CORE_RESET_MINIMUM);
    wait_apb(6);
    expect_read(ADDRESS_BIST, 32'h0);
    expect_read(ADDRESS_STATUS, 32'h1);
    prepare_table(16, 1'b1);
    send_symbol();
    set_run(1'b1);
    wait_done(base + 3);
    set_run(1'b0);
    wait_idle();

    // DONE stays clear after the reset, long past the length of a whole March
    expect_read(ADDRESS_BIST, 32'h0);
    expect_checked(3);
  endtask

  // TEST RESETS
  task automatic random_activity(input int accesses);
    logic [31:0] value;
    int choice;
    for (int index = 0; index < accesses; index++) begin
      choice = $urandom % 8;
      case (choice)
        0: read_register(14'($urandom % 8) << 2, value);
        1: read_register(weight_address($urandom % 16, $urandom % 4), value);
        2: read_register(anchor_address($urandom % 128, $urandom % 16), value);
        3: write_register(anchor_address($urandom % 128, $urandom % 16), 32'($urandom));
        4: if (run)
          write_register(weight_address($urandom % 16, $urandom % 4), 32'($urandom));
        5: if (run)
          write_register(ADDRESS_MODE, 32'($urandom));
        6: write_register(ADDRESS_ERROR, 32'($urandom));
        default: read_register(14'h1100 + 14'(4 * ($urandom % 64)), value);
      endcase
    end
  endtask

  task automatic random_traffic();
    repeat (2) begin
      send_symbol($urandom % 600);
    end
  endtask

  task automatic test_resets();
    logic [31:0] value;
    logic [31:0] data;
    int base;
    int done;
    int length;

    // first access after power-up at minimum reset lengths
    read_register(ADDRESS_ID, value);
    expect_read(ADDRESS_CTRL, 32'h0);
    expect_read(ADDRESS_STATUS, 32'h1);
    expect_read(ADDRESS_BIST, 32'h0);
    expect_read(ADDRESS_ERROR, 32'h0);

    // core reset in mid-symbol, the next symbol half filled
    prepare_table(16, 1'b1);
    base = symbols_started;
    send_symbol();
    send_symbol(1400);
    set_run(1'b1);
    wait_tone(base, 90);
    while (fill_count < 20)
      @(negedge core_clk);
    #($urandom_range(0, 7000) / 1000.0);
    fork
      core_reset_pulse(600.0);
      begin
        wait_apb(1);
        read_register(ADDRESS_ID, value, 1);
        write_register(ADDRESS_CTRL, 32'h1, 1);
      end
    join
    read_register(ADDRESS_STATUS, value);
    wait_source_empty();
    wait_core(4);
    expect_read(ADDRESS_ERROR, 32'h1);
    write_register(ADDRESS_ERROR, 32'h1, 0);
    expect_read(ADDRESS_CTRL, 32'h0);
    expect_read(ADDRESS_MODE, 32'h0);
    expect_read(ADDRESS_STATUS, 32'h1);
    expect_read(weight_address(0, 1), 32'h0);
    prepare_table(16, 1'b1);
    done = symbols_done;
    send_symbol();
    set_run(1'b1);
    wait_done(done + 1);

    // APB reset in mid-transfer while the core streams
    base = symbols_started;
    done = symbols_done;
    repeat (2) begin
      send_symbol();
    end
    wait_tone(base, 50);
    fork
      write_register(anchor_address(5, 3), 32'h1357_9bdf, 0);
      begin
        wait_apb(1);
        #(APB_PERIOD * $urandom_range(1, 3) + $urandom_range(0, 19000) / 1000.0);
        apb_reset_pulse(APB_RESET_MINIMUM);
      end
    join
    expect_read(ADDRESS_ID, ID_VALUE);
    expect_read(ADDRESS_CTRL, 32'h1);
    expect_read(ADDRESS_STATUS, 32'h4);
    wait_done(done + 2);
    set_run(1'b0);
    wait_idle();

    // core reset in each apb_clk cycle of a transfer
    write_register(weight_address(5, 0), 32'h2222, 0);
    length = last_access_cycles;
    for (int cycle = 0; cycle <= length; cycle++) begin
      fork
        write_register(weight_address(5, 0), 32'h0000_3333 + cycle, ANY);
        begin
          @(negedge apb_clk);
          #(APB_PERIOD / 2.0 + APB_PERIOD * cycle + $urandom_range(0, 19000) / 1000.0);
          core_reset_pulse(CORE_RESET_MINIMUM);
        end
      join
      wait_apb(6);
      expect_read(weight_address(5, 0), 32'h0);
      expect_read(ADDRESS_STATUS, 32'h1);
      data = 32'($urandom) & 32'hffff;
      write_register(weight_address(5, 1), data, 0);
      expect_read(weight_address(5, 1), data);
    end

    // minimum resets from a random state, alone and together
    for (int variant = 0; variant < 3; variant++) begin
      prepare_table(16, 1'b1);
      set_run(1'b1);
      random_traffic();
      wait_core(300 + $urandom % 1500);
      fork
        random_activity(12);
        begin
          #($urandom_range(0, 600000) / 1000.0);
          case (variant)
            0: core_reset_pulse(CORE_RESET_MINIMUM);
            1: apb_reset_pulse(APB_RESET_MINIMUM);
            default: fork
              core_reset_pulse(CORE_RESET_MINIMUM);
              apb_reset_pulse(APB_RESET_MINIMUM);
            join
          endcase
        end
      join
      read_register(ADDRESS_ID, value);
      wait_apb(6);
      expect_read(ADDRESS_ID, ID_VALUE);
      read_register(ADDRESS_STATUS, value);
      read_register(ADDRESS_CTRL, value);
      read_register(ADDRESS_ERROR, value);
      read_register(ADDRESS_MODE, value);
      if (variant == 1) begin
        stop_and_idle();
      end else begin
        wait_source_empty();
        wait_core(50);
        set_run(1'b0);
        wait_idle();
      end
    end

    // the slice works afterwards
    prepare_table(16, 1'b1);
    done = symbols_done;
    send_symbol();
    set_run(1'b1);
    wait_done(done + 1);
    set_run(1'b0);
    wait_idle();
  endtask

  // TEST FRAMING
  task automatic test_framing();
    longint last_pulse;
    int base;

    prepare_table(16, 1'b1);
    base = symbols_started;

    // tones without sym_first are discarded
    send_random(5, 1'b0);
    wait_source_empty();
    wait_core(4);
    expect_read(ADDRESS_ERROR, 32'h1);
    write_register(ADDRESS_ERROR, 32'h0, 0);
    expect_read(ADDRESS_ERROR, 32'h1);
    write_register(ADDRESS_ERROR, 32'h1, 0);
    expect_read(ADDRESS_ERROR, 32'h0);

    // a full symbol, then stray tones
    send_symbol();
    send_random(3, 1'b0);
    wait_source_empty();
    wait_core(4);
    expect_read(ADDRESS_ERROR, 32'h1);
    write_register(ADDRESS_ERROR, 32'h1, 0);
    expect_read(ADDRESS_ERROR, 32'h0);

    // a partial symbol one tone short, cut by a new one
    send_random(TONES - 1);
    wait_source_empty();
    wait_core(4);
    expect_read(ADDRESS_ERROR, 32'h0);
    send_symbol();
    wait_source_empty();
    wait_core(4);
    expect_read(ADDRESS_ERROR, 32'h1);
    write_register(ADDRESS_ERROR, 32'h1, 0);
    if (full_count != 2)
      fail($sformatf("bench: %0d full symbols, expected 2", full_count));
    set_run(1'b1);
    wait_done(base + 2);
    wait_core(20);
    expect_read(ADDRESS_ERROR, 32'h2);

    // underrun while the next symbol trickles in
    set_run(1'b0);
    wait_idle();
    write_register(ADDRESS_ERROR, 32'h3, 0);
    send_symbol();
    send_symbol(0, 20);
    wait_full(1);
    set_run(1'b1);
    wait_tone(base + 2, 64);
    expect_read(ADDRESS_ERROR, 32'h0);
    wait_done(base + 3);
    wait_core(100);
    expect_read(ADDRESS_ERROR, 32'h2);
    wait_done(base + 4);
    set_run(1'b0);
    wait_idle();
    expect_read(ADDRESS_ERROR, 32'h2);
    send_random(2, 1'b0);
    wait_source_empty();
    wait_core(4);
    expect_read(ADDRESS_ERROR, 32'h3);
    write_register(ADDRESS_ERROR, 32'h1, 0);
    expect_read(ADDRESS_ERROR, 32'h2);
    write_register(ADDRESS_ERROR, 32'h2, 0);
    expect_read(ADDRESS_ERROR, 32'h0);

    // a last transfer 16 cycles ahead of tone 127 is in time, one after it is late
    send_symbol();
    wait_full(1);
    send_random(TONES - 1);
    set_run(1'b1);
    wait_tone(base + 4, 0);
    last_pulse = tone0_cycle[(base + 4) % 64] + (TONES - 1) * TONE_CYCLES;
    send_tone_at(last_pulse - TONE_CYCLES);
    wait_tone(base + 5, 0);
    if (tone0_cycle[(base + 5) % 64] != last_pulse + TONE_CYCLES)
      fail("a symbol full 16 cycles ahead of the last pulse did not follow at once");
    send_random(TONES - 1);
    last_pulse = tone0_cycle[(base + 5) % 64] + (TONES - 1) * TONE_CYCLES;
    send_tone_at(last_pulse + 1);
    wait_done(base + 7);
    if (tone0_cycle[(base + 6) % 64] <= last_pulse + TONE_CYCLES)
      fail("a symbol full after the last pulse followed without a gap");
    set_run(1'b0);
    wait_idle();
    expect_read(ADDRESS_ERROR, 32'h2);
    write_register(ADDRESS_ERROR, 32'h2, 0);

    // both pairs busy holds sym_ready low
    repeat (3) begin
      send_symbol();
    end
    wait_full(2);
    wait_core(500);
    if (source_queue.size() != TONES - 1 || !holding)
      fail("bench: the third symbol was not held back");
    set_run(1'b1);
    wait_done(base + 10);
    set_run(1'b0);
    wait_idle();
    expect_checked(10);
  endtask

  // TEST PASSTHROUGH
  task automatic test_passthrough();
    wait_core(50);
    pattern_mode = 1;
    wait_core(40);
    pattern_mode = 2;
    wait_core(300);
    pattern_mode = 0;
    core_reset_pulse(500.0);
    wait_core(20);
    repeat (4) begin
      #($urandom_range(0, 7000) / 1000.0);
      core_reset_pulse(CORE_RESET_MINIMUM);
      wait_core($urandom % 30);
    end
    fork
      core_reset_pulse(300.0);
      apb_reset_pulse(200.0);
    join
    wait_core(400);
    expect_read(ADDRESS_ID, ID_VALUE);
    if (pt_checks < 900)
      fail($sformatf("only %0d pass-through checks", pt_checks));
  endtask

  // TEST TESTMODE
  task automatic test_testmode();
    logic [135:0] held;
    logic [135:0] pattern;

    // state for the test-mode reset to clear
    send_random(2, 1'b0);
    wait_source_empty();
    wait_core(4);
    expect_read(ADDRESS_ERROR, 32'h1);
    write_register(weight_address(6, 2), 32'h1234, 0);
    set_mode(8, 1'b1);

    // Switch while core_clk and apb_clk are both low, so that no group sees a stray edge.
    core_checks = 1'b0;
    @(negedge apb_clk);
    @(negedge core_clk);
    #0.1;
    test_mode = 1'b1;
    scan_in = '0;
    scan_running = 1'b1;

    // resets from the ports
    fork
      core_reset_pulse(CORE_RESET_MINIMUM);
      apb_reset_pulse(APB_RESET_MINIMUM);
    join
    wait_apb(6);
    expect_read(ADDRESS_ID, ID_VALUE);
    expect_read(ADDRESS_STATUS, 32'h1);
    expect_read(ADDRESS_ERROR, 32'h0);
    expect_read(ADDRESS_MODE, 32'h0);
    expect_read(weight_address(6, 2), 32'h0);

    // weight rows of every group
    random_weights();
    load_weights();
    for (int row = 0; row < 16; row++)
      for (int tap = 0; tap < 4; tap++)
        expect_read(weight_address(row, tap), {16'h0, drawn_weights[row][tap]});

    // MODE
    for (int code = 0; code < 3; code++)
      for (int cubic_mode = 0; cubic_mode < 2; cubic_mode++) begin
        set_mode(4 << code, 1'(cubic_mode));
        expect_read(ADDRESS_MODE, {27'h0, 1'(cubic_mode), 2'b00, 2'(code)});
      end
    write_register(ADDRESS_MODE, 32'h3, 1);
    expect_read(ADDRESS_MODE, 32'h12);

    // CTRL
    set_run(1'b1);
    expect_read(ADDRESS_CTRL, 32'h1);
    expect_read(ADDRESS_STATUS, 32'h0);
    write_register(weight_address(9, 1), 32'h5555, 1);
    set_run(1'b0);
    expect_read(ADDRESS_CTRL, 32'h0);
    wait_idle();

    // ERROR
    write_register(ADDRESS_ERROR, 32'hffff_ffff, 0);
    expect_read(ADDRESS_ERROR, 32'h0);

    // core_clk alone moves nothing
    scan_running = 1'b0;
    #(APB_PERIOD + 1.0);
    held = pt_out;
    repeat (40) begin
      @(negedge core_clk);
      if (pt_out !== held)
        fail($sformatf("test mode: pt_out moved to %h on core_clk", pt_out));
      pattern = pass_pattern();
      scan_history[0] = pattern;
      pt_scan_in <= pattern;
    end

    // the groups kept their contents
    scan_running = 1'b1;
    for (int row = 0; row < 16; row++)
      expect_read(weight_address(row, row % 4), {16'h0, drawn_weights[row][row % 4]});
    expect_read(ADDRESS_MODE, 32'h12);
    if (scan_checks < 500)
      fail($sformatf("only %0d pass-through checks in test mode", scan_checks));
  endtask

  // MAIN
  initial begin
    real watchdog;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", core_period));
    if (!$value$plusargs("seed=%d", seed))
      for (int index = 0; index < test_name.len(); index++)
        seed = seed * 31 + int'(test_name[index]);
    void'($urandom(seed));
    apb_phase = $urandom_range(1, 19999) / 1000.0;
    pt_history[0] = '0;
    pt_history[1] = '0;
    model_core_reset();
    core_resets = 0;
    $display("test %s seed %0d core period %0.4f ns apb phase %0.3f ns", test_name, seed, core_period, apb_phase);

    watchdog = test_name == "passthrough" ? 100_000.0 : 1_000_000.0;

    fork
      forever begin
        #(core_period / 2.0);
        core_clk = ~core_clk;
      end
      begin
        #(apb_phase);
        forever begin
          #(APB_PERIOD / 2.0);
          apb_clk = ~apb_clk;
        end
      end
      begin
        #(watchdog);
        $display("BENCH FAIL watchdog at %0.0f ns in test %s", $realtime, test_name);
        $finish;
      end
    join_none

    if (test_name == "resets")
      power_up(CORE_RESET_MINIMUM, APB_RESET_MINIMUM);
    else
      power_up(200.0 + $urandom_range(0, 20), 100.0 + $urandom_range(0, 20));
    if (test_name != "resets")
      wait_apb(6);

    case (test_name)
      "workload": test_workload();
      "spacing": test_spacing();
      "golden": test_golden();
      "regs": test_regs();
      "swap": test_swap();
      "runstop": test_runstop();
      "bist": test_bist();
      "resets": test_resets();
      "framing": test_framing();
      "passthrough": test_passthrough();
      "testmode": test_testmode();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    wait_core(40);
    finish_bench();
  end

endmodule
