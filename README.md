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

The placed top: four partitions around the spine, P3 raised over the fuse
keep-out at the southeast corner. The routed partition is in
`runs/pdu_group_final.png`.

## Targets

Partition figures are from its second build and sign-off (route-2 and
signoff-2, scripts of commit 1448cc6), top figures from its third placement
and second global route (place-3 and grt-2, scripts of commit 3ff3a94), all
named in `runs/README.rst`. Top timing is on global-route parasitics. Every
SRAM figure rests on the kit's typical-only SRAM models and is an estimate.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup | 850 MHz at SS | partition +30.3 ps (sign-off, routed); top +29.2 ps (global route) | signoff-2, grt-2 |
| Hold | 0 ps, every corner | partition -4.4 ps at FF on one scan endpoint (open); top +5.0 ps (global route) | signoff-2, grt-2 |
| Throughput | 1 packet per cycle | 1.0 | bench `test=workload` |
| Header latency | at most 13 cycles | 9 | bench `test=latency` |
| Release to reclaimable | at most 5 cycles | 4 | bench `test=latency` |
| Utilization, partition | 52% | 53.5% routed | signoff-2 |
| Utilization, top logic | 52% | 31.0% (open) | place-2 |
| Channels between partitions | at most 12 um | 11.97 um | place-2 |
| SLVT share | at most 32% per level | 16.6% partition, 13.1% top (first build; not measured again) | signoff-1, cts-1 |
| Static IR drop | 0.6% partition, 1.4% top | partition 0.669% (open); top not run | signoff-2 |
| Clock slew at register pins, typical | 60 ps | partition 30.4 ps; top 83.1 ps at SS on global-route parasitics (open) | signoff-2, grt-2 |
| Cells | about 105,000 placed | 4 x 23,845 + 52,014 (top at its first tree) = 147,394 | signoff-2, cts-1 |
| Coverage | 90% lines and branches | partition 100% and 100%; top 99.5% and 99.3% | signoff-2, CI |
| Mutants | 26 of 30, 14 of 20 control | top 26 and 20, partition 29 and 20 | CI |

## Status

Closed:

- Specification, interface, integration notes, review table with every
  finding covered, protocol models (`make model`).
- RTL of every unit at full size, frozen with the outlines of both levels
  (specification, section RTL freeze); testbench from the specification, 12
  runs, all passing; mutants and coverage at both levels in CI.
- Constraints by mode; synthesis, floorplan and placement of both levels on
  designed floorplans; the partition routed with 0 router violations, a GDS
  and a whole sign-off run (23 checks pass, `runs/signoff.csv` recorded).
- Own checks: floorplan and scan rules, four-state reset simulation, scan
  shift through all 48 chains (placed netlists), flat timing, SLVT share, bump
  sources. In this build only the four-state check was run again, on the
  synthesized netlists of both levels (pass).

Open, each listed in `signoff/pending` with its figure:

- Partition: IR drop 0.669% against 0.6%; one hold miss of 4.4 ps at FF,
  because the ECO round's router stopped with 62 markers and the signed-off
  layout was finished without that round.
- Top: detailed route ended its 10 passes with 5 markers (M3 against the
  supply), but the stage then stopped in fill, which named no SLVT or RVT
  fillers, and saved nothing, so the top has no GDS and no whole sign-off
  run yet (fill and an earlier save are fixed in the scripts, not yet run); clock slew over 60 ps;
  logic utilization 31% against 52%, because the region is set by the west
  pins and the partitions.
- `make signoff` has not been run end to end. Its stage times so far, at 8
  threads on a shared machine: partition synthesis to clock tree 11
  minutes, route stage 89 minutes, ECO round 40 to 90 minutes; top
  floorplan and placement 12 minutes, clock tree 23 minutes, global route
  with its repair 23 minutes, detailed route 133 minutes (10 passes).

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
clean clone of commit db17399 with an empty HOME it passed 9 of 9 in about
16 minutes, on a machine busy with two flow runs.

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
