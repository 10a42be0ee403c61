module pmc_hfilter_column
  import pmc_pkg::*;
(
  input  logic                           clk,
  input  logic                           reset,
  input  logic                           scan_en,

  input  logic                           pass_load_m,
  input  logic                           lane_active_m,
  input  logic [1:0]                     component_m,
  input  logic [1:0]                     x_frac_m,

  input  logic                           lane_valid_l,
  input  logic [TAPS*SAMPLE_BITS-1:0]    samples_l,

  output logic signed [INTER_BITS-1:0]   h_off_h2
);

  // luma and chroma quarters 1 and 2, then the full-sample copy. quarter 3
  // runs the quarter 1 filter on the reversed window.
  localparam int MODES = 5;
  localparam int CHROMA_MODE = 2;
  localparam int FULL_MODE = 4;
  localparam int WIDTH = 20;

  // ITU-T H.265 section 8.5.3.3.3, luma and chroma sample interpolation
  localparam int LUMA [2][TAPS] = '{
    '{-1, 4, -10, 58, 17, -5, 1, 0},
    '{-1, 4, -11, 40, 40, -11, 4, -1}
  };

  localparam int CHROMA [2][4] = '{
    '{-4, 54, 16, -2},
    '{-4, 36, 36, -4}
  };

  // the copy of the full-sample position enters the tree as tap 3 times 64
  function automatic int coefficient(int mode, int tap);
    int value;
    value = 0;
    if (mode < CHROMA_MODE) begin
      value = LUMA[mode][tap];
    end else if (mode < FULL_MODE) begin
      if (tap >= 2 && tap < 6) begin
        value = CHROMA[mode-CHROMA_MODE][tap-2];
      end
    end else if (tap == 3) begin
      value = 64;
    end
    return value;
  endfunction

  // signed digits of a coefficient, highest first, so that the digits
  // sharing a row have close weights
  function automatic int digit_count(int value);
    int remainder;
    int count;
    remainder = value;
    count = 0;
    for (int position = 0; position < 10; position++) begin
      if (remainder[0]) begin
        if (remainder[1]) begin
          remainder = remainder + 1;
        end else begin
          remainder = remainder - 1;
        end
        count = count + 1;
      end
      remainder = remainder >>> 1;
    end
    return count;
  endfunction

  function automatic int digit_shift(int value, int index);
    int remainder;
    int count;
    int shift;
    remainder = value;
    count = digit_count(value) - 1;
    shift = 0;
    for (int position = 0; position < 10; position++) begin
      if (remainder[0]) begin
        if (remainder[1]) begin
          remainder = remainder + 1;
        end else begin
          remainder = remainder - 1;
        end
        if (count == index) begin
          shift = position;
        end
        count = count - 1;
      end
      remainder = remainder >>> 1;
    end
    return shift;
  endfunction

  function automatic bit digit_negative(int value, int index);
    int remainder;
    int count;
    bit negative;
    remainder = value;
    count = digit_count(value) - 1;
    negative = 1'b0;
    for (int position = 0; position < 10; position++) begin
      if (remainder[0]) begin
        if (count == index) begin
          negative = remainder[1];
        end
        if (remainder[1]) begin
          remainder = remainder + 1;
        end else begin
          remainder = remainder - 1;
        end
        count = count - 1;
      end
      remainder = remainder >>> 1;
    end
    return negative;
  endfunction

  function automatic logic [MODES-1:0] tap_modes(int tap);
    logic [MODES-1:0] modes;
    modes = '0;
    for (int mode = 0; mode < MODES; mode++) begin
      modes[mode] = coefficient(mode, tap) != 0;
    end
    return modes;
  endfunction

  function automatic int tap_rows(int tap);
    int rows;
    rows = 0;
    for (int mode = 0; mode < MODES; mode++) begin
      if (digit_count(coefficient(mode, tap)) > rows) begin
        rows = digit_count(coefficient(mode, tap));
      end
    end
    return rows;
  endfunction

  function automatic int row_base(int tap);
    int base;
    base = 0;
    for (int t = 0; t < tap; t++) begin
      base = base + tap_rows(t);
    end
    return base;
  endfunction

  // rows hold samples or inverted samples and never a sign. each negative
  // digit leaves -(4095 << shift) here, beside the offset of -8192 << 4.
  function automatic int mode_constant(int mode);
    int constant;
    constant = -(8192 << 4);
    for (int t = 0; t < TAPS; t++) begin
      for (int d = 0; d < digit_count(coefficient(mode, t)); d++) begin
        if (digit_negative(coefficient(mode, t), d)) begin
          constant = constant - (((1 << SAMPLE_BITS) - 1) << digit_shift(coefficient(mode, t), d));
        end
      end
    end
    return constant;
  endfunction

  function automatic int tree_rows(int rows, int level);
    int count;
    count = rows;
    for (int l = 0; l < level; l++) begin
      count = count - count / 3;
    end
    return count;
  endfunction

  function automatic int tree_levels(int rows);
    int count;
    int levels;
    count = rows;
    levels = 0;
    for (int l = 0; l < 16; l++) begin
      if (count > 2) begin
        count = count - count / 3;
        levels = levels + 1;
      end
    end
    return levels;
  endfunction

  localparam int TAP_ROWS = row_base(TAPS);
  localparam int ROWS = TAP_ROWS + 1;
  localparam int LEVELS = tree_levels(ROWS);

  // mode and isolation for stage h1, one stage ahead
  logic [MODES-1:0]  mode_next;
  logic              reverse_next;
  logic [TAPS-1:0]   forward_next;
  logic [TAPS-1:0]   backward_next;
  logic              pass_clk;
  logic [MODES-1:0]  mode_l;
  logic [TAPS-1:0]   forward_l;
  logic [TAPS-1:0]   backward_l;

  always_comb begin
    mode_next = '0;
    reverse_next = 1'b0;
    if (lane_active_m) begin
      if (x_frac_m == 2'd0) begin
        mode_next[FULL_MODE] = 1'b1;
      end else begin
        reverse_next = x_frac_m == 2'd3;
        if (component_m == 2'd0) begin
          mode_next[0] = x_frac_m != 2'd2;
          mode_next[1] = x_frac_m == 2'd2;
        end else begin
          mode_next[CHROMA_MODE] = x_frac_m != 2'd2;
          mode_next[CHROMA_MODE + 1] = x_frac_m == 2'd2;
        end
      end
    end
  end

  for (genvar t = 0; t < TAPS; t++) begin : g_isolate
    assign forward_next[t] = |(mode_next & tap_modes(t)) & ~reverse_next;
    assign backward_next[t] = |(mode_next & tap_modes(t)) & reverse_next;
  end

  pmc_clock_gate u_gate_pass (
    .clk         (clk),
    .enable      (pass_load_m),
    .test_enable (scan_en),
    .gated_clk   (pass_clk)
  );

  always_ff @(posedge pass_clk) begin
    mode_l <= mode_next;
    forward_l <= forward_next;
    backward_l <= backward_next;
  end

  // operand isolation and window order
  logic [SAMPLE_BITS-1:0] operand [TAPS];

  always_comb begin
    for (int t = 0; t < TAPS; t++) begin
      operand[t] = (samples_l[t*SAMPLE_BITS +: SAMPLE_BITS] & {SAMPLE_BITS{forward_l[t]}}) | (samples_l[(TAPS-1-t)*SAMPLE_BITS +: SAMPLE_BITS] & {SAMPLE_BITS{backward_l[t]}});
    end
  end

  // shift-and-add rows
  logic [WIDTH-1:0] rows [ROWS];

  for (genvar t = 0; t < TAPS; t++) begin : g_tap
    for (genvar d = 0; d < tap_rows(t); d++) begin : g_digit
      logic [MODES-1:0][WIDTH-1:0]  option;

      for (genvar m = 0; m < MODES; m++) begin : g_mode
        localparam int VALUE = coefficient(m, t);

        if (d < digit_count(VALUE)) begin : g_used
          logic [SAMPLE_BITS-1:0] coded;

          assign coded = operand[t] ^ {SAMPLE_BITS{digit_negative(VALUE, d)}};
          assign option[m] = (WIDTH'(coded) << digit_shift(VALUE, d)) & {WIDTH{mode_l[m]}};
        end else begin : g_unused
          assign option[m] = '0;
        end
      end

      logic [WIDTH-1:0] row;

      always_comb begin
        row = '0;
        for (int m = 0; m < MODES; m++) begin
          row |= option[m];
        end
      end

      assign rows[row_base(t) + d] = row;
    end
  end

  // offset and digit constants
  logic [MODES-1:0][WIDTH-1:0] constant;

  for (genvar m = 0; m < MODES; m++) begin : g_constant
    assign constant[m] = WIDTH'(mode_constant(m)) & {WIDTH{mode_l[m]}};
  end

  always_comb begin
    rows[TAP_ROWS] = '0;
    for (int m = 0; m < MODES; m++) begin
      rows[TAP_ROWS] |= constant[m];
    end
  end

  // carry-save tree
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int COUNT = tree_rows(ROWS, level);
    localparam int GROUPS = COUNT / 3;
    localparam int NEXT = tree_rows(ROWS, level + 1);

    logic [WIDTH-1:0] source [COUNT];
    logic [WIDTH-1:0] result [NEXT];

    if (level == 0) begin : g_input
      assign source = rows;
    end else begin : g_inner
      assign source = g_level[level-1].result;
    end

    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      assign result[2*g] = source[3*g] ^ source[3*g+1] ^ source[3*g+2];
      assign result[2*g+1] = ((source[3*g] & source[3*g+1]) | (source[3*g] & source[3*g+2]) | (source[3*g+1] & source[3*g+2])) << 1;
    end

    for (genvar r = 3 * GROUPS; r < COUNT; r++) begin : g_pass
      assign result[r - GROUPS] = source[r];
    end
  end

  // stage h1 registers
  logic               valid_h1;
  logic               lane_clk;
  logic [WIDTH-1:0]   sum_h1;
  logic [WIDTH-1:0]   carry_h1;

  pmc_clock_gate u_gate_h1 (
    .clk         (clk),
    .enable      (lane_valid_l),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_h1 <= 1'b0;
    end else begin
      valid_h1 <= lane_valid_l;
    end
  end

  always_ff @(posedge lane_clk) begin
    sum_h1 <= g_level[LEVELS-1].result[0];
    carry_h1 <= g_level[LEVELS-1].result[1];
  end

  // stage h2 sum and shift
  logic signed [WIDTH-1:0]  total;
  logic                     sum_clk;

  assign total = signed'(sum_h1 + carry_h1);

  pmc_clock_gate u_gate_h2 (
    .clk         (clk),
    .enable      (valid_h1),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    h_off_h2 <= INTER_BITS'(total >>> 4);
  end

endmodule
