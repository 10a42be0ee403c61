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

  // tile window
  logic [15:0] window_right;
  logic [15:0] row_bottom;
  logic [12:0] column_first;
  logic [12:0] column_last;
  logic [12:0] sample_row_first;
  logic [12:0] sample_row_last;
  logic [10:0] line_y_last;
  logic        unused_low_bits;

  logic [15:0] integer_x;
  logic [15:0] integer_y;

  assign integer_x = {{2{tile_mv_x[15]}}, tile_mv_x[15:2]};
  assign integer_y = {{2{tile_mv_y[15]}}, tile_mv_y[15:2]};
  assign tile_x_frac = tile_mv_x[1:0];
  assign tile_y_frac = tile_mv_y[1:0];

  // both ends of the window from the operands, so no adder follows another
  assign tile_window_left = 16'(tile_block_x) + 16'(tile_offset_x) + integer_x - 16'd3;
  assign window_right = 16'(tile_block_x) + 16'(tile_offset_x) + integer_x + 16'(WINDOW - 4);
  assign tile_row_top = 16'(tile_block_y) + 16'(tile_offset_y) + integer_y - 16'd3;
  assign row_bottom = 16'(tile_block_y) + 16'(tile_offset_y) + integer_y + (tile_tall ? 16'd11 : 16'd7);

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

  assign unused_low_bits = ^{column_first[3:0], column_last[4:0], sample_row_first[1:0], sample_row_last[1:0]};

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
  logic [20:0] product_row;
  logic [27:0] product_base;

  logic [3:0]              line_index;
  logic [ADDRESS_BITS-1:0] line_address;

  logic                    active;
  logic [1:0]              component;
  logic [1:0]              row;
  logic [ADDRESS_BITS-1:0] component_address;
  logic                    burst_step;
  logic                    burst_done;

  assign burst_step = active && burst_ready;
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

  always_ff @(posedge product_clock) begin
    product_line <= tag_line;
    product_line_x <= tag_line_x;
    product_row <= tag_line_y * config_row_pitch;
    product_base <= config_ref_base[28*tag_reference +: 28];
  end

  always_ff @(posedge line_clock) begin
    line_index <= product_line;
    line_address <= {product_base, 12'd0} + {11'd0, product_row, 8'd0} + {26'd0, product_line_x, 6'd0};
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

  pmc_clock_gate u_burst_gate (
    .clk         (clk),
    .enable      (line_take || burst_step),
    .test_enable (scan_en),
    .gated_clk   (burst_clock)
  );

  always_ff @(posedge burst_clock) begin
    if (line_take) begin
      burst_line <= line_index;
      burst_address <= line_address;
      component_address <= line_address;
    end else if (row == 2'd3) begin
      burst_address <= component_address + {config_plane_pitch, 12'd0};
      component_address <= component_address + {config_plane_pitch, 12'd0};
    end else begin
      burst_address <= burst_address + {24'd0, config_row_pitch, 6'd0};
    end
  end

  assign burst_valid = active;
  assign burst_component = component;
  assign burst_row = row;

endmodule
