Run table
=========

Every run that decided something, in order, with the figures from its own
reports. Slack is at the slow corner in ps, hold at the fast corner unless
stated. Placement figures use estimated parasitics and ideal clocks.
Overflow is the global router's total; DRC is the detailed router's count.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Cells, area
     - Record
   * - synth-1
     - pdu_group
     - synthesis
     - 266 (ideal)
     - 0
     - --
     - --
     - --
     - 17,876 cells, 2,426 um2 + 6,620 um2 macros
     - synthesis.rst
   * - synth-1
     - dupion_pdu
     - synthesis
     - 450 (ideal)
     - 0
     - --
     - --
     - --
     - 38,846 cells, 5,055 um2
     - synthesis.rst
   * - place-1
     - pdu_group
     - placement
     - +47.5
     - 0
     - -23.9 (slow, unrepaired)
     - 0 (trial)
     - --
     - 21,035 cells, 3,072 um2, 51.8%
     - flow_checks.rst
   * - place-1
     - dupion_pdu
     - placement (21.6 um mesh)
     - +172.5
     - 0
     - -8.2 (slow, unrepaired)
     - --
     - --
     - 48,018 cells, logic region 31.0%
     - this table
   * - cts-1
     - pdu_group
     - clock tree
     - -0.2 after repair
     - -0.2
     - +6.4
     - --
     - --
     - 23,550 cells, 53.3%
     - pdu_group/cts_sram_clocks.rst
   * - grt-1
     - pdu_group
     - global route, repaired and re-routed
     - +2.3
     - 0
     - +5.4
     - 0
     - --
     - 23,700 cells
     - pdu_group/global_route_repair.rst
   * - route-1
     - pdu_group
     - detailed route, fill, GDS (extracted)
     - +26.5
     - 0
     - -5.4 (one endpoint)
     - 0
     - 0
     - 23,700 cells, 3,374 um2, 53.4%; 35 slew, 1 cap miss
     - pdu_group/first_route.rst
   * - place-2
     - dupion_pdu
     - placement (14.4 um mesh)
     - +176.5
     - 0
     - -7.7 (slow, unrepaired)
     - --
     - --
     - 47,934 cells, logic region 31.0%
     - this table
   * - cts-1
     - dupion_pdu
     - clock tree, repaired
     - -29.5
     - -98.4
     - +5.8
     - --
     - --
     - 52,014 cells, 6,845 um2, 13.1% SLVT
     - dupion_pdu/clock_tree.rst
   * - grt-1
     - dupion_pdu
     - global route, repaired
     - +20.4
     - 0
     - +6.2
     - 0 (57 with the partition's adjustments)
     - --
     - 650,000 um of wire
     - dupion_pdu/routing.rst
   * - drt-1
     - dupion_pdu
     - detailed route, stopped in its third pass
     - --
     - --
     - --
     - 0
     - 315 markers at 60% of pass 3
     - --
     - dupion_pdu/routing.rst
   * - signoff-1
     - pdu_group
     - whole sign-off of route-1
     - +26.6
     - 0
     - -5.3
     - 0
     - 0
     - 23 checks pass; gatesim, ir, slack, electrical, record fail
     - pdu_group/signoff_1.rst
   * - eco-1
     - pdu_group
     - ECO round on the routed database, then finish (6_final rebuilt at 09:43)
     - +26.6
     - 0
     - +0.2
     - 0
     - 0
     - 5 slew misses left (worst 499 ps)
     - pdu_group/eco_hold_slew.rst
   * - route-2
     - pdu_group
     - second build from an empty folder: register-file grid, 30% slew margin, detailed route
     - +20.2 (extracted)
     - 0
     - -4.4 (one endpoint)
     - 0
     - 0
     - 0 slew and capacitance misses on extraction
     - pdu_group/second_build.rst
   * - eco-2
     - pdu_group
     - ECO round on route-2; router stopped by DRT-1231 twice, third run retried the pin
     - --
     - --
     - --
     - --
     - 73 markers before the stop
     - 16 cells added or resized
     - pdu_group/second_build.rst
   * - signoff-2
     - pdu_group
     - whole sign-off of route-2 finished without the ECO round
     - see record
     - 0
     - -4.4 (one endpoint, func and shift)
     - 0
     - 0
     - see record
     - pdu_group/second_build.rst
   * - place-3
     - dupion_pdu
     - placement at 0.40 with padding, escape band blocked (trial at 0.55 beside it)
     - +103.1
     - 0
     - -7.9 (slow, unrepaired)
     - --
     - --
     - HPWL 569,153 um
     - dupion_pdu/placement_spread.rst
   * - grt-2
     - dupion_pdu
     - clock tree with slew upsizing, global route with overflow allowed, repaired
     - +29.2
     - 0
     - +5.0
     - 140
     - --
     - register clock slew 83.1 ps at SS on global-route parasitics
     - dupion_pdu/placement_spread.rst
   * - drt-2
     - dupion_pdu
     - detailed route of grt-2, 10 passes at 8 threads (133 minutes); stopped in fill (DPL-0050), no database
     - --
     - --
     - --
     - 140
     - 5 markers (M3 against the supply)
     - 665,600 um of wire
     - dupion_pdu/placement_spread.rst
   * - eco-3a
     - pdu_group
     - ECO round, every net routed again from its guide, hold margin 12 (4 threads, 4,094 s of routing); stopped on a hold miss
     - +29.97 (extracted)
     - 0
     - -3.82 (one endpoint)
     - --
     - 0
     - 281 hold buffers
     - pdu_group/third_eco.rst
   * - eco-3
     - pdu_group
     - eco-3a with a delay cell for each endpoint the repair leaves (6 threads, 2,832 s of routing), then finish
     - +20.36 (extracted)
     - 0
     - +5.17
     - --
     - 0
     - 24,132 cells, 3,414 um2, 53.58%, SLVT 16.0%
     - pdu_group/third_eco.rst
   * - signoff-3
     - pdu_group
     - whole sign-off of eco-3
     - +20.2
     - 0
     - +5.2
     - 0
     - 0
     - 25 checks pass; ir open (0.669%), slack failed only on its stale pending row
     - pdu_group/third_eco.rst
   * - drt-3
     - dupion_pdu
     - route stage again on grt-2's inputs, 10 passes at 8 threads (7,167 s), saved, filled
     - --
     - --
     - --
     - 140
     - 5 markers (M3; one short on the clock root)
     - 52,276 cells, 6,863 um2
     - dupion_pdu/first_gds.rst
   * - finish-1
     - dupion_pdu
     - finish of drt-3: database, netlist, SPEF, GDS with the partition's merged
     - +46.62 (extracted)
     - 0
     - +1.50
     - --
     - 5
     - register clock slew 54.6 at TT
     - dupion_pdu/first_gds.rst
   * - flat-1
     - both
     - flat timing of finish-1 and eco-3 in sta, func and shift
     - +46.6
     - 0
     - +1.0 (func and shift)
     - --
     - --
     - --
     - dupion_pdu/first_gds.rst
   * - signoff-1
     - dupion_pdu
     - whole sign-off of finish-1 with the partition's via cells renamed in the merge (12 cores, 62 minutes)
     - +46.6
     - 0
     - +0.6
     - --
     - 5 (routing); DRC pass
     - 24 checks pass; routing, lvs (1 short), electrical (101 slew pins), ir (2.55%), levels fail
     - dupion_pdu/first_gds.rst
   * - route-4a
     - pdu_group
     - rebuild with on-track pins and rail-end straps; stopped at global route
     - -2.28 (global route)
     - -4.84
     - +8.90
     - 0
     - --
     - one pin over the slew limit after the design-rule repair
     - pdu_group/fourth_build.rst
   * - route-4
     - pdu_group
     - route stage with the design-rule repair repeated (round 2 clean)
     - --
     - --
     - --
     - 0
     - 0
     - 23,935 cells, 3,410.7 um2, 53.56%
     - pdu_group/fourth_build.rst
   * - ref1 a
     - dupion_pdu
     - port buffers at their ports, header bus tree, trunks laid from the final tap; stopped at global route
     - -32.02 (global route, repaired)
     - -79.67
     - +6.05
     - 0
     - --
     - 49,378 cells at placement, logic region 31.7%
     - dupion_pdu/closure_trials.rst
   * - ref1 b
     - dupion_pdu
     - as ref1 a, hold repair at the tree with a 100 ps setup margin
     - -22.35 (global route, repaired)
     - -51.69
     - +11.17
     - 0
     - --
     - tree +60.09 after repair
     - dupion_pdu/closure_trials.rst
   * - util1
     - dupion_pdu
     - utilization attempt 1, rows only in a 52%-sized logic region; stopped after the tree
     - -266.51 (tree, repaired)
     - -29,536
     - -68.36
     - --
     - --
     - 49,081 cells at placement, logic region 47.7%
     - dupion_pdu/closure_trials.rst
   * - eco-4
     - pdu_group
     - ECO round on route-4, every net routed again from its guides (3,320 s at 7 threads)
     - +21.10 (extracted)
     - 0
     - +6.63
     - --
     - 0
     - 24,164 cells, 53.65%
     - pdu_group/fourth_build.rst
   * - signoff-4
     - pdu_group
     - whole sign-off of eco-4's finish (8 cores): SIGNOFF PASS, 28 checks pass
     - +24.8
     - 0
     - +6.8
     - --
     - DRC and LVS pass
     - IR VDD 0.227%, VSS 0.232%; clock slew 31.9 ps at TT; power 44.0 mW
     - pdu_group/fourth_build.rst
   * - ref1 c
     - dupion_pdu
     - as ref1 b, hold repair kept off nets with under 350 ps of setup slack, scan inputs split off them
     - +71.64 (global route, repaired)
     - 0
     - +10.30
     - 0
     - --
     - 54,371 cells after the tree, 12.5% SLVT
     - dupion_pdu/closure_trials.rst
   * - util2
     - dupion_pdu
     - utilization attempt 2: util1's placement, tree built obstruction-aware over the rowless core; stopped during balancing
     - --
     - --
     - --
     - --
     - --
     - ungated insertion delay 694.3 ps at SS (util1 370.8)
     - dupion_pdu/closure_trials.rst
   * - kit-eco-1
     - pdu_group
     - kit-update ECO from signoff-4's layout: 2,512 banned cells swapped, repair at +10% C, full reroute (3,140 s at 8 threads), finish
     - +10.45 (extracted, raised C)
     - 0
     - +7.20
     - --
     - 0
     - 0 banned instances; macros unmoved
     - pdu_group/kit_eco_1.rst
   * - signoff-kit-1
     - pdu_group
     - whole sign-off of the kit ECO (signoff/pdu_group_eco.toml, raised C), SIGNOFF PASS, 29 checks
     - +14.4
     - 0
     - +7.25
     - --
     - 0
     - IR 0.239% / 0.246%, 44.3 mW
     - pdu_group/kit_eco_1.rst
   * - route-5
     - dupion_pdu
     - second build on the partition's final views, through the route stage (make, 8 threads); make stopped before the ECO round
     - +61.12 (global route, repaired)
     - 0
     - +11.79
     - 0
     - 6 (all M3 against the supply)
     - 54,407 cells after the tree, 12.5% SLVT
     - dupion_pdu/second_build.rst
   * - eco-trial-5
     - dupion_pdu
     - top ECO round on a copy of route-5, stopped after legalization (ECO_STOP_BEFORE_ROUTE)
     - --
     - --
     - --
     - --
     - --
     - 208 hold cells and 17 slew buffers, 449 nets changed
     - dupion_pdu/second_build.rst
   * - finish-2
     - dupion_pdu
     - route-5 finished in a scratch folder by the committed finishing script, supply of don't-touch cells connected
     - +59.17 (extracted)
     - 0
     - +5.58
     - --
     - 6
     - 54,916 cells, logic region 34.41%
     - dupion_pdu/second_build.rst
   * - flat-2
     - both
     - flat timing of finish-2 with the partition's final netlist and SPEF, func and shift at slow and fast
     - +59.2
     - 0
     - +5.6
     - --
     - --
     - 0 unannotated nets
     - dupion_pdu/second_build.rst
   * - util3
     - dupion_pdu
     - utilization attempt 3 (scratch): rows kept everywhere, the top's logic placed in a region sized for 52% with the rest of the spine blocked during global placement; trial a with a corner for u_regs, b with an arm to the east pins
     - +97.5 (trial b, global route, repaired)
     - 0
     - +12.0
     - --
     - --
     - region 51.17% at global route (b); register clock slew 105.4 ps at SS (b)
     - dupion_pdu/closure_trials.rst
   * - signoff-2
     - dupion_pdu
     - whole sign-off of finish-2: 24 checks pass; routing and LVS open (6 markers); IR, electrical, levels passed but for their stale pending rows
     - +59.2
     - 0
     - +5.6
     - --
     - 6
     - IR 0.94% / 0.82%, 226.5 mW
     - dupion_pdu/second_build.rst
   * - eco-5
     - dupion_pdu
     - ECO round on route-5 by make (10 threads): 17 slew buffers and 208 hold cells, every net routed again from the guides in 20 passes
     - +67.05 (extracted)
     - 0
     - +8.22
     - --
     - 3 (all M3 against supply via stacks)
     - 55,141 cells
     - dupion_pdu/eco_round.rst
   * - kit-trial-5
     - dupion_pdu
     - kit-update ECO script on a copy of finish-2, stopped after legalization (ECO_STOP_BEFORE_ROUTE)
     - +74.52 (raised C, new nets unwired)
     - 0
     - +12.00
     - 0 (changed nets)
     - --
     - 4,312 banned instances swapped, 4,537 cells changed
     - dupion_pdu/eco_round.rst
   * - finish-3
     - dupion_pdu
     - eco-5 finished by make: supply, GDS with the partition's merged, extraction
     - +67.05
     - 0
     - +8.22
     - --
     - 3
     - 55,141 cells, 12.35% SLVT, logic region 34.48%
     - dupion_pdu/eco_round.rst
   * - signoff-3
     - dupion_pdu
     - whole sign-off of finish-3 (10 cores, 62 min): SIGNOFF OPEN, 27 checks pass; routing and LVS open on the 3 markers
     - +67.1
     - 0
     - +8.2
     - --
     - 3
     - IR 0.94% / 0.82%, 226.5 mW
     - dupion_pdu/eco_round.rst
   * - flat-3
     - both
     - flat timing of finish-3 with the partition's final netlist and SPEF, func and shift at slow and fast
     - +67.1
     - 0
     - +8.2
     - --
     - --
     - 0 unannotated nets
     - dupion_pdu/eco_round.rst
   * - release-trial-1
     - pdu_group
     - ``signoff run signoff/pdu_group.toml --release`` on the signed-off partition from a working checkout (4 cores, 26 min): SIGNOFF PASS, 29 checks
     - +24.8
     - 0
     - +6.75
     - --
     - 0
     - 44.0 mW
     - dupion_pdu/eco_round.rst
   * - finish-4
     - dupion_pdu
     - finishing stage by make on eco-5's database, which now removes the supply via stack at each marker against a stack pad (3 of 14,695 stacks)
     - +67.05
     - 0
     - +8.22
     - --
     - 0 (3 stacks removed)
     - 55,141 cells, 12.35% SLVT, logic region 34.48%
     - dupion_pdu/eco_round.rst
   * - signoff-4
     - dupion_pdu
     - whole sign-off of finish-4 (6 cores, 94 min, shared machine): SIGNOFF PASS, 29 checks
     - +67.1
     - 0
     - +8.2
     - --
     - 0
     - IR 0.94% / 0.82%, 226.5 mW
     - dupion_pdu/eco_round.rst
   * - flat-4
     - both
     - flat timing of finish-4 (signoff-4's netlist and parasitics) with the partition's signoff-4 netlist and SPEF, func and shift at slow and fast
     - +67.1
     - 0
     - +8.2
     - --
     - --
     - 0 unannotated nets
     - dupion_pdu/eco_round.rst
   * - mutants-tb
     - dupion_pdu
     - ``signoff run signoff/dupion_pdu.toml --only design,bench,mutants`` with the rotation and metadata-port checks added to the testbench; gatesim-tb (``--only gatesim``) 24 of 24
     - --
     - --
     - --
     - --
     - --
     - mutants 28 of 30 (26 before), 20 of 20 control; bench 7.7 s for 12 runs
     - specification, section Verification
   * - function-tb
     - pdu_group
     - ``signoff run signoff/pdu_group.toml --only lock,design,bench,gatesim,mutants,coverage`` with the same testbench: every check passes
     - --
     - --
     - --
     - --
     - --
     - mutants 30 and 20, no survivor
     - specification, section Verification
   * - kit-eco-top-1
     - dupion_pdu
     - kit-update ECO by make on finish-4 against the partition's kit views (8 threads, 3 h 27 min): 4,312 banned instances swapped, 32 slew and 18 hold buffers, full reroute in 20 passes, finish removed 1 stack at the one marker
     - +65.80 (raised C)
     - 0
     - +8.33
     - --
     - 1, its stack removed
     - 55,191 cells, 10.69% SLVT, 0 banned
     - dupion_pdu/kit_eco_1.rst
   * - signoff-kit-top-1
     - dupion_pdu
     - whole sign-off of the kit-update top at raised C (6 cores, 103 min): SIGNOFF PASS, 30 checks
     - +65.8
     - 0
     - +8.3
     - --
     - 0
     - IR 0.95% / 0.82%, 228.0 mW
     - dupion_pdu/kit_eco_1.rst
   * - flat-eco-1
     - both
     - flat timing of the kit-update ECO (signoff-kit-top-1 and signoff-kit-1 netlists and parasitics at raised C), func and shift at slow and fast
     - +65.8
     - 0
     - +8.3
     - --
     - --
     - 0 unannotated nets
     - dupion_pdu/kit_eco_1.rst
   * - release-trial-2
     - dupion_pdu
     - ``signoff run signoff/dupion_pdu.toml --release`` on finish-4 from a clean clone of 8a5d393 with the working build folder (5 cores, 117 min): SIGNOFF PASS, 29 checks
     - +67.1
     - 0
     - +8.2
     - --
     - 0
     - 226.5 mW
     - dupion_pdu/kit_eco_1.rst
   * - formal-credit-1
     - dupion_pdu
     - ``make formal-credit``: k-induction of the arbiter's slot credits from reset (SymbiYosys, smtbmc z3, depth 2): PASS in 452 s; the same proof on a copy whose done report returns no credit: FAIL on ``g_bank[6].credit_total``, as required, in 246 s
     - --
     - --
     - --
     - --
     - --
     - the top's two surviving mutants cannot change the arbiter's outputs after a reset
     - specification, section Verification
   * - release-trial-3
     - dupion_pdu
     - ``signoff run signoff/dupion_pdu_eco.toml --release`` on kit-eco-top-1's layout from a clean clone of 2778b06 with the working build folder (3 cores, 198 min): SIGNOFF PASS, 31 checks
     - +65.8
     - 0
     - +8.3
     - --
     - 0
     - IR 0.949%, 228.0 mW
     - make_signoff_1.rst
   * - release-trial-4
     - pdu_group
     - ``signoff run signoff/pdu_group_eco.toml --release`` on kit-eco-1's layout from the same clone (3 cores, 41 min): SIGNOFF PASS, 30 checks
     - +14.4
     - 0
     - +7.25
     - --
     - 0
     - IR 0.246%, 44.3 mW
     - make_signoff_1.rst
   * - make-signoff-1, first session
     - both
     - ``make signoff`` in a clean clone of 2778b06, moved to 82bf894: partition to GDS, frozen and kit update, their sign-offs (SIGNOFF PASS, 28 and 29 checks, figures equal to the record) and release bars (29 and 30 checks), top through its clock tree; every database identical to the earlier builds'
     - +24.8 (partition)
     - 0
     - +6.8 (partition)
     - 0
     - 0
     - partition as in signoff-4
     - make_signoff_1.rst
   * - make-signoff-1, second session
     - both
     - ``make signoff`` resumed in the clean clone, moved to 338d47f: the partition's sign-offs again in the run itself (SIGNOFF PASS, 28 and 29 checks, records unchanged) with its own checks, and the top's route stage (2 h 47 min), ECO round (2 h 31 min) and finish at 11 threads; every top database identical to finish-4's; the top's sign-off stopped at the session's end
     - +67.1 (top, as signoff-4)
     - 0
     - +8.2 (top, as signoff-4)
     - 0
     - 0
     - top as finish-4
     - make_signoff_1.rst
   * - make-signoff-1, third session
     - both
     - the clean clone moved to 57234cd, and the top's remaining steps run there with the script's commands: the top's sign-off at 6 cores (95 min, SIGNOFF PASS, 29 checks, record unchanged) beside its kit update at 8 threads (3 h 28 min, every database identical to kit-eco-top-1's), flat timing, the kit update's sign-off at 7 cores (104 min, SIGNOFF PASS, 30 checks, record unchanged), its own checks and flat timing; the top's release bars in the same clone (SIGNOFF PASS, 30 and 31 checks) and ``make handoff`` for all four builds
     - +67.1 (top), +65.8 (kit top)
     - 0
     - +8.2 (top), +8.3 (kit top)
     - 0
     - 0
     - top as finish-4, kit top as kit-eco-top-1
     - make_signoff_1.rst
   * - release 1.0
     - both
     - release of make-signoff-1's four builds at 57234cd, whose sign-offs (28, 29, 29 and 30 checks) and release bars (29, 30, 30 and 31 checks) give SIGNOFF PASS, with hand-off views of all four
     - +67.1 (top), +65.8 (kit top)
     - 0
     - +8.2 (top), +8.3 (kit top)
     - --
     - 0
     - 151,797 cells frozen, 152,007 kit update
     - release_1_0.rst
   * - spare-trial-1
     - gcd (the flow's example)
     - the spare stage's procedures on the flow's ``gcd`` example at 15% utilization: 13 groups at a 3 um reach, incremental route; ``signoff --only frozen`` on it
     - --
     - --
     - --
     - --
     - 0
     - 435 of 442 nets unchanged
     - release_1_1.rst
   * - make-signoff-2
     - both
     - ``make signoff`` in a fresh clone on a new machine with an empty build folder, from c17a53d: release 1.0 rebuilt with the same figures (partition ECO +21.10 / +6.63, router markers 17,762 and 17,835 after the top's first passes, partition sign-offs with records unchanged); the partition's spare stage stopped in its finishing script (clock report on tied spare flops, supply pins left open) and ran again after a3e5ccb with the script's commands; the top's frozen sign-off (SIGNOFF PASS, 29 checks, record unchanged), flat timing and scan shift as in make-signoff-1; the top's kit update and release 1.1 top still running at the session's landing
     - +14.17 (partition 1.1)
     - 0
     - +7.18 (partition 1.1)
     - 0
     - 0
     - partition 1.1: 24,451 cells, 13 spare groups, 53.90%
     - release_1_1.rst
   * - make-signoff-3
     - both
     - ``make signoff`` in a fresh clone of f1e9bbc on another new machine with an empty build folder, about 1.7 times slower than make-signoff-2's: the partition's frozen build, kit update and release 1.1 with their sign-offs (SIGNOFF PASS, 28, 29 and 29 checks, records unchanged) and own checks, all from make alone; the top's frozen build in its ECO round at the session's landing
     - +14.17 (partition 1.1)
     - 0
     - +7.18 (partition 1.1)
     - 0
     - 0
     - partition 1.1: 24,451 cells, 13 spare groups, 53.90%
     - release_1_1.rst
   * - make-signoff-3, taken up again
     - dupion_pdu
     - ``make signoff SIGNOFF_FROM=top`` in the same clone and build folder at 4b868b4, keeping the partition's passed steps: the top's ECO round from its start (17,835 markers after the first pass, 3 at the end), frozen sign-off SIGNOFF PASS (29 checks, record unchanged) and own checks as in make-signoff-1; kit update with kit-eco-top-1's figures and SIGNOFF PASS (30 checks, record unchanged); the spare stage placed 30 groups, and its incremental route left 296 markers (spare flops' M2 shapes under the kit update's M2 wires, tie-low nets shorted), so its finishing script stopped
     - +65.80 (kit update)
     - 0
     - +8.33 (kit update)
     - 0
     - 0
     - top kit update: 55,191 cells
     - release_1_1.rst
   * - make-signoff-3, the top's spare routing
     - dupion_pdu
     - ``make signoff SIGNOFF_FROM=last`` in the same clone at fbecf73 (a second router round in the same session: the same 296 markers after taking the wires off 199 nets, stopped) and at 2d13e5d (each router round in a session of its own), keeping 33 passed steps: the top's spare stage with 611 markers after its two-pass first round and 0 after its second (207 nets routed again); sign-off SIGNOFF PASS (30 checks, 30 minutes at 8 cores, recorded), 0 banned, macros unmoved, 40 chains, SLVT 10.58%, flat timing ``func`` +65.3 / +8.8 ps and ``shift`` +520.3 / +10.7 ps; ``make handoff-spare`` for the top
     - +65.34 (top 1.1)
     - 0
     - +8.81 (top 1.1)
     - 0
     - 0
     - top 1.1: 55,761 cells, 30 spare groups, 35.08%
     - release_1_1.rst
   * - release 1.1
     - both
     - release of make-signoff-3's 1.1 builds: the partition's sign-off (SIGNOFF PASS, 29 checks) and release bars (30 checks) at f1e9bbc, the top's sign-off (30 checks) at 2d13e5d and release bars (31 checks) at f267e8e, with hand-off views of both
     - +14.17 (partition), +65.34 (top)
     - 0
     - +7.18 (partition), +8.81 (top)
     - --
     - 0
     - 4 x 24,451 + 55,761 = 153,565 cells
     - release_1_1.rst
   * - bench, writer staging register
     - both
     - ``signoff run --only lock,design,bench,mutants,coverage`` at 1d0da74: the ``latency`` run's bursts give 9 edges in every case (33 and a bench failure with the writer of 336ef84); partition mutants 30 of 30 and 20 of 20, coverage 100 / 100%; top mutants 28 of 30 and 20 of 20, coverage 99.55 / 99.35%
     - --
     - --
     - --
     - --
     - --
     - partition 21,317 synthesized cells
     - release_1_2.rst
   * - make-signoff-4, partition route trials
     - pdu_group
     - 10% allowance: stopped at the first global route (-55.19 ps, ``scan_en`` into a staging clock gate), then at the repaired one (hold -15.14 ps at FF on two scan inputs), then routed with 0 violations at 54.36%; 20% allowance: placed at 49.94%, under the floorplan check's 50%, stopped; 17% allowance: first global route -90.65 ps on the same ``scan_en`` path, stop moved to 100 ps
     - -1.89 (global route, repaired, 17%)
     - --
     - -3.91 (global route, repaired, 17%)
     - 0
     - 0 (10% build)
     - 30,086 cells, 54.36% (10%); placed 50.38% (17%)
     - release_1_2.rst
   * - make-signoff-4, top floorplan trial
     - dupion_pdu
     - floorplan and placement on the rebuilt partition's clock-tree views in a clone of its own: ``PDN-0179`` (no VSS strap in the 4 um strip between P2 and the register files), then placed with the files 9 um above P2
     - +78.49 (placed)
     - 0
     - --
     - --
     - --
     - 49,330 cells, die 385.8 x 321.6 um, logic region 30.34%
     - release_1_2.rst
   * - make-signoff-4, partition frozen
     - pdu_group
     - ``make signoff`` in a clean clone at f1de896 on the 17% outline: route stage 0 router violations, repair round +14.80 / +8.39 ps extracted; sign-off (``--record``) SIGNOFF FAIL on the locked die-area goal alone (21,366 against 19,655 um2, pending), 26 checks passed; floorplan check 52.31%
     - +15.48
     - 0
     - +6.84
     - 0
     - 0
     - 27,785 cells, 3,984 um2, 52.31%
     - release_1_2.rst
   * - make-signoff-4, top frozen
     - dupion_pdu
     - route stage stopped at its first global route: the tagger's register files clocked 119 to 145 ps after the registers' mean, hold chains on their data pins
     - -216.46 (global route)
     - -8,184.8
     - -224.13 (global route)
     - --
     - --
     - die about 384 x 320 um
     - release_1_2.rst
   * - top tree trials 1 to 4 (scratch folder)
     - dupion_pdu
     - tree stage and global route on make-signoff-4's top placement, 8 threads: trial 4 (7f08eeb) pads the gates' tree with the register tree, gives the register files measured trunks; register spread 74.9 ps, no overflow, global route +81.0 / +37.0 ps after repair
     - +37.0 (global route, repaired)
     - 0
     - +2.28 (FF)
     - 0
     - --
     - register clock slew 65.1 ps SS at global route
     - release_1_2.rst
   * - make-signoff-4, partition kit update
     - pdu_group
     - ``SIGNOFF_FROM=last`` at 7f08eeb: kit ECO at 10% more M1-M7 capacitance; sign-off SIGNOFF FAIL on the die-area goal alone (pending), 27 checks passed
     - +11.62
     - 0
     - +5.33
     - 0
     - 0
     - 4,008 um2
     - release_1_2.rst
   * - make-signoff-4, partition spare cells
     - pdu_group
     - spare stage on the kit update's layout; sign-off SIGNOFF FAIL on the die-area goal alone (pending), 27 checks passed
     - +11.52
     - 0
     - +5.50
     - 0
     - 0
     - 4,035 um2
     - release_1_2.rst
   * - make-signoff-4, top frozen rebuild
     - dupion_pdu
     - ``SIGNOFF_FROM=last`` at 7f08eeb from the mended tree stage: route stage 8 router markers, ECO full reroute 4, whose supply via stacks the finish stage trims (0 left); sign-off SIGNOFF OPEN, 26 checks passed, open on the die-area goal then pending and on levels; floorplan check 33.40% (pending)
     - +41.93
     - 0
     - +10.49
     - 0
     - 0
     - 55,597 cells, 7,067 um2
     - release_1_2.rst
   * - make-signoff-4, top kit update
     - dupion_pdu
     - ``SIGNOFF_FROM=last`` at 7f08eeb: kit ECO at 10% more M1-M7 capacitance, 8 threads; built, its sign-off stopped with the session
     - --
     - --
     - --
     - --
     - 0
     - 55,646 cells
     - release_1_2.rst
   * - make-signoff-4, sign-off under the release 1.2 die-area goals
     - both
     - at b7d8b43, the driver's commands by hand: the three partition layouts SIGNOFF PASS (27, 28, 28 checks), the top's frozen, kit update and spare cells SIGNOFF PASS (28, 29, 29); the top's spare stage (8 threads) 29 groups, 551 cells, 0 start cells moved, 0 router markers; then ``SIGNOFF_FROM=last make signoff``, 38 steps passed, 3 failed (top logic utilization, pending)
     - +35.07 (top spare)
     - 0
     - +10.55 (top spare)
     - 0
     - 0
     - 56,197 cells, 7,197 um2 (top spare)
     - release_1_2.rst

Pictures
--------

``dupion_pdu_final.png`` is the routed top (finish-4) and
``dupion_pdu_kit_final.png`` the kit-update top. ``pdu_group_final.png`` is
the routed partition, and ``dupion_pdu_place.png`` and
``pdu_group_place.png`` show both levels placed.

``dupion_pdu_final_small.png`` is a scaled copy of ``dupion_pdu_final.png``, area-averaged from 1600 x 1365 to 480 x 410 pixels with KLayout's Python module (``klayout.lay.PixelBuffer`` under /opt/eda/bin/python3).

``pdu_group_1_2_final.png`` is the routed partition of release 1.2 from
make-signoff-4's frozen build (``build/pdu_group/6_final.png`` of the finish
stage), area-averaged from 1600 x 1053 to 800 x 526 pixels with KLayout's
Python module.

``dupion_pdu_1_2_final.png`` is the routed top of release 1.2 from
make-signoff-4's frozen build (``build/dupion_pdu/6_final.png`` of the
finish stage), area-averaged from 1600 x 1355 to 800 x 677 pixels with
KLayout's Python module.

``pdu_group_spare_map.png`` maps the partition's release 1.1 layout of
make-signoff-2: macros in blue, logic cells in grey and the 247 spare and
tie cells in red. ``scripts/spare_map.py`` drew it from the final database
(``openroad -python -exit scripts/spare_map.py --db
build/spare/pdu_group/6_final.odb --out runs/pdu_group_spare_map.png``).
``dupion_pdu_spare_map.png`` maps the top's release 1.1 layout of
make-signoff-3 in the same way, with its 570 spare and tie cells in 30
groups, drawn from ``build/spare/dupion_pdu/6_final.odb``.
