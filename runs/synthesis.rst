First synthesis and the queue depth
===================================

Both levels were synthesized with the project's ORFS configuration (LVT
first, SLVT allowed, hierarchical, no adder map, ``-noabc`` in Yosys's own
script) from the complete RTL. Counts include ABC's buffers; area excludes the
macros. The top reads ``pdu_group`` as a black box.

=============  ==========  ==================  =====================  =====  ===========  ===========
Level          Cells       Flops, clock gates  Buffers and inverters  SLVT   Cell area    Macro area
=============  ==========  ==================  =====================  =====  ===========  ===========
pdu_group      17,876      4,574               4,842                  25.5%  2,426 um2    6,620 um2
dupion_pdu     38,846      7,278               9,493                  22.0%  5,055 um2    1,100 um2
=============  ==========  ==================  =====================  =====  ===========  ===========

The partition was synthesized at three queue depths from a scratch copy of
the package:

===========  ======  =====================  =====
Queue depth  Cells   Buffers and inverters  SLVT
===========  ======  =====================  =====
8            14,392  4,146                  20.8%
16           17,876  4,842                  25.5%
24           21,614  5,425                  15.7%
===========  ======  =====================  =====

Depth 24 comes nearest the planned 22,000 cells, but we set 16. A cluster has
16 threads and every queued header holds one of them from its claim until
beat 2 is sent, so a queue never holds more than 16 entries. Entries 17 to 24
could never be used, and adding them only to reach a cell count would be logic
added for size. At depth 16 the partition's synthesized netlist is 4,100
cells short of the estimate; scan, the clock tree and repair add to it at
placement, and the placed count is recorded with the placement runs.

The top is far above its 17,000-cell estimate before its port buffers are
added. Of its 7,278 flops, about 3,300 are the header path's E1 to E5
registers (577 to 714 a stage), 1,870 the ingress skid and body register,
1,330 the arbiter and 800 the register file and counters. The estimate left
these pipeline registers out; nothing was cut to meet it.

Slack after synthesis, ideal clocks and no wires, slow corner: 450 ps on the
top (the arbiter's claim path) and 266 ps at the partition's ``cw_`` outputs.
