// Register file, weight table and anchor access of the precoder slice.
module vpc_regs (
  input  logic        clk,
  input  logic        clk_table,
  input  logic        clk_table_low,          // rows 0 and 1
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        request_valid,
  input  logic        request_write,
  input  logic [13:0] request_addr,
  input  logic [31:0] request_wdata,
  output logic        response_valid,
  output logic [31:0] response_rdata,
  output logic        response_error,

  output logic        run,
  output logic [1:0]  spacing,
  output logic        cubic,
  output logic        swap_request,
  input  logic        idle,
  input  logic        swap_pending,
  input  logic        active_copy,

  output logic        bist_start,
  input  logic        bist_busy,
  input  logic        bist_done,
  input  logic [11:0] bist_fail_macro,

  input  logic        frame_error,
  input  logic        underrun,

  output logic        access_valid,
  output logic        access_write,
  output logic [1:0]  access_bank,
  output logic [7:0]  access_addr,
  output logic        access_half,
  output logic [31:0] access_wdata,
  input  logic [31:0] access_rdata,

  input  logic        weight_load,
  input  logic [15:0] weight_row_select,      // one-hot table row
  input  logic [15:0] weight_tap_select,      // bank b takes tap t with bit 4b+t
  output logic [63:0] weight                  // bank b in [16b+15:16b]
);

  localparam logic [31:0] ID = 32'h5650_4301;

  localparam logic [2:0] ADDR_ID     = 3'd0;
  localparam logic [2:0] ADDR_CTRL   = 3'd1;
  localparam logic [2:0] ADDR_MODE   = 3'd2;
  localparam logic [2:0] ADDR_STATUS = 3'd3;
  localparam logic [2:0] ADDR_SWAP   = 3'd4;
  localparam logic [2:0] ADDR_BIST   = 3'd5;
  localparam logic [2:0] ADDR_ERROR  = 3'd6;

  // DECODE
  logic [2:0] register;
  logic       is_register;
  logic       is_weight;
  logic       is_anchor;
  logic [3:0] table_row;
  logic [1:0] table_tap;
  logic       start_bit;

  assign register = request_addr[4:2];
  assign is_register = request_addr[13:5] == 9'd0 && register != 3'd7;
  assign is_weight = request_addr[13:8] == 6'h10;
  assign is_anchor = request_addr[13];
  assign table_row = request_addr[7:4];
  assign table_tap = request_addr[3:2];
  assign start_bit = request_wdata[0];

  // REFUSALS
  logic refused;

  always_comb begin
    refused = 1'b0;
    if (is_anchor) begin
      refused = swap_pending || bist_busy;
    end else if (is_weight) begin
      refused = request_write && !idle;
    end else if (!is_register) begin
      refused = 1'b1;
    end else if (request_write) begin
      case (register)
        ADDR_ID:     refused = 1'b1;
        ADDR_STATUS: refused = 1'b1;
        ADDR_CTRL:   refused = start_bit && bist_busy;
        ADDR_MODE:   refused = request_wdata[1:0] == 2'd3 || !idle;
        ADDR_BIST:   refused = start_bit && (!idle || bist_busy);
        default:     refused = 1'b0;
      endcase
    end
  end

  logic accepted;
  logic register_write;
  logic table_write;

  assign accepted = request_valid && !refused;
  assign register_write = accepted && request_write && is_register;
  assign table_write = accepted && request_write && is_weight;

  // CONTROL REGISTERS
  logic       frame_flag;
  logic       underrun_flag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run <= 1'b0;
      spacing <= 2'd0;
      cubic <= 1'b0;
    end else if (register_write) begin
      if (register == ADDR_CTRL) begin
        run <= request_wdata[0];
      end
      if (register == ADDR_MODE) begin
        spacing <= request_wdata[1:0];
        cubic <= request_wdata[4];
      end
    end
  end

  assign swap_request = register_write && register == ADDR_SWAP && start_bit;
  assign bist_start = register_write && register == ADDR_BIST && start_bit;

  // Set wins over a clear in the same cycle, so no event is lost.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_flag <= 1'b0;
      underrun_flag <= 1'b0;
    end else begin
      if (frame_error) begin
        frame_flag <= 1'b1;
      end else if (register_write && register == ADDR_ERROR && request_wdata[0]) begin
        frame_flag <= 1'b0;
      end
      if (underrun) begin
        underrun_flag <= 1'b1;
      end else if (register_write && register == ADDR_ERROR && request_wdata[1]) begin
        underrun_flag <= 1'b0;
      end
    end
  end

  // WEIGHT TABLE
  logic [63:0] weight_table [16];             // tap t in [16t+15:16t]
  logic [15:0] row_clk;
  logic [15:0] row_write;

  // Each row's clock gates are enabled from a register of their own, one cycle after the
  // request, because the request decode could not reach every gate copy within the cycle.
  // The request's address and data are held until the handshake ends, well after that cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_write <= 16'd0;
    end else begin
      for (int row = 0; row < 16; row++) begin
        row_write[row] <= table_write && table_row == 4'(row);
      end
    end
  end

  // Rows 0 and 1 shift with the interpolator's group and row 2 with the register file, which
  // keeps the four scan groups within 5% of each other.
  for (genvar row = 0; row < 16; row++) begin : g_table
    logic row_source_clk;

    if (row < 2) begin : g_low
      assign row_source_clk = clk_table_low;
    end else if (row == 2) begin : g_register
      assign row_source_clk = clk;
    end else begin : g_table_clock
      assign row_source_clk = clk_table;
    end

    vpc_clock_gate u_gate (
      .clk         (row_source_clk),
      .enable      (row_write[row]),
      .test_enable (scan_en),
      .gated_clk   (row_clk[row])
    );

    logic [63:0] entry;

    always_ff @(posedge row_clk[row] or negedge rst_n) begin
      if (!rst_n) begin
        entry <= 64'd0;
      end else begin
        for (int tap = 0; tap < 4; tap++) begin
          if (table_tap == 2'(tap)) begin
            entry[16*tap +: 16] <= request_wdata[15:0];
          end
        end
      end
    end

    assign weight_table[row] = entry;
  end

  // BANK WEIGHTS
  logic weight_clk;

  vpc_clock_gate u_weight_gate (
    .clk         (clk_table),
    .enable      (weight_load),
    .test_enable (scan_en),
    .gated_clk   (weight_clk)
  );

  logic [63:0] row_weights;

  always_comb begin
    row_weights = 64'd0;
    for (int row = 0; row < 16; row++) begin
      row_weights = row_weights | (weight_table[row] & {64{weight_row_select[row]}});
    end
  end

  always_ff @(posedge weight_clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      logic [15:0] bank_weight;
      bank_weight = 16'd0;
      for (int tap = 0; tap < 4; tap++) begin
        bank_weight = bank_weight | (row_weights[16*tap +: 16] & {16{weight_tap_select[4*bank+tap]}});
      end
      weight[16*bank +: 16] <= bank_weight;
    end
  end

  // ANCHOR ACCESS
  assign access_valid = accepted && is_anchor;
  assign access_write = request_write;
  assign access_bank = request_addr[7:6];
  assign access_addr = {request_addr[12:8], request_addr[5:3]};
  assign access_half = request_addr[2];
  assign access_wdata = request_wdata;

  // RESPONSE
  logic [3:0] anchor_wait;
  logic [3:0] anchor_read;
  logic [31:0] read_data;
  logic [63:0] table_entry;

  assign table_entry = weight_table[table_row];

  always_comb begin
    read_data = 32'd0;
    if (is_weight) begin
      case (table_tap)
        2'd0:    read_data = {16'd0, table_entry[15:0]};
        2'd1:    read_data = {16'd0, table_entry[31:16]};
        2'd2:    read_data = {16'd0, table_entry[47:32]};
        default: read_data = {16'd0, table_entry[63:48]};
      endcase
    end else begin
      case (register)
        ADDR_ID:     read_data = ID;
        ADDR_CTRL:   read_data = {31'd0, run};
        ADDR_MODE:   read_data = {27'd0, cubic, 2'd0, spacing};
        ADDR_STATUS: read_data = {28'd0, bist_busy, active_copy, swap_pending, idle};
        ADDR_BIST:   read_data = {4'd0, bist_fail_macro, 13'd0, bist_fail_macro != 12'd0, bist_done, bist_busy};
        ADDR_ERROR:  read_data = {30'd0, underrun_flag, frame_flag};
        default:     read_data = 32'd0;
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      anchor_wait <= 4'd0;
      anchor_read <= 4'd0;
      response_valid <= 1'b0;
    end else begin
      anchor_wait <= {anchor_wait[2:0], access_valid};
      anchor_read <= {anchor_read[2:0], access_valid && !request_write};
      response_valid <= (request_valid && !access_valid) || anchor_wait[3];
    end
  end

  // An anchor access is answered five cycles after its request, once the column's read-back register holds the word.
  always_ff @(posedge clk) begin
    if (anchor_wait[3]) begin
      response_rdata <= anchor_read[3] ? access_rdata : 32'd0;
      response_error <= 1'b0;
    end else if (request_valid) begin
      response_rdata <= (refused || request_write) ? 32'd0 : read_data;
      response_error <= refused;
    end
  end

endmodule
