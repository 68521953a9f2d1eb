{
  "top": "pdu_group",
  "files": [
    "rtl/common/pdu_pkg.sv",
    "rtl/common/pdu_clock_gate.sv",
    "rtl/common/pdu_ram_128x64.sv",
    "rtl/common/pdu_ram_64x256.sv",
    "rtl/group/pdu_group.sv",
    "rtl/group/pdu_group_outputs.sv",
    "rtl/group/pdu_group_queue.sv",
    "rtl/group/pdu_group_release.sv",
    "rtl/group/pdu_group_slots.sv",
    "rtl/group/pdu_group_writer.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.17647,
      "target_ns": 1.17647
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": null,
  "spec": "doc/interface.rst",
  "model": "model/pdu_model.py",
  "macros": [
    "fakeram7_64x256",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/synth/pdu_group.mk",
    "sdc": [
      "constraints/pdu_group.sdc"
    ]
  },
  "goal": {
    "figure": "bench_packets_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
