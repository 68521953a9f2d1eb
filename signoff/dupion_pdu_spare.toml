# Release 1.1 of the top: the kit update with spare cells, on the
# partition's release 1.1 views
include = ["signoff/dupion_pdu.limits.toml", "signoff/dupion_pdu.power.toml", "signoff/dupion_pdu.common.toml"]

[files]
synth = "build/dupion_pdu/1_synth.v"
odb = "build/spare/dupion_pdu/6_final.odb"
gds = "build/spare/dupion_pdu/6_final.gds"

[[macro]]
name = "pdu_group"
lef = "build/spare/pdu_group/views/pdu_group.lef"
gds = "build/spare/pdu_group/6_final.gds"
lib = { slow = "build/spare/pdu_group/views/pdu_group_slow.lib", fast = "build/spare/pdu_group/views/pdu_group_fast.lib", typical = "build/spare/pdu_group/views/pdu_group_typical.lib" }
# the partition's own release 1.1 sign-off, which the levels check reads
report = "build/signoff/pdu_group_spare/report.json"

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
start = "build/eco/dupion_pdu/6_final.odb"
keep = ["placement", "clock_tree", "ports", "pins", "pin_order", "outline"]
except = ["spare_*"]
reason = "The spare cells of release 1.1 and their tie cells and tie nets are new by design. They stand in sites that held filler, and every other cell keeps its place."
