Dupion-PDU floorplan
====================

Partition pdu_group
-------------------

The partition is a rectangle of about 1.6:1 whose long edges face the
clusters and the spine. In the master orientation (R0) the outer long edge is
south and carries the 2,144 cluster pins, and the inner long edge is north and
faces the spine. The hub, where the spine's header bus register and the
arbiter sit, lies off the partition's east end. The other placements are
mirrored copies of this master (P0 MX, P1 R180, P2 R0, P3 MY), so every
placement keeps its hub end towards the centre of the die. The scripts are
``flow/pdu_group/floorplan.tcl`` and ``flow/pdu_group/place.tcl``, with their
settings in ``flow/pdu_group/settings.tcl``.

The four header SRAMs form the middle row, the two metadata register files
stand at the inner edge, and the cluster pins run along the south edge from
the east end. ``make place-pdu_group`` writes a picture of the placed
partition to ``build/pdu_group/3_place.png``.

Outline
^^^^^^^

Utilization is the standard-cell area (taps included, fill excluded) plus the
macro area, over the core. The floorplan script computes the outline from the
synthesized netlist every time it runs, so the numbers below move with the
RTL. These are from the netlist with the writer banks' staging registers.

=============================================  ==============
Item                                           Area (um2)
=============================================  ==============
Standard cells from synthesis                  2,932.6
Scan swap, DFFHQNx1 to SDFHx1 (5,614 flops)    409.3
Placement allowance, 17% of the two above      568.1
Taps and endcaps                               69.3
Header SRAMs, 4 x 33.25 x 46.8 um              6,224.4
Metadata register files, 2 x 8.36 x 33.6 um    561.8
Total                                          10,765.5
Core at 52%                                    20,702.8
=============================================  ==============

=============================================  ==============
Dimension                                      Value
=============================================  ==============
Core at 1.6:1                                  181.87 x 113.94 um
Core margin on every side                      1.08 um
Die                                            184.03 x 116.10 um
Rows of 0.27 um                                422
=============================================  ==============

The core height is rounded to two rows (0.54 um) and its width to 0.432 um,
a common multiple of the site and the M3 and M5 pitches. The placement
allowance covers the port, repair, clock tree and hold buffers. The routed
cells come out about 24% above the synthesized and scan-swapped area and
about 5% above the placed ones, and ``scripts/check_floorplan.py`` holds
both the placed and the final database to 52% within 2 points, so the
allowance is 17%. make-signoff-4 placed the partition at 50.38% and
finished it at 52.31%.

The first estimate in the plan was 185 x 116 um for 22,000 cells. The
synthesized partition has about 18,000 cells, so the outline is smaller and
the top's floorplan should take its size from the partition's LEF.

Pins
^^^^

Every pin is found by querying the ports. Pins alternate between M3 and M5,
each on the nearest track of its layer, so that neighbours on one layer are at
least two tracks apart.

The top places this partition both unmirrored (R0, MX) and mirrored in x
(R180, MY), and every M3 and M5 pin must land on the top's tracks in all
four. An unmirrored copy needs an origin that is a multiple of both pitches
(0.036 and 0.048 um, so of 0.144 um). A copy mirrored in x needs origin plus
width equal to twice the track offset modulo each pitch. The two conditions
can hold together only if the M3 and M5 offsets are equal modulo 6 nm, half
the greatest common divisor of the pitches. The kit's offsets are 9 and
12 nm, so both levels lay M5 at an x offset of 15 nm instead of 12 nm
(``make_kit_tracks`` in ``flow/common/libraries.tcl``). With that, a mirrored
copy is on track where origin plus width is 0.126 um modulo 0.144 um, and the
top needs no track pattern of its own for the partitions.

==========  =====================================  ==========================================
Edge        Pins                                   Placement
==========  =====================================  ==========================================
south       ``cw_valid``, ``cw_addr``,             From the east end of the core westwards,
            ``cw_data``, ``cr_valid``,             at 0.058 um, grouped per cluster (268
            ``cr_thread``                          each) in the order valid, addr, data,
                                                   ``cr_valid``, ``cr_thread``. Clusters 0
                                                   to 7 read west to east. The west 50 um
                                                   has no pins.
north       ``done_*``, ``rel_*``, ``reclaim``,    From the east end westwards at 0.063 um,
            ``hb_valid``, ``hb_cluster``,          710 pins over 44.7 um
            ``hb_thread``, ``hb_meta``,
            ``hb_header``
north       ``scan_en``, ``clk``, ``rst_n``        Middle of the edge
north       ``scan_in[k]``, ``scan_out[k]``        One pair per chain, spread evenly west of
                                                   the hub pins
==========  =====================================  ==========================================

The pin-free 50 um is at the far end from the hub. In P3 (MY, raised above
the fuse keep-out) that end lies over the keep-out, and the cluster wires of
the rest drop straight down to the south edge beside it. Clusters 0 to 3 form
writer bank 0 and sit over bank 0's channel side, clusters 4 to 7 over bank
1's.

Macros
^^^^^^

The instances are found by master name and sorted by name, which orders the
header SRAMs by bank and then by half (bytes 0 to 31 first), and the metadata
register files by word. Each is fixed at R0 or MY on the site grid. Every
fakeram and fakeregfile pin is an M4 bar on the macro's west edge in R0, so a
macro must also sit on the M4 track grid, which every eighth row does.

=========================  =====================  ======  =============  ================================
Instance                   Master                 Orient  Origin (um)    Role
=========================  =====================  ======  =============  ================================
``g_writers[0]`` first     fakeram7_64x256        MY      1.08, 19.44    bank 0, bytes 0 to 31
``g_writers[0]`` second    fakeram7_64x256        R0      55.08, 19.44   bank 0, bytes 32 to 63
``g_writers[1]`` first     fakeram7_64x256        MY      88.34, 19.44   bank 1, bytes 0 to 31
``g_writers[1]`` second    fakeram7_64x256        R0      142.34, 19.44  bank 1, bytes 32 to 63
``g_meta[0]``              fakeregfile_128x64     MY      94.07, 75.60   metadata bits 63:0
``g_meta[1]``              fakeregfile_128x64     R0      122.47, 75.60  metadata bits 127:64
=========================  =====================  ======  =============  ================================

Each bank's pair faces the channel between them, which holds that bank's
writer. The MY macro of a pair has its pins on its east side and the R0 macro
on its west side. The two pairs stand back to back in the middle, and the
outer macros are flush with the core's west and east edges, so the header row
leaves no short rows beside it. The channels are 20.75 um wide. A channel
narrower than 14 um of rows plus the two halos stops the script.

The metadata pair stands at the inner edge, facing a 20 um channel of its
own, just west of the 44.7 um under the hub pins. The rows under the hub pins
hold the ``hb_`` input register. Between the header row and the metadata pair
we keep a strip of 9.36 um of rows. Without it, the two rows of macros formed
a wall from the hub to the west edge on M1 to M4, and every east-west wire
of the hub had to cross on M6. On an early stand-in netlist with the real
ports and macros, a trial global route of that floorplan ended with 133
overflows over the metadata pair. With the strip it had none, and neither
had the synthesized partition.

Each macro has a 2 um halo in which rows are cut, and the taps are placed as
the platform does (``tapcell`` with a distance of 25 um, checkerboarded), with
endcaps at every row end. Endcaps are tap cells on ASAP7, so the 16 um rows in
the channels are tapped from both ends.

Power grid
^^^^^^^^^^

==========  ============  =========  =========  ==========================================
Layer       Width (um)    Pitch      Offset     Use
==========  ============  =========  =========  ==========================================
M1, M2      0.018         0.54       0          rails following the rows
M5          0.12          5.4        0.3        core straps, VDD and VSS 0.072 um apart
M6          0.288         5.4        0.513      core straps, supply pins for the top's M7
M5 (macro)  0.12          2.7        1.0        straps over each macro, onto its M4 bars
==========  ============  =========  =========  ==========================================

Rows beside a macro end at its 2 um halo, and the core strap nearest that end
can fall inside the halo, short of the rails. Such a row end was fed through
its M1 and M2 rails alone from the next strap inside, up to 4.9 um away, and
it gave the partition's worst IR drop: 4.68 mV (0.669%) on VSS at the SRAM
clock buffers just east of the first metadata register file, of which about
3.7 mV built up along those 4.9 um of rail (sign-off's ``ir`` check on the
second build's layout). Each row end beside a halo therefore gets a strap
pair of its own, 0.1 um inside the row, unless a core strap already lies
inside the row there; the script finds the ends from the rows and lays eight
pairs.

The core grid connects M1 to M2, M2 to M5 and M5 to M6. Each macro gets a
grid of its own whose M5 straps cross the macro's M4 supply bars and reach the
core's M6 straps, so the SRAMs need no M4 of ours. The macro grid's halo is
1 um, half the row halo. With equal halos, pdngen removed the vias of the
first rail above the header row (PDN-0195) and that rail floated. The grid
stays on M6 and below, so no M6-M7 cut pitch applies inside the partition.
The floorplan script ends with ``check_power_grid`` on both nets.

Scan
^^^^

Synthesis maps every flop to DFFHQNx1. Before global placement each is
replaced by the SDFH of equal drive and threshold, with SE on ``scan_en`` and
SI on the flop's own QN until stitching. After global placement the SDFH
flops are split by x into eight strips of equal count. In each strip the
chain runs south through the west half and back north through the east half,
in bands of 2.16 um that alternate direction, from ``scan_in[k]`` to a buffer
that drives ``scan_out[k]``. SDFH has only QN, so the data inverts at every
stage. The partition has no synchronizer, so no chain end needs to be avoided.

Checks
^^^^^^

``make check-floorplan-pdu_group`` runs ``scripts/check_floorplan.py`` on
``3_place.odb`` (or on ``CHECK_DB``). It fails unless utilization is within
52% plus or minus 2 points, every macro is R0 or MY, inside the core, on the
placement and manufacturing grids and clear of the others, every cluster pin
is on the south edge on M3 or M5 and outside the pin-free 50 um, every
``hb_``, ``rel_``, ``done_`` and ``reclaim`` pin is on the east half of the
north edge, an M3 or M5 pin would be off its layer's tracks in any of R0, MX,
R180 and MY at every origin, the routing layers of the settings, every pin and the power grid
stop at M6, and the eight chains run from ``scan_in[k]`` to ``scan_out[k]``
with lengths within one flop and every scan flop on a chain.

Top level dupion_pdu
--------------------

The top holds the four placements of ``pdu_group`` around a spine that runs
east to west through the middle of the die. The partitions' cluster pins face
the north and south die edges, and their hub pins (``hb_``, ``rel_``,
``done_``, ``reclaim``) face the spine at the end nearest the centre, where
the arbiter and the header bus register sit. The packet streams enter on the
west edge, so the cutter, parser, hash and tagger run from west to east along
the spine towards that hub. The register file and the AXI4-Lite pins sit at
the spine's east end. The scripts are ``flow/dupion_pdu/floorplan.tcl`` and
``flow/dupion_pdu/place.tcl``, with their settings in
``flow/dupion_pdu/settings.tcl``. ``make place-dupion_pdu`` writes a picture
of the placed top to ``build/dupion_pdu/3_place.png``.

The top reads the partition through views written from the partition's
latest database by ``flow/common/views.tcl`` (``make views-pdu_group``): an
abstract LEF and a Liberty timing model for each corner, each corner in a
session of its own. The timing model is written from the partition's SDC
without ``set_driving_cell``, which would otherwise be counted into every arc.

Outline
^^^^^^^

Every size is computed by the floorplan script from the partition's LEF and
the top's port list, so the top follows the partition when it changes. The
figures below are for a partition of 184.032 x 116.100 um.

The spine's height is set by the west edge. The 1,222 ``rx_`` and ``body_``
pins go on M4 and M6 at two tracks' spacing (0.096 um on M4, 0.128 um on M6),
which is 18.23 pins per um, so they need 67.04 um. The west edge also carries
49 other pins (``clk``, ``rst_n``, ``scan_en``, the 32 scan ports of P0 and P2
and the 14 of the top's own core chains), another 2.69 um. With 3 um of
clearance at each end the spine is 75.72 um, rounded up to 75.87 um (281
rows).

==============================================  =====================================
Dimension                                       Value
==============================================  =====================================
Band between P0, P1, P2 and their die edge      6 um, on the row grid 6.21 um
P3's height above the south edge                40 um keep-out + 6 um band = 46.17 um
Channel between the two partitions of a row     at most 12 um (11.93 um)
West and east margin of the partitions          2 um (2.016 and 2.088 um)
Die height                                      2 x 6.21 + 2 x 116.1 + 75.87 = 320.49 um
Die width                                       2 x 184.032 + 12 + 2 x 2, to 384.102 um
Core margin on every side                       1.08 um
Fuse keep-out                                   x 334.102 to 384.102, y 0 to 40 um
==============================================  =====================================

The die is 1.20:1. The core width is rounded up to the 0.054 um site, and the
die height is a whole number of rows. The gap between P3 and P1, which the
spine continues through to the east edge, is 35.91 um. It doesn't depend on
the partition's height: P1's lower edge and P3's upper edge both move with
it, so the gap stays at twice the band plus the spine minus P3's 46.17 um.

Partitions
^^^^^^^^^^

The instances are found by master name. Each orientation keeps the cluster
pins on the die edge and turns the hub end towards the centre.

===========  ========  ======  ====================  =============================================
Instance     Place     Orient  Origin (um)           Cluster pins
===========  ========  ======  ====================  =============================================
u_group0     P0, NW    MX      2.016, 198.180        north edge, clusters 0 to 7
u_group1     P1, NE    R180    197.982, 198.180      north edge, clusters 8 to 15
u_group2     P2, SW    R0      2.016, 6.210          south edge, clusters 16 to 23
u_group3     P3, SE    MY      197.982, 46.170       south edge, clusters 24 to 31
===========  ========  ======  ====================  =============================================

P3's pin-free 50 um lies at its east end, over the fuse keep-out, and its last
cluster pin is 2 um west of the keep-out, so its cluster wires drop straight
down to the south edge through the band under it.

The partition's pins alternate M3 (0.036 um pitch, offset 0.009 um) and M5
(0.048 um, offset 0.015 um at both levels, see the partition's pins). P0 and
P2 sit at a multiple of 0.144 um, and P1 and P3, mirrored in x, where their
origin plus width is 0.126 um modulo 0.144 um; each mirrored copy moves west
to the nearest such origin, so the channel stays within 12 um (11.93 um).
The floorplan script stops if any partition pin is off the top's tracks.

Sequence table
^^^^^^^^^^^^^^

The four fakeregfile_128x64 of the tagger (8.36 x 33.6 um, found by master
name, all under ``u_header``) stand in one row on the south side of the
spine, 4 um above P2, so the spine's upper 38 um stays open for the data
flow to the hub. Their pins are all on the west edge in R0. The row reads MY,
R0, MY, R0 from the west, with a 10 um channel in each facing pair, so every
pin edge faces a channel of tagger logic. The row ends 12 um west of P2's
``hb_`` pins (which start at x = 132.96 um), at x 67.52 to 120.96 um, so it
leaves the hub pins free.

Pins
^^^^

==========  ===================================  ============================================
Edge        Pins                                 Placement
==========  ===================================  ============================================
west        ``rx_*``, ``body_*``                 M4 and M6, two tracks apart, each ``rx_``
                                                 bit next to the ``body_`` bit of its lane,
                                                 y 120.52 to 190.29 um with the other west pins
west        ``clk``, ``rst_n``, ``scan_en``,     in the same run, P2's scan ports below the
            scan ports of P0, P2 and chains      streams, the rest above
            32 to 38
east        ``s_axil_*``, ``axi_clk``,           M4 and M6, centred in the gap between P3
            ``axi_rst_n``, chain 39, scan        and P1, y 171.47 to 179.29 um
            ports of P1 and P3
north       ``cw_*``, ``cr_*`` of clusters       straight above the partition pin, on its
            0 to 15                              layer and track
south       ``cw_*``, ``cr_*`` of clusters       straight below the partition pin
            16 to 31
==========  ===================================  ============================================

Power grid
^^^^^^^^^^

The grid is in ``flow/dupion_pdu/grid.tcl``, which the floorplan script
sources after the taps.

==========  ============  =========  ==========================================
Layer       Width (um)    Pitch      Use
==========  ============  =========  ==========================================
M1, M2      0.018         0.54       rails following the rows
M7          0.544         7.2        core straps, VDD and VSS 0.544 um apart;
                                     over each partition and register file
                                     straps of its own at the same pitch, with
                                     a VDD and VSS pair astride its middle line
M8, M9      2.0           7.2        mesh, the two nets 3.6 um apart, M9 as pins
M5          0.216         2.7        register file grids, onto their M4 bars,
                                     a pair astride the middle line
M6          0.288         5.4        register file grids
==========  ============  =========  ==========================================

The partitions' supply pins are their M6 straps, which the M7 straps cross
and reach through V6 with a cut pitch of 0.078 um. The M8 to M9 vias use a
cut pitch of 0.114 um, and M2 reaches M7 through a via stack wherever a
rail crosses an M7 strap. Where the last detailed route leaves a signal
wire against the pad of one of these stacks, the finishing stage removes
that stack, and the rail is fed from the straps on either side (3 of the
frozen top's 14,695 stacks). M8 and M9 get the extraction rules' resistance
(8.4e-3 and 8.9e-3 ohm per square) with ``set_layer_rc``. M8 takes no strap
wider than 2 um, so the mesh gets its conductance from its pitch. The
static IR check draws a macro's whole current at the middle of each of its
supply pin shapes, so every macro has a strap pair astride its middle,
placed from a query of its width. The derivation is in the specification,
section Power. In the fuse keep-out the rows are shortened and M1 to M7
are obstructed, so only the M8 and M9 mesh passes over it. The floorplan
script ends with ``check_power_grid`` on both nets.

Placement and utilization
^^^^^^^^^^^^^^^^^^^^^^^^^

Every port gets a BUFx2 (``buffer_ports``). After global placement the
cluster port buffers are fenced into three bands: north of P0 and P1, south of
P2, and the escape band under P3 west of the keep-out. The bands stop at the
partitions' 1.08 um halo and hold nothing else. The fences are set after
global placement, because global placement counts every tap of the design as
fixed area inside each region and then diverges. Each cluster port buffer is
then placed at its port's x, in the free row nearest the die edge, and
fixed. Left to global placement, the buffers spread evenly along each band,
up to 12 um from their ports, and their wires along the band overflowed
where P1's west end meets the channel. The rest of the top's logic is placed
in the spine, its east arm and the channels.

Each ``hb_`` bit goes to the same pin of all four partitions. Where a bit's
net reaches both the west pair (P0 over P2) and the east pair (P1 over P3),
each pair gets a BUFx4f of its own on the line between its two pins, so that
no branch is longer than a pair's span (76 um in the west, 36 um in the
east). Neighbouring bits' buffers are staggered over the middle half of
that line.

Utilization is counted as for the partition (cells with taps, plus macros,
over the row area), for the logic region and for each band on its own. These
are the figures of the first placement.

===========  ===========  ===========  ===========
Region       Rows (um2)   Used (um2)   Utilization
===========  ===========  ===========  ===========
Logic        22,149.8     6,872.1      31.0%
North band   1,487.4      316.9        21.3%
South band   719.4        158.5        22.0%
Escape band  5,665.7      172.7        3.0%
===========  ===========  ===========  ===========

The logic region is well under the 52% target. Its size comes from the
west-edge pins (the spine's height) and from the partitions (the die's
width), not from the top's logic, which is about 6,900 um2 with its 9,961
port buffers. The escape band is mostly empty because P3's 2,144 cluster
port buffers need only 173 um2, but the band has to be 46 um tall to lift P3
above the keep-out.

Scan
^^^^

The top's flops are swapped to SDFH before global placement and stitched
after it, as in the partition, into chains of their own ports: the 7,004
core-domain flops into chains 32 to 38 (1,000 or 1,001 each) and the 272
AXI-domain flops into chain 39. A flop's domain is found by following its
clock pin back through clock gates to ``clk`` or ``axi_clk``. No chain ends
on the first stage of a reset synchronizer, found as the flop whose D comes
from ``rst_n`` or ``axi_rst_n``. The partitions' chains ``scan_in[8g+7:8g]``
run from the top's ports straight to partition g's pins.

Checks
^^^^^^

``make check-floorplan-dupion_pdu`` runs ``scripts/check_floorplan.py`` at the
top level on ``3_place.odb`` (or on ``TOP_CHECK_DB``). It fails when a row,
an instance, a pin below M8 or a supply or signal shape on M1 to M7 enters
the 50 x 40 um keep-out at the die's southeast corner, when a partition's
orientation doesn't match its quadrant or a register file isn't R0 or MY,
when a partition's M3 or M5 pin is off the top's tracks,
when a channel between the partitions of a row is over 12 um, when a
``rx_``, ``body_``, ``s_axil_`` or cluster port is on the wrong edge or
layer, or a cluster port is more than one M5 track from its partition pin,
when the settings, a pin or a signal wire go above M7 or either supply lacks
M7, M8 and M9 straps with M9 pins, when the logic region is outside 52% plus
or minus 2 points, and when the top's chains break, mix the clock domains,
end on a synchronizer's first stage, differ by more than one flop among the
core chains, or leave a scan flop out, or a partition's scan port doesn't
reach its pin.
