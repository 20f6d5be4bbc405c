.. ===========================================================================
.. index.rst : table of layout and sign-off runs
.. ===========================================================================

==================
idabel-cfe runs
==================

Every run that reached a stage worth keeping is listed in the table below,
newest last. Slack is in ps at SS for setup and at the worse of SS and FF for
hold, unless the stage says otherwise. Hold before the clock tree is taken
with ideal clocks and before any hold repair. Area is the standard-cell area
reported by the stage. A record of each run that decided something follows
the table.

=====  =========  ======  ===========  ======  =====  ======  ========  =====  =========  ======  ========================================
Run    Level      P       Stage        WNS     TNS    Hold    Overflow  DRC    Area um2   Cells   Decided
=====  =========  ======  ===========  ======  =====  ======  ========  =====  =========  ======  ========================================
R01    cfe_part   22      synthesis    --      --     --      --        --     1,083      7,275   size far under plan (R01 record)
R02    cfe_part   22      placement    +51.6   0      -17.8   --        --     --         7,844   no RTL timing fix needed
R03    cfe_top    22      placement    +34.4   0      -7.7    --        --     4,118      24,993  floorplan and budgets hold
R04    cfe_part   22      routing      +70.4   0      -0.5    0         5      --         --      SRAM pins off the M4 tracks (R04)
R05    cfe_part   22      sign-off 1   --      --     --      --        0      --         --      port buffers, slew of scan_en, IR (R05)
R06    cfe_top    22      mutants 1    --      --     --      --        --     --         --      22 of 30 and 13 of 20 caught (R06)
R07    cfe_part   33      sign-off 6   +31.0   0      +12.6   0         0      --         9,655   layout, timing and decks pass (R05)
R08    cfe_top    33      routing      +47.5   0      +3.7    0         0      --         --      first clean route of the top (R08)
R09    cfe_part   33      sign-off 7   +31.0   0      +12.6   0         0      1,436      9,655   SIGNOFF PASS, figures recorded
R10    cfe_top    33      sign-off 1   +51.2   0      +7.3    0         0      4,500      31,007  structure, crossings, ir fail (R10)
R11    cfe_top    33      grid         --      --     --      --        --     --         --      IR 90.6% to 1.89% (R11)
R12    cfe_top    33      mutants 2    --      --     --      --        --     --         --      29 of 30 and 19 of 20 caught (R12)
R13    cfe_top    33      sign-off 2   +24.2   0      +6.2    0         0      --         30,385  electrical, levels fail (R13)
R14    cfe_part   33      sign-off 8   +31.0   0      +12.6   0         0      1,436      9,655   SIGNOFF PASS on re-streamed GDS
R15    cfe_top    33      final        +56.4   0      +6.7    0         0      --         29,322  scan_out held at 0: slew fails (R13)
R16    cfe_top    33      final        -2.1    --     +5.2    0         0      --         29,550  case analysis taken back (R13)
R17    cfe_top    33      sign-off 3   --      --     --      --        0      --         --      partial: electrical, slack pass (R17)
R18    cfe_part   33      sign-off 9   +31.0   0      +12.6   0         0      1,436      9,655   SIGNOFF PASS under the new limits (R18)
R19    cfe_top    33      final        +56.8   0      +2.7    0         0      --         24,260  spine trunk later than the tree (R19)
R20    cfe_top    33      final        +74.5   0      +5.0    0         0      --         24,024  hold cells 6,798 to 1,714 (R20)
R21    cfe_top    33      flat         +26.6   0      +5.0    --        --     --         --      scan_out false path proved (R21)
R22    cfe_top    33      mutants 3    --      --     --      --        --     --         --      seed 2: 27 of 30, 19 of 20 (R22)
R23    cfe_top    33      bus plan     --      --     --      --        --     --         --      every hop's layers from its wires (R23)
R24    cfe_top    33      GDS          --      --     --      --        --     --         --      L outline, nothing in the notch (R24)
R25    both       33      sign-off 10  +77.6   0      +3.3    0         0      3,929      24,024  make signoff from a clone: pending row (R25)
R26    both       33      sign-off 11  +77.6   0      +3.3    0         0      3,929      24,024  SIGNOFF PASS at both levels, Release 1.0
R27    cfe_part   33      ECO 1        +31.2   0      +9.5    0         0      1,446      9,763   108 cells on the routed release (R27)
R28    cfe_top    33      ECO 1        +77.6   0      +3.3    0         0      3,929      24,024  no change at the top, frozen start (R28)
R29    cfe_top    33      mutants 4    --      --     --      --        --     --         --      ECO 1 tests; three draws pass (R29)
R30    both       33      sign-off 12  +77.6   0      +3.3    0         0      3,929      24,024  SIGNOFF PASS at both levels, Release 1.1
R31    both       33      1500 trial   +15.2   0      +4.8    0         0      3,932      23,713  grade closes without an RTL change (R31)
R32    both       33      sign-off 13  +15.2   0      +4.8    0         0      3,932      23,713  SIGNOFF PASS, all four, Release 1.2
R33    both       33      sign-off 14  +15.2   0      +4.8    0         0      3,932      23,713  R32 repeated with the lock compared (R33)
=====  =========  ======  ===========  ======  =====  ======  ========  =====  =========  ======  ========================================

R01: first synthesis of the partition
=====================================

The partition synthesized to 7,275 cells (7,271 logic cells) at
``SEARCH_OFFSETS`` = 22, about a fifth of the 35,000 that the requirements
estimate. The units are complete, and the per-port cost is set by the
gearbox, the 256 control flags and the read multiplexers, none of which
grows with P. A trial of the partition alone at P = 3, 22 and 33 gave 7,402,
7,735 and 7,892 cells, so P was set to 33, the value in the accepted range
nearest the estimate. The planned size is corrected to about 7,900 cells per
partition and about 100,000 cells in all. Nothing was added to reach the
estimate.

R04: first routing of the partition
===================================

The router left five spacing markers on M4 at the pin edges of the SRAM
banks, and hold at FF was -0.5 ps after routing. The banks had been placed on
the row grid, which put their pins 6 nm off the M4 tracks, so the router
dropped vias on the pins 17 nm from the banks' own supply bars. The banks are
now placed on the 0.048 um M4 pitch, with M5 kept off a 0.05 um strip along
each pin edge. Hold is repaired after the first routing on extracted wires
(stage ``7_hold``), and the changed nets are routed again.

=============================  ======  =====
Figure                         Before  After
=============================  ======  =====
router markers                 5       0
hold at FF after routing (ps)  -0.5    +12.6
=============================  ======  =====

R05: first sign-off runs of the partition
=========================================

The first whole run failed electrical (118 ports without a buffer, then 62
``scan_en`` pins over the slew limit) and ir (2.26% against the 0.5% share
of the partition). The func constraints hold ``scan_en`` constant, so the
timer gave its nets no slew and repair never saw them; slew repair now runs
with the scan controls free. The rails were fed only where the M3 and M4
straps crossed, every 10.8 um. Via stacks from the rails to M5 and M5 straps
every 2.7 um brought the drop down.

=========================  ======  ======
Figure                     Run 1   Run 6
=========================  ======  ======
ports without a buffer     118     0
pins over slew             62      0
IR drop, VDD (%)           2.26    0.34
=========================  ======  ======

Run 6 passed every layout, timing, deck and logic check. Its bench, and with
it coverage, mutants and gatesim, failed on the ``adapt`` run of a bench that
was being extended at the time, and ``record`` failed for want of a row.

R06: first mutant draw
======================

The bench caught 22 of 30 mutants over all modules and 13 of 20 in control
logic, against 26 and 14. Every survivor sat in one port of one partition
(for example ``u_part6.u_port1.u_lock.winner[14]``), while most directed runs
drove a few ports. The directed runs were extended to drive and check all 16
ports.

R08: first clean route of the top
=================================

The first routes of the top left 623 and then, once the partition had grown
to 54.81 um at P = 33, 3,552 router markers, almost all cut shorts and
spacing at the partitions' pin edges. The partitions' pins landed off the
top's M5 tracks, because a column's origin was set by the channel rule alone.
Each column is now moved by whole sites until the pins of its copies are on
track, and the route is clean. Flat hold at FF was -3.0 ps, because the
partitions' registers were clocked about 30 ps before the top's. Delay
buffers on the partition clock pins, placed on the global routes and taken
out again where they widen the gap, brought it to +7.3 ps.

=======================  =======  =====
Figure                   Before   After
=======================  =======  =====
router markers           3,552    0
flat hold at FF (ps)     -3.0     +7.3
=======================  =======  =====

R10: first whole sign-off run of the top
========================================

Of 29 checks that ran, 25 passed. structure failed on the unread
``apb_pprot`` bits, which the APB4 slave ignores by design, and which are now
listed with their reason. crossings failed for want of entries for the APB
synchronizers and held data, and because the raw ``core_rst_n`` reached 630
pins beyond its synchronizer in func mode. Synthesis had mapped the scan
bypass multiplexer with a consensus term (raw reset OR synchronized reset),
which case analysis on ``scan_mode`` cannot cut. The bypass is now built from
two kit cells (an inverter and an AO22), so that ``scan_mode`` = 0 blocks the
raw reset structurally. ir failed at 90.6% (R11). record failed because the
top had no row yet. The check lines are kept in
``runs/reports/cfe_top_signoff_run1.txt``.

R11: the top's power grid
=========================

The first grid fed the whole top over 14 pin shapes at the ends of its M8
straps, and reached the partitions' M5 pins through few vias, so the drop was
634 mV (90.6%) at ``u_part4``. The grid now has M5 to M9 straps every 5.4 um,
with straps of each rail over the partitions' M5 draw points, supply pins on
M9 alone, and the analysis fed from points on the M9 straps under 40 VDD and
35 VSS bump pads (16 um pads at a 40.8 um pitch, over the whole L except the
notch). Each partition counts at the 43.79 mW of its own sign-off run, which
includes the SRAM banks' Liberty power as well as the 2.5 mW per bank of the
specification, so the figure is an estimate on the high side.

=========================  =======  =====
Figure                     Before   After
=========================  =======  =====
IR drop VDD (%)            90.55    1.89
IR drop VSS (%)            83.35    2.20
=========================  =======  =====

R12: mutants after the all-port bench
=====================================

Every directed run of the bench now drives and checks all 16 ports, each
with its own lock offset, hysteresis value and thresholds. The default draw
passes. The second draw still misses the bar over all modules. Its survivors
are the reset of ``rate_changing`` on port 1 and ``lower_found[5]`` on port 13
(both reachable by a longer test), the synchronizer reset, clock-gate enables
during reset, the read enable of bank 1 and the descrambler's load (these
look redundant at the pins, which is not proved), the saturation compare of a
counter other than ``UNDERFLOW_COUNT``, an idle at a fill of 256 counted as a
drop as well as a deletion (needs an overflow run with ``ADAPT`` on), and the
descrambler's ``out_first``, which was not analysed.

===========================  =========  =========  =========  =========
Draw                         All        Control    Bar all    Bar control
===========================  =========  =========  =========  =========
default, first bench         22 of 30   13 of 20   26         14
default, all-port bench      29 of 30   19 of 20   26         14
``--seed 2``, all-port       23 of 30   16 of 20   26         14
===========================  =========  =========  =========  =========

R13: second whole sign-off run of the top
=========================================

With the grid of R11, the crossing entries and the kit-cell reset bypass in
place, 27 checks passed, ir among them at 1.89% and 2.20%, and setup at SS
was +24.2 ps. Two failed. electrical found ``client_valid[0]`` meeting logic
without a port buffer, because placement repair had taken that buffer out.
The placement stage now buffers again any input that meets logic after
repair and keeps that buffer. levels found that the partition's GDS had been
streamed again after its sign-off run, because the GDS merge script had
changed; the new GDS is the same on every layer, and the partition's run was
repeated on it (R14, SIGNOFF PASS).

The rebuilt top's own final report then gave -2.1 ps of setup on the path
from ``u_part6`` ``scan_out`` to the port ``scan_out[13]``. The partition's
timing view keeps the arc from the clock to ``scan_out``, which is needed in
shift mode, while func mode holds ``scan_mode`` at 0 and so ``scan_out`` at 0
inside the partition. Holding the partitions' ``scan_out`` pins at 0 by case
analysis in the func constraints closed the top at the figures of R15, with
flat timing at +26.6 ps of setup at SS and +6.7 ps of hold at FF. A partial
sign-off run of that build then failed electrical: the constant nets were
left out of repair, and the long ``scan_out`` nets of ``u_part6`` broke the
slew limit (0.370 ns against 0.32) with 16 ``scan_out`` ports left without a
buffer. The case analysis was taken back (R16), and the flow's -2.1 ps on the
func path stands as a pending item. The right fix is slew repair of those
nets with the scan controls free, as the partition does, which was not run.

==========================  ========  ========
Figure (flow, SS and FF)    Before    After
==========================  ========  ========
setup WNS at SS (ps)        -2.13     +56.43
hold WNS at FF (ps)         +5.23     +6.68
router markers              0         0
==========================  ========  ========

R17: partial sign-off of the top as now built
=============================================

A run of structure, electrical, slack and crossings on the layout of R16
passed all four: the kept port buffer of ``client_valid[0]`` clears
electrical, and sign-off's slack check passes every mode and corner, so the
-2.1 ps of the flow's own report is not seen by sign-off or by flat timing
(+26.6 ps at SS, +5.2 ps hold at FF). The same run's sdc, constrained,
exceptions, clocks and levels checks had not finished when these figures were
taken, and no whole run was made on this layout. Those checks passed on the
previous layout (R13), except levels, which the partition's repeated run
(R14) answers.

R18: partition sign-off under the new limits
============================================

The locked limits now hold the partition to 15,000 cells and its outline to
3,906 to 3,908 um2. The unchanged partition passed every check again, 29 in
all, with a die area of 3,906.9 um2, 7,533 synthesized cells, +31.0 ps of
setup at SS and +12.6 ps of hold. The SRAM power comment of the limits now
states what the documents already said: the command adds 2.5 mW per macro to
what the kit's Liberty states, so power and IR drop are high estimates.

R19: spine trunk against the tree
=================================

The specification called for a trunk along the spine. ``clock_trunk.tcl``
builds it by query: the partitions are found by master, columns and the hub
from their placements, strips and spine from the rows between them. The root
sits at the hub on the spine, fed from a buffer beside the clock port, with
a repeater at every column. Each column has a tap for its partition pins, a
tap for its clock gates and taps for the register regions (spine, bottom and
top strip, left strip, hub), and the tree builder builds trees under the
register taps only. A balance step then adds delay buffers ahead of the
column arms and taps until every branch meets the latest one.

The latest branch is always a far column's partitions, whose registers sit a
view's insertion delay (about 155 ps) behind a pin that is four repeaters
from the root. At SS each repeater on the spine costs about 50 ps with its
wire. The branches near the hub therefore needed up to ten delay buffers,
and those are not shared by launch and capture. Both structures went through
the same flow from the same placement.

=====================================  ================  ================
Figure                                 Tree              Trunk
=====================================  ================  ================
insertion at the port registers, SS    344 to 361 ps     408 to 461 ps
skew at the port registers             16 ps             53 ps
clock skew, flat, SS                   28 ps             119 ps
clock buffers                          243               431
hold cells                             1,714             1,756
top cells                              24,024            24,260
setup, flow, SS                        +74.5 ps          +56.8 ps
setup, flat, SS                        +26.6 ps          +26.6 ps
hold, flat, FF                         +5.0 ps           -0.0 ps
=====================================  ================  ================

The tree is kept, and the specification says so. The trunk stays selectable
(``TOP_CLOCK_STRUCTURE=trunk``) so that the comparison can be repeated. Flat
setup is the same for both because the worst path lies inside a partition.

R20: hold cells at the top
==========================

The top carried 6,798 hold buffers among 29,550 cells. The hold paths of the
tree as built, before any repair, were read at FF and sorted by start and
end: 453 from input ports to landing registers (mean -30.8 ps), 442 from
partition outputs to stations (-11.5 ps), 786 into scan inputs (-8.3 ps) and
9 between top registers. A typical scan path from a landing register to a
station's scan input read as follows.

::

   33.0  285.5   clock uncertainty        (8 ps of the SDC, 25 ps boundary margin)
   -7.4  278.1   clock reconvergence pessimism
    6.2  284.2   library hold time
        -35.0    slack (VIOLATED)

Four causes were found and each was fixed where it arises.

- The 25 ps boundary margin sat on the clock pins of every boundary
  register, so it padded their scan inputs too. Flat timing without any
  boundary margin keeps every boundary hop at +6.3 ps or more at FF, since
  the partition's views are now written one corner a session without a
  driving cell, so the margin is gone.
- Flat timing then failed one kind of path, from input ports to landing
  registers (-1.0 ps at FF). The port budgets count from the mean clock
  arrival at the registers. The flow sees only the top's registers, while the
  flat view also takes in the partitions' registers, and its mean was 6.0 ps
  earlier at FF (194.0 ps against 200.0). The registers that take input
  ports keep 8 ps more hold slack in the flow, with hold at the scan inputs
  left out of that pass.
- The chains were stitched by location before the tree, so neighbours often
  hung on different branches. They are now stitched again after the tree, in
  the order of a depth-first walk of it. Scan inputs then needed 3 hold
  cells, against 259 with the old order.
- The router's hold repair also padded ends that met the margin narrowly,
  and it could use only buffers. It now pads only ends that miss, and may
  use the kit's delay cells (HB1xp67 to HB4xp67), which the platform bars
  with the other weak cells. A stage after detailed routing repairs what is
  left on extracted wires.

========================================  ===========  ===========
Figure (top, final)                       Before       After
========================================  ===========  ===========
hold cells                                6,798        1,714
of these, ports to landing registers      --           1,183
of these, partition outputs to stations   --           171
of these, between top registers           --           87
of these, scan inputs                     --           3
of these, on ends with no hold check      --           20
top cells                                 29,550       24,024
top logic cells (without buffers)         17,333       17,328
setup, flow, SS                           -2.1 ps      +74.5 ps
hold, flow, FF                            +5.2 ps      +5.0 ps
setup, flat, SS                           +26.6 ps     +26.6 ps
hold, flat, SS                            +21.1 ps     +22.7 ps
hold, flat, FF                            +5.2 ps      +5.0 ps
========================================  ===========  ===========

The counts by kind come from following each hold cell to the end it pads
and taking that end's worst hold path at FF. The partition was not changed
and carries 1,263 hold cells of its own.

R21: func path from the partitions' scan outputs
================================================

The partition's timing view keeps the arc from the clock to ``scan_out``
that shift mode needs, so the top's flow timed a path from ``u_part6`` to
``scan_out[13]`` in func mode (-2.1 ps), although ``scan_mode`` = 0 holds
that pin at 0 inside the partition. Case analysis on the pins (R15) took the
nets out of slew repair. The flow now marks paths through every partition
``scan_out`` pin false in func mode, so repair still sees their slew in every
mode and shift is timed by sign-off as before.

The proof is in flat timing of the linked netlists, which checks that each of
the 16 partition ``scan_out`` pins is a constant 0 under the func
constraints and stops otherwise. Run with a copy of the func constraints that
leaves ``scan_mode`` free, it fails as it should.

::

   Error: flat_timing.tcl, 65 flat timing: u_part0/scan_out[1] is X under
   func_no_scan_mode.sdc, not held at 0

With the exception, the flow's final report, flat timing and sign-off no
longer differ on this path. The pending row ``flow_gate_cfe_top_slack`` is
closed.

R22: mutants of the second draw
===============================

The second draw (``--seed 2``) caught 23 of 30 and 16 of 20 against bars of
26 and 14. Seven of its eleven survivors changed behaviour that the interface
specification fixes at the pins but that no run checked, and each now has a
check in the bench. Each check drives all 16 ports and was seen to fail on
its mutant and pass on the design. The RTL was not changed.

=====  ================================================  =========  ==================================================
No.    Mutant                                            Run        New check
=====  ================================================  =========  ==================================================
4      APB reset synchronizer's first stage not reset    resets     no transfer set up near the ``apb_presetn`` rise
                                                                    ends before the release
13     landing reset held open                           protocols  no request answered from 4 cycles into a core
                                                                    reset until its end
28     ``lower_found[5]`` of port 13                     lock       new case ``lock_sweep``: a relock at every offset
                                                                    of a search window, LOCK_LOSS_COUNT 33
30     ``rate_changing`` reset, port 1                   protocols  core reset with a rate change pending, then five
                                                                    windows with ``map_proto`` checked after each
104    saturation compare of DELETE_COUNT, port 5        registers  new case ``idle_loop`` saturates DELETE_COUNT and
                                                                    OVERFLOW_COUNT on odd ports, then clears them
108    idle at a fill of 256 counted as a drop, port 6   overflow   a fill to 256 with ADAPT on, error block and both
                                                                    counters checked
109    descrambler's ``out_first``, port 11              adapt      idle blocks with the protocol forced settle at HIGH
=====  ================================================  =========  ==================================================

The four others (8 and 22, clock gate enables without the reset; 25, the
read enable of bank 1 without its address bit; 96, the descrambler's
``previous`` loaded in every cycle) change registers that no output reads
before they are written again. Each was compared by the equivalence checker
with the partition RTL, with the bank model in both designs. None was
proved: every job ended INCONCLUSIVE (exit 2) after 900 to 1,800 s, ``no
relation between the registers was found``. For 8, 22 and 96 its bounded
search found no run in which the designs part, which is evidence and not a
proof. They stay survivors.

A third draw (``--seed 3``) was run once, after the checks were final, and
is recorded as it came. No test was written against it.

===============================  ========  ========  =======  ===========  =======
Draw                             All       Control   Bar all  Bar control  Result
===============================  ========  ========  =======  ===========  =======
default, before                  29 of 30  19 of 20  26       14           pass
``--seed 2``, before             23 of 30  16 of 20  26       14           fail
``--seed 2``, after              27 of 30  19 of 20  26       14           pass
default, after                   29 of 30  19 of 20  26       14           pass
``--seed 3``, after              29 of 30  17 of 20  26       14           pass
partition, default, after        28 of 30  20 of 20  26       14           pass
===============================  ========  ========  =======  ===========  =======

Survivors after the checks: ``--seed 2`` 8, 22, 25 and 96 (above); default
17 (reset of ``error_pending``, port 13 of the rate adapter) and 93 (load of
``captured_error`` in the APB slave); ``--seed 3`` 12 (the APB reset
synchronizer's second stage never reset), 92 (condition of ``ack`` in the
APB core), 96 (``gap_idle_block`` of the rate adapter, port 1) and 99
(reset of ``word_count`` in the classifier, port 1); partition 3
(``lower_found[13]``) and 8 (a clock gate's test enable inverted). The bench
now takes 386 us of simulated time against 281 us, with the same figures
(latency 8 on all 16 ports, 1000 blocks per kilocycle).

R23: bus plan layers
====================

The bus plan showed "not routed" for 8 of its 144 hops, those of ``u_part2``
to ``u_part5``, although the layout has no unrouted net. Nets split by repair
were not the cause. In a long timing session the flat timing script's query
for a path point's pin was refused for a stretch of calls, and the script
dropped those 5,258 points without a message, so the hops had no nets. The
script now falls back to the point's own pin and stops if neither gives one.
The generator follows every timed path pin by pin through the routed DEF,
across repair buffers, takes each hop's layers from the wires of its nets,
and fails with a list of faults if any step cannot be traced. Run on a DEF
with one hop net's wires removed it fails as it should.

::

   FAIL: 1 findings
     client p3 hop 0: net net6624 has no wires

All 144 hops now have layers. The timing figures of the table did not
change.

R24: GDS outline and the notch
==============================

The routed DEF gives the die only as its box, so the merged GDS carried the
die outline marker (235/0) over the notch. The merge now takes the L from the
OVERLAP shape of the top's LEF abstract, and stops if that shape's bounding
box differs from the DEF's. The partition's GDS is unchanged, and so is the
LEF. A new check queries every layer of the top cell over the notch and fails
on any shape that shares area with it, or on an input it cannot read.

=======================================  ===========================  ====
GDS                                      Result                       Exit
=======================================  ===========================  ====
as merged before                         235/0: 1 shape in the notch  1
new, with one M3 box added in the notch  30/0: 1 shape in the notch   1
new                                      no shape on 42 layers        0
=======================================  ===========================  ====

``make gds-notch`` runs it, and the landing checks run it after the top's
flow.

R25: make signoff from a fresh clone
====================================

``make signoff SIGNOFF_RECORD=--record`` was run once in a fresh clone of
commit c224aa4 with an empty build folder. It rebuilt both levels to GDS,
ran the sign-off command at both levels with ``--record``, then flat timing,
scan shift, the four-state run, the routed-netlist bench, the targets, the
notch check and the hand-off views. The routed DEFs of both levels came out
identical to those of the working build. Every step passed except the top's
sign-off, whose 29 other checks all passed (drc, lvs, ir, slack and levels
among them) and whose record check failed on the pending row
``cfe_top:record``, which nothing failed under any more.

::

   SIGNOFF PASS cfe_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   FAIL  record       0 of 1 items passed, 0 s
           fail pending/*: nothing fails under the pending row cfe_top:record: remove the row
   SIGNOFF FAIL cfe_top (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults

==============  =======  ========
Step            Verdict  Time (s)
==============  =======  ========
build           PASS     307
signoff_part    PASS     888
signoff_top     FAIL     2,369
flat-timing     PASS     60
scan-sim        PASS     5
xprop-sim       PASS     3
gate-latency    PASS     3
targets         PASS     5
gds-notch       PASS     8
handoff         PASS     14
all             --       3,662
==============  =======  ========

The row was removed, which leaves ``signoff/pending`` empty, and the whole
sequence was run again from a fresh clone (R26). The figures that this run
wrote to ``runs/signoff.csv`` differ from the earlier top build as expected:
cell area 4,467 to 3,929 um2, setup +24.2 to +77.6 ps and hold +6.2 to
+3.3 ps at sign-off.

R26: release sign-off of both levels
====================================

With ``signoff/pending`` empty, ``make signoff SIGNOFF_RECORD=--record`` was
run again in a fresh clone of commit 27d3c85 with an empty build folder. It
built both levels, gave SIGNOFF PASS at both, and every own check passed on
the same layout. The routed layout is the one of R25, and the figures that
the runs wrote to ``runs/signoff.csv`` are unchanged. The check lines of both
runs, the steps of the run and the targets table are kept in
``runs/reports``.

::

   SIGNOFF PASS cfe_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cfe_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

==============  =======  ========  ==================================================
Step            Verdict  Time (s)  Result
==============  =======  ========  ==================================================
build           PASS     301       both levels to GDS
signoff_part    PASS     686       setup +31.0 ps, hold +12.6 ps, IR 0.34% and 0.30%
signoff_top     PASS     2,105     setup +77.6 ps, hold +3.3 ps, IR 1.89% and 2.20%
flat-timing     PASS     47        setup +26.6 ps at SS, hold +22.7 ps SS, +5.0 ps FF
scan-sim        PASS     4         all 20 chains shift
xprop-sim       PASS     2         no unknown control output
gate-latency    PASS     3         read latency 8 on all 16 ports, routed netlists
targets         PASS     5         every target met
gds-notch       PASS     7         no shape in the notch on 42 layers
handoff         PASS     17        hand-off views and manifest
all             --       3,177
==============  =======  ========  ==================================================

Not run in this sequence: the mutant draws other than the default one that
sign-off runs (R22), and the CI landing checks, which run separately.


R27: ECO 1 on the partition
===========================

The patched RTL was synthesized once in full, as the release was
(``make eco1-resynth``). It gave 7,222 cells against the release's 7,533, and
only 2,609 of them, the registers and a few gates, pair with the release
netlist by function and inputs, so an ECO that followed it would have
replaced about 4,900 routed cells. ECO 1 was written instead as a patch
module on the nets of named registers, 52 cells a port. The release netlist
with the patch was proved equal to the patched RTL by the equivalence checker
in 11 s, and the release netlist alone was not proved equal (exit 2).

The first runs of the stage on the routed database showed two faults, both
found by the floorplan and scan check on the ECO database. A hold buffer that
repair had put ahead of a scan input was taken for a functional load of
``out_valid`` and moved onto the patch's valid, so chain 0 ended after 489
flops; loads that reach only scan inputs through buffers now stay on the
chain. All four new flops then joined chain 0 (910 against 905); each now
joins the shortest chain. The check failed, as it must, on a copy of the
final database with one new flop left plain (``make
check-floorplan-eco1-fault``: ``FAIL no plain flop left (1)``).

A sign-off run of the ECO configuration without the function checks, before
the bench patch existed, passed all 23 checks that it ran, frozen and goals
among them.

==========================  ===========  =========
Figure                      Release 1.0  ECO 1
==========================  ===========  =========
cells, synthesized netlist  7,533        7,641
cells added, removed        --           108, 0
cells resized, moved        --           8, 0
nets rerouted               --           233
scan chains                 906, 905     908, 907
setup, sign-off SS          +31.0 ps     +31.2 ps
hold, sign-off              +12.6 ps     +9.5 ps
power                       43.79 mW     43.81 mW
==========================  ===========  =========

R28: ECO 1 at the top
=====================

Flat timing of both levels with the ECO partition's views gave setup +22.5 ps
at SS (release +26.6 ps), and hold +22.7 ps at SS and +5.0 ps at FF, the
release's. The setup path is the release's (``core_rst_n`` into the reset
synchronizer); the 4 ps come from the partition's new registers entering the
mean clock arrival that the port budgets count from. The top's stage saw no
miss on the new views and repaired nothing. Its DEF, netlist and SPEF equal
the release's byte for byte.

The frozen check then refused the release DEF as its start (``frozen.start is
the final layout itself``), and the layout tool's own database of the release
could not be read by the check's timer (``incompatible database schema
revision 0.139 > 0.129``). The start is the release's routed DEF read into a
database by the timer itself (``make eco1-top-start``). With it the check
passed with every item kept and all four figures 0. A sign-off run without
the function checks passed all 21 checks that it ran, with setup +77.6 ps and
hold +3.3 ps, the release's.

R29: ECO 1 bench and mutants
============================

The released bench failed five of its eight runs on the patched RTL
(protocols, lock, adapt, overflow and registers), because it expected the
Release 1.0 rate and nothing stored at a disable. The bench and model patches
move those expectations to the changed specification and add the tests of
the three behaviours. Each new test was run on the patched RTL and, with the
patched bench, on the Release 1.0 RTL, with the results in the table below.
Every check covers all 16 ports.

=========  ==================================================  =================================  =========
Run        New test                                            Release 1.0 RTL                    Patched
=========  ==================================================  =================================  =========
protocols  32GFC client from the end of a core reset           fails: 3 one window early          passes
protocols  client at a different window phase on each port     fails: 2 shown on 16 ports         passes
protocols  disable and enable at the phases writes fall on     fails: 0 of 48 decisions           passes
registers  disables mid-frame, after a lock loss, between      fails: 5 cut frames unmarked       passes
           frames and of never-locked ports
overflow   disable at a full buffer, then one read             fails on 16 ports                  passes
overflow   the same, enabled again before any read             fails on 16 ports                  passes
overflow   drop, then disable keeps the error block            fails on 16 ports                  passes
overflow   core reset while the error block waits              passes (same in 1.0)               passes
lock       disable swept around the block that makes lock      fails: no cut frame closed         passes
           lost
lock       decided FC port keeps its rate every cycle          passes (same in 1.0)               passes
           through a lock loss and relock, at both rates
adapt      ordered set first after lock keeps the gap's idle   passes (same in 1.0)               passes
resets     APB reset held with a write in its access phase     passes (same in 1.0)               passes
=========  ==================================================  =================================  =========

The partition's mutant draw in the first sign-off run of Release 1.1 left one
new survivor, 19: on a window that does not count, ``rate_fast`` forced to 0,
so that a decided 32GFC port shows 16GFC after a lock loss. No FC case had a
lock loss. A new case (``eco1_fc_loss``) and a check in the lock run, on all
16 ports at 665 and at 332 words a window, now require ``map_proto`` to keep
its code in every cycle through the loss and relock until two whole windows
after it. The check fails on that mutation made by hand (16 of 16 ports show
2) and passes on the patched RTL. The 16GFC variant cannot catch it, since
the mutant forces the code that 16GFC already shows.

The sweep of a disable around the lost block fails on the release RTL through
the missing error block, not through its lock-loss count: the specification fixes no delay from the lock
unit to the rate adapter, so at the pins a disable that meets the lost block
looks like a loss counted in the last enabled cycle. Not tested are a window
that ends a row of the other rate (the FC lock-loss case reads one rate
throughout), the blocks stored after ``ENABLE`` is written to 1 during
traffic, and the cycle of the closing block. The eight runs take 14.4 s
together.

Of the four survivors of the third draw of Release 1.0, 96 (``gap_idle_block``
of port 1) is answered by the new ordered-set test, which fails on that
mutation on all 16 ports; the ECO draw does not hold it. 12 (the APB reset
synchronizer's second stage never reset) moves the APB side's reset from the
third to the fourth edge, which section 6.2 allows. 92 (the condition of
``ack`` in the APB core) raises ``ack`` four core cycles early, which the APB
side samples only after the response has settled. 99 (the reset of
``word_count`` in the classifier) leaves a count only in a window that no
longer counts. No test from the specification tells these three apart, and
they stay survivors. The draws on the ECO configuration are listed in the
table below.

=================  ========  ========  ==================  ========  ========
Draw               All       Control   Survivors           Lines     Branches
=================  ========  ========  ==================  ========  ========
default            30 of 30  19 of 20  93                  99.66%    98.68%
``--seed 2``       27 of 30  19 of 20  8, 22, 25, 96       99.66%    98.68%
``--seed 3``       29 of 30  18 of 20  12, 92, 99          99.66%    98.68%
=================  ========  ========  ==================  ========  ========

The bars are 26 of 30 and 14 of 20. These three draws ran before the FC
lock-loss check was added; the draws of the release build are in R30.

R30: Release 1.1 sign-off
=========================

``make signoff SIGNOFF_RECORD=--record`` was run in a fresh clone of commit
53f9cd1 with an empty build folder. It rebuilt Release 1.0, applied ECO 1 at
both levels, gave SIGNOFF PASS under both ECO configurations, and every own
check passed on the ECO layout, in 3,535 s. The check lines of both runs and
the steps of the run are kept in ``runs/reports``, and the runs' figures in
``runs/signoff.csv``.

Four earlier attempts from fresh clones were stopped or failed, and each
cause was fixed before the next. The first lacked the floorplan and scan
check of the ECO database in ``make signoff``. In the second, ``make
signoff`` never applied the ECO patches, so design, bench and power failed on
missing files. In the third, gate-level runs of the partition failed the
registers run: the bench took the highest fill of a port disabled without
lock from before the reset had acted, when the netlist's registers still
held their random start values. The fourth gave SIGNOFF PASS for the
partition (29 passed) with a new mutant survivor, and was stopped during the
top's run to answer it (R29).

::

   SIGNOFF PASS cfe_part_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cfe_top_eco1: 30 passed; not applicable: antenna, rebuilt, faults, record

The figures of Release 1.0 (R26) and Release 1.1 are compared in the table
below.

======================================  ==============  ==============
Figure                                  Release 1.0     Release 1.1
======================================  ==============  ==============
cells, partition (synthesized, placed)  7,533, 9,655    7,641, 9,763
cells, top (synthesized, placed)        17,359, 24,024  17,359, 24,024
setup, partition, sign-off SS           +31.0 ps        +31.2 ps
hold, partition, sign-off               +12.6 ps        +9.5 ps
setup, top, sign-off SS                 +77.6 ps        +77.6 ps
hold, top, sign-off                     +3.3 ps         +3.3 ps
setup, flat, SS                         +26.6 ps        +22.5 ps
hold, flat, SS and FF                   +22.7, +5.0 ps  +22.7, +5.0 ps
frozen, partition: added, removed       --              108, 0
frozen, partition: resized, moved       --              8, 0
frozen, partition: nets rerouted        --              233
frozen, top: added, removed, moved      --              0, 0, 0
frozen, top: nets rerouted              --              0
power, partition                        43.79 mW        43.81 mW
power, top                              372.31 mW       372.47 mW
IR drop, partition, VDD and VSS         0.34%, 0.30%    0.34%, 0.30%
IR drop, top, VDD and VSS               1.89%, 2.20%    1.89%, 2.20%
======================================  ==============  ==============

The draws of mutants in the two runs are listed in the table below.

==================  ========  ========  =========
Draw                All       Control   Survivors
==================  ========  ========  =========
partition, default  28 of 30  20 of 20  3, 8
top, default        30 of 30  19 of 20  93
==================  ========  ========  =========

The bars are 26 of 30 and 14 of 20. The survivors of the partition are those of
Release 1.0 (R22).

R31: trial of the 1.5 GHz grade
===============================

Both levels were synthesized afresh against 666.6 ps from Release 1.1's
patched RTL (7,926 partition cells, 17,363 top cells), placed on the Release
1.1 floorplan with the release partition's pins, and taken through the tree,
routing and views one corner a session. The partition's placed timing at SS
(scan flops, clock gates, OCV and uncertainty in) closed without a fix of
its own, so no RTL patch and no grade-only setting beyond the constraints
and the outline was needed. The partition's sign-off gave setup +23.7 ps and
hold +11.8 ps, and the top's run passed every check that it reached. Flat
timing gave +6.8 ps of setup at SS on a ``scan_in`` path in ``func`` mode,
and +556.0 ps on ``core_rst_n`` into its synchronizer, where the plan had
expected about -51 ps (design specification, section 13.5). The figures of
this run are the same as those of R32, whose build repeated it.

R32: Release 1.2 sign-off
=========================

``make signoff SIGNOFF_RECORD=--record`` was run in a fresh clone of commit
5060631 with an empty build folder. It rebuilt Release 1.1 and the 1.5 GHz
grade, gave SIGNOFF PASS under all four configurations, and every own check
passed on both layouts, in 6,556 s. The steps are kept in
``runs/reports/make_signoff_1500.txt``, the grade's check lines in
``runs/reports/cfe_part_1500_signoff.txt`` and
``runs/reports/cfe_top_1500_signoff.txt``, its targets table in
``runs/reports/targets_table_1500.txt``, and the figures in
``runs/signoff.csv``. The lock item was not applicable in that clone, which
stood outside the project's work folder. Release 1.1's final DEFs and
netlists were compared by md5 checksum with a build of commit 53f9cd1 in a
clean clone and are identical (``runs/reports/release11_identical.txt``).
The figures of both grades are in the README's status section.

R33: Release 1.2 sign-off with the lock compared
================================================

``make check`` (the CI test command) was run in a fresh clone of commit
5dd95c4 under the project's work folder, with an empty build folder and an
empty home folder: 36 steps passed, none failed, in about ten minutes. The
grade's drop-in check ran there after both groups, as that commit orders it.
Then ``make signoff SIGNOFF_RECORD=--record`` was run in a second fresh clone
of the same commit, also under the work folder, with an empty build folder.
Every step passed in 3,784 s, and the lock item, which was not applicable in
R32, passed under all four configurations:

::

   SIGNOFF PASS cfe_part_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cfe_top_eco1: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS cfe_part_1500: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cfe_top_1500: 30 passed; not applicable: antenna, rebuilt, faults, record

The steps are kept in ``runs/reports/make_signoff_1500.txt`` and the grade's
check lines in ``runs/reports/cfe_part_1500_signoff.txt`` and
``runs/reports/cfe_top_1500_signoff.txt``. The run wrote the same figures to
``runs/signoff.csv`` as R32 (the file did not change), both targets tables
equal R30's and R32's line for line, the eight Release 1.1 DEFs and netlists
have R32's md5 checksums, and the grade's hand-off views have the checksums
that the integration notes list, except the merged GDS of the top, whose
library and structure records carry the time it was written (two builds of
that GDS from this commit differ in those 182 records and nowhere else), and the generated budgets and bus
plan, which differ only in the commit that they name.
