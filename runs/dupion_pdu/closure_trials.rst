Top closure trials to global route
==================================

The top was built again from its synthesized netlist against views of the
rebuilt partition's clock-tree database (``4_cts``), so every timing figure
here rests on that partition estimate. The trials were judged at placement,
clock tree and global route, as the causes of finish-1's misses were found
and fixed in the scripts. None reached detailed routing. Trial folders were
scratch copies of the build (ref1 for the flow as committed, util1 for the
utilization attempt); times are in ps unless stated.

Global route overflow at the channel mouth
------------------------------------------

grt-2 and drt-3 went on with 138 overflows at the north end of the channel
between P0 and P1 and in the band beside it. The congestion report named
cluster 15's ``cw_data`` nets and the nets between their port buffers and
P1's pins, running horizontally::

    srcs: net:net4956 ... net:cw_data[3969] net:cw_data[3975] ...
    comment: capacity:23 usage:25 overflow:2
    bbox = (190.9500, 307.2300) - (191.5200, 307.8000)

    net4956  output4956/A (BUFx2) @ 191.3, 308.2 | u_group1/cw_data[1912] @ 200.0, 304.5

Measured on finish-1, the north band's port buffers stood up to 12 um from
their ports along x, by a gradient that runs out from the middle of each
partition's pin span (mean -7.97 um at x 200 to 210 um, +6.15 um at x 160 to
170 um). Global placement spreads the band's buffers evenly over the whole
band, including the pin-free far end and the channel mouth, and the fence
keeps them there. The place stage now puts each cluster port buffer at its
port's x, in the free row nearest the die edge, and fixes it::

    north band: 4288 port buffers across from their ports, worst shift 0 sites
    south band: 2144 port buffers across from their ports, worst shift 0 sites
    escape band: 2144 port buffers across from their ports, worst shift 0 sites

The first global route of ref1 ended with 0 overflows on every layer
(M2 29.2%, M3 38.8% usage), where grt-2 had 138.

Slew on the header bus
----------------------

All 101 pins over the 320 ps slew limit at SS in signoff-1 were INVx2
outputs driving ``hb_`` pins, for example::

    u_header/_3132_/Y 391.50  INVx2  fo=4  driver (101.8, 189.0)
        net (101.9, 117.4) - (199.1, 193.4): u_group1/2/3 hb_meta[80]

Each bit goes to the same pin of all four partitions: the west pair P0 over
P2 at x 133 to 174 um, the east pair P1 over P3 at x 195 to 236 um, 76 um and
36 um apart in y. Synthesis splits some bits over two drivers. The place
stage now gives each partition pair of a bit that reaches both pairs a
BUFx4f of its own on the line between the pair's pins, staggered over the
middle half of that line::

    header bus tree: 1294 buffers on 647 nets

On ref1's global routes the design-rule repair then left 0 slew, capacitance
and fanout misses after one round.

Partition clock pins
--------------------

At finish-1 the partitions' clock pins were up to 48.6 ps late against the
top's register mean at the typical corner (u_group1), and 52.3 ps at FF. On
finish-1's SPEF the path to ``u_group1/clk`` showed why::

    clkbuf_partition_u_group1_tap/Y         30.57  644.05
    clkbuf_partition_u_group1_repeater1/Y  102.55  746.60
    clkbuf_partition_u_group1_repeater2/Y   52.24  798.84

The tap buffer had been moved to an earlier tap after its repeaters were laid
for the first guess, so 132 um of trunk ran unbuffered from the clk port to
the first repeater (127.5 ps of slew at its input). The clock stage now lays
the trunk again from the final tap, with a repeater every 60 um, and sets
each tap buffer 4 um from its tap towards the pin::

    u_group1: trunk of 278 um from net14118, 4 repeaters

Offsets of each partition's registers (pin arrival plus the view's 210.5 ps
slow and 132.2 ps fast latency) against the top's register mean:

==========  ===============  ===============  ================
Partition   finish-1, FF     ref1 tree, slow  ref1 tree, fast
==========  ===============  ===============  ================
u_group0    0.7              1.8              5.4
u_group1    52.3             0.7              12.4
u_group2    28.6             -5.8             3.6
u_group3    44.3             3.1              14.5
==========  ===============  ===============  ================

The ref1 figures are on the tree's estimated parasitics. At ref1's global
route the slow offsets were -11.4, -10.3, -19.4 and -3.3 ps. The routed
figures and the typical corner still have to be measured; the top's ECO
stage reports them at every corner and stops on a partition more than 40 ps
late.

Clock root short
----------------

drt-3's short between ``net12828`` (the clk port's buffer output) and VDD on
M3 at (4.39, 187.63) um lay under the first VDD M7 strap, at x 3.896 to
4.44 um, whose M2-M7 via stacks take M3 to M6 over the strap's width at every
rail. The port's buffer and the root's first loads (the partition taps and
the register tree's pad) all sat at x 3.6 to 4.3 um beside the port. The
clock stage now moves every cell on the clk port's net or on the net its
buffer drives east of any strap it lies under, before legalization::

    clock root: 2 of 6 cells moved clear of the strap via stacks

Whether the short is gone can only be seen after detailed routing.

Hold delay on the tagger's write-back
-------------------------------------

ref1's first global route read -40.92 setup at SS, and -32.02 after repair,
against the stage's limit of -30, so it stopped. The worst path, from
``u_header/e3_hash[4]`` to ``g_ram[2]`` ``wdata_in[63]``, carried three hold
cells::

    hold14945/Y (HB4xp67)                 83.15
    hold17924/Y (HB4xp67)                 90.81
    u_header/u_tagger/hold14344/Y (HB4)  130.97
    slack (VIOLATED)                     -32.02

At the fast corner the first of them serves the shift path from
``e3_hash[4]`` to ``sweep_row[2]`` SI, whose capture clock is 46 ps later::

    u_header/e3_hash[4]$_DFF_P_/QN   28.41  318.42
    hold14945/Y (HB4xp67)            38.45  356.87  (fanout 2: SI and the logic)
    sweep_row[2]/SI                  slack 15.76 (MET)

So the clock stage's hold repair had put a shift path's delay on a net that
also starts the tagger's read-modify-write, the design's known worst path.
Its ``-setup_margin`` of 100 ps did not keep it off (the second trial had the
same three cells and read -22.35 after the global-route repair), because
the tree estimate reads that path about 80 ps better than global route
does. The clock stage now marks every net whose driver has under 350 ps of
setup slack untouchable during hold repair, and first splits the scan
inputs on those nets onto a buffer of their own::

    hold repair: 28455 setup-critical nets kept, 758 scan inputs split off them
    [INFO RSZ-0032] Inserted 3668 hold buffers.

==========  ==================================  =========  =========  ============  ========  ==========
Trial       Clock stage hold repair             Tree WNS   GRT WNS    GRT repaired  GRT hold  Overflow
==========  ==================================  =========  =========  ============  ========  ==========
ref1 a      margin 10                           -1.52      -40.92     -32.02        +6.05     0
ref1 b      margin 12, setup margin 100         +60.09     +19.78     -22.35        +11.17    0
ref1 c      margin 12, critical nets kept       +104.05    +114.26    +71.64        +10.30    0
==========  ==================================  =========  =========  ============  ========  ==========

GRT hold is the worst hold at either corner after the stage's design-rule
round. The repair left some hold endpoints under the 12 ps margin at the
tree (RSZ-0064), which the global-route repair then covered. For
comparison, grt-2 reached +29.2 after its repair, with 138 overflows. ref1 c
has 54,371 cells after the tree, 12.5% SLVT. It was not routed further in
this round: the top's next build will run on the partition's final views.

Top logic utilization, attempt 1
--------------------------------

The top's logic filled 31.7% of its region at placement (ref1: 7,018.6 of
22,132.1 um2), against 52%. The region is every row outside the port-buffer
bands, and the spine's height is set by the 1,222 west pins. Attempt 1
(util1, scripts of commit c3d4762) kept rows only where the top's logic
goes, sized for 52% of its synthesized cells with 12% growth: an 8 um column
along the west pins, a 53.3 um strip from there to the hub holding the
sequence table, the hub between the four ``hb_`` pin groups, a corner at the
east pins sized for ``u_regs``, and 6 um pads at the partition clock pins.
The rest of the spine and the channels had no rows. Two obstacles were met
and cleared on the way: the legalizer's checker stops with a range error
where a row level has no row (a ten-site stub in the channel cures it), and
the global placer spread cells into the rowless core (blockages there
during global placement cure it).

===========  ==========================  ==================  ===================
Trial        Logic rows (um2), used      Placement setup     Tree, after repair
===========  ==========================  ==================  ===================
ref1         22,132.1, 31.7%             +104.8              +60.09 (ref1 b)
util1        14,692.0, 47.7%             +157.5              -266.51, hold -56.0
===========  ==========================  ==================  ===================

util1's placement was 47.7% with better setup than ref1, but its clock tree
needed far more hold delay: before repair the worst hold at SS was -248.7
(``u_header/e2_valid`` SI), against -69.9 in ref1, and the repair left setup
at -266.5. The tree builder places its buffers by geometry, and in util1 the
strip's upper part and the middle of the east gap had no rows for them; the
cause was not traced further in this round. The attempt missed and was
reverted (commit a1856d9).

Attempt 2 (util2) kept util1's placement and built the tree with the
rowless core blocked and the builder's ``-obstruction_aware`` option, so
that its buffers would stay on rows. The tree came out far slower: the
ungated registers' mean insertion delay was 694.3 ps at SS, against 370.8 ps
in util1 and 386.7 ps in ref1, and the root's first net already arrived at
227.5 ps. The run was stopped during the partition trunks' balancing, before
any repair, so it has no slack figures; it was a scratch change to the
clock script and was not committed. Attempt 3 follows.

Top logic utilization, attempt 3
--------------------------------

Attempt 3 (util3) keeps rows over the whole spine and places only the top's
synthesized logic in a region along the data flow: an 8 um column at the
west pins, a strip from there to the hub holding the sequence table, the
hub between the four ``hb_`` pin groups, the gap east of it up to P1's
``hb_`` pins, and an arm from the gap's east end to the east pins for
``u_regs``. The region is sized for 52% at global route. Its rows take the
synthesized cells with the 13% growth that ref1 c showed from the netlist to
global route, the west and east port buffers, and the taps' share. The
register files count as area and as used area, as in the floorplan check.
The global placer runs with the rest of the spine blocked, as util1's did
over its rowless core, and the region stays in the database for the check::

    region_rows_um2 13453.1
    strip_height_um 55.35
    box 242.379 169.560 368.334 180.630
    global placement: 8 blockages outside the logic region

The proposed INCLUSIVE region with the logic as its group could not be
used, because the detailed placer fences a region of either type both ways.
On ref1's placement, 200 members of a 30 by 30 um region moved into it and
all 2,147 other cells in it moved out, INCLUSIVE and EXCLUSIVE alike. So
every clock, repair and hold buffer would have been pushed out of the
logic. With the 36,578 synthesized cells as the group, legalization ran for
over seven minutes and left two placer buffers at the hub's east edge over
P3's halo unplaced (DPL-0036). With those joined to the group as well, it
stopped on a member in the strip (DPL-0017). Without a group it took 5 s
with no failure. The region therefore has no group. The logic is held where
the global placement put it, because the later stages only legalize, and
the cells that end up outside it are counted at each stage.

Two trials on the way shaped the scripts. At a density of 0.55 the placer
pushed 96 ingress cells over P0 into the north band, which the band's fence
then evicted beyond the legalizer's reach (DPL-0036, 60 cells), so the
region takes util1's 0.62. The first full run (util3 a) had a full-height
corner at the east pins instead of the arm, like util1. It met 52% and
timing, but ``u_regs`` split between the corner and the gap's east end.
Leaf clock nets across the 86 um between them spanned up to 123 um, and the
registers' clock slew read 86.4 ps at SS after the tree::

    corner     min_ps  mean_ps   max_ps spread_ps port_off_ps reg_slew_ps tree_slew_ps
    slow        426.3    460.4    501.8     75.5       21.9       86.4      130.0  clkbuf_leaf_207_clk_regs/A

The arm (util3 b) keeps ``u_regs`` continuous. Both were judged against a
run of the committed flow on the same finished partition views (ref2), since
ref1 c used the partition's ``4_cts`` views.

In util3 b the region reached 51.17% at global route, and the floorplan
check passes on that database. The rest of the spine, 7,555 um2 of rows, holds 13 um2 of
cells besides its taps. At placement the region is at 47.5%, so the check
fails on ``3_place`` by design of the sizing::

    util3 b, 5_1_grt
      region: 7459.4 of 14576.7 um2, 51.17%
      spine: 72.5 of 7555.4 um2, 0.96%
    check_floorplan dupion_pdu: PASS (0 problems)

Cells of the top outside the region and the bands at global route, taps
excluded:

=============  ============  ============
Kind           util3 a       util3 b
=============  ============  ============
synthesized    52, 6.9       6, 0.7
clock tree     27, 4.4       6, 1.4
trunks         11, 2.4       8, 1.0
hold buffers   76, 7.6       80, 8.1
repair         68, 10.4      4, 0.4
other          16, 1.2       18, 1.3
=============  ============  ============

Counts are cells and um2. The other cells are port buffers and scan
buffers.

Timing and routing met. util3 b read setup +131.9 ps after the tree and
+97.5 ps after the global-route repair, against +95.0 and +61.1 in ref2.
Hold before repair was -80.8 ps at SS, against -75.2 in ref2 and -248.7 in
util1. Each of the three global routes had 0 overflow, with 6% less wire
than ref2::

    global route, design rules, round 1, scan_en free: {slow hold 18.25} {fast hold 12.01}
    global route, round 1: design rule violations slew 0 capacitance 0 fanout 0
    Total          4956994       1030420           20.79%             0 /  0 /  0

==================  ==========  ==========  ==========  ==========
Figure              ref1 c      ref2        util3 a     util3 b
==================  ==========  ==========  ==========  ==========
Logic rows (um2)    22,132.1    22,132.1    14,579.2    14,576.7
Placement           31.7%       31.7%       47.5%       47.5%
After the tree      34.1%       34.1%       51.1%       50.7%
Global route        34.4%       34.4%       51.9%       51.2%
Placement setup     +104.8      +102.1      +159.1      +190.4
Tree hold, before   -69.9       -75.2       -84.7       -80.8
Tree setup          +104.1      +95.0       +125.7      +131.9
Tree hold           +8.7        +6.4        -1.5        +4.3
GRT setup, first    +114.3      +63.1       +19.2       +87.6
GRT setup           +71.6       +61.1       +75.4       +97.5
GRT hold            +10.3       +11.8       +12.0       +12.0
Overflow            0           0           0           0
Hold buffers        4,053       4,179       4,812       3,875
Insertion delay     386.7       385.8       361.2       340.4
Clock slew, tree    49.0        43.4        86.4        72.5
Clock slew, GRT     56.8        50.5        102.1       105.4
Clock spread, GRT   45.5        51.9        90.1        70.4
==================  ==========  ==========  ==========  ==========

Utilization is over the logic rows, which are the whole spine for ref1 c
and ref2 and the region for util3. Times are in ps at SS, hold is the worst
of SS and FF. Insertion delay is the ungated registers' mean straight after
the tree is built. Clock slew and skew are the register clock pins' worst
slew and their latency spread from the stage's clock tree report.

The clock tree is the cost. The register clock slew at global route is
about twice ref2's in both trials, and the latency spread is 36% wider in
util3 b. From the stage's clock tree report at global route, util3 b and
then ref2::

    corner     min_ps  mean_ps   max_ps spread_ps port_off_ps reg_slew_ps tree_slew_ps
    slow        463.3    490.9    533.7     70.4       29.6      105.4      120.1  u_header/u_tagger/g_ram[2].u_ram/clkbuf_sram_313829/A
    slow        486.9    507.4    538.8     51.9       28.2       50.5      123.5  wire14102/A

In util3 b the worst pins are on an ``axi_clk`` leaf net of 13 registers
that spans 138 um of the arm. In ref2 all 272 ``axi_clk`` registers lie
east of x 300 um, near the east pins. In both util3 trials 99 of them lie
at the gap's east end, at least 40 um from the rest. The sign-off target is
60 ps at the typical corner, and util3 b's fast corner already reads
100.3 ps.

Attempt 3 meets 52% at global route with timing and routing met, but its
register clock slew would miss sign-off unless the ``axi_clk`` registers
are kept together or the tree stage splits that leaf. Neither was tried.
The typical corner, detailed routing, fill and the ECO stage were not run,
and the filler placement and the ECO's legalization have not been
checked against a groupless region.

The attempt's scripts are a scratch change (placement, settings and the
floorplan check) and were not committed.

Port buffers
------------

Every top port has a BUFx2 (``buffer_ports``). On ref1's tree database, at SS with estimated parasitics and
the SDC's 10 fF output load:

=============  =======  ==================  ==============================================
Group          Buffers  Port to buffer (um)  Worst path through the group
=============  =======  ==================  ==============================================
``cw_`` out    8,416    1.8 mean, 4.0 worst  u_group3 to cw_data[8125]: buffer 59.5 ps,
                                             output slew 46.6 ps, slack +221.7
``cr_`` in     160      1.8, 2.7             cr_valid[29] to u_group3: slack +248.8
``rx_`` in     619      14.3, 50.7           rx_tdata[155] to the skid register: +243.6
``body_`` out  603      26.6, 67.7           body_tdata[27]: slew 63.2 ps, slack +498.8
``s_axil_``    102      5.2, 22.5
scan ports     80       25.5 and 41.6 mean
=============  =======  ==================  ==============================================

The ``cw_`` buffers drive the 10 fF load from the die edge. The partition's
own sign-off already times its ``cw_`` outputs into the same 10 fF, so
electrically they only move that load off the partition pin. They stay:
sign-off's electrical check wants a buffer or pad at every switching port,
and a top without them has not been run through that check. No group was
found that serves no function there.
