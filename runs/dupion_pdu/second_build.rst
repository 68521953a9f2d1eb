Top second build on the partition's final views
===============================================

The top was built again with ``make finish-dupion_pdu
PARTITION_VIEW_STAGE=6_final NUM_CORES=8`` on the scripts of commit 1560e1a,
against views written from the signed-off partition's final database and
its SPEF, one corner a session. The make was stopped once the route stage
had written ``5_route.odb`` (route-5), because the ECO round's full reroute
would have taken longer than the time left. The route stage's layout was
then finished in a scratch folder, with the committed finishing script, and
signed off (finish-2, signoff-2). Times are in ps unless stated.

Partition views
---------------

The final views put the partition's clock-pin latency at 201.5 ps slow and
128.8 ps fast, against 210.5 and 132.2 from its tree database, which the
top's closure trials had used.

Placement and clock tree
------------------------

Placement (commit 1560e1a's place stage) put every cluster port buffer
straight across from its port and gave the header bus its 1,294 pair
buffers::

    north band: 4288 port buffers across from their ports, worst shift 0 sites
    header bus tree: 1294 buffers on 647 nets
    logic   area_um2    22132.1 used_um2    7017.4 utilization  31.7%

The tree stage kept 28,613 setup-critical nets out of hold repair, split
704 scan inputs off them, and inserted 3,780 hold buffers. Its clock
figures at the end of the stage, against the register mean:

==========  ============  ============
Partition   Offset, slow  Offset, fast
==========  ============  ============
u_group0    -11.1         +0.3
u_group1    -13.6         +6.3
u_group2    +3.1          +11.0
u_group3    -11.9         +8.1
==========  ============  ============

Every partition is clocked within the 40 ps that its hold budget allows,
where finish-1 had u_group1 48.6 ps late at TT. The register clock slew was
43.4 ps slow and 26.7 ps fast, and the spread of the register arrivals 43.9
and 45.4 ps. The design had 54,407 cells after the tree, 12.5% SLVT.

Global and detailed route
-------------------------

Global routing ended with 0 overflows on every layer (M3 38.9%, M2 29.4%).
Its repair took setup from +63.12 to +61.36 and hold from -12.57 to +21.74
(slow) and -7.67 to +3.25 (fast), and the design-rule round then fixed 63
slew misses with 100 buffers and left none, with fast hold at +11.79.

Detailed routing ran its 11 passes in 9,088 s at 8 threads, with up to
36 GB in the stubborn-tile pass::

    [INFO DRT-0199]   Number of violations = 17762.
    [INFO DRT-0199]   Number of violations = 196.
    [INFO DRT-0199]   Number of violations = 46.
    [INFO DRT-0199]   Number of violations = 6.
    router violations: 6

All 6 markers are on M3, between signal wires and the supply: 3 spacings
to VSS (at x 17.5, 161.4 and 348.5 um, y 173 to 178 um, on the port
buffers' nets ``net12585``, ``net12706`` and ``net12770``) and 3 shorts in
the arbiter (``g_cluster[26]`` and ``g_cluster[28]``) at x 177 and 197 um,
y 162 to 164 um. The clock root's short beside the ``clk`` pin that drt-3
had is gone. The other kind, signal wires against the supply via stacks on
M3, is what drt-3's 5 markers were too.

The top's core grid joins the M2 rails straight to the M7 straps, so each
rail of a strap's net (every 0.54 um) carries a V2 to V6 stack under the
strap, with pads on M3 to M6, and M3 is the first vertical routing layer.
The markers sit beside such pads. Whether the global router's capacity
allows for them was not checked. A fix to try is an M3 blockage over each
strap's footprint during global routing, so that the guides keep M3 wires
out of those columns. It has not been run.

An incremental repair was tried on a scratch copy: the wires of the 3
marker nets that still had one were removed and the router run again on
the read-back database. It stopped after 27 minutes with DRT-1231 on an
untouched pin (``u_header/e4_header[221]`` SE), as the ECO round's retry
expects, so it gave no figure.

Supply of the port buffers
--------------------------

The first sign-off run on finish-2 stopped its IR check::

    OPEN  ir   error run: the current of input9, input8, input7 and 8573
               more cannot be counted, since their supply pins are on no supply net

The 8,576 cells are exactly the cluster port buffers (8,416 ``cw_`` and 160
``cr_``). The place stage marks them don't-touch once they sit across from
their ports, and ``global_connect`` skips don't-touch instances::

    [WARNING ODB-0383] output2305 is marked do not touch and will be skipped in global connections.

so from placement on they had no supply net, though their pins sit on the
rails. The finishing stage now clears every don't-touch mark before its
supply connection, since nothing is repaired after it, and stops if any
supply pin is left on no net. finish-2 was written again with it.

ECO round, up to legalization
-----------------------------

The top's ECO round ran on a scratch copy of route-5 with
``ECO_STOP_BEFORE_ROUTE=1``, to see what it would change. On the extracted
wires it found 17 slew misses (its 15% margin) and 209 hold endpoints under
its 12 ps margin, and inserted 17 buffers and 208 hold cells::

    ECO: 225 cells new, resized or removed, 449 nets changed

It did not route them: its full reroute takes as long as the route stage's
detailed route, about two and a half hours here.

Utilization
-----------

The floorplan check on route-5 passes every item but one::

    logic: 7615.9 of 22132.1 um2, 34.41%
    FAIL top logic utilization 34.41% is outside 52.0 +/- 2.0%

Sign-off
--------

``signoff run signoff/dupion_pdu.toml -D layout=build/noeco/dupion_pdu -j 12
--record`` judged finish-2 (signoff-2, 55 minutes)::

    PASS  slack        36 of 36 items passed, 680 s
    OPEN  lvs          6 of 7 items passed, 1352 s
    OPEN  routing      4 of 7 items passed, 2985 s
    PASS  drc          3 of 3 items passed, 3265 s
    SIGNOFF FAIL dupion_pdu (not signed off): 24 passed; failed: ir, electrical, levels; open: routing, lvs

``ir``, ``electrical`` and ``levels`` passed every item of their own and
failed only because their pending rows had nothing left to cover, so the
rows were removed. ``routing`` and ``lvs`` are open on the 6 router
markers, 2 of them LVS shorts.

==================================  ====================  ====================
Figure                              signoff-1 (finish-1)  signoff-2 (finish-2)
==================================  ====================  ====================
Setup, func SS                      +46.6                 +59.2
Hold, FF                            +0.6                  +5.6
IR drop VDD / VSS                   2.55% / 2.01%         0.94% / 0.82%
Signal pins over the slew limit     101                   0 (worst 302.8 / 320)
Clock slew at register pins, TT     54.6                  36.5
Router markers                      5                     6
Power (TT workload)                 --                    226.5 mW
==================================  ====================  ====================

The worst VDD point is now inside ``u_group3``'s pin area and the worst VSS
point the tagger's register file ``g_ram[1]``. Flat timing of finish-2 with
the partition's final netlist and SPEF (flat-2) met every mode and corner::

    mode   corner setup_wns_ps setup_tns_ps  hold_wns_ps  hold_tns_ps  unannotated  seconds  result
    func   slow          59.2          0.0         19.9          0.0            0      171  PASS
    func   fast         317.6          0.0          5.6          0.0            0      160  PASS
    shift  slow         522.4          0.0         25.6          0.0            0      151  PASS
    shift  fast         553.7          0.0          5.6          0.0            0      148  PASS

Scan shift through all 40 chains passed on finish-2's netlist
(``scan_shift: top final: pass``), and its SLVT share is 12.37%.

Not done: the top's ECO round with its reroute, so hold keeps only 5.6 ps
for the kit update where the partition keeps 12 ps of repair margin. The
make-built 5_3_eco and 6_final of the top do not exist yet. The router
markers' cause is only classified, not fixed.
