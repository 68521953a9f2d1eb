include = ["signoff/dupion_pdu.limits.toml", "signoff/dupion_pdu.power.toml", "signoff/dupion_pdu.common.toml"]

# The layout's folder, which a run may point elsewhere (-D layout=...)
[vars]
layout = "build/dupion_pdu"

[files]
synth = "build/dupion_pdu/1_synth.v"
odb = "$layout/6_final.odb"
gds = "$layout/6_final.gds"

[[macro]]
name = "pdu_group"
lef = "build/pdu_group/views/pdu_group.lef"
gds = "build/pdu_group/6_final.gds"
lib = { slow = "build/pdu_group/views/pdu_group_slow.lib", fast = "build/pdu_group/views/pdu_group_fast.lib", typical = "build/pdu_group/views/pdu_group_typical.lib" }
