# Release 1.1 of the partition: the kit update with spare cells
include = ["signoff/pdu_group.limits.toml", "signoff/pdu_group.common.toml"]

[files]
synth = "build/pdu_group/1_synth.v"
odb = "build/spare/pdu_group/6_final.odb"
gds = "build/spare/pdu_group/6_final.gds"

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

# Every cell that the kit update placed stays where it is, so that a later
# fix can be made in metal. The spare stage takes the filler out and
# refills the rows around the spares.
[frozen]
start = "build/eco/pdu_group/6_final.odb"
keep = ["placement", "clock_tree", "ports", "pins", "pin_order", "outline"]
except = ["spare_*"]
reason = "The spare cells of release 1.1 and their tie cells and tie nets are new by design. They stand in sites that held filler, and every other cell keeps its place."
