Release 1.1: spare cells
========================

Release 1.1 adds spare cells to the kit update's layouts of both levels, so
that a later functional fix can be wired in metal alone. The spare stage
(``flow/LEVEL/spare.tcl`` with ``flow/common/spare.tcl``) reads the kit
update's final database, takes the filler out, places one group of 14
spares and 5 tie cells at the logic cell nearest the centre of every 36 um
tile that holds at least 100 logic cells, legalizes only the new cells,
routes the tie nets incrementally and fills the rows again. Its settings
are in ``flow/LEVEL/spare_settings.tcl``, apart from the level's
``settings.tcl``, whose content every stage of release 1.0 is stamped with.
The specification, section Spare cells, gives the mix and the grid.

make-signoff-2
--------------

The machine was replaced before this run, so its build folder started
empty, and ``make signoff`` rebuilt release 1.0 before the spare stages.
It ran in a fresh clone with ``build`` pointing to an empty folder. The
first invocation, at ce56e6c, was stopped after 8 minutes, in the
partition's route stage, to take the driver of c17a53d, which starts the
partition's kit update and spare stage as soon as the partition is
finished. The clone was later moved forward to a3e5ccb and e900687, which
change no input of a release 1.0 stage.

The rebuild matches release 1.0. The partition's ECO round ended at setup
+21.10 ps at SS and hold +6.63 ps at FF, as eco-4 did. The top's route
stage left 17,762 router markers after its first pass and the ECO round
17,835, as in make-signoff-1. The partition's sign-off and its kit update's
sign-off (``--record``) passed with the figures of ``runs/signoff.csv``, so
the record was left unchanged. The top's frozen layout was signed off at 6 cores beside its kit update
(SIGNOFF PASS, 29 checks, 42 minutes, record unchanged), and its own checks
gave the figures of make-signoff-1: flat timing ``func`` +67.1 ps setup at
slow and +8.2 ps hold at fast, ``shift`` +522.3 and +8.9 ps, 0 unannotated
nets, scan shift through 40 chains, and the floorplan check failing only
on the pending top utilization, 34.48%. The top's kit update repeats
kit-eco-top-1's router counts (17,831, 4,416, 3,696, 203, 55, 39, 38 after
its first passes). This machine runs these stages 2.5 to 3 times faster
than the last one. The partition's route stage took 44 minutes (2 h 13 min in
make-signoff-1), its kit update 42 minutes (1 h 43 min) and the top's route
stage 64 minutes (2 h 47 min).

Partition
---------

The first spare stage stopped in the finishing script::

    Error: finish.tcl, 92 key "slow" not known in dictionary

The clock tree report takes every register's clock arrival, and a spare
flop, whose clock pin is tied low, has none. The log also held one
``ODB-0383 ... is marked do not touch and will be skipped in global
connections`` for every spare: the stage set do-not-touch before the rows
were filled, and ``global_connect`` skips such cells, so the spares' supply
pins were left open. Commit a3e5ccb connects the supply pins before the
do-not-touch flag is set, and finishes through ``flow/common/spare_finish.tcl``,
which runs the level's own finishing script with the spare flops left out
of ``all_registers``. The finishing scripts of release 1.0 stay as they are.

The driver had recorded the failure and skipped the partition's later 1.1
steps. They ran again by hand in the clone with the driver's commands and
its step function, which appended to the same results file, so that file
holds both the failure and the pass.

.. list-table::
   :header-rows: 1

   * - Figure
     - Kit update
     - Release 1.1
   * - Spare groups, cells, area
     - --
     - 13, 247, 27.3 um2
   * - Farthest logic cell from a group's centre
     - --
     - 26.7 um (``hold7936``), limit 32 um
   * - Cells (taps and fill excluded)
     - 24,204
     - 24,451
   * - Utilization (floorplan check)
     - 53.76%
     - 53.90%
   * - Stage's own timing at the raised capacitance, setup SS / hold FF
     - +10.45 / +7.20 ps
     - +9.46 / +7.12 ps
   * - Sign-off setup / hold
     - +14.42 / +7.25 ps
     - +14.17 / +7.18 ps
   * - Router markers
     - 0
     - 0 (23 min of detailed routing, 268 markers after its first pass)
   * - SLVT share
     - 9.55%
     - 9.46% (SLVT script)

The incremental route kept the kit update's wires and routed the 65 new
tie nets. Its first pass still visits the whole partition, and the markers
that it leaves are where the spares' M1 pins meet wires that passed over
filler, which the later passes moved. The sign-off's ``frozen`` check
passed with every start cell in place, and noted that its exception for
``spare_*`` let 26 new flops into the clock tree's sinks. ``equiv``,
``rtl``, ``lvs`` and ``gatesim`` pass with the tied spares in the netlist::

    SIGNOFF PASS pdu_group_spare: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The release bars then passed in the same clone, moved to e900687, whose
record holds these figures::

    SIGNOFF PASS pdu_group_spare: 30 passed; not applicable: antenna, rebuilt, levels, faults

The own checks on the 1.1 layout passed: 0 banned instances of 286,577,
the 6 macros where the kit update left them, the floorplan check
(``26 spare flops, tied off and open, left off the chains``) and the scan
shift through all 8 chains (861 shift cycles).

``make`` then wrote the partition's hand-off views of release 1.1 in the
same clone, moved to 60ab48b (``build/handoff/spare/pdu_group``, 4
minutes at 2 threads): GDS, LEF, Liberty for SS, TT and FF, netlist, SPEF
and the SDC of both modes, with their manifest. The top's hand-off target
needs the top's 1.1 layout and has not run.

``runs/pdu_group_spare_map.png`` shows where the 13 groups landed: among
the logic above and below the SRAM row and in the channels between the
SRAMs, each at the edge of the logic that its tile holds.

Worst paths
-----------

``runs/pdu_group/release_1_1_worst_paths.txt`` holds the worst path of
each check, written by ``scripts/path_excerpts.py`` from the sign-off's
timing reports.

- ``func`` setup at SS, +14.2 ps: ``scan_in[4]`` to a metadata flop's SI
  through three hold buffers. The port's input budget is 880 ps, 75% of
  the period, and the hold buffers are there because the
  same path must also meet its -30 ps minimum budget at FF. The budget,
  not logic, bounds it.
- ``func`` hold at FF, +7.2 ps: ``scan_in[3]`` to a queue flop's SI, the
  same kind of path at the other end of its window, held by three hold
  buffers. The ECO round's hold margin bounds it.
- ``shift`` setup at SS, +5.2 ns: ``u_release`` to ``rel_valid[7]``
  against the output budget at the 100 MHz shift clock, with half of the
  period to spare.
- ``shift`` hold at FF, +7.2 ps: the same path and figure as in ``func``,
  since the scan inputs' minimum budget is the same in both modes.

Checks seen failing
-------------------

Each check written for this release was run once on a bad input:

- ``scripts/preflight.sh`` with ``PYTHON_EXE=/usr/bin/false`` and before
  the spare sign-off configurations existed: three problems listed, exit 1.
  Through make under ``env -i`` with PATH and an empty HOME only, the
  Makefile's default found ``/opt/eda/bin/python3`` and the preflight
  passed. With PATH cut to ``/usr/bin:/bin`` it listed the missing
  ``yosys``, ``sta`` and ``signoff`` and stopped.
- The floorplan check's spare rule, on the ``gcd`` trial's spare layout
  (see Trials) with one spare flop's output connected to a working net:
  the flop was no longer taken as a spare.
- The scan check's spare rule, on a copy of the partition's 1.1 netlist
  whose first spare flop drives the second's D: ``SCAN FAIL flop off the
  chains`` for both, and their scan enable reported as tied.
- ``make bench-done-check`` and ``make formal-done`` fail their planted
  faults by design, and ``scripts/path_excerpts.py`` stops on a missing
  report.
- ``make formal-claim`` and ``make formal-dispatch``, added after
  make-signoff-2, prove in 2 and 5 seconds and find their planted faults
  in 74 and 7 seconds: the header bus's partition select taken from E3
  (``claim_partition``), and a bank's beats loaded into the port of the
  next position (``beat_has_header``). A first planted fault for the
  dispatch proof, beats 1 and 2 sent to the round robin's next choice, was
  found only through the proof's strengthening assertions: it moves a
  header to a cluster that still holds one, so within 12 cycles no beat 2
  leaves a port without an outstanding header. The port mix-up replaced
  it as the planted fault. The proof with its strengthening does not pass
  on either copy: the first gives a trace from reset that breaks
  ``header_places`` at step 8, and the second an induction failure.

Trials
------

Before the partition's stage ran, the stage's procedures were tried on the
flow's own ``gcd`` example, routed at 15% utilization. With a 3 um reach
they placed 13 groups, and the incremental route left 0 markers and 435 of
the 442 routed nets byte for byte as they were. A sign-off configuration of
that trial, run with ``--only frozen``, showed that the ``placement`` item
does not count filler, and that without ``except`` the spare flops fail
``clock_tree`` as added sinks.

On the top's placed database of make-signoff-2, the anchor rule gives 30
groups in tiles of 36.7 x 34.3 um and no group for sparse logic, since
every logic cell is within 28 um of an anchor. A copy of the top's stage
that stops before routing then ran on the top's frozen final layout of
make-signoff-2, with the partition's 1.1 views: 30 groups, 570 cells and
63.0 um2 (0.28% of the top's logic region) were placed and legalized, and
the farthest logic cell (``u_header/u_tagger/_2078_``) lies 25.7 um from
its group.

Where make-signoff-2 stopped
----------------------------

The top's kit update ended at 01:57 after 1 h 33 min, with setup +65.80 ps
at slow and hold +8.33 ps at fast at the raised capacitance, as
kit-eco-top-1. ``make signoff`` then started the kit update's top sign-off
at 6 cores beside the top's spare stage at 8 threads. The stage placed the
same 30 groups as the trial (570 cells, 63.0 um2, farthest logic cell
25.7 um) and was in its first detailed-routing pass when this record was
written. The top's release 1.1 layout, its sign-off, own checks, flat
timing, release bars and ``make handoff-spare`` are therefore still open,
and so are the kit update's top sign-off and own checks in this run.

make-signoff-3
--------------

The machine was replaced again, and the build folder was empty once more.
``make signoff`` ran in a fresh clone of f1e9bbc from 02:17, with ``build``
pointing to an empty folder and no step run by hand. This machine runs the
stages about 1.7 times slower than make-signoff-2's: the partition's route
stage took 73 minutes (44), its kit update 69 minutes (42) and the top's
route stage 110 minutes (64).

Release 1.0 rebuilt with the same figures so far. The partition's ECO
round ended at +21.10 ps setup at SS and +6.63 ps hold at FF, and the top's
first detailed-routing passes left 17,762 markers in the route stage and
17,835 in the ECO round, as in make-signoff-1 and make-signoff-2. The partition's sign-offs passed with their records
unchanged, and so did its own checks:

.. list-table::
   :header-rows: 1

   * - Build
     - Sign-off
     - Setup SS / hold FF
     - Own checks
   * - Frozen
     - SIGNOFF PASS, 28 checks (44 min at 2 cores)
     - +24.8 / +6.8 ps
     - floorplan, scan shift, four-state netlist
   * - Kit update
     - SIGNOFF PASS, 29 checks (30 min at 4 cores)
     - +14.4 / +7.25 ps
     - 0 banned, macros unmoved, floorplan, scan shift
   * - Release 1.1
     - SIGNOFF PASS, 29 checks (24 min at 4 cores)
     - +14.17 / +7.18 ps
     - 0 banned, macros unmoved, floorplan, scan shift

This is the first run in which the partition's release 1.1 went from an
empty build folder to its sign-off and own checks with no step run by hand.
Its spare stage repeated make-signoff-2's figures: 13 groups, 247 cells and
27.3 um2, the farthest logic cell (``hold7936``) 26.7 um from
``spare_x4_y2``, 0 router markers, and +9.46 / +7.12 ps in the stage's own
timing at the raised capacitance.

Beside the top's build, the release bars then passed on this layout
(``signoff run signoff/pdu_group_spare.toml --release -j 4``, 24 minutes)::

    SIGNOFF PASS pdu_group_spare: 30 passed; not applicable: antenna, rebuilt, levels, faults

and ``make`` wrote the partition's 1.1 hand-off views again, with a
manifest that names f1e9bbc.

The top's frozen build was in the late router passes of its ECO round (43
markers after the seventh) when this record was written,
so its kit update, its release 1.1 layout and every sign-off of the top
are still open. At this machine's speed the chain from an empty folder to
the top's 1.1 release bars takes about 12 hours: about 1 h 50 min
for the partition, 4 h 30 min for the top's frozen build and, scaled from
make-signoff-2, about 2 h 40 min for the top's kit update, 1 h 15 min for
its spare stage and 2 h for its 1.1 sign-off and release bars. On
make-signoff-2's machine the same chain takes about 7.5 hours.

make-signoff-3, taken up again
------------------------------

The session's stop ended make-signoff-3 in the last router passes of the
top's ECO round, but the build folder was kept. ``make signoff`` gained
restart points for this (``SIGNOFF_FROM``, in the driver's header). The
run was taken up at 07:57 in the same clone, pulled to 4b868b4, with
``make signoff SIGNOFF_FROM=top``. It kept the partition's 18 passed steps,
ran the partition's make stages again (2 seconds, every final database
unchanged) and started the top's ECO round from its beginning. Between
f1e9bbc and 4b868b4 only the driver, the Makefile's comments and the
formal proofs changed, so no stage or sign-off input differs.

The top's frozen build repeated release 1.0. Its ECO round again left
17,835 markers after the first pass and 3 at the end, the finishing script
removed the supply stacks at those 3, and the timing at the raised
capacitance was +67.05 ps setup at slow and +8.22 ps hold at fast, as in
make-signoff-1. The build ended at 09:35 (1 h 38 min for the ECO round and
the finish). Its sign-off then ran at 6 cores beside the kit update::

    SIGNOFF PASS dupion_pdu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

in 67 minutes, with ``runs/signoff.csv`` unchanged. The own checks gave
make-signoff-1's figures: flat timing ``func`` +67.1 ps setup at slow and
+8.2 ps hold at fast, ``shift`` +522.3 and +8.9 ps, 0 unannotated nets;
scan shift through 40 chains (1,289 shift cycles); SLVT share 12.35%; and
the floorplan check failing only on the pending top utilization
(``FAIL top logic utilization 34.48% is outside 52.0 +/- 2.0%``).

The top's kit update took 2 h 9 min at 8 threads, with kit-eco-top-1's
router counts (17,831 after the first pass, 1 at the end, one supply stack
removed) and timing (+65.80 ps setup at slow, +8.33 ps hold at fast).
Its sign-off ran at 6 cores beside the top's spare stage::

    SIGNOFF PASS dupion_pdu_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

in 64 minutes, with ``runs/signoff.csv`` unchanged. Its own checks gave
make-signoff-1's figures: 0 banned instances, the 8 macros where the frozen
build put them, SLVT share 9.55% and 10.69%, flat timing at the raised
capacitance ``func`` +65.8 ps setup at slow and +8.3 ps hold at fast,
``shift`` +520.3 and +10.8 ps with 0 unannotated nets, scan shift through
40 chains, and the floorplan check again failing only on the pending top
utilization (34.79%).

The top's spare stage started at 11:44 at 8 threads. It placed the same
30 groups as the trial (570 cells, 63.0 um2, the farthest logic cell
``u_header/u_tagger/_2078_`` 25.7 um from ``spare_x2_y4``). Its detailed
route left 443 markers after the first pass and 308 after the second, then
stopped on a pin with no access point::

    [ERROR DRT-1231] Pin u_header/e4_header\[26\]$_DFF_P_/SI does not have access point
    detailed_route, attempt 1: DRT-1231
    DRT-1231 on {u_header/e4_header\[26\]$_DFF_P_/SI}: wires removed from 59 nets

The router's retry, written for this error in the top's ECO round, took the
wires off the 59 nets around that pin and started the router again. The
second attempt went from 840 markers to 296 by its sixth pass and then
stayed at exactly 296 through the 64th, so the stage wrote its layout with
296 markers left::

    router violations: 296
    WARNING: 296 router violations left, see .../reports/spare.drc.rpt

All but the metal spacing pairs name a spare. On M2 there are 90 shorts
between a spare group's tie-low net and a kit-update net, 50 shorts between
a spare flop (``SDFHx1``) and a kit-update net, and 22 end-of-line and
spacing markers of the same kind, with 116 spacing markers between
kit-update nets on M1 and M2 around them; 25 of the 30 groups have at least
one. The markers point to the flop. ``SDFHx1`` has its ``D``, ``SE`` and
``SI`` pins and four obstruction rectangles on M2, and the stage puts it
into sites that only filler held, under M2 wiring of the kit update. For
example the short between ``u_ingress/_00753_`` and ``spare_x0_y3_SDFHx1_1``
at (19.939, 121.644)-(20.183, 121.662) lies on the flop's obstruction from
19.836 to 20.183 um, where the net runs on M2 to ``hold18798/A`` in the row
above. The incremental route kept such wires, and over 59 passes it did
not clear the shorts or reach the tie-low pins beside them. Why the
partition's stage, with the same mix, left 0 was not looked into.

The intended fix is for the top's stage to take the wires off every net
whose M1 to M3 shapes touch a spare's pin or obstruction shapes before the
incremental route, so the router routes those nets again around the
spares, as the retry does around a pin. A query written for it walks each
net's wire with ``dbWirePathItr`` from Tcl. On the top's spare layout it
found 33 nets in 396 s, but not the nets of the markers: the wire of
``u_ingress/_00753_`` that it returns has no M2 shape at the marker, so the
shape there is one that the path walk does not return, most likely a patch
that the router added. The query needs every wire shape before it can stand in the flow, so it
was not committed. Neither the Tcl nor the Python interface of this
OpenROAD offers ``dbWireShapeItr``, so that means the wire decoder. A
simpler way is a second router attempt that takes the wires off the
kit-update nets that the first attempt's markers name beside a spare, as
the retry does for DRT-1231. On the
partition's 1.1 layout it found 18 nets near spare shapes where the router
had left no marker, so its test is also stricter than the rules.

The finishing script then stopped on the first marker whose source is
a cell rather than a net, since it only removes supply stacks at
net-to-net markers::

    Error: spare_finish.tcl, 16 router report .../reports/spare.drc.rpt: source 'inst:spare_x0_y3_SDFHx1_1' is not a net

The top's release 1.1 layout, its sign-off, own checks, flat timing,
release bars and ``make handoff-spare`` are therefore still open. The
driver ended with 33 steps passed and 3 failed: the top's spare stage, and
the floorplan check of the top's frozen and kit update layouts on the
pending top utilization.

make-signoff-3, the top's spare routing
---------------------------------------

The top's spare stage was given a second router round at fbecf73: after a
first route of eight passes, every signal net that the markers name loses
its wires and the router runs again, up to three rounds. The run was taken
up again at 14:19 with ``make signoff SIGNOFF_FROM=last``, which kept the
33 passed steps and ran only the top's spare stage. It placed the same 30
groups. The first round went as before: 443 and 308 markers after its first
two passes, the same DRT-1231 on ``u_header/e4_header[26]$_DFF_P_/SI`` with
the wires of 59 nets taken off, then 840, 599, 611, 356, 323 and 296
(3,792 s). The second round took the wires off the 199 nets that those
markers name and ended at 296 again (1,015, 332, 329, 297 and then 296 for
four passes), and its 296 markers were the same 296, type, nets and box,
as the first round's. As far as its log shows, the router had not seen
the wires go: its ``Reading design`` message appears once in the session,
at its first run, and the trial below, in a new session, cleared the
markers. The third round was stopped at 16:04, after its first
pass (1,009 markers).

A trial script outside the flow, not committed, did the same on
make-signoff-3's 296-marker database in a new session: read the database,
take the filler out, start and end an incremental global route, take the
wires off the 199 nets and route. It left 719, 36, 33, 3, 3 and then 0
markers (2,274 s at 8 threads).

At 2d13e5d the stage runs each routing round in an OpenROAD session of its
own (``flow/dupion_pdu/spare.tcl``, section sessions): session 0 places the
spares and writes ``5_3_round0.odb``, round N reads the database that round
N-1 wrote, and the last round fills, writes and judges ``5_3_eco.odb``. The
first round now ends after two passes. The top's router-report reader is
tested on good and bad reports by ``make spare-markers-check`` (in CI),
which was seen to fail on a reader that keeps the supply nets and on one
that reads the sources as a Tcl list.

The run was taken up again at 16:06 with ``SIGNOFF_FROM=last``. The spare
stage placed the same 30 groups (570 cells, 63.0 um2, farthest logic cell
25.7 um). Round 1 gave 443 and 308 markers, the same DRT-1231 and retry,
then 840, 599 and 611 (2,839 s). Round 2 took the wires off the 207 nets
that those markers name and gave 754, 41, 36, 2, 2 and 0 markers
(1,513 s). The stage's judgement at the raised capacitance::

    corner    setup_wns    setup_tns   hold_wns     hold_tns
    slow          65.34         0.00      23.91         0.00
    fast         310.89         0.00       8.81         0.00
    after spare cells, extracted, raised capacitance: design rule violations slew 0 capacitance 0 fanout 0

The 9,999 macros, partitions and pins were unchanged, the finishing script
found 0 router markers and removed no supply stack, and the layout holds
55,761 cells (55,191 and the 570 spares) at a cell area of 7,288.3 um2. The
stage and its finish took 1 h 19 min. ``runs/dupion_pdu_spare_map.png``
shows the 30 groups (red) along the spine, its east arm and the channels;
``scripts/spare_map.py`` drew it from ``build/spare/dupion_pdu/6_final.odb``.

The top's 1.1 sign-off ran at 8 cores once the stage was finished::

    SIGNOFF PASS dupion_pdu_spare: 30 passed; not applicable: antenna, rebuilt, faults, record

in 30 minutes, and ``--record`` wrote its 16 figures to
``runs/signoff.csv`` (setup +65.34 ps at SS, hold +8.81 ps at FF, cell area
7,144.77 um2, 228.01 mW). Its own checks then passed: 0 banned instances of
812,656; the 8 macros where the kit update put them; scan shift through 40
chains (1,289 shift cycles); SLVT share 10.58% of 55,761 cells, no SLVT
flop; and flat timing on the sign-off's netlists and parasitics, ``func``
+65.3 ps setup at slow and +8.8 ps hold at fast, ``shift`` +520.3 and
+10.7 ps, 0 unannotated nets. The floorplan check failed only on the
pending top utilization, 35.08% on this layout (34.79% on the kit
update's). The driver ended with 38 passed and 3 failed, the three top
floorplan checks.

Worst paths of the top
~~~~~~~~~~~~~~~~~~~~~~

``runs/dupion_pdu/release_1_1_worst_paths.txt`` holds the worst path of
each check of the top's 1.1 sign-off. ``scripts/path_excerpts.py`` took
the first path of each report until f267e8e, which at the top, whose
reports hold one section a path group, was the first group's and not the
worst; it now takes the path with the least slack. Its partition file is
the same when written again from make-signoff-3's partition run.

- ``func`` setup at SS, +65.3 ps: ``u_ingress/read_pointer`` drives about
  100 loads through three buffer levels into the parser's port-select
  logic, 13 cells deep, to ``u_header/e1_port_select[5]``. The read
  pointer's fanout and the depth of the port select bound it; it is the
  kit update's path (+65.8 ps there), and no spare is on it.
- ``func`` hold at FF, +8.8 ps: ``u_header/u_tagger/last_row[50]`` to a
  register file's ``wdata_in[21]``, against the SRAM model's 50 ps hold
  time. That hold time and the ECO round's hold margin bound it.
- ``shift`` setup at SS, +520.3 ps: ``rst_n`` to the core reset
  synchronizer's first stage under its 588 ps ``set_max_delay``
  (Constraints), which bounds it; every clocked path has more at the
  100 MHz shift clock.
- ``shift`` hold at FF, +8.8 ps: the same path and figure as in ``func``,
  since the register file's write path is timed alike in both modes.

After the run, at the commit after d636872, the comments of the top's
``spare.tcl`` and ``spare_settings.tcl`` were corrected: they had said
that two more rounds in one session ended at 296 (the third was stopped)
and that the 296 markers lay under kept wires (not shown). No command
changed, but the stage's content stamp did, so the next ``make`` runs the
top's spare stage again; make-signoff-3's figures are from 2d13e5d.

Release bars and hand-off views of the top
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make handoff-spare`` ran in the same clone at 2d13e5d beside the
sign-off and wrote the top's 1.1 views against the partition's 1.1 views
of f1e9bbc (GDS, LEF, Liberty for SS, TT and FF, netlist, SPEF, SDC for
``func`` and ``shift``, and the manifest). Once the top's record was
committed (f267e8e) and the clone pulled to it, its release bars ran at
14 cores::

    signoff run signoff/dupion_pdu_spare.toml --release -j 14 --out build/signoff/release-dupion_pdu_spare
    SIGNOFF PASS dupion_pdu_spare: 31 passed; not applicable: antenna, rebuilt, faults

in 32 minutes, the ``record`` check passing 18 of 18 items against the
committed figures. With the partition's release bars of make-signoff-3
(PASS, 30 checks, at f1e9bbc), both levels of release 1.1 have SIGNOFF
PASS with their spares in place, 0 start cells moved, 0 banned instances,
their release bars passed and their hand-off views built by make.
Release 1.1 is made from make-signoff-3.
