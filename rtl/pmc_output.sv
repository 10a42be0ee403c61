module pmc_output
  import pmc_pkg::*;
(
  input  logic                            clk,
  input  logic                            reset,
  input  logic                            scan_en,

  input  logic                            row_valid_w2,
  input  logic                            row_last_w2,
  input  logic                            row_wide_w2,
  input  logic [OUTPUT_BITS-1:0]          prediction_w3,

  output logic                            pred_valid,
  input  logic                            pred_ready,
  output logic [OUTPUT_BITS-1:0]          pred_data,
  output logic                            pred_last,

  output logic                            output_pop,
  output logic                            output_empty
);

  // the output register is the last entry of the buffer
  localparam int ENTRIES = OUTPUT_DEPTH - 1;
  localparam int POINTER_BITS = pointer_bits(ENTRIES);
  localparam int COUNT_BITS = pointer_bits(ENTRIES + 1);
  localparam int ROW_BITS = OUTPUT_BITS + 1;

  function automatic int pointer_bits(int entries);
    int bits;
    bits = 1;
    while ((1 << bits) < entries) begin
      bits = bits + 1;
    end
    return bits;
  endfunction

  // stage w3 sideband
  logic valid_w3;
  logic last_w3;
  logic wide_w3;
  logic row_clk_w3;

  pmc_clock_gate u_gate_w3 (
    .clk         (clk),
    .enable      (row_valid_w2),
    .test_enable (scan_en),
    .gated_clk   (row_clk_w3)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_w3 <= 1'b0;
    end else begin
      valid_w3 <= row_valid_w2;
    end
  end

  always_ff @(posedge row_clk_w3) begin
    last_w3 <= row_last_w2;
    wide_w3 <= row_wide_w2;
  end

  // lanes 4 and up of a 4-wide tile read 0
  logic [ROW_BITS-1:0] incoming;

  always_comb begin
    incoming = {last_w3, prediction_w3};
    for (int j = 4; j < COLUMNS; j++) begin
      incoming[j*SAMPLE_BITS +: SAMPLE_BITS] = prediction_w3[j*SAMPLE_BITS +: SAMPLE_BITS] & {SAMPLE_BITS{wide_w3}};
    end
  end

  // buffer control
  logic [POINTER_BITS-1:0]  read_pointer;
  logic [POINTER_BITS-1:0]  write_pointer;
  logic [COUNT_BITS-1:0]    count;
  logic                     buffer_empty;
  logic                     head_free;
  logic                     take_buffer;
  logic                     take_incoming;
  logic                     write_buffer;

  assign buffer_empty = count == '0;
  assign head_free = ~pred_valid | pred_ready;
  assign take_buffer = head_free & ~buffer_empty;
  assign take_incoming = head_free & buffer_empty & valid_w3;
  assign write_buffer = valid_w3 & ~take_incoming;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_pointer <= '0;
      write_pointer <= '0;
      count <= '0;
      pred_valid <= 1'b0;
      output_pop <= 1'b0;
    end else begin
      if (take_buffer) begin
        read_pointer <= (read_pointer == POINTER_BITS'(ENTRIES - 1)) ? '0 : read_pointer + 1'b1;
      end
      if (write_buffer) begin
        write_pointer <= (write_pointer == POINTER_BITS'(ENTRIES - 1)) ? '0 : write_pointer + 1'b1;
      end
      count <= count + COUNT_BITS'(write_buffer) - COUNT_BITS'(take_buffer);
      if (head_free) begin
        pred_valid <= ~buffer_empty | valid_w3;
      end
      output_pop <= pred_valid & pred_ready;
    end
  end

  // buffer entries
  logic [ENTRIES-1:0][ROW_BITS-1:0] entries;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic                 entry_clk;
    logic [ROW_BITS-1:0]  entry;

    pmc_clock_gate u_gate_entry (
      .clk         (clk),
      .enable      (write_buffer & (write_pointer == POINTER_BITS'(e))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= incoming;
    end

    assign entries[e] = entry;
  end

  // output register
  // clear pred_last in reset to keep every control output known before the first row
  logic                 head_clk;
  logic [ROW_BITS-1:0]  head_next;

  assign head_next = take_buffer ? entries[read_pointer] : incoming;

  pmc_clock_gate u_gate_head (
    .clk         (clk),
    .enable      (take_buffer | take_incoming | reset),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    pred_data <= head_next[OUTPUT_BITS-1:0];
    if (reset) begin
      pred_last <= 1'b0;
    end else begin
      pred_last <= head_next[OUTPUT_BITS];
    end
  end

  assign output_empty = buffer_empty & ~pred_valid & ~valid_w3;

endmodule
