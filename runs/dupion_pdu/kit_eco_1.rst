Kit update ECO of the top, first run
====================================

The kit-update ECO ran on the signed-off frozen top (finish-4's
``6_final.odb``) against the partition's kit-update views, with
``make finish-kit-dupion_pdu`` at 8 threads (kit-eco-top-1, 3 h 27 min on
a shared machine, 3 h 2 min of it in the detailed route). The kit script
bans 115 SLVT cells and raises M1-M7 capacitance by 10% in estimation and
in the extraction rules, as for the partition. Times are in ps unless
stated.

The banned count on the frozen layout fails, as it should, and passes on
the ECO layout::

    banned instances before the swap: 4312
    count_banned dupion_pdu: PASS (0 banned instances of 814243)

Swap and repair
---------------

The round swapped all 4,312 instances of 22 banned masters for an allowed
cell of the same function. Most went to the next SLVT drive (AO21x1 to
AO21x2 in 1,232 places, OR4x1 to OR4x2 in 397), and those with no larger
SLVT drive went to their LVT twin (OA21x2 in 591 places). The larger
drives took setup from +26.00 to +76.78 ps, and the swap's extra input
load took hold at FF from +8.49 to +3.39 ps. The repair on the extracted
wires at the raised capacitance then found::

    [INFO RSZ-0034] Found 29 slew violations.
    [INFO RSZ-0038] Inserted 32 buffers in 29 nets.
    [INFO RSZ-0046] Found 17 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 18 hold buffers.
    ECO: 4362 cells new, resized or removed, 95 nets changed, no banned instance left

Legalization moved cells by at most 5.6 um. Every wire was then removed
and the whole top routed again from its guides with 20 passes. The router
count per pass was::

    17831 4416 3696 203 55 39 38 38 9 8 6 6 3 3 3 3 3 4 4 1

It left one marker of the kind that the frozen build's route left, a
signal's M3 stub against a supply via stack's pad::

    violation type: Short
        srcs: net:u_arbiter/g_cluster\[9\].u_cluster/_130_ net:VSS
        bbox = (197.2800, 172.7830) - (197.2980, 172.8170) on Layer M3

The finishing stage, the frozen build's, removed that stack::

    removed: VSS stack at (197.480, 172.800), ... for Short on M3, u_arbiter/g_cluster[9].u_cluster/_130_ and VSS
    stacks removed: 1, markers left: 0

==========================  ======================  ======================
Figure, raised C            frozen (finish-4)       kit ECO
==========================  ======================  ======================
Setup, SS (extracted)       +26.00                  +65.80
Hold, SS                    +23.77                  +22.61
Hold, FF                    +8.49                   +8.33
Slew and capacitance        0 over                  0 over
Banned instances            4,312                   0
Router markers              0                       1, its stack removed
Cells (taps, fill out)      55,141                  55,191
SLVT share                  12.35%                  10.69%
==========================  ======================  ======================

The partition clock pins stayed within 31 ps of the register mean at
every corner (``u_group3`` at FF, +30.8 ps), inside the partition's 40 ps
hold budget.

Own checks on the ECO layout
----------------------------

::

    compare_macros: PASS (8 macros in the start, 0 differ)
    slvt_share_pct 10.69 against at most 32: pass
    SLVT sequential instances 0
    FAIL top logic utilization 34.79% is outside 52.0 +/- 2.0%

The floorplan check passes every item but the top's logic utilization,
the open target of three recorded attempts (``closure_trials.rst``). The
ECO added 50 cells to the same region.

Sign-off
--------

``signoff run signoff/dupion_pdu_eco.toml -j 6 --record`` judged the
finished ECO layout with the raised extraction rules at SS, TT and FF,
against the partition's kit-update views (signoff-kit-top-1, 103 minutes
beside another sign-off run)::

    PASS  frozen       4 of 4 items passed, 481 s
    PASS  routing      6 of 6 items passed, 3214 s
    PASS  drc          3 of 3 items passed, 6118 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS dupion_pdu_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

The ``[frozen]`` check found 0 changes to ports, pins, pin order and
outline against finish-4, and the levels check read the partition's
kit-update verdict (signoff-kit-1, PASS).

====================================  ===================  ===================
Figure (sign-off)                     frozen, signoff-4    kit ECO
====================================  ===================  ===================
Setup, func SS                        +67.1                +65.8
Hold, FF                              +8.2                 +8.3
IR drop VDD / VSS                     0.945% / 0.816%      0.949% / 0.816%
Clock slew at register pins, TT       38.1                 36.3
Worst signal slew, SS (limit 320)     276.9                288.3
Power (TT workload)                   226.5 mW             228.0 mW
Checks passed                         29                   30
====================================  ===================  ===================

The two mutants that survive in both runs change only the bank credit
(specification, section Verification). runs/signoff.csv gained this run's
top rows.

Flat timing of the kit-update ECO (flat-eco-1), on signoff-kit-top-1's
netlist and parasitics with the partition's signoff-kit-1 netlist and
parasitics, all at the raised capacitance::

    mode   corner setup_wns_ps setup_tns_ps  hold_wns_ps  hold_tns_ps  unannotated  seconds  result
    func   slow          65.8          0.0         22.6          0.0            0      158  PASS
    func   fast         309.8          0.0          8.3          0.0            0      161  PASS
    shift  slow         520.3          0.0         33.4          0.0            0      122  PASS
    shift  fast         552.9          0.0         10.8          0.0            0      122  PASS

The frozen top's release bars were run from a clean clone of commit
8a5d393 whose build folder was this build's (release-trial-2, ``signoff
run signoff/dupion_pdu.toml --release -j 5 --out
build/signoff/release-dupion_pdu``, 117 minutes beside the ECO sign-off)::

    SIGNOFF PASS dupion_pdu: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The kit-update ECO's release bars were not run.
