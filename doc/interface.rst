Dupion-PDU interface specification
==================================

Dupion-PDU receives one 400GbE ingress pipe as 512-bit AXI4-Stream segments,
sends every packet's body to the packet buffer, and writes its first 64 bytes
with 128 bits of metadata into the local SRAM of one of 32 packet-processing
clusters, in the memory slot of a thread that it has claimed for the packet.
The clusters hand threads back on the release ports. This document gives
everything that can be seen at the ports and registers, and is what the
testbench and the reference model are written from.

Clocks and resets
-----------------

=============  ==========  ===========================================================
Port           Clock       Notes
=============  ==========  ===========================================================
``clk``        core_clk    850 MHz (1176.47 ps), every port except ``s_axil_*``
``axi_clk``    axi_clk     ``clk`` divided by 2 outside, rising edges on every other
                           ``clk`` rising edge, synchronous to it
``rst_n``      --          core reset, active low, asynchronous assertion at the pin
``axi_rst_n``  --          AXI reset, active low, asynchronous assertion at the pin
=============  ==========  ===========================================================

Each reset passes a two-flop synchronizer of its own clock, and the logic behind
it then resets synchronously. The minimum assertion length is 16 ``clk`` cycles
for ``rst_n`` and 8 ``axi_clk`` cycles for ``axi_rst_n``. Both lengths are set
by the longest chain a reset has to reach: two synchronizer stages, the
partition's own reset register and one edge of reset, with margin for the
source's clock-to-reset skew.

While a reset is low, the outputs of its domain are undefined except for the
ready outputs, which are low. Every ready output is gated by the synchronized
reset, so it falls at the second edge of its clock at which the reset is seen
low, one edge before the logic behind it resets, and stays low until that
logic is out of reset:

* ``rx_tready`` is low from the second ``clk`` edge that samples ``rst_n``
  low until the sequence-table sweep that follows the reset has finished. The
  first segment can be accepted at the 133rd ``clk`` edge after the first edge
  that samples ``rst_n`` high.
* ``s_axil_awready``, ``s_axil_wready`` and ``s_axil_arready`` are low from
  the second ``axi_clk`` edge that samples ``axi_rst_n`` low. The first AXI
  transfer can be accepted at the third ``axi_clk`` edge after the first one
  that samples ``axi_rst_n`` high.

A write whose address and data are held and which is due at the first or
second ``axi_clk`` edge that samples ``axi_rst_n`` low still takes place,
including one whose address and data were accepted at the first. Its command
(``SEQ_CLEAR``, ``COUNTER_CLEAR``, ``RECLAIM``) then acts on the core domain.
From the third edge on, no write takes place.

``rst_n`` alone discards everything that the core domain holds: segments in
the ingress skid, the body segment waiting on the body port, every header
between admission and its cluster write, the dispatch queues, the event
counters and the order-tag count. It sets every cluster's free-thread map to
all free, every occupancy to zero and every bank's slot credits to 64, and
clears the sequence table. No transfer of a segment or header accepted before
``rst_n`` fell appears on ``body_*`` or ``cw_*`` after ``rst_n`` has risen
again. The register file is kept. A command whose write takes place while
``rst_n`` is low, or at most one ``clk`` edge after the first edge that
samples it high, has no effect beyond that of the reset, and ``rst_n`` ends a
clear or reclaim in progress. Counter and ``STATUS`` reads taken at the fourth
``clk`` edge after the first edge that samples ``rst_n`` low, or later, return
0 until new events are counted or a new clear or reclaim starts; earlier reads
may still return the old values.

Because ``rst_n`` frees every thread, the NPU asserts it only together with the
reset of the clusters' thread state. Because the unit restarts at a packet
boundary, the NPU also resets the ingress source and the packet buffer's body
receiver with it; a source that resumes in the middle of a packet after
``rst_n`` would have its next segment taken as a first segment.

``axi_rst_n`` alone returns ``CONTROL``, ``CLUSTER_ENABLE`` and ``HASH_SEED``
to their reset values and discards AXI transactions that were accepted but not
answered, apart from the writes that still take place. Traffic continues, and
the reset values take effect from the second ``clk`` edge after the
synchronized reset acts. ``STATUS``, ``RECLAIM`` and the counters show core
state, which ``axi_rst_n`` does not change (a reclaim in progress reads 1 until
it ends), and the sequence table is kept. The AXI master is reset together
with ``axi_rst_n``.

Ports
-----

Cluster ``c`` (0 to 31) uses bit ``c`` of a per-cluster bit vector and the
field of index ``c`` of a per-cluster bus: ``cw_addr[6c+5:6c]``,
``cw_data[256c+255:256c]`` and ``cr_thread[4c+3:4c]``. Clusters 0 to 15 are on
the north edge and 16 to 31 on the south edge. Partition ``g`` serves clusters
``8g`` to ``8g+7``; its writer bank ``b`` (0 or 1) serves clusters
``8g+4b`` to ``8g+4b+3``.

=====================  ====  =======  =============================================
Port                   Dir   Width    Description
=====================  ====  =======  =============================================
``rx_tdata``           in    512      segment bytes, byte ``i`` on bits ``8i+7:8i``
``rx_tkeep``           in    64       byte enables, passed to the body port
``rx_tlast``           in    1        last segment of the packet
``rx_tuser``           in    40       on the first segment: buffer handle [23:0],
                                      packet length in bytes [39:24]; ignored on
                                      later segments
``rx_tvalid``          in    1
``rx_tready``          out   1        registered, gated by the reset
``body_tdata``         out   512      segments 2 to n of a packet, as received
``body_tkeep``         out   64       as received
``body_tlast``         out   1        as received
``body_tuser``         out   24       the packet's buffer handle
``body_tvalid``        out   1
``body_tready``        in    1        loads the body output register directly
``cw_valid``           out   32       one beat to cluster ``c`` in this cycle
``cw_addr``            out   32x6     ``{thread[3:0], beat[1:0]}``
``cw_data``            out   32x256   beat data, held while ``cw_valid`` is low
``cr_valid``           in    32       cluster ``c`` releases a thread
``cr_thread``          in    32x4     the released thread
``s_axil_awaddr``      in    12       byte address, bits 1:0 ignored
``s_axil_awvalid``     in    1
``s_axil_awready``     out   1
``s_axil_wdata``       in    32
``s_axil_wstrb``       in    4
``s_axil_wvalid``      in    1
``s_axil_wready``      out   1
``s_axil_bresp``       out   2        always OKAY (0)
``s_axil_bvalid``      out   1
``s_axil_bready``      in    1        loads the response register directly
``s_axil_araddr``      in    12
``s_axil_arvalid``     in    1
``s_axil_arready``     out   1
``s_axil_rdata``       out   32
``s_axil_rresp``       out   2        always OKAY (0)
``s_axil_rvalid``      out   1
``s_axil_rready``      in    1        loads the read-data register directly
``scan_en``            in    1        0 in functional mode
``scan_in``            in    40       chain inputs, 8 per partition and 8 at the top
``scan_out``           out   40       chain outputs
=====================  ====  =======  =============================================

Every output is driven by a register, and every input is captured by a
register, except the three ready inputs ``body_tready``, ``s_axil_bready`` and
``s_axil_rready``. Each of those enables the load of its output register
straight from the pin, because a registered ready cannot tell the output
register whether the beat on the port was taken. The AXI4-Lite port has no
``AWPROT`` or ``ARPROT``.

Ingress and body
----------------

A segment is accepted at a ``clk`` edge where ``rx_tvalid`` and ``rx_tready``
are both high, into a two-entry skid register. Segments leave the skid in
order. A packet's first segment leaves it only when the packet is admitted
(see Admission). Every later segment of the packet leaves it for the body
output register, which follows AXI4-Stream rules: once ``body_tvalid`` is
high, ``body_tdata``, ``body_tkeep``, ``body_tlast`` and ``body_tuser`` hold
until a ``clk`` edge with ``body_tready`` high. A packet of one segment
(``rx_tlast`` on its first segment) sends no body. When ``body_tready`` falls
in the middle of a packet, the body waits, the skid fills, ``rx_tready``
falls, and a following packet's first segment cannot overtake the body
segments ahead of it. With ``body_tready`` high, the port carries one segment
per cycle.

The unit sees a packet boundary after every segment with ``rx_tlast`` high,
and after ``rst_n``. The first segment after a boundary is a first segment.

Admission and thread claim
--------------------------

A packet is admitted at the ``clk`` edge at which its first segment leaves the
skid. At that edge one thread of one cluster is claimed for it, and the
packet receives its order tag, the number of packets admitted before it since
``rst_n`` (32 bits, wrapping). Admission never stalls what follows it: every
admitted packet is written to its cluster.

A cluster is eligible when its bit in ``CLUSTER_ENABLE`` is set, its free-thread
map has a free thread, its occupancy (headers dispatched to it and not yet
written) is below the queue depth (16), and its writer bank has a slot credit
(64 per bank, taken at admission and returned when the header's beat 2 is
sent). Because the selection works on state two cycles old, an eligible
cluster with at least three free threads, at most ``QUEUE_DEPTH - 3`` headers
queued and three credits in its bank is preferred over one without that
margin. Among the preferred clusters (or, when there is none, among the
eligible ones) the unit picks the least occupied, with a rotating tie-break,
so that under even load every cluster takes a share of the headers. Any free
thread of that cluster may be claimed. Which cluster is chosen is otherwise
free: the testbench must not predict the cluster or the thread, only check
that the thread was free, the cluster enabled, and that a packet never went to
a cluster three or more headers fuller than a preferred one over the two
cycles of lag.

No packet is admitted while ``CONTROL.DISPATCH_ENABLE`` is 0, while a
sequence-table clear is pending or running, or while no cluster is eligible.
The first segment then waits in the skid and the ingress stalls. A claim can
fail for one cycle even when a cluster is eligible, because the selection
works on state that is two cycles old; the packet then waits a cycle.

A claimed thread stays owned by its packet until the cluster releases it after
receiving the header. A thread that is released in a cycle cannot be claimed in
that same cycle; it can be claimed from the next one. Claims and releases of
different threads of one cluster in one cycle both take effect.

Cluster writes
--------------

Each header goes to its cluster as three beats, one per cycle on that
cluster's ``cw_*`` port, at ``cw_addr = {thread, beat}``:

====  ==============================================
Beat  ``cw_data``
====  ==============================================
0     header bytes 0 to 31 (byte ``i`` on bits ``8i+7:8i``)
1     header bytes 32 to 63
2     metadata on bits 127:0, zero on bits 255:128
====  ==============================================

The header bytes are the first segment's ``rx_tdata`` as received, whatever
``rx_tkeep`` and the packet length say. The beats of one header are sent in
the order 0, 1, 2, and a cluster's headers arrive in the order of admission.
Beat 0 of a header follows beat 2 of the header before it on the same port.
Idle cycles between the beats of a header come when a header write into its
writer bank wins over the read of beat 1 (only for a header that was queued
behind another), or when the other writer of the partition has the metadata
read port. ``cw_data`` and ``cw_addr`` hold their last values while
``cw_valid`` is low.

With the edge that accepts the first segment E0, a header admitted at E1 has
beat 0 on the port after edge E9 when, at its admission, no other header of
its writer bank is still waiting for beat 0. The limit of 13 holds for every
such header, whatever is admitted after it. A header that finds another header
of its bank waiting can wait longer, because a header write into the bank
takes the bank's single-port header store for that cycle and wins over the
writer's read. Its beat 0 waits for the headers that the writer sends before
it (three cycles each, four when the other writer of the partition holds the
shared metadata read port) and for every cycle in which a header is written
into its bank meanwhile. Both are bounded: the writer takes the bank's four
queues in turn, and every header written into a bank holds one of the bank's
64 slots until its beat 2.

Metadata
--------

==========  =====  =========================================================
Bits        Width  Field
==========  =====  =========================================================
31:0        32     order tag
63:32       32     flow sequence number
79:64       16     flow hash, bits 15:0 of the CRC (bucket = bits 9:0)
103:80      24     buffer handle, ``rx_tuser[23:0]`` of the first segment
119:104     16     packet length, ``rx_tuser[39:24]`` of the first segment
127:120     8      parse flags
==========  =====  =========================================================

Parse flags: bit 0 VLAN, 1 IPv4, 2 IPv6, 3 TCP, 4 UDP, 5 non-IP, 6 IPv4
options, 7 truncated.

Parsing
-------

The parser reads the header bytes ``h[0..63]`` of the first segment. Fields of
more than one byte are big-endian on the wire.

1. The EtherType is ``h[12..13]``. If it is 0x8100 the VLAN flag is set, the
   EtherType is ``h[16..17]`` and the L3 header starts at ``l3 = 18``;
   otherwise ``l3 = 14``. Only one VLAN tag is parsed.
2. EtherType 0x0800 is IPv4: ``ihl = h[l3] & 0xF``, protocol ``h[l3+9]``,
   source address ``h[l3+12..l3+15]``, destination ``h[l3+16..l3+19]``, and
   the L4 header at ``l4 = l3 + 4*ihl``. The IPv4-options flag is set when
   ``ihl > 5``. The version nibble is not checked.
3. EtherType 0x86DD is IPv6: next header ``h[l3+6]`` is the protocol, source
   address ``h[l3+8..l3+23]``, destination ``h[l3+24..l3+39]``, ``l4 = l3+40``.
   Extension headers are not followed.
4. Any other EtherType sets the non-IP flag. Its addresses, protocol and
   ports are zero.
5. For IPv4 and IPv6, protocol 6 sets TCP and 17 sets UDP. For TCP and UDP the
   source port is ``h[l4..l4+1]`` and the destination port ``h[l4+2..l4+3]``
   when ``l4 + 4 <= 64``; otherwise both are zero. Other protocols have zero
   ports.
6. The truncated flag is set when the bytes that the parse needs lie beyond
   the packet length or beyond the 64 header bytes: IPv4 needs ``l3 + 20``
   bytes, IPv6 ``l3 + 40``, and TCP or UDP also ``l4 + 4``. Fields are still
   taken from the header bytes as they are. A non-IP packet never sets the
   truncated flag.

Flow hash
---------

The flow key is 37 bytes: the source address as 16 bytes, the destination
address as 16 bytes, the protocol, the source port and the destination port,
each big-endian. An IPv4 address fills the last four bytes of its 16-byte
field, the first twelve being zero. The hash is CRC-32C (Castagnoli,
polynomial 0x1EDC6F41, bit-reflected as in iSCSI) over the key bytes in order,
inverted at the end. ``HASH_SEED`` is loaded as is into the bit-reflected CRC
register. With the reset seed 0xFFFFFFFF this is the standard CRC-32C: the
nine bytes ``"123456789"`` give 0xE3069283. The bucket is bits 9:0 of the
result.

Flow sequence numbers
---------------------

Every bucket holds a 32-bit count. A packet's flow sequence number is its
bucket's count before the packet, and the count then increases by one
(wrapping). After ``rst_n`` and after a clear every count is zero, so the
sequence number of a packet is the number of packets admitted before it into
the same bucket since the last clear. Packets of one bucket, and of two buckets
that share a memory row, may be admitted back to back.

Writing 1 to ``CONTROL.SEQ_CLEAR`` starts a clear. From the ``clk`` edge at
which the command arrives, no packet is admitted. Once the packets already
admitted have passed the tagger, all 1,024 counts are set to zero in 128
cycles, and admission resumes. ``STATUS.SEQ_CLEAR_BUSY`` reads 1 on every read
taken at an ``axi_clk`` edge after the edge of the write that starts the
clear, until the sweep ends. The sweep after ``rst_n`` is not shown there, and
a clear requested during it is ignored. Packets admitted before the command
keep the old numbering, and every packet admitted after it numbers from zero.
A clear requested while one is busy is ignored. No packet is lost to a clear.

Releases
--------

A cluster releases a thread by raising its ``cr_valid`` bit for one cycle with
the thread on ``cr_thread``, at most one release per cluster per cycle. A
thread counts as delivered once the cluster can have seen beat 2 of its
header: with beat 2 launched at edge j (on the port after j), a release
sampled at edge j+2 or later finds the thread delivered, and one sampled at
j+1 or earlier does not. The port budgets leave no time for a combinational
answer to beat 2, so a release sampled at j+1 was sent before the header
arrived. A release
is accepted only for a delivered thread. It then makes the thread free, and
the release counter counts it. A release of a thread that is not delivered (a
free thread, a thread claimed for a header still on its way, or a second
release of one thread) is dropped and counted in ``RELEASE_ERRORS``; it never
frees a thread.

A released thread can be claimed again 3 to 4 cycles after the edge that
samples its ``cr_valid``. The limit is 5. At the ports this shows when every
thread is busy and a packet waits: beat 0 of that packet is sent ``4 + 8 =
12`` edges after the release was sampled, since admission to beat 0 takes 8
edges.

Thread reclaim
--------------

A cluster that stops answering is recovered by software: it clears the
cluster's bit in ``CLUSTER_ENABLE``, writes 1 to the cluster's bit in
``RECLAIM``, waits for that bit to read 0, resets the cluster and sets the
enable bit again. The cluster is reset only after the reclaim, because headers
already dispatched to it are still written during the reclaim. The unit then
waits until every header already dispatched to the cluster has been sent,
forgets the cluster's delivered threads, waits until releases already on their
way have passed, and sets the cluster's free-thread map to all free. After a
request for a disabled cluster, the cluster's ``RECLAIM`` bit reads 1 on every
read taken at an ``axi_clk`` edge after the edge of the write, until the
reclaim ends, and ``STATUS.RECLAIM_BUSY`` reads 1 while any cluster's bit
does. No thread of the cluster is claimed while its ``RECLAIM`` bit reads 1,
even if the enable bit is set again early. A reclaim request for a cluster
whose enable bit is set is ignored. A request for a cluster that is already
reclaiming is ignored. A release from the cluster after the reclaim is an
error and frees nothing, as long as no thread of the cluster has been claimed
and delivered again; the cluster is therefore reset before it is enabled.

Registers
---------

32-bit registers on the AXI4-Lite port. Unlisted addresses read 0 and ignore
writes. Every response is OKAY. Write strobes select bytes; a command bit takes
effect only when its byte's strobe is set.

=======  =================  ====  ============  ======================================
Offset   Name               Type  Reset         Description
=======  =================  ====  ============  ======================================
0x000    ID                 RO    0x5044_0001   identification
0x004    CONTROL            RW    0x0000_0001   bit 0 DISPATCH_ENABLE; bit 1
                                                SEQ_CLEAR and bit 2 COUNTER_CLEAR are
                                                commands on a write of 1 and read 0
0x008    STATUS             RO    --            bit 0 SEQ_CLEAR_BUSY, bit 1
                                                RECLAIM_BUSY
0x00C    CLUSTER_ENABLE     RW    0xFFFF_FFFF   bit c enables cluster c
0x010    RECLAIM            W/RO  0             write 1 to bit c to reclaim cluster c;
                                                reads the clusters still reclaiming
0x014    HASH_SEED          RW    0xFFFF_FFFF   CRC start value
0x020    ADMITTED           RO    0             packets admitted
0x024    DISPATCHED         RO    0             headers whose beat 2 was sent
0x028    GROUP0_DISPATCHED  RO    0             the same for partition 0
0x02C    GROUP1_DISPATCHED  RO    0             partition 1
0x030    GROUP2_DISPATCHED  RO    0             partition 2
0x034    GROUP3_DISPATCHED  RO    0             partition 3
0x038    RELEASES           RO    0             releases accepted
0x03C    RELEASE_ERRORS     RO    0             releases dropped
=======  =================  ====  ============  ======================================

Bits not listed read 0 and ignore writes. The counters are 32 bits and wrap.
They live in the core domain and add the number of events in each core cycle
(up to 32 releases and 8 completed headers can occur in one cycle). A read
taken at ``axi_clk`` edge E returns the packets admitted at ``clk`` edge E-4
or earlier, the headers whose beat 2 was on the ``cw_`` port in a cycle that
ended at E-4 or earlier, and the releases, accepted or dropped, whose
``cr_valid`` was sampled at edge E-5 or earlier. Releases take one edge more
because they pass the partition's input register first. A write of 1 to
``CONTROL.COUNTER_CLEAR`` clears every counter at exactly one point. With the
write taking place at ``axi_clk`` edge W, the packets admitted at W+1 and
earlier, the headers of the ``clk`` cycles that end at W+1 and earlier and the
releases sampled at W and earlier are dropped, and every later event is
counted. A read taken at edge W returns the old count, and a read taken at any
later edge returns the events counted since the clear. The clear has no effect
on the order tag or the sequence table.

Configuration registers are read by the core logic every cycle. A new value
takes effect within two ``clk`` cycles after the write, and the order between
a register write and traffic in those cycles is free.

AXI4-Lite transactions
----------------------

Write address and write data are accepted independently, each into a holding
register of two entries. The write takes place at the first ``axi_clk`` edge
after both parts have been accepted at which no write response is waiting, or
the waiting one is taken at that edge, unless ``axi_rst_n`` stops it (section
Clocks and resets). ``s_axil_bvalid`` then rises and holds until
``s_axil_bready``. A read address is accepted while at most one read response
is waiting: the register is read at the edge that accepts the address, into
the read-data register or into a second register behind it. Reads therefore
run one per ``axi_clk`` cycle with ``s_axil_rready`` high, and writes likewise
with ``s_axil_bready`` high. If a read and a write of the same register take
effect at the same ``axi_clk`` edge, the read returns the value from before
the write.
