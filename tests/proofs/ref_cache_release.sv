// The loaded flags of the two copies may differ, since the mutant clears
// the flag of context 0 when context 1 is released. They must agree on
// whether a context waits to be taken, which is all the resolver reads.
module ref_cache_loaded_relation #(
  parameter CHECK = 0
) (
  input reset,
  input context_release,
  input context_release_index,
  input original_loaded_0,
  input original_loaded_1,
  input mutant_loaded_0,
  input mutant_loaded_1,
  input taken_0,
  input taken_1,
  input original_loaded_0_next,
  input original_loaded_1_next,
  input mutant_loaded_0_next,
  input mutant_loaded_1_next,
  input taken_0_next,
  input taken_1_next
);

  wire waiting_now = ((original_loaded_0 && !taken_0) == (mutant_loaded_0 && !taken_0))
                     && ((original_loaded_1 && !taken_1) == (mutant_loaded_1 && !taken_1));
  wire waiting_next = ((original_loaded_0_next && !taken_0_next) == (mutant_loaded_0_next && !taken_0_next))
                      && ((original_loaded_1_next && !taken_1_next) == (mutant_loaded_1_next && !taken_1_next));
  wire release_one = context_release && context_release_index && !reset;

  // what the sequencer keeps, in next-state values of the original
  always @* if (release_one) assume (taken_1_next && !(original_loaded_0_next && !taken_0_next));

  always @* assume (waiting_now);
  always @* assert (waiting_next);

endmodule

// The same rule over two cycles: once context 1 is released, it has been
// taken, and context 0 does not wait to be taken.
module ref_cache_release_check #(
  parameter CHECK = 1
) (
  input clk,
  input reset,
  input context_release,
  input context_release_index,
  input loaded_0,
  input taken_0,
  input taken_1
);

  reg released_one = 1'b0;

  always @(posedge clk) released_one <= context_release && context_release_index && !reset;

  generate
    if (CHECK) begin : g_check
      always @* if (released_one) assert (taken_1 && !(loaded_0 && !taken_0));
    end else begin : g_assume
      always @* if (released_one) assume (taken_1 && !(loaded_0 && !taken_0));
    end
  endgenerate

endmodule

// The sequencer's side of the release rule, at the ports of the reference
// cache: contexts are loaded in turn from context 0 after reset, a context
// is loaded only once its last load was released, its line rows number at
// most five, rows issue only when present and only for a loaded context,
// and a context is released by the issue of its group's last row, after a
// row at its last line offset has issued. CHECK 0 assumes them of the
// cache's inputs.
module release_port_rules #(
  parameter CHECK = 0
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
  input  [2:0] lookup_line_offset,
  input        lookup_present,
  output       next_load,
  output [1:0] live,
  output [1:0] covered,
  output [2:0] count_0,
  output [2:0] count_1
);

  reg       next_load_state = 1'b0;
  reg [1:0] live_state = 2'b00;
  reg [1:0] covered_state = 2'b00;
  reg [2:0] count_0_state = 3'd0;
  reg [2:0] count_1_state = 3'd0;

  assign next_load = next_load_state;
  assign live = live_state;
  assign covered = covered_state;
  assign count_0 = count_0_state;
  assign count_1 = count_1_state;

  wire [2:0] lookup_count = lookup_context ? count_1_state : count_0_state;
  wire       last_row = row_issue && (lookup_line_offset == lookup_count);

  always @(posedge clk) begin
    if (reset) begin
      next_load_state <= 1'b0;
      live_state <= 2'b00;
      covered_state <= 2'b00;
    end else begin
      if (context_load) begin
        next_load_state <= !context_load_index;
        live_state[context_load_index] <= 1'b1;
        covered_state[context_load_index] <= 1'b0;
      end
      if (last_row) begin
        covered_state[lookup_context] <= 1'b1;
      end
      if (context_release) begin
        live_state[context_release_index] <= 1'b0;
      end
    end
    if (context_load && !context_load_index) count_0_state <= load_line_y_count_m1;
    if (context_load && context_load_index) count_1_state <= load_line_y_count_m1;
  end

  wire load_in_turn = !(!reset && context_load) || (context_load_index == next_load_state && !live_state[context_load_index]);
  wire rows_fit = !context_load || (load_line_y_count_m1 <= 3'd4);
  wire release_live = !(!reset && context_release) || live_state[context_release_index];
  wire release_by_issue = !context_release || (row_issue && lookup_context == context_release_index);
  wire release_covered = !context_release || covered_state[context_release_index] || last_row;
  wire issue_present = !row_issue || lookup_present;
  wire issue_live = !(!reset && row_issue) || live_state[lookup_context];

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

// Under the sequencer's rules the release rule above holds in the cache,
// with the invariants below that tie the resolver to the loads.
module ref_cache_release_ports #(
  parameter CHECK = 1
) (
  input       clk,
  input       reset,
  input       context_load,
  input       context_load_index,
  input [2:0] load_line_y_count_m1,
  input       context_release,
  input       context_release_index,
  input       row_issue,
  input       lookup_context,
  input [2:0] lookup_line_offset,
  input       lookup_present,
  input       loaded_0,
  input       loaded_1,
  input       taken_0,
  input       taken_1,
  input [2:0] resolved_0,
  input [2:0] resolved_1,
  input       job_valid,
  input       job_context,
  input [2:0] job_row,
  input [2:0] job_rows_m1,
  input       take_pointer,
  input [2:0] stored_count_0,
  input [2:0] stored_count_1
);

  wire       next_load;
  wire [1:0] live;
  wire [1:0] covered;
  wire [2:0] count_0;
  wire [2:0] count_1;

  release_port_rules #(.CHECK(0)) port_rules (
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

  ref_cache_release_check #(.CHECK(CHECK)) rule (
    .clk                   (clk),
    .reset                 (reset),
    .context_release       (context_release),
    .context_release_index (context_release_index),
    .loaded_0              (loaded_0),
    .taken_0               (taken_0),
    .taken_1               (taken_1)
  );

  // resolver against loads
  wire [1:0] loaded = {loaded_1, loaded_0};
  wire [1:0] taken = {taken_1, taken_0};
  wire [2:0] resolved [0:1];
  wire [2:0] count [0:1];
  wire [1:0] waiting = loaded & ~taken;

  assign resolved[0] = resolved_0;
  assign resolved[1] = resolved_1;
  wire [2:0] stored_count [0:1];

  assign count[0] = count_0;
  assign count[1] = count_1;
  assign stored_count[0] = stored_count_0;
  assign stored_count[1] = stored_count_1;

  genvar c;
  generate
    if (CHECK) begin : g_invariants
      for (c = 0; c < 2; c = c + 1) begin : g_context
        always @* begin
          assert (loaded[c] == live[c]);
          assert (count[c] <= 3'd4);
          if (live[c]) assert (stored_count[c] == count[c]);
          if (resolved[c] != 3'd0) assert (taken[c]);
          if (live[c] && covered[c]) assert (resolved[c] == count[c] + 3'd1);
          if (live[c] && !taken[c]) assert (resolved[c] == 3'd0);
          if (live[c] && taken[c] && !(job_valid && job_context == c)) assert (resolved[c] == count[c] + 3'd1);
          if (waiting[c]) assert (take_pointer == c && next_load != c && !(job_valid && job_context == c));
        end
      end
      always @* begin
        if (job_valid) assert (live[job_context] && taken[job_context]);
        if (job_valid) assert (job_rows_m1 == count[job_context] && resolved[job_context] == job_row && job_row <= job_rows_m1);
        if (waiting == 2'b00) assert (take_pointer == next_load);
        assert (waiting != 2'b11);
      end
    end
  endgenerate

endmodule
