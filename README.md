# Dupion-PDU

Dupion-PDU is the packet dispatch and header distribution unit of one ingress
pipe of a router NPU. It takes 400GbE traffic as 512-bit AXI4-Stream segments,
sends each packet's body to the packet buffer, parses the first 64 bytes,
numbers the packet within its flow, claims a free thread in the least-loaded
of 32 packet-processing clusters and writes the header with 128 bits of
metadata into that cluster's local SRAM. It takes one packet per cycle at
850 MHz on ASAP7 (SS, 0.63 V, 100 C). The top level `dupion_pdu` holds the
spine logic and four placements of the hardened partition `pdu_group`,
with 28 SRAMs in all.

![Placed top level](runs/dupion_pdu_place.png)

The picture is the placed top of commit FIGURES_COMMIT: the four partitions
around the spine, P3 raised over the fuse keep-out at the southeast corner.

## Targets

| Target | Limit | Measured | Where |
|---|---|---|---|
| Core clock | 850 MHz at SS | placed: top +172 ps, partition +47 ps setup slack | runs/placement.rst |
| Throughput | 1 packet per cycle | BENCH_PPC | bench run `test=workload` |
| Header latency | 13 cycles | BENCH_HL | bench run `test=latency` |
| Release to reclaimable | 5 cycles | BENCH_RL | bench run `test=latency` |
| Utilization, partition | 52% | 51.8% placed | runs/placement.rst |
| Utilization, top logic | 52% | 31.0% placed (open) | runs/placement.rst |
| Channels between partitions | at most 12 um | 11.97 um | doc/floorplan.rst |
| SLVT share | at most 32% per level | 18.6% partition, 14.1% top (placed) | runs/placement.rst |
| Setup and hold, every mode and corner | 0 ps | not yet routed | |
| Static IR drop | 0.6% partition, 1.4% top | not yet run | |
| Cells | about 105,000 placed | 132,000 placed (4 x 21,035 + 48,018) | runs/placement.rst |

Figures marked placed come from placement with estimated parasitics, ideal
clocks and the locked uncertainty and derates; they are estimates, not
sign-off. The SRAM views are the kit's typical-only models, so every figure
that depends on SRAM timing or power is an estimate too.

## Status

Closed:

- Specification, integration notes, review table, protocol models.
- RTL of every unit at full size, testbench from the specification.
- Constraints by mode, synthesis, floorplan and placement of both levels.

Open (each is listed in `signoff/pending` or `tb/pending` with its figure):

- Clock trees, routing, GDS and the full sign-off runs of both levels.
- The top's logic utilization: its region is set by the partitions and the
  west-edge pins, not by its logic.

Not signed off: no level has a SIGNOFF PASS yet.

## Tools

The project needs the machine's `signoff` command (the project's sign-off),
OpenROAD with OpenROAD-flow-scripts and the ASAP7 platform, Yosys with
read_slang, Verilator, Icarus Verilog, KLayout and Python 3. `make model`
also uses the Debian package `rumur`, which it installs when missing.

## Testing

`make test` is what CI runs (`.ci/run`): the reference model's self-test,
the four-state reset check, `signoff run --only lock,design,bench,mutants` at
both levels, synthesis and the partition's flow through global placement with
its checks, `signoff run --early` at both levels and the floorplan check. It
prints one line per step and ends with `ci: N passed, N failed`.

Other targets:

| Target | What it does |
|---|---|
| `make place-pdu_group`, `make place-dupion_pdu` | synthesis to placement of a level |
| `make model` | the Murphi models of the claim protocol and the tag pipeline |
| `make xcheck-rtl`, `make xcheck-netlist` | four-state reset simulation in Icarus |
| `make signoff` | every level to GDS and the sign-off runs (hours, outside CI) |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog: `common/` wrappers and package, `top/`, `group/` |
| `sim/` | simulation models of the SRAM macros |
| `tb/`, `tests/` | testbench, generated test cases with their generator, own checks |
| `model/` | Python reference model |
| `murphi/` | protocol models |
| `constraints/` | SDC by level and mode |
| `flow/` | synthesis configs and the Tcl stages of both levels |
| `signoff/` | sign-off configurations, locked limits, pending list |
| `doc/` | specification, interface, integration notes, floorplan, constraints, review |
| `runs/` | run table, run records, layout pictures |
