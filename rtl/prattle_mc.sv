module prattle_mc
  import pmc_pkg::*;
(
  input  logic                     core_clk,
  input  logic                     core_rst_n,
  input  logic                     pclk,
  input  logic                     presetn,

  input  logic                     cmd_valid,
  output logic                     cmd_ready,
  input  logic [12:0]              cmd_x,
  input  logic [12:0]              cmd_y,
  input  logic [3:0]               cmd_width_m1,
  input  logic [3:0]               cmd_height_m1,
  input  logic                     cmd_bi,
  input  logic [7:0]               cmd_ref_slot,
  input  logic [63:0]              cmd_mv,
  input  logic [5:0]               cmd_log2_denom,
  input  logic [53:0]              cmd_weight,
  input  logic [71:0]              cmd_offset,

  output logic                     pred_valid,
  input  logic                     pred_ready,
  output logic [OUTPUT_BITS-1:0]   pred_data,
  output logic                     pred_last,

  output logic                     m_axi_arvalid,
  input  logic                     m_axi_arready,
  output logic [ADDRESS_BITS-1:0]  m_axi_araddr,
  input  logic                     m_axi_rvalid,
  output logic                     m_axi_rready,
  input  logic [AXI_DATA_BITS-1:0] m_axi_rdata,
  input  logic [1:0]               m_axi_rresp,
  input  logic                     m_axi_rlast,

  input  logic                     apb_psel,
  input  logic                     apb_penable,
  input  logic                     apb_pwrite,
  input  logic [11:0]              apb_paddr,
  input  logic [31:0]              apb_pwdata,
  output logic [31:0]              apb_prdata,
  output logic                     apb_pready,
  output logic                     apb_pslverr,

  input  logic                     scan_en,
  input  logic [15:0]              scan_in,
  output logic [15:0]              scan_out
);

  // chains are stitched by the flow
  assign scan_out = '0;

  // units are connected here as they land
  assign cmd_ready = 1'b0;
  assign pred_valid = 1'b0;
  assign pred_data = '0;
  assign pred_last = 1'b0;
  assign m_axi_arvalid = 1'b0;
  assign m_axi_araddr = '0;
  assign m_axi_rready = 1'b0;
  assign apb_prdata = '0;
  assign apb_pready = 1'b0;
  assign apb_pslverr = 1'b0;

endmodule
