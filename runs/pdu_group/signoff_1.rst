First whole sign-off of the partition
=====================================

``signoff run signoff/pdu_group.toml -j 6`` on the first routed partition
(route-1: ``6_final.odb`` and ``6_final.gds`` of 06:55), run in a clean copy
of the project at commit d3b87ce so that the flow's build folder stayed free.
It took 12 minutes 45 seconds. Verdict::

    SIGNOFF FAIL pdu_group (not signed off): 23 passed; failed: gatesim, ir,
    slack, electrical, record; not applicable: frozen, antenna, rebuilt,
    levels, goals, faults

Passed, among others: bench, coverage (100% of lines and branches), mutants
(29 of 30, 20 of 20 control), equiv, rtl, structure, crossings, placement,
macros, grid, routing (0 router violations), drc, lvs, clocks (slew 30.5 ps
at typical, skew 29.9 ps, port registers within 17.3 ps), constrained, sdc,
exceptions, power (43.9 mW, of which 35.2 mW the SRAMs' estimate).

==========  ==================================================================  ======================================
Check       What failed                                                         Next
==========  ==================================================================  ======================================
gatesim     every run from a random start: ``pdu_arbiter.sv:299: Assertion      RTL assertions now wait for four
            failed in dupion_pdu_tb.dut.u_arbiter.one_choice``; the arbiter's   cycles of reset; 24 of 24 gatesim
            assertions were enabled by the synchronizer's first random values   runs pass after the change
slack       hold at FF, -5.3 ps, ``scan_in[1]`` to ``g_queues[3].u_queue/       ECO stage on the routed database
            entries[4][0]`` SI, one endpoint of 10,384
electrical  34 pins over the 320 ps slew limit at SS (worst 761 ps), one        ECO stage; the route stage repairs
            output 48.4 fF against 46.1 fF                                      design rules on its final global route
ir          VSS drop 0.673% (4.71 mV) against the partition's 0.6% share, at    grid: denser straps over the
            ``g_meta[0].u_meta/clkbuf_sram_66878`` (104.9, 107.5 um), next to   metadata register files at the
            the metadata register file at the inner edge                        inner edge; not done yet
record      no row for pdu_group in ``runs/signoff.csv``                        record once the misses are fixed
==========  ==================================================================  ======================================

The SRAM views are the kit's typical-only models, so the power and IR figures
are estimates. ASAP7 has no LVS deck: the check traced the GDS's metal and
vias to the cells' pins and extracted no device.
