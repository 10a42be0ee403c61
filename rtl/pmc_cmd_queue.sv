module pmc_cmd_queue
  import pmc_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  input  logic        config_enable,
  input  logic        config_flush_request,

  input  logic        cmd_valid,
  output logic        cmd_ready,
  input  logic [12:0] cmd_x,
  input  logic [12:0] cmd_y,
  input  logic [3:0]  cmd_width_m1,
  input  logic [3:0]  cmd_height_m1,
  input  logic        cmd_bi,
  input  logic [7:0]  cmd_ref_slot,
  input  logic [63:0] cmd_mv,
  input  logic [5:0]  cmd_log2_denom,
  input  logic [53:0] cmd_weight,
  input  logic [71:0] cmd_offset,

  output logic        head_valid,
  input  logic        head_pop,
  output logic [12:0] head_x,
  output logic [12:0] head_y,
  output logic [3:0]  head_width_m1,
  output logic [3:0]  head_height_m1,
  output logic        head_bi,
  output logic [7:0]  head_ref_slot,
  output logic [63:0] head_mv,
  output logic [5:0]  head_log2_denom,
  output logic [53:0] head_weight,
  output logic [71:0] head_offset
);

  localparam int ENTRIES = 2;
  localparam int COMMAND_BITS = 13 + 13 + 4 + 4 + 1 + 8 + 64 + 6 + 54 + 72;

  logic [COMMAND_BITS-1:0] command_word;
  logic [COMMAND_BITS-1:0] head_word;
  logic [COMMAND_BITS-1:0] tail_word;

  logic       push;
  logic       pop;
  logic [1:0] count;
  logic [1:0] count_next;
  logic       head_load;
  logic       tail_load;

  assign command_word = {cmd_offset, cmd_weight, cmd_log2_denom, cmd_mv, cmd_ref_slot,
                         cmd_bi, cmd_height_m1, cmd_width_m1, cmd_y, cmd_x};

  assign push = cmd_valid && cmd_ready;
  assign pop = head_pop && head_valid;

  always_comb begin
    count_next = count;
    if (push && !pop) begin
      count_next = count + 2'd1;
    end else if (pop && !push) begin
      count_next = count - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      count <= '0;
    end else begin
      count <= count_next;
    end
  end

  // ready looks at next cycle's occupancy, so a full queue never accepts
  always_ff @(posedge clk) begin
    if (reset) begin
      cmd_ready <= 1'b0;
    end else begin
      cmd_ready <= config_enable && !config_flush_request && (count_next < 2'(ENTRIES));
    end
  end

  // the head entry feeds the sequencer without a read multiplexer, the tail
  // moves up when the head leaves
  assign head_load = (push && ((count == 2'd0) || pop)) || (pop && (count == 2'd2));
  assign tail_load = push && (count == 2'd1) && !pop;

  logic head_clock;
  logic tail_clock;

  pmc_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clock)
  );

  pmc_clock_gate u_tail_gate (
    .clk         (clk),
    .enable      (tail_load),
    .test_enable (scan_en),
    .gated_clk   (tail_clock)
  );

  always_ff @(posedge head_clock) begin
    if (count == 2'd2) begin
      head_word <= tail_word;
    end else begin
      head_word <= command_word;
    end
  end

  always_ff @(posedge tail_clock) begin
    tail_word <= command_word;
  end

  assign head_valid = (count != 2'd0);

  assign {head_offset, head_weight, head_log2_denom, head_mv, head_ref_slot,
          head_bi, head_height_m1, head_width_m1, head_y, head_x} = head_word;

endmodule
