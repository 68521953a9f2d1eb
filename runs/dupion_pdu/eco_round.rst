Top ECO round and make-built final layout
=========================================

The top's ECO round ran by make on route-5's routed database (eco-5),
followed by the finishing stage (finish-3)::

    make finish-dupion_pdu PARTITION_VIEW_STAGE=6_final NUM_CORES=10

The floorplan, place, clock tree and route stamps matched, so only the ECO
and finishing stages ran, in 2 h 18 min and 5 min. This is the first
``6_final`` of the top that make built through its ECO round. Times are in
ps unless stated.

Router markers
--------------

route-5 had left 6 markers, all short M3 signal wires ending beside the
pads of the supply via stacks under the M7 straps (second build's record).
The fix proposed there, an M3 blockage over the straps' via-stack columns,
was measured first. ``scripts/strap_stub_wires.py`` on route-5 shows that
the router uses the gaps between the pads heavily::

    via stack columns: 313, 7776.7 um
    M3 signal shapes inside them: 10942 on 8060 nets
      no longer than 0.1 um: 3982
      no longer than 0.3 um: 10361
      no longer than 0.54 um: 10941

The columns are not idle M3 tracks. They carry about 11,000 short jogs and
pin-access stubs between the pads, and a blockage would take them from
8,060 nets to remove 6 markers, so it was not made. The router's own log
pointed elsewhere. It had stopped at the route stage's limit of 10 passes
while its count was still falling::

    [INFO DRT-0195] Start 8th stubborn tiles iteration.
    [INFO DRT-0199]   Number of violations = 12.
    [INFO DRT-0195] Start 9th guides tiles iteration.
    [INFO DRT-0199]   Number of violations = 7.
    [INFO DRT-0195] Start 10th guides tiles iteration.
    [INFO DRT-0199]   Number of violations = 6.

The ECO round removes every wire and routes the whole top again from the
guides, and its route is the level's last, so it now gets twice the route
stage's passes. With 20 passes the count went::

    17835 4374 3687 223 56 44 43 42 42 14 8 10 4 10 4 10 5 3 3 3

The router alternated between 4 and 10 markers from pass 12 on, as its
stubborn-tile passes reworked the same spots, and ended with 3 after
7,635 s at 10 threads (peak 36.1 GB)::

    Short          u_arbiter/_0392_ and VDD   M3 (198.72, 160.09)
    Metal Spacing  net12706 and VSS           M3 (348.48, 177.68)
    Metal Spacing  net12608 and VSS           M3 (60.52, 120.44)

They are of the same kind as before. ``net12706`` and ``net12608`` are
scan-enable nets to the SE pins of rows of SDFHx1 flops (the register
file's counters and the header's E2 register), and ``net12706`` has a
marker at almost the same place as in route-5 (348.52, 177.68). The extra
passes therefore cleared half of the markers, and the rest are structural:
pins whose only access is an M3 stub between the pads of a 0.496 um wide
V2 to V6 stack. The stacks join every rail of a strap's net to M7, one per
0.54 um. Narrower stacks (fewer cuts across the strap) would leave wider
gaps and take the wide pads away from the M3 tracks around them. That is a
change to the grid script, so it needs a rebuild of the top from its
floorplan, and it has not been made.

A repair of the three spots on the read-back ECO database was tried on the
side (the wires of the 3 marker nets and of every net of the cells within
1 um, 91 nets, removed, the router run again). After 30 minutes at 4
threads it stopped on a pin that it had not touched::

    [ERROR DRT-1231] Pin u_arbiter/g_cluster\[9\].u_cluster/map\[14\]$_SDFF_PP1_/SE does not have access point

This is the read-back effect that the partition's ECO round met, and it is
why the ECO round routes every net again. The retry removed the wires of
the 60 nets around that pin and started again, and its first pass had
reached 275 markers at 30% of the layout when it was stopped. No repair of
the read-back database was kept.

Repair
------

On route-5's extracted wires the round found what the trial on a copy had
found (eco-trial-5)::

    [INFO RSZ-0034] Found 17 slew violations.
    [INFO RSZ-0038] Inserted 17 buffers in 17 nets.
    [INFO RSZ-0098] No setup violations found
    [INFO RSZ-0046] Found 209 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 208 hold buffers.
    ECO: 225 cells new, resized or removed, 449 nets changed

====================================  ===========  ===========  ===========
Figure, extracted                     route-5      repaired     eco-5
====================================  ===========  ===========  ===========
Setup, SS                             +59.17       +59.17       +67.05
Hold, SS                              +19.89       +19.89       +21.38
Hold, FF                              +5.58        +12.01       +8.22
Router markers                        6            --           3
Cells (taps and fill excluded)        54,916       55,141       55,141
====================================  ===========  ===========  ===========

The repaired column has the new nets unwired. The reroute took 3.8 ps of
the 12 ps hold margin back at FF, and hold ends at +8.22 ps, against +5.58
before the round. The partition clock pins stayed within 28 ps of the
register mean at every corner (``eco.alignment_after.rpt``, ``u_group3`` at
FF the latest).

The kit update's ECO, tried on a copy
-------------------------------------

While the round ran, the top's kit-update script (``kit_eco.tcl``) was run
on finish-2 up to legalization (kit-trial-5, ``ECO_STOP_BEFORE_ROUTE=1``,
4 threads), to see what the kit update asks of the top. finish-2 is the
route stage's layout without the ECO round, so the figures are a preview
and not the kit update's result::

    banned instances before the swap: 4312
    swap: 4312 instances of 22 banned masters
    ECO: 4537 cells new, resized or removed, 440 nets changed, no banned instance left

=========================  ===================  ============  ============
Figure, raised C           finish-2 as frozen   after swap    repaired
=========================  ===================  ============  ============
Setup, SS                  +18.65               +74.52        +74.52
Hold, FF                   +4.14                +2.83         +12.00
=========================  ===================  ============  ============

The larger drives took setup from +18.65 to +74.52 ps. Repair added 59
slew buffers and 164 hold buffers. Legalization moved 4,537 cells by
at most 5.6 um, and the global route of the 891 changed nets had no
overflow. Its full reroute was not run.

Final layout and own checks
---------------------------

The own checks on finish-3 (``build/dupion_pdu/6_final.odb``)::

    scan_shift: top final: pass                      (40 chains, 1289 shift cycles)
    slvt_share_pct 12.35 against at most 32: pass
    FAIL top logic utilization 34.48% is outside 52.0 +/- 2.0%

Utilization is the open target of three recorded attempts
(``closure_trials.rst``). The floorplan check passes every other item.

Flat timing (flat-3) first failed on every mode and corner, as it should
when an input is missing::

    func   slow  ...  FAIL (sta exited with 1, sta.log: Error: flat_timing.tcl,  66 flat timing: missing input /work/main/build/signoff/dupion_pdu/parasitics/slow.spef, ...)

The sign-off names its parasitics by corner (``SS.spef``, ``FF.spef``), and
the script's default paths used the flow's corner names, so ``make
flat-timing`` and the flat step of ``make signoff`` could not have passed
on a fresh sign-off folder. flat-2 had been run with explicit paths. The
script now maps slow to SS and fast to FF. Run again on signoff-3's
netlists and parasitics with the partition's signoff-4 views::

    mode   corner setup_wns_ps setup_tns_ps  hold_wns_ps  hold_tns_ps  unannotated  seconds  result
    func   slow          67.1          0.0         21.4          0.0            0      174  PASS
    func   fast         316.1          0.0          8.2          0.0            0      173  PASS
    shift  slow         522.3          0.0         32.0          0.0            0      155  PASS
    shift  fast         553.7          0.0          8.9          0.0            0      156  PASS

The frozen top's hand-off views were built from finish-3
(``make build/handoff/frozen/dupion_pdu/MANIFEST``), as were the partition
kit update's.

Sign-off
--------

``signoff run signoff/dupion_pdu.toml -j 10 --record`` judged finish-3
(signoff-3, 62 minutes)::

    OPEN  lvs          6 of 7 items passed, 1518 s
            fail shorts: 1 shorts: VDD to u_arbiter/_0392_
    OPEN  routing      4 of 7 items passed, 3209 s
            fail rules/Metal_Spacing/M3: 2 ... VSS and net12608 at 60.525 120.444 um, VSS and net12706 at 348.489 177.684 um
            fail rules/Short/M3: 1 ... VDD and u_arbiter/_0392_ at 198.729 160.110 um
    PASS  levels       ... pdu_group: build/signoff/release-pdu_group/report.json says PASS
    SIGNOFF OPEN dupion_pdu (not signed off): 27 passed; open: routing, lvs; not applicable: frozen, antenna, rebuilt, faults, record

The pending rows for routing and LVS were written again with the 3
markers. runs/signoff.csv's top rows are from this run.

====================================  ===================  ===================
Figure                                signoff-2 (finish-2)  signoff-3 (finish-3)
====================================  ===================  ===================
Setup, func SS                        +59.2                +67.1
Hold, FF                              +5.6                 +8.2
IR drop VDD / VSS                     0.94% / 0.82%        0.94% / 0.82%
Signal pins over the slew limit       0 (302.8 / 320)      0 (276.9 / 320)
Clock slew at register pins, TT       36.5                 38.1
Router markers                        6                    3
LVS shorts                            2                    1
Power (TT workload)                   226.5 mW             226.5 mW
Checks passed                         24                   27
====================================  ===================  ===================

The levels check read the partition's verdict from the release bars' run
on the partition (release-trial-1, ``signoff run signoff/pdu_group.toml
--release -j 4 --out build/signoff/release-pdu_group``, 26 minutes), which
passed every check of signoff-4 plus the release bars. It ran from the
working checkout with its build folder, not from a clean checkout.

Supply stacks at the last markers (finish-4, signoff-4)
-------------------------------------------------------

The three markers sit where a signal's M3 stub ends beside, or crosses,
the M3 pad of one V2 to V6 stack (``VIA23_1_7_78_78`` and
``VIA34_1_7_78_78``, 0.50 um by 0.03 um, centred on the rail). The layout
read at the first marker::

    VSS via VIA34_1_7_78_78   60.426 120.403 60.934 120.437
    violation type: Metal Spacing
        srcs: net:net12608 net:VSS
        bbox = (60.5160, 120.4370) - (60.5340, 120.4510) on Layer M3

Each rail meets an M7 strap of its net every 7.2 um, and the top has
14,695 such stacks (7,321 on VDD, 7,374 on VSS). A rail that loses one
stack is still fed from the straps on either side, so the finishing stage
now removes the stack at each marker between a signal and a stack pad.
The edit reads the last route's report (the ECO round's, or the kit update's),
stops on a report that it cannot read, and leaves any other kind of marker
for the sign-off to report. It was seen to fail on a missing report, on
an unparsed line and on a marker without its box. On eco-5's database
(``reports/final.trim.rpt``)::

    removed: VDD stack at (198.568, 160.110), ... for Short on M3, u_arbiter/_0392_ and VDD
    removed: VSS stack at (348.680, 177.660), ... for Metal Spacing on M3, net12706 and VSS
    removed: VSS stack at (60.680, 120.420), ... for Metal Spacing on M3, net12608 and VSS
    stacks removed: 3, markers left: 0

Before the run, the router's checker was run on a 6 um box around each
spot, on the ECO database and on a trimmed copy. The markers against the
supply went from 1, 1 and 1 to 0, 0 and 0. A zero-width M6 end-of-line
marker between two signal nets showed in both and is not one of the
sign-off's. The finishing stage then ran by make (finish-4, 7 minutes), and
``signoff run signoff/dupion_pdu.toml -j 6 --record`` judged it (signoff-4,
94 minutes on a shared machine)::

    PASS  lvs          7 of 7 items passed, 1504 s
    PASS  ir           2 of 2 items passed, 1785 s
    PASS  routing      6 of 6 items passed, 3250 s
    PASS  drc          3 of 3 items passed, 5635 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS dupion_pdu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The routing and LVS rows were taken out of the pending list before the run.

====================================  ===================  ===================
Figure                                signoff-3 (finish-3)  signoff-4 (finish-4)
====================================  ===================  ===================
Router markers                        3                    0
LVS shorts                            1                    0
IR drop VDD / VSS                     0.94457% / 0.81557%  0.94457% / 0.81557%
Setup, func SS                        +67.1                +67.1
Hold, FF                              +8.2                 +8.2
Clock slew at register pins, TT       38.1                 38.1
Checks passed                         27                   29
Verdict                               OPEN                 PASS
====================================  ===================  ===================

The worst IR points (``u_group3`` for VDD and the tagger's register file
for VSS) are far from the three stacks, so the drop did not move in the
figures that the check gives. The own checks ran again on finish-4 with
the results of finish-3: flat timing (flat-4, the same four rows as flat-3),
scan shift through 40 chains (1,289 shift cycles), SLVT 12.35% and the
floorplan check, whose only failure is still the top's logic utilization
(34.48%).

The structural fix, narrower stacks in the grid script, was not made. It
would need a rebuild from the floorplan, and it would change every rail's
feed in the top.
