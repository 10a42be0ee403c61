# modes, crossings and structure of the frozen design and of its ECO

[[mode]]
name = "func"
sdc = ["flow/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched after placement; the RTL ties scan_out low"

# The scan ports idle in func, but keep their delays there so that their
# hold checks remain; they take the shift budget against their chain's clock.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# crossings

[[crossing]]
scheme = "synchroniser"
from = ["apb_request_reg", "config_ack_reg"]
reason = "request and acknowledge levels of the APB handshake, each taken through two flops in the other domain"

[[crossing]]
scheme = "qualified"
from = ["apb_request_address[*]_reg", "apb_request_wdata[*]_reg", "apb_request_write_reg"]
reason = "held by the APB side from before the request rises until the acknowledge is seen; the core reads them only while the synchronized request is high"

[[crossing]]
scheme = "qualified"
from = ["config_rdata[*]_reg", "config_error_reg"]
reason = "held by the core from before the acknowledge rises until the request falls; the APB side samples them only on the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset.first_stage_n_reg", "u_core_reset_apb.first_stage_n_reg"]
reason = "asynchronous core reset, asserted and released through two flops in each clock domain"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_reset.first_stage_n_reg"]
reason = "asynchronous APB reset, asserted and released through two flops in the pclk domain"

[[crossing]]
scheme = "reset"
from = ["m_axi_aresetn"]
to = ["u_axi_reset.first_stage_n_reg"]
reason = "the fabric's asynchronous reset, asserted and released through two flops in the core_clk domain"

# structure

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "registers are whole words, and no register holds bits 31 to 29"

[[allow]]
what = "unread_input"
names = ["m_axi_rdata[12]", "m_axi_rdata[13]", "m_axi_rdata[14]", "m_axi_rdata[15]", "m_axi_rdata[28]", "m_axi_rdata[29]", "m_axi_rdata[30]", "m_axi_rdata[31]", "m_axi_rdata[44]", "m_axi_rdata[45]", "m_axi_rdata[46]", "m_axi_rdata[47]", "m_axi_rdata[60]", "m_axi_rdata[61]", "m_axi_rdata[62]", "m_axi_rdata[63]", "m_axi_rdata[76]", "m_axi_rdata[77]", "m_axi_rdata[78]", "m_axi_rdata[79]", "m_axi_rdata[92]", "m_axi_rdata[93]", "m_axi_rdata[94]", "m_axi_rdata[95]", "m_axi_rdata[108]", "m_axi_rdata[109]", "m_axi_rdata[110]", "m_axi_rdata[111]", "m_axi_rdata[124]", "m_axi_rdata[125]", "m_axi_rdata[126]", "m_axi_rdata[127]", "m_axi_rdata[140]", "m_axi_rdata[141]", "m_axi_rdata[142]", "m_axi_rdata[143]", "m_axi_rdata[156]", "m_axi_rdata[157]", "m_axi_rdata[158]", "m_axi_rdata[159]", "m_axi_rdata[172]", "m_axi_rdata[173]", "m_axi_rdata[174]", "m_axi_rdata[175]", "m_axi_rdata[188]", "m_axi_rdata[189]", "m_axi_rdata[190]", "m_axi_rdata[191]", "m_axi_rdata[204]", "m_axi_rdata[205]", "m_axi_rdata[206]", "m_axi_rdata[207]", "m_axi_rdata[220]", "m_axi_rdata[221]", "m_axi_rdata[222]", "m_axi_rdata[223]", "m_axi_rdata[236]", "m_axi_rdata[237]", "m_axi_rdata[238]", "m_axi_rdata[239]", "m_axi_rdata[252]", "m_axi_rdata[253]", "m_axi_rdata[254]", "m_axi_rdata[255]"]
reason = "each sample arrives in a 16-bit container whose top four bits are unused"

[[allow]]
what = "constant_output"
names = ["m_axi_araddr[0]", "m_axi_araddr[1]", "m_axi_araddr[2]", "m_axi_araddr[3]", "m_axi_araddr[4]", "m_axi_araddr[5]"]
reason = "every burst starts on a 64-byte line boundary"

# closure margins
# The goals leave room for the few picoseconds by which the flow's own
# timing differs from sign-off's. The repair stage takes its margins from
# them.

[[goal]]
figure = "setup_slack_ns"
min = 0.010

[[goal]]
figure = "hold_slack_ns"
min = 0.005
