Partition ECO round routed again from the guides
================================================

The partition's ECO stage had stopped in the second build (see Second
partition build): its router reworked the whole layout, stopped once on
DRT-1231 and ended with 62 markers, clock wires against the rails. This
record covers the runs that found why and the stage that then passed. The
partition's ``5_route.odb`` is the second build's; only the ECO stage and
the finishing stage ran again. Times are in ps unless stated.

Why the incremental round reworked the layout
---------------------------------------------

The router's own checker (``drt::check_drc``), run on ``5_route.odb`` as it
is read back, with nothing changed, at 2 threads in 395 s, lists 204
markers where the route stage's router had ended with none::

    131 Lef58EolKeepOut       88 on M2
     32 Metal Spacing         75 on M3
     19 Lef58SpacingEndOfLine 26 on M5
     16 Corner Spacing        13 on M4
      6 Min Width              2 on M1

That is why the second build's ECO router found 110 markers after its
first pass, when it had 32 nets to route. The same check on
``5_2_route.odb`` (written straight after detailed routing, before fill)
ended without output after reading the guides, so whether fill or the
write and read of the database brings the markers was not settled. The
sign-off's DRC deck passed the layout finished from the same
``5_route.odb`` (signoff-2), so the markers are the router's reading of
the rules, not deck errors.

The stage now removes every signal and clock wire after its edits and lets
the router route the whole partition from the stored global routes, as the
route stage did. The sign-off tool's notes on closing name the same cure
for an ECO router stop on another block.

Runs
----

========  ==========================================================  =========================================
Run       What changed                                                Result
========  ==========================================================  =========================================
eco-3a    full route from the guides; hold margin 8 to 12 ps          router clean in 4,094 s at 4 threads;
                                                                      extracted hold -3.82 at FF on one
                                                                      endpoint, so the stage stopped
eco-3     an HB1 delay cell in front of each endpoint that the        router clean in 2,832 s at 6 threads;
          hold repair leaves, where slow setup can pay for it         every corner met, see below
========  ==========================================================  =========================================

In eco-3a the hold repair found 292 endpoints under the 12 ps margin and
added 281 buffers, but its worst endpoint, ``scan_in[2]`` to
``g_queues[0].u_queue/entries[11][1]`` SI, stayed at -4.42 (RSZ-0064).
That path already ends in two HB2 cells from the route stage. Its timing on
the extracted route-2 layout::

    fast, hold:  clock at the port 131.87, at the flop 146.06; arrival 155.51,
                 required 159.93, slack -4.42
    slow, setup: slack 75.78

A trial on the routed database put one HB1xp67 in front of the pin with
``insert_buffer -load_pins``: hold +6.21 and setup +57.49, on estimated
parasitics. The stage now does that for each endpoint under 2 ps after the
repair, up to two rounds, when the endpoint's slow setup slack is at least
50 ps. In eco-3 it added 2 cells.

eco-3 figures (``make finish-pdu_group NUM_CORES=6``, scripts of commit
dcde50c)::

    repair: 4 buffers on 5 nets (slew), 281 hold buffers, 2 delay cells
    full detailed route: wires removed from 25389 of 25960 nets
    detailed_route: 2832 s, 1 attempts
    router violations: 0
    cells 24132, buffers 7242, SLVT 3871 (16.0%), utilization 53.58%

    # after ECO, extracted
    corner    setup_wns    setup_tns   hold_wns     hold_tns
    slow          20.36         0.00      32.10         0.00
    fast         132.27         0.00       5.17         0.00
    design rule violations slew 0 capacitance 0 fanout 0

Setup fell from +29.97 (eco-3a) to +20.36 at the slow corner: the second
full route, at another thread count, gave other wires, and the two delay
cells sit on scan paths whose setup was over 50 ps.

The stage's check that a timing miss stops it now keeps the database as
``5_3_eco_timing.odb`` instead of deleting it, since eco-3a's 68 minutes of
routing were lost with it.
