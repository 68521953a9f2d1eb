# Kit-update ECO build of the partition, from the frozen final database
include = ["signoff/pdu_group.limits.toml", "signoff/pdu_group.common.toml"]

[files]
synth = "build/pdu_group/1_synth.v"
odb = "build/eco/pdu_group/6_final.odb"
gds = "build/eco/pdu_group/6_final.gds"

# The kit's Liberty, with the updated kit's extraction rules: M1 to M7
# capacitance raised by 10% (scripts/kit_update.py)
[[corner]]
name = "SS"
rcx = "build/eco/kit/rcx_patterns.rules"

[[corner]]
name = "TT"
rcx = "build/eco/kit/rcx_patterns.rules"

[[corner]]
name = "FF"
rcx = "build/eco/kit/rcx_patterns.rules"

# Floorplan and pins stay as frozen. Macro placement is compared by
# scripts/compare_macros.py, since the ECO moves standard cells.
[frozen]
start = "build/pdu_group/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline"]
