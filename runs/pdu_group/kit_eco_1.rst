Kit update ECO of the partition, first run
==========================================

The kit-update ECO ran on the signed-off partition (signoff-4's
``6_final.odb``) with ``make finish-kit-pdu_group`` at 8 threads. The kit
script bans 115 SLVT cells (82 smallest drives of 79 functions and 33
sequential cells) and raises M1-M7 capacitance by 10% in estimation and in
the extraction rules. Times are in ps unless stated.

The banned count on the frozen layout fails, as it should::

    count_banned pdu_group: FAIL (2512 banned instances of 287932)

The round swapped all 2,512 instances of 18 banned masters for an allowed
cell of the same Liberty function (for example OR4x1 to OR4x2 and AND3x1 to
AND3x2 in SLVT, OA21x2 to its LVT twin where SLVT has no larger drive),
repaired on the extracted wires at the raised capacitance (30 hold buffers;
no setup or slew repair was needed), legalized, and routed every net again
from the guides: 0 markers after 8 passes in 3,140 s. Afterwards::

    count_banned pdu_group: PASS (0 banned instances of 287268)
    compare_macros: PASS (6 macros in the start, 0 differ)

==========================  ======================  ======================
Figure                      frozen, raised C        kit ECO, raised C
==========================  ======================  ======================
Setup, SS (extracted)       +13.71                  +10.45
Hold, FF (extracted)        +7.31                   +7.20
Banned instances            2,512                   0
Router markers              0                       0
==========================  ======================  ======================

The hold repair did not reach its 12 ps margin (RSZ-0064 at 7.3 ps on
``g_queues[4].u_queue/entries[10][2]`` SI); hold is met. The round was
finished (``build/eco/pdu_group/6_final.*``, GDS included).

Sign-off
--------

The kit views were then written from the round's database
(``make views-kit-pdu_group``, one corner a session), and
``signoff run signoff/pdu_group_eco.toml -j 4 --record`` judged the finished
layout with the raised extraction rules at SS, TT and FF (signoff-kit-1, 24
minutes, commit of this record)::

    PASS  frozen       4 of 4 items passed, 156 s
    PASS  ir           2 of 2 items passed, 1258 s
    SIGNOFF PASS pdu_group_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The ``[frozen]`` check counted 2,512 cells resized, 40 added, 0 removed and
303 moved, with 0 changes to ports, pins, pin order and outline. The wire
capacitance read 58.77 pF at SS, against 53.55 pF in the frozen build's
signoff-4 on nearly the same wire length (291,845 and 292,230 um), so the
raised rules were in use.

==========================  ======================  ======================
Figure (sign-off)           frozen, signoff-4       kit ECO, signoff-kit-1
==========================  ======================  ======================
Setup, func SS              +24.8                   +14.4
Hold, func FF               +6.8                    +7.25
IR drop VDD / VSS           0.227% / 0.232%         0.239% / 0.246%
Clock slew at TT            31.9                    32.7
Slew and capacitance        0 pins over             0 pins over
Power (TT workload)         44.0 mW                 44.3 mW
==========================  ======================  ======================

The project's own checks then ran on the kit layout
(``build/eco/pdu_group/6_final.odb``)::

    check_floorplan pdu_group: PASS (0 problems)
    scan_shift: group final: pass
    slvt_share_pct 9.55 against at most 32: pass   (frozen build: 16.08)
    SLVT sequential instances 0

The SLVT script had also printed a count of "instances the kit update
bans" by an older rule of its own (every x1 drive, 1,115 instances on the
kit layout), which disagreed with the kit script's rule and with the
banned count. That count was dropped from the SLVT script, and banned
instances are counted only by ``scripts/count_banned.py`` against the kit
script's list. The frozen partition has no SLVT sequential cell, since its
flops and clock gates are LVT by design, so its banned instances are all of
the smallest-drive kind.

Not run on the kit layout yet: flat timing with the top, which waits for
the top's kit ECO.
