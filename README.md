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

Partition figures are from its fourth build and its whole sign-off
(signoff-4, SIGNOFF PASS, scripts of commit ca1d195), top figures from its
first whole sign-off (signoff-1 of the top, on finish-1 with the GDS merge
of commit 048aa4e), all named in `runs/README.rst`. The top has not yet been
built on the partition's fourth build; its scripts have changed since
finish-1 (see Status), and those changes were judged only up to global
route (ref1 c). The top is timed with the partition's timing views, and flat
timing (flat-1) read both levels' earlier final netlists and parasitics.
Every SRAM figure rests on the kit's typical-only SRAM models and is an
estimate.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup | 850 MHz at SS | partition +24.8 ps; top +46.6 ps; flat +46.6 ps | signoff-4, top signoff-1, flat-1 |
| Hold | 0 ps, every corner | partition +6.8 ps; top +0.6 ps at FF; flat +1.0 ps | signoff-4, top signoff-1, flat-1 |
| Throughput | 1 packet per cycle | 1.0 | bench `test=workload` |
| Header latency | at most 13 cycles | 9 | bench `test=latency` |
| Release to reclaimable | at most 5 cycles | 4 | bench `test=latency` |
| Utilization, partition | 52% | 53.65% routed | signoff-4, floorplan check |
| Utilization, top logic | 52% | 33.1% routed; attempt 1 reached 47.7% placed and missed at the clock tree, attempt 2 missed there too (open) | floorplan check on finish-1, util1, util2 |
| Channels between partitions | at most 12 um | 11.93 um | floorplan check on the new top floorplan |
| SLVT share | at most 32% per level | 16.1% partition, 13.0% top | SLVT script on the partition's final and finish-1 |
| Static IR drop | 0.6% partition, 1.4% top | partition VDD 0.227%, VSS 0.232%; top VDD 2.55%, VSS 2.01% (open; new grid 0.94% and 0.99% in a scratch solve, not routed) | signoff-4, top signoff-1 |
| Clock slew at register pins, typical | 60 ps | partition 31.9 ps; top 54.6 ps | signoff-4, top signoff-1 |
| Signal slew | Liberty and SDC limits | partition 0 pins over; top 101 pins over at SS, worst 391.5 ps against 320 (open) | signoff-4, top signoff-1 |
| Cells | about 105,000 placed | 4 x 24,164 + 52,276 = 148,932 | eco-4, finish-1 |
| Coverage | 90% lines and branches | partition 100% and 100%; top 99.5% and 99.3% | signoff-4, CI |
| Mutants | 26 of 30, 14 of 20 control | top 26 and 20, partition 30 and 20 | signoff-4, CI |

## Status

Closed:

- Specification, interface, integration notes, review table with every
  finding covered, protocol models (`make model`).
- RTL of every unit at full size, frozen with the outlines of both levels
  (specification, section RTL freeze); testbench from the specification, 12
  runs, all passing; mutants and coverage at both levels in CI.
- The partition is signed off: SIGNOFF PASS in signoff-4 (28 checks), on a
  rebuild whose M3 and M5 pins sit on the top's tracks in R0, MX, R180 and
  MY (the floorplan check now fails on an off-track pin in any of them) and
  whose grid feeds every row end beside a macro halo (IR 0.669% before,
  0.232% now). Its own checks pass on the final layout: floorplan, scan
  shift through its 8 chains, SLVT share, four-state reset.
- Constraints by mode; synthesis, floorplan, placement, clock tree and
  routing of both levels on designed floorplans, each with a GDS.
- ECO stages: the partition's repair round (eco-4 routed clean from its
  guides), the top's new repair round, and the kit update for both levels
  with its kit script, banned-cell count and sign-off configurations
  (`signoff/*_eco.toml`). The kit script bans 115 cells and was seen to fail
  on 13 bad inputs; the banned count fails on the frozen partition (2,512
  banned instances).

Open, each listed in `signoff/pending` with its figure:

- Top, from its last routed layout (finish-1, signoff-1): IR drop (VDD
  2.55%, VSS 2.01% against 1.4%), 101 signal pins over the slew limit at SS
  on the header bus drivers, 5 router markers with one short between the
  core clock's root net and VDD, logic utilization 33.1% against 52%, and
  the levels check. Their causes are found and the scripts changed (new
  grid, port buffers placed across from their ports, a buffer per partition
  pair on the header bus, clock root cells clear of the via stacks, trunks
  laid from the final tap, hold repair kept off setup-critical nets, the
  top's ECO round), but the top has not been routed with them. Judged at
  global route (ref1 c, on the partition's tree views): 0 overflows (138
  before), setup +71.6 ps, hold +10.3 ps, no slew miss, partition clock
  pins within 20 ps of the register mean at SS. Two of the three
  utilization attempts have been made and missed (util1: 47.7% placed,
  setup -266.5 ps after the clock tree; util2, the same region with an
  obstruction-aware tree: insertion delay 694 ps against 371, stopped).
- Kit-update ECO: the partition's round ran from its signed-off layout
  (kit-eco-1): 2,512 banned instances swapped to 0, routed clean, setup
  +10.45 ps and hold +7.20 ps at the raised capacitance, macros unmoved.
  Its sign-off (`signoff/pdu_group_eco.toml`) has not run, and the top's
  round waits for the top's rebuild. The hand-off views and release 1.0 are
  not built.
- `make signoff` has not been run end to end. Stage times of the
  partition's fourth build at 7 or 8 threads on a shared machine: floorplan
  to clock tree 5 minutes, route stage 93 minutes, ECO round 57 minutes,
  finish 3 minutes, whole sign-off 15 minutes at 8 cores. Top, from the
  previous build: floorplan and placement 12 minutes, clock tree 23 minutes
  (35 minutes at 3 threads with the new hold repair, ref1 c), global route
  with its repair 23 minutes, detailed route 119 minutes (10 passes), finish
  5 minutes, whole sign-off 62 minutes at 12 cores.

Signed off: the partition `pdu_group` (SIGNOFF PASS, signoff-4). The top
`dupion_pdu` is not signed off.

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
clean clone of commit 1ff1ca5, run with an empty environment (`env -i`
with PATH and an empty HOME only), it passed 9 of 9 in 14 minutes, on a
machine busy with other runs.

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
