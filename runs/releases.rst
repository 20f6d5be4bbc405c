.. ===========================================================================
.. releases.rst : earlier releases, as each was signed off
.. ===========================================================================

===========================
idabel-cfe earlier releases
===========================

Each earlier release stays buildable, and ``make signoff`` with
``SIGNOFF_RELEASE`` set to its number repeats its sign-off sequence. The
final DEFs and netlists of Releases 1.1 to 1.5 are compared with their
recorded checksums (``runs/reports/release_checksums.md5``) by every run of
``make signoff`` for Release 1.6, those of Releases 1.1 to 1.4
(``runs/reports/release_checksums_1.4.md5``) by Release 1.5's sequence,
those of Releases 1.1 to 1.3
(``runs/reports/release_checksums_1.3.md5``) by Release 1.4's sequence, and
those of Releases 1.1 and 1.2 (``runs/reports/release_checksums_1.2.md5``)
by Release 1.3's sequence. The sections below keep what the README
said of each release when it was current; the runs named are in
``runs/index.rst``.

1. Release 1.5
==============


This is Release 1.5, a metal-only functional fix (ECO 4) of Release 1.4 at
both grades. A port that is shifted in the first cycle in which the
protocol in use is not 10GBASE-R now owes one error block when a frame is
open or its held half continues one (interface specification, sections
3.5.2 and 3.7). The fix is made with Release 1.4's spare gates: five a port
(AO21, INV, AND2, AOI22, and an INV or a BUFx2), 10 spares in the 1.35 GHz
partition and 10 in the 1.5 GHz partition. No cell is added, removed, moved
or resized, and fill stays, so each grade is a drop-in for the same grade of
Release 1.4. The masks that change are M2 to M5 and V1 to V4 of the
partition, and so of the top's GDS; no base layer changes, and the top's
own layout (DEF) is Release 1.4's file. The stage is in ``flow/eco4``
(design specification, section 16).

What was run for this release (run R43 in ``runs/index.rst``) is listed
below. It was run in the working build, step by step, and not as one
``make signoff`` from a fresh clone, which was not run.

- The sign-off runs of both ECO 4 partitions were started with
  ``--record`` in the working build. Every group that had reported before
  the end of the session passed (21 groups at 1.35 GHz, among them frozen,
  equiv, rtl, slack, electrical, lvs and macros), but the runs had not
  finished their bench, gate-level, power and IR groups, so neither
  partition is signed off. An earlier pair of these runs, side by side, had
  its compiles killed for memory. The tops' sign-off runs were not made.

- Own checks pass on both grades' ECO 4 partitions: the spare check with
  the file of used spares, and the same check seen to fail with a used
  spare left off the file; floorplan and scan; equivalence of each final
  netlist with the patched RTL (EQUIVALENT at both grades); the stage's
  frozen figures (cells 0, nets rerouted 32 and 31 against a goal of 60);
  the mask lists (8 metal layers a level, no base layer).
- Not run for this release: the flat timing, scan shift, four-state run,
  routed read latency, targets, notch and early sign-off checks on the ECO 4
  layouts, the hand-off views, the drop-in check, the mutant draws, and the
  rebuild of Releases 1.1 to 1.4 against their 28 checksums. They are in
  ``make signoff`` (Release 1.5), which was not run.
- The bench's changed-behaviour cases (inside ``eco2_breaks``) fail on
  Release 1.4's RTL with 18 lines and pass on Release 1.5 (R43). The four
  same-cycle regressions of the plan are not written.
- ``make check`` (the CI test command) runs the ECO 4 stages, checks and
  bench runs beside those of the earlier releases. A trial of ``.ci/run``
  in a fresh clone of commit 9d2c5b5 with an empty home folder passed 95
  steps, none failed, in 1,704 s (28.4 min). CI no longer runs the bench
  runs of Releases 1.1 to 1.4, which their releases' sign-offs run.

Targets
-------

The targets and the figures of both grades of Release 1.5 are listed in the
table below, from run R43 (the ECO 4 stage of commit af48495, whose scripts
are unchanged at this commit, and the partitions' sign-off
runs in the working build). Timing is at SS with 5% OCV and 22 ps setup
uncertainty, and hold at SS and FF with 8 ps, in modes ``func`` and
``shift``. The top's figures are the top stage's timing with the new
partition views, since the tops' sign-off runs were not made for this
release; their layout is Release 1.4's, whose figures (R42) are kept in
``runs/releases.rst``.

======================================  ==============  =========================  =========================
Target                                  Limit           1.35 GHz grade             1.5 GHz grade
======================================  ==============  =========================  =========================
core clock                              grade period    740 ps                     666.6 ps
sign-off, ``cfe_part``                  SIGNOFF PASS    not finished               not finished
sign-off, ``cfe_top``                   SIGNOFF PASS    not run                    not run
setup and hold, partition, sign-off     0 or more       not finished               not finished
setup and hold, partition, stage        0 or more       +31.5 ps, +7.0 ps          +1.5 ps, +9.8 ps
setup and hold, top, stage with views   0 or more       +74.4 ps, +5.3 ps          +31.8 ps, +5.5 ps
power, partition (estimate)             --              not finished               not finished
IR drop, partition, VDD and VSS         0.5% per rail   not finished               not finished
IR drop, top, VDD and VSS               2.5% per rail   not run                    not run
spares used, partition                  --              10                         10
cells added, removed, moved, resized    0 (16.4)        0, 0, 0, 0                 0, 0, 0, 0
nets rerouted, partition                at most 60      32 (stage's DEF count)     31 (stage's DEF count)
masks changed                           no base layer   M2 to M5, V1 to V4         M2 to M5, V1 to V4
shortest Ethernet gap at the mapper     at least 5      not read                   not read
read latency, routed netlists           same on all     not run                    not run
======================================  ==============  =========================  =========================

The top's VSS drop at 1.5 GHz was 2.48% of 2.5% in Release 1.4. The fix
adds five LVT gates' switching to a port and no cell, so the change is
expected to be far below the rounding of that figure, but the top's IR run
was not made for Release 1.5.

Open items
----------

Release 1.5 is not signed off as a whole. ``signoff/pending`` is empty: no
check failed, but these were not run. The items below say what is open;
each has its detail in the record or section named.

- The tops' sign-off runs of both grades, the flat timing, scan shift,
  four-state run, routed read latency, targets, notch, early sign-off, the
  drop-in check, the hand-off views and the rebuild of Releases 1.1 to 1.4
  against their 28 checksums were not run for Release 1.5. ``make signoff``
  from a fresh clone, which runs them all, was not run (R43).
- The 1.5 GHz partition has +1.5 ps of setup at SS on the stage's timing,
  on the write data path of port 1 through the fix (design specification,
  16.3).
- The four same-cycle regressions of the bench plan (drop, lock loss, error
  block already owed, core reset) are not written, and the mutant draws on
  the ECO 4 configurations were not run (R43).
- The failing proof of Release 1.4's netlist against the patched RTL ends
  INCONCLUSIVE, not NOT EQUIVALENT (design review, MF6).
- A bench or gate-level compile of the ECO 4 sources takes about 11 GB,
  and one sign-off run compiles up to its job count at once, so two
  partition sign-offs side by side were killed for memory on the 47 GB
  machine (R43). Sign-off runs of ECO 4 configurations should run one at a
  time with ``SIGNOFF_JOBS`` at 4 or less.
- CI no longer runs the bench runs of Releases 1.1 to 1.4; their sign-off
  sequences do (``make signoff SIGNOFF_RELEASE=1.4`` and earlier).
- Survivors 9 (a clock gate's test enable) and 93 (``captured_error`` of the
  APB slave) cannot be seen by a functional run (specification, 15.7).
- The sign-off command allows 12 bench runs, all used; new checks go into
  existing runs.
- Spare scan hops run up to about 31 um in a partition and 50 um at the
  top, and the partition's chains differ by 6 flops, 3 shift cycles a
  pattern (specification, 16.7).
- Margins carried from Release 1.4: the top's VSS drop at 1.5 GHz is 2.48%
  of 2.5%, and top hold is +3.9 ps and +4.0 ps (R42).
- The bench fails any block not in the encoder's canonical form, and the
  realigner loads ``held_*`` on a shifted-to-aligned change (R40).
- Power and IR drop count the specification's SRAM power on top of the
  macro's Liberty, so they are estimates on the high side.
- An FC client in link initialization overflows a mapper that waits for
  ``map_proto``; the mapper must drain from lock on (design review, EC4).
- A port enabled again while its closing error block waits at a full buffer
  leaves the drained cut frame unmarked (design review, EV6).
- The sign-off command's lock check reports N/A and passes where no lock
  folder is found beside the checkout; CI compares the lock only where it
  runs beside it.
- Releases 1.1 to 1.4 keep their own weaknesses (``runs/releases.rst``).

2. Release 1.4
==============

Release 1.4 is the base-layer release of Release 1.3 for production.
Both levels of both grades carry spare islands of 16 LVT cells (21 in each
partition, 80 in the top), so that a later functional fix can be made in
metal alone. Function, registers, outline, pins, pin order, bump plan,
partition placements, read latency and fill loop are unchanged, so each
grade is a drop-in for the same grade of Release 1.3. ECO 3 is a scripted
stage on each grade's routed Release 1.3 partition and top (design
specification, section 15).

``make signoff SIGNOFF_RECORD=--record`` was run in a fresh clone of commit
5b04b4b under the work folder, with an empty build folder (run R42 in
``runs/index.rst``; steps in ``runs/reports/make_signoff_eco3.txt``). Every
step passed, in 7,188 s:

- Releases 1.1 to 1.3 rebuild bit-identical: the 20 final DEFs and netlists
  of both levels and grades equal their recorded checksums.
- All four ECO 3 configurations sign off (check lines in
  ``runs/reports/cfe_*_eco3_signoff.txt``)::

     SIGNOFF PASS cfe_part_eco3: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
     SIGNOFF PASS cfe_top_eco3: 30 passed; not applicable: antenna, rebuilt, faults, record
     SIGNOFF PASS cfe_part_1500_eco3: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
     SIGNOFF PASS cfe_top_1500_eco3: 30 passed; not applicable: antenna, rebuilt, faults, record

- Own checks pass on both grades' ECO 3 layouts: the spare check of both
  levels and its planted faults, floorplan and scan (and its plain-flop
  fault), drop-in against Release 1.3, equivalence with the patched RTL,
  scan shift, four-state run, routed read latency (8 on all 16 ports), flat
  timing at SS and FF, targets, notch, early sign-off and the hand-off views
  with their spare inventories.
- ``make check`` (the CI test command) runs the ECO 3 stages, spare checks
  and faults, drop-in, equivalence, early sign-off and bench runs besides
  those of the earlier releases, with the two grades' chains side by side.
  A trial of ``.ci/run`` in a fresh clone of commit 0d4b4e2 with an empty
  home folder passed 85 steps, none failed, in 1,963 s (32.7 min), partly
  beside other runs; its longest group was then split (commit 1b3d55e), for
  about 25 min by the same step times.

Later commits change documents, reports and the grouping of CI only.

Its targets, as the README gave them:

The targets and the measured figures of both grades are listed in the
table below, from run R42 (commit 5b04b4b). Timing is at SS with 5% OCV
and 22 ps setup uncertainty, and hold at SS and FF with 8 ps, in modes
``func`` and ``shift``. Power and IR drop rest on the SRAM's typical-only
view and assumed power, so they are estimates.

======================================  ==============  =========================  =========================
Target                                  Limit           1.35 GHz grade             1.5 GHz grade
======================================  ==============  =========================  =========================
core clock                              grade period    740 ps, met                666.6 ps, met
sign-off, ``cfe_part`` and ``cfe_top``  SIGNOFF PASS    PASS, PASS (R42)           PASS, PASS (R42)
cells, partition (synthesized, final)   at most 15,000  9,504, 12,013              9,386, 12,093
cells, top (final)                      at most 35,000  25,304                     24,993
islands and spares, partition, top      section 15.3    21 and 336, 80 and 1,280   21 and 336, 80 and 1,280
SLVT share, partition and top           at most 32%     4.6%, 2.4%                 17.5%, 3.2%
setup and hold, partition, sign-off     0 or more       +38.3 ps, +8.2 ps          +25.5 ps, +7.7 ps
setup and hold, top, sign-off           0 or more       +77.6 ps, +3.9 ps          +25.7 ps, +4.0 ps
setup, flat, SS                         0 or more       +31.5 ps                   +13.5 ps
hold, flat, SS and FF                   0 or more       +22.8 ps, +5.3 ps          +11.5 ps, +5.3 ps
power, partition and top (estimate)     --              44.56 mW, 378.69 mW        49.30 mW, 419.44 mW
IR drop, partition, VDD and VSS         0.5% per rail   0.34%, 0.33%               0.36%, 0.36%
IR drop, top, VDD and VSS               2.5% per rail   1.92%, 2.24%               2.13%, 2.48%
partition utilization, floorplan check  80% after ECO   78.6%                      78.9%
read latency, routed netlists           same on all     8 on all 16 ports          8 on all 16 ports
shortest Ethernet gap at the mapper     at least 5      5 characters (bench)       5 characters (bench)
throughput, every channel               1 block/cycle   1000 per 1000 cycles       1000 per 1000 cycles
ECO 3 cells moved, removed, resized     0 (15.5)        0, 0, 0                    0, 0, 0
======================================  ==============  =========================  =========================

Slack and power come from the sign-off runs of R42; flat timing, utilization
and the stage's figures from the same build. Setup and hold are the worst of
both modes.

Its open items, as the README gave them:

Release 1.4 is signed off at both levels and grades (R42). ``signoff/pending`` is empty. The items below are not
failures of a check; each has its detail in the record or section named.

- Survivors 9 (a clock gate's test enable) and 93 (``captured_error`` of the
  APB slave) cannot be seen by a functional run (specification, 15.7).
- The sign-off command allows 12 bench runs, all used; new checks must go
  into existing runs (R41).
- Spare scan hops run up to about 31 um in a partition and 50 um at the
  top, and the partition's chains differ by 6 flops (design review, SP9).
- The bench fails any block not in the encoder's canonical form, and the
  realigner loads ``held_*`` on a shifted-to-aligned change (R40).
- Margins: the top's VSS drop at 1.5 GHz is 2.48% of 2.5%, and top hold is
  +3.9 ps and +4.0 ps (R42).
- Utilization is 78.6% and 78.9% after ECO 3, held to 80% (specification,
  15.3); the 62% target of the requirements is met at the floorplan.
- SLVT share of the 1.5 GHz partition is 17.5%, chosen by ECO 2's repair,
  and leaks 110 uW at SS (specification, 15.8).
- Power and IR drop count the specification's SRAM power on top of the
  macro's Liberty, so they are estimates on the high side.
- The release's partition equivalence job names no reset; the ECO jobs name
  ``core_rst_n`` (R38).
- A terminate in lanes 4 to 7 followed at once by a start has no pair type
  while shifted; no legal gap is that short (design review, EC8).
- A frame cut by a change of the protocol in use while shifted is not marked
  (interface specification, section 3.7).
- An FC client in link initialization overflows a mapper that waits for
  ``map_proto``; the mapper must drain from lock on (design review, EC4).
- A port enabled again while its closing error block waits at a full buffer
  leaves the drained cut frame unmarked (design review, EV6).
- The sign-off command's lock check reports N/A and passes where no lock
  folder is found beside the checkout; CI compares the lock only where it
  runs beside it.
- Releases 1.1 to 1.3 keep their own weaknesses (``runs/releases.rst``).

3. Release 1.3
==============

Release 1.3 is ECO 2 applied to both grades of Release 1.2. A
10GBASE-R port now deletes idle columns and realigns the stream by half a
block, so every Ethernet gap read at the mapper keeps at least five
characters; an FC rate window counts only with a steady client; and an FC
port adapts from its family decision (interface specification, section 8).
Outline, pins, pin order, bump plan, partition placements, registers, read
latency and fill loop are unchanged, so each grade is a drop-in for the same
grade of Release 1.2. ECO 2 is a scripted stage on each grade's routed
partition (design specification, section 14).

``make signoff SIGNOFF_RECORD=--record`` was run in a fresh clone of commit
37dae84 under the work folder, with an empty build folder and the machine to
itself (run R40 in ``runs/index.rst``; steps in
``runs/reports/make_signoff_eco2.txt``). Every step passed, in 5,790 s, as
in run R39 of commit ecba6a8 before the bench answered the new mutant
survivors:

- Releases 1.1 and 1.2 rebuild bit-identical: the twelve final DEFs and
  netlists of both levels and grades equal their recorded checksums
  (``scripts/check_releases.sh``).
- All four ECO 2 configurations sign off (check lines in
  ``runs/reports/cfe_*_eco2_signoff.txt``)::

     SIGNOFF PASS cfe_part_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
     SIGNOFF PASS cfe_top_eco2: 30 passed; not applicable: antenna, rebuilt, faults, record
     SIGNOFF PASS cfe_part_1500_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
     SIGNOFF PASS cfe_top_1500_eco2: 30 passed; not applicable: antenna, rebuilt, faults, record

- Own checks pass on both grades' ECO 2 layouts: floorplan and scan (and
  its fault on a plain flop), drop-in, equivalence of the netlist with the
  patched RTL, scan shift, four-state run, routed-netlist read latency (8 on
  all 16 ports), flat timing at SS and FF, targets (tops' IR drop included),
  notch, early sign-off of both levels, and the hand-off views, whose
  checksums are listed in the integration notes, section 12.
- ``make check`` (the CI test command) runs the ECO 2 stages, drop-in,
  equivalence, early sign-off and bench runs of the four ECO 2
  configurations, besides the checks of the earlier releases. A trial of
  ``.ci/run`` in a fresh clone of commit 37dae84 with an empty home folder
  passed 59 steps with none failed, in 40 minutes.

The figures come from R40 (commit 37dae84), whose layouts and sign-off
figures equal R39's.

The targets and figures of Release 1.3 are listed below.

The targets and the measured figures of both grades are listed in the
table below, from run R40 (commit 37dae84). Timing is at SS with 5% OCV
and 22 ps setup uncertainty, and hold at SS and FF with 8 ps. Power and IR
drop rest on the SRAM's typical-only view and assumed power, so they are
estimates.

======================================  ==============  =========================  =========================
Target                                  Limit           1.35 GHz grade             1.5 GHz grade
======================================  ==============  =========================  =========================
core clock                              grade period    740 ps, met                666.6 ps, met
sign-off, ``cfe_part``                  SIGNOFF PASS    PASS (R40)                 PASS (R40)
sign-off, ``cfe_top``                   SIGNOFF PASS    PASS (R40)                 PASS (R40)
cells, partition (synthesized, final)   at most 15,000  9,504, 11,677              9,386, 11,757
cells, top (synthesized, final)         --              17,359, 24,024             17,363, 23,713
SLVT share, partition and top           at most 32%     4.7%, 2.5%                 18.0%, 3.4%
setup and hold, partition, sign-off     0 or more       +38.0 ps, +7.8 ps          +25.3 ps, +8.5 ps
setup and hold, top, sign-off           0 or more       +75.9 ps, +3.3 ps          +22.6 ps, +4.8 ps
setup, flat, SS                         0 or more       +31.3 ps                   +12.4 ps
hold, flat, SS and FF                   0 or more       +22.7 ps, +5.0 ps          +14.1 ps, +3.2 ps
power, partition and top (estimate)     --              44.51 mW, 378.06 mW        49.25 mW, 418.78 mW
IR drop, partition, VDD and VSS         0.5% per rail   0.34%, 0.33%               0.36%, 0.36%
IR drop, top, VDD and VSS               2.5% per rail   1.92%, 2.24%               2.12%, 2.47%
partition utilization (floorplan, ECO)  62% at freeze   61.5%, 77.6%               62.0%, 77.9%
read latency, routed netlists           same on all     8 on all 16 ports          8 on all 16 ports
shortest Ethernet gap at the mapper     at least 5      5 characters (bench)       5 characters (bench)
throughput, every channel               1 block/cycle   1000 per 1000 cycles       1000 per 1000 cycles
ECO size: added, removed, moved         goals (14.4)    4,368, 2,454, 4,472        4,387, 2,651, 4,951
nets rerouted                           goals (14.4)    12,446                     13,089
mutants, partition (all, control)       26/30, 14/20    28, 19                     28, 19
mutants, top (all, control)             26/30, 14/20    30, 19                     30, 19
======================================  ==============  =========================  =========================

Open and thin items of Release 1.3:

Release 1.3 is signed off at both levels and grades (R39, R40). ``signoff/pending``
is empty. The items below are not failures of a check, but are listed so
that nothing rests on them unseen.

- Mutant survivors. R39's draws left ten survivors in the new realigner,
  and new checks in the ``eco2_pairs`` run catch nine of them (R40). Survivor
  96 (``held_end`` inverted) still survives: it reads right whenever the
  next block comes an odd number of cycles after the load, and no run yet
  spaces blocks otherwise there. The older survivors 5, 9 and 93 are
  discussed in R22 and R30.
- Bench weaknesses. The bench fails any block read back that is not in the
  encoder's canonical form, which an unknown control type written as it
  arrived while aligned would not be. The realigner loads its ``held_*``
  registers also on a change from shifted to aligned, where nothing is
  held; no output reads them while aligned (R40).
- Margins. The top's VSS drop at 1.5 GHz is 2.47% of 2.5%, and flat hold at
  FF is +3.2 ps at 1.5 GHz (+6.1 ps in Release 1.2) and +5.0 ps at 1.35 GHz.
  The top's netlist and placement are the release's at each grade.
- Utilization. ECO 2 leaves the partition at 77.6% (1.35 GHz) and 77.9%
  (1.5 GHz), above the 77% ceiling that the floorplan check sets for the
  release flow; the ECO 2 databases are held to 80% (design specification,
  section 14.6). The 62% target of the requirements is met at the floorplan.
- Region of the ECO. The new cells spread over about half of each
  partition, so the boxes in which release cells may move hold 4,263 and
  4,746 cells; the rest of the partition, the clock tree and the banks keep
  their places. The banks are compared with the start by a project check,
  since the frozen table of the sign-off command has no item for macros
  alone.
- Size. The first RTL of ECO 2 added 1,419 cells a port and did not route in
  place (R35). The second adds 730 a port at 666.6 ps, inside the plan's 500
  to 800.
- Bench time. The sign-off command measures 12 to 21 s of RTL simulation
  for the twelve runs (R39, R40), under the 40 s that it asks for; R34 had
  given about 50 s, and the designs still allow 60 s.
- A terminate in lanes 4 to 7 followed at once by a start or ordered set
  has no pair type and is written as the error block while shifted; no legal
  gap is that short (design review, EC8).
- A frame cut by a change of the protocol in use while shifted is not marked
  (interface specification, section 3.7).
- Bring-up of an FC client in link initialization still overflows a mapper
  that waits for ``map_proto`` (255 to 265 blocks in the bench, within the
  specified 66 to 389); the mapper must drain from lock on (EC4).
- A port enabled again while its closing error block waits at a full buffer,
  whose client never returns, leaves the drained cut frame without a mark
  (EV6, unchanged).
- SRAM power. The sign-off command adds the specification's SRAM power to
  what the macro's Liberty states, so power and IR drop are estimates on the
  high side.
- Equivalence. The release's partition job names no reset; the ECO 2 job
  names ``core_rst_n``, without which it ended undecided at 8 threads (R38).
- Top frozen check. The top's ECO stage changes nothing at either grade, so
  its start is the release's routed DEF read into a database of the timer's
  schema (as for ECO 1).
- Releases 1.1 and 1.2 keep their own weaknesses (``runs/releases.rst``),
  among them the four-character Ethernet gap after deletion, which ECO 2
  removes.

4. Release 1.2
==============

Release 1.2 is Release 1.1 (the 1.35 GHz grade, unchanged) and the
1.5 GHz speed grade, a fresh implementation of Release 1.1's patched RTL at
666.6 ps with the same outline, pins, pin order, bump plan, partition
placements and read latency (design specification, section 13). ``make
signoff SIGNOFF_RECORD=--record`` was run in a fresh clone of commit 5dd95c4,
under the project's work folder, with an empty build folder (run R33 in
``runs/index.rst``, 3,784 s): every step passed, and the lock was compared
under all four configurations. Its steps are in
``runs/reports/make_signoff_1500.txt`` and the grade's check lines in
``runs/reports/cfe_part_1500_signoff.txt`` and
``runs/reports/cfe_top_1500_signoff.txt``.

::

   SIGNOFF PASS cfe_part_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cfe_top_eco1: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS cfe_part_1500: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cfe_top_1500: 30 passed; not applicable: antenna, rebuilt, faults, record

The grade figures below were first recorded in run R32 (a fresh clone of
commit 5060631, outside the work folder, where the lock item was not
applicable); R33 wrote the same figures to ``runs/signoff.csv`` and the same
targets tables, so they hold for commit 5dd95c4. ``make check``, the CI test
command, passed in a fresh clone of 5dd95c4 with an empty home folder (36
steps, R33). The final DEFs and netlists of both levels of Release 1.1
(``cfe_part/8_final``, ``cfe_part_eco1/9_eco``, ``cfe_top/8_final``,
``cfe_top_eco1/9_eco``, DEF and Verilog) rebuilt bit-identical to a build of
commit 53f9cd1 in a clean clone, in R32 and again in R33, compared by md5
checksum (``runs/reports/release11_identical.txt``).

========================================  ==============  ===========================  ==================
Target (grade figures: R32, R33)          Limit           1.5 GHz grade                1.35 GHz grade
========================================  ==============  ===========================  ==================
core clock                                grade period    666.6 ps, met                740 ps, met
sign-off, ``cfe_part``, ``cfe_top``       SIGNOFF PASS    PASS, PASS                   PASS, PASS
cells, partition (synthesized, final)     --              7,926, 10,021                7,641, 9,763
cells, top (synthesized, final)           --              17,363, 23,713               17,359, 24,024
SLVT share, partition and top             at most 32%     1.0%, 3.4%                   0.8%, 2.5%
setup and hold, ``cfe_part``, sign-off    0 or more       +23.7 ps, +11.8 ps           +31.2 ps, +9.5 ps
setup and hold, ``cfe_top``, sign-off     0 or more       +15.2 ps, +4.8 ps            +77.6 ps, +3.3 ps
setup, flat, SS                           0 or more       +6.8 ps                      +22.5 ps
hold, flat, SS and FF                     0 or more       +15.1 ps, +6.1 ps            +22.7 ps, +5.0 ps
power, partition and top (estimate)       --              48.47 mW, 412.57 mW          43.81, 372.47 mW
static IR drop, partition, VDD and VSS    0.5% per rail   0.36%, 0.36%                 0.34%, 0.30%
static IR drop, top, VDD and VSS          2.5% per rail   2.09%, 2.43%                 1.89%, 2.20%
partition utilization (floorplan, final)  62% at freeze   62.0%, 70.6%                 61.5%, 70.6%
plain channels                            at most 12 um   8.10 to 8.26 um              8.10 to 8.26 um
rate adapter decision                     one cycle       +20.2 ps                     +42.8 ps
read latency                              same on all     8 on all 16 ports            8 on all 16 ports
mutants, partition (all, control)         85%, 70%        28 of 30, 20 of 20           28 of 30, 20 of 20
mutants, top (all, control)               85%, 70%        30 of 30, 19 of 20           30 of 30, 19 of 20
========================================  ==============  ===========================  ==================

Closed for the grade: both configurations sign off, the own checks pass on
the grade's layout (floorplan and scan, scan shift, four-state run,
routed-netlist latency, flat timing, targets, notch), both levels' netlists
are proved equal to the patched RTL (``make equivalence-1500``), early
sign-off of the placed DEFs passes, and ``make check-same-1500`` finds the
LEF abstracts, bank places and partition places identical to Release 1.1's.
``signoff/pending`` is empty. No RTL change was needed.

Open and thin items of the grade:

- the top's VSS drop is 2.43% of its 2.5% share (estimate, SRAM power
  assumed), with no margin left for a stronger activity figure;
- flat hold at FF is +6.1 ps and the worst flat setup at SS is +6.8 ps, on
  a path from ``scan_in[13]`` in ``func`` mode that carries no data there;
- the plan's expectation that ``core_rst_n`` to its synchronizer reads about
  -51 ps at 666.6 ps did not hold: flat timing reads +556.0 ps (design
  specification, section 13.5; design review, GR1);
- the grade's top settings file adds no setting of its own: the release's
  top flow closed the grade with the grade's constraints and partition views;
- ``make early-part-1500`` and ``make early-top-1500`` write into the same
  default early sign-off folders as the release's early runs.

5. Release 1.1
==============

Release 1.1 was signed off in run R30. Both levels give SIGNOFF PASS under their ECO
configurations (``signoff/cfe_part_eco1.toml`` and
``signoff/cfe_top_eco1.toml``) from commit 53f9cd1, built from a fresh clone
with an empty build folder by ``make signoff`` (run R30 in
``runs/index.rst``), and every figure below comes from that build. Release
1.0 stays as it was signed off at commit 27d3c85 (run R26): its RTL and
testbench are the locked ``rtl/`` and ``tb/``, its configurations are
``signoff/cfe_part.toml`` and ``signoff/cfe_top.toml``, whose function checks
CI still runs, and ``make signoff SIGNOFF_RELEASE=1.0`` runs its sign-off
sequence (not run again for Release 1.1).

ECO 1 is held as patches in ``eco/`` that make applies to copies of the RTL,
testbench and model, and as scripted stages on the routed Release 1.0
databases (design specification, section 12). No port, pin, pin order,
outline, register, field or reset value changed. The behaviours that changed
are listed in the table below (interface specification, section 8).

=================================  ===============================================
Behaviour                          Release 1.1
=================================  ===============================================
rate of an FC port                 taken only from windows in which the port was
                                   enabled and locked for all 1024 cycles, so a
                                   client that starts late never shows the
                                   other rate; the first decision comes about
                                   two windows after a reset or enable
frame cut by a disable             closed by one error block after the last
                                   stored block; a pending error block is kept
lock loss at a disable             none counted from the first cycle in which
                                   the port sees ``ENABLE`` = 0
=================================  ===============================================

The targets of the requirements and their measured figures are listed in
the table below. Timing is at SS with 5% OCV and 22 ps setup uncertainty, and
hold at SS and FF with 8 ps. Figures that rest on the SRAM's typical-only
view, or on its assumed power, are estimates.

=================================  =========================  ================================  ==================  ========================
Target                             Limit                      Release 1.1                       Release 1.0         Run
=================================  =========================  ================================  ==================  ========================
core clock                         1.35 GHz (740 ps)          met at both levels                met                 sign-off, flat timing
setup slack, flat, SS              0 or more                  +22.5 ps                          +26.6 ps            ``make eco1-flat-timing``
hold slack, flat, SS and FF        0 or more                  +22.7 ps SS, +5.0 ps FF           +22.7, +5.0 ps      ``make eco1-flat-timing``
setup and hold, ``cfe_part``       0 or more                  +31.2 ps, +9.5 ps                 +31.0, +12.6 ps     ``signoff`` R30
setup and hold, ``cfe_top``        0 or more                  +77.6 ps, +3.3 ps                 +77.6, +3.3 ps      ``signoff`` R30
SLVT share of cells                at most 32%                0.8% part, 2.5% top               0.7%, 2.5%          ``make eco1-targets``
partition utilization              62% at RTL freeze          61.5% (70.6% routed)              70.3% routed        ``make eco1-targets``
plain channels                     at most 12 um              8.10 to 8.26 um                   same                ``make eco1-targets``
static IR drop, top                2.5% per rail              1.89% VDD, 2.20% VSS (estimate)   1.89%, 2.20%        ``signoff`` R30
static IR drop, partition          0.5% per rail              0.34% VDD, 0.30% VSS (estimate)   0.34%, 0.30%        ``signoff`` R30
read latency                       at most 10, same on all    8 on all 16 ports                 8                   bench, RTL and routed
read throughput                    1 block/cycle/channel      1000 blocks per 1000 cycles       same                bench ``workload``
rate adapter decision              one cycle                  closes with +42.8 ps              +36.4 ps            ``make eco1-targets``
size                               about 310,000 cells        7,641 partition, 17,359 top       7,533, 17,359       synthesis, ECO 1
sign-off, ``cfe_part``             SIGNOFF PASS               SIGNOFF PASS                      SIGNOFF PASS        R30 (1.1), R26 (1.0)
sign-off, ``cfe_top``              SIGNOFF PASS               SIGNOFF PASS                      SIGNOFF PASS        R30 (1.1), R26 (1.0)
=================================  =========================  ================================  ==================  ========================

The size of the ECO, as the frozen check of each level measures it against
the routed Release 1.0 database, is listed in the table below with the goals
derived in the design specification (sections 12.4 and 12.5).

=================  =================  ============  ===========  ======
Figure             ``cfe_part``       Goal          ``cfe_top``  Goal
=================  =================  ============  ===========  ======
cells added        108                at most 120   0            0
cells removed      0                  at most 10    0            0
cells moved        0                  at most 10    0            0
nets rerouted      233                at most 400   0            0
=================  =================  ============  ===========  ======
