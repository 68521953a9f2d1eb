Dupion-PDU design specification
===============================

Dupion-PDU is the packet dispatch and header distribution unit of one ingress
pipe of a router NPU. It takes a 400GbE packet stream as 512-bit segments,
sends each packet's body to the packet buffer, and writes the first 64 bytes
of each packet, with 128 bits of metadata, into the local SRAM of a
packet-processing thread in one of 32 clusters of 16 threads. On the way it
parses the header, hashes the flow's 5-tuple and numbers the packets of each
flow. It runs at 850 MHz on ASAP7 at the slow corner (SS, 0.63 V, 100 C) and
takes one packet per cycle, 850 Mpps, against the 595 Mpps of minimum-size
400GbE.

What is seen at the ports and registers is specified in the interface
specification. This document explains how the unit is built, why its numbers
are what they are, and how it is laid out.

Levels
------

=============  ===========  ==========  ==============================================
Level          Module       Placements  Macros
=============  ===========  ==========  ==============================================
top            dupion_pdu   1           4 x fakeregfile_128x64 (sequence table)
partition      pdu_group    4           4 x fakeram7_64x256 (header store),
                                        2 x fakeregfile_128x64 (metadata)
=============  ===========  ==========  ==============================================

The partition is hardened once and placed four times (``u_group0`` to
``u_group3``), so the chip has 28 SRAMs. Partition ``g`` serves clusters
``8g`` to ``8g+7``. The top holds the spine: ingress, arbiter, header path and
register file.

The planned size was about 105,000 placed cells: 22,000 in the partition and
17,000 of the top's own. Placed and routed, the design has 4 x 27,785 +
55,141 = 166,281 cells, taps and fill not counted, with the top's figure
from release 1.0 until its rebuild. The queue depth stays at
16, for the reason the run record First synthesis and the queue depth gives:
entries beyond 16 can never be used, since a cluster has 16 threads. The
difference is in cells that the estimate left out, chiefly the top's port
buffers, the header bus buffers and the hold buffers of the scan shift
paths. The corrected planned size of each level is this.

=================================  ==============  ======================
Cells (taps and fill excluded)     pdu_group       dupion_pdu
=================================  ==============  ======================
Synthesized logic and flops        20,097          36,589
Port buffers                       2,856           9,961
Header bus buffers                 --              1,294
Hold buffers                       2,781           4,387
Repair and scan buffers            1,661           2,360
Clock tree buffers                 390             550
Total                              27,785          55,141
Taps and endcaps, besides          2,400           4,923
=================================  ==============  ======================

The figures are from ``scripts/cell_breakdown.py`` on the final layouts:
the partition's frozen build of make-signoff-4, with the staging registers,
and the top's make-built final of release 1.0 (finish-3). The script sorts cells by the names that the flow's stages give
them, and a cell with a netlist name counts as synthesized.

Pipeline
--------

We number the ``clk`` edges of one packet from the edge that accepts its first
segment into the ingress skid (E0). The register at edge Ek holds the result
of the work in the row.

====  ==========  ===============================================================
Edge  Unit        Work
====  ==========  ===============================================================
E0    ingress     first segment accepted into the two-entry skid register
E1    arbiter     thread claimed, order tag assigned; header bytes and the L2/L3
                  parse registered (the parse runs on the skid head before E1)
E2    hash        flow key selected, CRC-32C stage 1
E3    hash        CRC stage 2, bucket registered; sequence-table read at this edge
E4    tagger      row read or forwarded, count incremented, row written back;
                  sequence number registered
E5    spine       metadata packed into the header bus register at the hub
E6    partition   ``hb_`` input register
E7    partition   header store, staging register and metadata write, dispatch
                  queue push
E8    partition   writer starts the header, beat 0 selected from the staging
                  register
E9    partition   beat 0 launched from the ``cw_`` output register
====  ==========  ===============================================================

So a header reaches its cluster 9 cycles after its first segment, against the
limit of 13, whenever no other header of its writer bank is waiting for beat 0
when it is admitted at E1. Every earlier header of the bank has then launched
beat 0 by E1, so its header-store reads are over by E1 and its metadata read
by E3, and no other header is written into the bank between E1 and E7. At E7
the bank's queues are empty and its staging register is free, so the header is
captured there and sent from it whatever is written into the bank after it.
The four spare cycles are kept for a per-partition copy stage of the header
bus, should placed timing need one.

A release takes this path: the partition's ``cr_`` input register (R1), the
arbiter's release register (R2), selection stage 1 (R3), selection stage 2
(R4) and the claim (R5). The thread can be claimed 4 cycles after R1, against
the limit of 5. The claim stage itself reads the free map register, so a
thread released in one cycle is claimable from the next whenever its cluster
is already the selected one.

Throughput
----------

One packet is admitted per cycle as long as one cluster is eligible. Selection
runs every cycle on state that is two cycles old, so a cluster is chosen only
with three free threads, three free queue entries and three bank credits. Two
claims on the same cluster in the two cycles of lag then still find a thread,
and the claim stage's re-check fails only when the unit is nearly full.

Each writer bank sends three beats per header, one per cycle, so a partition
drains two headers every three cycles and the four partitions 2.67 headers a
cycle against the one that arrives. A header write takes its bank's SRAMs for
that cycle, so while a bank receives headers back to back its writer can send
only the header held in its staging register, and the headers queued behind it
go once the writes pause. The slot credits (64 per bank, the bank's header
capacity) and the per-cluster occupancy limit (``QUEUE_DEPTH``) bound what is
in flight, so the header store and the dispatch queues can never overflow,
whatever the depth.

Units
-----

Ingress and body
^^^^^^^^^^^^^^^^

The skid register has two entries, addressed by read and write pointers, so
that ``rx_tready`` can come from a register and the late ``admit`` signal only
moves a pointer. Each entry carries a first-segment flag, decided when the
segment is accepted. A first segment leaves on ``admit``. Later segments go to
the body output register, whose load enable is ``~body_tvalid | body_tready``
straight from the pin. The packet's buffer handle is latched at admission and
sent on ``body_tuser``.

Arbiter
^^^^^^^

Per cluster the arbiter keeps a 16-bit free-thread map, the occupancy
(headers dispatched and not yet written) and the enable bit, and per writer
bank a slot credit count. Selection stage 1 finds the least-occupied eligible
cluster of each partition, stage 2 the least occupied of the four winners,
with a rotating pointer for ties. The claim stage then, in one cycle, selects
the chosen cluster's map, finds its lowest free thread, re-checks the
cluster, and updates the map as ``map_next = (map | released) & ~claimed``.
Releases from the four partitions come in through one register stage. Done
reports from the eight writer banks decrement occupancy and return a credit.

Thread reclaim recovers a hung cluster. The request is taken only for a
disabled cluster. The arbiter waits until the cluster's occupancy is zero,
pulses ``reclaim`` to the partition, which clears the cluster's 16 delivered
bits, waits six cycles for releases already in the return path, and then sets
the cluster's map to all free.

Header path and flow tagger
^^^^^^^^^^^^^^^^^^^^^^^^^^^

The header path carries the 64 header bytes from E1 to the hub register at E5,
with the parse results, the claim and the order tag. The parser handles one
VLAN tag, IPv4 with options and IPv6 without extension headers. The flow hash
is CRC-32C of a 37-byte key, split over two register stages because the CRC is
linear: stage 1 forms partial remainders, stage 2 adds them and the seed's
contribution. The CRC matrices are built at elaboration by applying a CRC
function to unit vectors. Written out bit by bit, the same CRC gave about
11,000 XOR gates, because synthesis does not cancel the repeated terms; the
matrices give about 1,400. A packet uses the seed in force at its E2.

The sequence table holds 1,024 counts of 32 bits in four 128 x 64 two-port
register files: the SRAM is ``bucket[9:8]``, the row ``bucket[7:1]`` and the
half ``bucket[0]``. A packet reads its row at E3 and writes the whole row back
at E4. The packet one cycle behind reads at the edge where that row is being
written whenever ``bucket[9:1]`` matches, which includes the neighbouring
bucket in the other half. The tagger keeps the row it last wrote and forwards
it on such a match; read data from a colliding cycle is never used. The SRAM
simulation model returns X in that case, so a missing bypass shows in
simulation.

A clear blocks admission, waits until E1 to E4 are empty and then writes zero
to all 128 rows of the four SRAMs in 128 cycles. The same sweep runs after
``rst_n``, with ``rx_tready`` held low until it ends.

Register file
^^^^^^^^^^^^^

The AXI4-Lite slave runs on ``axi_clk``. Configuration registers are copied
into the core domain through one register, which is a synchronous path because
``axi_clk`` is ``clk`` divided by 2. Commands (sequence clear, counter clear,
reclaim) cross as toggles, so each becomes exactly one core-cycle pulse even
when two commands come in consecutive ``axi_clk`` cycles. The event counters
live in the core domain and add the number of events of each cycle: up to 32
releases and 8 completions can happen in one cycle, and an ``axi_clk``-domain
counter would see only every other cycle.

Partition
^^^^^^^^^

==================  =====================================================================
Unit                Work
==================  =====================================================================
input registers     ``hb_`` (640 bits, valid, cluster, thread), ``cr_``, ``reclaim``,
                    and the partition's own reset register
slot allocator      one 64-slot free list per writer bank
header store        bank b: two fakeram7_64x256 (bytes 0-31 and 32-63) at one slot
metadata store      two fakeregfile_128x64 (bits 63:0 and 127:64), row ``{bank, slot}``,
                    read port shared by the two writers
dispatch queues     one per cluster, ``QUEUE_DEPTH`` entries of ``{slot, thread}``
writer banks        writer b serves clusters 4b to 4b+3, three beats per header, and
                    holds a 512-bit staging register
output registers    per cluster: valid, address and a clock-gated 256-bit data register
release forward     ``cr_`` register checked against 128 delivered bits, driving ``rel_``
==================  =====================================================================

The header store is single-port. A header write takes both SRAMs of its bank
for one cycle and wins over that bank's writer, so a burst of headers into one
bank keeps the writer from the store for as long as it lasts. Each writer bank
therefore has a 512-bit staging register on a gated clock. A header written
while the bank's four queues are empty and the register is free is captured
there as well as in the header store, and queued as usual. The writer takes it
next, ahead of the round robin, and selects beats 0 and 1 from the register,
so neither read waits for a header write. The register is free again in the
cycle after the one that reads beat 1. Any other header reads the store in
cycles without a header write into its bank, and beat 2 comes from the
metadata store. A thread counts as delivered from the second edge after its
beat 2 is launched, so a release that the cluster sent before it could have
seen beat 2 is refused. Refused releases are reported on ``rel_error`` and
counted at the top.

Clocks and resets
-----------------

``core_clk`` is 1176.47 ps. ``axi_clk`` is a generated clock, ``clk`` divided
by 2 at its source, so every path between the two domains is timed as a
synchronous path and no crossing needs a synchronizer. In scan shift both
ports carry the 100 MHz tester clock. Uncertainty is 35 ps for setup and 8 ps
for hold in every mode, with 5% on-chip variation early and late, and 10% on
the SRAMs, whose views are typical only.

Each reset pin goes through a two-flop synchronizer of its own clock, since
the kit's scan flops have no asynchronous reset. The synchronizer's output
gates the ready outputs of its domain at once, and the logic resets from one
register later, so a port never accepts a transfer at the edge that resets
the logic behind it. The first stage feeds nothing but the second, because its
output may be metastable. The partition registers the core reset once more.
The minimum lengths follow from the deepest chain a reset must clear:

=============  ======================================================  ==========
Reset          Chain                                                   Minimum
=============  ======================================================  ==========
``rst_n``      2 synchronizer stages, the logic reset register, the    16 cycles
               partition's reset register and 1 edge of reset, with
               margin for the source's skew
``axi_rst_n``  2 synchronizer stages, the logic reset register and     8 cycles
               1 edge of reset, with margin
=============  ======================================================  ==========

What each reset does alone, and what it discards, is stated in the interface
specification, section Clocks and resets.

Floorplan
---------

The floorplan follows the data flow. Packets enter on the west edge, run east
along the spine through the cutter, parser, hash and tagger to the hub at the
centre, where the arbiter and the header bus register sit, and leave through
the four partitions to the clusters on the north and south edges. The
document Dupion-PDU floorplan derives every size; the main figures are these.

==========================  ======================================================
Item                        Value and reason
==========================  ======================================================
Partition                   176.7 x 111.2 um, 1.6:1, from 52% utilization of its
                            synthesized cells, scan swap, taps and 6 SRAMs
Top die                     369.4 x 310.8 um (1.19:1): two partitions and a 12 um
                            channel wide; two partitions, the spine and two 6.2 um
                            bands high
Spine                       75.9 um, set by the 1,222 ``rx_`` and ``body_`` pins
                            on M4 and M6 at two tracks' spacing (67 um) plus the
                            other west pins and clearance
P3                          raised to y = 46.2 um, clear of the 50 x 40 um fuse
                            keep-out; its pin-free end lies over the keep-out and
                            the spine continues east through the 35.9 um gap
                            between P1 and P3 to the register file
Partition orientations      P0 MX, P1 R180, P2 R0, P3 MY, so every hub end faces
                            the centre and every cluster edge the die edge
Channels                    11.93 um between the partitions of a row
==========================  ======================================================

Inside the partition the four header SRAMs form a row across the middle, each
bank's pair mirrored to face its writer's channel, and the two metadata
register files stand at the inner edge next to the ``hb_`` input register. The
cluster pins run on M3 and M5 along the outer long edge from the hub end,
leaving 50 um free at the far end.

The top's logic fills 33.40% of its region on the routed layout of
make-signoff-4, against 52%. Its region
is the spine, whose height the west pins set and whose length the partitions
set, so the top is bounded by pins and partitions rather than by its logic.

RTL freeze
----------

The RTL is frozen from the revision that adds this section. Coverage of all
bench runs together stood at 100% of lines and branches in the partition and
99.5% of lines and 99.3% of branches at the top when it was declared, and CI
checks it on every landing. A later change to ``rtl/`` needs a reason from a
report, a review finding or a failing test, and its commit names it.

The outlines are frozen with it. The partition's comes from 52%
utilization of its own cells and macros, as the floorplan document derives
it. The top's is set by the four partitions, the 12 um channels, the cluster
bands and the 1,222 west pins. Its own logic fills only about a third of the region
that is left for it, so the top's utilization target is not met and stays
an open item.

==========  ========================  ========================  ==============
Level       Die (um)                  Core (um)                 Die area (um2)
==========  ========================  ========================  ==============
pdu_group   184.032 x 116.100         181.872 x 113.940,        21,366.1
                                      at (1.08, 1.08)
dupion_pdu  384.102 x 320.490         381.942 x 318.330,        123,100.8
                                      at (1.08, 1.08)
==========  ========================  ========================  ==============

Power
-----

The partition has M1/M2 rails and M5/M6 straps, with its supply pins on the M6
straps, and an M5 strap pair just inside every row end beside a macro halo.
The top adds M7 straps, which cross every partition strap, and an M8/M9 mesh
with its pins on M9. The static IR-drop limit of 2% per rail is shared as
0.6% inside a partition and 1.4% at the top, since the drops add. The fuse
keep-out has no M1 to M7 shape, and the mesh passes over it on M8 and M9.

The top's grid is sized against the drop as follows. The top draws about
225 mW at 0.7 V, 321 mA a rail, from 90 bumps a rail on a 50 um array, each
modelled as source points along the M9 straps under a 16 um pad. Each
partition takes 43.9 mW (62.7 mA), so the four take 175.5 mW. Each register
file takes 6.7 mW (9.6 mA), its Liberty power and the 2 mW that the limits
add, and the four stand within 53 x 34 um of the spine, so 38 mA is drawn
where the rest of the spine draws about 1 uA per um2. The other cells take
22.7 mW together. The static check draws a macro's whole current at the
middle of each of its supply pin shapes: a partition's at the middle of its
21 M6 pins a net, a register file's at the middle of its M4 bars.

All layers from M7 to M9 have 0.401 ohm per square. The first routed top had
1.6 um M8 and M9 straps at 14.4 um pitch, 3.6 ohm per square for each net.
An analysis of that database with the sign-off's solve, repeated on a
scratch copy, found 17.9 mV at ``g_ram[1]`` of the tagger, of which 7.5 mV was
in M8, 2.6 mV in M7 and 4.2 mV in the register file's own straps; one M8
strap alone carried 11.7 mV over the 24 um to the nearest M9 strap with a
bump. At the middle of ``u_group1`` the VSS drop was 14.1 mV, and 7.8 mV of it
lay in the partition's M6 pins (1.32 ohm per um) between their middle and
the nearest VSS M7 strap, 2.34 um away. The M2 to M7 via stacks and the
rails carried under 0.2 mV at either spot.

M8 allows no strap wider than 2 um, so M8 and M9 now have 2.0 um straps at
7.2 um pitch, 1.44 ohm per square for each net, and each pad crosses two
straps of its rail. Each partition and register file has M7 straps of its
own at the 7.2 um pitch, with a VDD and VSS pair astride its middle line,
which puts a via array 0.54 um from the middle of every pin (0.7 ohm of M6)
wherever the macro stands. The register files' M5 straps are 0.216 um
wide, in a pair astride the middle. The M7 straps still block 19% of M7
track length, as before. The figures below are from the same scratch solve
on the first routed top's placement and power, with the grid rebuilt; the
new grid has not yet been routed.

===============================  ==============  ==============  ==========
Grid                             VDD worst       VSS worst       M7 blocked
===============================  ==============  ==============  ==========
First routed top                 17.9 mV, 2.55%  14.1 mV, 2.01%  19.0%
New mesh only                    8.2 mV, 1.16%   9.3 mV, 1.33%   19.0%
New mesh and macro straps        6.6 mV, 0.94%   6.9 mV, 0.99%   18.9%
Same, M7 at 10.8 um              6.8 mV, 0.97%   7.2 mV, 1.02%   12.8%
Same, M7 at 14.4 um              10.4 mV, 1.48%  9.6 mV, 1.37%   9.9%
===============================  ==============  ==============  ==========

With the new grid the worst VDD point is the middle of ``u_group3``'s pins
and the worst VSS point a register file's clock buffer at the end of a rail.
M7 at 14.4 um would leave the spine's rails over the 1.4% share, and 10.8 um
little margin for a new placement, so M7 stays at 7.2 um.

Scan
----

Every flop is a scan flop. The flow maps flops to DFFHQN and swaps them for
SDFH after floorplanning, then stitches chains by location after global
placement. The partition has 8 chains of 701 or 702 flops, each on its own
port pair, so the top's chains 0 to 31 run through the four partitions. The
top's own core flops form chains 32 to 38 (1,000 or 1,001 flops) and its 272
AXI-domain flops chain 39, so no chain changes clock. No chain ends on a
reset synchronizer's first stage. SDFH has only an inverting output, so chains
of odd length come out inverted. Clock gates take ``scan_en`` on SE.

Spare cells
-----------

From release 1.1 on, spare cells go in on the kit update's layouts of both
levels, so that a later functional fix can be wired in metal without new base layers.
The cells are grouped, and every group holds the same mix. It is chosen so
that a fix of a few gates can be built from one group: two-input NAND and
NOR gates build any small function, an AND-OR and an OR-AND add a term to
an existing condition, an XOR serves a compare or a parity, and the AO22
with one of the inverters makes the 2:1 mux that the kit does not have. The
buffer drives a wire that a fix adds across a group's reach. The design's
flops are SDFH scan flops that reset synchronously through their D logic,
so a spare flop takes its reset through the AND2.

==================  =====  ======================================================
Cell                Count  Use
==================  =====  ======================================================
NAND2x1             2      any small function
NOR2x1              2      any small function
INVx2               2      inversion, mux select
AND2x2              1      an added condition, a spare flop's reset
AO21x1              1      a term added to an AND-OR condition
OA21x2              1      a term added to an OR-AND condition
AO22x1              1      with an inverter, a 2:1 mux
XOR2x1              1      compare, parity
BUFx4               1      a long wire of the fix
SDFHx1              2      a state bit, reset through the AND2
TIELOx1             5      tie-off, at most 8 inputs each
==================  =====  ======================================================

Every cell is LVT (``_ASAP7_75t_L``). The kit update bans only SLVT cells,
and SLVT is kept for timing repair within the level's share. One group
covers 2.10 um2, of which the tie cells take 0.22 um2.

Every signal input of a spare, the flops' clock, data, scan data and scan
enable included, is tied low through the group's tie cells, and every output
is left open. A spare flop is therefore on no clock tree and no scan chain,
and the scan and floorplan checks count a flop as a spare only when it is
named so, every input is tied low and its output is open. Every spare, tie
cell and tie net is named ``spare_x<column>_y<row>_...``, carries the
do-not-touch flag in the database, and is excepted by that name in the
``[frozen]`` check of the spare cells' sign-off.

Groups
^^^^^^

The stage cuts the core into tiles of about 36 um. Each tile that holds at
least 100 logic cells gets one group, placed among them at the logic cell
nearest the tile's centre, so that no group lands in an SRAM or an empty
corner. Half a tile's diagonal is about 25 um, and the anchor can stand a
few microns off the centre, so the stage fails when any logic cell lies more
than 32 um from the centre of its nearest group. That bounds the wire that
a fix adds to reach a spare and come back, about 64 um, which at the kit
update's raised capacitance costs a few picoseconds on M4 and M5 and fits
in the slack of all but the worst paths. The top's port-buffer bands hold
only the cluster ports' buffers, which a logic fix does not change, so the
top's reach is counted over its spine, east arm and channels.

The partition is the denser level, and its floorplan check allows 52% +/- 2%
utilization, against 52.43% after release 1.2's kit update. The 36 um tile
keeps the spare area, about 0.13%, well inside the 1.57% that is left.

==========  ======  =====  ========  ================  ===================
Level       Groups  Cells  Area um2  Farthest logic    Utilization
==========  ======  =====  ========  ================  ===================
pdu_group   13      247    27.3      28.1 um           52.43% to 52.56%
dupion_pdu  29      551    60.9      24.9 um           33.69% to 33.96%
                                                       (logic region)
==========  ======  =====  ========  ================  ===================

Both levels' figures are from their release 1.2 layouts (make-signoff-4),
and each utilization is the floorplan check's before and after the
spares. Every group of the top lies in the spine, its east arm or the
channels, and no logic cell is left farther than 28 um from a tile's
anchor, so the top needs no extra group.

Metal-only fixes
^^^^^^^^^^^^^^^^

A fix rewires spares and existing gates in V1 and the signal layers above
it (M2 to M6 in the partition, M2 to M7 at the top) and leaves every base
layer alone: every cell, spare or not, keeps its master, place and
orientation, and fill, taps, endcaps and the M1 rails stay as they are. A
spare joins the fix when its do-not-touch flag is cleared (odb refuses to
connect a pin of such a cell), its inputs are cut from their tie net and
wired to the fix's signals, and its output is wired to the load. A tie cell
whose net loses all its loads stays in place. The fix is an ECO script on
the spare cells' database of the release, and the fixed RTL is resynthesized only as the
reference that the layout is proved against.

The fix's sign-off configuration starts from that database with
``[frozen]`` keeping ``base_layers`` (the same cells in the same places,
fill included), ``clock_tree``, ``ports``, ``pins``, ``pin_order`` and
``outline``, and with ``layers`` naming V1 and the signal layers above it
as the ones that may change. Its ``equiv`` check compares the final netlist
with the resynthesized RTL (``files.synth``), which proves that the rewired
spares implement the fix.

Verification
------------

The specification and the Python reference model (``model/``) come before the
RTL. The testbench (``tb/``) is written from the specification by an engineer
who did not write the RTL. It checks every header, metadata word and sequence
number against expectations from the model, keeps its own scoreboard of
thread ownership and order, and measures throughput and latency at the ports.
The claim and release protocol and the tagger and claim pipelines are also
model-checked (see the document Model checking).

The ``latency`` run measures the header latency on eight isolated packets and
on the first packet of bursts of 1, 4, 8 and 16 one-segment packets on
consecutive edges into an idle unit, with one cluster, one writer bank, two
banks, one bank of another partition or every cluster enabled. The figure is
the largest of these, and each is checked against 13. Every run also checks
each header that surely found no header of its writer bank waiting when it was
admitted: beat 0 at most 12 edges after the latest edge at which it can have
been admitted, and beat 1 on the next edge. Admission is not seen at the
ports, so in back-to-back traffic this check is one edge looser than the
limit, and the latency run measures it exactly. The latency run also stages a
header while its writer is held on a queued header and sends headers for
another cluster of the bank ahead of it.

Three checks answer mutants that earlier runs let through. The ``select`` run
sends 64 isolated headers, 33 edges apart, into an idle unit with every
cluster enabled, so every key is equal and only the rotating tie-break
decides. Every cluster must take a share (2 of the 64 each in the RTL). The
same run then gives one cluster at a time three free threads in one nibble of
its map beside a loaded cluster of another partition, and the loaded cluster
must not take headers while it is three or more fuller. Every run also checks
the shared metadata port of each partition: beat 2 follows beat 1 on the next
edge, unless both writers sent beat 1 together, and then the port goes to each
writer in turn. The ``latency`` run drives both writers of each partition at
once so that such ties happen.

The top's draw has two mutants that no run catches, and a proof of the
arbiter shows that neither can change its outputs after a reset. Both change a writer bank's slot
credit as one cluster sees it: one lowers the margin test from three credits
to one, and the other holds bit 2 of the credit at 1 where the cluster tests
it for zero. A k-induction proof of the arbiter alone (``make
formal-credit``, SymbiYosys with z3) shows that from the first reset each
bank's credit is 64 less the occupancies of its four clusters and no
occupancy exceeds 16. So a cluster with at most 13 queued always sees the
margin of three credits, and a cluster below the queue depth always sees a
credit. Each test enters the cluster's eligibility or preference only in an
AND with that occupancy term, and each mutant can only turn a false test
true, so both terms are the same as in the RTL.

The proof assumes only that a done report names a cluster holding a header
claimed since the last reset and not yet reported, and leaves every other
input free, reset included. It does not cover the partitions' side of that
assumption, the top around the arbiter, or the state before the first
reset. The sign-off's own proof starts there, from all zeros without a
reset, where the relation does not hold, so it keeps the two as survivors.
The same proof fails on a copy whose done report returns no credit.

Every bench run also checks the relation that the proof assumes, as the
cluster write ports show it: beat 2 at a cluster's port must close a header
whose beat 0 reached that port since the last reset. The partitions' done
reports are not at the top's ports, and the bench may not reach into the
design, so the check relies on the writer sending a bank's done report at
the edge that loads beat 2 and on the header path taking each claim to the
cluster that the arbiter named. A done report that departs from its beat 2
passes the check, although the counter reads still compare each
partition's done reports with its beats 2. ``make bench-done-check`` forces
one beat 2 onto an idle cluster's port and passes only when the run fails
with the check's message.

A second k-induction proof (``make formal-done``, SymbiYosys with z3)
covers the partition's side of that assumption on ``pdu_group``. From the
first reset, each writer bank's done report naming a position shows in the
same cycle as beat 2 of that cluster at its write port, and every beat 2
comes with its report, so the bench's check at the write ports sees every
done report. The memories and the clock gate are cut to free outputs,
because their data do not matter here, and the partition's own assertions
are left out, because they hold only under the top's credits. The same
proof fails on a copy whose writer reports at beat 1, one edge early.

A third k-induction proof (``make formal-claim``, SymbiYosys with z3)
covers the top's header path. From the first reset, the header bus shows
each claim exactly four cycles after the arbiter shows it, with the
partition select, cluster and thread that the claim names, and shows no
other header. The proof runs the header path's gated stage clocks through
a behavioural model of the kit's clock gate (the enable passes while the
clock is low), cuts the sequence-table SRAMs to free outputs and assumes
only that the arbiter's claim comes with the E1 valid, which the header
path asserts in every bench run. It fails on a copy that takes the
partition select from E3 instead of E4.

A fourth k-induction proof (``make formal-dispatch``) covers the partition
between its ``hb_`` input and its write ports. From the first reset, every
header that comes in for a cluster is in exactly one place (the input
register, the cluster's queue, its writer bank, the read in flight or the
port) until its beat 2 leaves that cluster's port, so a beat 2 never shows
at a port that has no header outstanding. It assumes only that no header
comes in for a cluster that already holds ``QUEUE_DEPTH``, which the
credit proof gives. It fails on a copy that loads a bank's beats into the
port of the next position.

Each of the four proofs assumes what another one proves: the credit proof
needs done reports that name a cluster holding a header, which the header,
dispatch and done proofs give in turn, and the dispatch proof needs the
queue room that the credit proof gives. Every assumption concerns inputs
that depend on earlier cycles only, so the chain holds by induction over
the cycles from reset. That last step is argued here and is not a proof
that a tool has run on the whole top.
