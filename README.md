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

![Routed top level](runs/dupion_pdu_final.png)

The routed top: four partitions (drawn as their abstracts) around the
spine, P3 raised over the fuse keep-out at the southeast corner. The routed
partition is in `runs/pdu_group_final.png`, and both placed levels in
`runs/*_place.png`.

## Targets

Partition figures are from its ECO-3 layout and its whole sign-off
(signoff-3, scripts of commit dcde50c), top figures from its first whole
sign-off (signoff-1 of the top, on finish-1 with the GDS merge of commit
048aa4e), all named in `runs/README.rst`. The top is timed with the
partition's timing views, and flat timing (flat-1) reads both levels'
final netlists and parasitics. Every SRAM figure rests on the kit's
typical-only SRAM models and is an estimate.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup | 850 MHz at SS | partition +20.2 ps; top +46.6 ps; flat +46.6 ps | signoff-3, top signoff-1, flat-1 |
| Hold | 0 ps, every corner | partition +5.2 ps; top +0.6 ps at FF; flat +1.0 ps | signoff-3, top signoff-1, flat-1 |
| Throughput | 1 packet per cycle | 1.0 | bench `test=workload` |
| Header latency | at most 13 cycles | 9 | bench `test=latency` |
| Release to reclaimable | at most 5 cycles | 4 | bench `test=latency` |
| Utilization, partition | 52% | 53.6% routed | signoff-3 |
| Utilization, top logic | 52% | 33.1% routed (open) | floorplan check on finish-1 |
| Channels between partitions | at most 12 um | 11.97 um | floorplan check on finish-1 |
| SLVT share | at most 32% per level | 16.0% partition, 13.0% top | SLVT script on eco-3 and finish-1 |
| Static IR drop | 0.6% partition, 1.4% top | partition 0.669% (open); top VDD 2.55%, VSS 2.01% (open) | signoff-3, top signoff-1 |
| Clock slew at register pins, typical | 60 ps | partition 31.2 ps; top 54.6 ps | signoff-3, top signoff-1 |
| Signal slew | Liberty and SDC limits | partition 0 pins over; top 101 pins over at SS, worst 391.5 ps against 320 (open) | signoff-3, top signoff-1 |
| Cells | about 105,000 placed | 4 x 24,132 + 52,276 = 148,804 | eco-3, drt-3 |
| Coverage | 90% lines and branches | partition 100% and 100%; top 99.5% and 99.3% | signoff-3, CI |
| Mutants | 26 of 30, 14 of 20 control | top 26 and 20, partition 30 and 20 | CI |

## Status

Closed:

- Specification, interface, integration notes, review table with every
  finding covered, protocol models (`make model`).
- RTL of every unit at full size, frozen with the outlines of both levels
  (specification, section RTL freeze); testbench from the specification, 12
  runs, all passing; mutants and coverage at both levels in CI.
- Constraints by mode; synthesis, floorplan, placement, clock tree and
  routing of both levels on designed floorplans, each with a GDS. The
  partition's ECO round routes every net again from its guides and
  met setup and hold on extraction (eco-3).
- Whole sign-off runs at both levels, `runs/signoff.csv` recorded from them.
  Partition (signoff-3): 25 checks pass; `ir` is its one miss. Top
  (signoff-1): 24 checks pass, among them slack, clocks, DRC and gatesim;
  routing, LVS, electrical, IR and levels fail, each listed below.
- Own checks on the final layouts: floorplan and scan rules (both levels;
  the top fails only its logic utilization), scan shift through all 40
  chains of the top and the 8 of the partition, flat timing in `func` and
  `shift` at both corners (pass), SLVT share (pass), four-state reset
  simulation on the synthesized netlists (pass).

Open, each listed in `signoff/pending` with its figure:

- Partition: IR drop 0.669% against 0.6%.
- Top: IR drop (VDD 2.55%, VSS 2.01% against 1.4%); 101 signal pins over
  the slew limit at SS in the header pipeline, which the top has no ECO
  round to repair; 5 router markers left by detailed routing, one a short
  between the core clock's root net and VDD on M3, which the sign-off's
  routing and LVS checks fail on (DRC passes); logic utilization 33.1%
  against 52%, because the region is set by the west pins and the
  partitions.
- The top's levels check reads the partition's last verdict, FAIL, whose
  slack check failed only on a pending row that no longer applied.
- The partitions' clock pins arrive up to 48.6 ps late against the top's
  register mean at the typical corner (finish-1); timing passes with it.
- The top was routed against views of the partition's route-2 database,
  before its ECO round. The abstract is the same; the timing views differ
  by the ECO's 283 added cells, which flat timing reads.
- `make signoff` has not been run end to end. Its stage times, at 8
  threads on a shared machine: partition synthesis to clock tree 11
  minutes, route stage 89 minutes, ECO round about 50 minutes at 6
  threads, finish 3 minutes; top floorplan and placement 12 minutes,
  clock tree 23 minutes, global route with its repair 23 minutes, detailed
  route 119 minutes (10 passes), finish 5 minutes; partition sign-off 19
  minutes at 6 cores, top sign-off 62 minutes at 12.

Not signed off: no level has a SIGNOFF PASS yet.

## Tools

The project needs the machine's `signoff` command (the project's sign-off),
OpenROAD with OpenROAD-flow-scripts and the ASAP7 platform, Yosys with
read_slang, Verilator, Icarus Verilog, KLayout and Python 3. `make model`
also uses the Debian package `rumur`, which it installs when missing.

## Testing

`make test` is what CI runs (`.ci/run`): the reference model's self-test,
the four-state reset check, `signoff run --only lock,design,bench,mutants,coverage`
at both levels, synthesis and the partition's flow through global placement with
its checks, `signoff run --early` at both levels and the floorplan check. It
prints one line per step and ends with `ci: N passed, N failed`. In a
clean clone of commit 048aa4e with an empty HOME it passed 9 of 9 in 14
minutes, on a machine busy with the top's sign-off run.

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
