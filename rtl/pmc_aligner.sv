module pmc_aligner
  import pmc_pkg::*;
(
  input  logic                                      clk,
  input  logic                                      reset,
  input  logic                                      scan_en,
  input  logic [12:0]                               config_pic_width_m1,

  input  logic                                      row_valid,
  input  logic                                      row_first,
  input  logic [1:0]                                row_component,
  input  logic signed [15:0]                        row_x_left,
  input  logic [1:0]                                row_x_frac,
  input  logic [1:0]                                row_y_frac,
  input  logic                                      row_wide,
  input  logic                                      row_emit,
  input  logic [2:0]                                row_out_index,
  input  logic                                      row_last,
  input  logic [1:0]                                row_wp_mode,
  input  logic signed [8:0]                         row_wp_weight,
  input  logic signed [25:0]                        row_wp_constant,
  input  logic [3:0]                                row_wp_shift,

  input  logic [BANKS*WORD_SAMPLES*SAMPLE_BITS-1:0] bank_rdata,

  output logic                                      row_valid_m,
  output logic                                      row_first_m,
  output logic [1:0]                                row_component_m,
  output logic [1:0]                                row_x_frac_m,
  output logic [1:0]                                row_y_frac_m,
  output logic                                      row_wide_m,
  output logic                                      row_emit_m,
  output logic [2:0]                                row_out_index_m,
  output logic                                      row_last_m,
  output logic [1:0]                                row_wp_mode_m,
  output logic signed [8:0]                         row_wp_weight_m,
  output logic signed [25:0]                        row_wp_constant_m,
  output logic [3:0]                                row_wp_shift_m,

  output logic [WINDOW*SAMPLE_BITS-1:0]             window_l
);

  localparam int RING = 2 * WORD_SAMPLES;
  localparam int WORD_BITS = WORD_SAMPLES * SAMPLE_BITS;
  localparam int ROTATE_BITS = 5;

  // samples from this one on feed only lanes 4 and up
  localparam int UPPER_START = (COLUMNS > 4) ? 4 + TAPS - 1 : WINDOW;

  // edge flags and rotation for stage m
  logic signed [16:0]     width_limit;
  logic signed [16:0]     right_distance;
  logic [WINDOW-1:0]      left_clamp;
  logic [WINDOW-1:0]      right_clamp;
  logic [COMPONENTS-1:0]  component_select;

  assign width_limit = signed'({4'b0000, config_pic_width_m1});
  assign right_distance = width_limit - 17'(row_x_left);

  always_comb begin
    for (int k = 0; k < WINDOW; k++) begin
      left_clamp[k] = 17'(row_x_left) < -17'(k);
      right_clamp[k] = right_distance < 17'(k);
    end
  end

  always_comb begin
    for (int c = 0; c < COMPONENTS; c++) begin
      component_select[c] = row_component == 2'(c);
    end
  end

  // stage m registers
  logic                     pass_clk;
  logic                     row_clk;
  logic [COMPONENTS-1:0]    component_select_m;
  logic [ROTATE_BITS-1:0]   rotate_m;
  logic [WINDOW-1:0]        left_clamp_m;
  logic [WINDOW-1:0]        right_clamp_m;

  pmc_clock_gate u_gate_pass (
    .clk         (clk),
    .enable      (row_valid & row_first),
    .test_enable (scan_en),
    .gated_clk   (pass_clk)
  );

  pmc_clock_gate u_gate_row (
    .clk         (clk),
    .enable      (row_valid),
    .test_enable (scan_en),
    .gated_clk   (row_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      row_valid_m <= 1'b0;
    end else begin
      row_valid_m <= row_valid;
    end
  end

  always_ff @(posedge row_clk) begin
    row_first_m <= row_first;
    row_emit_m <= row_emit;
    row_out_index_m <= row_out_index;
    row_last_m <= row_last;
  end

  always_ff @(posedge pass_clk) begin
    component_select_m <= component_select;
    rotate_m <= row_x_left[ROTATE_BITS-1:0];
    left_clamp_m <= left_clamp;
    right_clamp_m <= right_clamp;
    row_component_m <= row_component;
    row_x_frac_m <= row_x_frac;
    row_y_frac_m <= row_y_frac;
    row_wide_m <= row_wide;
    row_wp_mode_m <= row_wp_mode;
    row_wp_weight_m <= row_wp_weight;
    row_wp_constant_m <= row_wp_constant;
    row_wp_shift_m <= row_wp_shift;
  end

  // component select on the live bits
  logic [SAMPLE_BITS-1:0] ring [RING];

  always_comb begin
    for (int s = 0; s < WORD_SAMPLES; s++) begin
      ring[s] = '0;
      ring[WORD_SAMPLES + s] = '0;
      for (int c = 0; c < COMPONENTS; c++) begin
        ring[s] |= bank_rdata[(2 * c) * WORD_BITS + s * SAMPLE_BITS +: SAMPLE_BITS] & {SAMPLE_BITS{component_select_m[c]}};
        ring[WORD_SAMPLES + s] |= bank_rdata[(2 * c + 1) * WORD_BITS + s * SAMPLE_BITS +: SAMPLE_BITS] & {SAMPLE_BITS{component_select_m[c]}};
      end
    end
  end

  // rotate the two words to the window start
  logic [SAMPLE_BITS-1:0] rotated [ROTATE_BITS+1][RING];

  always_comb begin
    rotated[0] = ring;
    for (int level = 0; level < ROTATE_BITS; level++) begin
      for (int i = 0; i < RING; i++) begin
        if (rotate_m[ROTATE_BITS-1-level]) begin
          rotated[level+1][i] = rotated[level][(i + (1 << (ROTATE_BITS-1-level))) % RING];
        end else begin
          rotated[level+1][i] = rotated[level][i];
        end
      end
    end
  end

  // edge replication
  logic [SAMPLE_BITS-1:0]   right_edge;
  logic [SAMPLE_BITS-1:0]   window_next [WINDOW];

  assign right_edge = ring[config_pic_width_m1[ROTATE_BITS-1:0]];

  always_comb begin
    for (int k = 0; k < WINDOW; k++) begin
      if (left_clamp_m[k]) begin
        window_next[k] = ring[0];
      end else if (right_clamp_m[k]) begin
        window_next[k] = right_edge;
      end else begin
        window_next[k] = rotated[ROTATE_BITS][k];
      end
    end
  end

  // stage l registers
  logic                     lower_clk;
  logic [SAMPLE_BITS-1:0]   window_lower [UPPER_START];

  pmc_clock_gate u_gate_lower (
    .clk         (clk),
    .enable      (row_valid_m),
    .test_enable (scan_en),
    .gated_clk   (lower_clk)
  );

  always_ff @(posedge lower_clk) begin
    for (int k = 0; k < UPPER_START; k++) begin
      window_lower[k] <= window_next[k];
    end
  end

  for (genvar k = 0; k < UPPER_START; k++) begin : g_lower
    assign window_l[k*SAMPLE_BITS +: SAMPLE_BITS] = window_lower[k];
  end

  if (UPPER_START < WINDOW) begin : g_upper
    localparam int UPPER = WINDOW - UPPER_START;

    logic                     upper_clk;
    logic [SAMPLE_BITS-1:0]   window_upper [UPPER];

    pmc_clock_gate u_gate_upper (
      .clk         (clk),
      .enable      (row_valid_m & row_wide_m),
      .test_enable (scan_en),
      .gated_clk   (upper_clk)
    );

    always_ff @(posedge upper_clk) begin
      for (int k = 0; k < UPPER; k++) begin
        window_upper[k] <= window_next[UPPER_START + k];
      end
    end

    for (genvar k = 0; k < UPPER; k++) begin : g_sample
      assign window_l[(UPPER_START + k)*SAMPLE_BITS +: SAMPLE_BITS] = window_upper[k];
    end
  end

endmodule
