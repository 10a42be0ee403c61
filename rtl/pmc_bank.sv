module pmc_bank
  import pmc_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  chip_enable,
  input  logic                                  write_enable,
  input  logic [BANK_ADDRESS_BITS-1:0]          address,
  input  logic [WORD_SAMPLES*SAMPLE_BITS-1:0]   write_data,
  output logic [WORD_SAMPLES*SAMPLE_BITS-1:0]   read_data
);

  logic [AXI_DATA_BITS-1:0] ram_write_data;
  logic [AXI_DATA_BITS-1:0] ram_read_data;

  // 12 live bits in each 16-bit container, upper bits written as zero
  always_comb begin
    for (int sample = 0; sample < WORD_SAMPLES; sample++) begin
      ram_write_data[16*sample +: 16] = {4'b0000, write_data[SAMPLE_BITS*sample +: SAMPLE_BITS]};
      read_data[SAMPLE_BITS*sample +: SAMPLE_BITS] = ram_read_data[16*sample +: SAMPLE_BITS];
    end
  end

  fakeram7_64x256 u_ram (
    .clk     (clk),
    .ce_in   (chip_enable),
    .we_in   (write_enable),
    .addr_in (address),
    .wd_in   (ram_write_data),
    .rd_out  (ram_read_data)
  );

endmodule
