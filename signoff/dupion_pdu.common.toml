# Checks shared by the frozen top and its kit-update ECO build
design = "designs/dupion_pdu.json"
patience = 4
related_clocks = [["core_clk", "axi_clk"]]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.v"]

[[mode]]
name = "func"
sdc = ["constraints/dupion_pdu.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dupion_pdu.shift.sdc"]


[[crossing]]
scheme = "reset"
from = ["rst_n", "axi_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each sampled by a two-flop synchronizer of its own clock"

[[allow]]
what = "constant_output"
names = ["s_axil_bresp", "s_axil_rresp"]
reason = "every AXI4-Lite response is OKAY (interface specification, sections Ports and Registers)"

[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]"]
reason = "registers are 32-bit words, so byte address bits 1:0 are ignored (interface specification, section Ports)"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and their chains stitched after global placement"
