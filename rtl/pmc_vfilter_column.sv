module pmc_vfilter_column
  import pmc_pkg::*;
(
  input  logic                           clk,
  input  logic                           reset,
  input  logic                           scan_en,

  input  logic                           pass_load_h1,
  input  logic                           lane_active_h1,
  input  logic [1:0]                     component_h1,
  input  logic [1:0]                     y_frac_h1,

  input  logic                           lane_valid_h2,
  input  logic                           lane_emit_h2,
  input  logic                           luma_h2,
  input  logic signed [INTER_BITS-1:0]   h_off_h2,

  output logic signed [INTER_BITS-1:0]   v_off_v2
);

  // luma and chroma quarters 1 and 2, then the two full-sample copies.
  // quarter 3 runs the quarter 1 filter on the reversed taps.
  localparam int MODES = 6;
  localparam int CHROMA_MODE = 2;
  localparam int LUMA_FULL = 4;
  localparam int CHROMA_FULL = 5;
  localparam int WIDTH = 22;
  localparam int HISTORY = TAPS - 1;

  // ITU-T H.265 section 8.5.3.3.3, luma and chroma sample interpolation
  localparam int LUMA [2][TAPS] = '{
    '{-1, 4, -10, 58, 17, -5, 1, 0},
    '{-1, 4, -11, 40, 40, -11, 4, -1}
  };

  localparam int CHROMA [2][4] = '{
    '{-4, 54, 16, -2},
    '{-4, 36, 36, -4}
  };

  // tap 7 is the newest row and the 4-tap filter uses taps 4 to 7. a
  // full-sample pass copies tap 3 or tap 5 as that tap times 64.
  function automatic int coefficient(int mode, int tap);
    int value;
    value = 0;
    if (mode < CHROMA_MODE) begin
      value = LUMA[mode][tap];
    end else if (mode < LUMA_FULL) begin
      if (tap >= 4) begin
        value = CHROMA[mode-CHROMA_MODE][tap-4];
      end
    end else if (mode == LUMA_FULL && tap == 3) begin
      value = 64;
    end else if (mode == CHROMA_FULL && tap == 5) begin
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

  // rows hold offset-binary samples. each digit leaves -(32768 << shift)
  // here, or -(32767 << shift) when it is negative.
  function automatic int mode_constant(int mode);
    int constant;
    constant = 0;
    for (int t = 0; t < TAPS; t++) begin
      for (int d = 0; d < digit_count(coefficient(mode, t)); d++) begin
        if (digit_negative(coefficient(mode, t), d)) begin
          constant = constant - (32767 << digit_shift(coefficient(mode, t), d));
        end else begin
          constant = constant - (32768 << digit_shift(coefficient(mode, t), d));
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

  // mode and isolation for stage v1, one stage ahead
  logic [MODES-1:0]  mode_next;
  logic              reverse_next;
  logic [TAPS-1:0]   forward_next;
  logic [TAPS-1:0]   backward_next;
  logic              pass_clk;
  logic [MODES-1:0]  mode_h2;
  logic [TAPS-1:0]   forward_h2;
  logic [TAPS-1:0]   luma_backward_h2;
  logic [TAPS-1:0]   chroma_backward_h2;

  always_comb begin
    mode_next = '0;
    reverse_next = 1'b0;
    if (lane_active_h1) begin
      if (y_frac_h1 == 2'd0) begin
        if (component_h1 == 2'd0) begin
          mode_next[LUMA_FULL] = 1'b1;
        end else begin
          mode_next[CHROMA_FULL] = 1'b1;
        end
      end else begin
        reverse_next = y_frac_h1 == 2'd3;
        if (component_h1 == 2'd0) begin
          mode_next[0] = y_frac_h1 != 2'd2;
          mode_next[1] = y_frac_h1 == 2'd2;
        end else begin
          mode_next[CHROMA_MODE] = y_frac_h1 != 2'd2;
          mode_next[CHROMA_MODE + 1] = y_frac_h1 == 2'd2;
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
    .enable      (pass_load_h1),
    .test_enable (scan_en),
    .gated_clk   (pass_clk)
  );

  always_ff @(posedge pass_clk) begin
    mode_h2 <= mode_next;
    forward_h2 <= forward_next;
    luma_backward_h2 <= backward_next & {TAPS{component_h1 == 2'd0}};
    chroma_backward_h2 <= backward_next & {TAPS{component_h1 != 2'd0}};
  end

  // row history, newest first
  localparam int RECENT = 3;
  localparam int OLDER = HISTORY - RECENT;

  logic signed [INTER_BITS-1:0] recent [RECENT];
  logic signed [INTER_BITS-1:0] older [OLDER];
  logic                         recent_clk;
  logic                         older_clk;

  pmc_clock_gate u_gate_recent (
    .clk         (clk),
    .enable      (lane_valid_h2),
    .test_enable (scan_en),
    .gated_clk   (recent_clk)
  );

  // the four oldest rows move only in luma passes, since chroma never reads them
  pmc_clock_gate u_gate_older (
    .clk         (clk),
    .enable      (lane_valid_h2 & luma_h2),
    .test_enable (scan_en),
    .gated_clk   (older_clk)
  );

  always_ff @(posedge recent_clk) begin
    recent[0] <= h_off_h2;
    for (int i = 1; i < RECENT; i++) begin
      recent[i] <= recent[i-1];
    end
  end

  always_ff @(posedge older_clk) begin
    older[0] <= recent[RECENT-1];
    for (int i = 1; i < OLDER; i++) begin
      older[i] <= older[i-1];
    end
  end

  // operand isolation and tap order
  // luma taps reverse about tap 3.5, chroma taps about tap 5.5
  logic signed [INTER_BITS-1:0] tap_input [TAPS];
  logic signed [INTER_BITS-1:0] operand [TAPS];

  always_comb begin
    for (int i = 0; i < OLDER; i++) begin
      tap_input[OLDER-1-i] = older[i];
    end
    for (int i = 0; i < RECENT; i++) begin
      tap_input[TAPS-2-i] = recent[i];
    end
    tap_input[TAPS-1] = h_off_h2;
  end

  always_comb begin
    for (int t = 0; t < TAPS; t++) begin
      operand[t] = (tap_input[t] & {INTER_BITS{forward_h2[t]}}) | (tap_input[TAPS-1-t] & {INTER_BITS{luma_backward_h2[t]}});
      if (t >= 4) begin
        operand[t] |= tap_input[TAPS+3-t] & {INTER_BITS{chroma_backward_h2[t]}};
      end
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
          logic [INTER_BITS-1:0] coded;

          assign coded = operand[t] ^ (digit_negative(VALUE, d) ? 16'h7fff : 16'h8000);
          assign option[m] = (WIDTH'(coded) << digit_shift(VALUE, d)) & {WIDTH{mode_h2[m]}};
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
    assign constant[m] = WIDTH'(mode_constant(m)) & {WIDTH{mode_h2[m]}};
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

  // stage v1 registers
  logic               valid_v1;
  logic               lane_clk;
  logic [WIDTH-1:0]   sum_v1;
  logic [WIDTH-1:0]   carry_v1;

  pmc_clock_gate u_gate_v1 (
    .clk         (clk),
    .enable      (lane_emit_h2),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_v1 <= 1'b0;
    end else begin
      valid_v1 <= lane_emit_h2;
    end
  end

  always_ff @(posedge lane_clk) begin
    sum_v1 <= g_level[LEVELS-1].result[0];
    carry_v1 <= g_level[LEVELS-1].result[1];
  end

  // stage v2 sum and shift
  logic signed [WIDTH-1:0]  total;
  logic                     sum_clk;

  assign total = signed'(sum_v1 + carry_v1);

  pmc_clock_gate u_gate_v2 (
    .clk         (clk),
    .enable      (valid_v1),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    v_off_v2 <= INTER_BITS'(total >>> 6);
  end

endmodule
