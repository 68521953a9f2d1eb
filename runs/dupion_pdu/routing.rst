Top routing: hub congestion and the mirrored partitions' M5 pins
================================================================

``flow/dupion_pdu/route.tcl`` on the top's ``4_cts.odb`` (52,014 cells), 4
threads. Signals route on M2 to M7 and the clock tree on M4 to M7. M8 and M9
carry the grid only, and the fuse keep-out is obstructed on M1 to M7 by the
floorplan. Times are in ps.

Layer adjustments
-----------------

A trial global route on a copy of the tree stage, with the partition's
adjustments (0.45 on M2, 0.3 on M3, 0.2 on M4 to M7), did not converge in 30
extra iterations. Stopped and rerun with 5 iterations and congestion
allowed, it ended with 57 overflows::

    Layer   Resource   Demand   Usage (%)   Max H / Max V / Total Overflow
    M2        651988   136420     20.92%        1 /  0 / 18
    M3        974882   342267     35.11%        0 /  2 /  5
    M4        908759   225552     24.82%        2 /  0 / 16
    M6        714387    94088     13.17%        1 /  0 / 18
    Total    4676724   983711     21.03%        4 /  2 / 57

Every marker of the congestion report was a horizontal one in the hub, x 190
to 199 um and y 159 to 175 um, where ``hb_header`` turns from the spine
towards the four partitions' hub pins and meets the arbiter's logic. The
rest of the die stayed near 21% usage. M4 and M6, the horizontal layers above
M2, were therefore given more of their tracks (0.05), and M2, M3, M5 and M7
kept 0.45, 0.3, 0.2 and 0.2. The next global route converged with no
overflow in 71 s, 649,991 um of wire, M7 at 1.8%.

Timing at global route
----------------------

``scan_en`` held at 0, hold also with it free (the same figures here):

==============  =========  =========  ==========  ==========
Step            Setup      Setup      Hold slow   Hold fast
                slow WNS   slow TNS
==============  =========  =========  ==========  ==========
global route    -60.9      -382.6     -1.6        -10.5
after repair    +20.4      0          +25.2       +6.2
==============  =========  =========  ==========  ==========

Fast setup was +282 and +293. The setup miss was the tagger's write-back
into the sequence table (``wdata_in``, ten endpoints), already -29.5 after
the tree, so the limit for repair at this stage is 100 ps. The first run
stopped at the old limit of 50 ps. Repair added 3 buffers and 410 hold
buffers, resized 10 cells and removed one buffer.

On global-route parasitics the register clocks spread 75 ps at the slow
corner, the register clock slew reached 86 ps, and the partitions stood -11,
-10, -30 and -6 ps from the top's mean (P0 to P3, slow corner).

Off-track M5 pins of P1 and P3
------------------------------

P1 (R180) and P3 (MY) are aligned for their M3 pins, so their M5 pins stand
6 nm off the top's M5 tracks. Detailed routing stopped in pin access::

    [WARNING DRT-0419] No routing tracks pass through the center of Term u_group1/cr_thread[0]
    [ERROR DRT-0073] No access point for u_group1/clk (pdu_group).
    [ERROR DRT-0073] No access point for u_group3/clk (pdu_group).

with 1,001 such warnings. Via-in-pin on M5 and M6 changed nothing. One extra
M5 track at each clk pin gave it an access point, but ``cr_thread[0]`` of
both then had none. A second M5 track pattern over the two partitions'
width, on the M5 pitch and through their pins (from x = 190.710 um), cleared
all warnings and errors, and ``route.tcl`` now adds it before detailed
routing.

That pattern is a workaround at the top. With the kit's track offsets (M3 at
0.009 um on a 0.036 um pitch, M5 at 0.012 um on 0.048 um) no pin position
can be on track in both orientations. An unmirrored copy needs an M5 pin's x
minus an M3 pin's x to be 3 nm modulo 12 nm, and a copy mirrored in x needs
9 nm, whatever the copy's origin. The partition's pins therefore need one of
these changes:

* every pin on one layer, so that each copy can be aligned for that layer,
* M5 pins at least 36 nm wide (now 24 nm), centred on their track in the
  master, so that the track of a mirrored copy, 6 nm off the centre, still
  lies with a full wire width inside the pin, which the 96 nm spacing of the
  M5 pins allows,
* or M5 tracks 0 or 6 nm modulo 12 nm from the M3 tracks (the kit has 3 nm),
  in the partition and the top alike, with every pin on the partition's own
  track of its layer.

Detailed route
--------------

Run from ``5_1_grt.odb`` with ``START_AT=drt``, after the pin-access fix, at
4 threads. Pin access took 3.5 minutes and the first pass 26.6 minutes at up
to 17 GB, and left 24,303 markers on 565,000 um of wire::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0    434      0    867      0     92      0     17      0
    EOL                  0    624      0    159      0    209      0    129      0     19      0      0
    Metal Spacing       36    262      0   1122      0    320      0    737      0    668      0      0
    Rect Only            0      0      0      0      0      0      0    426      0      0      0      0
    Short                0    923     26   3013     63    489    200    856     17    150      1      6
    eolKeepOut           0   3717      0    390      0   1206      0   1183      0    243      0      3

The passes converge. The second pass took 30.1 minutes and left 6,933
markers (2,389 of them M3 shorts, 291 ``Rect Only`` on M5), and the third
pass was at 60% with 315 when it was stopped because the time for this work
ran out. The top therefore has no detailed route yet, and no filled or final
database. The 426 ``Rect Only`` markers are all on M5 and may come from the added tracks, which
lie 6 nm from the kit's: a cluster wire of P1 or P3 leaves its partition pin
on the added track and must reach its top-level port pin, which stands on
the kit's track. That is the first thing to look at in the next run, with
``-drc_report_iter_step`` to see the markers' places after each pass.

In this resumed run ``set_routing_layers`` still sat inside the global-route
part of the script and was skipped. The router kept to the M2 to M7 guides
(no guide above M7), and the script now sets the layers for both paths.

Partition views from 6_final
----------------------------

The partition finished during this work. Its views from ``6_final.odb``
(with its SPEF) give 213.1 ps (slow) and 136.3 ps (fast) of tree latency,
10.6 and 5.6 ps less than the ``4_cts`` views that the top was balanced to.
On the repaired global-route database (placement parasitics), both sets of
views give the same worst slacks (setup +47.5 slow, +335.5 fast, hold +21.5
slow, +10.0 fast), and the partitions move from +1, -1, -18, -3 ps to -16,
-17, -35, -20 ps at the slow corner and from +10, +17, 0, +15 ps to +1, +8,
-9, +6 ps at the fast corner (P0 to P3). P2 is then 5 ps inside the 40 ps
clock allowance at the slow corner. The views now default to ``6_final``, so
the next ``make`` rebuilds the top from its floorplan and balances it to them.
