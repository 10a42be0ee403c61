module pmc_reset_sync (
  input  logic clk,
  input  logic reset_n_in,
  output logic reset_out
);

  logic first_stage_n;
  logic second_stage_n;

  // asserted at once, released on the second edge
  always_ff @(posedge clk or negedge reset_n_in) begin
    if (!reset_n_in) begin
      first_stage_n <= 1'b0;
      second_stage_n <= 1'b0;
    end else begin
      first_stage_n <= 1'b1;
      second_stage_n <= first_stage_n;
    end
  end

  assign reset_out = !second_stage_n;

endmodule
