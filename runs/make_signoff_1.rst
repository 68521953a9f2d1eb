Clean make signoff, first run
=============================

``make signoff`` runs in a fresh clone with an empty build folder
(make-signoff-1). It started at commit 2778b06 and is resumed by make at
its stage databases, since the whole run takes longer than one working
session on this machine. Every stage that had ended by the session's stop
was kept. The one that was stopped reruns from its inputs.

Plan of the run
---------------

The partition is built first, with the top's synthesis beside it. Then the
partition's sign-off, own checks and kit update run at 4 threads beside the
top's build at 11. The top's sign-off and its kit update come after, alone
at 14 threads, because a top detailed route takes 31 to 36 GB of the
machine's 47 GB. The partition's floorplan, placement, clock tree, route and
finishing stages set 4 threads in their own scripts.

First session
-------------

.. list-table::
   :header-rows: 1

   * - Step
     - Threads
     - Time
     - Result
   * - top synthesis
     - 2
     - 3 min
     - pass
   * - partition, synthesis to clock tree
     - 12 in synthesis, then 4
     - 9 min
     - pass
   * - partition route stage
     - 4
     - 2 h 13 min
     - 0 router markers
   * - partition ECO round
     - 12
     - 31 min
     - pass
   * - partition finish
     - 4
     - 1 min
     - GDS written
   * - partition sign-off, own checks
     - 4
     - --
     - sign-off refused (see below); floorplan check, scan shift and
       four-state reset pass
   * - partition views, top floorplan and placement
     - 11
     - 17 min
     - pass
   * - top clock tree
     - 11
     - 26 min
     - pass
   * - top route stage
     - 11
     - --
     - stopped at its start
   * - partition kit update: ECO, finish, views
     - 4
     - 1 h 43 min
     - 0 banned instances, macros unmoved, floorplan check passes
   * - partition kit update's sign-off, by hand as below
     - 10
     - 14 min
     - SIGNOFF PASS, 29 checks
   * - partition kit update's release bars
     - 12
     - 11 min
     - SIGNOFF PASS, 30 checks

The sign-off steps failed at once. The first version of the script asked
for the release bars and the record in one run, and the sign-off command
refuses that::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

Commit 82bf894 fixes it. ``make signoff`` now writes the record in each
sign-off run, and ``make release`` applies the release bars afterwards. It
changes no input of any stage, so the clone was moved to that commit and the
stages already built stay valid. The partition's sign-off was then run in
the clone with the command that ``make signoff`` now uses, at 2 cores
(58 min)::

    SIGNOFF PASS pdu_group: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures are the ones already in ``runs/signoff.csv`` (setup +24.8 ps,
hold +6.75 ps, IR 0.232%), so the record it wrote left the file unchanged.
``make signoff`` runs this step again when it resumes. The partition's
release bars then passed in the clone on the same layout (8 cores,
14 min)::

    SIGNOFF PASS pdu_group: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The kit update's partition was signed off in the clone in the same way,
with its record left unchanged, and its release bars passed::

    SIGNOFF PASS pdu_group_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS pdu_group_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The first invocation of ``make signoff`` ended after 4 h 41 min with 10
steps passed and 3 failed: the two refused sign-off runs and the stopped
top build. Its logs are kept in the clone's build folder.

The top's route stage was stopped when it started. It could not have ended
before the session's stop, and with the partition's kit update and two
sign-off runs beside it the machine would have run out of memory.

Second session
--------------

The clone was moved to 338d47f, which changes only records and the
README, and ``make signoff`` was invoked again. make found the partition's
stages, its views and its kit update up to date and resumed the top at its
route stage. The partition's sign-off runs and own checks ran again beside
the top's build, as the script plans them.

.. list-table::
   :header-rows: 1

   * - Step
     - Threads
     - Time
     - Result
   * - partition and kit update, make
     - --
     - 4 s
     - up to date
   * - partition sign-off, ``--record``
     - 4
     - 29 min
     - SIGNOFF PASS, 28 checks, record unchanged
   * - partition floorplan check, scan shift, four-state reset
     - 1
     - 2 min
     - pass
   * - kit update's partition sign-off, ``--record``
     - 4
     - 37 min
     - SIGNOFF PASS, 29 checks, record unchanged
   * - kit update's partition: banned count, macros, floorplan check, scan
       shift
     - 1
     - 1 min
     - pass (0 banned instances, 0 of 6 macros moved)
   * - top route stage
     - 11
     - 2 h 47 min
     - 11 passes, 6 markers left for the ECO round
   * - top ECO round
     - 11
     - 2 h 31 min
     - 20-pass reroute, 3 markers left
   * - top finish
     - 11
     - 11 min
     - GDS written, the 3 marked supply stacks removed
   * - top sign-off, ``--record``
     - 14
     - --
     - stopped at the session's end, an hour short of its end

The top's route, ECO and final databases, DEF and netlist are identical to
those of route-5, eco-5 and finish-4, which the top's signoff-4 signed off.
The router's marker counts after each pass match too (17,762 after the
first pass of the route stage, 17,835 after the first pass of the ECO
round's reroute). The top's GDS differs only in the time stamps of its
library record and its 197 structure records, and its SPEF files only in
the ``*DATE`` line.

The partition's steps passed in this invocation of ``make signoff`` itself,
so the results file of the run now holds every partition step as a pass.
The stop of the session ends the top's sign-off. After this session the
script runs the top's sign-off and own checks at 6 cores beside the top's
kit update at 8 threads, in place of one after the other at 14, which
saves about an hour. The kit update's first build ran the same way
(kit-eco-top-1 beside a sign-off run). The change touches no stage input.
The remaining steps run with the script's commands from the top's
sign-off on.

Three of the top's own checks need only its final database, so they were
run by hand in the clone after the sign-off was stopped, with the script's
commands:

.. list-table::
   :header-rows: 1

   * - Check
     - Time
     - Result
   * - floorplan check, ``make check-floorplan-dupion_pdu``
     - 1 min
     - fails only on the top's logic utilization, 34.48% against 52%
       (the row in the pending list)
   * - scan shift, ``make scan-dupion_pdu``
     - 11 min
     - ``SCAN PASS 40 chains, 1289 shift cycles``
   * - SLVT share, ``make slvt-share``
     - 1 min
     - partition 16.08%, top 12.35%, no SLVT sequential instance

Flat timing needs the top sign-off's parasitics, so in this session it did
not run on this build. It ran in the third session.

Third session
-------------

The clone was moved to 57234cd, which changes only records, the README and
the script's thread plan. The top's remaining steps were then run in the
clone with the script's own commands, in the script's order and at its
thread counts (except the kit update's sign-off, at 7 cores in place of 14,
so that its release bars could run beside it), in place of a third invocation of ``make signoff``, which
would first have run the partition's two sign-offs again for about 70
minutes. The top's sign-off ran at 6 cores beside the top's kit update at 8
threads, as the script plans them.

.. list-table::
   :header-rows: 1

   * - Step
     - Threads
     - Time
     - Result
   * - top sign-off, ``signoff run signoff/dupion_pdu.toml -j 6 --record``
     - 6
     - 95 min
     - SIGNOFF PASS, 29 checks, record unchanged
   * - top flat timing, ``make flat-timing``
     - 4, two corners at a time
     - 6 min
     - PASS: ``func`` +67.1 ps setup at slow, +8.2 ps hold at fast;
       ``shift`` +522.3 ps and +8.9 ps; 0 unannotated nets
   * - top kit update, ``make finish-kit-dupion_pdu NUM_CORES=8``
     - 8
     - 3 h 28 min
     - 4,312 banned instances swapped to 0, 32 slew and 18 hold
       buffers, 20-pass reroute left 1 marker and the finishing stage
       removed its supply stack
   * - kit update's top sign-off, ``signoff run signoff/dupion_pdu_eco.toml -j 7 --record``
     - 7
     - 1 h 44 min
     - SIGNOFF PASS, 30 checks, record unchanged
   * - kit update's top: banned count, macro comparison
     - 1
     - 1 min
     - ``count_banned dupion_pdu: PASS (0 banned instances of 814243)``;
       ``compare_macros: PASS (8 macros in the start, 0 differ)``
   * - kit update's top floorplan check
     - 1
     - 1 min
     - fails only on the top's logic utilization, 34.79% against 52%
       (the row in the pending list)
   * - kit update's top scan shift
     - 1
     - 11 min
     - ``SCAN PASS 40 chains, 1289 shift cycles``
   * - kit update's SLVT share
     - 1
     - 1 min
     - partition 9.55%, top 10.69%, no SLVT sequential instance
   * - kit update's flat timing, the script's ``flat-timing-eco`` command
     - 4, two corners at a time
     - 6 min
     - PASS: ``func`` +65.8 ps setup at slow, +8.3 ps hold at fast;
       ``shift`` +520.3 ps and +10.8 ps; 0 unannotated nets

The top's sign-off line::

    SIGNOFF PASS dupion_pdu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Its figures equal the record in ``runs/signoff.csv`` (setup +67.1 ps, hold
+8.2 ps, power 226.48 mW, 53,584 timed endpoints), so the record it wrote
left the file unchanged. The top's floorplan check, scan shift and SLVT
share ran in the second session on the same final database.

The kit update's top sign-off line::

    SIGNOFF PASS dupion_pdu_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

Its figures equal the record too (setup +65.8 ps, hold +8.3 ps, power
228.0 mW). The kit update's top ECO, final database, DEF and netlist are
identical, byte for byte, to kit-eco-top-1's, and the router's marker
count after each pass of the reroute matches it (17,831 after the first,
1 after the last).

Release bars and hand-off views
-------------------------------

The top's release bars ran in the same clone on the same layouts, each with
its own output folder. The frozen top's ran beside the kit update's ECO,
the kit update's beside its ``--record`` run, which wrote the same figures
as the record it was compared with:

.. list-table::
   :header-rows: 1

   * - Command
     - Cores, time
     - Verdict
   * - ``signoff run signoff/dupion_pdu.toml --release -j 6 --out build/signoff/release-dupion_pdu``
     - 6, 100 min
     - ``SIGNOFF PASS dupion_pdu: 30 passed; not applicable: frozen, antenna, rebuilt, faults``
   * - ``signoff run signoff/dupion_pdu_eco.toml --release -j 7 --out build/signoff/release-dupion_pdu_eco``
     - 7, 104 min
     - ``SIGNOFF PASS dupion_pdu_eco: 31 passed; not applicable: antenna, rebuilt, faults``

With the partition's two release bars from the first session, all four
builds of make-signoff-1 pass their release bars. ``make handoff`` then
wrote the hand-off views of all four builds in the clone (42 min at 2
threads). Their netlists, LEF, Liberty and SDC equal those that the working
build wrote from the same layouts. The GDS files differ only in their time
stamps, and the SPEF files only in the ``*DATE`` line.

Memory: the frozen top's release bars, the top's kit-update reroute and a CI run
in a clean clone left 2.1 GB of the machine's 47 GB free at the worst
minute (14:11), so the side runs were given a higher out-of-memory score
than the reroute.

Same layouts as the earlier builds
----------------------------------

Each database of the run so far is identical, byte for byte, to the one
that the earlier builds made from the same scripts: the partition's route,
ECO and final databases, its DEF and netlist, its three timing views and
LEF, its kit update's ECO and final databases, DEF and netlist, and the
top's netlist, floorplan, placement and clock tree. The partition's ECO
round ran at 12 threads here and at 4 before, its kit update at 4 here and
at 8 before, and the top's clock tree at 11 here and at 8 before, so the
result does not depend on the thread count. The partition's GDS differs only in the time stamps of its
library record and its 129 structure records.

Release bars of the kit-update builds
-------------------------------------

While the clean run went on, the release bars of both kit-update builds
ran from a clean clone of 2778b06 whose build folder was a link to the
working build, on the layouts that signoff-kit-1 and signoff-kit-top-1
signed off. Both pass:

.. list-table::
   :header-rows: 1

   * - Run
     - Command
     - Cores, time
     - Verdict
   * - release-trial-3
     - ``signoff run signoff/dupion_pdu_eco.toml --release``
     - 3, 198 min
     - SIGNOFF PASS, 31 checks
   * - release-trial-4
     - ``signoff run signoff/pdu_group_eco.toml --release``
     - 3, 41 min
     - SIGNOFF PASS, 30 checks
