Design review
=============

The architecture was reviewed before design work by engineers who had no part
in it, working concrete cases through it. A second reading of the plan added
the cases S1 to S3, and the writer bank's staging register was reviewed the
same way when it was added (W1 and W2). Each row gives the failing case, its
severity, what was changed, and the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Buckets 0x2A4 and 0x2A5 share SRAM 2, row 0x52. Packet B (0x2A5)
       reads the row at the edge where packet A (0x2A4) writes it; a bypass
       that compares whole buckets forwards nothing and B increments X.
     - high
     - The bypass compares ``bucket[9:1]``, keeps the whole 64-bit row last
       written and forwards it on a match.
     - bench run ``test=rows``; tag pipeline model
   * - R2
     - A clear under traffic sweeps the write ports while packets admitted up
       to three cycles earlier still need them, and packets still in the skid
       are admitted during the sweep.
     - high
     - A clear blocks admission at the claim stage, drains E1 to E4, then
       sweeps, with a busy bit. The reset sweep is the same sequence.
     - bench run ``test=rows`` (two clears); tag pipeline model
   * - R3
     - With ``body_tready`` registered, the body output register cannot know
       whether the beat it launched was taken: beats are doubled, dropped, or
       the port runs at half rate. ``bready`` and ``rready`` alike.
     - high
     - The three ready inputs enable their output register's load straight
       from the pin; every output stays registered.
     - bench runs ``test=mixed`` and ``test=registers``
   * - R4
     - The 1,222 ``rx_`` and ``body_`` pins need 67 um of west edge at
       two-track spacing on M4 and M6; the first spine reached it over 52 um.
     - high
     - The spine is 76 um high and the top about 386 x 320 um.
     - top floorplan check (pin sides); west pins span 67 um of a 75.9 um spine
   * - R5
     - About 9,900 top ports need a buffer each, and a 2 um strip between
       the partitions and the die edge cannot hold them.
     - medium
     - 6 um bands along the north and south edges; the top's size is taken
       from its first synthesis and placement.
     - top placement: 9,961 port buffers, 8,576 of them fenced in the bands at 21-22%
   * - R6
     - A cluster wrongly releases a thread whose header is still on its way;
       the release is accepted, the thread is claimed again and the first
       header is overwritten.
     - medium
     - A delivered bit per thread in each partition; any other release is
       dropped before ``rel_`` and counted as an error.
     - bench run ``test=exhaust``; claim protocol model
   * - R7
     - ``rx_tready`` stays high for a cycle after the reset has reached the
       logic behind it, so a segment is accepted at the edge that resets it.
     - medium
     - Every ready output is gated by its domain's synchronized reset, and
       the logic resets from one register after it. Gating with the first
       synchronizer stage, as first proposed, would put a possibly metastable
       flop output into logic.
     - bench runs ``test=reset_core``, ``test=reset_axi``, ``test=reset_both``
   * - R8
     - ``rst_n`` alone frees every thread while a cluster still runs its old
       packet; the old release later frees the new claim.
     - medium
     - ``rst_n`` only together with the clusters' thread-state reset (integration
       notes); reclaim frees a disabled cluster once its occupancy is zero.
     - bench runs ``test=reset_core`` and ``test=reclaim``
   * - R9
     - An ``axi_clk`` counter sees a core-rate strobe every other cycle and
       counts 500 of 1,000 packets.
     - medium
     - Counters in the core domain, adding each cycle's events, read
       synchronously, cleared at one core edge.
     - bench runs ``test=exhaust`` and ``test=registers``
   * - R10
     - One source point per bump overstates the top's IR drop (1.7% against
       the top's 1.4% share).
     - medium
     - Each bump is modelled as source points along the M9 straps under a
       16 um pad.
     - top ``ir`` check
   * - S1
     - P1 and P3 have all their ``hb_``, ``rel_`` and ``done_`` pins on the
       edges facing the 12 um channel between them: 741 wires against about
       438 tracks.
     - high
     - P3 is lowered to y = 46 um, still clear of the fuse bank. The spine
       runs on through the 36 um gap to the east edge, where the register
       file and the AXI4-Lite pins now sit.
     - top floorplan check; top global route
   * - S2
     - Reclaim sets only the top's free map and leaves the partition's
       delivered bits set; a late release of the hung cluster then frees a
       thread claimed by a new packet, whose header is overwritten.
     - medium
     - Reclaim pulses the partition, which clears the cluster's delivered
       bits, and the free map is set only after releases in the return path
       have drained.
     - bench run ``test=reclaim``; claim protocol model
   * - S3
     - After ``rst_n`` in mid-packet the source resumes with segment 9, which
       the cutter takes as a first segment.
     - medium
     - The NPU resets the ingress source and the body receiver with
       ``rst_n`` (interface specification and integration notes).
     - bench run ``test=reset_core`` (the bench resets its source with ``rst_n``)
   * - W1
     - The staging registers add about 1,000 scan flops and 1,000 mux bits to
       each partition, about 505 um2. In the outline of release 1.1 (174.5 x
       109.1 um core) that is about 56.5% utilization, over the 54% that the
       floorplan check allows.
     - high
     - The partition's outline is derived from the synthesized netlist at
       52%, so it grows with the registers, and the top's floorplan takes its
       size from the partition's LEF.
     - partition and top floorplan checks on the rebuilt layouts
   * - W2
     - The scan chain length, the partition's cell table and its utilization
       figures in the specification come from layouts without the registers.
     - low
     - The figures are taken again from the rebuilt partition.
     - the partition's sign-off and scan shift check on the rebuilt layout
