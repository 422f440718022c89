include = "signoff/frx.limits.toml"
design = "design.json"
related_clocks = [["core_clk", "axi_clk"]]

[vars]
flow = "build/flow"

[files]
synth = "$flow/1_synth.v"
odb = "$flow/final.odb"
gds = "$flow/final.gds"

[[mode]]
name = "func"
sdc = ["flow/frx_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/frx_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/model/fakeregfile_128x64.sv"]

[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "axi_rst_n"]
modes = ["func"]
reason = "each reset pin is asynchronous at the block boundary and passes through its own two-flop synchroniser"

[[allow]]
what = "unread_input"
names = ["s_axi_wdata[15]", "s_axi_wdata[16]", "s_axi_wdata[17]", "s_axi_wdata[18]", "s_axi_wdata[19]", "s_axi_wdata[20]", "s_axi_wdata[21]", "s_axi_wdata[22]", "s_axi_wdata[23]", "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]", "s_axi_wstrb[2]", "s_axi_wstrb[3]"]
reason = "the widest writable field is TIMEOUT[14:0], so write data bits 31 to 15 and the strobes of bytes 2 and 3 meet only bits that read as zero and ignore writes (doc/interface.rst, registers)"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the register interface answers only OKAY (2'b00) and SLVERR (2'b10), so bit 0 of each response is always 0 (doc/interface.rst, transfers)"

[[retimed]]
registers = ["u_deskew_ctl.order_a", "u_deskew_ctl.lead_a"]
reason = "synthesis packs each of these ten-entry arrays into five words of two entries, so a flop's indices in the netlist no longer follow the RTL's (order_a[p][b] becomes order_a[p/2][7(p%2)+b])"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL declares the ports and ties scan_out low"

# port drivers and loads derived from the neighbours (doc/spec.rst, drivers and loads)
[[timing.port]]
name = "pl*"
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "eg_ready"
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "eg_*"
load_ff = 53

[[timing.port]]
name = "s_axi_*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 18

[[timing.port]]
name = "*clk"
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "*rst_n"
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "scan_en"
driver = "BUFx2_ASAP7_75t_L"
input_ns = [0.0, 0.0889]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_L"
input_ns = [0.0, 0.4445]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
load_ff = 18
output_ns = [0.0, 0.4445]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
driver = "BUFx2_ASAP7_75t_L"
input_ns = [0.0, 2.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
load_ff = 18
output_ns = [0.0, 2.0]

[[timing.port]]
name = "pl*"
modes = ["shift"]
input_ns = [0.0, 0.355]

[[timing.port]]
name = "eg_*"
modes = ["shift"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]

[[timing.port]]
name = "s_axi_*"
modes = ["shift"]
input_ns = [0.0, 0.890]
output_ns = [0.0, 0.890]

# hand-off views that the top reads, committed by make views_commit and built again by make views
[[rebuilt]]
committed = "views/frx.lef"
built = "build/views/frx.lef"

[[rebuilt]]
committed = "views/frx_*.lib"
built = "build/views/frx_*.lib"

[[rebuilt]]
committed = "views/frx_*.sdc"
built = "build/views/frx_*.sdc"
