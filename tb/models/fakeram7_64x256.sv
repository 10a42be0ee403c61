// set by the testbench while the slice has no unfinished command and no burst outstanding
package fakeram_watch;
  bit banks_idle = 1'b0;
endpackage

module fakeram7_64x256 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [5:0]   addr_in,
  input  logic [255:0] wd_in,
  output logic [255:0] rd_out
);

  logic [255:0] memory [0:63];

  // a read updates rd_out, a write leaves it unchanged
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end else begin
        rd_out <= memory[addr_in];
      end
    end
  end

  // no bank is enabled on an idle slice
  always @(posedge clk) begin
    if (ce_in && fakeram_watch::banks_idle) begin
      $error("bank %m enabled on an idle slice (we_in %b, addr_in %0d)", we_in, addr_in);
    end
  end

endmodule
