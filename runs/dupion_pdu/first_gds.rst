Top routed, filled and streamed to GDS
======================================

The top's route stage ran again with ``make route-dupion_pdu NUM_CORES=8
PARTITION_VIEW_STAGE=5_route``, on the placement and clock tree of place-3
and grt-2 (see Top placement spread) and with the partition views written
from the second partition build's ``5_route.odb``. Only the route stage's
script had changed: it now saves ``5_2_route.odb`` before fill and fills
with the LVT, SLVT and RVT fillers. Times are in ps.

Route stage (drt-3)
-------------------

Global routing and its repair repeated grt-2 exactly (138 overflows, then
140 after repair, all at the top of the channel between P0 and P1), as did
the router's first pass (22,473 markers). The ten passes took 7,167 s at 8
threads and ended with 5 markers, the same count as drt-2. Fill then placed
767,445 cells and the stage wrote its database::

    router violations: 5
    wrote .../5_2_route.odb
    [INFO DPL-0001] Placed 767445 filler instances.
    cells 52276, buffers 15663, SLVT 6798 (13.0%)
    wrote .../5_route.odb

The markers, all on M3::

    Short           net12828 and VDD at (4.392, 187.633)
    Metal Spacing   net12669 and VSS at (154.152, 123.089)
    Metal Spacing   net12621 and VSS at (53.316, 142.037)
    Metal Spacing   net12671 and VSS at (168.840, 123.137)
    Metal Spacing   net12732 and VSS at (139.680, 175.469)

``net12828`` is the core clock's net behind its first buffer at the west
pins (``wire12828``), so the short is on the clock root. The stage lets
markers through so that the layout can be finished and signed off, and the
sign-off's routing, DRC and LVS checks judge them.

Finish (finish-1)
-----------------

``make finish-dupion_pdu NUM_CORES=8 PARTITION_VIEW_STAGE=5_route`` took
about 4 minutes once the partition's ECO-3 layout was finished, and wrote
the database, DEF, netlist, SPEF and a GDS with the partition's own GDS
merged. Its timing on the top's extracted parasitics, with the partitions
as their timing views::

    corner    setup_wns    setup_tns   hold_wns     hold_tns
    slow          46.62         0.00       4.86         0.00
    fast         301.82         0.00       1.50         0.00

    corner     min_ps  mean_ps   max_ps spread_ps port_off_ps reg_slew_ps tree_slew_ps
    slow        418.2    459.7    485.0     66.7       22.9       64.2      132.8
    typical     308.3    342.5    368.7     60.4       26.2       54.6      127.5

Register clock slew at the typical corner is 54.6, under the 60 limit, on
extracted wires, where grt-2's global-route estimate had read 83.1 at the
slow corner. The worst tree pin is ``clkbuf_partition_u_group1_repeater1/A``
at 127.5. The partitions' clock pins are not balanced: at the typical
corner ``u_group0/clk`` sits 3.8 early against the register mean, and
``u_group1/clk`` 48.6, ``u_group2/clk`` 27.1 and ``u_group3/clk`` 40.2
late.

The top was routed against views of the partition before its ECO round.
The ECO added 283 cells inside the partition and moved no pin, so the
abstract is the same, but the timing views that the top's tree and the
sign-off below read are those of ``5_route.odb``. The flat timing below
reads the ECO-3 netlist and parasitics.

Own checks on the final layouts
-------------------------------

==================  =========================================================
Check               Result
==================  =========================================================
floorplan, top      fails on the logic utilization only (33.13% against 52%);
                    its walk up the clock tree first stopped after 8 buffers
                    and reported all 7,276 scan flops on no clock, because a
                    register clock here passes 13; it now walks up to 64
floorplan, group    pass, 53.58%
scan shift, top     pass, 40 chains, 1,289 shift cycles (630 s of shift)
scan shift, group   pass, 8 chains, 861 shift cycles
flat timing         pass; func slow setup +46.6, func fast hold +1.0,
                    shift slow hold +17.2, shift fast hold +1.0
                    (``FLAT_SOURCE=final``, both levels extracted by openroad)
SLVT share          pass; partition 16.04%, top 13.00%
four-state reset    pass on both levels' synthesized netlists
==================  =========================================================

The flat run's worst setup path ends at the tagger's register file
(``u_header/u_tagger/g_ram[0].u_ram/u_macro/wdata_in[13]``), whose timing
view is typical only, so that figure is an estimate.

GDS merge and the first sign-off attempt
----------------------------------------

A first whole sign-off of finish-1 (``signoff run signoff/dupion_pdu.toml
-j 10 --record``) was stopped after 42 minutes, once its ``lvs`` check had
failed::

    FAIL  lvs          1 of 3 items passed, 765 s
            fail gds/cells: 1 cells differ between the GDS and the database: pdu_group is not drawn as in its library

Comparing the partition cell in the top's GDS with the partition's own GDS,
layer by layer, left only M4, and cell by cell only
``VIA_VIA45_1_2_58_58``: the top's DEF defines a via cell of the same name
with other M4 shapes, and the merge joined the two definitions, so every
such via in the partition gained the top's M4. The finishing stage now
renames the partition's own via cells (prefix ``pdu_group_``) in a copy of
its GDS before the merge. A scratch stream with that copy compared equal on
every layer. The stopped run had also failed ``structure`` on the AXI4-Lite
responses, which the interface fixes at OKAY, and on address bits 1:0,
which it ignores; both are now listed under ``[[allow]]`` with that
reason. Its other verdicts up to the stop equal those below.

A trial repair of the five router markers (``odb::dbWire_destroy`` on the
five nets of ``5_2_route.odb``, then ``detailed_route`` at 8 threads in a
scratch folder) found 195 markers in its first pass and 118 in its second,
43 minutes in, and was still running when this record was written: as in
the partition, the router's own check of the read-back layout finds far
more than the five.

Whole sign-off (top signoff-1)
------------------------------

``make finish-dupion_pdu NUM_CORES=8 PARTITION_VIEW_STAGE=5_route`` with
the renamed merge, then ``signoff run signoff/dupion_pdu.toml -j 12
--record`` (62 minutes, most of it in drc). The partition is timed by its views, not flat::

    SIGNOFF FAIL dupion_pdu (not signed off): 24 passed; failed: routing,
    ir, lvs, electrical, levels

==========  ==================================================================
Check       Result
==========  ==================================================================
slack       setup +46.6 at SS, hold +0.6 at FF (func and shift); paths into
            the tagger's register files are estimates (typical-only views)
clocks      16 of 16 pass, register clock slew 54.6 at TT
structure   pass once the interface's constant responses and ignored address
            bits were listed
lvs         1 short, VDD to ``net12828`` (the core clock root) on M3, the
            router's marker at (4.39, 187.63)
electrical  101 pins over the slew limit at SS, worst ``u_header/_3132_/Y``
            391.5 ps against 320
ir          VDD 2.55% at ``u_header/u_tagger/g_ram[1]``, VSS 2.01% at
            ``u_group1``, against 1.4%
routing     the 5 router markers: 4 M3 spacings to VSS and the short above
drc         pass (258 rules; the GDS holds every wire, via and cell of the
            database)
levels      the partition's last verdict is FAIL (signoff-3, whose slack
            check failed only on a pending row that no longer applied)
==========  ==================================================================

Passed, among others: bench, gatesim (24 of 24), coverage, mutants, equiv,
crossings, placement, grid, parasitics, power, rtl, macros, exceptions,
constrained, sdc.
