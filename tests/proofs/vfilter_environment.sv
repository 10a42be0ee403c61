// A row that is valid at stage h1 but not first finds the pass registers of
// filter column 2 already holding what its component and fraction select,
// so loading them again changes nothing. With CHECK set this is proved of
// the whole design, otherwise it is assumed of the vertical filter.
module vfilter_environment #(
  parameter CHECK = 0
) (
  input       row_valid_h1,
  input       row_first_h1,
  input [1:0] row_component_h1,
  input [5:0] mode_next,
  input [7:0] forward_next,
  input [7:0] backward_next,
  input [5:0] mode_h2,
  input [7:0] forward_h2,
  input [7:0] luma_backward_h2,
  input [7:0] chroma_backward_h2
);

  wire luma = row_component_h1 == 2'd0;
  wire held = (mode_next == mode_h2) && (forward_next == forward_h2)
              && ((backward_next & {8{luma}}) == luma_backward_h2)
              && ((backward_next & {8{!luma}}) == chroma_backward_h2);

  generate
    if (CHECK) begin : g_check
      always @* if (row_valid_h1 && !row_first_h1) assert (held);
    end else begin : g_assume
      always @* if (row_valid_h1 && !row_first_h1) assume (held);
    end
  endgenerate

endmodule
