// The request bundle from the APB side comes from pclk flops, so it changes
// at most once in ten core cycles (10 ns against 0.943 ns). The APB unit is
// cut out of the proofs that keep the configuration, and this takes its
// place. It is only ever assumed.
module apb_pace #(
  parameter CHECK = 0
) (
  input        clk,
  input        apb_request,
  input        apb_request_write,
  input [11:2] apb_request_address,
  input [31:0] apb_request_wdata
);

  reg [43:0] last = 44'd0;
  reg [3:0]  age = 4'd0;
  wire [43:0] bundle = {apb_request, apb_request_write, apb_request_address, apb_request_wdata};

  always @(posedge clk) begin
    last <= bundle;
    if (bundle != last) begin
      age <= 4'd0;
    end else if (age != 4'd15) begin
      age <= age + 4'd1;
    end
  end

  always @* if (bundle != last) assume (age >= 4'd9);

endmodule
