# Checks shared by the frozen partition and its kit-update ECO build
design = "designs/pdu_group.json"

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/pdu_group.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pdu_group.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and their chains stitched after global placement"

# Port budgets of the partition, derived from the top's in the constraints
# document. Minimum delays allow 30 ps of clock skew between the levels.
[[timing.port]]
name = "hb_*"
modes = ["func"]
input_ns = [-0.03, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "reclaim*"
modes = ["func"]
input_ns = [-0.03, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [-0.03, 0.7]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "cr_*"
modes = ["func"]
input_ns = [-0.03, 0.71]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "cw_*"
modes = ["func"]
output_ns = [-0.03, 0.75]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "rel_*"
modes = ["func"]
output_ns = [-0.03, 0.45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "done_*"
modes = ["func"]
output_ns = [-0.03, 0.45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [-0.03, 0.88]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [-0.03, 0.88]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_en"
modes = ["func"]
input_ns = [-0.03, 0.588]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [-0.03, 4.3]
output_ns = [-0.03, 4.3]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10
