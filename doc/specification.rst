.. ===========================================================================
.. specification.rst : design specification, floorplan and clocking
.. ===========================================================================

=================================
idabel-cfe design specification
=================================

The client front end (CFE) of the 400G muxponder is built as one top level,
``cfe_top``, that holds eight placements of one hardened partition,
``cfe_part``. Each partition serves two of the 16 client ports and one of the
eight read channels of the mapper. The top holds the landing registers at the
pins, the spine that carries the buses between the pins and the partitions,
and the hub with the register block, the APB4 slave and the clock and reset
roots. The design is taken to layout in the ASAP7 PDK at 1.35 GHz, and
Release 1.2 adds a 1.5 GHz speed grade of the same design (section 13). What
is seen at the ports and registers is given in the interface specification,
which governs wherever the two documents differ.

1. Levels, clocks and modes
===========================

1.1 Levels
----------

The two levels are listed in the table below.

===========  ============  ========================  ==========================================
Level        Module        Instances                 Content
===========  ============  ========================  ==========================================
top          ``cfe_top``   1                         strips, spine, hub, 17,359 synthesized
                                                     own cells, 24,024 after layout
partition    ``cfe_part``  8, ``u_part0`` to         two ports, one read channel, four SRAM
                           ``u_part7``               macros, 7,533 synthesized cells
===========  ============  ========================  ==========================================

Instance ``u_partk`` serves ports 2k and 2k + 1 and read channel k. The
partition is instantiated with no parameter override, so one master holds
for all eight placements and a change inside it appears in all eight.

1.2 Clocks and modes
--------------------

The design has the two clocks listed in the table below, with their periods
in the two modes. The clocks are asynchronous to each other.

==============  =================  =========  ==========================================
Clock           ``func``           ``shift``  Domain
==============  =================  =========  ==========================================
``core_clk``    740 ps (1.35 GHz)  10 ns      data path, buffers, registers, mapper side
``apb_pclk``    10 ns (100 MHz)    10 ns      APB4 slave and its landing registers
==============  =================  =========  ==========================================

In ``func`` mode ``scan_en`` and ``scan_mode`` are 0, and in ``shift`` mode
both are 1.

1.3 Corners and margins
-----------------------

The corners and margins of sign-off are listed in the table below. They apply
in both modes and at both levels.

=======  ====================  =====  ===========
Check    Corner                OCV    Uncertainty
=======  ====================  =====  ===========
setup    SS, 0.63 V, 100 C     5%     22 ps
hold     SS and FF             5%     8 ps
=======  ====================  =====  ===========

The SRAM macro has a typical view only. Its arcs therefore carry a 10%
derate toward the pessimistic side at each corner, and any figure that
rests on them is an estimate.

2. Data path
============

2.1 Units of a port
-------------------

Each port runs the units below in order, at up to one 32-bit word per cycle,
so a 66-bit block arrives at most every second cycle. The units are listed
in the table below with the section of the interface specification that
gives their rules.

=====================  ======================  =======  ===============================================
Unit                   Module                  Section  Function
=====================  ======================  =======  ===============================================
gearbox                ``cfe_gearbox``         3.1      66-bit blocks, window of 66 + P - 1 bits
block-lock searcher    ``cfe_lock``            3.2      P offsets at once, 64-block windows
descrambler            ``cfe_descrambler``     3.3      x^58 + x^39 + 1, one block per cycle
classifier             ``cfe_classifier``      3.4      family from codes, FC rate from word count
rate adapter           ``cfe_rate_adapter``    3.5      write side, idle deletion and insertion
block buffer           ``cfe_block_buffer``    3.6      two SRAM banks and a 256-bit flag array
read port              ``cfe_read_port``       4.1      read pointer, idle block when empty
=====================  ======================  =======  ===============================================

The delete-or-keep decision of the rate adapter, the write and the write
pointer update close in one cycle. Both pointers are 9 bits, so a full buffer
and an empty one differ.

2.2 Sizing parameter
--------------------

The number of offsets searched at once, P, is the package constant
``SEARCH_OFFSETS``. It was planned at 22, and any value from 3 to 33 is
accepted. It is set to 33, the accepted value that brings the partition
nearest its planned size (section 5.2). P sets the width of the gearbox window and the number of header
counters in the searcher. On a clean stream lock comes within ceil(66/P)
windows of 64 blocks, which is 192 blocks at P = 22, 128 at 33 and 1,408
at 3.

2.3 Memories
------------

The 256-block buffer of a port is two ``fakeregfile_128x64`` banks (1R1W,
128 words of 64 bits) behind the wrapper ``cfe_sram_128x64``, interleaved by
entry address (bank = address bit 0). The SRAM holds the 64 payload bits of
each block. The control flag of each entry is held in a 256-bit flop array
beside the banks, and the sync header is rebuilt from it on read.

The macro measures 8.36 x 33.6 um (280.9 um2), with its pins on the left edge
on M4. A partition holds four macros, 1,124 um2 of SRAM, and the design holds
32.

3. Top level
============

3.1 Units
---------

The units of the top level are listed in the table below.

=====================  ==========================  ==================================================
Unit                   Place                       Function
=====================  ==========================  ==================================================
client landing         left strip                  one register per client bit, beside its pin
spine stations         spine                       ``cfe_station`` slices on the buses of section 3.2
mapper landing         bottom strip                request, block, fill and protocol registers
register block         hub                         configuration, status and event counters
APB slave              hub, top strip              APB4 protocol and crossing (section 3.3)
reset synchronizers    hub                         one per reset, two plain stages after it
=====================  ==========================  ==================================================

Clock gates sit behind the wrapper ``cfe_clock_gate`` and synchronizers
behind ``cfe_sync`` (two registers) at both levels. The mapper landing
registers of channel k lie under the column of ``u_partk``.

3.2 Spine stations
------------------

Stations are named ``u_st_<bus>_p<k>_<hop>``, where ``<bus>`` is a bus of the
table below, ``k`` the partition and ``<hop>`` the stage along the bus. Each
partition gets the same number of stations on a bus, whatever its distance
from the source, so all eight see one boundary timing and all ports one
latency. The buses and their stations per partition are listed in the table
below.

=========  =====  ====================  ====================  ========  ======
Bus        Width  From                  To                    Stations  Layers
=========  =====  ====================  ====================  ========  ======
client     66     client landing        partition             2         M6
cfg        50     register block        partition             2         M6
sts        12     partition             register block        2         M6
req        2      mapper landing        partition             1         M7
blk        68     partition             mapper landing        1         M7
stat       20     partition             mapper landing        1         M7
rst        1      reset stages          partition             2         M6
=========  =====  ====================  ====================  ========  ======

A partition therefore has 11 stations with 348 register bits, 2,784 bits for
the eight. The stat bus carries ``fill`` and ``proto``. The scan signals pass
no station, because they run at 100 MHz in ``shift`` mode, and ``scan_en``
reaches the partitions through a buffer tree.

3.3 Register crossing
---------------------

The register block and all configuration and status are in the core domain,
and only the APB slave is in the ``apb_pclk`` domain, so an APB reset alone
leaves traffic and registers untouched. A transfer crosses with a four-phase
level handshake, with request and acknowledge reset low and each passed
through a ``cfe_sync``. The core acts once on a rising request, and only
after it has seen the request low since its own reset. The APB side raises a
request only while it sees the acknowledge low.

A core reset of any length also sets a reset notice in the core domain, which
holds until the APB side acknowledges it through a synchronizer. Until then
no transfer completes without error. The full rules are given in the
interface specification, sections 5.1 and 6.

4. Read channel
===============

4.1 Registers and latency
-------------------------

Each channel holds the same eight registers from pin to pin, so the read
latency is 8 cycles on all 16 ports by construction. The limit is 10, and the
2 cycles in reserve are kept for stations that the layout may need. A station
is added to all eight channels together or not at all. The registers are
listed in the table below, with edges counted as in the interface
specification, section 4.2.

=====  =====================  ==========  ==========================================
Edge   Register               Level       Placed
=====  =====================  ==========  ==========================================
1      request landing        top         bottom strip, under the partition's column
2      request station        top         spine, at the partition's pin edge
3      partition input        partition   near the pin edge
4      SRAM read launch       partition   between the banks of the port
5      SRAM capture           partition   beside the banks
6      partition output       partition   near the pin edge
7      block station          top         spine, at the partition's pin edge
8      block landing          top         bottom strip, under the partition's column
=====  =====================  ==========  ==========================================

The long hop of each channel runs on M7 between the spine and the bottom
strip, straight down the partition's column. For a partition below the spine
it spans one partition height, and for one in the upper leg the spine height
more, so near and far channels see nearly the same wire.

4.2 Fill loop
-------------

A pointer change at edge t reaches the ``map_fill`` pins at edge t + 3,
through the fill register, the stat station and the landing register. A
request that the mapper decides from it in m cycles moves the pointer at edge
t + 7 + m, and the fill register shows it at edge t + 8 + m. The buffer can
therefore be read up to 8 + m blocks beyond what ``map_fill`` showed. A
station added on the req or stat bus lengthens this loop by one cycle, while
one added on the blk bus lengthens only the latency. The threshold rules
that follow are given in the interface specification, section 4.3.

5. Floorplan
============

5.1 Outline
-----------

The outline is an L. Its bounding box is W = 2H wide and H tall, and its
upper-right quarter is notched out for the line-side FEC encoder. Nothing of
this block lies in the notch on any layer, and no pin is placed on a notch
edge. The LEF abstract of ``cfe_top`` carries the L as an OVERLAP shape.

The left leg is H wide and holds two rows of three partition columns. The
lower leg is H/2 tall and spans the full width. The spine is a horizontal
band of top-level rows whose upper edge lies on y = H/2. It runs from the
left strip to the right end of the lower leg, so none of it enters the notch.
Strips of top-level rows about 10 um wide run along the left edge, the bottom
edge and the top edge of the left leg. Plain channels between neighbouring
partitions are at most 12 um wide. The spine is not a plain channel, because
its height is set by the stations and repeaters that it holds.

5.2 Sizes
---------

The sizes follow from the partition's area at 62% utilization, and the
partition's shape is chosen so that both legs give the same H. The lower leg
sets the height, H/2 = 10 + h + 24, with the bottom strip, the partition
height h and the spine. The left leg sets the width, H = 10 + 3w + 2 x 12 + 2,
with the left strip, three partition widths w, two channels and a 2 um margin
to the notch. With w x h = 8,750 um2 the two give h = 107 um and w = 82 um.

The planning figures and the figures measured at RTL freeze are listed in
the table below. The partition synthesizes to about a fifth of the estimate,
because the per-port logic (gearbox, 256 control flags, read multiplexers)
does not grow with P, so the outline is computed from the measured area. The
measured sizes come from the first synthesis and floorplan at P = 33 (runs
R01 and R07 of the run table), and the outline is fixed from them.

=====================  ============  ===============================  ==============
Quantity               Planning      Basis                            Measured
=====================  ============  ===============================  ==============
cells per partition    35,000        estimate                         7,533
standard-cell area     4,300 um2     estimate                         1,092 um2
SRAM area              1,124 um2     4 x 280.9 um2                    1,124 um2
partition area         8,750 um2     (4,300 + 1,124) / 0.62           3,907 um2
spine height           24 um         stations and repeaters           20.52 um
partition (w x h)      82 x 107 um   both legs give the same H        54.81 x 71.28
H                      282 um        2 x (10 + 107 + 24)              204.12 um
W                      564 um        2H                               408.24 um
top strip              34 um         H - 141 - 107                    30.78 um
hub column             about 90 um   282 - 2 x 82 - 2 x 12 - 2        99.09 um
=====================  ============  ===============================  ==============

The top strip is the spine height plus 10 um, because the upper-leg row is
the corner row mirrored about the centre line of the spine. The spine is
held at its 20 um floor, although its stations need only about 6 um of rows,
because the buses of all eight partitions run along it on M6. The outline
fixed at RTL freeze is a 408.24 x 204.12 um bounding box (83,330 um2) with
the upper-right 204.12 x 102.06 um quarter notched out, which leaves an L of
62,498 um2. Of this the partitions take 31,256 um2, and the top's own cells
and the wiring of the buses share the rest.

5.3 Partition placement
-----------------------

All partitions have their pin edge on the spine. The placements are listed in
the table below.

============  ======  =====================  ===========  =============================
Instance      Column  Row                    Orientation  Mirrored pair
============  ======  =====================  ===========  =============================
``u_part0``   0       upper leg              R0           with ``u_part1``, about spine
``u_part1``   0       corner quarter         MX           with ``u_part0``
``u_part2``   1       upper leg              R0           with ``u_part3``, about spine
``u_part3``   1       corner quarter         MX           with ``u_part2``
``u_part4``   2       upper leg              R0           with ``u_part5``, about spine
``u_part5``   2       corner quarter         MX           with ``u_part4``
hub           3       lower leg, near end                 register block, APB slave,
                                                          clock and reset roots
``u_part6``   4       lower leg              MX           with ``u_part7``, about their
                                                          common edge
``u_part7``   5       lower leg, far end     R180         with ``u_part6``
============  ======  =====================  ===========  =============================

5.4 Layers and routing
----------------------

Partitions route on M1 to M5. The top routes on M1 to M7 and crosses the
partitions only on M6 (horizontal) and M7 (vertical), so no partition carries
a feedthrough. This matters because one master serves all eight placements,
and a feedthrough cut for one instance would exist in all eight. M8 and M9
carry only power.

The client, cfg, sts and rst buses run along the spine. Between columns 0
and 1 about 650 of their signals run side by side (396 client bits and the
cfg, sts and rst bits of four partitions). The 24 um spine holds about 375
M6 tracks at the 64 nm pitch, so the buses spread onto M6 over the partition
rows beside it, which hold about 1,670 tracks each. Each read channel carries
90 signals down its column on M7. Columns 0 to 2 carry two channels each,
180 signals against about 1,280 M7 tracks across a partition.

5.5 Pins
--------

The pins of ``cfe_top`` are placed by interface, as listed in the table
below.

=======================  ====  =========================  ==============================
Interface                Pins  Edge                       Order
=======================  ====  =========================  ==============================
client                   528   left                       upper-leg row on the upper half,
                                                          in column order
mapper                   720   bottom                     channel k under the column of
                                                          ``u_partk``, 90 pins a channel
core clock and reset     2     bottom, under the hub
APB                      90    top edge of the left leg
scan                     42    top edge of the left leg
=======================  ====  =========================  ==============================

The 226 ports of ``cfe_part`` all lie on its
south edge in master coordinates, about 0.36 um apart, and that edge faces
the spine in all placements.

5.6 Inside the partition
------------------------

The four banks are placed along the edge away from the pins, in two mirrored
pairs, one per port, with the pin edges of each pair facing each other. The
write pipeline of the port and its one-cycle fill compare sit between the
banks of the pair, so the decision, the write and the pointer update close
within a short reach of both banks. The ingress pipeline runs from the pin
edge toward the banks, and the port registers are placed near the pin edge.

6. Clocking
===========

``core_clk`` enters on the bottom edge under the hub, and the root of its
tree is placed at the hub. One tree, built by the tree builder, serves the
top's registers, its clock gates and the clock pins of the eight
partitions. Each partition pin is a sink that carries the insertion delay of
the partition's timing view (about 155 ps at SS), so the tree reaches the
partition pins that much before the top's own registers, and the registers
on both sides of a boundary see one arrival. After global routing each
partition pin is brought to within 8 ps of the mean arrival at the top's
registers by delay buffers.

A placed trunk along the spine was built as well and compared with the tree
on the same placement (run R19). The trunk had its root at the hub, a
repeater on the spine at every partition column, a tap per column for the
partition pins and one for the clock gates, taps for the register regions
of the spine, the strips and the hub with trees below them, and delay
buffers ahead of each tap to meet the partitions' arrival. The figures of
both, from the flow's final reports, ``make targets`` and flat timing, are
listed in the table below.

==================================  ===================  ===================
Figure                              Tree (kept)          Trunk
==================================  ===================  ===================
insertion at the port registers     344 to 361 ps        408 to 461 ps
skew at the port registers          16 ps                53 ps
clock skew, flat, SS                28 ps                119 ps
clock buffers                       243                  431
hold cells                          1,714                1,756
top cells                           24,024               24,260
setup, flat, SS                     +26.6 ps             +26.6 ps
hold, flat, FF                      +5.0 ps              -0.0 ps
==================================  ===================  ===================

The far column's partitions set the arrival that every branch must meet, and
at SS each repeater on the spine costs about 50 ps, so the branches near the
hub needed chains of delay buffers that launch and capture do not share. The
trunk therefore came out later, with more skew and no fewer hold cells, and
the tree is kept. The trunk stays in the flow as an option
(``TOP_CLOCK_STRUCTURE=trunk``) so that the comparison can be repeated.

The partition's timing views are written from the routed partition, one
corner per session, from an SDC without ``set_driving_cell``. The driving
cell of the clock port adds about 25 ps to every arc, and a session with
several corners loaded gives all views the slow clock-to-output. Either
would make hold at the boundary look about 25 ps better than flat timing.

``apb_pclk`` feeds the APB slave in the hub and the APB landing in the top
strip. Paths between the two clocks pass only through ``cfe_sync``
synchronizers and the held data of the handshake. Clock gates are ``ICGx1_ASAP7_75t_R`` behind the wrapper ``cfe_clock_gate``,
with ``scan_en`` on the test enable (SE) so that gated registers shift.

7. Reset
========

Both resets are active low. Each is asserted asynchronously at its
synchronizer and released synchronously, and two further plain register
stages follow. All synchronous resets of the domain are taken from the last
stage, so assertion reaches the registers on a clock edge too. Taken
straight from the synchronizer, a reset asserted near an edge could reset
some flops a cycle late or leave one metastable.

All registers use synchronous resets, except the synchronizers' own flops,
because the scan flops of ASAP7 have no asynchronous reset. The core reset
reaches each partition through two rst stations, the same count for all
eight. The synchronizers are bypassed when ``scan_mode`` is 1. The bounds
that follow at the pins are given in the interface specification, section 6.

8. Power
========

The partition has M1 rails and straps on M2 to M5, with its supply pins on
M5. The top carries an M8 and M9 mesh with vias down to the partitions' M5
pins, and the top-level rows are fed from the same mesh. Both levels use one supply
pair, ``VDD`` and ``VSS``.

The drops of the two levels add, so the 3% static IR-drop limit per rail is
shared out as 2.5% at the top and 0.5% in the partition. The top takes the
larger share because it carries the whole current over the longest
distances. For analysis the top's sources are points on the M9 straps under
the bump pads, not the whole straps. Each SRAM macro is counted at 2.5 mW at
full rate (10 mW a partition, 80 mW in all). The sign-off command adds this
to the internal power that the macro's Liberty already states, so power and
IR drop are estimates on the high side.

9. Test
=======

The design has full scan. Every flop except the synchronizers' is on a
chain, one clock domain per chain. Chains are stitched by location after the
first global placement. At the top they are stitched again once the clock
tree is built, in the order of a depth-first walk of the tree, so that
neighbours in a chain share their clock path and shift needs no hold cells.
The chains are listed in the table below.

=========  =========  ==============  ==================================
Chains     Level      Clock           Place
=========  =========  ==============  ==================================
0 to 15    partition  ``core_clk``    chains 2k and 2k + 1 in ``u_partk``
16 to 18   top        ``core_clk``    strips, spine and hub
19         top        ``apb_pclk``    hub and top strip
=========  =========  ==============  ==================================

The scan flops of ASAP7 have only an inverted output (QN), so each stage of
a chain inverts. Each scan output leaves through an AND with ``scan_mode`` in
the RTL, so RTL and netlist both drive 0 in ``func`` mode and equivalence
holds. The scan ports are listed as inserted.

10. Budgets
===========

10.1 Ports of the top
---------------------

The port budgets of ``cfe_top`` are fixed limits, in ``func`` mode against
the mean clock arrival at the port registers. They are listed in the table
below.

=================================  ===========  ============  ========  ======
Ports                              Input delay  Output delay  Driver    Load
=================================  ===========  ============  ========  ======
``client_*``                       260 ps                     BUFx2     4 fF
``map_req_*``                      335 ps                     BUFx2     4 fF
``map_blk_*``                                   335 ps        BUFx2     4 fF
``map_fill``, ``map_proto``                     335 ps        BUFx2     4 fF
``apb_*``                          5 ns         5 ns          BUFx2     10 fF
=================================  ===========  ============  ========  ======

Each landing register sits beside its pin, so the client inputs keep 458 ps
and the mapper ports 383 ps, after the 22 ps uncertainty, for one buffer and
a short wire.

10.2 Ports of the partition
---------------------------

Each port of the partition is registered near its pin, and its partner on
the top side is a spine station at the pin edge. All partition inputs get an
input delay of 333 ps (45% of the period) and all outputs an output delay of
333 ps, in ``func`` mode against the mean clock arrival, with 25 ps of hold
allowed outside, a BUFx2 driver and a 4 fF load. In ``shift`` mode the
outside gets 4.5 ns. The budgets and the share of each that every placement
uses in flat timing are listed in the partition budget table of the
hand-off.

The top's flow keeps no extra hold margin at the partition boundary. Flat
timing of both levels without one keeps every boundary hop at +6 ps or more
at FF (run R20). The registers that take the top's input ports keep 8 ps
more hold slack in the flow, because the flow counts the port budgets from
the mean arrival at the top's own registers, while sign-off reads the
layout flat and takes the partitions' registers into that mean, which puts
it about 6 ps earlier at FF.

11. Targets
===========

The targets of the design are listed in the table below, with the check that
holds each.

=====================  ==============================================  ===================================
Target                 Value                                           Checked by
=====================  ==============================================  ===================================
frequency              ``core_clk`` 1.35 GHz (740 ps) at SS 0.63 V     sign-off timing, each level and flat
                       100 C
setup                  SS, 5% OCV, 22 ps uncertainty                   sign-off timing
hold                   SS and FF, 5% OCV, 8 ps uncertainty             sign-off timing
SLVT                   at most 32% of cells at each level (LVT is      final netlists
                       unrestricted)
utilization            partition 62% at RTL freeze                     ``make check-floorplan-part``
channels               at most 12 um between partitions                ``make check-floorplan-top``
static IR drop         3% per rail, 2.5% top and 0.5% partition        sign-off IR, an estimate
read latency           at most 10 cycles and identical on all 16       testbench, RTL and routed netlist
                       ports (8 planned)
read throughput        one block per cycle per channel                 testbench, ``+test=workload``
rate adapter           decision, write and pointer update in one       sign-off timing
                       cycle
lock time              within ceil(66/P) windows of 64 blocks          testbench, ``+test=lock``
size                   about 310,000 cells planned; measured 8 x       synthesis
                       7,533 + 17,359 = 77,623, with 32 SRAM macros
=====================  ==============================================  ===================================

12. ECO 1 (Release 1.1)
=======================

Release 1.1 is Release 1.0 with ECO 1, which changes three behaviours at a
port's enable and disable (interface specification, section 8). The RTL and
testbench of Release 1.0 stay as they were signed off. The change is held as
patches in ``eco/``, which make applies to copies under ``build/eco1``, and
the layout is changed by scripted stages on the routed Release 1.0
databases, never by running the flow again from the start.

12.1 Logic
----------

All three behaviours are inside the port, so only the partition changes. The
changes are listed in the table below.

==========  ===================  ==========================================================
Behaviour   Unit                 Change
==========  ===================  ==========================================================
E1          classifier           new register ``window_whole`` (enabled and locked in every
                                 cycle of the window so far); the rate registers take a
                                 window's reading only when it counts, and a window that
                                 does not count clears ``rate_changing``
E2          rate adapter         new register ``in_frame``; ``error_pending`` is kept through
                                 a disable and set by a frame that the disable cuts; a
                                 disabled port that owes the error block asks for one more
                                 arrival (``closing``), which the store path writes as the
                                 error block
E3          lock                 ``lock_loss`` gated by the port's enable
==========  ===================  ==========================================================

The closing write goes through the existing store path on purpose. The
port ORs ``closing`` into the valid of the block leaving the descrambler, and
the pending error block then replaces that arrival as after a drop, so the
buffer's write port, data and pointers are not touched. ``closing`` needs a
disabled port, a pending error block, a fill below 256 and no open gap, so
such an arrival is never deleted, dropped or counted.

12.2 Size
---------

A full synthesis of the patched RTL gives 7,222 cells against the release's
7,533 (``make eco1-resynth``). The count falls because the synthesis
restructures the whole partition: only 2,609 of its cells, the registers and
a few gates, pair with the release netlist by function and inputs, so an ECO
that followed it would replace about 4,900 placed and routed cells.

ECO 1 is therefore applied as a written change of named gates. The patch
logic of one port (``flow/eco1/cfe_part_patch.sv``) reads only the outputs
and D-pin nets of named registers of the release netlist, and is synthesized
alone. It gives 52 cells a port (18 of them inverters, since every register
of the kit offers only QN), so the estimate of the change is:

=============================  ========  ==================================================
Item                           Cells     Derivation
=============================  ========  ==================================================
patch logic                    104       52 a port, from the patch's own synthesis
new registers                  4         ``window_whole`` and ``in_frame`` in each port
repair after routing           up to 12  sizes and hold cells on the new paths, a tenth
                                         of the patch
removed                        0         the patch only adds; no release cell loses its
                                         function
=============================  ========  ==================================================

The release netlist with the patch (``build/cfe_part_eco1/1_synth.v``) is the
patched RTL's synthesized netlist for equivalence and sign-off. The
equivalence checker proves it, and the ECO's final netlist, equal to the
patched RTL.

12.3 Partition ECO stage
------------------------

The stage (``flow/eco1/9_eco.tcl``) starts from the routed Release 1.0
database and its extraction. It joins each port's patch to the nets at the
named register pins listed in the table below, places the new cells at the
mean place of the cells that they connect to, and legalizes them with every
other cell held where it stands. Fill is taken out first and put back last.

=========================================  ==========================================
Release pins read                          Pins driven by the patch
=========================================  ==========================================
``reset_n``, ``enable_q``, ``locked``,     D of ``rate_known``, ``rate_fast``,
``cycle_count``, ``out_block[9:0]``,       ``rate_changing``, ``error_pending``,
``in_gap``, ``fill[8]`` (QN of each)       ``sts_lock_loss``
D of the rate registers,                   D of the new ``window_whole`` and
``error_pending``, ``sts_overflow``,       ``in_frame``
``sts_delete``, ``sts_lock_loss``
QN of ``out_valid``                        every functional load of ``out_valid``'s
                                           QN, which the patch's valid takes over
=========================================  ==========================================

A load of ``out_valid`` that reaches only scan inputs, directly or through
hold buffers, stays on the chain, and one that reaches both stops the stage.
Each new register is a scan flop from the start (``SDFHx1``), on the clock
leaf and scan enable of the release register beside it. It joins the
shortest chain at that moment, ahead of the nearest flop of that chain, so
the two chains of a partition keep lengths within one flop of each other
(908 and 907). The release has no spare cells, so the ECO uses new
base-layer cells throughout.

The touched nets are routed incrementally. Setup and hold are then repaired
on the extracted wires, setup with a 20 ps aim since the patch puts one gate
on the descrambler's valid ahead of the write pointer, and hold to the
release's 10 ps margin. Repair only sizes cells and adds hold cells, and
moves no cell.

12.4 Frozen check and goals, partition
--------------------------------------

The partition's ECO configuration compares the stage's final database with
the routed Release 1.0 database. It keeps ports, pins, pin order and outline,
so the LEF view is unchanged, and placement (no start cell moved or removed)
and the clock tree, with the four new registers allowed as new sinks. The
goals on the size of the change come from the estimate of section 12.2 and
are listed in the table below.

=================  =====  ==========================================================
Figure             Goal   Derivation
=================  =====  ==========================================================
``cells_added``    120    108 estimated, and a tenth of the patch for repair
``cells_removed``  10     none estimated; repair may take out a few buffers it
                          replaces
``cells_moved``    10     none, since every start cell is held in legalization; ten
                          for the fallback that lets neighbours move
``nets_rerouted``  400    about 200 estimated (the patch's 108 new nets, some 70
                          release nets that gain a patch input, 14 D-pin nets and
                          the scan nets around four flops), doubled for the nets that
                          the router moves aside to clear spacing
=================  =====  ==========================================================

12.5 Top
--------

The top's routed database stays the release's. Flat timing of both levels
with the ECO partition's views, before the top's stage was written
(``make eco1-flat-timing``), is listed in the table below against the
release's.

===================  ============  ==========
Figure               Release 1.0   ECO 1
===================  ============  ==========
flat setup, SS       +26.6 ps      +22.5 ps
flat hold, SS        +22.7 ps      +22.7 ps
flat hold, FF        +5.0 ps       +5.0 ps
===================  ============  ==========

The worst setup path lies inside the partitions in both. In Release 1.0 it
starts at the lock's block count (``u_part0/u_port1.u_lock.block_count[0]``),
and in ECO 1 it runs from ``u_part4/enable_q[0]`` through the patch's gates
to the rate adapter's fill count (``u_part4/u_port0.u_adapter.fill[8]``). The
4 ps are therefore lost on a path through the patch. The partition's
boundary registers are not touched by the ECO, so boundary hold is unchanged
and the top needs no hold cell. The top's stage (``flow/eco1/top_eco.tcl``)
times the release database with the new views, repairs only where that
shows a miss, and writes its own final database, views and GDS.

The top's frozen check therefore keeps everything: ports, netlist, logic,
clock tree, placement, base layers, pins, pin order and outline. The goals on
``cells_added``, ``cells_removed``, ``cells_moved`` and ``nets_rerouted`` are
all 0, with no allowance for hold cells, since flat timing shows none needed.
The stage's DEF then equals the release's byte for byte, which the check
refuses as the final layout itself. Its start is therefore the release's
routed DEF read into a database of the timer's own schema
(``make eco1-top-start``).

13. Speed grade 1500 (Release 1.2)
==================================

Speed grade 1500 is the block of Release 1.1 closed at 666.6 ps (1.5 GHz)
instead of 740 ps, and it is a drop-in for the 1.35 GHz grade. Its function
is that of Release 1.1. The locked ``rtl/`` with the patch of ECO 1 is
synthesized afresh against the shorter period, and the RTL is not changed.
The outline, pins, pin order, bump plan, partition placements, spine,
stations, layers and the registers seen at the pins are kept, so the read
latency is 8 cycles on all 16 ports and the fill loop is 8 + m cycles
(sections 4.1 and 4.2). Only the implementation and the sign-off figures
differ.

Release 1.2 is Release 1.1 with this grade added. The 1.35 GHz layouts stay
buildable and rebuild bit-identical. Run R31 is the grade's trial run.

13.1 Period
-----------

``core_clk`` runs at 666.6 ps in ``func`` mode and is signed off at SS
(0.63 V, 100 C). The corners and margins of section 1.3 are kept: a 5% OCV
derate early and late, 22 ps of setup and 8 ps of hold uncertainty, and hold
closed at SS and FF. ``apb_pclk`` and scan shift stay at 100 MHz.

The top's pin budgets stay in picoseconds, counted from the mean clock
arrival as in section 10.1, so the share of the period left outside the
block grows. The scan ports keep 30% of a core period in ``func`` mode. The
bound on ``core_rst_n`` (``set_max_delay`` from the port) and the bounds of
the APB crossing stay at one core period in both modes. The clocks, budgets
and bounds of both grades are listed in the table below.

==================================  ==============  ==============
Item                                1.35 GHz grade  1.5 GHz grade
==================================  ==============  ==============
``core_clk``, ``func``              740 ps          666.6 ps
``apb_pclk``, scan shift            10 ns           10 ns
client inputs                       260 ps (35%)    260 ps (39%)
mapper inputs and outputs           335 ps (45%)    335 ps (50%)
APB inputs and outputs              5 ns            5 ns
scan ports, ``func``                222 ps (30%)    200 ps (30%)
``core_rst_n`` to its synchronizer  740 ps          666.6 ps
APB crossing                        740 ps          666.6 ps
==================================  ==============  ==============

After the 22 ps uncertainty the block keeps 384.6 ps for the client inputs
and 309.6 ps for the mapper ports, for one buffer and a short wire to each
landing register.

13.2 Partition port budgets
---------------------------

The partition's budgets are derived again for the shorter period. The top's
side of a boundary path is a station's clock-to-output and the spine wire,
so its length in picoseconds does not shrink with the period. Flat timing of
the 1.35 GHz layout measured it at up to 339.4 ps, on the client inputs of
``u_part6`` (102% of the 333 ps budget, run R30). The grade therefore gives
the top's side 54% of the period, as derived in the table below.

==================  ========  ===================================================
Budget              Value     Derivation
==================  ========  ===================================================
outside, ``func``   360 ps    0.54 x 666.6, above the 339.4 ps measured at 740 ps
inside, ``func``    284.6 ps  666.6 - 360 - 22
hold allowance      -25 ps    as at 1.35 GHz
outside, ``shift``  4.5 ns    as at 1.35 GHz
==================  ========  ===================================================

Flat timing of the grade (R31) measures the top's share of each port group.
The worst placement of each group is listed in the table below.

=========================  ==============  =========  ===========
Group                      Top share (ps)  Of 360 ps  Placement
=========================  ==============  =========  ===========
client inputs              330.7           92%        ``u_part7``
status outputs             193.7           54%        ``u_part0``
read requests              191.9           53%        ``u_part2``
block outputs              183.5           51%        ``u_part4``
configuration inputs       183.1           51%        ``u_part7``
reset                      117.9           33%        ``u_part7``
fill and protocol outputs  75.5            21%        ``u_part0``
=========================  ==============  =========  ===========

The scan inputs reach 441.9 ps in ``func`` mode (``u_part7``), but the
chains do not shift in that mode, so these paths carry no data
(``doc/budgets_1500.rst``, section 3).

13.3 VT plan
------------

LVT is the base library at both levels, and flops, clock buffers, ties and
port buffers are LVT. SLVT is allowed to synthesis and to every repair step,
and is taken only where a path needs it. The targets check
(``make g1500-targets``) measures the SLVT share of each level against the
32% ceiling of section 11. The shares at the flow's final stage are listed in
the table below.

=========  ==================  ===================
Level      1.5 GHz grade, R31  1.35 GHz grade, R30
=========  ==================  ===================
partition  1.0%                0.8%
top        3.4%                2.5%
=========  ==================  ===================

13.4 Power and IR drop
----------------------

Power and IR drop are estimates, as in section 8. The SRAM is counted at
2.78 mW per bank, the 2.5 mW of the 1.35 GHz grade scaled by 1.5/1.35, and
this is added to the power that the kit's Liberty states. The partition's
sign-off figures are listed in the table below.

===========================  ==================  ===================
Figure                       1.5 GHz grade, R31  1.35 GHz grade, R30
===========================  ==================  ===================
SRAM power per bank          2.78 mW             2.5 mW
partition power              48.47 mW            43.81 mW
static IR drop, VDD and VSS  0.36%, 0.36%        0.34%, 0.30%
===========================  ==================  ===================

The partition's drop stays within its 0.5% share. The top's sign-off counts
each partition at the power of the grade partition's own sign-off, and the
top's drop is expected near 2.45% against its 2.5% share. The bump plan is
the chip's and is kept, so any strengthening goes into the top's M8 and M9
grid. The top's measured figures are given in section 13.7.

13.5 Closing items of the top
-----------------------------

The raw ``core_rst_n`` into the reset synchronizer keeps its bound of one
core period, because the reset latencies of the interface specification
(section 6) are counted in core cycles. The grade's plan read this path at
+22.5 ps at 740 ps and expected about -51 ps at 666.6 ps, so it was made a
closing item of the top, with the status hops watched beside it (design
review, finding GR1). Flat timing shows otherwise. The path from
``core_rst_n`` to ``u_core_reset_sync`` (recovery at ``release_meta``) keeps
ample slack under its one-period bound at both periods, and the +22.5 ps of
Release 1.1 is a path inside the partitions (section 12.5). The expected and
measured setup slacks at SS are listed in the table below. The Release 1.1
figures come from flat timing of its layout (``make eco1-flat-timing``) as
built in run R30.

==================================  ============  =============  ===========
Path                                Expected      Grade, R31     Release 1.1
==================================  ============  =============  ===========
``core_rst_n`` to the synchronizer  about -51 ps  +556.0 ps      +679.4 ps
sts hop 2 of ``u_part0``            about +29 ps  +96.9 ps       +102.3 ps
worst flat setup                    --            +6.8 ps        +22.5 ps
==================================  ============  =============  ===========

The grade's worst flat setup path runs from ``scan_in[13]`` into the head
of a scan chain in ``u_part6`` in ``func`` mode, and carries no data there.
Flat hold is +15.1 ps at SS and +6.1 ps at FF (R31). On the sts bus the
thinnest hold at SS is hop 1 of ``u_part5`` (``u_st_sts_p5_0`` to
``u_st_sts_p5_1``), at +28.8 ps (R31).

13.6 Kept items and their checks
--------------------------------

Every item that the grade keeps from Release 1.1 is listed in the table
below with the check that covers it.

===============================  ======================================================
Kept item                        Check
===============================  ======================================================
function                         the same patched RTL, testbench, model and cases,
                                 with the same bench tests, mutant draws and
                                 coverage in the grade's configurations
ports, pins, pin order, outline  at both levels, the sign-off frozen check against
                                 Release 1.1's routed DEFs (keep ``ports``, ``pins``,
                                 ``pin_order`` and ``outline``, pin shapes
                                 included), and ``make check-same-1500``, which
                                 compares both LEF abstracts with Release 1.1's line
                                 by line
bank places                      ``make check-same-1500``, on the partition's DEF
partition places                 ``make check-same-1500``, places and orientations on
                                 the top's DEF
top floorplan                    spine, stations, channels, layers and pin sides from
                                 the same floorplan settings, checked by
                                 ``make check-floorplan-top-1500``
scan chains                      ``make check-floorplan-part-1500``, two chains of 908
                                 and 907 flops
bump plan                        the same power sources in the top's sign-off
                                 configuration and the same grid settings
read latency                     8 on every port, by the bench goals and the
                                 routed-netlist latency check
released layouts                 the final DEFs and netlists of both levels of
                                 Release 1.1 rebuild bit-identical, compared by
                                 checksum in a clean clone
===============================  ======================================================

The partition's outline is not sized from the synthesized area as in
section 5.2. The grade's settings give the release core size of 52.65 x
69.12 um instead. Its pins are taken from the routed release DEF by
``flow/cfe_part/pin_places.tcl``, because the pin placer's choice follows the
netlist and would move them for a fresh synthesis.

The grade is built by the release's make rules, run again with the grade's
names (``flow/grade1500/rules.mk``). The grade's settings
(``flow/cfe_part/settings_1500.tcl`` and ``flow/cfe_top/settings_1500.tcl``)
are read after the release's, and the grade's constraints stand beside the
release's in ``constraints/``. The grade builds into ``build/cfe_part_1500``
and ``build/cfe_top_1500`` and never writes the release's folders.
The top's grade settings file sets nothing: the release's top settings
closed the grade (run R31), because the top's paths are station-to-station
hops whose delays keep their length in picoseconds and the grade's
constraints carry the shorter period. The file is kept because it is a
content input of every stage of the grade's top, so that removing it would
rebuild Release 1.2's top.

13.7 Results
------------

The sign-off figures of both levels of the grade are listed in the table
below, from run R32 (commit 5060631), beside those of the 1.35 GHz grade
(Release 1.1, run R30).

======================================  ====================  ====================
Figure                                  1.5 GHz grade         1.35 GHz grade
======================================  ====================  ====================
cells, partition (synthesized, final)   7,926, 10,021         7,641, 9,763
cells, top (synthesized, final)         17,363, 23,713        17,359, 24,024
SLVT share, partition                   1.0%                  0.8%
SLVT share, top                         3.4%                  2.5%
setup and hold, partition, sign-off     +23.7 ps, +11.8 ps    +31.2 ps, +9.5 ps
setup and hold, top, sign-off           +15.2 ps, +4.8 ps     +77.6 ps, +3.3 ps
setup, flat, SS                         +6.8 ps               +22.5 ps
hold, flat, SS and FF                   +15.1 ps, +6.1 ps     +22.7 ps, +5.0 ps
power, partition                        48.47 mW              43.81 mW
power, top                              412.57 mW             372.47 mW
IR drop, partition, VDD and VSS         0.36%, 0.36%          0.34%, 0.30%
IR drop, top, VDD and VSS               2.09%, 2.43%          1.89%, 2.20%
partition utilization                   62.0% (70.6% final)   61.5% (70.6% routed)
read latency                            8 on all 16 ports     8 on all 16 ports
======================================  ====================  ====================

The synthesized partition of the 1.35 GHz grade is the release netlist with
the patch of ECO 1. A fresh synthesis of the same RTL against 740 ps gives
7,222 cells (section 12.2).

14. ECO 2 (Release 1.3)
=======================

Release 1.3 is Release 1.2 with ECO 2 applied to both speed grades. ECO 2
changes three behaviours of the port's write side (interface specification,
section 8): a 10GBASE-R port deletes idle columns and realigns the stream by
half a block, an FC rate window counts only with a steady client, and an FC
port adapts from its family decision. The outline, pins, pin order, bump
plan, partition placements, spine, stations, registers and fields, the read
latency of 8 cycles and the fill loop are kept, so each grade of Release 1.3
is a drop-in for the same grade of Release 1.2. The RTL, testbench and model
patches are in ``eco/eco2/``, which make applies after ECO 1's to a copy of
the sources under ``build/eco2``. Releases 1.1 and 1.2 rebuild bit-identical
(``scripts/check_releases.sh``).

14.1 Logic
----------

All three behaviours are inside the port, so only the partition changes. The
changes are listed in the table below.

==========  =====================  ==========================================================
Behaviour   Unit                   Change
==========  =====================  ==========================================================
E1          realigner (new)        ``cfe_realigner`` in the rate adapter: halves of the next
                                   block decoded, the header and type of each candidate pair
                                   encoded, the aligned or shifted state, the held half and
                                   the gap's character count
E1          rate adapter           deletion by idle column, write of the selected block, gap
                                   and frame state on the written stream, insertion while
                                   shifted only with an idle column held
E2          classifier             count of cycles since the last client word (held at 63)
                                   and ``window_steady``; a window counts only if it stays
                                   steady
E3          classifier, adapter    ``adapt_proto``, registered like ``proto`` from
                                   ``FORCE_PROTO`` or the family decision, is the protocol in
                                   use of the adapter; ``proto`` is unchanged
==========  =====================  ==========================================================

The realigner keeps the adapter's one-cycle decision. The descrambler gives
the block that its output register loads at the next edge (``next_block``).
In that cycle the realigner decodes the kind of each half (data, control,
start, ordered set or terminate with its position), whether each is an idle
column, and the sync header and block type of the two candidate pairs, the
held half with the lower half and the held half with the upper half,
encoded by the Clause 49 rules. These are registered with the arriving
block. In the arrival cycle the decision only selects: the block as it
arrived, or a candidate pair whose payload is taken lane by lane from the
arriving block and the held half under the registered kinds. The paths to
the write pointer and fill do not pass through the payload selection, which
drives only the banks' write data. A pair with no block type is written
through the adapter's existing error path. Blocks arrive at most every
second cycle, so the held half is settled in the cycle before the next
arrival.

A first version registered the two candidate pairs as whole encoded blocks
(132 flops a port). It added 1,419 cells and 281 registers a port, the
routed partition reached 82% utilization, and the stage's detailed route did
not close (run R35). The version above registers headers, kinds and
positions only.

14.2 Size
---------

The size of the change from synthesis is listed in the table below. Each
grade's patched RTL is synthesized at its own clock by the release's script;
the stage takes its cones from that netlist (``resynth/cfe_part.v`` in each
grade's folder).

=====================================  ================  ================
Figure                                 1.35 GHz grade    1.5 GHz grade
=====================================  ================  ================
full synthesis, Release 1.1 RTL        7,222             7,926
full synthesis, Release 1.3 RTL        9,508             9,390
added by the patched RTL, a port       1,143             732
registers added, a port                101               101
=====================================  ================  ================

At 666.6 ps the patch adds 730 cells a port, inside the 500 to 800 that the
plan expected. At 740 ps the synthesis spends fewer cells on the release's
logic, so the difference of two full syntheses overstates the patch there;
the cones of section 14.3 measure the change itself.

14.3 Partition ECO stage
------------------------

A full synthesis of the patched RTL restructures logic far from the change,
so the stage does not take that netlist whole. ``flow/eco2/cone_eco.py``
finds what differs and takes only that:

1. The start netlist (the routed partition of the grade's release) and the
   patched synthesis are simulated on the same random values of every
   register and input port, in rounds of different bias, with ``scan_en``
   and ``scan_mode`` held at 0.
2. An end is a functional input of a register, clock gate or bank, or an
   output port. An end whose values differ is changed. Every other end is
   proved equal by a SAT miter of its two cones, registers and ports shared,
   so a difference behind a rare condition (one flag of 256 written under a
   changed write enable) is not missed. An input of a new register is a
   changed end.
3. The cone of each changed end is taken from the patched netlist back to
   registers and ports, and back to any net of the start netlist that a
   miter proves equal, which is used instead. Start cells left without
   loads are removed. Registers keep their names; where only the synthesis
   suffix differs (an enable moved into the D logic), both are one register.

The edited netlist is written as database edits and as Verilog, and the
equivalence checker proves the stage's final netlist equal to the patched
RTL (``make equivalence-eco2-part``). The method was first tried on ECO 1:
from the Release 1.0 database it found the 566 ends that ECO 1 changes, and
the edited netlist was proved equal to ECO 1's RTL.

The stage (``flow/eco2/9_eco.tcl``) runs on the routed database of the grade's
release. It removes fill, applies the edits, and places each new cell at the
mean place of the cells that it connects to. A box is drawn around the new
cells of each half of the core (the middle 90% of their places and 3 um);
the release's standard cells in the boxes may move, and every other cell,
the clock tree and the banks are held. Global placement goes on from these
places and detailed placement legalizes them. The new registers are scan
flops from the start. They are clocked by 17 new leaf buffers, each a copy
of the release leaf buffer nearest to its group of up to 12 registers and
driven from that buffer's input net, so each sits at the depth of its
neighbours. Each register joins the shortest scan chain ahead of its
nearest flop. The changed nets are routed globally, the patch is timed and
repaired on the global routes, and the stage then fills and routes in detail
once, keeping the release's wires on every net whose pins did not change.

The cones and the stage's outcome at each grade are listed in the table below.

=====================================  ================  ================
Figure                                 1.35 GHz grade    1.5 GHz grade
=====================================  ================  ================
changed ends                           1,032             1,032
ends proved equal by SAT               426               484
cells in the cones (registers)         4,024 (202)       3,847 (202)
start cells removed                    2,445             2,633
release cells free to move             4,263             4,746
cells added beyond the cones, resized  344, 167          540, 626
=====================================  ================  ================

Most changed ends are the 512 flags and 256 bank data inputs of a
partition, whose write enable and data change at every port.

14.4 Frozen check and goals, partition
--------------------------------------

Each grade's ECO configuration compares the stage's final database with the
grade's routed release partition and keeps ports, pins, pin order and
outline, so the abstract is unchanged. The banks are held by the stage and
compared with the start by ``make check-same-eco2`` (and ``-1500``). Release
cells in the boxes move, so placement, netlist and clock tree are not kept.
The goals come from the cones and the boxes, before the stage was judged,
and are listed in the table below.

=================  =========  =========  ======================================================
Figure             1.35 GHz   1.5 GHz    Derivation
=================  =========  =========  ======================================================
``cells_added``    4,850      4,650      the cones' cells and a fifth of them for repair
``cells_removed``  2,700      2,900      the start cells that the cones replace and a tenth
``cells_moved``    4,700      5,250      the release cells free to move in the boxes, and a
                                         tenth for repair and its legalization
``nets_rerouted``  13,800     14,200     one and a half nets for each cell added or moved
=================  =========  =========  ======================================================

The ECO 2 configurations of both levels and grades also set bench goals: the
shortest Ethernet gap read at the mapper is at least 5 characters, the read
latency at most 10 cycles with a spread of 0, and every channel moves 1000
blocks in 1000 cycles. The partition's configurations state them, since the
partition's limits have no bench goal. The bench prints the gap as
``bench_eth_gap_min_chars``, which the sign-off record names
``bench_bench_eth_gap_min_chars``.

14.5 Top
--------

The top has no logic change. Its ECO stage is ECO 1's top stage
(``flow/eco1/top_eco.tcl``), run from the same grade's routed release top
with the ECO 2 partition's views. At both grades it found setup and hold met
at SS and FF on the new views and repaired nothing, so its database is the
release's and its frozen check keeps everything, with all four goals at 0.
The start is the release's routed DEF read into a database of the timer's
schema (``make eco2-top-start``, ``make eco2-top-1500-start``).

Flat timing of both levels with extracted parasitics of each (``make
eco2-flat-timing``, ``make eco2-1500-flat-timing``, build of commit 1eb2695)
is listed in the table below against each grade's release.

===================  ===============  ===========  ===============  ===========
Figure               1.35 GHz, R1.1   1.35, ECO 2  1.5 GHz, R1.2    1.5, ECO 2
===================  ===============  ===========  ===============  ===========
flat setup, SS       +22.5 ps         +31.3 ps     +6.8 ps          +12.4 ps
flat hold, SS        +22.7 ps         +22.7 ps     +15.1 ps         +14.1 ps
flat hold, FF        +5.0 ps          +5.0 ps      +6.1 ps          +3.2 ps
===================  ===============  ===========  ===============  ===========

Setup improves at both grades, because the paths through ECO 1's patch gates
that limited Release 1.1 are replaced by the cones, which synthesis timed as
one. Hold at FF of the 1.5 GHz grade falls from +6.1 ps to +3.2 ps. It stays
positive, so the top's stage adds no hold cell, and the partition's boundary
registers are not touched by the ECO; the margin is listed as thin.
The bus plans and budgets of both grades are regenerated from this flat
timing (``doc/bus_plan_eco2.rst``, ``doc/budgets_eco2.rst``,
``doc/bus_plan_1500_eco2.rst``, ``doc/budgets_1500_eco2.rst``).

14.6 Utilization, power and IR drop
-----------------------------------

The partition's utilization (cell and macro area over core area) was 62%
at the floorplan, the target set at RTL freeze of Release 1.0, and is
measured after the ECO as listed in the table below. The plan expected 75%
to 78% after ECO 2. The floorplan check of the ECO 2 databases holds them
to 80% instead of the release flow's 77% (``flow/eco2/check_settings.tcl``).

=======================================  ================  ================
Figure                                   1.35 GHz grade    1.5 GHz grade
=======================================  ================  ================
utilization, floorplan                   61.5%             62.0%
utilization, release routed              70.6%             70.6%
utilization, after ECO 2                 77.6%             77.9%
=======================================  ================  ================

Power and static IR drop come from the sign-off runs of the ECO 2
configurations, with the SRAM's assumed power, and are estimates. The
partition's power at 1.35 GHz is 44.51 mW against 43.81 mW in Release 1.1
(run R37), close to the plan's 0.7 mW; its IR drop is 0.34% of its 0.5%
share. At 1.5 GHz the partition's power is 49.25 mW against 48.47 mW in
Release 1.2 (+0.78 mW, the plan expected about 0.7), and its IR drop 0.36%
(R38). The tops' sign-off runs of R39 give 378.06 mW and 418.78 mW, and a
static drop of 1.92% (VDD) and 2.24% (VSS) at 1.35 GHz and 2.12% and 2.47%
at 1.5 GHz. The top's VSS drop at 1.5 GHz, 2.43% of its 2.5% share in
Release 1.2, was estimated at about 2.46% from the partitions' power, and
came out at 2.47%. No grid change was made at the top.

14.7 Results
------------

The figures of both grades are listed in the table below. Sign-off figures
and flat timing come from run R39 (commit ecba6a8), and the stage's own
figures from its reports in the same build. Run R40 (commit 37dae84), with
the bench that answers the realigner's mutant survivors, gave the same
figures.

======================================  ======================  ======================
Figure                                  1.35 GHz grade          1.5 GHz grade
======================================  ======================  ======================
sign-off, partition and top             SIGNOFF PASS (R39)      SIGNOFF PASS (R39)
cells, partition (synthesized, final)   9,504, 11,677           9,386, 11,757
setup and hold, partition, sign-off     +38.0 ps, +7.8 ps       +25.3 ps, +8.5 ps
setup and hold, partition, stage        +31.3 ps, +10.0 ps      +13.2 ps, +10.2 ps
setup and hold, top, sign-off           +75.9 ps, +3.3 ps       +22.6 ps, +4.8 ps
setup, flat, SS                         +31.3 ps                +12.4 ps
hold, flat, SS and FF                   +22.7 ps, +5.0 ps       +14.1 ps, +3.2 ps
power, partition and top                44.51 mW, 378.06 mW     49.25 mW, 418.78 mW
IR drop, partition, VDD and VSS         0.34%, 0.33%            0.36%, 0.36%
IR drop, top, VDD and VSS               1.92%, 2.24%            2.12%, 2.47%
partition utilization                   61.5% (77.6% final)     62.0% (77.9% final)
read latency, routed netlists           8 on all 16 ports       8 on all 16 ports
shortest Ethernet gap at the mapper     5 characters (bench)    5 characters (bench)
======================================  ======================  ======================

15. ECO 3 (Release 1.4)
=======================

Release 1.4 is the base-layer release of Release 1.3 for production. It
adds spare cells to both levels of both speed grades, so that a later
functional fix can be made in metal alone. No function changes: the RTL,
model, registers and fields, outline, pins, pin order, bump plan, partition
placements, spine, stations, the read latency of 8 cycles and the fill loop
are those of Release 1.3, and each grade of Release 1.4 is a drop-in for the
same grade of Release 1.3. ECO 3's only source is a bench patch,
``eco/eco3/tb.patch``, which make applies after ECO 2's to a copy of the
sources under ``build/eco3``. The stage's scripts are in ``flow/eco3/``.
Releases 1.1 to 1.3 rebuild bit-identical (``scripts/check_releases.sh``).

15.1 Spare islands
------------------

Spares stand in islands of 16 LVT cells, whose mix is listed in the table
below. It covers what a small fix of control logic needs: an added term, an
inverted or gated condition, a multiplexed value, one register, and a
constant.

======================  ======  ==========================================
Kind                    Cells   Serves
======================  ======  ==========================================
INVx1, BUFx2            2, 1    inversion, a repeater on a moved load
NAND2x1, NOR2x1         2, 2    an added term or a gated condition
AND2x2, OR2x2, XOR2x1   1 each  the same without a second cell, a compare
AOI22x1, OAI22x1        1 each  a two-way multiplexer with one inverter
AO21x1                  1       a term added to an existing condition
SDFHx1                  1       one register, already in a scan chain
TIEHIx1                 1       a constant 1
TIELOx1                 1       ties every spare input of the island
======================  ======  ==========================================

An island takes 6.264 um of row (1.69 um2). Every input of a spare gate is
on the island's TIELO net and every spare output is open. The spare flop
has its D on the TIELO net and is clocked from an ungated register leaf
(section 15.4). Spares are named ``spare_<island>_<kind>_<n>`` and are
``dont_touch`` in the stage, so that no repair sizes, moves or removes them.

A later metal-only fix takes spares near the logic that it changes: it moves
a spare gate's inputs from the TIELO net to the signals it needs, and
connects the gate's output to the loads that it takes over. A fix that
needs a register uses the island's flop, whose clock, scan enable and chain
place are already made, so the clock tree and the chains stay as they are;
only its D moves from the TIELO net, and its QN gains functional loads
besides the next scan input. Such a fix is its own scripted stage on the
Release 1.4 database, with a configuration whose [frozen] table keeps
``base_layers`` (the same cells in the same places, fill too) besides the
ports, pins, pin order and outline. No such fix is made in Release 1.4.

15.2 Pitch
----------

The pitch follows from the wire that a fix can afford. At SS an INVx1 of
the kit drives 5.1 ps more per fF (16.3 ps at 1.44 fF, 38.3 ps at
5.76 fF with a 20 ps input slew), and M2 and M3 carry 0.206 fF a micron,
so each micron of wire that a spare drives costs about 1.05 ps. A fix that
routes a signal out to an island and back adds twice the distance. If a
fix may spend 5% of the 666.6 ps period (33 ps) on one spare gate (about
13 ps with a light load) and its detour, the detour can be about 19 um,
so the nearest island must lie within about 9 um. Islands on a grid of
about 12 um meet that, since the middle of a 12 um tile is about 8.5 um
from its corners.

The partition's grid is 5 columns by 6 rows (10.96 x 11.88 um) over the
54.81 x 71.28 um die. A tile that holds logic gets an island at the middle
of that logic: the 15 tiles below the banks, and in the upper half the 3
tiles of each port's write pipeline between its banks. The top's logic is
spread over strips, spine and hub, where station hops are long and slack
is larger, so its grid is twice as coarse: 17 columns by 9 rows (24.01 x
22.68 um) over the 408.24 x 204.12 um die, with the same rule. That gives
islands along the spine, in the hub column, beside the APB block and its
register file, and in the bottom and left strips, whose stations the plan's
estimate of 30 islands did not reach.

15.3 Islands and size
---------------------

Islands and cells per level and grade are listed in the table below, with
utilization (cell and macro area over core area, taps counted, from the
floorplan and scan check).

======================================  ================  ================
Figure                                  1.35 GHz grade    1.5 GHz grade
======================================  ================  ================
islands, partition and top              21, 80            21, 80
spares, partition and top               336, 1,280        336, 1,280
cells, partition (Release 1.3, 1.4)     11,677, 12,013    11,757, 12,093
cells, top (Release 1.3, 1.4)           24,024, 25,304    23,713, 24,993
partition utilization (1.3, 1.4)        77.6%, 78.6%      77.9%, 78.9%
spare flops in chains 0 and 1           7, 14             8, 13
spare flops in chains 16 to 18, 19      77, 3             76, 4
======================================  ================  ================

Twenty-one islands add 35 um2 to the 3,639 um2 core, about one point of
utilization. The floorplan and scan check of the ECO 3 partitions holds
them to the 80% ceiling of the ECO 2 databases
(``flow/eco3/check_settings.tcl``). The locked ceilings of 15,000 and 35,000
cells hold.

15.4 Placement, clock and chain of the spares
----------------------------------------------

The stage (``flow/eco3/9_eco.tcl`` for the partition, ``flow/eco3/top_eco.tcl``
for the top) runs on the grade's routed Release 1.3 database with every start
cell locked. Its steps are these:

1. Fill is removed.
2. Each island's flop is placed on the free run of sites nearest to the
   middle of its tile's logic that is 1.35 um long and lies under no M3
   supply strap. XOR2x1 and SDFHx1 have pins on M2, which a strap above
   leaves without access (design review, SP6). The flops are legalized
   first, and then the other fifteen cells of each island round the middle
   of the tile's logic, with placement blockages over the M3 straps while
   they are legalized. No start cell moves, which the stage checks.
3. The island's TIELO cell drives every spare input, 29 pins an island.
4. The spare flop takes a pair of chain neighbours that hang on one ungated
   register leaf, one whose net is reached from the clock port through
   buffers and inverters only and whose loads are all register clock pins.
   A net behind a clock gate, the top's ``u_partk_clock_delay`` nets, which
   drive partition clock pins, and a macro's clock net are never taken. The
   pair must be in a chain of the island's domain: the partition's chains 0
   and 1 carry ``core_clk``, the top's chains 16 to 18 ``core_clk`` and
   chain 19 ``apb_pclk``, and a top island takes the domain of the chain
   flop nearest to it. Of the free pairs whose leaf stays at or below the
   release's largest leaf load (36 loads in the partition, 45 and 47 at the
   top), the nearest is taken, unless a pair of the domain's shortest chain
   lies within 8 um more wire. The flop takes the leaf, the downstream
   neighbour's scan enable net and its scan input net, and its QN drives
   that neighbour's scan input alone, so both new hops share the leaf.
5. The nets whose pins changed are routed globally, and every release net
   with a via on M1 inside a spare, or an M2 shape or via inside a spare
   that uses M2, is routed again, since the router checks only the nets that
   it routes (SP7).
6. Both modes are timed at SS and FF on the global routes (``func`` with the
   scan controls at 0, ``shift`` with them at 1). A miss would be repaired:
   setup by sizing, and hold by buffers in both modes at once with the scan
   controls free.
7. Fill is placed and the changed nets are routed in detail once.

Each spare flop adds one sink to its leaf, and the spare check holds its
clock arrival within 8 ps of both neighbours' at SS and FF. The chains grow
by the spares of the logic that they serve, so the partition's two chains
differ by 6 flops after the ECO (1,016 and 1,022 at both grades); the check
allows up to 11.

15.5 Frozen check and goals
---------------------------

Each ECO 3 configuration compares the final database with the grade's
Release 1.3 database of its level and keeps ports, pins, pin order, outline
and placement (no start cell moved or removed). The netlist, logic and
clock tree change by the spares and their joins, and the base layers by the
spares and the new fill, so those items are not kept. The stage was timed in
both modes at SS and FF before the goals were set, and showed neither level
in need of repair at either grade: on the global routes the worst hold at FF
was +5.7 ps and +9.7 ps in the partitions and +4.8 ps and +2.8 ps at the
tops. The goals, committed before the first sign-off, are listed in the
table below.

=================  =========  =====  ==========================================================
Figure             Partition  Top    Derivation
=================  =========  =====  ==========================================================
``cells_added``    378        1,440  16 spares an island and a hold allowance of two buffers for
                                     each spare flop, one for each new scan hop
``cells_removed``  0          0      the stage removes nothing
``cells_moved``    0          0      every start cell is locked
``cells_resized``  0          0      setup met on the global routes, so no repair sizes a cell;
                                     hold repair inserts buffers only
``nets_rerouted``  700        800    ten an island: its tie, scan and leaf nets and the net
                                     that fed the next scan input, up to four release nets
                                     whose wires cross its pins, and two for hold buffers;
                                     in the partition, two and a third times as many again
                                     for the router's rip-up (see below)
=================  =========  =====  ==========================================================

The partition's goal for ``nets_rerouted`` was first 210, ten an island. The
first sign-off run of both partitions (run R41) failed it at 567 and 474
nets, because the frozen check also counts the release nets that the
detailed router ripped up and laid again round the new wires, while the
stage counts only the nets that it takes up (179 and 194). The goal was
derived again as 700 after that run. At the top the two counts agree (525
against the stage's 518 in a partial run), and its goal stands.

The goals of Release 1.3 are repeated: the shortest Ethernet gap at the
mapper is at least 5 characters, the read latency at most 10 cycles with a
spread of 0, and every channel moves 1000 blocks in 1000 cycles. The
partition's port budgets stay 333 ps and 360 ps.

15.6 Power and IR drop
----------------------

The spares leak at SS about 5 uW a partition and 20 uW at the top, and the
spare flops add their clock-pin power, together about 0.1 mW a partition at
1.5 GHz by estimate. The top's VSS drop at 1.5 GHz was 2.47% of its 2.5%
share in Release 1.3 and was expected to rise by about 0.01 points. The
sign-off runs of R42 give partition power of 44.56 mW and 49.30 mW (+0.05
mW) and top power of 378.69 mW and 419.44 mW, and the top's VSS drop at
1.5 GHz is 2.48%, inside its share, so the top's grid is not changed. The
partitions' drop is 0.34% and 0.36%.

15.7 Verification
-----------------

The bench, model and cases of Release 1.3 run on the ECO 3 configurations,
with the bench patch ``eco/eco3/tb.patch`` for the mutants that survived
the ECO 2 draws. The sign-off command takes at most 12 runs, and Release
1.3 lists 12, so the patch extends two runs instead of adding new ones:
``eco3_pairs`` is ``eco2_pairs`` followed by a shifted phase, and
``eco3_lock`` is ``lock`` followed by a phase with two valid header
offsets. The survivors and the runs that answer them are listed in the
table below.

=========  ==================================================  ==========================================
Survivor   Mutant                                              Seen by
=========  ==================================================  ==========================================
96         ``held_end`` of the realigner inverted, port 1      ``eco3_pairs``: every port shifted behind
                                                               T0 blocks, with its idle blocks 2 to 8
                                                               cycles apart, so the held column is read
                                                               again at odd and even spacings
5          ``lower_found[13]`` of the lock stuck at 0, port 0  ``eco3_lock``: a first search window in
                                                               which offsets 0 and 13 both see 64 valid
                                                               headers, and lock must be declared at 0
9          test enable of the gearbox's block clock gate       no functional run: the gate is then always
           inverted                                            open and the block register is read only
                                                               with ``block_valid``; scan shift
                                                               simulation and equivalence of the netlist
                                                               would see it
93         the APB slave's ``captured_error`` taken in every   no functional run: it is read only when
           cycle of a request                                  leaving RELEASE, and the core holds its
                                                               response until the next transfer;
                                                               equivalence of the netlist would see it
=========  ==================================================  ==========================================

Each new phase was run on the mutant that it answers and failed there, and
passes on the unmutated RTL (run R41). The spare check (``flow/eco3/check_spares.tcl``,
``make check-spares-eco3-part``, ``-part-1500``, ``-top``, ``-top-1500``)
holds these rules by kind:

- a spare gate has every input on its island's TIELO net and its output
  unconnected, and a TIEHI spare has its output unconnected;
- a spare flop has D on the TIELO net, its clock on an ungated register leaf
  with an arrival within 8 ps of both chain neighbours' at SS and FF, SE on
  ``scan_en``, and SI and QN in one chain of its clock's domain, with QN
  driving exactly one scan input;
- every island is complete, and every logic cell lies within 9 um of a
  spare of a complete island in the partition and within 24 um at the top,
  measured between cell centres.

``make check-spares-fault`` plants a tie fault and a chain fault in copies
of the 1.35 GHz partition and passes only if the check fails on each. The
checks of ECO 2 carry over: floorplan and scan, drop-in against Release 1.3,
equivalence of the final netlists with Release 1.3's patched RTL, scan shift
through every chain, the four-state run, routed read latency on all 16
ports, flat timing at SS and FF, targets, notch, early sign-off and the
hand-off views, which add a spare inventory for each level.

15.8 SLVT cells of Release 1.3
------------------------------

The ECO 2 partitions hold more SLVT cells than the releases they started
from. The counts at each step are listed in the table below (logic cells,
fill and taps left out; final counts from the cell mix of the stage's
report).

=============================================  ================  ================
Step                                           1.35 GHz grade    1.5 GHz grade
=============================================  ================  ================
start, routed partition of Release 1.1 or 1.2  78                102
after the cones are joined                     334               333
final, after the stage's repair                548 (4.7%)        2,121 (18.0%)
=============================================  ================  ================

The cones from the synthesis of the patched RTL at the grade's clock bring
about 250 SLVT cells at either grade. The rest, 214 at 1.35 GHz and 1,788 at
1.5 GHz, come from the stage's repair, which sizes for a setup margin of
20 ps and reaches for SLVT where the cones' paths are short of it. A power
report at SS of the routed Release 1.3 partitions with their extracted
parasitics (run R41) gives the SLVT cells 25.6 uW of leakage at 1.35 GHz and
110.0 uW at 1.5 GHz, out of 152 uW and 222 uW for all standard cells and
668 uW and 738 uW with the banks. Even at SS, 110 uW is small beside the
partition's 49.25 mW at the sign-off workload. Release 1.3 is not changed
for it, and ECO 3 adds only LVT cells.

16. ECO 4 (Release 1.5)
=======================

Release 1.5 is a metal-only functional fix of Release 1.4 at both speed
grades. A port that is shifted in the first cycle in which the protocol in
use is not 10GBASE-R now owes one error block when a frame is open in the
written stream or the held half continues a frame, so the mapper reads the
cut frame as ended by an error (interface specification, sections 3.5.2 and
3.7). No register, field or count is added. Every cell of Release 1.4, fill
and spares included, keeps its place, size and kind, and only wires and vias
change, so each grade of Release 1.5 is a drop-in for the same grade of
Release 1.4. The sources are three patches in ``eco/eco4`` (RTL, model and
bench), which make applies after ECO 3's to a copy under ``build/eco4``. The
stage's scripts are in ``flow/eco4/``.

16.1 Logic and where it joins
-----------------------------

The owed term reads registers that exist already: the realigner's
``shifted`` and ``held_end``, the written stream's ``in_frame``, and the
classifier's ``adapt_proto``, whose code 1 is 10GBASE-R (``realign``).

   owed       = shifted & ~realign & (in_frame | held_end)
   error_owed = error_pending | owed

The port reads ``error_owed`` wherever it read ``error_pending`` for
function: the write multiplexer's select, the pending logic of both fill
outcomes and the idle accounting. The ``closing`` request and the scan hop
keep the flop's own output. In the netlist that splits the flop's output
net. The loads that move are found by ``flow/eco4/plan.py`` from the start
netlist and the cells' Liberty functions: a load stays on the flop when its
output, or a net further on whose cone reads only ``enable``, ``fill[8]``,
``in_gap``, the descrambler's ``out_valid`` and ``error_pending``, computes
``closing`` or the valid that ``closing`` joins. A buffer of the flop's tree
whose loads all move is moved at its input. The counts are listed in the
table below.

===========================  ==================  ==================
Loads of ``error_pending``   1.35 GHz grade      1.5 GHz grade
===========================  ==================  ==================
port 0: kept, moved          2 closing, 1 scan;  2 closing, 1 scan;
                             7 moved             9 moved
port 1: kept, moved          2 closing, 1 scan;  1 closing, 1 scan;
                             8 moved             5 moved
===========================  ==================  ==================

16.2 Mapping onto spares
------------------------

The flops have QN outputs only, so the fix is written on inverted inputs and
mapped as four or five spare gates a port.

=======================  ======  ===============================================
Gate                     Spare   Function
=======================  ======  ===============================================
``frame_clear``          AO21    ``shifted_n | in_frame_n & held_end_n``
``proto0``               INV     ``adapt_proto[0]``
``pending_proto1``       AND2    ``error_pending_n & adapt_proto_n[1]``
``error_owed``           AOI22   ``~(error_pending_n & frame_clear |
                                 pending_proto1 & proto0)``
``error_owed_n``         INV     inverse, for loads that read the flop's QN
``error_owed_buffered``  BUFx2   ``error_owed`` for the other loads of a port
                                 whose worst load has less than 150 ps of setup
                                 slack before the fix
=======================  ======  ===============================================

The ``adapt_proto`` flops launch latest, so they are two gates from the
loads. The spares are chosen by ``flow/eco4/rewire.tcl`` from the unused
spares of each kind: each gate starts on the spare nearest to its fixed
pins, and then each in turn takes the spare that gives the shortest wire
over all the fix's nets, until none is shorter. The port with the least
slack at its loads chooses first, since both ports draw on the islands
between their banks. The script finds every object by query and changes
nothing but spare inputs moved off their island's TIELO net, the new nets
of the spare outputs, and the moved loads. The used spares are written to
``used_spares.txt`` in the stage's folder, which the spare check, the
inventory and the partition picture read. A first mapping with NAND2, NOR2,
INV and OR2 on the nearest spares left the 1.5 GHz grade at -58.4 ps of
setup at SS. The spares used are listed in the table below.

==========  ============================================  ============================================
Port        1.35 GHz grade                                1.5 GHz grade
==========  ============================================  ============================================
port 0      island i07: AO21, INV, AND2, AOI22, INV       island i07: AO21, INV, AND2, AOI22, INV
port 1      island i08: AO21, INV, AND2, AOI22, INV       island i08: AO21, INV, AND2, AOI22;
                                                          island i07: BUFx2
==========  ============================================  ============================================

16.3 Slack at the touched pins
------------------------------

The stage times both modes at SS and FF at the start, on global routes and
after routing, and records the worst setup and hold slack through every pin
that the fix touches (the six register outputs of each port and every moved
load) in ``reports/9_eco_pins.rpt``. The worst figures are listed in the
table below, in picoseconds.

=================================  ==========================  ==========================
Check                              1.35 GHz: start, routed     1.5 GHz: start, routed
=================================  ==========================  ==========================
worst setup at SS, touched pins    +54.2, +42.4                +18.6, +1.5
worst hold at FF, touched pins     +13.8, +15.3                +15.5, +17.1
partition worst setup at SS        +31.5, +31.5                +13.4, +1.5
partition worst hold at FF         +7.1, +7.0                  +9.8, +9.8
=================================  ==========================  ==========================

At 1.5 GHz the fix sits on the write data path of port 1, from
``adapt_proto`` and ``in_frame`` through the write select into the bank's
write data, whose slack before the fix was +90.8 ps at the moved pin
(``eco2_10441/A2``). The worst touched pin at the start, ``adapt_proto[0]``
at +18.6 ps, reaches the same bank's write data by another path. The
mapping above leaves +1.5 ps at SS on the stage's own timing, from
``in_frame`` of port 1. The partition
is otherwise unchanged, and the top keeps its layout.

16.4 Frozen check and goals
---------------------------

Each partition configuration compares the final DEF with the grade's
Release 1.4 partition and keeps ``base_layers``, ports, pins, pin order,
outline and placement. The goals are cells added, removed, moved and
resized 0, and ``nets_rerouted`` at most 60. The stage counts rerouted nets
from the DEFs as the frozen check does (``flow/eco4/rerouted.py``: every net
whose wires differ from the start, new nets included). The count was taken
before the first sign-off run and is 32 at 1.35 GHz and 31 at 1.5 GHz
for the final mapping (35 and 38 for the first), so the bound keeps about 25
nets for a repair that changes spares. Each top configuration keeps the netlist, clock tree,
``base_layers``, placement, ports, pins, pin order and outline against the
grade's Release 1.4 top, and every frozen figure has a goal of 0. The top's
ECO 4 stage writes the Release 1.4 database as it stands, and its DEF is
the same file as Release 1.4's.

16.5 Masks
----------

``flow/eco4/masks.py`` compares the GDS of each level and grade with
Release 1.4's, layer by layer, and lists the layers whose shapes differ. A
base layer in that list stops the hand-off. The lists are part of the
hand-off views (``masks_part.txt`` and ``masks_top.txt``).

16.6 A fix that cannot close in metal
-------------------------------------

A miss is repaired in metal only: another spare that is nearer, a spare
BUFx2 on a long net, or other layers for a wire. No cell is added, removed,
moved or resized, and no base layer changes. A grade that cannot close so
keeps its ECO 4 configurations in ``signoff/pending`` with the figure and
cause, and is not released at that grade. A base-layer change would be a
new release of its own, with its own frozen table.

16.7 Scan chains
----------------

ECO 3 left the partition's two chains 6 flops apart (1,016 and 1,022), and
its floorplan check allows up to 11. A tester shifts every pattern for as
many cycles as the longest chain, so the spread costs 3 shift cycles a
pattern against balanced chains of 1,019 (0.3%, 30 ns at the 100 MHz shift
clock), and at most 6 cycles at the allowed spread. ECO 4 changes no chain.

17. ECO 5 (Release 1.6)
=======================

Release 1.6 mends two outcomes of the APB crossing at both speed grades in
metal only (interface specification, sections 6.2 and 6.3). The slave
raises its request only while the access phase is present, so a transfer
that an APB reset abandons after its setup phase never reaches the core.
It also raises no request in the two ``apb_pclk`` cycles after it lowers
its notice acknowledge, so a core notice that was high at that edge has
crossed the synchronizer and fails the transfer before a request is
raised. Both changes lie in ``cfe_apb_slave`` in the top's hub. The
partitions are Release 1.5's ECO 4 partitions as they stand, and every
cell of each grade's Release 1.5 top keeps its place, size and kind, so
each grade of Release 1.6 is a drop-in for the same grade of Release 1.5.
The sources are two patches in ``eco/eco5`` (RTL and bench), which make
applies after ECO 4's to a copy under ``build/eco5``. The stage's script is
``flow/eco5/top_eco.tcl``.

17.1 Logic and where it joins
-----------------------------

In state ``PENDING`` the request condition gains three terms.

   request_ok = ~notice_ack & ~notice_ack_held & apb_psel & apb_penable

``notice_ack_held`` is ``notice_ack`` of the cycle before, in a register
without reset. The acknowledge register has a QN output, so the state logic
reads ``~notice_ack`` from it. The stage moves every load of that net onto
``request_ok`` except the scan input of the next chain flop and the
inverter that drives the core's synchronizer, which keep the register's own
output. Because the netlist reads the acknowledge nowhere else, the change
of that one literal is the change of the RTL. At both grades two loads move
(an AO21 and an AND4 of the state and request logic).

17.2 Mapping onto spares
------------------------

The fix takes one spare flop and three spare gates of the top's islands,
as listed in the table below.

==================  =======  ===================================================
Role                Spare    Function
==================  =======  ===================================================
``held_ack``        SDFHx1   D from ``notice_ack``; QN is ``~notice_ack_held``
``acked``           NAND2    ``~(~notice_ack & ~notice_ack_held)``
``idle_phase``      NAND2    ``~(apb_psel & apb_penable)``, after the input buffers
``request_ok``      NOR2     ``~(acked | idle_phase)``
==================  =======  ===================================================

The flop is the unused ``apb_pclk`` spare nearest to the acknowledge
register (island i78 at both grades, 3 um away). It already hangs on an
ungated ``apb_pclk`` leaf and sits in chain 19, so only its D leaves the
island's TIELO net, and its QN keeps its chain hop. The gates are the unused
spares that give the shortest wire over the fix's nets
(``flow/eco4/rewire.tcl``): the acknowledge gates in island i78, and
``idle_phase`` in island i77, beside the APB input buffers. The stage routes
the 10 changed nets globally, times both modes, routes them in detail and
records the worst slack through each of the fix's nets
(``reports/9_eco_paths.rpt``). The figures of the stage are listed in the
table below, in picoseconds (run R44).

============================  ===============================  ===============================
Check                         1.35 GHz: start, routed          1.5 GHz: start, routed
============================  ===============================  ===============================
top worst setup at SS         +74.4, +74.4                     +31.8, +31.8
top worst hold at FF          +5.3, +5.3                       +5.5, +5.5
worst setup, fix, routed      +629.5 at SS (``notice_ack``)    +550.9 at SS (``notice_ack``)
worst hold, fix, routed       +18.3 at FF (flop's QN)          +16.6 at FF (flop's QN)
router violations             0                                0
============================  ===============================  ===============================

The fix runs at 100 MHz, so its slack is large, and the top's worst paths
stay those of Release 1.5.

17.3 Frozen check and goals
---------------------------

Each top configuration compares the final DEF with the grade's Release 1.5
top and keeps the clock tree, ``base_layers``, placement, ports, pins, pin
order and outline. The netlist is not kept, because the fix changes its
connections. The goals are cells added, removed, moved and resized 0, and
``nets_rerouted`` at most 30. The stage counted 10 changed nets at each
grade before the first sign-off run (the four new nets, the acknowledge,
the two APB inputs, the flop's D and two TIELO nets). The partitions keep
their Release 1.5 configurations.

17.4 Verification
-----------------

The bench's new cases in the reset group (``eco/eco5/tb.patch``) fail on
Release 1.5's RTL and pass on Release 1.6's (run R44). The spare check
(``make check-spares-eco5-top``, ``-top-1500``) holds the four used spares to
the stage's file of used spares. A used spare flop must have its D off the
TIELO net and its QN on its chain hop and on logic, and every other spare
keeps the rules of section 15.7. ``make check-spares-eco5-fault`` leaves the
used flop off the file and passes only when the check fails on it. Each
grade's top netlist is proved equal to the patched RTL by
``make equivalence-eco5-top`` and ``-top-1500``, with both resets named (the
held acknowledge has no reset of its own), and
``make equivalence-eco5-top-fault`` passes only when the same proof fails
on Release 1.5's top netlist.

The ECO 4 partition and the ECO 5 top of each grade are signed off by the
installed command (runs R44 at 1.35 GHz and R45 at 1.5 GHz).
