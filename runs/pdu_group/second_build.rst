Second partition build: register-file grid, slew margin, ECO router stop
========================================================================

The partition was rebuilt from an empty build folder with ``make
finish-pdu_group NUM_CORES=8`` at commit 1448cc6's scripts, on a machine
shared with trial runs of the top. Synthesis to the clock tree took 11
minutes and the route stage 89 minutes, 80 of them in the detailed router.
Times are in ps.

Register-file grid
------------------

The first sign-off read a VSS drop of 0.673% against the partition's 0.6%
share, beside the metadata register files at the inner edge (see First
whole sign-off of the partition). The register files now have a macro grid
of their own with M5 straps at 1.35 um, half the header SRAMs' pitch, which
doubles the vias from their M4 bars to the M6 straps.

An earlier attempt added core M5 straps from the register files to the east
edge. Global route then read a 52.6 ps hold miss at the fast corner and
13.2 ps of setup miss, because a clock net (``clkbuf_4_10__f_clk_regs``)
detoured around the new straps and its delay went from 22 to 80 ps. A
scratch run without those straps recovered 6.8 ps on the same path, so the
change was kept over the macros.

At global route in this build, after repair, setup was +1.06 at the slow
corner and hold +0.84 at the fast corner. The IR figure is the sign-off's
(below).

Slew margin at the route stage
------------------------------

Extraction of the first routed layout had read up to 56% more slew than the
global-route estimate on nets that detour around the header SRAMs, and left
34 pins over the limit. The route stage's last repair now uses a slew
margin of 30% and a capacitance margin of 20%. Extraction of this build's
``5_route.odb`` found none::

    corner    setup_wns    setup_tns   hold_wns     hold_tns
    slow          20.19         0.00      26.57         0.00
    fast         132.40         0.00      -4.42        -4.42
    before ECO, extracted: design rule violations slew 0 capacitance 0 fanout 0

The one hold miss is ``g_queues[0].u_queue/entries[11][1]`` SI, on a scan
path. The far-end buffering that the ECO stage now does for slew misses
found nothing to do (0 nets), so that code has not run on a real miss. Its
calls were tried on the first build's ``5_route.odb``, where it parsed 34
pins.

ECO router stop
---------------

The repair round added 4 buffers on 5 nets and 12 hold buffers (16 cells,
32 nets rerouted). The router's first pass took 17 minutes and left 110
markers, the second 19.5 minutes and 73, and in the third it stopped::

    [ERROR DRT-1231] Pin g_queues\[0\].u_queue/entries\[15\]\[1\]$_DFFE_PP_/SI does not have access point
    detailed_route, attempt 1: DRT-1231
    Error: eco.tcl, 265 detailed_route failed: DRT-1231

The stage is meant to remove the wires of the nets that the error names and
route again, but the Tcl error holds only the code, so it found no net and
stopped. A second run, at 6 threads, then tried to read the pin from the
stage's log and stopped at the same pin in the same pass, because openroad
writes its log file only at exit. The stage now keeps the router's messages
in a string (``utl::teeStringBegin``), reads the pins from there, removes
the wires of every net of the pin's cell and of the cells within 1 um of
it, and routes again, up to three times.

The third run, at 6 threads, found the pin in the kept messages, removed
the wires of 73 nets around it and routed again. The second attempt ran all
64 passes (5,295 s for both attempts) and ended with 62 markers, which did
not change over its last 30 passes. Every marker read is an M1 or M2 metal
spacing between a clock net (``g_outputs[*].u_outputs/data_clk``,
``clknet_0_clk_regs`` and others) and the VDD or VSS rail. The stage
therefore stopped, as it must, and wrote no ``5_3_eco.odb``::

    detailed_route: 5295 s, 2 attempts
    router violations: 62
    Error: eco.tcl, 308 62 router violations, see .../reports/eco.drc.rpt

Why the repair round's router puts clock wires against the rails, when the
route stage's router left none, was not found in this build. The report
lists 62 markers, of which we read the first seven.

Sign-off without the ECO round
------------------------------

So that the partition had a final layout, ``finish.tcl`` was run by hand on
a copy of ``5_route.odb`` in a scratch folder, and ``signoff run
signoff/pdu_group.toml -j 3 --record`` ran in a copy of the project holding
that layout and the synthesized netlist. That copy has no lock folder
beside it, so its ``lock`` check was not applicable; the project's locked
limits were compared separately with the lock by rsync and are equal. The
run took 35 minutes. Verdict::

    SIGNOFF FAIL pdu_group (not signed off): 23 passed; failed: slack,
    electrical, record; open: ir

==========  ==================================================================
Check       Result
==========  ==================================================================
slack       setup +30.3 at SS; hold -4.39 at FF in func and shift, ``scan_in[2]``
            to ``g_queues[0].u_queue/entries[11][1]`` SI, 1 of 10,384 endpoints
electrical  every item passes; it failed only because ``signoff/pending``
            still held its row, which is now removed
record      ``runs/signoff.csv`` was written by this run (15 figures); it failed
            only on its stale pending row, now removed
ir          VSS 0.669% (4.68 mV) against 0.6%, at
            ``g_meta[0].u_meta/clkbuf_sram_66822`` (104.868, 107.46 um)
==========  ==================================================================

Passed, among others: bench, gatesim (24 of 24), coverage, mutants, equiv,
crossings, routing, drc, lvs, clocks, power (43.9 mW).

The IR drop moved from 0.673% to 0.669%, so the denser straps over the
register files are not the cure. The worst point is a clock buffer in the
rows between the register file and the inner edge, which the macro grid
does not cover. The next change belongs to the core grid in those rows,
where the first attempt showed that extra straps must leave the clock
tree's path free.

The SRAM views are the kit's typical-only models, so the power and IR
figures are estimates. ASAP7 has no LVS deck: the check traced the GDS's
metal and vias to the cells' pins and extracted no device.
