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
finished (``build/eco/pdu_group/6_final.*``, GDS included). Not run yet:
the kit views, the sign-off of ``signoff/pdu_group_eco.toml``, and the top's
kit ECO, which waits for the top's frozen rebuild.
