Dupion-PDU constraints and synthesis
====================================

Each level has one flow SDC and two sign-off modes. ``constraints/dupion_pdu.sdc``
and ``constraints/pdu_group.sdc`` hold all of a level's constraints and are
what the flow reads. The mode files (``*.func.sdc`` and ``*.shift.sdc``) set
``scan_en`` by case analysis and then source the flow SDC with the mode's
clocks and budgets. The flow leaves ``scan_en`` free, so that placement and
clock-tree repair see the shift paths as well and fix their hold. Times in the
SDC are in ps and loads in fF, the units of the ASAP7 Liberty.

Clocks
------

=========  ========  =================  ===========  =========================================
Clock      Port      ``func`` period    ``shift``    Definition
=========  ========  =================  ===========  =========================================
core_clk   clk       1176.47 ps         10000 ps     ``create_clock``
axi_clk    axi_clk   2352.94 ps         10000 ps     ``func``: generated from port ``clk``,
                                                     ``-divide_by 2``. ``shift``: own clock
=========  ========  =================  ===========  =========================================

``axi_clk`` is divided from ``clk`` in the NPU's clock controller, so its
rising edges fall on every other ``core_clk`` edge and every path between the
two is timed as synchronous. Nothing joins the two pins inside the chip, so
once clocks are propagated OpenSTA warns that the generated clock has no path
from its master (STA-1062) and counts ``axi_clk`` from its own pin. That is
the intended model, since the edges are aligned at the pins. A path from
``core_clk`` into ``axi_clk`` gets one core period, which is what the counter
reads in the register file need.
In shift the tester drives both pins with the same 100 MHz clock, and the
names stay, so that one set of port constraints serves both modes.

Every mode has 35 ps of setup and 8 ps of hold uncertainty. On-chip
variation is a derate of 5% early and late on cell and net delays. The
fakeram and fakeregfile views exist only at the typical corner, so their cell
delays get 10% instead. At the top the partition is read through its own
slow, typical and fast views and gets the ordinary 5%.

Every input is driven by ``BUFx4_ASAP7_75t_R``, clocks included, and every
output drives 10 fF. Port delays are given against the mean clock arrival at
the level's registers (``at_mean_arrival`` from the sign-off kit), so after the
clock tree is built the budget counts from where the registers are clocked and
not from the clock pin.

Top-level budgets
-----------------

These are the specification's limits. The delay is the part of the period
that lies outside the chip. Minimum delays are 0 ps.

========================================  =========  =====  ==============  ==============
Ports                                     Direction  Clock  ``func``        ``shift``
========================================  =========  =====  ==============  ==============
``rx_*`` (``rx_tready`` out)              in         core   530 ps          4000 ps
``body_*`` (``body_tready`` in)           out        core   470 ps          4000 ps
``cw_*``                                  out        core   640 ps          4000 ps
``cr_*``                                  in         core   590 ps          4000 ps
``s_axil_*``                              in, out    axi    940 ps          4000 ps
``scan_en``, ``scan_in*``, ``scan_out*``  in, out    core   588.24 ps       4000 ps
``rst_n``, ``axi_rst_n``                  in         --     see Exceptions  see Exceptions
========================================  =========  =====  ==============  ==============

``body_tready``, ``s_axil_bready`` and ``s_axil_rready`` are not registered at
the pin. Each loads its output register directly, and its input delay is all
the constraint it needs. The scan ports of the AXI chains are also timed on
``core_clk``. That is exact, because the two clocks share their rising edges.

Partition budgets
-----------------

The partition is timed alone, so its budgets must leave room for everything
that the top puts between a partition pin and the top's own port or register.
Three things go into that room:

* the top-level path: port buffer, wire, and the top's register or driver,
* a clock allowance of 40 ps, because the partition's registers and the top's
  are balanced by different trees. The top's clock tree must therefore put
  the partitions' registers within 40 ps of the top's mean arrival,
* margin, so that neither level has to be rebuilt when the other one grows.

The top-side delays are estimates at SS from the kit's Liberty and the
platform's wire model (32 ohm and 0.17 fF per um): a flop's clock-to-output
is 50 to 75 ps, a port buffer driving 10 fF is about 50 ps, and 150 um of
wire with one repeater is about 120 ps. The cluster ports under P3 have up to
70 um of wire to their port buffers, the header bus up to 150 um from the hub,
and the synchronized reset and the scan ports up to 400 um across the die.
The header bus, reclaim and reset budgets are about twice the estimate,
because the hub register and the reset synchronizer fan out to four
partitions, and the return budget leaves room on the arbiter's side.

===========================  ==============================================================  ========  =========
Ports                        Top side (ps)                                                   ``func``  ``shift``
===========================  ==============================================================  ========  =========
``cw_*`` out                 640 outside + 65 port buffer and wire + 40 clock = 745          750 ps    4300 ps
``cr_*`` in                  590 outside + 80 driver, port buffer and wire + 40 clock = 710  710 ps    4300 ps
``hb_*``, ``reclaim*`` in    75 hub register + 120 wire + 40 clock = 235                     500 ps    4300 ps
``rst_n`` in                 75 synchronizer + 240 wire across the die + 40 clock = 355      700 ps    4300 ps
``rel_*``, ``done_*`` out    120 wire + 20 top setup + 40 clock = 180                        450 ps    4300 ps
``scan_in*``, ``scan_out*``  588 outside + 250 wire + 40 clock = 878                         880 ps    4300 ps
``scan_en`` in               held in both modes, sizes the flow's buffer tree                588 ps    4300 ps
===========================  ==============================================================  ========  =========

All minimum delays are -30 ps, that is the 40 ps clock allowance less the
10 ps that at least lies on the top's side of any pin. The shift budget is
the tester's 4000 ps plus the longest top-side route of 250 ps and the clock
allowance. ``rst_n`` is synchronous at the partition. It comes from the top's
synchronizer and is registered once more at the pin.

As an example, a ``cw_data`` bit leaves its output register in the partition
and has 1176.47 - 750 - 35 = 391 ps to reach the pin. At the top it then
passes the port buffer in about 65 ps and leaves the chip at 391 + 65 = 456
ps, 40 ps inside the top's own limit of 1176.47 - 640 - 35 = 501 ps. Those
40 ps are spent if the partition's registers are clocked 40 ps after the
top's. On the header bus, the partition keeps 641 ps from pin to input
register, where one flop needs about 50, and the top gets 500 ps for a path
that we estimate at 235.

The partition's budgets are not part of the locked limits. Its sign-off
configuration lists them as ``[[timing.port]]`` entries with the values above,
driver ``BUFx4_ASAP7_75t_R`` and 10 fF of load.

Exceptions
----------

======  ============================================  ===================================================
Mode    Constraint                                    Reason
======  ============================================  ===================================================
func    ``set_case_analysis 0 scan_en``               scan is off in normal operation, so the clock gates
                                                      follow their enables and the flops their D inputs
shift   ``set_case_analysis 1 scan_en``               the whole shift runs with every gate open and every
                                                      flop loading its scan input
all     ``set_max_delay -ignore_clock_latency``       asynchronous pins, each read only by the first
        588 ps from ``rst_n``, 1176 ps from           flop of its domain's two-flop synchronizer. The
        ``axi_rst_n`` (top only)                      bound is half a period of the domain
all     ``set_false_path -hold`` from ``rst_n`` and   the synchronizer, not the pin, decides in which
        ``axi_rst_n`` (top only)                      cycle a reset edge is seen
======  ============================================  ===================================================

The resets carry an input delay of 0 ps on their own clock pin (not the mean
arrival) only so that the bound has a start point and is the pin-to-flop
delay alone. There is no other false path, multicycle path or clock group at
either level, and no exception names an inner pin.

Synthesis
---------

Synthesis is the ORFS ``synth`` step with the settings below
(``flow/synth/common.mk``, ``flow/synth/pdu_group.mk``,
``flow/synth/dupion_pdu.mk``).

=============================  ===============================  ========================================================
Setting                        Value                            Reason
=============================  ===============================  ========================================================
``CORNER``                     WC                               map at the slow corner, where sign-off's setup is judged
``ASAP7_USE_VT``               LVT SLVT                         LVT tie cells, flops and clock buffers. SLVT is left to
                                                                the mapper and was 16 to 26% of the partition's cells
                                                                and 22% of the top's, under the limit of 32%
``DFF_LIB_FILE``               LVT SS sequential view           the flop mapper takes one library, so flops are LVT
``DONT_USE_CELLS``             platform list, ``DFFHQx4*``,     ``DFFHQx4`` has no scan twin, so flops map to
                               ``*_ASAP7_75t_R``                ``DFFHQNx*``, which the scan stage swaps for ``SDFH``.
                                                                Given on make's command line, since the platform sets it
``ADDITIONAL_LIBS``,           RVT sequential and buffer views  the clock gate wrapper instantiates ``ICGx1_ASAP7_75t_R``
``ADDITIONAL_LEFS``            and the RVT LEF, for ``CORNER``  and the ports are driven by ``BUFx4_ASAP7_75t_R``. The
                                                                mapper is kept off RVT by ``DONT_USE_CELLS``
``ADDER_MAP_FILE``             empty                            the kit's FAx1 and HAxp5 adders are slow
``SYNTH_ARGS``                 ``-noabc``                       Yosys's own ABC pass is skipped. The flow's ABC mapping
                                                                at the clock period still runs
``SYNTH_HIERARCHICAL``,        1 and 0                          every module is kept, so cells carry their unit's name
``SYNTH_MINIMUM_KEEP_SIZE``                                     into placement, reports and equivalence
``ABC_CLOCK_PERIOD_IN_PS``     1176                             given directly rather than scraped from the SDC text
``SYNTH_HDL_FRONTEND``         slang                            packages imported in module headers
``SYNTH_BLACKBOXES`` (top)     ``pdu_group``                    the partition is hardened alone and read by its views
``SYNTH_CANONICALIZE_TCL``     ``partition_black_box.tcl``      the front end copies the partition's generate
(top)                                                           parameters onto the black boxes, which OpenSTA can't
                                                                read. The hook removes them and checks for four copies
``GDS_ALLOW_EMPTY``            ``fake.*``                       the fakeregfile has no GDS
=============================  ===============================  ========================================================

The top is synthesized only as far as the Yosys netlist, because the black
box has no LEF until the partition is hardened. The top also reads the
fakeram view, which no instance of the top uses. The partition's body is
elaborated with the top, and its header store needs the cell to be known.

Builds
------

``make synth-pdu_group`` and ``make synth-dupion_pdu`` (``flow/flow.mk``)
write ``build/LEVEL/1_synth.v`` and ``build/LEVEL/1_synth.sdc``, with the ORFS
logs, reports and results under ``build/LEVEL/orfs``. A stage reruns when the
content of its inputs changes. ``build/LEVEL/synth.stamp`` holds the sha256 of
the RTL, the SDC, the configuration, the hooks, the ORFS path, the don't-use
list and the tool versions, and is rewritten only when that sum changes
(``synth.stamp.list`` shows what went into it). Later stages can use the same
``content_stamp`` macro for their own inputs.
