Top placement: spreading the hub
================================

The first detailed route of the top left 5,561 markers after its second
pass, and about 2,400 of them lay in the hub (x 160 to 240 um, y 160 to
200 um), where the header bus register and the arbiter meet the four
partitions' ``hb_`` pins. Most were M2 and M3 shorts and end-of-line
keep-outs at cell pins. The spine's logic fills only 31% of its region, but
global placement at a target density of 0.55 had packed the hub to that
density. The fix is to spread the hub over the room that the spine has: a
target density of 0.40 in ``flow/dupion_pdu/settings.tcl``, and one site of
padding on each side of every cell in global placement only.

Escape band
-----------

The first placement at 0.40 stopped in legalization::

    Total Placement Failures:         15
    [INFO DPL-0035]  u_header/hb_meta\[26\]$_DFF_P_
    [INFO DPL-0035]  u_arbiter/place12583
    [ERROR DPL-0036] Detailed placement failed.

Two of the cells, read back from ``3_1_gpl.odb``, stood at y = 44.4 um in
the escape band under P3, which is fenced for P3's cluster port buffers
only. The band is nearly empty during global placement (2,144 port buffers
in about 5,600 um2), so the lower density let hub logic flow into it
through the channel between P2 and P3. The fence then evicted those cells,
and the nearest free rows were more than the legalizer's 100 rows away.
``place.tcl`` now blocks the escape band above its lowest 6 um (the strip
along the die edge that the port buffers need) during global placement
only, and removes the blockage before the fences are set.

Trial
-----

Both densities were tried with the blockage and the padding, on views of
the partition's clock-tree database (``4_cts``), as scratch runs to global
route at 3 threads each. Setup is at the slow corner and hold at the fast
corner, in ps, with ``scan_en`` held at 0 for setup.

======================================  ===========  ===========
Figure                                  0.40         0.55
======================================  ===========  ===========
placement HPWL after legalization       568,074 um   490,995 um
placed setup WNS (estimate)             +105.1       +54.4
clock tree, setup WNS after repair      +17.5        -66.1
clock tree, hold WNS after repair       +7.8         +6.3
======================================  ===========  ===========

In the placement pictures the cells cover the whole spine evenly at 0.40.
At 0.55 they pack the spine's east end and the channel between P1 and P3,
and leave empty rows around the sequence-table SRAMs. The lower density was kept. The 0.55 trial was
stopped after its clock tree.

Clock slew
----------

The clock tree stage now upsizes the driver of every clock net whose sinks
read over 52 ps at the slow corner, one size a round, before the tree is
balanced. In the 0.40 trial the first round upsized 16 of 17 drivers and
the second 5 of 9, and the register clock pins then read at most 45.6 ps at
the slow corner (81.0 ps in the first build). Seven drivers stayed over the
target with no larger size: three BUFx16f of the register tree (80 to
91 ps), three BUFx16f behind the header stages' clock gates (53 to 63 ps)
and one BUFx12f wire repeater (74 ps). The worst tree pin was the input of
the clock repeater towards P3 (``clkbuf_partition_u_group3_repeater1/A``,
125.6 ps at the slow corner).

Build on the routed partition's views
-------------------------------------

The top was then built with ``make route-dupion_pdu NUM_CORES=8
PARTITION_VIEW_STAGE=5_route``, on views written from the routed partition
before its repair round (see Second partition build). Placement at 0.40
read +103.1 ps of setup (HPWL 569,153 um). After the clock tree the
register clock pins read at most 48.3 ps at the slow corner on the tree
stage's estimate, but 83.1 ps on global-route parasitics, so the upsizing
target of 52 ps holds only on the estimate. The worst tree pin on
global-route parasitics was ``wire12827/A`` at 124.5 ps.

Global routing stopped after its 20 iterations with 138 overflows (140
after repair), all at the top of the channel between P0 and P1 and in the
north band beside it (x 180 to 220 um, y 300 to 320 um)::

    Layer   Resource   Demand   Usage (%)   Max H / Max V / Total Overflow
    M2        645444   203690      31.56%        2 /  0 /  47
    M4       1103412   294858      26.72%        2 /  0 /  40
    M6        815331    86129      10.56%        2 /  0 /  43
    Total    4954442  1142798      23.07%        6 /  2 / 138

The trial with 0.15 on M4 and M6 had ended 50 iterations with 2,153
overflows in the same place, after an hour. Timing on global-route
parasitics, ``scan_en`` held at 0 for setup:

==============  ============  ============  ==========  ==========
Step            Setup slow    Setup TNS     Hold slow   Hold fast
==============  ============  ============  ==========  ==========
global route    -69.8         -297.1        +13.3       -7.1
after repair    +29.2         0             +17.3       +5.0
==============  ============  ============  ==========  ==========

Detailed routing ran at 8 threads, capped at 10 passes, beside the
partition's repair round. The passes converged much as on the first build,
so spreading the hub did not lower the first pass's count (24,303 then).
The first three passes took 33, 36 and 24 minutes::

    pass        0       1       2      3     4     5     6     7     8     9
    markers  22,473   5,472   5,008   180    32    24    24     7     6     5

The first pass's markers were again mostly M2 end-of-line keep-outs (3,810),
M3 shorts (1,933) and 492 ``Rect Only`` markers on M5, where the added M5
track pattern over the mirrored partitions meets the kit's tracks. After
pass 5 the 24 left were M3 shorts (15) and spacings (8) and one M5 spacing.
The router stopped at its cap after 7,969 s with 5 markers, each an M3
signal wire against a VDD or VSS shape (one short, four spacings). The
stage then stopped in fill, and wrote no database::

    WARNING: 5 router violations left, see .../reports/route.drc.rpt
    [ERROR DPL-0050] No fillers found for SLVTN.
    Error: route.tcl, 153 DPL-0050

The top's fill named only the LVT fillers, while its rows hold SLVT and RVT
cells too, and the stage saved nothing between the router and fill, so the
routing was lost and the top has no GDS from this build. ``route.tcl`` now
writes ``5_2_route.odb`` straight after the router and fills with the
fillers of all three flavours, as the partition does, and ``finish.tcl``
leaves all of them out of the netlist. Neither change has run yet.

The channel between P0 and P1 is the next thing to fix in placement: the
spread hub logic climbs it to the north band, where P1's cluster 15 pins
start. A blockage over the channel's upper part during global placement,
like the escape band's, is the obvious candidate. It was not tried.
