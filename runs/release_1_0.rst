Release 1.0
===========

Release 1.0 rests on the runs of commit 57234cd. The commit that states the
release changes only records and the README. Every figure of the README's
targets is from make-signoff-1, which is ``make signoff`` in a fresh clone
with an empty build folder. It started at commit 2778b06 and was carried to
57234cd over three sessions, and no commit in between changes an input of
any stage. Both levels, frozen and kit update, are signed off from this one
run. The kit update is each level's ECO build at 10% more M1-M7
capacitance. The sessions are described in the record Clean make signoff,
first run.

How the run went
----------------

The stages and the partition's sign-offs ran inside ``make signoff``. In
the last session the top's sign-offs, own checks and kit update ran by hand
with the script's own commands, at its thread counts. The one exception is
the kit update's sign-off, which ran at 7 cores in place of 14 so that its
release bars could run beside it. The release bars
(``signoff run ... --release``) then ran in the same clone on the same
layouts. The partition's release bars ran in the clone in its first
session.

.. list-table::
   :header-rows: 1

   * - Build
     - Sign-off (``--record``)
     - Release bars
     - Own checks on the final layout
   * - partition, frozen
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 29 checks
     - floorplan check, scan shift through 8 chains, four-state reset, SLVT
       16.08%
   * - partition, kit update
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 30 checks
     - 0 banned instances, macros unmoved, floorplan check, scan shift, SLVT
       9.55%
   * - top, frozen
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 30 checks
     - flat timing in ``func`` and ``shift`` at slow and fast, scan shift
       through 40 chains, SLVT 12.35%, and the floorplan check, which fails
       only the top's logic utilization, 34.48% (pending)
   * - top, kit update
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 31 checks
     - flat timing at the raised capacitance, 0 banned instances, macros
       unmoved, scan shift through 40 chains, SLVT 10.69%, and the floorplan
       check, which fails only the top's logic utilization, 34.79% (pending)

The verdict lines of the ``--record`` runs and of the release bars, as the
record Clean make signoff, first run quotes them::

    SIGNOFF PASS pdu_group: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS pdu_group_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS dupion_pdu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS dupion_pdu_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

    SIGNOFF PASS pdu_group: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS pdu_group_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS dupion_pdu: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS dupion_pdu_eco: 31 passed; not applicable: antenna, rebuilt, faults

Every sign-off wrote figures equal to the record in ``runs/signoff.csv``,
so the record is unchanged. The run took about 15 hours of machine time
over its three sessions:

.. list-table::
   :header-rows: 1

   * - Steps
     - Beside them
     - Time
   * - the partition and its kit update
     - the top's synthesis to clock tree
     - 4 h 41 min
   * - the top's route stage, ECO round and finish
     - the partition's sign-offs
     - 5 h 29 min
   * - the top's kit update
     - the top's sign-off and its release bars
     - 3 h 28 min
   * - the kit update's sign-off, at 7 cores
     - its release bars, at 7 cores
     - 1 h 44 min

Same layouts as the earlier builds
----------------------------------

Each layout of make-signoff-1 is byte for byte the one that an earlier
build made from the same scripts, and its sign-off runs wrote the same
figures as those layouts' earlier sign-offs. Each figure of the README's
targets is therefore also that of the earlier run named here.

.. list-table::
   :header-rows: 1

   * - Build
     - Earlier layout
     - Earlier sign-off and flat timing
   * - partition, frozen
     - eco-4
     - signoff-4
   * - partition, kit update
     - kit-eco-1
     - signoff-kit-1
   * - top, frozen
     - finish-4 (route-5, eco-5, finish-4, all by make)
     - signoff-4, flat-4
   * - top, kit update
     - kit-eco-top-1
     - signoff-kit-top-1, flat-eco-1

The mutant figures are those of mutants-tb and function-tb as well, and CI
runs the coverage and mutant checks too.

Targets
-------

The README gives each target's figure. Where each comes from, and the
detail behind it:

.. list-table::
   :header-rows: 1

   * - Target
     - Source in make-signoff-1
     - Detail
   * - Core clock, setup, and hold
     - the four sign-offs and both flat timing runs
     - The top's hold figures (+8.2 ps frozen, +8.3 ps kit update) are at
       FF.
   * - Throughput
     - the sign-offs, bench ``test=workload``
     - --
   * - Header latency, release to reclaimable
     - the sign-offs, bench ``test=latency``
     - --
   * - Utilization, partition
     - the sign-offs and floorplan checks (as signoff-4)
     - 53.65% is the routed figure. The kit update keeps the floorplan.
   * - Utilization, top logic
     - the floorplan checks (as on finish-4 and kit-eco-top-1), with util1,
       util2 and util3
     - 34.48% routed is open. Attempts 1 and 2 missed, and attempt 3
       reached 51.2% at global route with clock slew over the limit. The kit
       update keeps the floorplan (34.79%).
   * - Channels between partitions
     - the floorplan checks
     - The kit update keeps the floorplan.
   * - SLVT share
     - the SLVT script on the final layouts
     - --
   * - Static IR drop, clock slew at register pins, signal slew
     - the sign-offs
     - 0 pins are over the signal slew limits at both levels. The top's
       worst signal slew is 276.9 ps against 320 ps at SS, and 288.3 ps in
       the kit update.
   * - Router markers
     - the builds and sign-offs (as signoff-4 of both levels, kit-eco-1 and
       signoff-kit-top-1)
     - eco-5 left 3 markers against supply via stack pads, and finish-4
       removed those 3 stacks. The kit update's reroute left 1, and its
       stack was removed.
   * - Banned instances
     - ``count_banned`` on the final layouts
     - The frozen layouts hold 2,512 (partition) and 4,312 (top).
   * - Cells
     - the sign-offs (layouts as eco-4 and finish-4, kit-eco-1 and
       kit-eco-top-1)
     - --
   * - Coverage
     - the sign-offs, and CI
     - The kit update has the same RTL.
   * - Mutants
     - the sign-offs (as mutants-tb and function-tb), and CI
     - The testbench catches 28 of 30 of the top's mutants and 20 of 20
       control, and 30 and 20 of the partition's. The top's 2 survivors change only a bank credit test, which a
       proof of the arbiter (``make formal-credit``) shows cannot change
       its outputs after a reset (specification, section Verification).
       The kit update has the same RTL.

Closed
------

The specification, interface, integration notes, the review table with
every finding covered, and the protocol models (``make model``) are done.
The RTL of every unit is at full size and frozen with the outlines of both
levels (specification, section RTL freeze). The testbench is written from
the specification and has 12 runs, all passing. Mutants and coverage of
both levels run in CI.

The partition is signed off with SIGNOFF PASS in make-signoff-1, as before
in signoff-4 (28 checks). Its own checks pass on the final layout
(floorplan, scan shift through its 8 chains, SLVT share, four-state reset).

The partition's kit-update ECO is signed off with SIGNOFF PASS in
make-signoff-1, as before in signoff-kit-1 (29 checks), at 10% more M1-M7
capacitance. It has 0 banned instances (2,512 in the frozen layout), its
pins, pin order and outline are unchanged and its macros are unmoved. The
floorplan check, scan shift and SLVT share pass on its layout.

The top is signed off with SIGNOFF PASS in make-signoff-1, as before in its
signoff-4 (29 checks), on the layout of its second build through its ECO
round (route-5, eco-5, finish-4, all by make). The ECO round's 20-pass
reroute left 3 markers, each a signal wire against the pad of a supply via
stack. The finishing stage removes those 3 of the 14,695 stacks (Top ECO
round and make-built final layout). Its first and final sign-offs compare
as follows:

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-1 (finish-1)
     - signoff-4 and make-signoff-1 (finish-4)
   * - setup, ps
     - +46.6
     - +67.1
   * - hold, ps
     - +0.6
     - +8.2
   * - router markers
     - 5
     - 0
   * - signal pins over the slew limit
     - 101
     - 0
   * - static IR drop, against the top's 1.4% share
     - 2.55% and 2.01%
     - 0.94% and 0.82%

Global route has 0 overflows, and every partition clock pin is within 28 ps
of the register mean at every corner. Flat timing passes in ``func`` and
``shift`` at slow and fast (flat-4 gives +67.1 ps setup at SS, +8.2 ps hold
at FF and 0 unannotated nets). Scan shift passes through all 40 chains, and
the SLVT share is 12.35%.

The top's kit-update ECO is signed off with SIGNOFF PASS in make-signoff-1,
as before in signoff-kit-top-1 (30 checks), at 10% more M1-M7 capacitance
against the partition's kit-update views. It has 0 banned instances (4,312
in the frozen layout), its ports, pins, pin order and outline are unchanged
and its macros are unmoved. Flat timing at the raised capacitance
(flat-eco-1), scan shift through 40 chains and the SLVT share pass on its
layout, and the floorplan check fails only the top's logic utilization
(Kit update ECO of the top, first run).

Hand-off views and CI
---------------------

``make handoff`` built the hand-off views of all four builds in
make-signoff-1's clone at commit 57234cd from its final layouts (42 min at
2 threads). The manifests name that commit.

``make test`` was run in a clean clone of commit 57234cd with an empty
environment (``env -i`` with PATH and an empty HOME only). It passed 9 of 9
in 25 minutes, beside a top detailed route at 8 threads and a top sign-off
at 6 cores.

Thread plan of make signoff
---------------------------

In the ``make signoff`` of this release, the partition's sign-off and kit
update run beside the top's build, and the top's sign-off beside its kit
update. The whole run takes about 13 hours of machine time, outside CI.
At this release ``make release`` applied the release bars of both levels,
frozen and kit update, on the layouts that ``make signoff`` built, once its
record is committed.

Open items
----------

The top's logic utilization is 34.48% against 52% (34.79% on the
kit-update layout), the one row of ``signoff/pending``. Attempts 1 and 2
missed. Attempt 3 (rows kept everywhere, logic placed in a 52%-sized
region) reached 51.17% at global route with timing and routing met, but
its register clock slew read 105 ps at SS and 100 ps at FF against 60 ps
at typical, so it was not taken into the flow (Top closure trials to
global route). The release bars pass with it, since the sign-off does not
judge this figure. The project's floorplan check fails on it at both top
builds.

make-signoff-1 is one clean run, but not one uninterrupted invocation.
``make signoff`` was invoked twice, across the stops between sessions, and
the top's last steps ran by hand with the script's commands (Clean make
signoff, first run). No run has yet gone from an empty build folder to the
end in one invocation, which takes about 13 hours.

The sign-off's ``lvs`` check traces the GDS's metal and vias to the cells'
pins. The kit has no LVS deck, so no device was extracted (the sign-off's
own note). Its ``equiv`` check compares the top only with ``scan_en`` = 0.

The top's two surviving mutants change only a bank credit test. The
arbiter proof (``make formal-credit``) shows that they cannot change its
outputs after a reset under one written assumption about done reports,
which it does not prove (specification, section Verification).

Every SRAM figure rests on the kit's typical-only SRAM models and is an
estimate.
