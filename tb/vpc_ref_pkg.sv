`ifndef VPC_REF_PKG_SV
`define VPC_REF_PKG_SV

package vpc_ref_pkg;

  localparam int TONES = 128;

  // CORE RESET FOR THE MACRO MODELS
  int core_reset_falls = 0;
  bit core_reset_low = 1'b0;

  typedef logic [31:0] anchor_table_t [128][16];  // APB words, I in [15:0]
  typedef logic [15:0] weight_table_t [16][4];
  typedef logic [95:0] symbol_t [TONES];
  typedef logic [127:0] output_t [TONES];

  // ROUNDING AND SATURATION
  function automatic logic [15:0] round_saturate(input longint value);
    longint rounded;
    rounded = (value + 64'sd8192) >>> 14;
    if (rounded > 64'sd32767)
      return 16'h7fff;
    if (rounded < -64'sd32768)
      return 16'h8000;
    return rounded[15:0];
  endfunction

  function automatic longint signed16(input logic [15:0] value);
    return longint'($signed(value));
  endfunction

  function automatic longint signed12(input logic [11:0] value);
    return longint'($signed(value));
  endfunction

  function automatic bit tap_used(input int tap, input bit cubic);
    return cubic || tap == 1 || tap == 2;
  endfunction

  // ANCHORS A BAND NEEDS
  function automatic int first_anchor(input bit cubic);
    return cubic ? 0 : 1;
  endfunction

  function automatic int last_anchor(input int spacing, input bit cubic);
    return cubic ? TONES / spacing + 2 : TONES / spacing + 1;
  endfunction

  // Tables go by reference and loops carry unroll_disable, because Verilator inlines these
  // functions at every call and would otherwise expand each copy and loop statement by statement.

  // ONE TONE
  function automatic logic [127:0] precode_tone(const ref anchor_table_t anchors, const ref weight_table_t weights,
                                                input int spacing, input bit cubic, input int tone,
                                                input logic [95:0] vector);
    int segment;
    int row;
    longint sum;
    longint real_sum;
    longint imag_sum;
    longint coefficient_real;
    longint coefficient_imag;
    longint symbol_real;
    longint symbol_imag;
    logic [15:0] coefficient [16][2];
    logic [127:0] result;

    segment = tone / spacing;
    row = (tone % spacing) * (16 / spacing);

    // INTERPOLATION
    /*verilator unroll_disable*/
    for (int element = 0; element < 16; element++) begin
      for (int part = 0; part < 2; part++) begin
        sum = 0;
        for (int tap = 0; tap < 4; tap++) begin
          if (tap_used(tap, cubic))
            sum += signed16(weights[row][tap]) * signed16(anchors[segment + tap][element][16 * part +: 16]);
        end
        coefficient[element][part] = round_saturate(sum);
      end
    end

    // MATRIX PRODUCT
    /*verilator unroll_disable*/
    for (int r = 0; r < 4; r++) begin
      real_sum = 0;
      imag_sum = 0;
      for (int c = 0; c < 4; c++) begin
        coefficient_real = signed16(coefficient[4 * r + c][0]);
        coefficient_imag = signed16(coefficient[4 * r + c][1]);
        symbol_real = signed12(vector[24 * c +: 12]);
        symbol_imag = signed12(vector[24 * c + 12 +: 12]);
        real_sum += coefficient_real * symbol_real - coefficient_imag * symbol_imag;
        imag_sum += coefficient_real * symbol_imag + coefficient_imag * symbol_real;
      end
      result[32 * r +: 16] = round_saturate(real_sum);
      result[32 * r + 16 +: 16] = round_saturate(imag_sum);
    end
    return result;
  endfunction

  // WHOLE SYMBOL
  function automatic void precode_symbol(const ref anchor_table_t anchors, const ref weight_table_t weights,
                                         input int spacing, input bit cubic, const ref symbol_t tones,
                                         ref output_t outputs);
    for (int tone = 0; tone < TONES; tone++)
      outputs[tone] = precode_tone(anchors, weights, spacing, cubic, tone, tones[tone]);
  endfunction

endpackage

`endif
