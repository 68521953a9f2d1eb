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
  "bench": {
    "top": "dupion_pdu_tb",
    "files": [
      "rtl/common/pdu_reset_sync.sv",
      "rtl/top/dupion_pdu.sv",
      "rtl/top/pdu_arbiter.sv",
      "rtl/top/pdu_arbiter_cluster.sv",
      "rtl/top/pdu_arbiter_first.sv",
      "rtl/top/pdu_arbiter_reclaim.sv",
      "rtl/top/pdu_arbiter_select.sv",
      "rtl/top/pdu_flow_hash.sv",
      "rtl/top/pdu_header_path.sv",
      "rtl/top/pdu_ingress.sv",
      "rtl/top/pdu_parser.sv",
      "rtl/top/pdu_regs.sv",
      "rtl/top/pdu_regs_axil.sv",
      "rtl/top/pdu_regs_counters.sv",
      "rtl/top/pdu_tagger.sv",
      "tb/dupion_pdu_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "instance": "dut.u_group0",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=mixed",
      "+test=exhaust",
      "+test=rows",
      "+test=registers",
      "+test=reclaim",
      "+test=reset_core",
      "+test=reset_axi",
      "+test=reset_both",
      "+test=select",
      "+test=reset_both +seed=3"
    ]
  },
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
