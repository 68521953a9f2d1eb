Top clock trees: partitions, clock gates and axi_clk
====================================================

``flow/dupion_pdu/cts.tcl`` on ``3_place.odb`` of the top (47,934 cells),
slow and fast corners loaded, 4 threads, clock wires estimated as M5. The
partitions are read through views written from the partition's
``4_cts.odb``. Times are in ps.

Partition views
---------------

The first views were written from the partition's placed database, before
its tree, with the clock ideal. The slow view's clock-tree path on ``clk``
then read 0 ps early and 767 ps late, which is the delay of the unbuffered
clock net and means nothing. ``flow/common/views.tcl`` now sets
``::clock_tree_built`` before it reads the SDC, so the clock is propagated,
and estimates clock wires as M5, as the partition's own stages do. A routed
partition is read with its ``6_final.spef``. The views from ``4_cts.odb``
give:

=======  ==========  ==========  ===========================
Corner   Early rise  Late rise   Latency used (midpoint)
=======  ==========  ==========  ===========================
slow     203.7       243.7       223.7
fast     128.9       154.9       141.9
=======  ==========  ==========  ===========================

The partition's own report reads 266 ps at the slow corner, because its SDC
drives ``clk`` through a BUFx4 and the view's SDC has no driving cell.
``make views-pdu_group`` now takes the partition's latest database through
``PARTITION_VIEW_STAGE`` (``4_cts`` until ``6_final.odb`` exists).

The tree builder's own balance
------------------------------

On the first placement, with the partitions' and register files' clock
pins left on ``clk``, the tree builder put them and the four header-stage clock gates on one macro
tree and balanced it against the register tree from the slow view's
insertion delay::

    [INFO CTS-0011]  Clock net "clk" for macros has 8 sinks.
    [INFO CTS-0033] Balancing latency for clock core_clk
    [INFO CTS-0036]  inserted 20 delay buffers

The register mean came out at 494 ps (slow) and 298 ps (fast). The
partitions' flops, counted as pin arrival plus the view's latency, were 29,
21, 29 and -2 ps from that mean at the slow corner, but 80, 71, 80 and 49 ps
at the fast corner, because the insertion delay is taken from one corner
only. That breaks the 40 ps that the partition's budgets allow.

Tapping the register tree
-------------------------

The partitions' and register files' clock pins now come off ``clk`` before
the build. Each partition pin is then fed from a tap of the built register
tree through a BUFx12 at the tap, BUFx12 repeaters every 60 um and a BUFx8
beside the pin. The clk port is on the west edge, and the first tap (the
port net's repeater) already arrives at 66 ps. From there the east
partitions' trunks of 222 and 229 um take 198 and 202 ps at the slow corner,
so their flops stood 151 and 154 ps after the top's mean, and the west ones
34 and 64 ps.

So the rest of the tree is padded after that first tap with BUFx4 stages
until the latest partition is balanced, and the earlier partitions get pad
stages of their own before their pin buffer. Each partition is balanced on
the average of its slow and fast offsets. The clock gates' subtrees were 2 to
8 ps early and got one pad stage each, and axi_clk, whose own tree reached
its 272 flops at about 150 ps, got a chain at its root until its mean
matched core_clk's.

A first version added several pad stages at once from a guessed stage delay.
It overshot: axi_clk ended 53 ps after core_clk (583 against 530) and the
register tree 47 ps after the latest partition. Pads now go in one at a time
first and then in rounds sized by the measured delay of the last round.

Result
------

From ``reports/cts.tree_final.rpt`` and ``reports/cts.alignment_final.rpt``
after repair. Offsets are against the mean of the top's core_clk registers.

=========================  ===============  ===============
Item                       slow             fast
=========================  ===============  ===============
core_clk register mean     506.2            297.9
Register spread            60.1             49.5
Port registers off mean    29.7             16.1
Register clock slew        80.0             62.7
Worst slew in the tree     113.7            99.7
axi_clk mean, offset       510.7, +4.5      295.7, -2.2
u_group0 (P0) offset       +2.3             +10.2
u_group1 (P1) offset       +1.7             +17.6
u_group2 (P2) offset       -16.7            +0.5
u_group3 (P3) offset       -0.7             +15.9
Register files' clocks     +17 to +37       +13 to +29
=========================  ===============  ===============

Pad stages: 6 after the first tap, 6, 1, 4 and 1 for P0 to P3, one per clock
gate, 15 on axi_clk. The tree has 462 buffers. The latency is about what the
tree builder's own balance gave, since the partitions' 224 ps and the
distance from the west clk port set it. Bringing ``clk`` in nearer the middle
of the die, or feeding the east partitions from a trunk of their own, would
cut about 150 ps.

Timing after repair (``4_cts.odb``, estimated parasitics), with ``scan_en``
held at 0 as both sign-off modes do, and hold again with it free:

======  =========  =========  =====  ===============
Corner  Setup WNS  Setup TNS  Hold   Hold, scan free
======  =========  =========  =====  ===============
slow    -29.5      -98.4      17.8   17.8
fast    334.6      0          5.8    5.8
======  =========  =========  =====  ===============

The setup miss is the tagger's write-back into the sequence table
(``wdata_in`` of the register files, five endpoints). The stage's own
reports time with ``scan_en`` free, where setup reads -310 ps on the scan
enable tree into the SE pins, which the sign-off modes never time. The
script now reports both ways. 52,014 cells, 6,845 um2 of cells, SLVT 13.1%.
repair_timing took 104 s and the stage 13 minutes.

Open points
-----------

The register clock slew breaks sign-off's 60 ps at the typical corner. On
the repaired global-route database with placement parasitics and the TT
libraries it reads 68.5 ps (81.0 slow, 63.8 fast), with the registers spread
over 52 ps and the port registers within 22.6 ps of the mean. The worst slew
in the tree, 103 ps at typical, is at the input of a leaf buffer under the
stage 3 clock gate. Smaller leaf clusters or larger leaf buffers are the next
step, and the stage should then check the slew at typical itself.

The database was made before the report calls in ``cts.tcl`` changed to the
two-way report above and before two comments were corrected, and that version
of the stage has not been run, so its content stamp is out of date.
