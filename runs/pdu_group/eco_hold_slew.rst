Repair round on the routed partition: slew, capacitance and hold
================================================================

The first routed partition (see First routed partition) came out of
detailed routing clean, but its extracted timing had one hold miss at the
fast corner and the layout had pins over Liberty's limits::

    corner    setup_wns    setup_tns   hold_wns     hold_tns
    slow          26.51         0.00      22.27         0.00
    fast         139.27         0.00      -5.35        -5.35
    before ECO, extracted: design rule violations slew 34 capacitance 1 fanout 0

The hold miss is ``scan_in[1]`` into the SI pin of
``g_queues[3].u_queue/entries[4][0]``. The worst slew is 761 ps against
320 ps at ``g_writers[0].u_writer/u_second/place6491/A``, and most of the
others sit on the header register's outputs towards the header SRAMs. The
capacitance miss is ``_0892_/Y`` (48.5 fF against 46.1 fF). Our own
extraction of ``5_route.odb`` reads 34 slew misses where the finishing
stage read 35, and a fast hold of -5.35 ps where it read -5.43 ps. The
difference is in the last pin over the limit (320.02 ps) and comes from
reading the SPEF into two corners instead of three.

Cause
-----

The route stage repairs timing on the first global routes and then routes
every net again from scratch, because incremental global routing had given
rerouted nets slews near 1 ns. Nothing looked at the design rules on that
second route, which already had the long nets over the slew limit. The
hold margin of 10 ps from the clock tree stage was spent between the
global-route estimate (+5.4 ps) and extraction (-5.4 ps) on the scan inputs,
whose -30 ps minimum input delay is counted against the mean clock.

Repair round
------------

``flow/pdu_group/eco.tcl`` runs between routing and finishing and writes
``5_3_eco.odb``, which ``finish.tcl`` now reads. ``backend.mk`` chains it
with a content stamp of its own (``eco.stamp``), so ``make
finish-pdu_group`` runs it. It reads ``5_route.odb``, removes the fill and
reads the routed layout's SPEF at each corner. It then runs
``repair_design`` (slew and capacitance margins of 15%), ``repair_timing
-setup`` with 10 ps of margin and ``repair_timing -hold`` with 8 ps, HB1 and
HB2 only, inside ``global_route -start_incremental`` and
``-end_incremental``. Every cell whose master is unchanged is locked for
``detailed_placement``, so only new and resized cells move. Each net whose
pins changed, or one of whose cells is new, resized, moved or flipped,
loses its wires, and ``detailed_route`` runs at 4 threads. If the router
stops on a pin without an access point (DRT-1231), the nets that the error
names lose their wires too and the router runs again, up to three times.
After fill and ``global_connect`` the database is written, extracted and
judged at both corners. The stage fails and leaves no ``5_3_eco.odb`` if
the router has any violation, or if setup, hold, slew, capacitance or
fanout misses remain.

The repair found 76 slew misses on the estimate, inserted 57 buffers and
resized 13 cells, and put 12 delay cells on 16 hold endpoints::

    [INFO RSZ-0038] Inserted 57 buffers in 76 nets.
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 12 hold buffers.
    ECO: 82 cells new, resized or moved, 172 nets to route, 103 wires removed

Hold repair stopped at +0.25 ps on the estimate rather than at its 8 ps
margin. The worst endpoint after it is ``meta[91]`` SI, a scan input whose
slow-corner setup limits the delay that can be added.

Extraction in the same session
------------------------------

The first attempt extracted the routed database inside the ECO session.
The router's first pass then jumped from 0 to 414,445 violations between
20% and 30% of the die::

    Completing 20% with 0 violations.
    Completing 30% with 414445 violations.

Extraction rewrites the wires and drops the router's patches (the finishing
stage writes its views before extracting for the same reason). We stopped
that run after 8.5 minutes. The stage now extracts ``5_route.odb`` in a
second openroad session (the same script with ``ECO_STEP=extract``, 20 s)
and reads the SPEF from it. The colleague's earlier attempt on a scratch copy,
which read the SPEF written by the finishing stage, had started from 650
violations.

Result
------

The round from ``5_route.odb`` took 24 minutes 35 seconds at 4 threads,
22.6 minutes of it in the router, which needed four passes and met no
DRT-1231::

    [INFO DRT-0199]   Number of violations = 1364.
    [INFO DRT-0199]   Number of violations = 201.
    [INFO DRT-0199]   Number of violations = 149.
    [INFO DRT-0199]   Number of violations = 0.
    detailed_route: 1359 s, 1 attempts

Hold and capacitance were repaired, but five pins stayed over the slew
limit, so the stage stopped as it should and left no ``5_3_eco.odb``::

    after ECO, extracted: design rule violations slew 5 capacitance 0 fanout 0
    Error: eco.tcl, 231 after ECO: 5 timing or design rule misses remain

Slack in ps from parasitics extracted in the flow, at each corner.

============================  ===========  ===========
Figure                        Before       After
============================  ===========  ===========
Setup WNS, slow               +26.51       +26.58
Setup WNS, fast               +139.27      +138.91
Hold WNS, slow                +22.27       +20.93
Hold WNS, fast                -5.35        +0.21
Max slew misses (worst)       34 (761 ps)  5 (499 ps)
Max capacitance misses        1            0
Max fanout misses             0            0
Router violations             0            0
Cells (taps in, fill out)     23,700       23,769
Utilization                   53.37%       53.41%
============================  ===========  ===========

The five pins left over are all on nets that the repair had already split::

    header[364]$_DFF_P_/D                       320.00  498.86 -178.86 (VIOLATED)
    g_writers[0].u_writer/u_second/place6491/A  320.00  462.49 -142.49 (VIOLATED)
    header[336]$_DFF_P_/D                       320.00  396.12  -76.12 (VIOLATED)
    _1014_/A                                    320.00  393.47  -73.47 (VIOLATED)
    _0989_/A                                    320.00  348.73  -28.73 (VIOLATED)

With the SPEF loaded, a net that the repair creates has no parasitics and
is timed with no wire (EST-0027). The repair therefore judged its buffer
beside the driver to be a cure, and the long wire behind it was still there
after routing. A second attempt repaired hold on the SPEF first and the
design rules on placement estimates. Those estimates found only 2 of the 34
slew misses (``Found 2 slew violations``), so we stopped that run after
the repair, before routing.

The five nets are short on the floorplan but long in the layout. Two are
port buffers (BUFx2) that drive a header flop about 80 um away, and three
run from the header register at x = 150 um to the header SRAMs' data pins
around x = 135 um:

=========================  ==================  ==============  ============
Net                        Driver              Manhattan (um)  Wire (fF)
=========================  ==================  ==============  ============
``net337``                 ``input337`` BUFx2  77              43.1
``net306``                 ``input306`` BUFx2  79              39.0
``header[477]``            ``_0892_`` INVx3    34              42.5
``_0310_``                 ``header[355]`` QN  41              38.4
``_0285_``                 ``header[380]`` QN  39              35.6
=========================  ==================  ==============  ============

Up to 1.25 fF of wire per micron of distance means detours around the
header SRAMs, which neither the placement nor the global-route estimate
sees. A second round in a scratch session (``build/eco-scratch/round2``),
the same script on the first round's routed result, found 23 misses
(with its 15% margin) and claimed all 23 repaired with one buffer::

    [INFO RSZ-0034] Found 23 slew violations.
    [INFO RSZ-0038] Inserted 1 buffers in 23 nets.

Once the repair has changed one net, the rest are timed on wire-load models,
so the loop ends early. The repair round needs a fix that does not rest on
the resizer's view of these nets, for example a stronger driver, or a
buffer beside the far load (``insert_buffer -load_pins``) on every pin
that extraction puts over the limit. That was not tried.

That scratch round routed clean (1,379 s, 0 violations, no DRT-1231) and
took 24 minutes 54 seconds. It left the same five pins at the same slews
(setup +26.78 / +138.78 ps, hold +21.64 / +0.07 ps), so a second pass of the
same repair does not help.

Because the stage stops, ``finish.tcl`` was not run, and ``6_final.*`` in
``build/pdu_group`` is still the unrepaired database from the first route.
``make finish-pdu_group`` now stops in this stage until the five pins are
repaired.

Route stage
-----------

``route.tcl`` now repairs the design rules on the final global routes. It
runs ``repair_design`` with 15% margins and hold repair (HB1 and HB2, 10 ps
of margin, 10 ps of setup kept) inside an incremental global route,
legalizes, judges timing with the same limits as after the first repair,
and stops before detailed routing if any slew, capacitance or fanout miss
remains.

The route stage was not run again with this change. The block was tried
twice on a scratch session (``build/eco-scratch/grt_rules_test.tcl``) that
reads ``5_1_grt.odb``, routes it globally from scratch as the second route
does, and then evaluates the block's text from ``route.tcl``. On that second
route there were 25 slew misses, setup +2.65 ps at the slow corner and hold
+7.47 ps at the fast one. Without the hold repair the block stopped on its
own timing check::

    global route, design rules
    fast         127.40         0.00      -9.84        -9.84
    Error: ... global route: setup 2.6496582811579104 ps, hold -9.838060960785274 ps, limits -10.0 and -5.0 ps

With the hold repair added it passed (3 minutes 40 seconds for the whole
scratch session)::

    [INFO RSZ-0038] Inserted 95 buffers in 62 nets.
    fast         127.40         0.00       7.47         0.00
    global route: design rule violations slew 0 capacitance 0 fanout 0

The stop itself was shown to fail on the unrepaired second route (the same
session with only the stop evaluated)::

    global route: design rule violations slew 25 capacitance 0 fanout 0
    Error: rule_stop_test.tcl, 30 global route: design rule violations remain (slew 25 capacitance 0 fanout 0)

In that second trial the hold repair inserted nothing and reported -10.4 ps
at its start (stale estimates on the new nets) and +7.47 ps at its end. We
have not found why the first trial read -9.84 ps after the same repair and
routing. The design rules were judged on global-route estimates only, and
the trial was not routed in detail or extracted. Note that the global-route
estimate reads fewer slew misses (25) than extraction of the routed layout
(34), so this repair alone will not clear every pin, and the repair round
stays in the chain behind it.

``route.tcl`` and ``backend.mk`` are both inputs of ``route.stamp`` (and
``backend.mk`` of ``cts.stamp``), so the next ``make finish-pdu_group``
reruns the clock tree, the route stage with the new block, the repair round
and finishing. The repair round here was run with ``make -o
build/pdu_group/5_route.odb eco-pdu_group``, which keeps the existing routed
database and leaves those two stamps stale on purpose.

Not checked
-----------

* The route stage with the new block has not run end to end. Its first full
  run is the next build, about 45 minutes.
* ``6_final`` was not rebuilt, and ``signoff`` was not run on any ECO
  database.
* The SRAM views exist only at the typical corner, so hold at the SRAM pins
  is an estimate.
* Hold repair reached +0.21 ps at the fast corner (``meta[91]`` SI), not
  the 4 to 6 ps that flat timing of the top is known to take away from a
  block.
