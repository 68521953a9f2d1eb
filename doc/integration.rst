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

Pins
----

====================  =======  ===============================================
Interface             Side     Notes
====================  =======  ===============================================
``rx_``, ``body_``    west     1,222 pins
``cw_``, ``cr_``      north    clusters 0 to 15
``cw_``, ``cr_``      south    clusters 16 to 31
``s_axil_``           east
``scan_``             west
====================  =======  ===============================================

Power
-----

The block's grid reaches M9. The IR-drop figures assume a bump array of 50 um
pitch on each rail, with each bump modelled as source points along the M9
straps under a 16 um pad. A single source point per bump reads about twice
the drop, so a package with smaller pads than that needs the analysis redone.
The drop limit of 2% per rail is shared as 0.6% inside a partition and 1.4%
at the top. SRAM power is counted at 3 mW per fakeram7_64x256 and 2 mW per
fakeregfile_128x64, as estimates.

The area at the top's southeast corner, 50 x 40 um, is kept free of cells and
of M1 to M7 for the NPU's redundancy fuse bank. M8 and M9 power straps pass
over it.
