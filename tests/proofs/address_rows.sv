// While a group waits to be loaded, the bottom row of its window lies 14
// rows below the top row for a tall tile and 10 for a short one, the luma
// rows that the sequencer walks, and neither end wraps. The window spans 11
// samples, so it reaches a second line column only from the odd word. The
// ends come from separate adders.
module address_rows #(
  parameter CHECK = 1
) (
  input        head_valid,
  input        geometry_valid,
  input        tile_tall,
  input [15:0] tile_row_top,
  input [15:0] row_bottom,
  input [15:0] tile_window_left,
  input [15:0] window_right,
  input [7:0]  tile_line_x_left,
  input [7:0]  tile_line_x_right,
  input        tile_even_right,
  input [3:0]  walk_tile_x,
  input [3:0]  walk_tile_y,
  input        walk_list
);

  wire ends = row_bottom == tile_row_top + (tile_tall ? 16'd14 : 16'd10)
              && $signed(tile_row_top) > -16'sd12288 && $signed(tile_row_top) < 16'sd24576;

  // a window that crosses into a second line column starts in the odd word
  wire sides = window_right == tile_window_left + 16'd10
               && $signed(tile_window_left) > -16'sd12288 && $signed(tile_window_left) < 16'sd24576
               && (tile_line_x_left == tile_line_x_right || tile_even_right);

  generate
    if (CHECK) begin : g_check
      always @* if (head_valid && geometry_valid) assert (ends && sides);
      always @* if (!head_valid) assert (walk_tile_x == 4'd0 && walk_tile_y == 4'd0 && !walk_list);
    end else begin : g_assume
      always @* if (head_valid && geometry_valid) assume (ends && sides);
    end
  endgenerate

endmodule
