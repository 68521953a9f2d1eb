First routed partition
======================

``make finish-pdu_group`` from the partition's placement (21,035 cells,
51.8%), through ``cts.tcl``, ``route.tcl`` and ``finish.tcl`` at 4 threads.
The route is clean, but the extracted timing has one hold miss and the
layout has 35 pins over Liberty's 320 ps slew limit, so this database is not
ready for sign-off.

Stages
------

Slack in ps, worst and total negative. The clock tree stage times on
placement estimates, global route on the global routes, the final line on
parasitics extracted from the routed layout (each corner reading the SPEF on
its own). The SRAM views exist only at the typical corner, so figures that
involve an SRAM path are estimates.

==========================  ==============  ==============  ===========  ===========  ==========
Stage                       Setup slow      Setup fast      Hold slow    Hold fast    Run time
==========================  ==============  ==============  ===========  ===========  ==========
Clock tree, before repair   +10.1 / 0       +132.4 / 0      -79.1        -61.5        \
Clock tree, after repair    -0.2 / -0.2     +125.7 / 0      +26.1        +6.4         70 s
Global route                -12.1 / -14.3   +119.5 / 0      +19.8        -3.0 / -3.0  145 s
Global route, repaired      +2.3 / 0        +127.8 / 0      +22.7        +5.4         179 s
Detailed route, extracted   +26.5 / 0       +139.1 / 0      +22.3        -5.4 / -5.4  2,108 s
==========================  ==============  ==============  ===========  ===========  ==========

The whole route stage took 41 minutes 46 seconds, and the finishing stage
(views, GDS, picture, extraction and reports) 69 s.

Clock tree
----------

Extracted, register clock pins only (SRAM clock pins add nothing to the
spread). Port registers are those that capture from an input or launch to an
output through logic, scan ports aside.

========  ===============  ==========  ===========  ======================  ==================
Corner    Latency (ps)     Spread      Port regs.   Slew at clock pins      Worst slew in tree
          min, mean, max   (ps)        from mean    (registers and SRAMs)   (root input)
========  ===============  ==========  ===========  ======================  ==================
slow      232, 245, 262    29.9        17.3         40.4                    94.7
fast      136, 143, 159    23.4        16.4         26.0                    67.5
typical   169, 179, 195    25.9        16.7         30.5                    75.5
========  ===============  ==========  ===========  ======================  ==================

The tree has 297 buffers, all LVT, and the eight SRAM clock pins each have a
BUFx8 of their own. The worst slew is at the input of the root buffer, which
the SDC drives from a BUFx4 through the ``clk`` port.

Layout
------

=======================================  ========================================
Figure                                   Value
=======================================  ========================================
Cells (taps in, fill out)                23,700
Buffers and delay cells                  6,832
SLVT cells                               3,939 (16.6%)
Cell area                                3,374.1 um2
Utilization (cells, taps and macros)     53.37% of 19,037.5 um2
Global route overflow                    0 (usage 35.3% M2, 35.9% M3, 31.4% M4)
Router violations                        0 after 7 iterations
Wire length                              293,008 um (M2 44,379, M3 86,016,
                                         M4 64,490, M5 47,590, M6 50,531)
Vias                                     260,267
Filler cells                             263,486, every one of 865 rows covered
=======================================  ========================================

The router's violations fell 8,213, 858, 561, 26, 4, 4, 0 over its
iterations. The rows are checked by ``check_rows_filled`` in
``flow/pdu_group/reports.tcl``, which fails on the unfilled global-route
database (859 of 859 rows with a gap).

Sign-off, layout checks only
----------------------------

``signoff run signoff/pdu_group.toml --only placement,macros,grid,routing,antenna
--out build/signoff-scratch/pdu_group-layout -j 4`` took 2.5 minutes.
Placement (4 items), macros (11), grid (7) and routing (6) pass, with the
note that nets with a non-default rule were held to the LEF's spacing.
Antenna is N/A, since the kit has no antenna rules. Timing, DRC and LVS were
not run.

Open
----

* Hold is 5.4 ps short at the fast corner on ``scan_in[1]`` into the first
  flop of its chain (``g_queues[3].u_queue/entries[4][0]``). The 10 ps hold margin of the repairs was spent between
  the global-route estimate and extraction on the scan inputs, whose -30 ps
  minimum delay is counted against a mean clock that the 5% derates move
  apart.
* 35 pins exceed the 320 ps max transition of the Liberty, the worst at
  761 ps (``g_writers[0].u_writer/u_second/place6491/A``), many on the
  header register's outputs towards the header SRAMs. The same pins were
  already over the limit on the second global route, which repair does not
  look at. The route stage should repair its design rules on the final global
  routes, or after detailed routing in an ECO round, and stop when any remain.
* The setup misses of -12.1 ps at global route and -0.2 ps after the clock
  tree were on ``scan_in[6]`` into ``meta[56]`` SI, where hold repair had
  put delay cells that are 2.3 times slower at the slow corner than at the
  fast one. The scan inputs have both the tightest hold (-30 ps) and a setup
  budget of 880 ps, so they are the first paths to trade one for the other.

An ECO round was tried on a scratch copy of ``6_final.odb`` with the
extracted parasitics: fill removed, ``repair_design`` (59 slew misses, 13
buffers and 7 resized cells), hold repair (61 delay cells, fast hold +0.25
ps on the estimate), ``global_route -start_incremental`` and
``-end_incremental``, then ``detailed_route``. The router went from 650 to
110 violations in two iterations, then stopped on a pin with no access point
(``DRT-1231``, on ``meta[125]`` SE) after about 20 minutes. It is not part of
the flow, and its timing was never extracted.

