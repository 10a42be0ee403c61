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

// The same rule as a property of the whole design: once context 1 is
// released, it has been taken, and context 0 does not wait to be taken.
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
