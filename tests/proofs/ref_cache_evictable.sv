// Line 1 is pinned by a context whenever it is filling. A line is pinned in
// the cycle it is allocated and stays pinned until its context is released,
// which the sequencer does only after every line of the context has been
// found present. With CHECK set this is proved of the whole design,
// otherwise it is assumed of the state of the reference cache.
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
