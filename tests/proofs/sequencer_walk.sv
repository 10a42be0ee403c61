// The luma pass of a context walks its rows from the window's top row, so
// its last row lands on the last line row that the load counted, and the
// group's last row issues after it. The rules on line rows are proved with
// the invariants below.
module sequencer_walk #(
  parameter CHECK = 1
) (
  input        clk,
  input        reset,
  input        context_load,
  input        context_load_index,
  input  [2:0] load_line_y_count_m1,
  input        context_release,
  input        context_release_index,
  input        row_issue,
  input        lookup_context,
  input  [1:0] lookup_component,
  input  [2:0] lookup_line_offset,
  input        lookup_present,
  input [12:0] height_m1,
  input        count_context,
  input  [1:0] count_component,
  input  [3:0] count_row,
  input [15:0] row_y,
  input        stage_a_valid,
  input        stage_a_group_end,
  input        valid_0,
  input        valid_1,
  input [15:0] row_top_0,
  input [15:0] row_top_1,
  input        tall_0,
  input        tall_1,
  input [10:0] line_y_first_0,
  input [10:0] line_y_first_1
);

  wire       next_load;
  wire [1:0] live;
  wire [1:0] covered;
  wire [2:0] count_0;
  wire [2:0] count_1;

  release_port_rules #(.CHECK(CHECK ? 3 : 0)) port_rules (
    .clk                   (clk),
    .reset                 (reset),
    .context_load          (context_load),
    .context_load_index    (context_load_index),
    .load_line_y_count_m1  (load_line_y_count_m1),
    .context_release       (context_release),
    .context_release_index (context_release_index),
    .row_issue             (row_issue),
    .lookup_context        (lookup_context),
    .lookup_line_offset    (lookup_line_offset),
    .lookup_present        (lookup_present),
    .next_load             (next_load),
    .live                  (live),
    .covered               (covered),
    .count_0               (count_0),
    .count_1               (count_1)
  );

  function [12:0] clamp(input [15:0] value, input [12:0] limit);
    if (value[15]) clamp = 13'd0;
    else if (value[14:0] > {2'b00, limit}) clamp = limit;
    else clamp = value[12:0];
  endfunction

  wire [1:0]  valid = {valid_1, valid_0};
  wire [15:0] row_top [0:1];
  wire [1:0]  tall = {tall_1, tall_0};
  wire [10:0] line_y_first [0:1];
  wire [2:0]  count [0:1];

  assign row_top[0] = row_top_0;
  assign row_top[1] = row_top_1;
  assign line_y_first[0] = line_y_first_0;
  assign line_y_first[1] = line_y_first_1;
  assign count[0] = count_0;
  assign count[1] = count_1;

  wire [3:0] rows_m1 = (tall[count_context] ? 4'd7 : 4'd3) + ((count_component == 2'd0) ? 4'd7 : 4'd3);

  genvar c;
  generate
    if (CHECK) begin : g_invariants
      for (c = 0; c < 2; c = c + 1) begin : g_context
        wire [15:0] top = row_top[c];
        wire [15:0] bottom = row_top[c] + (tall[c] ? 16'd14 : 16'd10);
        wire [10:0] first_line = clamp(top, height_m1) >> 2;
        wire [10:0] last_line = clamp(bottom, height_m1) >> 2;
        wire [10:0] lines_m1 = last_line - first_line;
        always @* begin
          assert (live[c] == valid[c]);
          if (live[c]) begin
            assert ($signed(top) > -16'sd12288 && $signed(top) < 16'sd24576);
            assert (line_y_first[c] == first_line);
            assert (count[c] == lines_m1[2:0]);
          end
          if (live[c] && !covered[c] && count_context == c)
            assert (count_component == 2'd0
                    || (count_component == 2'd1 && count_row == 4'd0 && stage_a_valid && lookup_context == c
                        && lookup_component == 2'd0 && lookup_line_offset == count[c]));
        end
      end
      always @* begin
        assert (count_component != 2'd3);
        if (valid[count_context]) assert (count_row <= rows_m1);
        if (!valid[count_context]) assert (count_component == 2'd0 && count_row == 4'd0);
        if (valid[count_context] && count_component == 2'd0) assert (row_y == row_top[count_context] + count_row);
        if (stage_a_valid) assert (valid[lookup_context]);
        if (stage_a_valid && lookup_context == count_context)
          assert (!stage_a_group_end && ((lookup_component == count_component && count_row != 4'd0)
                  || (lookup_component + 2'd1 == count_component && count_row == 4'd0)));
        if (stage_a_valid && lookup_context != count_context)
          assert (stage_a_group_end && count_component == 2'd0 && count_row == 4'd0);
        if (stage_a_valid && stage_a_group_end) assert (covered[lookup_context]);
      end
    end
  endgenerate

endmodule
