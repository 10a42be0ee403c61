// The picture size changes only at an edge at which no context is valid or
// being loaded, or at a reset, which drops the contexts too. A context's line
// rows are then counted and walked with one size. The configuration accepts
// the write only while disabled and idle.
module picture_size_stable #(
  parameter CHECK = 1
) (
  input        clk,
  input        reset,
  input [12:0] width_m1,
  input [12:0] height_m1,
  input        valid_0,
  input        valid_1,
  input        context_load
);

  reg        busy = 1'b0;
  reg [25:0] size = 26'd0;

  always @(posedge clk) begin
    busy <= !reset && (valid_0 || valid_1 || context_load);
    size <= {width_m1, height_m1};
  end

  generate
    if (CHECK) begin : g_check
      always @* if (busy) assert ({width_m1, height_m1} == size);
    end else begin : g_assume
      always @* if (busy) assume ({width_m1, height_m1} == size);
    end
  endgenerate

endmodule
