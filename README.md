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

The routed top (finish-4): four partitions (drawn as their abstracts)
around the spine, P3 raised over the fuse keep-out at the southeast corner. The kit-update top
is in `runs/dupion_pdu_kit_final.png`, the routed partition in
`runs/pdu_group_final.png`, and both placed levels in
`runs/*_place.png`.

## Targets

Partition figures are from its fourth build and its whole sign-off
(signoff-4, SIGNOFF PASS, scripts of commit ca1d195). Top figures are from
its second build on the partition's final views, built by make through
its ECO round and finishing stage (route-5 with the scripts of commit
1560e1a, eco-5 with those of commit ac9c12f, finish-4 with those of commit
0cd4bc0), and from its whole sign-off (the top's signoff-4: SIGNOFF PASS,
29 checks). flat-4 timed both levels' final netlists and parasitics
together. The kit-update column is each level's ECO build at 10%
more M1-M7 capacitance: the partition's (kit-eco-1, signoff-kit-1, scripts
of commit ca1d195) and the top's (kit-eco-top-1, signoff-kit-top-1,
scripts of commit 0cd4bc0). All runs are named in `runs/README.rst`. Every SRAM figure
rests on the kit's typical-only SRAM models and is an estimate.

| Target | Limit | Frozen build | Kit update | Run |
|---|---|---|---|---|
| Core clock, setup | 850 MHz at SS | partition +24.8 ps; top +67.1 ps; flat +67.1 ps | partition +14.4 ps; top +65.8 ps; flat +65.8 ps | signoff-4 (both levels), flat-4; signoff-kit-1, signoff-kit-top-1, flat-eco-1 |
| Hold | 0 ps, every corner | partition +6.8 ps; top +8.2 ps at FF; flat +8.2 ps | partition +7.25 ps; top +8.3 ps at FF; flat +8.3 ps | signoff-4 (both levels), flat-4; signoff-kit-1, signoff-kit-top-1, flat-eco-1 |
| Throughput | 1 packet per cycle | 1.0 | 1.0 | bench `test=workload` |
| Header latency | at most 13 cycles | 9 | 9 | bench `test=latency` |
| Release to reclaimable | at most 5 cycles | 4 | 4 | bench `test=latency` |
| Utilization, partition | 52% | 53.65% routed | same floorplan | signoff-4, floorplan check |
| Utilization, top logic | 52% | 34.48% routed (open; attempts 1 and 2 missed, attempt 3 reached 51.2% at global route with clock slew over the limit) | 34.79% (same floorplan) | floorplan check on finish-4, util1, util2, util3 |
| Channels between partitions | at most 12 um | 11.93 um | same floorplan | floorplan check on finish-4 |
| SLVT share | at most 32% per level | 16.1% partition, 12.35% top | 9.6% partition, 10.69% top | SLVT script on the final layouts |
| Static IR drop | 0.6% partition, 1.4% top | partition 0.227% / 0.232%; top 0.94% / 0.82% | partition 0.239% / 0.246%; top 0.95% / 0.82% | signoff-4 (both levels); signoff-kit-1, signoff-kit-top-1 |
| Clock slew at register pins, typical | 60 ps | partition 31.9 ps; top 38.1 ps | partition 32.7 ps; top 36.3 ps | signoff-4 (both levels); signoff-kit-1, signoff-kit-top-1 |
| Signal slew | Liberty and SDC limits | 0 pins over at both levels; top worst 276.9 ps against 320 at SS | 0 pins over at both levels; top worst 288.3 ps | signoff-4 (both levels); signoff-kit-1, signoff-kit-top-1 |
| Router markers | 0 | partition 0; top 0 (eco-5 left 3 against supply via stack pads, and finish-4 removed those 3 stacks) | partition 0; top 0 (1 left by the reroute, its stack removed) | signoff-4 (both levels); kit-eco-1, signoff-kit-top-1 |
| Banned instances | 0 after the kit update | partition 2,512, top 4,312 (frozen) | 0 at both levels | count_banned on the final layouts |
| Cells | about 105,000 placed | 4 x 24,164 + 55,141 = 151,797 | 4 x 24,204 + 55,191 = 151,007 | eco-4, finish-4; kit-eco-1, kit-eco-top-1 |
| Coverage | 90% lines and branches | partition 100% and 100%; top 99.5% and 99.3% | same RTL | signoff-4, CI |
| Mutants | 26 of 30, 14 of 20 control | top 28 and 20, partition 30 and 20 (the top's 2 survivors change only a bank credit test, which a proof of the arbiter, `make formal-credit`, shows cannot change its outputs after a reset: specification, section Verification) | same RTL | mutants-tb, function-tb, CI |

## Status

Closed:

- Specification, interface, integration notes, review table with every
  finding covered, protocol models (`make model`).
- RTL of every unit at full size, frozen with the outlines of both levels
  (specification, section RTL freeze); testbench from the specification, 12
  runs, all passing; mutants and coverage at both levels in CI.
- The partition is signed off: SIGNOFF PASS in signoff-4 (28 checks). Its
  own checks pass on the final layout: floorplan, scan shift through its 8
  chains, SLVT share, four-state reset.
- The partition's kit-update ECO is signed off: SIGNOFF PASS in
  signoff-kit-1 (29 checks) at 10% more M1-M7 capacitance, with 0 banned
  instances (2,512 in the frozen layout), pins, pin order and outline
  unchanged and macros unmoved. Floorplan check, scan shift and SLVT share
  pass on its layout.
- The top is signed off: SIGNOFF PASS in its signoff-4 (29 checks), on
  its second build through its ECO round (route-5, eco-5, finish-4, all by
  make). The ECO round's 20-pass reroute left 3 markers, each a signal
  wire against the pad of a supply via stack, and the finishing stage
  removes those 3 of the 14,695 stacks (`runs/dupion_pdu/eco_round.rst`).
  Global route with 0 overflows, 0 signal pins over
  the slew limit (101 in signoff-1), IR drop 0.94% and 0.82% against the
  top's 1.4% share (2.55% and 2.01% in signoff-1), every partition clock
  pin within 28 ps of the register mean at every corner, setup +67.1 ps
  and hold +8.2 ps, flat timing in `func` and `shift` at slow and fast
  (flat-4: +67.1 ps setup at SS, +8.2 ps hold at FF, 0 unannotated
  nets), scan shift through all 40 chains, SLVT 12.35%.
- The top's kit-update ECO is signed off: SIGNOFF PASS in
  signoff-kit-top-1 (30 checks) at 10% more M1-M7 capacitance, against the
  partition's kit-update views, with 0 banned instances (4,312 in the
  frozen layout), ports, pins, pin order and outline unchanged and macros
  unmoved. Flat timing at the raised capacitance (flat-eco-1), scan shift
  through 40 chains and the SLVT share pass on its layout, and the floorplan check fails only the top's logic utilization
  (`runs/dupion_pdu/kit_eco_1.rst`).
- Hand-off views: `make handoff` writes GDS, LEF, Liberty for SS, TT and
  FF, netlist, SPEF and SDC for `func` and `shift` of both levels, frozen
  and kit update, with a manifest; built for both levels, frozen and kit
  update (the frozen top's from finish-4 at commit 6bc64c1).

Open (the first is the row of `signoff/pending`, with its figures):

- Top logic utilization 34.48% against 52%: attempts 1 and 2 missed.
  Attempt 3 (rows kept everywhere, logic placed in a 52%-sized region)
  reached 51.17% at global route with timing and routing met, but its
  register clock slew read 105 ps at SS and 100 ps at FF against 60 ps at
  typical, so it was not taken into the flow
  (`runs/dupion_pdu/closure_trials.rst`).
- `make signoff` has not yet run end to end, so the README's figures come
  from the runs named above. Its first clean run (make-signoff-1: a fresh
  clone of commit 2778b06 with an empty build folder, moved to 338d47f,
  whose changes since touch no stage input) has built both levels to GDS.
  The partition, frozen and kit update, passed its sign-off runs
  (SIGNOFF PASS, 28 and 29 checks, records unchanged), its own checks and
  its release bars there. The top's route, ECO and final databases are
  identical to finish-4's, which its signoff-4 signed off. The top's
  sign-off on them, its own checks and its kit update are still to run
  in that clone (`runs/make_signoff_1.rst`), about 5 hours more. Release
  1.0 is not made. The release bars pass on the layouts signed off before
  for all four builds: the partition (release-trial-1, from a working
  checkout), the frozen top (release-trial-2) and both kit-update builds
  (release-trial-3 and 4), the last three from a clean clone with the
  working build folder.

Stage times of the top's second build at 8 threads on a shared machine:
floorplan and placement 18 minutes, clock tree 17 minutes, global route and
its repair 20 minutes, detailed route 151 minutes (11 passes); its ECO
round at 10 threads 138 minutes (127 of them the 20-pass reroute), finish
5 minutes, whole sign-off 62 minutes at 10 cores. The partition's
fourth build: floorplan to clock tree 5 minutes, route stage 93 minutes, ECO
round 57 minutes, finish 3 minutes, whole sign-off 15 minutes at 8 cores. The top's
kit-update ECO took 207 minutes at 8 threads beside a sign-off run (182 of
them the 20-pass reroute), and its sign-off 103 minutes at 6 cores. A top
detailed route peaks at about 31 to 36 GB, so it is never run beside
another one on this 47 GB machine, and a sign-off of the top beside it
needs about 15 GB more.

Signed off: the partition `pdu_group`, frozen (signoff-4) and kit update
(signoff-kit-1), and the top `dupion_pdu`, frozen (its signoff-4) and kit
update (signoff-kit-top-1). Each
sign-off ran on a layout built by make, but not in one clean `make signoff`
run.

## Tools

The project needs the machine's `signoff` command (the project's sign-off),
OpenROAD with OpenROAD-flow-scripts and the ASAP7 platform, Yosys with
read_slang, Verilator, Icarus Verilog, KLayout and Python 3. `make model`
also uses the Debian package `rumur`, which it installs when missing, and
`make formal-credit` uses SymbiYosys and z3.

## Testing

`make test` is what CI runs (`.ci/run`): the reference model's self-test,
the four-state reset check, `signoff run --only lock,design,bench,mutants,coverage`
at both levels, synthesis and the partition's flow through global placement with
its checks, `signoff run --early` at both levels and the floorplan check. It
prints one line per step and ends with `ci: N passed, N failed`. In a
clean clone of commit 338d47f, run with an empty environment (`env -i`
with PATH and an empty HOME only), it passed 9 of 9 in 15 minutes beside
a top detailed route at 11 threads.

Other targets:

| Target | What it does |
|---|---|
| `make place-pdu_group`, `make place-dupion_pdu` | synthesis to placement of a level |
| `make model` | the Murphi models of the claim protocol and the tag pipeline |
| `make formal-credit` | the k-induction proof of the arbiter's slot credits, and the same proof on a planted fault (about 15 minutes, outside CI) |
| `make xcheck-rtl`, `make xcheck-netlist` | four-state reset simulation in Icarus |
| `make signoff` | every level to GDS with the sign-off runs, which write `runs/signoff.csv`, and the own checks, then the kit update's ECO of both levels with the same; the partition's sign-off and kit update run beside the top's build, and the top's sign-off beside its kit update (about 13 hours, outside CI) |
| `make release` | the release bars (`signoff run --release`) of both levels, frozen and kit update, on the layouts that `make signoff` built, once its record is committed |
| `make signoff-eco` | the kit update's ECO and sign-off alone, from the frozen final databases |
| `make handoff` | hand-off views of both levels, frozen and kit update (`make handoff-frozen`, `make handoff-eco`) |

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
