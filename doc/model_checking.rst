Model checking of the claim protocol and the tag pipeline
==========================================================

A thread of a cluster passes through four owners. The arbiter claims it for a
packet, the partition writes the header to it in three beats, the cluster
holds it, and a release hands it back through the partition's delivered-bit
check to the free map. The flow tagger sits beside this path and
read-modify-writes one sequence-table row per packet, back to back on the same
row. We checked both with two small Murphi models, run by Rumur, before and
while the RTL was written. ``make model`` builds and runs them (Debian package
``rumur``, C compiled with ``cc -O2 -mcx16``, one thread, at most 300 s per
run) and fails on any error, deadlock, failed liveness property or cover that
is never hit. It runs outside CI.

Claim protocol model
--------------------

``murphi/claim_protocol.m`` models the messages between the top's arbiter,
one partition and its clusters. Each hop between the top and the partition
(header bus, completions, releases on their way to the free map) is a FIFO
with any delay, so every interleaving of claims, header writes, releases,
completions and register writes is explored.

The arbiter keeps the free map, occupancy and enable bit of each cluster, the
bank's slot credits and the reclaim sequence. The partition takes a free slot
for each arriving header, queues it for its cluster, writes it as beats 0, 1
and 2, sets the thread's delivered bit with beat 2 and returns a completion.
The release check accepts a release only for a delivered thread and otherwise
drops it and counts a release error. A cluster takes a header only as beat 0,
1, 2 on an idle thread, holds the thread and releases it. Cluster 1 is also
faulty. It may release any thread that it does not hold, which covers a
release of a free thread, of a thread whose header is still on its way, a
duplicate, and an old release after a reclaim.

Software disables, enables, resets and reclaims cluster 1 while cluster 0
keeps traffic going. It follows the integration rule for reclaim. A cluster is
reset only while it is disabled and no header is on its way to it, and a
reclaimed cluster is enabled again only after it has been reset. A reset
cluster may still send old releases of the threads it held, until it receives
a new header on that thread. An old release that arrives after the new
header's beat 2 cannot be told from a good one, so the model assumes that it
never comes. This is the integration rule that software reclaims only a
cluster that has been reset, and that the cluster releases no old thread after
the reclaim has completed.

The checks are these.

* Ownership: a thread is claimed only while no packet owns it, a free thread
  has no owner, and no header starts on a thread that its cluster still
  holds.
* Data: every beat carries the header claimed for that cluster and thread.
* Order: beats arrive as 0, 1, 2, and headers reach a cluster in claim order
  (order tag per cluster, modulo 4).
* Releases: a good release is never dropped, and a release of a thread that
  the cluster does not hold is never accepted while a packet owns the thread.
  A release never reaches the free map for a free thread.
* Counts: occupancy equals the headers of the cluster not yet written, and
  credits plus headers in flight equal the slots.
* Deadlock: no state is stuck, every admitted header can still be delivered
  and every thread can still become free again (Rumur liveness, checked from
  every reachable state).

Sizes are one partition with two clusters of two threads, one writer bank
with two slots, a queue depth of 2 and room for four releases on their way to
the top. The model leaves out the header contents, the header-store port
conflict, the second bank and the other partitions, cluster selection by
occupancy (any eligible cluster may be chosen), ``rst_n`` and the exact
latencies. A release is checked in the step in which the cluster sends it,
and the cluster takes beat 2 in the step that sets the delivered bit. In the
RTL these are a fixed number of cycles apart, and rule 4 below states how
they must line up.

Tag pipeline model
------------------

``murphi/tag_pipeline.m`` advances one core cycle per rule firing, with the
cycle's inputs chosen freely. It has two halves that meet only at admission,
and each run checks one of them in full while the other is reduced, to keep
the state count down. ``make model`` runs both.

With ``TAGGER = 1`` the claim stage admits or holds a packet at will, except
that a clear blocks it from the cycle of the command. The packet's bucket is chosen when
it enters E3. At E3 the packet's row read is captured, and the SRAM returns
an unknown value (undefined in Murphi, so any use of it is an error) when the
row is written at the same edge. At E4 the tagger takes the row from the
bypass when the row matches the row written at the previous edge
(``bucket[9:1]``), otherwise from the read data, increments the packet's half
and writes the whole row back. A clear blocks admission, waits until E1 to E4
are empty and then writes zero to one row per cycle. A reference count per
bucket, taken in admission order and zeroed by the sweep, gives every
packet's expected sequence number. The table must equal the reference
whenever no packet is in E3 or E4 and no clear is running.

With ``TAGGER = 0`` the claim stage is exact and the tagger is not modelled.
Selection stage 1 sees the free map with the cycle's releases and picks the
least-occupied eligible cluster, preferring clusters with the margin of 3
free threads, 3 free queue entries and 3 bank credits, ties broken by a
pointer that moves on every claim. Stage 2 is a plain register with one
partition, so the claim uses a choice made from state two cycles old. The
claim stage re-checks the chosen cluster against the current map, occupancy
and credit, takes the lowest free thread, and holds the packet in the
two-entry skid when the re-check fails. The map is updated as
``map_next = (map | released) & ~claimed``, with one release per cluster and
one completion per cycle. The model checks that the free map is the
complement of ownership, that a cluster chosen with the margin never fails
the re-check, that credits and occupancy stay in range, and that a waiting
packet can always be admitted.

Sizes are two clusters of three threads (the smallest count at which the
margin can hold), a queue depth of 3, one bank of 4 credits, and one SRAM of
two rows with two buckets each and 2-bit sequence numbers that wrap. Left
out are cluster enable and reclaim (in the claim protocol model), the other
partitions and selection stage 2, body segments, the parser and the hash,
and the latency from a claim to its completion or release, which may come in
any later cycle.

Runs
----

``make model`` on one core of the development machine (AMD EPYC), all three
runs passing:

====================  ==========  ===========  ===========  ==========
Run                   State size  States       Rules fired  Time
====================  ==========  ===========  ===========  ==========
claim protocol        169 bits    628,900      4,581,196    32 s
tag pipeline, tagger  120 bits    193,296      1,602,592    10 s
tag pipeline, claim   120 bits    46,290       1,261,175    15 s
====================  ==========  ===========  ===========  ==========

Each cover is hit, among them a bad release dropped and counted, a new packet
owning a thread that may still see an old release, a release of the
reclaimed cluster waiting in the return path, back-to-back packets on one
row and on the two buckets of one row, a clear waiting for the drain, a
failed re-check, and a release and a claim on one cluster in one cycle.

We also ran ``make model`` with Rumur or the compiler missing, with a time
limit of 5 s, and on copies of the models with a fix switched off. Each of
these failed as it should. The unfixed runs below were made the same way, on
a copy of the model with one constant changed
(``make -f murphi/model.mk model MODEL_DIR=... MODEL_BUILD=...``).

What the models found
---------------------

Every fix below is on in the committed models, and each can be switched off
by its constant. Steps count rule firings after the start state.

=============================  =====  =============================================================
Constant or change             Steps  Counterexample
=============================  =====  =============================================================
``RECLAIM_CLEARS_DELIVERED``   14     An old release after a reclaim frees the thread of the new
off                                   packet still in flight (trace below).
``RECLAIM_WAITS_FOR_DRAIN``    15     A good release is on its way to the top when the reclaim
off                                   sets the map to all free. A new packet claims the thread and
                                      the late release frees it again.
``RECLAIM_BLOCKS_CLAIMS`` off  12     Software resets the cluster, requests reclaim and enables the
                                      cluster at once. A packet is claimed and delivered, occupancy
                                      returns to zero, and the reclaim then frees the held thread.
``RECLAIM_ONLY_DISABLED`` off  9      A reclaim written for an enabled cluster frees a thread the
                                      cluster holds.
``DELIVERED_AT_LAUNCH`` on     7      A faulty release sent while beat 2 is on its way to the
                                      cluster finds the delivered bit already set and frees the
                                      thread just written.
cluster reset while a header   7      The cluster is reset after beat 0. Beat 1 then arrives at an
is on its way                         idle thread.
``BYPASS_COMPARES_ROW`` off    6      Packets on buckets 0 and 1 (one row) back to back. The second
                                      reads the row at the edge where the first writes it, the
                                      buckets differ, and it uses the unknown read data.
``CLEAR_WAITS_FOR_DRAIN`` off  5      A clear written while a packet is in E3 sweeps the row that
                                      the packet reads at the same edge.
``BYPASS_KEEPS_OLD_WRITE`` on  12     Packet on bucket 0, clear, then a packet on bucket 0. The
                                      bypass still holds the row written before the clear, so the
                                      packet is numbered 1 instead of 0.
``MARGIN`` 2                   7      Clusters 0 and 1 share the bank. Cluster 1 is chosen with the
                                      margin while the bank has 2 credits, the two claims made during
                                      the selection lag use them up, and its re-check fails.
=============================  =====  =============================================================

The unfixed reclaim, with the top's check on releases of free threads turned
off so that the run reaches the overwrite, and with the faulty behaviour off
so that only the old release is sent, gives this trace for thread 0 of
cluster 1:

#. Packet A claims thread 0. Its header arrives, beats 0, 1 and 2 are written,
   the delivered bit is set and the completion brings occupancy back to 0.
#. Software disables cluster 1 and resets it, so the cluster forgets thread 0
   but may still send its old release.
#. Software requests reclaim and enables the cluster. The reclaim completes
   (occupancy 0) and sets the free map to all free. The delivered bit of
   thread 0 is still set.
#. Packet B claims thread 0.
#. The old release of thread 0 arrives before B's beat 2, finds the delivered
   bit set and is accepted. It would free thread 0 while B owns it, so that a
   third packet overwrites B's header.

With the faulty behaviour and the top's check left in, a 12-step trace shows
the same fault sooner. The cluster is disabled and reclaimed before it is
reset, a release of its old thread is accepted after the reclaim, and it
reaches the free map for a thread that is already free.

Rules for the specification
---------------------------

These are the decisions that the models depend on. Each must be stated in
the specification or the integration notes.

#. A release is accepted only for a delivered thread. Any other release is
   dropped before the arbiter and counted in ``RELEASE_ERRORS``.
#. A reclaim request is taken only for a disabled cluster. A request for an
   enabled cluster is ignored.
#. A reclaim completes only when the cluster's occupancy is zero. It then
   clears the cluster's 16 delivered bits, waits until every release accepted
   before that clear has reached the free map, and only then sets the map to
   all free. The wait counts from the cycle in which the clear takes effect
   in the partition's release check to the cycle in which a release accepted
   just before it updates the map.
#. A thread counts as delivered for the release check from the first release
   that the cluster could have sent after receiving beat 2, and no earlier.
   With beat 2 on ``cw_`` after edge j, the cluster samples it at edge j+1, so
   a release sampled at edge j+1 or earlier is refused and one sampled at
   edge j+2 or later is accepted. If the check is made in the cycle after the
   ``cr_`` input register samples the release, the delivered bit must be set
   at edge j+2.
#. While a cluster's ``RECLAIM`` bit reads 1 the cluster is not eligible,
   even if software has set its enable bit.
#. Software recovers a hung cluster in this order: disable it, request
   reclaim, wait until its ``RECLAIM`` bit reads 0, reset the cluster, enable
   it. This order needs no knowledge of headers in flight, because the
   reclaim waits for occupancy zero and old releases after it are dropped.
   Resetting the cluster before the request is safe only when no header is on
   its way to the cluster at the reset, which software cannot see. A reclaimed
   cluster must not be enabled before it has been reset, and it must not
   release a thread from before its reset after the reclaim has completed.
#. The claim reads the registered free map. A thread released in a cycle can
   be claimed from the next cycle, and a release and a claim of different
   threads of one cluster in one cycle both take effect.
#. Selection prefers clusters with at least 3 free threads, 3 free queue
   entries and 3 credits in their bank. With a selection lag of two cycles, 3
   is the smallest margin for which a cluster so chosen always passes the
   re-check, because the credits are shared by the four clusters of a bank.
   When no cluster has the margin, any eligible cluster may be chosen. The
   re-check covers the free thread, the occupancy, the bank credit and
   eligibility, and a failed re-check holds the packet in the skid for one
   cycle.
#. The tagger compares ``bucket[9:1]`` with the row written at the previous
   edge and forwards that whole row. Read data from a cycle in which the row
   was written is never used. A row written at an earlier edge is never
   forwarded; if the design keeps it longer, the clear must invalidate it.
#. A clear blocks admission from the edge at which the command arrives,
   waits until E1 to E4 are empty and then sweeps. A packet admitted before
   the command keeps the old numbering, and the first packet of every bucket
   admitted after the sweep is numbered 0. A clear requested while one is
   busy is ignored.

Testbench cases
---------------

Each counterexample is a case for the top-level testbench. Cluster and
thread numbers are examples.

==========================  ==================================================  ==================================================
Case                        Stimulus                                            Expected outcome
==========================  ==================================================  ==================================================
reclaim_old_release         Thread 5 of cluster 2 delivered. Disable, request   The release is dropped and ``RELEASE_ERRORS``
                            reclaim, wait for the bit to clear, reset the       counts it. A's header is written complete,
                            cluster model, enable. Packet A claims thread 5.    thread 5 is not claimed again until A is
                            The cluster sends the old release of thread 5       released.
                            before A's beat 2.
reclaim_release_in_flight   Cluster 2 releases thread 5 in the cycle before     ``RECLAIM`` reads 1 until the release has reached
                            the reclaim clears its delivered bits, with         the free map. No later claim is freed by it, and
                            traffic to other clusters.                          no release error is counted for it.
reclaim_enable_early        Reset cluster 2, request reclaim and set its        No thread of cluster 2 is claimed while
                            enable bit in the next AXI write, under traffic.    ``RECLAIM`` reads 1. No header is overwritten.
reclaim_enabled_cluster     Request reclaim for an enabled cluster that holds   The request is ignored (``RECLAIM`` reads 0). The
                            threads.                                            held threads stay owned.
reclaim_header_in_flight    Disable cluster 2 while headers to it are queued,   Every queued header is written complete before
                            then request reclaim.                               ``RECLAIM`` reads 0. The cluster model is reset
                                                                                only after that.
release_before_beat2        Cluster releases thread t in each cycle from the    Releases sampled at or before the edge where the
                            launch of beat 0 to two cycles after the launch     cluster samples beat 2 are dropped and counted.
                            of beat 2, one case per cycle.                      The first one sampled after it is accepted.
release_with_claim          Release thread 3 of cluster 0 in the cycle in       Both take effect. Thread 3 can be claimed from
                            which thread 4 of cluster 0 is claimed.             the next cycle, thread 4 is owned.
claim_margin_bank           Mask all clusters but the four of one bank and      No claim beyond the bank's credits. Packets wait
                            drive minimum-size packets at full rate.            in the skid, and every header is written.
tag_row_neighbours          Back-to-back packets on buckets 0x2A4 and 0x2A5,    Each bucket numbers from its own count, with no
                            then on 0x2A5 and 0x2A4.                            unknown value on the sequence output.
tag_same_bucket             Back-to-back packets on one bucket, more of them    Consecutive numbers 0, 1, 2 and so on.
                            than the pipeline holds.
clear_under_traffic         Clear written with a packet in every stage from     Packets admitted before the clear keep the old
                            the skid to E4.                                     numbers, none is lost, and every bucket numbers
                                                                                from 0 after the sweep.
clear_then_same_row         Packet on bucket b, a clear, then packets on b and  The first packets after the sweep are numbered 0.
                            on its row neighbour as soon as admission resumes.
==========================  ==================================================  ==================================================

What was not run
----------------

Neither model reads the RTL, so they check the protocol and the pipeline
rules above, not their implementation. Larger sizes (more threads,
a second bank or partition) were not run. The tag pipeline model checks its
two halves in separate runs, so a hazard that needs the claim stage's exact
timing and the tagger's data together would not show. The unfixed runs are
not part of ``make model``.
