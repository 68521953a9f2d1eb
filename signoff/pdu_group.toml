include = ["signoff/pdu_group.limits.toml", "signoff/pdu_group.common.toml"]

[files]
synth = "build/pdu_group/1_synth.v"
odb = "build/pdu_group/6_final.odb"
gds = "build/pdu_group/6_final.gds"
