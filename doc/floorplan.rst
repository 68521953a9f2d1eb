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
RTL. These are from the netlist of the first full placement.

=============================================  ==============
Item                                           Area (um2)
=============================================  ==============
Standard cells from synthesis                  2,428.9
Scan swap, DFFHQNx1 to SDFHx1 (4,580 flops)    333.9
Placement allowance, 10% of the two above      276.3
Taps and endcaps                               64.6
Header SRAMs, 4 x 33.25 x 46.8 um              6,224.4
Metadata register files, 2 x 8.36 x 33.6 um    561.8
Total                                          9,889.8
Core at 52%                                    19,018.9
=============================================  ==============

=============================================  ==============
Dimension                                      Value
=============================================  ==============
Core at 1.6:1                                  174.53 x 109.08 um
Core margin on every side                      1.08 um
Die                                            176.69 x 111.24 um
Rows of 0.27 um                                404
=============================================  ==============

The core height is rounded to two rows (0.54 um) and its width to 0.432 um,
a common multiple of the site and the M3 and M5 pitches. The placement
allowance covers the port buffers and the repair buffers. The first placement
grew the cells by 8.6%, and we keep the rest for the clock tree and hold
buffers. That placement came out at 51.79%. ``scripts/check_floorplan.py``
holds the placed database to 52% within 2 points.

The first estimate in the plan was 185 x 116 um for 22,000 cells. The
synthesized partition has about 18,000 cells, so the outline is smaller and
the top's floorplan should take its size from the partition's LEF.

Pins
^^^^

Every pin is found by querying the ports. Pins alternate between M3 and M5,
each on the nearest track of its layer, so that neighbours on one layer are at
least two tracks apart.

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
north edge, the routing layers of the settings, every pin and the power grid
stop at M6, and the eight chains run from ``scan_in[k]`` to ``scan_out[k]``
with lengths within one flop and every scan flop on a chain.
