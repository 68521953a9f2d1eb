Clock tree: SRAM clock pins and hold buffers
============================================

``flow/pdu_group/cts.tcl`` on a placed partition of 21,000 cells (a scratch
copy of ``3_place.odb``), slow and fast corners loaded, 4 threads. The tree is
LVT throughout: BUFx12 at the root, BUFx4, BUFx6f and BUFx8 below, clusters of
20 sinks within 30 um, clock wires estimated as M5.

First run
---------

The six SRAMs' eight clock pins were taken off ``clk`` before the build, as
planned, and afterwards each was connected straight to the nearest register
leaf net. The run then stopped in hold repair::

    [INFO RSZ-0046] Found 1467 endpoints with hold violations.
    final | 0 | 4698 | 0 | +3.5% | -47.161 | -3421.597 | g_queues[4].u_queue/entries[8][6]$_DFFE_PP_/SI
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [ERROR RSZ-0060] Max buffer count reached.

There were two causes. An SRAM clock pin loads 25 fF (the fakeram Liberty
gives 0.025 pF), more than a whole leaf cluster of 20 flops, so the leaves
that took one rose to 117 ps of slew at the slow corner and the register
clocks spread over 88 ps. And nearly every input bit needs about 40 ps of
delay at the fast corner: the ports have a minimum delay of -30 ps from the
mean arrival, 5% derates on the reference and capture clock paths cost
another 15 ps there, and the SRAM inputs have a flat 50 ps hold time.
BUFx2, the only hold buffer left by the platform's don't-use list, gives 12 ps
at the fast corner, so repair ran out at 20% new buffers.

Fix
---

Each SRAM clock pin now gets a BUFx8 of its own (``clkbuf_sram_N``), placed
at the pin, whose input joins the net that feeds the nearest register leaf
buffer. The SRAM is then clocked as a sibling of its neighbours' leaf. Hold
repair may use the LVT delay cells HB1xp67 to HB4xp67, in two passes: the first
with all four, the second with HB1 and HB2 only, because on the scan inputs
an HB4 costs 112 ps at the slow corner, more than the setup slack, and the
first pass stopped there at -10.6 ps. The delay cells are barred again after
hold repair.

Results
-------

Figures of the scratch copy before and after the fix, in ps. Latency is the
range over register and SRAM clock pins (``report_clock_latency`` in the first
run, the project's own report in the fixed one). Slew is the worst at a
register or SRAM clock pin.

=============================  ==============  ==============
Figure                         First run       Fixed
=============================  ==============  ==============
Clock slew, slow               117             37
Latency, slow                  243 to 331      260 to 279
Latency, fast                  139 to 189      148 to 160
Hold WNS after repair, fast    -47 (stopped)   +8
Cells added by hold repair     4,698 (limit)   about 2,040
=============================  ==============  ==============

On the partition's own placement (23,550 cells after the stage) the same
script gives a spread of 29.6 ps at the slow corner and 22.9 ps at the fast
one, port registers within 18.4 ps of the mean, and at most 43 ps of slew at
a register or SRAM clock pin at the slow corner.

Still open
----------

The root buffer's input has 131 ps of slew at the slow corner, because the
SDC drives ``clk`` from a BUFx4 through the port. At the top the partition's
clock pin is driven by the top's tree. The typical corner, where the slew
limit applies, is read only in the finishing stage.
