// Line 1 is pinned by a context whenever it is filling. A line is pinned in
// the cycle it is allocated and stays pinned until its context is released,
// which the sequencer does only after every line of the context has been
// found present. The proof of 28 assumes this of the cache's state, and
// 28-cache proves it.
module ref_cache_evictable #(
  parameter CHECK = 0
) (
  input [15:0] filling,
  input [15:0] pinned
);

  generate
    if (CHECK) begin : g_check
      always @* assert (!filling[1] || pinned[1]);
    end else begin : g_assume
      always @* assume (!filling[1] || pinned[1]);
    end
  endgenerate

endmodule

// The sequencer's side of the rule above, at the ports of the reference
// cache: contexts are loaded in turn, rows issue only when present and
// only for a loaded context, and a context is released by the issue of its
// group's last row, once rows at each of its line offsets have issued, each
// reading the right-hand line as its even word unless the window lies in one
// line column. These are assumed of the cache's inputs, and the same
// parameter values as for the release rules select what is proved.
module line_port_rules #(
  parameter CHECK = 0
) (
  input       clk,
  input       reset,
  input       context_load,
  input       context_load_index,
  input [7:0] load_line_x_left,
  input [7:0] load_line_x_right,
  input [2:0] load_line_y_count_m1,
  input       context_release,
  input       context_release_index,
  input       row_issue,
  input       lookup_context,
  input [2:0] lookup_line_offset,
  input       lookup_even_right,
  input       lookup_present,
  output      next_load_out,
  output [1:0] live_out,
  output [1:0] single_out,
  output [2:0] count_0_out,
  output [2:0] count_1_out,
  output [4:0] seen_0_out,
  output [4:0] seen_1_out
);

  reg       next_load = 1'b0;
  reg [1:0] live = 2'b00;
  reg [1:0] single = 2'b00;
  reg [2:0] count_0 = 3'd0;
  reg [2:0] count_1 = 3'd0;
  reg [4:0] seen_0 = 5'd0;
  reg [4:0] seen_1 = 5'd0;

  assign next_load_out = next_load;
  assign live_out = live;
  assign single_out = single;
  assign count_0_out = count_0;
  assign count_1_out = count_1;
  assign seen_0_out = seen_0;
  assign seen_1_out = seen_1;

  wire [4:0] issued = (row_issue && (lookup_even_right || single[lookup_context])) ? (5'd1 << lookup_line_offset) : 5'd0;
  wire [4:0] seen_now = (context_release_index ? seen_1 : seen_0) | ((lookup_context == context_release_index) ? issued : 5'd0);
  wire [2:0] count_now = context_release_index ? count_1 : count_0;
  wire [4:0] needed = ~(5'b11110 << count_now);

  always @(posedge clk) begin
    if (reset) begin
      next_load <= 1'b0;
      live <= 2'b00;
    end else begin
      if (context_load) begin
        next_load <= !context_load_index;
        live[context_load_index] <= 1'b1;
      end
      if (context_release) begin
        live[context_release_index] <= 1'b0;
      end
    end
    if (context_load) begin
      single[context_load_index] <= (load_line_x_left == load_line_x_right);
    end
    if (context_load && !context_load_index) begin
      count_0 <= load_line_y_count_m1;
      seen_0 <= 5'd0;
    end else if (!lookup_context) begin
      seen_0 <= seen_0 | issued;
    end
    if (context_load && context_load_index) begin
      count_1 <= load_line_y_count_m1;
      seen_1 <= 5'd0;
    end else if (lookup_context) begin
      seen_1 <= seen_1 | issued;
    end
  end

  wire load_in_turn = !(!reset && context_load) || (context_load_index == next_load && !live[context_load_index]);
  wire rows_fit = !context_load || (load_line_y_count_m1 <= 3'd4);
  wire release_live = !(!reset && context_release) || live[context_release_index];
  wire release_by_issue = !context_release || (row_issue && lookup_context == context_release_index);
  wire release_covered = !context_release || ((seen_now & needed) == needed);
  wire issue_present = !row_issue || lookup_present;
  wire issue_live = !(!reset && row_issue) || live[lookup_context];

  // CHECK 1 proves every rule, 2 the order rules alone, and 3 the rules on
  // line rows under the order rules
  wire order = load_in_turn && release_live && release_by_issue && issue_present && issue_live;
  wire rows = rows_fit && release_covered;

  generate
    if (CHECK == 1) begin : g_check
      always @* assert (order && rows);
    end else if (CHECK == 2) begin : g_check_order
      always @* assert (order);
    end else if (CHECK == 3) begin : g_check_rows
      always @* assume (order);
      always @* assert (rows);
    end else begin : g_assume
      always @* assume (order && rows);
    end
  endgenerate

endmodule

// Under the sequencer's rules the rule of line 1 holds in the cache, with
// the invariants below: a pinned line is in its context's line map, a line
// of a row that has issued is not filling, and the resolver follows the
// loads.
module ref_cache_evictable_ports #(
  parameter CHECK = 1
) (
  input        clk,
  input        reset,
  input        context_load,
  input        context_load_index,
  input  [7:0] load_line_x_left,
  input  [7:0] load_line_x_right,
  input  [2:0] load_line_y_count_m1,
  input        context_release,
  input        context_release_index,
  input        row_issue,
  input        lookup_context,
  input  [2:0] lookup_line_offset,
  input        lookup_even_right,
  input        lookup_present,
  input [15:0] filling,
  input [15:0] pinned,
  input [15:0] pin_0,
  input [15:0] pin_1,
  input        loaded_0,
  input        loaded_1,
  input        taken_0,
  input        taken_1,
  input  [2:0] resolved_0,
  input  [2:0] resolved_1,
  input        job_valid,
  input        job_context,
  input  [2:0] job_row,
  input  [2:0] job_rows_m1,
  input        job_single,
  input        left_done,
  input        right_done,
  input        take_pointer,
  input  [2:0] stored_count_0,
  input  [2:0] stored_count_1,
  input  [7:0] stored_left_0,
  input  [7:0] stored_right_0,
  input  [7:0] stored_left_1,
  input  [7:0] stored_right_1,
  input [19:0] map_left_0,
  input [19:0] map_right_0,
  input [19:0] map_left_1,
  input [19:0] map_right_1
);

  wire       next_load;
  wire [1:0] live;
  wire [1:0] single;
  wire [2:0] count_0;
  wire [2:0] count_1;
  wire [4:0] seen_0;
  wire [4:0] seen_1;

  line_port_rules #(.CHECK(0)) port_rules (
    .clk                   (clk),
    .reset                 (reset),
    .context_load          (context_load),
    .context_load_index    (context_load_index),
    .load_line_x_left      (load_line_x_left),
    .load_line_x_right     (load_line_x_right),
    .load_line_y_count_m1  (load_line_y_count_m1),
    .context_release       (context_release),
    .context_release_index (context_release_index),
    .row_issue             (row_issue),
    .lookup_context        (lookup_context),
    .lookup_line_offset    (lookup_line_offset),
    .lookup_even_right     (lookup_even_right),
    .lookup_present        (lookup_present),
    .next_load_out         (next_load),
    .live_out              (live),
    .single_out            (single),
    .count_0_out           (count_0),
    .count_1_out           (count_1),
    .seen_0_out            (seen_0),
    .seen_1_out            (seen_1)
  );

  ref_cache_evictable #(.CHECK(CHECK)) rule (
    .filling (filling),
    .pinned  (pinned)
  );

  wire [1:0]  loaded = {loaded_1, loaded_0};
  wire [1:0]  taken = {taken_1, taken_0};
  wire [1:0]  waiting = loaded & ~taken;
  wire [2:0]  resolved [0:1];
  wire [2:0]  count [0:1];
  wire [2:0]  stored_count [0:1];
  wire [4:0]  seen [0:1];
  wire [15:0] pin [0:1];
  wire [19:0] map_left [0:1];
  wire [19:0] map_right [0:1];

  assign resolved[0] = resolved_0;
  assign resolved[1] = resolved_1;
  assign count[0] = count_0;
  assign count[1] = count_1;
  assign stored_count[0] = stored_count_0;
  assign stored_count[1] = stored_count_1;
  wire [1:0]  stored_single = {stored_left_1 == stored_right_1, stored_left_0 == stored_right_0};

  assign seen[0] = seen_0;
  assign seen[1] = seen_1;
  assign pin[0] = pin_0;
  assign pin[1] = pin_1;
  assign map_left[0] = map_left_0;
  assign map_left[1] = map_left_1;
  assign map_right[0] = map_right_0;
  assign map_right[1] = map_right_1;

  genvar c, k, i;
  generate
    if (CHECK) begin : g_invariants
      for (c = 0; c < 2; c = c + 1) begin : g_context
        // resolver against loads
        always @* begin
          assert (loaded[c] == live[c]);
          assert (count[c] <= 3'd4);
          if (live[c]) assert (stored_count[c] == count[c] && stored_single[c] == single[c]);
          if (resolved[c] != 3'd0) assert (taken[c]);
          if (live[c] && !taken[c]) assert (resolved[c] == 3'd0);
          if (live[c] && taken[c] && !(job_valid && job_context == c)) assert (resolved[c] == count[c] + 3'd1);
          if (waiting[c]) assert (take_pointer == c && next_load != c && !(job_valid && job_context == c));
          if (!live[c]) assert (pin[c] == 16'd0);
          if (live[c]) assert ((seen[c] >> resolved[c]) == 5'd0);
        end
        for (k = 0; k < 5; k = k + 1) begin : g_row
          wire [3:0] left = map_left[c][4*k +: 4];
          wire [3:0] right = map_right[c][4*k +: 4];
          wire current = job_valid && job_context == c && k == resolved[c];
          always @* begin
            if (current && left_done) assert (pin[c][left]);
            if (current && right_done) assert (pin[c][right]);
            if (current && left_done && single[c]) assert (left == right);
            if (live[c] && k < resolved[c]) assert (pin[c][left] && pin[c][right]);
            if (live[c] && single[c] && k < resolved[c]) assert (left == right);
            if (live[c] && k < resolved[c] && seen[c][k]) assert (!filling[left] && !filling[right]);
          end
        end
        for (i = 0; i < 16; i = i + 1) begin : g_line
          wire [4:0] in_map;
          for (k = 0; k < 5; k = k + 1) begin : g_row
            assign in_map[k] = (k < resolved[c] && (map_left[c][4*k +: 4] == i || map_right[c][4*k +: 4] == i))
                               || (k == resolved[c] && job_valid && job_context == c
                                   && ((left_done && map_left[c][4*k +: 4] == i) || (right_done && map_right[c][4*k +: 4] == i)));
          end
          always @* if (live[c] && pin[c][i]) assert (in_map != 5'd0);
        end
      end
      always @* begin
        if (job_valid) assert (live[job_context] && taken[job_context]);
        if (job_valid) assert (job_rows_m1 == count[job_context] && resolved[job_context] == job_row && job_row <= job_rows_m1);
        if (job_valid) assert (job_single == single[job_context]);
        if (job_valid && job_single) assert (!right_done);
        if (waiting == 2'b00) assert (take_pointer == next_load);
        assert (waiting != 2'b11);
      end
    end
  endgenerate

endmodule
