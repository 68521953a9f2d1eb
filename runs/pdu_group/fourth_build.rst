Partition rebuilt with on-track pins and rail-end straps
========================================================

The partition was built again from its synthesized netlist with two
floorplan changes: pins that land on the top's tracks in every orientation
the top uses, and an M5 strap pair at each row end beside a macro halo.
The route stage also repeats its design-rule repair on the global routes.
Synthesis and the netlist are unchanged. Times are in ps unless stated.

Pins on the top's tracks
------------------------

The top places the partition unmirrored (P0 MX, P2 R0) and mirrored in x
(P1 R180, P3 MY). Its pins alternate M3 (pitch 36 nm) and M5 (pitch
48 nm), each on the partition's own track. A pin on track in the partition
lands on the top's track in an unmirrored copy when the copy's origin X is a
multiple of the pitch, and in a mirrored copy when X plus the width W equals
twice the track offset modulo the pitch. Both layers together need
2 (o5 - o3) = 0 modulo gcd(36, 48) = 12 nm, that is o5 = o3 modulo 6 nm.
With the kit's offsets (o3 = 9, o5 = 12 nm) no origin works, whatever the
pin positions, which is why the mirrored copies stood 6 nm off on M5 and the
top laid a second M5 pattern for them. Both levels now lay M5 at an x
offset of 15 nm, and a mirrored copy sits where X + W = 126 nm modulo
144 nm.

The floorplan check now tries every origin in each of R0, MX, R180 and MY::

    new floorplan:        R0, MX, R180, MY: 2873 of 2873 pins on track
    previous floorplan:   R180: 1436 pins off track at every origin, e.g.
                          ['clk', 'cr_thread[0]', 'cr_thread[10]'] (FAIL)

The top's floorplan placed all four copies with 0 pins off track (u_group1
and u_group3 moved west from x 190.674 to 190.638 um, channel 11.93 um), and
the top's route stage no longer adds a track pattern.

IR drop at the rail ends
------------------------

Sign-off's static IR on the second build (signoff-3) read VSS 4.68 mV
(0.669%) at ``g_meta[0].u_meta/clkbuf_sram_66822``, (104.868, 107.46) um.
The voltage file of that run, along the rail at y = 107.46 um::

    x 104.87  4.68 mV   clock buffers at the west end of the row
    x 109.24  1.00 mV   first M2-M5 via stack, VSS strap at 109.32-109.44
    x 114.86  0.35 mV   next via stack

The row starts at 104.436 um, the edge of the register file's 2 um halo.
The core's VSS strap there lies at 103.92-104.04 um, 0.4 um short of the
rails, so it has no via to them. The row end was fed from the strap 4.9 um
inside, through the M1 and M2 rails alone (27.8 ohm/um together), and
3.7 of the 4.68 mV built up along them. Denser straps over the register
files (second build) did not touch this path.

The floorplan now finds every row end beside a halo and lays a strap pair
0.1 um inside it, unless a core strap already lies inside the row there.
It laid eight pairs; the one at the worst point sits at 104.536-104.656 um
with vias to the rails at y 107.46 um.

Runs
----

========  ==========================================================  =========================================
Run       What changed                                                Result
========  ==========================================================  =========================================
route-4a  on-track pins, rail-end straps                              stopped at global route: one pin over the
                                                                      slew limit after the design-rule repair
                                                                      (``wire9028/A``, 462 ps at SS)
route-4   design-rule repair repeated on the new routes, up to        round 2 clean; detailed route 0 markers,
          three rounds                                                23,935 cells, 53.56%
eco-4     ECO round on route-4, unchanged script but for the          hold repair 226 buffers and 1 HB1 top-up;
          far-end buffer's name                                       full reroute from the guides clean in
                                                                      3,320 s at 7 threads
========  ==========================================================  =========================================

The repair's first round inserts its buffers on the first routes. One of
them, ``wire9028``, stood at the far end of a detour, so its own input
needed a repair that only a second round on the incremental routes can see.

Figures
-------

=======================  ===================  ===================
Figure                   second build (eco-3) fourth build (eco-4)
=======================  ===================  ===================
Extracted setup, SS      +20.36               +21.10
Extracted hold, FF       +5.17                +6.63
Router markers           0                    0
Cells                    24,132               24,164
Utilization              53.58%               53.65%
SLVT share               16.0%                16.1%
=======================  ===================  ===================

Before the ECO round the extracted route-4 layout read setup +27.76 at SS
and hold -0.33 at FF on one scan endpoint
(``g_queues[0].u_queue/entries[11][0]`` SI), which the round repaired. The
floorplan check on the final database passes, with all 2,873 pins on track
in R0, MX, R180 and MY.

Sign-off
--------

The whole sign-off of the finished layout (signoff-4, 8 cores) ended::

    PASS  ir ... drop/VDD 0.22671 % (at most 0.6), 1.59 mV at
          g_writers[0].u_writer/u_first/place6031 (127.71, 50.49)
          drop/VSS 0.23214 % (at most 0.6), 1.62 mV at input276 (150.093, 106.92)
    SIGNOFF PASS pdu_group: 28 passed; not applicable: frozen, antenna,
          rebuilt, levels, faults, record

===========================  ===================  ===================
Figure                       signoff-3            signoff-4
===========================  ===================  ===================
Verdict                      FAIL                 PASS
IR drop, VDD / VSS           0.379% / 0.669%      0.227% / 0.232%
Setup, SS                    +20.2                +24.8
Hold, worst corner           +5.2                 +6.8
Clock slew at TT             31.2 ps              31.9 ps
Power, test=workload         43.9 mW              44.0 mW
===========================  ===================  ===================

runs/signoff.csv was written by signoff-4 (``--record``). The project's own
checks on the final layout passed: the floorplan check, scan shift through
all 8 chains (861 shift cycles), the SLVT share (16.08%) and the four-state
reset check on the synthesized netlist. The top has not yet been built on
this partition's final views.
