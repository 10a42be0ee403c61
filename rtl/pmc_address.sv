module pmc_address
  import pmc_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    scan_en,

  input  logic [12:0]             config_pic_width_m1,
  input  logic [12:0]             config_pic_height_m1,
  input  logic [9:0]              config_row_pitch,
  input  logic [27:0]             config_plane_pitch,
  input  logic [16*28-1:0]        config_ref_base,

  input  logic [12:0]             tile_block_x,
  input  logic [12:0]             tile_block_y,
  input  logic [5:0]              tile_offset_x,
  input  logic [5:0]              tile_offset_y,
  input  logic [15:0]             tile_mv_x,
  input  logic [15:0]             tile_mv_y,
  input  logic                    tile_tall,
  input  logic                    cmd_valid,
  input  logic                    cmd_ready,
  input  logic [12:0]             cmd_x,
  input  logic [12:0]             cmd_y,
  input  logic [3:0]              cmd_height_m1,
  input  logic [63:0]             cmd_mv,
  input  logic                    head_valid,
  input  logic                    head_pop,
  input  logic                    context_load,
  output logic [15:0]             tile_window_left,
  output logic [15:0]             tile_row_top,
  output logic [1:0]              tile_x_frac,
  output logic [1:0]              tile_y_frac,
  output logic [7:0]              tile_line_x_left,
  output logic [7:0]              tile_line_x_right,
  output logic                    tile_even_right,
  output logic [10:0]             tile_line_y_first,
  output logic [2:0]              tile_line_y_count_m1,

  input  logic [15:0]             row_y,
  input  logic [10:0]             row_line_y_first,
  output logic [1:0]              row_low,
  output logic [2:0]              row_line_offset,

  input  logic                    fetch_valid,
  output logic                    fetch_ready,
  input  logic [3:0]              fetch_line,
  input  logic [TAG_BITS-1:0]     fetch_tag,

  output logic                    burst_valid,
  input  logic                    burst_ready,
  output logic [ADDRESS_BITS-1:0] burst_address,
  output logic [3:0]              burst_line,
  output logic [1:0]              burst_component,
  output logic [1:0]              burst_row
);

  function automatic logic [12:0] clamp(input logic [15:0] value, input logic [12:0] limit);
    logic [12:0] result;
    if (value[15]) begin
      result = '0;
    end else if (value[14:0] > {2'b00, limit}) begin
      result = limit;
    end else begin
      result = value[12:0];
    end
    return result;
  endfunction

  // a window sum is registered as a low byte with its carries and a high byte
  // without them, and completed after the register, so the adders are short
  // enough to run from the command port
  function automatic logic [17:0] split_sum(input logic [12:0] block, input logic [5:0] offset,
                                            input logic [15:0] integer_value, input logic [15:0] constant);
    logic [9:0] low;
    logic [7:0] high;
    low = 10'(block[7:0]) + 10'(offset) + 10'(integer_value[7:0]) + 10'(constant[7:0]);
    high = 8'(block[12:8]) + integer_value[15:8] + constant[15:8];
    return {high, low};
  endfunction

  function automatic logic [15:0] joined_sum(input logic [17:0] split);
    logic [7:0] high;
    high = split[17:10] + 8'(split[9:8]);
    return {high, split[7:0]};
  endfunction

  // tile window
  assign tile_x_frac = tile_mv_x[1:0];
  assign tile_y_frac = tile_mv_y[1:0];

  // the window sums are registered a cycle ahead of the group load and the
  // clamps work from the registers. walk and head change only at a group load
  // or while the head is empty, so the sums hold until then. a command that
  // enters an empty head brings the sums of its first group from the port, so
  // that group still loads in the next cycle.
  logic        geometry_valid;
  logic        geometry_direct;
  logic        geometry_load;
  logic        geometry_clock;
  logic [15:0] command_integer_x;
  logic [15:0] command_integer_y;
  logic [15:0] walk_integer_x;
  logic [15:0] walk_integer_y;
  logic        command_tall;
  logic [17:0] window_left_split;
  logic [17:0] window_right_split;
  logic [17:0] row_top_split;
  logic [17:0] row_bottom_split;
  logic [15:0] window_right;
  logic [15:0] row_bottom;
  logic [35:0] unused_command_bits;

  assign geometry_direct = !head_valid || head_pop;
  assign geometry_load = (head_valid && !geometry_valid) || (cmd_valid && cmd_ready && geometry_direct);

  always_ff @(posedge clk) begin
    if (reset) begin
      geometry_valid <= 1'b0;
    end else begin
      geometry_valid <= (head_valid && !context_load) || (cmd_valid && cmd_ready && geometry_direct);
    end
  end

  assign command_integer_x = {{2{cmd_mv[15]}}, cmd_mv[15:2]};
  assign command_integer_y = {{2{cmd_mv[31]}}, cmd_mv[31:18]};
  assign command_tall = (cmd_height_m1 != 4'd0);
  assign walk_integer_x = {{2{tile_mv_x[15]}}, tile_mv_x[15:2]};
  assign walk_integer_y = {{2{tile_mv_y[15]}}, tile_mv_y[15:2]};

  assign unused_command_bits = {cmd_mv[63:32], cmd_mv[17:16], cmd_mv[1:0]};

  pmc_clock_gate u_geometry_gate (
    .clk         (clk),
    .enable      (geometry_load),
    .test_enable (scan_en),
    .gated_clk   (geometry_clock)
  );

  // both ends of the window from the operands, so no adder follows another.
  // a command's first group is tile 0 of list 0, so the port adders take no
  // tile offset.
  always_ff @(posedge geometry_clock) begin
    if (geometry_direct) begin
      window_left_split <= split_sum(cmd_x, 6'd0, command_integer_x, -16'sd3);
      window_right_split <= split_sum(cmd_x, 6'd0, command_integer_x, 16'(WINDOW - 4));
      row_top_split <= split_sum(cmd_y, 6'd0, command_integer_y, -16'sd3);
      row_bottom_split <= split_sum(cmd_y, 6'd0, command_integer_y, command_tall ? 16'd11 : 16'd7);
    end else begin
      window_left_split <= split_sum(tile_block_x, tile_offset_x, walk_integer_x, -16'sd3);
      window_right_split <= split_sum(tile_block_x, tile_offset_x, walk_integer_x, 16'(WINDOW - 4));
      row_top_split <= split_sum(tile_block_y, tile_offset_y, walk_integer_y, -16'sd3);
      row_bottom_split <= split_sum(tile_block_y, tile_offset_y, walk_integer_y, tile_tall ? 16'd11 : 16'd7);
    end
  end

  assign tile_window_left = joined_sum(window_left_split);
  assign window_right = joined_sum(window_right_split);
  assign tile_row_top = joined_sum(row_top_split);
  assign row_bottom = joined_sum(row_bottom_split);

  // clamped window
  logic [12:0] column_first;
  logic [12:0] column_last;
  logic [12:0] sample_row_first;
  logic [12:0] sample_row_last;
  logic [10:0] line_y_last;
  logic        unused_low_bits;

  assign column_first = clamp(tile_window_left, config_pic_width_m1);
  assign column_last = clamp(window_right, config_pic_width_m1);
  assign sample_row_first = clamp(tile_row_top, config_pic_height_m1);
  assign sample_row_last = clamp(row_bottom, config_pic_height_m1);

  assign tile_line_x_left = column_first[12:5];
  assign tile_line_x_right = column_last[12:5];
  assign tile_even_right = column_first[4];
  assign tile_line_y_first = sample_row_first[12:2];
  assign line_y_last = sample_row_last[12:2];
  assign tile_line_y_count_m1 = 3'(line_y_last - tile_line_y_first);

  assign unused_low_bits = ^{column_first[3:0], column_last[4:0], sample_row_first[1:0], sample_row_last[1:0], unused_command_bits};

  // row of a pass
  logic [12:0] row_clamped;
  logic [10:0] row_line_y;

  assign row_clamped = clamp(row_y, config_pic_height_m1);
  assign row_low = row_clamped[1:0];
  assign row_line_y = row_clamped[12:2];
  assign row_line_offset = 3'(row_line_y - row_line_y_first);

  // line set-up, three steps: tag, product and base, line address
  logic        tag_valid;
  logic        product_valid;
  logic        line_valid;
  logic        tag_load;
  logic        product_load;
  logic        line_load;
  logic        line_take;

  logic [3:0]  tag_line;
  logic [3:0]  tag_reference;
  logic [10:0] tag_line_y;
  logic [7:0]  tag_line_x;

  logic [3:0]  product_line;
  logic [7:0]  product_line_x;
  logic [15:0] product_row_low;
  logic [14:0] product_row_high;
  logic [27:0] product_base;

  // line address in 64-byte units, the carry out of the low half still to add
  logic [3:0]  line_index;
  logic [15:0] line_low;
  logic [17:0] line_high;
  logic [1:0]  line_carry;
  logic [17:0] line_low_sum;

  logic        active;
  logic [1:0]  component;
  logic [1:0]  row;
  logic [15:0] burst_low;
  logic [17:0] burst_high;
  logic [1:0]  burst_carry;
  logic [15:0] component_low;
  logic [17:0] component_high;
  logic [1:0]  component_carry;
  logic [16:0] row_step_low;
  logic [16:0] plane_step_low;
  logic [17:0] plane_step_high;
  logic        carry_pending;
  logic        burst_step;
  logic        burst_done;

  assign carry_pending = (burst_carry != '0) || (component_carry != '0);
  assign burst_valid = active && !carry_pending;
  assign burst_step = burst_valid && burst_ready;
  assign burst_done = burst_step && (component == 2'd2) && (row == 2'd3);
  assign line_take = line_valid && (!active || burst_done);
  assign line_load = product_valid && (!line_valid || line_take);
  assign product_load = tag_valid && (!product_valid || line_load);
  assign tag_load = fetch_valid && (!tag_valid || product_load);
  assign fetch_ready = !tag_valid || product_load;

  always_ff @(posedge clk) begin
    if (reset) begin
      tag_valid <= 1'b0;
      product_valid <= 1'b0;
      line_valid <= 1'b0;
    end else begin
      if (tag_load) begin
        tag_valid <= 1'b1;
      end else if (product_load) begin
        tag_valid <= 1'b0;
      end
      if (product_load) begin
        product_valid <= 1'b1;
      end else if (line_load) begin
        product_valid <= 1'b0;
      end
      if (line_load) begin
        line_valid <= 1'b1;
      end else if (line_take) begin
        line_valid <= 1'b0;
      end
    end
  end

  logic tag_clock;
  logic product_clock;
  logic line_clock;
  logic burst_clock;

  pmc_clock_gate u_tag_gate (
    .clk         (clk),
    .enable      (tag_load),
    .test_enable (scan_en),
    .gated_clk   (tag_clock)
  );

  pmc_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (product_load),
    .test_enable (scan_en),
    .gated_clk   (product_clock)
  );

  pmc_clock_gate u_line_gate (
    .clk         (clk),
    .enable      (line_load),
    .test_enable (scan_en),
    .gated_clk   (line_clock)
  );

  always_ff @(posedge tag_clock) begin
    tag_line <= fetch_line;
    tag_reference <= fetch_tag[22:19];
    tag_line_y <= fetch_tag[18:8];
    tag_line_x <= fetch_tag[7:0];
  end

  // row offset as two partial products, summed in the line step
  always_ff @(posedge product_clock) begin
    product_line <= tag_line;
    product_line_x <= tag_line_x;
    product_row_low <= tag_line_y[5:0] * config_row_pitch;
    product_row_high <= tag_line_y[10:6] * config_row_pitch;
    product_base <= config_ref_base[28*tag_reference +: 28];
  end

  // base * 64 + row * 4 + line x, split at bit 16 of the 64-byte address
  assign line_low_sum = {2'b00, product_base[9:0], 6'd0}
                        + {2'b00, product_row_low[13:0], 2'b00}
                        + {2'b00, product_row_high[7:0], 8'd0}
                        + {10'd0, product_line_x};

  always_ff @(posedge line_clock) begin
    line_index <= product_line;
    line_low <= line_low_sum[15:0];
    line_carry <= line_low_sum[17:16];
    line_high <= product_base[27:10] + 18'(product_row_low[15:14]) + 18'(product_row_high[14:8]);
  end

  // bursts of a line: rows of component 0, then 1, then 2
  always_ff @(posedge clk) begin
    if (reset) begin
      active <= 1'b0;
      component <= '0;
      row <= '0;
    end else begin
      if (line_take) begin
        active <= 1'b1;
        component <= '0;
        row <= '0;
      end else if (burst_step) begin
        if (burst_done) begin
          active <= 1'b0;
        end
        row <= row + 2'd1;
        if (row == 2'd3) begin
          component <= component + 2'd1;
        end
      end
    end
  end

  // a step adds into the low half only and leaves its carry for the next
  // cycle, in which the burst is held back. bursts leave at most every other
  // cycle, so this costs no throughput.
  assign row_step_low = {1'b0, burst_low} + 17'(config_row_pitch);
  assign plane_step_low = {1'b0, component_low} + {1'b0, config_plane_pitch[9:0], 6'd0};
  assign plane_step_high = component_high + config_plane_pitch[27:10];

  always_ff @(posedge clk) begin
    if (reset) begin
      burst_carry <= '0;
      component_carry <= '0;
    end else begin
      if (line_take) begin
        burst_carry <= line_carry;
        component_carry <= line_carry;
      end else if (burst_step && (row == 2'd3)) begin
        burst_carry <= {1'b0, plane_step_low[16]};
        component_carry <= {1'b0, plane_step_low[16]};
      end else if (burst_step) begin
        burst_carry <= {1'b0, row_step_low[16]};
        component_carry <= '0;
      end else begin
        burst_carry <= '0;
        component_carry <= '0;
      end
    end
  end

  pmc_clock_gate u_burst_gate (
    .clk         (clk),
    .enable      (line_take || burst_step || carry_pending),
    .test_enable (scan_en),
    .gated_clk   (burst_clock)
  );

  always_ff @(posedge burst_clock) begin
    if (line_take) begin
      burst_line <= line_index;
      burst_low <= line_low;
      burst_high <= line_high;
      component_low <= line_low;
      component_high <= line_high;
    end else if (burst_step && (row == 2'd3)) begin
      burst_low <= plane_step_low[15:0];
      burst_high <= plane_step_high;
      component_low <= plane_step_low[15:0];
      component_high <= plane_step_high;
    end else if (burst_step) begin
      burst_low <= row_step_low[15:0];
    end else begin
      burst_high <= burst_high + 18'(burst_carry);
      component_high <= component_high + 18'(component_carry);
    end
  end

  assign burst_address = {burst_high, burst_low, 6'd0};
  assign burst_component = component;
  assign burst_row = row;

endmodule
