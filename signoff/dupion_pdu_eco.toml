# Kit-update ECO build of the top, from the frozen final database, on the
# partition's ECO views
include = ["signoff/dupion_pdu.limits.toml", "signoff/dupion_pdu.power.toml", "signoff/dupion_pdu.common.toml"]

[files]
synth = "build/dupion_pdu/1_synth.v"
odb = "build/eco/dupion_pdu/6_final.odb"
gds = "build/eco/dupion_pdu/6_final.gds"

[[macro]]
name = "pdu_group"
lef = "build/eco/pdu_group/views/pdu_group.lef"
gds = "build/eco/pdu_group/6_final.gds"
lib = { slow = "build/eco/pdu_group/views/pdu_group_slow.lib", fast = "build/eco/pdu_group/views/pdu_group_fast.lib", typical = "build/eco/pdu_group/views/pdu_group_typical.lib" }
# the partition's own kit-update sign-off, which the levels check reads
report = "build/signoff/pdu_group_eco/report.json"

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

# Floorplan, pins and partition placement stay as frozen. Macro placement
# is compared by scripts/compare_macros.py, since the ECO moves standard
# cells.
[frozen]
start = "build/dupion_pdu/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline"]
