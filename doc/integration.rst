Dupion-PDU integration notes
============================

Dupion-PDU sits between one ingress pipe's ingress buffer, its packet buffer,
32 packet-processing clusters and the NPU's configuration fabric. This note
gives what chip integration needs beyond the port list of the interface
specification.

Clocks
------

============  ===========  ==========================================================
Port          Frequency    Source and relation
============  ===========  ==========================================================
``clk``       850 MHz      NPU clock controller
``axi_clk``   425 MHz      the same controller, ``clk`` divided by 2; its rising
                           edges must coincide with every other rising edge of ``clk``
============  ===========  ==========================================================

The two clocks are timed as synchronous, so the controller must keep them
phase-aligned. Skew between the two roots at the block's pins is part of the
35 ps setup and 8 ps hold uncertainty. In scan shift both pins carry the
100 MHz tester clock.

``axi_clk`` enters the block as a port of its own. The block never divides
``clk`` itself, so the divided clock seen at the boundary is the one that
the controller delivers. The hand-off SDC defines it as a generated clock
of ``clk`` with ``-divide_by 2`` at the ``axi_clk`` port, and every
``s_axil_`` port is timed on it. A chip-level SDC must define it the same
way, at the controller's divider, so that the two clocks stay related.

Resets
------

Both resets are active low and may be asserted asynchronously. Each is
synchronized inside the block. ``rst_n`` must be held low for at least 16
``clk`` cycles and ``axi_rst_n`` for at least 8 ``axi_clk`` cycles.

``rst_n`` sets every cluster's threads to free. The NPU must therefore assert
it only together with the reset of the clusters' thread state, or a cluster
still running an old packet could be handed a second one. The NPU must also
reset the ingress source and the packet buffer's body receiver with ``rst_n``:
the unit restarts at a packet boundary, so a source that resumed in the middle
of a packet would have its next segment parsed as a header, and the body
receiver would wait for a ``tlast`` that never comes.

``axi_rst_n`` alone resets the register file while traffic continues. The AXI
master must be reset with it, because transactions in progress are dropped.

A hung cluster is recovered without ``rst_n``: disable it in
``CLUSTER_ENABLE``, write its bit in ``RECLAIM``, wait for that bit to read 0,
reset the cluster and enable it again. Headers dispatched before the disable
are still written to the cluster during the reclaim, so the cluster must not
be reset before the bit reads 0, and it must not release any thread from
before its reset once it is enabled again.

Port budgets
------------

Each budget is the part of the period that lies outside the block, counted
from the mean clock arrival at the block's registers. Minimum delays are
0 ps. Inputs are characterized with a ``BUFx4_ASAP7_75t_R`` driver and
outputs with a 10 fF load.

=========================  =========  =========  ==============  ==========
Ports                      Direction  Clock      ``func`` delay  ``shift``
=========================  =========  =========  ==============  ==========
``rx_*``                   in         core_clk   530 ps          4000 ps
``rx_tready``              out        core_clk   530 ps          4000 ps
``body_*``                 out        core_clk   470 ps          4000 ps
``body_tready``            in         core_clk   470 ps          4000 ps
``cw_*``                   out        core_clk   640 ps          4000 ps
``cr_*``                   in         core_clk   590 ps          4000 ps
``s_axil_*``               in, out    axi_clk    940 ps          4000 ps
``scan_en``, ``scan_*``    in, out    core_clk   588.24 ps       4000 ps
=========================  =========  =========  ==============  ==========

``body_tready``, ``s_axil_bready`` and ``s_axil_rready`` load their output
registers straight from the pin, so their source must meet the input budget
with no register of its own in between.

Pins and abstracts
------------------

====================  =======  ===============================================
Interface             Side     Notes
====================  =======  ===============================================
``rx_``, ``body_``    west     1,222 pins on M4 and M6
``cw_``, ``cr_``      north    clusters 0 to 15
``cw_``, ``cr_``      south    clusters 16 to 31
``s_axil_``           east     between P1 and P3, y 177.3 to 183.1 um
``scan_``, ``clk``    west
====================  =======  ===============================================

The top is 384.102 x 320.49 um, around a partition ``pdu_group`` of
184.032 x 116.1 um. The
top's signals route on M1 to M7 and its supply on M7 to M9, with the supply
pins on M9. The partition routes M1 to M6 and has its supply pins on its M6
straps. The top places it four times (``u_group0`` MX, ``u_group1`` R180,
``u_group2`` R0, ``u_group3`` MY). Each abstract (LEF) obstructs every
layer that its level uses and keeps the supply straps as pins.

Supply
------

The supply nets are ``VDD`` and ``VSS``, one domain at 0.63 V at the slow
corner. The block's grid reaches M9. The IR-drop figures assume a bump
array of 50 um pitch on each rail, with each bump modelled as source points
along the M9 straps under a 16 um pad. A single source point per bump reads
about twice the drop, so a package with smaller pads than that needs the
analysis redone. The drop limit of 2% per rail is shared as 0.6% inside a
partition and 1.4% at the top. SRAM power is counted at 3 mW per
fakeram7_64x256 and 2 mW per fakeregfile_128x64, as estimates.

Fuse keep-out
-------------

The area at the top's southeast corner, 50 x 40 um (x 334.102 to 384.102 um,
y 0 to 40 um), is kept free of cells and of M1 to M7 for the NPU's
redundancy fuse bank. M8 and M9 power straps pass over it.

Scan
----

Every flop is a scan flop, and both levels declare their scan ports in the
RTL. The top has 40 chains, each on its own port pair (``scan_in[k]`` to
``scan_out[k]``), with ``scan_en`` common to all. Chains 0 to 31 run through
the four partitions, eight each (``u_group0`` has 0 to 7, and so on), with
701 or 702 flops. Chains 32 to 38 hold the top's own core-domain flops
(1,000 or 1,001 each) and chain 39 its 272 AXI-domain flops, so no chain
changes clock. The kit's scan flop has only an inverting output, so a chain
of odd length shifts out inverted. During shift ``scan_en`` is high and both
clock pins carry the tester's 100 MHz clock.

Spare cells
-----------

From release 1.1 on, the spare-cell build carries spare cells at both
levels for a later metal-only fix.
They come in groups of 14 cells and 5 tie cells, spread over the logic on a
36 um grid, and every name starts with ``spare_``. Each group holds two
NAND2x1, two NOR2x1, two INVx2, an AND2x2, an AO21x1, an OA21x2, an AO22x1
(a 2:1 mux with one of the inverters), an XOR2x1, a BUFx4 and two SDFHx1
flops, all LVT. Every input is tied low through the group's TIELOx1 cells
and every output is open, so the spares draw only leakage, and the spare
flops sit on no clock tree and no scan chain. A group's cells are listed
with their places in the spare stage's report
(``build/spare/LEVEL/reports/spare.cells.rpt``).

==========  ======  =====  =========  ==================  ===========
Level       Groups  Cells  Area um2   Farthest logic, um  Utilization
==========  ======  =====  =========  ==================  ===========
pdu_group   13      247    27.3       28.1                52.56%
dupion_pdu  29      551    60.9       24.9                33.96%
==========  ======  =====  =========  ==================  ===========

The utilization is the floorplan check on each level's release 1.2
layout (make-signoff-4): the partition's core, 52.43% before the spares,
and the top's logic region, 33.69% before them. The top's groups lie along the spine,
its east arm and the channels between the partitions; its port-buffer
bands hold only the cluster ports' buffers and get none. A fix uses a spare by clearing its
do-not-touch flag, cutting its inputs from the tie net and wiring it in
V1 and the signal layers above. Cells, places, fill and taps stay, so the
base layers need no new masks. The specification, section Spare cells,
gives the mix, the grid and how such a fix is signed off.

Hand-off views
--------------

``make handoff`` writes the views of both levels, frozen, after the kit
update and with the spare cells, into one folder a build and
level under ``build/handoff`` (``frozen/pdu_group``, ``frozen/dupion_pdu``,
``eco/pdu_group``, ``eco/dupion_pdu``, ``spare/pdu_group``,
``spare/dupion_pdu``). ``make handoff-frozen``, ``make handoff-eco`` and
``make handoff-spare`` write one build. Each folder holds:

===========  ===================================  =================================================
View         Files                                Made from
===========  ===================================  =================================================
GDS          ``LEVEL.gds``                        the level's final layout, the partition merged in
LEF          ``LEVEL.lef``                        abstract of the final database
Liberty      ``LEVEL_SS.lib``, ``_TT``, ``_FF``   timing model in ``func``, one corner a session
Netlist      ``LEVEL.v``                          the final netlist, without taps and fill
SPEF         ``LEVEL_SS.spef``, ``_TT``, ``_FF``  one extraction of the final database
SDC          ``LEVEL.func.sdc``, ``.shift.sdc``   each mode's constraints as read on the layout
===========  ===================================  =================================================

``MANIFEST`` lists every file with its size and sha256 and the commit that
wrote it. The kit's extraction rules have one corner, so the three SPEF
files are one extraction: with the kit's own rules for the frozen build and
with M1 to M7 capacitance raised by 10% for the kit update and release
1.1. The top's Liberty is written against its own build's partition views.
The SDC files resolve each port budget's reference pin, the register whose
clock arrival is the mean at that level, so they hold only standard SDC.

