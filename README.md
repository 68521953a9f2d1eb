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

![Routed top level](runs/dupion_pdu_final_small.png)

The routed top of release 1.0 (finish-4) with its partitions drawn as
abstracts around the spine and P3 raised over the fuse keep-out at the
southeast corner.

## Targets

Release 1.0 rests on the runs of commit 57234cd, and its figures are from
make-signoff-1, its clean `make signoff` run; release 1.1 adds spare cells
to the kit update, and its figures are from make-signoff-3 ([Run
table](runs/README.rst)). Both were built from the RTL before 9c5c2e0,
whose writer let a burst of headers into one writer bank hold back the
burst's first header for up to 33 cycles. Release 1.2 is the RTL from
9c5c2e0 on, with a staging register in each writer bank; its layouts are
being rebuilt in make-signoff-4 and are not signed off yet (Release 1.2:
the writer's staging register). The kit update is each level's ECO build
at 10% more M1-M7 capacitance. Two figures are the partition's and the
top's, and a third is flat timing. The 1.2 column gives the bench figures
of the current RTL and the partition's three layouts so far.

| Target | Limit | 1.0 frozen build | 1.0 kit update | 1.1 spare cells | 1.2, so far |
|---|---|---|---|---|---|
| Core clock, setup | 850 MHz at SS | +24.8 / +67.1 / +67.1 ps | +14.4 / +65.8 / +65.8 ps | +14.2 / +65.3 / +65.3 ps | partition +15.5 frozen, +11.6 kit, +11.5 spares |
| Hold | 0 ps, every corner | +6.8 / +8.2 / +8.2 ps | +7.25 / +8.3 / +8.3 ps | +7.2 / +8.8 / +8.8 ps | partition +6.84 frozen, +5.33 kit, +5.50 spares |
| Throughput | 1 packet per cycle | 1.0 | 1.0 | 1.0 | 1.0 |
| Header latency | at most 13 cycles | 9 isolated, 33 in bursts (missed) | same RTL | same RTL | 9 isolated and in bursts |
| Release to reclaimable | at most 5 cycles | 4 | 4 | 4 | 4 |
| Utilization, partition | 52% | 53.65% | same floorplan | 53.90% | 52.31% frozen, 52.43% kit, 52.56% spares |
| Utilization, top logic | 52% | 34.48% (open) | 34.79% (open) | 35.08% (open) | not built |
| Channels between partitions | at most 12 um | 11.93 um | same floorplan | same floorplan | not built |
| SLVT share | at most 32% per level | 16.1% / 12.35% | 9.6% / 10.69% | 9.46% / 10.58% | 14.37%, partition only |
| Static IR drop | 0.6% partition, 1.4% top | 0.227, 0.232 / 0.94, 0.82% | 0.239, 0.246 / 0.95, 0.82% | 0.239, 0.246 / 0.95, 0.82% | partition 0.255, 0.300% frozen; worst 0.307% kit and spares |
| Clock slew at register pins, typical | 60 ps | 31.9 / 38.1 ps | 32.7 / 36.3 ps | 32.7 / 36.3 ps | partition 41.4 frozen, 43.5 kit, 43.4 spares |
| Signal slew | Liberty and SDC limits | 0 / 0 pins over | 0 / 0 pins over | 0 / 0 pins over | 0 pins over, partition's three layouts |
| Router markers | 0 | 0 / 0 | 0 / 0 | 0 / 0 | 0, partition's three layouts |
| Banned instances | 0 after the kit update | 2,512 / 4,312 | 0 / 0 | 0 / 0 | partition 0 kit, 0 spares |
| Cells | about 105,000 placed | 4 x 24,164 + 55,141 = 151,797 | 4 x 24,204 + 55,191 = 152,007 | 4 x 24,451 + 55,761 = 153,565 | partition 27,785 frozen, 27,837 kit, 28,084 spares |
| Coverage | 90% lines and branches | 100, 100 / 99.5, 99.3% | same RTL | same RTL | 100, 100 / 99.55, 99.35% |
| Mutants | 26 of 30, 14 of 20 control | 30, 20 / 28, 20 | same RTL | same RTL | 30, 20 / 28, 20 |

## Release 1.1: spare cells

Release 1.1 adds spare cells to the kit update's layouts, so that a later
fix can be made in metal alone: groups of 14 spares (NAND2, NOR2, INV,
AND2, AO21, OA21, AO22, XOR2, BUFx4 and two SDFH flops) with their tie
cells, on a 36 um grid (specification, section Spare cells; integration
notes, section Spare cells). Release 1.1 is made from make-signoff-3, a
`make signoff` in a clean clone with its own build folder: it started at
f1e9bbc, stopped at a session's end and was taken up again with
`SIGNOFF_FROM=top` at 4b868b4 and with `SIGNOFF_FROM=last` at fbecf73 and
2d13e5d, the commit of the top's spare stage and sign-off. The partition's release bars
ran at f1e9bbc and the top's at f267e8e, whose `runs/signoff.csv` holds the
top's 1.1 record (Release 1.1: spare cells).

| Figure | Partition | Top |
|---|---|---|
| Sign-off | SIGNOFF PASS (29 checks) | SIGNOFF PASS (30 checks) |
| Release bars | PASS (30 checks) | PASS (31 checks) |
| Setup SS / hold FF | +14.2 / +7.2 ps | +65.3 / +8.8 ps (flat +65.3 / +8.8) |
| Spare groups, cells, area | 13, 247, 27.3 um2 | 30, 570, 63.0 um2 |
| Farthest logic cell from a group | 26.7 um (limit 32 um) | 25.7 um (limit 32 um) |
| Start cells moved, banned instances | 0, 0 | 0, 0 |
| Router markers | 0 | 0 |
| Utilization, SLVT share | 53.90%, 9.46% | 35.08% (open), 10.58% |
| Static IR drop, clock slew at TT | 0.246%, 32.7 ps | 0.95%, 36.3 ps |
| Cells | 24,451 | 55,761 |
| Hand-off views (`make handoff-spare`) | built at f1e9bbc | built at 2d13e5d |

## Status

Release 1.0 is made. Both levels, frozen and kit update, give SIGNOFF PASS
and pass their release bars in make-signoff-1 (Release 1.0). Release 1.1 is
made: in make-signoff-3 both levels give SIGNOFF PASS with their spares in
place, no start cell moved and 0 banned instances, pass their release bars
and have their hand-off views. Both releases carry the writer that misses
the header latency limit in bursts into one writer bank.

Release 1.2, the RTL with the writer's staging register, is not signed off.
The specification, RTL, testbench and proofs are done for it, and its bench
meets every figure at both levels. make-signoff-4 rebuilds its layouts in a
clean clone with its own build folder; it started at f1de896 and was taken
up again with `SIGNOFF_FROM=last` at 7f08eeb. The partition's three layouts
(184.032 x 116.1 um; frozen, kit update and spare cells) pass every
sign-off check but the locked goal of at most 19,655 um2 of die, release
1.0's, against 21,366 um2 (a pending row): the frozen layout gives SIGNOFF
OPEN with 26 checks passed, the kit update and the spare cells, signed off
before the row covered them, SIGNOFF FAIL on that goal alone with 27 passed.
The top's first frozen build stopped at its first global route on its
tagger register files' clocks; reading its tree also showed the clock gates'
tree left out of the root's padding, about 300 ps early. Both are mended in
the top's tree stage (7f08eeb), whose trials met timing at global route
with no overflow, and the top's frozen build was running again when these
figures were written (Release 1.2: the writer's staging register, Top clock
tree). The scripts of releases 1.0 and 1.1 (kit update ECO, spare stages)
are not tied to their layouts and ran again on the partition's rebuilt one.
Open items and caveats:

- Release 1.2 of the top is not built: its frozen layout, kit update and spare stage, their sign-offs, and both levels' release bars and hand-off views remain (Release 1.2: the writer's staging register).
- The partition of release 1.2 misses the locked die-area goal (21,366 against 19,655 um2), which is release 1.0's die; the requirements' 52% utilization with the staging registers needs the larger outline. The top's floorplan comes out at 384.102 x 320.490 um, 123,101 um2 against its goal of 114,803 um2. Both misses stand in `signoff/pending`.
- The top's register clock slew read 65.1 ps at the slow corner at global route in the tree trial, against 51.8 ps before the tree was mended; sign-off's limit is 60 ps at the typical corner. The worst leaf input is on a 4th-level net 120 um long whose driver is already the largest size the slew step uses, and splitting it was not tried.
- Top logic utilization is 35.08% on the 1.1 layout against 52%, a pending row (Top closure trials to global route); the 1.2 top placed at 30.34% in a trial.
- No run has yet gone from an empty build folder to the end in one invocation. From an empty folder the chain to the top's 1.1 release bars takes about 7.5 hours on make-signoff-2's machine and about 12 on make-signoff-3's, so make-signoff-3 was taken up again three times in its build folder (Release 1.1: spare cells).
- A header queued behind another header of its writer bank still reads the header store only in cycles without a header write into the bank, so it can wait past 13 cycles while the bank takes a burst. The interface specification (section Cluster writes) states which headers the limit covers and bounds the wait by the bank's 64 slots; no test measures that bound.
- The bench cannot see admission, so its check of covered headers in back-to-back traffic is one edge looser than the limit; the `latency` run measures the limit exactly on isolated packets and on the first packet of bursts.
- The top's spare stage runs each router round in a session of its own, because the router, as far as its log shows, reads the design once a session; its first round is cut at two passes and the second routes again the nets that the first round's markers name. In make-signoff-3 that took 207 nets and left 0 markers (Release 1.1: spare cells, make-signoff-3, the top's spare routing).
- The `lvs` check extracts no device, as the kit has no LVS deck (Release 1.0).
- The `equiv` check compares the top only with `scan_en` = 0 (Release 1.0).
- The credit proof behind the top's two surviving mutants assumes that a done report names a claimed cluster. `make formal-claim`, `formal-dispatch` and `formal-done` prove the three links from the claim to the done report, each assuming what another proves. The chain between them is argued in the specification, section Verification, and no tool runs it on the whole top.
- SRAM figures rest on the kit's typical-only SRAM models and are estimates (Release 1.0).

## Testing

`make test` is what CI runs (`.ci/run`): the reference model's self-test,
the four-state reset check, `signoff run --only lock,design,bench,mutants,coverage`
at both levels, synthesis and the partition's flow through global placement with
its checks, `signoff run --early` at both levels, the floorplan check and
`make bench-done-check`, which sees the bench's done report check fail on one
forced bad report, `make signoff-driver-check`, which runs the restart
points of `make signoff` on stub tools, and `make spare-markers-check`, which
runs the top spare stage's router-report reader on one good and five bad
reports. It prints one line per step and ends with `ci: N passed, N failed`.

## Sign-off, release and hand-off

`make signoff` first runs `scripts/preflight.sh`, which checks the tools,
`FLOW_HOME`, `PYTHON_EXE` and sign-off configurations that the run needs. It
then builds every level to GDS with its sign-off runs, which write
`runs/signoff.csv`, and own checks, then the kit update's ECO of both levels
and the stages built on it, each with the same (about 13 hours of machine
time for release 1.0, outside CI). `make signoff SIGNOFF_FROM=last` takes
an interrupted run up again in the same build folder: make stages run again
and are left alone by their stamps, and a step that passed is kept while the
databases and the inputs listed in its sign-off report are unchanged
(`SIGNOFF_FROM=top` keeps only the partition's steps). Once that record is committed,
`make release` runs the release bars (`signoff run --release`) of every
build. `make handoff` writes GDS, LEF, Liberty for SS, TT and FF, netlist,
SPEF and SDC for `func` and `shift` of every build, each with a manifest
(`make handoff-frozen`, `make handoff-eco`, `make handoff-spare`). The
spare stage alone is `make finish-spare-pdu_group views-spare-pdu_group`
and `make finish-spare-dupion_pdu`.

| Target | What it does |
|---|---|
| `make place-pdu_group`, `place-dupion_pdu` | synthesis to placement of a level |
| `make model` | Murphi models of the claim protocol and the tag pipeline |
| `make formal-credit` | the arbiter's slot credit proof, also on a planted fault (about 15 minutes, outside CI) |
| `make formal-done` | the partition's done report proof, also on a planted fault (seconds, outside CI) |
| `make formal-dispatch` | the partition's dispatch proof, also on a planted fault (seconds, outside CI) |
| `make formal-claim` | the header path's claim proof, also on a planted fault (two minutes, outside CI) |
| `make xcheck-rtl`, `xcheck-netlist` | four-state reset simulation in Icarus |
| `make signoff-eco` | the kit update's ECO and sign-off alone, from the frozen final databases |

## Tools

The project needs the machine's `signoff` command (the project's sign-off),
OpenROAD with OpenROAD-flow-scripts and the ASAP7 platform, Yosys with
read_slang, Verilator, Icarus Verilog, KLayout and Python 3. `make model`
also uses the Debian package `rumur`, which it installs when missing, and
`make formal-credit` uses SymbiYosys and z3.

The finishing scripts merge GDS with KLayout's Python, `PYTHON_EXE`. Unless
it is set, the Makefile takes /opt/eda/bin/python3 if it imports klayout,
else the first python3 on the PATH that does, and exports it.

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
