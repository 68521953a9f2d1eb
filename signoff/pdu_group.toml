include = "signoff/pdu_group.limits.toml"
design = "designs/pdu_group.json"

[files]
synth = "build/pdu_group/1_synth.v"
odb = "build/pdu_group/6_final.odb"
gds = "build/pdu_group/6_final.gds"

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
