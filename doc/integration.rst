.. ===========================================================================
.. integration.rst : notes for placing cfe_top in the chip
.. ===========================================================================

==============================
idabel-cfe integration notes
==============================

``cfe_top`` is delivered to chip integration as a routed hard block in the
ASAP7 PDK. It is an L-shaped outline that holds eight placements of the
partition ``cfe_part`` about a central spine, with all pins on its outer
edges. Its ports and registers are given in the interface specification, and
its floorplan, clocking and budgets in the design specification.

1. Deliverables
===============

The hand-off views are listed in the table below, with the corner or mode
of each, the step that makes it and what it was checked against. ``make
handoff`` builds them from the routed design of both levels into
``build/handoff``, with an MD5 manifest of every file (``manifest.md5``).

===================  ============  ==============  ==========================  ==========================================
View                 Level         Corner, mode    Made by                     Checked against
===================  ============  ==============  ==========================  ==========================================
GDS                  ``cfe_top``   --              GDS merge of the routed     sign-off drc and lvs of the top, notch
                                                   DEF, partitions and cells   check (no shape in the notch)
GDS                  ``cfe_part``  --              GDS merge of the routed     sign-off drc and lvs of the partition
                                                   DEF and cells
LEF abstract         ``cfe_top``   --              abstract of the routed top  its own GDS outline and pins (levels)
LEF abstract         ``cfe_part``  --              abstract of the routed      the top's placement and levels check
                                                   partition
Liberty              ``cfe_top``   SS, FF          timing model, one corner    flat timing of both levels (estimate)
                                                   a session
Liberty              ``cfe_part``  SS, TT, FF      timing model, one corner    flat timing of both levels (estimate)
                                                   a session, no driving cell
netlist              both          --              routed netlist, scan        equivalence with the synthesized netlist,
                                                   stitched                    scan shift, routed-netlist bench
SPEF                 ``cfe_top``   SS, FF          extraction of the routed    sign-off parasitics check
                                                   top, one corner a session
SPEF                 ``cfe_part``  all corners     extraction of the routed    sign-off parasitics check
                                                   partition
SDC                  both          func, shift     written by hand             sign-off sdc, constrained and exceptions
partition budgets    ``cfe_part``  func, shift     generated from flat timing  flat timing of the release layout
bus plan             ``cfe_top``   func            generated from flat timing  flat timing and routed wires
===================  ============  ==============  ==========================  ==========================================

The kit's extraction rules hold one RC corner, so the partition has one
SPEF for every corner, and the top's SS and FF files are the same
extraction made in two sessions.

The SRAM macro has a typical view only, derated by 10% at every corner, so
every timing view and figure that passes through an SRAM is an estimate.
Power and IR drop rest on the 2.5 mW per SRAM that the specification
assumes, added to the macro's own Liberty power, and are estimates on the
high side.

2. Outline and keep-out
=======================

The bounding box is W = 2H wide and H tall. Its upper-right quarter, W/2 by
H/2, is a notch left free for the line-side FEC encoder. The block has no
shape in the notch on any layer and no pin on a notch edge. Inside its
outline the block uses M1 to M7 for signals and M8 and M9 for its power mesh,
so chip signals must be routed around it.

The outline was computed at RTL freeze from the partition's measured area
and is fixed. H is 204.12 um and W is 408.24 um, which makes the notch
204.12 x 102.06 um at the upper right, over x from 204.12 to 408.24 um and y
from 102.06 to 204.12 um. The LEF abstract of the block carries the L as an
OVERLAP shape. The platform's technology LEF has its OVERLAP layer commented
out, so the chip's technology LEF must define that layer, or a reader drops
the shape. The merged GDS carries the L as its die outline marker (layer
235/0), and ``make gds-notch`` checks that no shape of any layer lies in the
notch.

3. Pins
=======

Pins are placed by interface, as listed in the table below.

================================  =====  ========================  =====================================
Interface                         Pins   Edge                      Notes
================================  =====  ========================  =====================================
``client_*``                      528    left                      SerDes macros abut this edge
``map_*``                         720    bottom                    channel k under column of ``u_partk``
``core_clk``, ``core_rst_n``      2      bottom, under the hub
``apb_*``                         90     top edge of the left leg
``scan_*``                        42     top edge of the left leg
notch edges                       0
================================  =====  ========================  =====================================

Client pins of ports 0, 1, 4, 5, 8 and 9 (the upper-leg partitions) lie on
the upper half of the left edge and the others on the lower half, in column
order. Each mapper channel has 90 pins, and the columns of the left leg carry
two channels each.

4. Clocks and resets
====================

The clocks are listed in the table below. They are asynchronous, and the
chip need not relate their phases.

==============  =========  ===========  =======================================
Clock           ``func``   ``shift``    Enters
==============  =========  ===========  =======================================
``core_clk``    1.35 GHz   100 MHz      bottom edge, under the hub
``apb_pclk``    100 MHz    100 MHz      top edge of the left leg
==============  =========  ===========  =======================================

The clock tree of ``core_clk`` inside the block has its root at the hub.
Its insertion delay from the pin (about 350 ps at SS at the port registers)
is carried in the Liberty view of ``cfe_top``, and the chip tree must be
balanced to it.

``core_rst_n`` and ``apb_presetn`` are active low. Each may be asserted at
any time and is synchronized inside the block, so no timing relation to
either clock is required at the pins. Each passes a synchronizer and two
further register stages, and the core reset passes two more stages on its
way to the partitions. The bounds at the pins are given in the interface
specification, section 6. An APB reset alone leaves traffic and registers
untouched. ``apb_presetn`` must be held low for at least four ``apb_pclk``
cycles, and must reset the APB master too, so that no transfer starts while
the slave can still be cut by the same reset. In functional use ``scan_en`` and ``scan_mode`` must be held at
0.

5. Timing at the boundary
=========================

The port budgets are listed in the table below. They apply in ``func`` mode
against the mean arrival of the clock at the port registers, with a BUFx2
driver on each input. The chip's paths must fit within them.

==================================  ===========  ============  ======
Ports                               Input delay  Output delay  Load
==================================  ===========  ============  ======
``client_*``                        260 ps                     4 fF
``map_req_*``                       335 ps                     4 fF
``map_blk_*``                                    335 ps        4 fF
``map_fill``, ``map_proto``                      335 ps        4 fF
``apb_*``                           5 ns         5 ns          10 fF
==================================  ===========  ============  ======

Each port is registered next to its pin, so the block keeps most of the
period for its side of each path.

The partition's own port budgets are listed in the table below. Every
partition port is registered inside the partition and again by a spine
station of the top, so 45% of the period is given to the top's side of each
boundary path, and the minimum delay keeps 25 ps of hold in hand. The same
budgets hold for all eight instances, and flat timing of both levels checks
them. The partition budget table gives, for each instance and port group,
the share of each budget that its placement uses in flat timing, and the bus
plan gives the slack of each hop.

==============  ===========  ============  ===========  ============  ======
Mode            Input max    Input min     Output max   Output min    Load
==============  ===========  ============  ===========  ============  ======
``func``        333 ps       -25 ps        333 ps       -25 ps        4 fF
``shift``       4.5 ns       -25 ps        4.5 ns       -25 ps        4 fF
==============  ===========  ============  ===========  ============  ======

6. Registers
============

The register map is given in the interface specification, section 5. It
takes 12 address bits (``apb_paddr``), and the chip's bus decoder drives
``apb_psel``. Transfers are slow, because each crosses into the core domain,
and they end with an error while the core is in reset (section 5.1 of the
same document). The ``ID`` register at 0x400 reads 0xCFE00016 and can
confirm the connection.

7. Mapper
=========

Read channel k serves ports 2k and 2k + 1. A request returns its block 8
cycles later on all 16 ports, as given in the interface specification,
section 4.2. The mapper can rely on one block per cycle per channel.

A mapper that decides from ``map_fill`` sees the buffer late. A pointer
change reaches the pins 3 cycles later. A request that the mapper makes from
it in m cycles moves the pointer 4 cycles after it is on the pins, and the
fill register shows the move one cycle later, so the buffer can be read up
to 8 + m blocks beyond what ``map_fill`` showed. A mapper that
stops reading a port at or below ``LOW`` never underflows it if
``LOW`` >= 8 + m, and ``HIGH`` <= 255 - (8 + m) keeps the same headroom
above the high threshold. The defaults (``LOW`` = 32, ``HIGH`` = 224) cover
m up to 23. A mapper with a longer decision must have both thresholds
written accordingly.

If the layout needs a station on the read channel, it is added to all eight
channels, the latency becomes 9 or 10, and the hand-off states the figure.
A station on the request or fill path also adds one to 8 + m.

8. Scan
=======

The block has 20 scan chains, listed in the table below. Their ports are on
the top edge of the left leg.

=========  =========  ==============  ==================================
Chains     Level      Clock           Place
=========  =========  ==============  ==================================
0 to 15    partition  ``core_clk``    chains 2k and 2k + 1 in ``u_partk``
16 to 18   top        ``core_clk``    strips, spine and hub
19         top        ``apb_pclk``    hub and top strip
=========  =========  ==============  ==================================

The chains invert, because the scan flops of ASAP7 have only an inverted
output (QN). Each stage inverts, so the polarity at ``scan_out`` depends on
the length of the chain, which is given by the hand-off netlist. Shift runs
at 100 MHz on both clocks with ``scan_en`` and ``scan_mode`` at 1. Clock
gates pass the clock while ``scan_en`` is 1. When ``scan_mode`` is 0 all
``scan_out`` bits are 0. The synchronizer flops are not on a chain.

9. Power
========

The block has one supply pair, ``VDD`` and ``VSS``, and no power domains.
Its mesh is on M8 and M9, and the chip connects to it at the M9 straps under
the bump pads.

The static IR-drop limit of 3% per rail is shared out as 2.5% in the top's
grid and 0.5% inside the partitions. It is counted from points on the M9
straps under the bump pads, so the drop in the bumps, the package and the
chip's grid above M9 is outside this budget. Each SRAM macro counts 2.5 mW
at full rate on top of its own Liberty power, so IR results are estimates.

The top's grid has M5 to M9 straps every 5.4 um, with its supply pins on M9
alone. The analysis feeds each rail from points on the M9 straps under 16 um
bump pads on a 40.824 um grid of its own (a tenth of the die width), with the
VSS pads offset by half a pitch, over the whole L except the notch: 40 pads
for VDD and 35 for VSS. The chip's bump plan must feed the block at least
that densely. The results of the sign-off runs are listed in the table below.

=========  ============  ============  ======  ==============================
Level      VDD           VSS           Limit   Source
=========  ============  ============  ======  ==============================
top        1.89%         2.20%         2.5%    M9 points under the bump pads
partition  0.34%         0.30%         0.5%    the partition's M5 supply pins
=========  ============  ============  ======  ==============================

The sign-off command adds the 2.5 mW per SRAM to the power that the macro's
Liberty already states, so both figures are estimates on the high side.

10. Release 1.1
===============

Release 1.1 is Release 1.0 with ECO 1, which changes three behaviours at a
port's enable and disable (interface specification, section 8). Ports, pins,
pin order, outline, registers, fields and reset values are those of Release
1.0, so the LEF abstracts of both levels are unchanged and no integration
step changes. A mapper should drain a port from its lock on rather than wait
for ``map_proto``, since the first rate decision of an FC port now comes up
to 2,047 cycles after lock and the port neither deletes nor inserts before it.

``make eco1-handoff`` builds the views of Release 1.1 into
``build/handoff_eco1``, with the same set of files and an MD5 manifest. The
top's routed netlist, DEF and SPEF are the release's, since the top needed no
change. The views from the release build of run R30 are listed in the table
below with their checksums.

=====================  ===============================  ================================  =======
View                   File                             MD5                               Changed
=====================  ===============================  ================================  =======
partition budgets      ``budgets.rst``                  d17b0dc7dd888c31c9dc4b13c1c893af  yes
bus plan               ``bus_plan.rst``                 be70b989215f79d50657984147a08a89  yes
LEF, partition         ``cfe_part/cfe_part.lef``        8b6547b19848a9c6aefa88396fbd6672  no
SPEF, partition        ``cfe_part/cfe_part.spef``       8a4faa693e5b3b408cf9556c89fbecc4  yes
netlist, partition     ``cfe_part/cfe_part.v``          29e016e25a2613e619ef199c1a411003  yes
Liberty FF, partition  ``cfe_part/cfe_part_ff.lib``     e06fb704cbdaaac5ed850edacae971c5  yes
SDC func, partition    ``cfe_part/cfe_part_func.sdc``   6d78f608dccca5fb3ab1e3fe6a29b6cf  no
SDC shift, partition   ``cfe_part/cfe_part_shift.sdc``  26c29ddd6337c4670fcb16c7075ec49d  no
Liberty SS, partition  ``cfe_part/cfe_part_ss.lib``     054af3edf6465d71897bee0e89b65d42  yes
Liberty TT, partition  ``cfe_part/cfe_part_tt.lib``     71234c80f800fb3835ea0f6d8cd2cb40  yes
GDS, top               ``cfe_top/cfe_top.gds``          2e5cd2c6c1cf032cfb164c0d3fed27e4  yes
LEF, top               ``cfe_top/cfe_top.lef``          f515e7f7bd0d55a5f7cd3f6a20ccdba4  no
netlist, top           ``cfe_top/cfe_top.v``            df0faba2c829c226294b3fa486021d1c  no
Liberty FF, top        ``cfe_top/cfe_top_ff.lib``       511bd7c6c03bf83ea1b6a9d07b5d5a47  yes
SPEF FF, top           ``cfe_top/cfe_top_ff.spef``      cfe8110dc975ce56f2b397de3f73e777  no
SDC func, top          ``cfe_top/cfe_top_func.sdc``     783764efb2bc53e9655522c2fd17bd7a  no
SDC shift, top         ``cfe_top/cfe_top_shift.sdc``    c5b6324140a085d44613aa5d21bdb489  no
Liberty SS, top        ``cfe_top/cfe_top_ss.lib``       288ce7f39561a6528af444c2ed6147cd  yes
SPEF SS, top           ``cfe_top/cfe_top_ss.spef``      b03b32ada20780b335b15eec70abfe86  no
=====================  ===============================  ================================  =======

The changed column compares each file with the same view of Release 1.0
from the same build (``make handoff``). The bus plan and budgets were
regenerated by flat timing of the ECO layout, so they differ from Release
1.0's. The manifest in the hand-off
folder also holds these notes as shipped.

11. Release 1.2, 1.5 GHz grade
==============================

Release 1.2 adds speed grade 1500, in which ``core_clk`` runs at 1.5 GHz
(666.6 ps) in ``func`` mode. The grade is a drop-in for the 1.35 GHz grade of
Release 1.1. Its function, registers, LEF abstracts, pins, pin order, GDS
outline, bump plan and partition placements are those of Release 1.1, so the
sections above hold unchanged except for the period, the timing views and
the sign-off figures. ``apb_pclk`` and scan shift stay at 100 MHz. What
differs for the integrator is listed in the table below.

====================================  ==============  ==============
Item                                  1.35 GHz grade  1.5 GHz grade
====================================  ==============  ==============
``core_clk`` in ``func`` mode         740 ps          666.6 ps
top's port budgets (section 5)        as listed       unchanged in ps
partition budget outside, ``func``    333 ps          360 ps
partition budget outside, ``shift``   4.5 ns          4.5 ns
partition hold allowance              -25 ps          -25 ps
SRAM power per bank                   2.5 mW          2.78 mW
====================================  ==============  ==============

The top's port budgets keep their values in picoseconds, so the chip's paths
to and from the block must fit the same delays within a shorter period.
Bounds that the interface specification counts in core cycles, such as the
read latency of 8, the fill loop of 8 + m and the reset latencies, are
unchanged in cycles and shorter in time. The threshold rules of section 7
therefore hold with m counted in cycles of the faster clock. The chip's
clock tree must be balanced to the insertion delay in the grade's own
Liberty view of ``cfe_top``. The grade's sign-off figures, power and IR drop
included, are given in the design specification, section 13.7.

The timing views are new. The grade's Liberty files, netlists, SPEFs, GDS
and SDCs must be used together and never mixed with those of the 1.35 GHz
grade. ``make handoff-1500`` builds them into ``build/handoff_1500``, with
an MD5 manifest (``manifest.md5``). The grade's partition budgets and bus
plan are ``doc/budgets_1500.rst`` and ``doc/bus_plan_1500.rst``, generated
by flat timing of the grade's layout, and are shipped as ``budgets.rst`` and
``bus_plan.rst``. The partition's shift SDC is the same file as the 1.35 GHz
grade's. The views are listed in the table below, with the checksums of the build of
run R32 (commit 5060631). The build of run R33 (commit 5dd95c4) gave the same
checksums except for three files: the budgets and the bus plan, which name
the commit that they were generated at, and the top's GDS, whose library and
structure records carry the time it was written.

=====================  ===================================  ================================
View                   File                                 MD5
=====================  ===================================  ================================
partition budgets      ``budgets.rst``                      eeea211b84695fa458ca8a5362163f5c
bus plan               ``bus_plan.rst``                     d807d7715f48b906c42b687ee8e7fc1d
LEF, partition         ``cfe_part/cfe_part.lef``            8b6547b19848a9c6aefa88396fbd6672
SPEF, partition        ``cfe_part/cfe_part.spef``           899d8007e0646b0db952888471714c27
netlist, partition     ``cfe_part/cfe_part.v``              4469ce15d56ac67c1b26c94ca8915ac6
Liberty FF, partition  ``cfe_part/cfe_part_ff.lib``         860473af7a22de4f6517cbb6b57aa825
SDC func, partition    ``cfe_part/cfe_part_1500_func.sdc``  10e43a074431c3956aedbb8344315173
SDC shift, partition   ``cfe_part/cfe_part_shift.sdc``      26c29ddd6337c4670fcb16c7075ec49d
Liberty SS, partition  ``cfe_part/cfe_part_ss.lib``         6685f67ce33cd1c72fbd8c5f3191eab7
Liberty TT, partition  ``cfe_part/cfe_part_tt.lib``         1993e22c67cc0064d9dee37f37e2d05e
GDS, top               ``cfe_top/cfe_top.gds``              209bc9a3bb94d19a57c2ab0b2d0d7856
LEF, top               ``cfe_top/cfe_top.lef``              f515e7f7bd0d55a5f7cd3f6a20ccdba4
netlist, top           ``cfe_top/cfe_top.v``                b17762d5648baf199424443e3c64e8bf
Liberty FF, top        ``cfe_top/cfe_top_ff.lib``           82f97bcf9b1bf52ec7e46130002a85cf
SPEF FF, top           ``cfe_top/cfe_top_ff.spef``          4e09d45cb8373072466fd276d66b8a51
SDC func, top          ``cfe_top/cfe_top_1500_func.sdc``    c90ae81cfe04b4004a6238b085a2c916
SDC shift, top         ``cfe_top/cfe_top_1500_shift.sdc``   f7dd0ed46c98605918d00882ffbc23ea
Liberty SS, top        ``cfe_top/cfe_top_ss.lib``           2791b248be89d69637cc2eb8ded132dc
SPEF SS, top           ``cfe_top/cfe_top_ss.spef``          018f6b561359d8571a56dd557a8ef006
=====================  ===================================  ================================

The manifest in the hand-off folder also holds these notes as shipped.

12. Release 1.3, ECO 2
======================

Release 1.3 is ECO 2 applied to both grades. It changes three behaviours of
a port's write side (interface specification, section 8): a 10GBASE-R port
deletes idle columns and realigns the stream, so every Ethernet gap read at
the mapper keeps at least five characters and the mapper can see blocks of
types (``0x33``, ``0x2D``, ``0x55``, T4 to T7) in other places than before;
an FC rate window counts only with a steady client; and an FC port adapts
from its family decision. ``DELETE_COUNT`` counts one event for each block
that loses one or both idle columns.

Each grade is a drop-in for the same grade of the release before: the LEF
abstracts of both levels, the pins, pin order, GDS outline, bump plan,
partition and bank places, registers and fields, read latency of 8 cycles
and fill loop are unchanged (``make check-same-eco2`` and ``-1500`` compare
them). The top's netlist and placement are the release's at each grade; the
partition's netlist, SPEF, Liberty and GDS are new, and the top's GDS, SPEF
and Liberty are rebuilt with them. The rule that the mapper drains a port
from its lock on stays: a waiting mapper loses blocks of a client in link
initialization (interface specification, section 3.4).

``make eco2-handoff`` and ``make eco2-handoff-1500`` build the views into
``build/handoff_eco2`` and ``build/handoff_1500_eco2``, each with an MD5
manifest, the bus plan and budgets generated by flat timing of that layout
(``doc/bus_plan_eco2.rst``, ``doc/budgets_eco2.rst``,
``doc/bus_plan_1500_eco2.rst``, ``doc/budgets_1500_eco2.rst``) and these
notes. The views of each grade must be used together and never mixed with
another grade's or release's.

The views of both grades from the build of run R40 (commit 37dae84) are
listed in the table below with their checksums. At the 1.5 GHz grade the
SDC files carry the grade's names (``cfe_part_1500_func.sdc``,
``cfe_top_1500_func.sdc`` and ``cfe_top_1500_shift.sdc``). The top's
netlist, LEF and SPEFs are those of the same grade's release before, since
the top's ECO stage changed nothing. The build of run R39 (commit ecba6a8)
gave the same checksums except for the budgets and the bus plan, which name
the commit that they were generated at, and the top's GDS, whose library
and structure records carry the time it was written. The manifest also
lists these notes, whose checksum follows the commit and is not given here.

=====================  ================================  ================================  ================================
View                   File                              MD5, 1.35 GHz grade               MD5, 1.5 GHz grade
=====================  ================================  ================================  ================================
partition budgets      ``budgets.rst``                   c288a8e7b3cae75389b771dc07bc0aa3  b1e4f3ed8e4cf6d6fc9f68e31d9fcd59
bus plan               ``bus_plan.rst``                  ecda2d0fee22077a3a9bc1751c84def0  2da06a37bad1eb8b4a8de0cd6de7dfcc
LEF, partition         ``cfe_part/cfe_part.lef``         8b6547b19848a9c6aefa88396fbd6672  8b6547b19848a9c6aefa88396fbd6672
SPEF, partition        ``cfe_part/cfe_part.spef``        9c5783d8748cdbe85e7d1370b2edafcd  04fa1fd1249d8d9b3b5e033d4bb5d742
netlist, partition     ``cfe_part/cfe_part.v``           236975cadd7450270fc2c703cba70bad  938cbf416a3d894d139736e0ff723702
Liberty FF, partition  ``cfe_part/cfe_part_ff.lib``      d487bf362e5961babf75f2fdaa94128d  65c729bdb069228b67edf192d1bd1cb3
Liberty SS, partition  ``cfe_part/cfe_part_ss.lib``      214f785879b77971bc875fc5bdd2de10  859af3d0ff74b89e4baab85fa95bc97b
Liberty TT, partition  ``cfe_part/cfe_part_tt.lib``      ad2061a47b7a01ccce25e76de08c7055  428f2d7aebde5112fea14f92bed0a242
SDC func, partition    ``cfe_part/cfe_part_func.sdc``    6d78f608dccca5fb3ab1e3fe6a29b6cf  10e43a074431c3956aedbb8344315173
SDC shift, partition   ``cfe_part/cfe_part_shift.sdc``   26c29ddd6337c4670fcb16c7075ec49d  26c29ddd6337c4670fcb16c7075ec49d
GDS, top               ``cfe_top/cfe_top.gds``           5acfa358e98271f4e53998abbbc2bc70  2850c039023503f8609813e918a93d9b
LEF, top               ``cfe_top/cfe_top.lef``           f515e7f7bd0d55a5f7cd3f6a20ccdba4  f515e7f7bd0d55a5f7cd3f6a20ccdba4
netlist, top           ``cfe_top/cfe_top.v``             df0faba2c829c226294b3fa486021d1c  b17762d5648baf199424443e3c64e8bf
Liberty FF, top        ``cfe_top/cfe_top_ff.lib``        9670037accf27464abd883acd79530c9  f9b3690c0070f6f72c42fdc159344272
Liberty SS, top        ``cfe_top/cfe_top_ss.lib``        396b39ee791f0cb2d9a5ec68f6554254  132a8ce773b79ae94189528e89ed7443
SPEF FF, top           ``cfe_top/cfe_top_ff.spef``       cfe8110dc975ce56f2b397de3f73e777  4e09d45cb8373072466fd276d66b8a51
SPEF SS, top           ``cfe_top/cfe_top_ss.spef``       b03b32ada20780b335b15eec70abfe86  018f6b561359d8571a56dd557a8ef006
SDC func, top          ``cfe_top/cfe_top_func.sdc``      783764efb2bc53e9655522c2fd17bd7a  c90ae81cfe04b4004a6238b085a2c916
SDC shift, top         ``cfe_top/cfe_top_shift.sdc``     c5b6324140a085d44613aa5d21bdb489  f7dd0ed46c98605918d00882ffbc23ea
=====================  ================================  ================================  ================================

13. Release 1.4, spare islands
==============================

Release 1.4 is the base-layer release of Release 1.3 for production. Its
function, registers and fields, read latency of 8 cycles, fill loop, LEF
abstracts, pins, pin order, GDS outline, bump plan and partition and bank
places are those of Release 1.3 at each grade (``make check-same-eco3`` and
``-1500`` compare them), so each grade is a drop-in for the same grade of
Release 1.3. Both levels carry spare islands of 16 LVT cells for later
metal-only fixes: 21 in each partition and 80 in the top (design
specification, section 15). The partition's netlist, SPEF, Liberty and GDS
are new, and so are the top's netlist, SPEFs, Liberty and GDS.

The spare flops are in the scan chains, so the chains are longer than in
Release 1.3. Their lengths are listed in the table below, and since every
stage inverts, the polarity at ``scan_out`` follows them.

==============================  ===============  ===============
Chains                          1.35 GHz grade   1.5 GHz grade
==============================  ===============  ===============
0, 2, ..., 14 (partition 0)     1,016            1,016
1, 3, ..., 15 (partition 1)     1,022            1,022
16, 17, 18 (``core_clk``)       2,100, 2,100,    2,098, 2,102,
                                2,103            2,102
19 (``apb_pclk``)               129              130
==============================  ===============  ===============

In Release 1.3 the partition chains held 1,009 and 1,008 flops at 1.35 GHz
and 1,008 and 1,009 at 1.5 GHz, chains 16 to 18 held 2,076, 2,076 and 2,074,
and chain 19 held 126. Each spare flop loads 0 at every capture in
functional mode, since its D is tied low.

``make eco3-handoff`` and ``make eco3-handoff-1500`` build the views into
``build/handoff_eco3`` and ``build/handoff_1500_eco3``, with the bus plan
and budgets from flat timing of that layout (``doc/bus_plan_eco3.rst``,
``doc/budgets_eco3.rst`` and the ``_1500_eco3`` pair), these notes, a spare
inventory of each level (``spares_part.txt`` and ``spares_top.txt``: island,
instance, kind, master and place of every spare, and the leaf, chain and
neighbours of each spare flop, written from the database by
``flow/eco3/inventory.tcl``) and an MD5 manifest. A metal-only fix takes
its spares from the inventory of its level and grade.

14. Release 1.5, metal-only fix
===============================

Release 1.5 changes only metal and vias of the partitions of both grades.
The top's layout, every cell, the abstracts of both levels, the pins, the
bump plan, the partition placements and the scan chains are those of
Release 1.4, so a block integrated at Release 1.4 takes Release 1.5 by a new
GDS, netlist, Liberty and SPEF of each level. The function changes as the
interface specification states in sections 3.5.2 and 3.7: a frame cut by a
change of the protocol in use while a port is shifted now ends at an error
block before any later block is read.

The masks that the fix changes are listed by level in the hand-off views
(``masks_part.txt`` and ``masks_top.txt``). At both grades and both levels
they are M2 to M5 and V1 to V4, and no base layer. The spare inventory of
each partition marks the spares that ECO 4 uses with their port and role;
every other spare keeps the rules of Release 1.4 and can serve a later fix.
``make eco4-handoff`` and ``make eco4-handoff-1500`` build the views into
``build/handoff_eco4`` and ``build/handoff_1500_eco4``.

15. Release 1.6, APB crossing
=============================

Release 1.6 changes only metal and vias of the top of both grades. The
partitions are those of Release 1.5, and every cell of the top, the
abstracts of both levels, the pins, the bump plan, the partition placements
and the scan chains are those of Release 1.5, so a block integrated at
Release 1.5 takes Release 1.6 by a new GDS, netlist, Liberty and SPEF of the
top. The function changes as the interface specification states in sections
6.2 and 6.3: a transfer abandoned by an APB reset before its access phase is
never carried out, and a transfer cut by a core reset that closely follows
another no longer ends with ``apb_pslverr`` = 1 while taking effect.

The masks that the fix changes at the top are listed in the hand-off views
(``masks_top.txt``). The spare inventory of the top marks the four spares
that ECO 5 uses (one ``apb_pclk`` flop and three gates of islands i77 and
i78) with their role, and that of each partition marks ECO 4's. Every other
spare keeps the rules of Release 1.4 and can serve a later fix.
``make eco5-handoff`` and ``make eco5-handoff-1500`` build the views into
``build/handoff_eco5`` and ``build/handoff_1500_eco5``.
