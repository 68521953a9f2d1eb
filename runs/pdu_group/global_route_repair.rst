Global route: clock nets and repair before detailed routing
===========================================================

``flow/pdu_group/route.tcl`` routes globally on M2 to M6 (clock nets on M4
to M6), with adjustments of 0.45 on M2, 0.3 on M3 and 0.2 above, and judges
timing on the global routes at both corners before detailed routing. These
runs used scratch copies of ``4_cts.odb`` at 4 threads.

Clock nets routed as signals
----------------------------

The first run read the SDC after global routing, for timing only. The router
finds clock nets through the SDC, so it saw none::

    [INFO GRT-0019] Found 0 clock nets.

and routed the tree on M2 to M6 with the signals. The SDC is now read before
global routing, once the placement parasitics are estimated, so that the
mean clock arrival that the port budgets count from is taken with wire
delays. The next run found 304 clock nets.

Incremental repair
------------------

Setup at global route was 42 ps short at the slow corner, on flow-only paths:
``scan_en`` into the clock gates' SE pins (the gates are clocked 150 ps
before the registers, which leaves the 588 ps budget little room) and the
buffer in front of ``scan_out[5]``. Repair met it with 20 ps of margin, and
the stage then followed the usual pattern of detailed placement and
``global_route -start_incremental`` / ``-end_incremental``. After that,
timing was far worse than before the repair::

    setup_wns -153.18  setup_tns -84442.68  (slow)
    3  6.28  44.79  305.70  1225.74 v place6445/Y (BUFx6f_ASAP7_75t_SL)

One net of the scan enable tree now took 305 ps of wire. Buffering every wire
over 60 um in the clock tree stage (1,162 buffers in 1,041 nets) did not
cure it. It raised M3's usage from 32% to 39% and the global route's time from
110 s to 246 s, and after the incremental round hold was 33 ps short at the
fast corner, with a leaf clock at 268 ps against a mean of 153 ps and slews
up to 977 ps on rerouted nets. We dropped the wire buffering.

The stage now repairs on the global routes, legalizes, and routes all nets
again from scratch, then judges a second time. It stops before detailed
routing when setup is more than 50 ps short at first, or more than 10 ps
after repair, or hold more than 5 ps after repair.

On the partition's placement (``make route-pdu_group``):

===========================  ================  ==========================
Figure                       First global      After repair and a second
                             route             full global route
===========================  ================  ==========================
Setup WNS / TNS, slow        -12.1 / -14.3 ps  +2.3 / 0 ps
Hold WNS, fast               -3.0 ps           +5.4 ps
Overflow                     0                 0
Usage M2 / M3 / M4           33.6 / 33.8 /     35.3 / 35.9 / 31.4%
                             29.9%
Usage M5 / M6                22.2 / 24.4%      21.3 / 24.7%
Wire length                  330,122 um        344,260 um
Run time                     145 s             179 s
===========================  ================  ==========================

The usage stays under 36% on every layer, with no overflow after the extra
iterations that clear local hot spots at the pin edges, so the adjustments
were kept. ``check_antennas`` finds nothing, as ASAP7's technology LEF has
no antenna rules.
