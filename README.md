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

Release 1.0 rests on the runs of commit 57234cd; the commit that states it
changes only records and this README. Every figure below is from
make-signoff-1:
`make signoff` in a fresh clone with an empty build folder, started at
commit 2778b06 and carried to 57234cd over three sessions, where no commit
in between changes an input of any stage. In its last session the top's
remaining steps ran by hand with the script's own commands
(`runs/make_signoff_1.rst`). Each of its layouts is byte for byte the one
an earlier build made from the same scripts (the partition's eco-4 and
kit-eco-1, the top's finish-4 and kit-eco-top-1), and its sign-off runs
wrote the same figures as those layouts' earlier sign-offs, so the last
column names both. The kit-update column is each level's ECO build at 10%
more M1-M7 capacitance. All runs are named in `runs/README.rst`. Every SRAM
figure rests on the kit's typical-only SRAM models and is an estimate.

| Target | Limit | Frozen build | Kit update | Run |
|---|---|---|---|---|
| Core clock, setup | 850 MHz at SS | partition +24.8 ps; top +67.1 ps; flat +67.1 ps | partition +14.4 ps; top +65.8 ps; flat +65.8 ps | make-signoff-1: the four sign-offs and both flat timing runs (as signoff-4 of both levels, flat-4; signoff-kit-1, signoff-kit-top-1, flat-eco-1) |
| Hold | 0 ps, every corner | partition +6.8 ps; top +8.2 ps at FF; flat +8.2 ps | partition +7.25 ps; top +8.3 ps at FF; flat +8.3 ps | make-signoff-1: the four sign-offs and both flat timing runs (as signoff-4 of both levels, flat-4; signoff-kit-1, signoff-kit-top-1, flat-eco-1) |
| Throughput | 1 packet per cycle | 1.0 | 1.0 | make-signoff-1's sign-offs, bench `test=workload` |
| Header latency | at most 13 cycles | 9 | 9 | make-signoff-1's sign-offs, bench `test=latency` |
| Release to reclaimable | at most 5 cycles | 4 | 4 | make-signoff-1's sign-offs, bench `test=latency` |
| Utilization, partition | 52% | 53.65% routed | same floorplan | make-signoff-1's sign-offs and floorplan checks (as signoff-4) |
| Utilization, top logic | 52% | 34.48% routed (open; attempts 1 and 2 missed, attempt 3 reached 51.2% at global route with clock slew over the limit) | 34.79% (same floorplan) | make-signoff-1's floorplan checks (as on finish-4 and kit-eco-top-1); util1, util2, util3 |
| Channels between partitions | at most 12 um | 11.93 um | same floorplan | make-signoff-1's floorplan checks |
| SLVT share | at most 32% per level | 16.1% partition, 12.35% top | 9.6% partition, 10.69% top | make-signoff-1, SLVT script on the final layouts |
| Static IR drop | 0.6% partition, 1.4% top | partition 0.227% / 0.232%; top 0.94% / 0.82% | partition 0.239% / 0.246%; top 0.95% / 0.82% | make-signoff-1's sign-offs (as signoff-4 of both levels; signoff-kit-1, signoff-kit-top-1) |
| Clock slew at register pins, typical | 60 ps | partition 31.9 ps; top 38.1 ps | partition 32.7 ps; top 36.3 ps | make-signoff-1's sign-offs (as signoff-4 of both levels; signoff-kit-1, signoff-kit-top-1) |
| Signal slew | Liberty and SDC limits | 0 pins over at both levels; top worst 276.9 ps against 320 at SS | 0 pins over at both levels; top worst 288.3 ps | make-signoff-1's sign-offs (as signoff-4 of both levels; signoff-kit-1, signoff-kit-top-1) |
| Router markers | 0 | partition 0; top 0 (eco-5 left 3 against supply via stack pads, and finish-4 removed those 3 stacks) | partition 0; top 0 (1 left by the reroute, its stack removed) | make-signoff-1's builds and sign-offs (as signoff-4 of both levels; kit-eco-1, signoff-kit-top-1) |
| Banned instances | 0 after the kit update | partition 2,512, top 4,312 (frozen) | 0 at both levels | make-signoff-1, count_banned on the final layouts |
| Cells | about 105,000 placed | 4 x 24,164 + 55,141 = 151,797 | 4 x 24,204 + 55,191 = 152,007 | make-signoff-1's sign-offs (layouts as eco-4, finish-4; kit-eco-1, kit-eco-top-1) |
| Coverage | 90% lines and branches | partition 100% and 100%; top 99.5% and 99.3% | same RTL | make-signoff-1's sign-offs, CI |
| Mutants | 26 of 30, 14 of 20 control | top 28 and 20, partition 30 and 20 (the top's 2 survivors change only a bank credit test, which a proof of the arbiter, `make formal-credit`, shows cannot change its outputs after a reset: specification, section Verification) | same RTL | make-signoff-1's sign-offs (as mutants-tb, function-tb), CI |

## Status

Release 1.0 is made, from the runs of commit 57234cd. Both levels, frozen and kit update, are
signed off from one clean `make signoff` run, make-signoff-1: a fresh
clone with an empty build folder, started at commit 2778b06 and carried to
57234cd over three sessions, where no commit in between changes an input of
any stage (`runs/make_signoff_1.rst`). Its stages and the partition's
sign-offs ran inside `make signoff`. The top's sign-offs, own checks and kit
update ran in its last session by hand with the script's own commands, at
its thread counts, except the kit update's sign-off, which ran at 7 cores in
place of 14 so that its release bars could run beside it. Then the release bars (`signoff run ... --release`) ran
in the same clone on the same layouts.

| Build | Sign-off (`--record`) | Release bars | Own checks on the final layout |
|---|---|---|---|
| partition, frozen | SIGNOFF PASS, 28 checks | SIGNOFF PASS, 29 checks | floorplan check, scan shift through 8 chains, four-state reset, SLVT 16.08% |
| partition, kit update | SIGNOFF PASS, 29 checks | SIGNOFF PASS, 30 checks | 0 banned instances, macros unmoved, floorplan check, scan shift, SLVT 9.55% |
| top, frozen | SIGNOFF PASS, 29 checks | SIGNOFF PASS, 30 checks | flat timing in `func` and `shift` at slow and fast, scan shift through 40 chains, SLVT 12.35%; the floorplan check fails only the top's logic utilization, 34.48% (pending) |
| top, kit update | SIGNOFF PASS, 30 checks | SIGNOFF PASS, 31 checks | flat timing at the raised capacitance, 0 banned instances, macros unmoved, scan shift through 40 chains, SLVT 10.69%; the floorplan check fails only the top's logic utilization, 34.79% (pending) |

Every sign-off wrote figures equal to the record in `runs/signoff.csv`, so
the record is unchanged. The run took about 15 hours of machine time over
its three sessions: the partition and its kit update 4 h 41 min (with the
top's synthesis to clock tree beside them), the top's route stage, ECO
round and finish 5 h 29 min (with the partition's sign-offs beside them),
the top's sign-off and its release bars beside its kit update 3 h 28 min,
then the kit update's sign-off beside its release bars 1 h 44 min, each at
7 cores. The release bars
of the partition ran in the clone in its first session.

Closed:

- Specification, interface, integration notes, review table with every
  finding covered, protocol models (`make model`).
- RTL of every unit at full size, frozen with the outlines of both levels
  (specification, section RTL freeze); testbench from the specification, 12
  runs, all passing; mutants and coverage at both levels in CI.
- The partition is signed off: SIGNOFF PASS in make-signoff-1, as before
  in signoff-4 (28 checks). Its own checks pass on the final layout: floorplan, scan shift through its 8
  chains, SLVT share, four-state reset.
- The partition's kit-update ECO is signed off: SIGNOFF PASS in
  make-signoff-1, as before in signoff-kit-1 (29 checks) at 10% more M1-M7 capacitance, with 0 banned
  instances (2,512 in the frozen layout), pins, pin order and outline
  unchanged and macros unmoved. Floorplan check, scan shift and SLVT share
  pass on its layout.
- The top is signed off: SIGNOFF PASS in make-signoff-1, as before in
  its signoff-4 (29 checks), on the layout of its second build through its ECO round (route-5, eco-5, finish-4, all by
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
- The top's kit-update ECO is signed off: SIGNOFF PASS in make-signoff-1, as before in signoff-kit-top-1 (30 checks) at 10% more M1-M7 capacitance, against the
  partition's kit-update views, with 0 banned instances (4,312 in the
  frozen layout), ports, pins, pin order and outline unchanged and macros
  unmoved. Flat timing at the raised capacitance (flat-eco-1), scan shift
  through 40 chains and the SLVT share pass on its layout, and the floorplan check fails only the top's logic utilization
  (`runs/dupion_pdu/kit_eco_1.rst`).
- Hand-off views: `make handoff` writes GDS, LEF, Liberty for SS, TT and
  FF, netlist, SPEF and SDC for `func` and `shift` of both levels, frozen
  and kit update, with a manifest. `make handoff` built all four in
  make-signoff-1's clone at commit 57234cd from its final layouts (42 min
  at 2 threads); the manifests name that commit.

Open, and the limits of what was run:

- Top logic utilization 34.48% against 52% (34.79% on the kit-update
  layout), the one row of `signoff/pending`: attempts 1 and 2 missed.
  Attempt 3 (rows kept everywhere, logic placed in a 52%-sized region)
  reached 51.17% at global route with timing and routing met, but its
  register clock slew read 105 ps at SS and 100 ps at FF against 60 ps at
  typical, so it was not taken into the flow
  (`runs/dupion_pdu/closure_trials.rst`). The release bars pass with it,
  since the sign-off does not judge this figure; the project's floorplan
  check fails on it at both top builds.
- make-signoff-1 is one clean run, but not one uninterrupted invocation:
  `make signoff` was invoked twice, across the stops between sessions, and
  the top's last steps ran by hand with the script's commands
  (`runs/make_signoff_1.rst`). No run has yet gone from an empty build
  folder to the end in one invocation, which takes about 13 hours.
- The sign-off's `lvs` check traces the GDS's metal and vias to the cells'
  pins: the kit has no LVS deck, so no device was extracted (the sign-off's
  own note). Its `equiv` check compares the top only with `scan_en` = 0.
- The top's two surviving mutants change only a bank credit test. The
  arbiter proof (`make formal-credit`) shows they cannot change its outputs
  after a reset under one written assumption about done reports, which it
  does not prove (specification, section Verification).
- Every SRAM figure rests on the kit's typical-only SRAM models.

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
clean clone of commit 57234cd, run with an empty environment (`env -i`
with PATH and an empty HOME only), it passed 9 of 9 in 25 minutes beside
a top detailed route at 8 threads and a top sign-off at 6 cores.

Other targets:

| Target | What it does |
|---|---|
| `make place-pdu_group`, `make place-dupion_pdu` | synthesis to placement of a level |
| `make model` | the Murphi models of the claim protocol and the tag pipeline |
| `make formal-credit` | the k-induction proof of the arbiter's slot credits, and the same proof on a planted fault (about 15 minutes, outside CI) |
| `make xcheck-rtl`, `make xcheck-netlist` | four-state reset simulation in Icarus |
| `make signoff` | every level to GDS with the sign-off runs, which write `runs/signoff.csv`, and the own checks, then the kit update's ECO of both levels with the same; the partition's sign-off and kit update run beside the top's build, and the top's sign-off beside its kit update (about 13 hours of machine time, outside CI) |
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
