.. ===========================================================================
.. design_review.rst : faults found in the plan and their fixes
.. ===========================================================================

==========================
idabel-cfe design review
==========================

The plan was reviewed before design work from the requirements and the plan
alone, and each finding is a fault shown with a failing case.

1. Findings
===========

The findings are listed in the table below. DR1 to DR10 come from the review
of the first plan, R1 to R4 from a second review with those fixes in place,
and V1 to V11 from a review of the rules that R1 to R4 changed (section 2).
ER1 to ER5 and EV1 to EV7 come from the review of ECO 1 (section 3), and GR1
and GR2 from the review of the 1.5 GHz grade's plan (section 4).

.. list-table::
   :header-rows: 1
   :widths: 6 8 40 40 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR1
     - high
     - After transcoding, 16GFC and 32GFC carry the same block types and ordered sets, so a classifier that reads codes alone reports one protocol for both.
     - Codes decide the family, and the count of client words per 1,024 cycles decides the FC rate (about 332 against 665).
     - ``+test=protocols``
   * - DR2
     - high
     - With H set by the left leg alone (270 um), the lower leg (135 um) must hold the bottom strip, a 113 um partition and a 20 to 30 um spine, 143 to 153 um, so the spine enters the notch.
     - H/2 is the sum of bottom strip, partition height and spine, with the spine's upper edge on H/2. The partition becomes about 82 x 107 um and H about 282 um. The outline is recomputed from the measured area at RTL freeze.
     - ``make check-floorplan-part``, ``make check-floorplan-top``
   * - DR3
     - medium
     - Latency counted from the sampling edge gave 7. At the pins the same stages give 7 or 8, depending on an SRAM capture register, so the reserve was overstated.
     - Latency is counted pin to pin. The SRAM capture register is kept, which gives 8 cycles with 2 in reserve.
     - ``+test=workload`` on RTL and netlists, every port
   * - DR4
     - medium
     - The fill loop is 8 + m cycles, not 6 + m, so thresholds sized on 6 + m let the mapper overdraw a port by 2 blocks.
     - LOW >= 8 + m and HIGH <= 255 - (8 + m), plus one for each station added on the loop.
     - ``+test=underflow`` (reads every cycle from LOW, mapper delay m)
   * - DR5
     - high
     - An unread port fills to 256. With 8-bit pointers full reads as empty, and the next write overwrites the oldest unread block.
     - 9-bit pointers. At 256 an arriving block is dropped and counted, unless it is an idle block that may be deleted, and the next arriving block that is stored is replaced by an error block.
     - ``+test=overflow``
   * - DR6
     - high
     - With toggle handshakes, a core reset alone after an odd number of transfers replays the last write, and an APB reset alone invents one.
     - Toggles reloaded from the other side on release. Replaced by the fixes of R3 and R4.
     - ``+test=resets``
   * - DR7
     - medium
     - Deleting the only idle block after a T7 block leaves /T/ alone in the gap, and deleting the only FC fill block between EOF and SOF leaves none.
     - Delete only while another idle block stays in the gap. For 10GBASE-R replaced by the fix of R1, kept for FC.
     - ``+test=adapt``
   * - DR8
     - medium
     - The RTL ties ``scan_out`` low while the stitched netlist drives it from the last flop of each chain, so equivalence fails on every landing.
     - Each scan output passes an AND with ``scan_mode`` in the RTL, and the scan ports are listed as inserted.
     - ``make equivalence``, scan shift simulation
   * - DR9
     - medium
     - At 1.6 W/mm2 or more, a top fed at one point per bump reads 2.7 to 3.5% against a 2% share, while the partition reads about 0.2% against 1%.
     - 2.5% at the top and 0.5% in the partition, with the top's sources at points on M9 under the bump pads.
     - sign-off ir at both levels, an estimate
   * - DR10
     - medium
     - Partition views written with the clock port's driving cell, or with several corners loaded, read hold about 25 ps better than flat timing, which 6 ps of margin does not cover.
     - Views one corner per session without ``set_driving_cell`` and the top balanced to flat latency. With these, flat timing keeps every boundary hop at +6 ps or more at FF without any boundary margin, so none is kept (run R20).
     - ``make flat-timing`` at SS and FF with extracted parasitics

   * - R1
     - high
     - At line rate, back-to-back 64-byte Ethernet frames with a 12-byte gap have one whole idle block only in every second gap, after a T4 block. The rule of DR7 never deletes it, and a client 200 ppm fast fills the 128 blocks of headroom in about 4 ms.
     - For 10GBASE-R the adapter counts the kept idle characters of the gap (the /T/ and the idles after it in the terminate block, plus eight per kept idle block) and deletes when at least four are kept. The idle block after a T4 can then go, and the gap keeps /T/, three idles and the idles of the next start. FC keeps the rule of DR7.
     - ``+test=adapt``
   * - R2
     - high
     - The synchronizer's output asserts asynchronously and feeds synchronous-reset flops as data. A reset asserted near an edge can make some flops reset a cycle late or go metastable (a false request, a metastable ``map_blk_valid``).
     - Two further plain flops follow each synchronizer, and all synchronous resets come from the last, so assertion is synchronous too.
     - ``+test=resets``, sign-off crossing check
   * - R3
     - high
     - A core reset shorter than an APB clock period, between two APB edges, loses a write that still completes with ``apb_pslverr`` = 0.
     - A reset notice in the core domain, set by the core reset and held until the APB side acknowledges it through a synchronizer. No transfer completes without error until then, and one in flight ends with ``apb_pslverr`` = 1.
     - ``+test=resets`` (3 ns core reset during a write)
   * - R4
     - high
     - With toggles, an APB reset alone after an odd number of transfers flips the request toggle and the running core takes it as a new access. Toggles kept out of reset fail at power-up.
     - Four-phase level handshake with the request reset low. The core acts only on a rising request seen low since its own reset, and the APB side waits for the acknowledge low before each request.
     - ``+test=resets`` (APB reset alone after odd and even counts)

2. Review of the changed rules
==============================

R1 to R4 changed the crossing, reset and rate-adapter rules of the plan. The
changed rules were reviewed in the same way, from the requirements and the
specification alone, and the findings are listed in the table below. Where
the design already behaved as a user would expect, the fix is a rule written
into the interface specification.

.. list-table::
   :header-rows: 1
   :widths: 6 8 40 40 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - V1
     - high
     - A second short core reset while the APB side still holds the acknowledge of the first notice can have its notice cleared by that stale acknowledge.
     - None needed in the design: the APB side raises no request while its acknowledge is high, so nothing is in flight. The rule is now stated.
     - ``+test=resets`` (two core resets 20 to 60 ns apart across a write)
   * - V2
     - high
     - A 1 ns core reset around the setup phase of a write could let the core carry out a write that then ends with ``apb_pslverr`` = 1.
     - None needed in the design: the core takes a request only after seeing it low with no notice pending. The rule is now stated.
     - ``+test=resets`` (1 ns pulses around a write's setup phase)
   * - V3
     - medium
     - A core reset just after the core acknowledged a read could clear the held read data before the APB side captured it.
     - None needed: the response registers have no reset. The rule is now stated.
     - ``+test=resets`` (core reset at the end of a read)
   * - V4
     - medium
     - Requests and client words in the last cycles of a core reset could be accepted before the stated end of the reset.
     - The landing registers stay in reset four cycles longer than the rest of the top. Stated.
     - ``+test=resets``
   * - V5
     - medium
     - After a short core reset, events still in the status stations could be counted.
     - The counters share the longer landing reset. Stated.
     - ``+test=lock``, ``+test=adapt`` (counters read 0 after a core reset)
   * - V6
     - medium
     - The stated APB reset lag was one edge short, and a transfer whose setup phase falls in the slave's own reset had no stated outcome.
     - Lag and release stated in edges. The slave takes a transfer from its access phase, which a four-state run had shown to hang before. Assumes the master shares ``apb_presetn``.
     - ``+test=resets`` (transfers in the first cycles after ``apb_presetn`` rises), ``make xprop-sim``
   * - V7
     - medium
     - When transfers succeed again after a core reset could not be seen at the pins.
     - A bound in ``apb_pclk`` cycles after both edges of ``core_rst_n`` is stated.
     - ``+test=resets``
   * - V8
     - low
     - Whether a dropped block or an idle stored as the error block counts in the gap was not stated.
     - Stated: dropped blocks open and close gaps, and neither adds kept characters.
     - ``+test=overflow``
   * - V9
     - low
     - A stream with no idle blocks overflows a buffer that a faster client fills.
     - Outcome stated. No deletion of ordered sets is built.
     - none
   * - V10
     - low
     - Writing ``ENABLE`` to 0 during a frame leaves the cut frame unmarked.
     - Outcome stated. No error block is written on a disable.
     - none
   * - V11
     - low
     - A legal-looking ``LOW`` of 255 fills every gap to 256 and drops the next start.
     - The threshold range is stated; other values act as written.
     - none

3. Review of ECO 1
==================

ECO 1 changes three behaviours at a port's enable and disable (interface
specification, section 8). The request was reviewed before it was written,
and its findings ER1 to ER5 are fixed in the change as specified. The change
was then reviewed from the requirements, the changed specification and the
RTL patch, by working the cases of a client start, an enable and a disable at
each phase of a rate window, a disable at a full buffer, with a frame open,
with a drop pending, after a lock loss and of a port that never locked, a
core reset during a disable, and an APB write of ``ENABLE`` that meets
traffic. Its findings are EV1 to EV7. Both sets are listed in the table
below.

.. list-table::
   :header-rows: 1
   :widths: 6 8 40 40 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - ER1
     - high
     - A 32GFC client that starts part way through a window on an enabled port (plugged in late, or locking after a core reset) got its rate from a partly filled window and showed 16GFC for about two windows, so a change keyed to ``ENABLE`` alone misses the commonest case.
     - A window counts only if the port was enabled and locked in all 1024 cycles; the first counted window sets the rate (interface specification, section 3.4).
     - ``+test=protocols``: a client at a different window phase on each of the 16 enabled ports, and all 16 from the end of a core reset
   * - ER2
     - medium
     - The port's enable register resets to 0 and loads one edge after the core reset ends, so every core reset looked like an enable, and under a disable rule like a disable.
     - A core reset is neither a disable nor an enable: nothing is owed after it, and every buffer is empty (sections 3.7 and 6.1).
     - ``+test=overflow``: core reset while an error block waits, every fill 0 and the first read of every port empty
   * - ER3
     - medium
     - The design had no inside-a-frame state, and not being between frames is also true of an unlocked port, so disabling an unused port, or one whose frame a lock loss had closed, would have stored an error block.
     - Inside a frame is defined (locked, with a start stored or dropped since the last terminate, lock or reset), and the error block is owed only then or after a drop (section 3.7).
     - ``+test=registers``: disables mid-frame, between frames, after a lock loss and of never-locked ports; ``+test=overflow``: disable with a drop pending
   * - ER4
     - medium
     - New flops of the ECO come from synthesis as plain flops. Equivalence (functional mode) and the scan shift simulation (scan flops only) both pass with one left plain.
     - The ECO makes each new register a scan flop and stitches it; the floorplan and scan check runs on the ECO's final database in CI and in make signoff, and fails on a copy with one plain flop.
     - ``make check-floorplan-eco1``, ``make check-floorplan-eco1-fault``, ``make eco1-scan-sim``
   * - ER5
     - medium
     - Goals and keep list of the top's frozen table fixed before flat timing with the ECO partition's views would forbid hold cells that the thin top hold may need, and an unchanged top judged against its own start file gives the check nothing to compare.
     - The top's goals are set after flat timing with the ECO partition's views (design specification, section 12.5); the top's ECO stage writes its own final database, compared with the release's.
     - ``make eco1-flat-timing``; frozen check at both levels
   * - EV1
     - medium
     - Lock is judged on arriving blocks, so a decided FC port whose client falls silent stays locked, and its silent windows count: after two, a 32GFC port reads 16GFC until the client has been back for two windows.
     - Outcome stated in section 3.4. Not changed by ECO 1, whose rule counts enabled and locked windows as the change asks; a minimum word count for a counted window would need its own change.
     - none (listed weakness)
   * - EV2
     - medium
     - Until the first decision an FC port neither deletes nor inserts, and the decision now comes up to 2,047 cycles after lock, so a mapper that waits for ``map_proto`` before reading overflows a 32GFC port at bring-up.
     - The fill before the first decision and the need to drain from lock on are stated (section 3.4).
     - none: the adapt run keeps its FC clients below line rate until ``map_proto`` shows the protocol, and no run checks the overflow itself
   * - EV3
     - high
     - Without a bench and model change the patched RTL ran against Release 1.0 expectations, and none of the three behaviours had a test.
     - Bench and model patches in ``eco/``; every new test fails on the release RTL and passes on the patched RTL.
     - all eight runs of the ECO bench
   * - EV4
     - low
     - Section 3.7 said nothing is stored for an unlocked port at a disable, but an error block pending after a drop is owed there too.
     - The row now excepts a pending error block.
     - ``+test=overflow``: disable with a drop pending
   * - EV5
     - low
     - With a drop pending, the port out of a gap and room in the buffer, the owed error block is written in the first disabled cycle, which sections 3.7 and 5.3 did not list.
     - Both sections now list it.
     - none: the bench checks that the block comes after the stored ones, not its cycle
   * - EV6
     - low
     - A port re-enabled while its error block waits at a full buffer, whose client never returns, leaves the drained cut frame without a mark.
     - Outcome stated in section 3.7.
     - ``+test=overflow`` covers the re-enable with the client back (the error block replaces the first block of the new stream); the case with no client is not run
   * - EV7
     - low
     - The first decision depends on the cycle of lock, which the pins do not show, so a lock near a window's end moves the decision by a whole window. The bound was also given as 2,048 cycles.
     - Either window is allowed for such a lock, and the bound is 2,047 cycles (section 3.4).
     - ``+test=protocols``: the bench allows 0 to 32 cycles for lock and places its clients away from window ends

No RTL fault was found in the cases worked through; the findings are gaps in
the rules and the text, and the missing bench change. V10 of section 2 is
answered by ECO 1 in Release 1.1.

4. Review of the 1.5 GHz grade
==============================

The plan of the 1.5 GHz grade (Release 1.2, design specification, section
13) was reviewed, and its findings GR1 and GR2 are listed in the table
below. What the grade's trial run (R31) showed is given with each fix.

.. list-table::
   :header-rows: 1
   :widths: 6 8 40 40 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - GR1
     - high
     - The plan put every limiting path inside the partition, but read the worst flat path at 740 ps as the raw ``core_rst_n`` into the top's reset synchronizer, +22.5 ps under a bound of one core period. That is about -51 ps at 666.6 ps, which no partition work touches, and relaxing the bound would break the reset latencies that the interface specification counts in core cycles. The plan also claimed at least 171 ps on every spine hop, while sts hop 2 of ``u_part0`` has +102.3 ps (about +29 ps at 666.6 ps).
     - The reset path is a closing item of the top with its one-period bound kept, and the status hops are watched with it. The hop figure is corrected. In R31 the reset path reads +556.0 ps at SS, and the +22.5 ps of Release 1.1 is a path inside the partitions. sts hop 2 of ``u_part0`` reads +96.9 ps, and the thinnest sts hop for hold at SS +28.8 ps (design specification, section 13.5).
     - flat timing of both levels at SS and FF on the grade's layout (``make g1500-flat-timing``), and the per-hop slack of the grade's bus plan from it
   * - GR2
     - medium
     - The draft limits raised the cell ceilings from 15,000 and 35,000 to 16,000 and 40,000, which loosens the size bar of the released levels, while a fresh synthesis of the Release 1.1 RTL gave 7,222 partition cells and the top's 17,359 fit the old ceiling.
     - The grade's limits keep 15,000 and 35,000.
     - the sign-off size check of both grade configurations (``signoff run signoff/cfe_part_1500.toml``, ``signoff run signoff/cfe_top_1500.toml``). The grade's partition synthesized to 7,926 cells (R31).

5. Review of ECO 2
==================

ECO 2 (Release 1.3, design specification, section 14) deletes idle columns
at 10GBASE-R and realigns the stream, counts an FC rate window only with a
steady client, and adapts an FC port from its family decision. Its plan was
reviewed before any design work, and the findings EC1 to EC5 are listed in
the table below with the test or run that covers each.

.. list-table::
   :header-rows: 1
   :widths: 6 8 40 40 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - EC1
     - high
     - ECO 1's rules took every ``eco/*.patch`` in sorted order. A new ``eco/eco2_rtl.patch`` sorts ahead of ECO 1's patches and fails to apply, which stops both earlier releases; named to sort later, it applies and Release 1.2 is synthesized from ECO 2's RTL.
     - ECO 2's patches are in ``eco/eco2/`` and are applied by an explicit list to a copy under ``build/eco2``. ECO 1's rules name their three patches, and a check holds ``build/eco1/applied`` to exactly those.
     - ``make check-eco1-applied``, and ``make check-eco1-applied-fault``, which must see the check fail on a copy patched with a fourth patch; ``scripts/check_releases.sh`` compares the final DEFs and netlists of Releases 1.1 and 1.2 with their recorded checksums in ``make signoff``
   * - EC2
     - high
     - A decided 32GFC port whose client stops at cycle 614 of a window and resumes at cycle 410 of the next holds about 399 words in each window, which read 16GFC and would change the rate for two windows.
     - A window counts only if no 64 consecutive cycles of it pass without a client word (interface specification, section 3.4).
     - ``+test=eco2_fc``: the 820-cycle dropout across a window boundary and three silent windows, ``map_proto`` unchanged in every cycle; it fails on the Release 1.1 RTL
   * - EC3
     - medium
     - Shifted, in a gap, with an idle column held, an invalid-header block wrote the error block and left /E/ characters held, and the next ``0x78`` start paired with them was also written as the error block, so the frame lost its start.
     - Each written block is what the Clause 49 encoder makes of its eight characters. /E/ is kept in every type that carries control characters, and only a pair with no block type becomes the error block (interface specification, section 3.5.2).
     - ``+test=eco2_pairs``: every pair of halves in the shifted state, including an error block in a gap followed by a start, with both starts kept
   * - EC4
     - medium
     - A 32GFC client in link initialization sends no idle block, so adaptation from the family decision deletes nothing, and a mapper that waits for ``map_proto`` loses 66 to 389 blocks at bring-up.
     - The benefit of adaptation by family is claimed for streams with idle blocks only, and the rule that the mapper drains a port from its lock on stays (interface specification, section 3.4).
     - ``+test=eco2_fc``: a waiting mapper drops nothing on an idle-rich stream and 66 to 389 blocks on a link-initialization stream, and a draining mapper drops nothing on either
   * - EC5
     - medium
     - The plan re-implemented the partition because the patch is large, but an ECO is a script on the frozen database, and a fresh build gains no room in the fixed outline.
     - ECO 2 is a scripted stage on each grade's routed partition with a [frozen] table and goals derived from the stage's own cones.
     - the frozen check of ``signoff/cfe_part_eco2.toml`` and ``signoff/cfe_part_1500_eco2.toml``

The patch was then read against the interface specification while the RTL,
model and bench were written from it. The findings of that read are listed
in the table below.

.. list-table::
   :header-rows: 1
   :widths: 6 8 40 40 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - EC6
     - medium
     - The text said that a dropped idle block adds nothing to its gap, and also that at 10GBASE-R every column that is not deleted counts, dropped or not.
     - At 10GBASE-R the count is taken per arriving column, whether its block is stored or dropped; the FC rule is unchanged (interface specification, section 3.6).
     - ``+test=overflow`` and ``+test=eco2_ethernet`` on the ECO 2 RTL
   * - EC7
     - medium
     - A shifted port that deletes one column of an arriving block at a full buffer still has a block to write (the held half and the other column), while the table of section 3.7 said that nothing is written.
     - That block is written and dropped like any other at a full buffer (interface specification, section 3.7).
     - ``+test=overflow`` (fill with ADAPT on) on the ECO 2 RTL
   * - EC8
     - low
     - A terminate in lanes 4 to 7 followed at once by a start or an ordered set leaves a pair with no block type, so a shifted port writes the error block there. No legal gap is that short, since it keeps fewer than five characters.
     - Stated with the pair table (interface specification, section 3.5.2).
     - not run; the bench's streams keep gaps of five characters or more
   * - EC9
     - medium
     - The first RTL of the realigner registered both candidate pairs as whole encoded blocks. It added 1,419 cells and 281 registers a port, the routed partition reached 82% utilization, and the stage's detailed route did not close (run R35).
     - The realigner registers headers, kinds and positions only. The patch then adds 730 cells a port at 666.6 ps, inside the plan's 500 to 800, and utilization after ECO 2 is 77.6% and 77.9% against the plan's 75% to 78% (design specification, sections 14.1, 14.2 and 14.6). The ECO 2 databases are held to 80%.
     - the stage's cone report and the floorplan check of both ECO 2 partitions

6. Review of ECO 3
==================

ECO 3 (Release 1.4, design specification, section 15) adds spare islands to
both levels at both grades. Its plan was reviewed before any design work,
and the findings SP1 to SP5 are listed in the table below with the test or
run that covers each.

.. list-table::
   :header-rows: 1
   :widths: 6 8 40 40 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - SP1
     - high
     - Stitching each spare flop ahead of the nearest flop of the shortest chain puts every top spare into chain 19, the ``apb_pclk`` chain, which stays shortest. A spine spare on a ``core_clk`` leaf then sits between APB flops, a tester that shifts the chain on ``apb_pclk`` loses its bit, and shift timing sees a hold check between two trees that were never balanced.
     - A spare flop joins a chain of its own clock's domain: ``core_clk`` spares at the top go into chains 16 to 18, ``apb_pclk`` spares into chain 19.
     - scan shift simulation through every chain with both clocks driven as a tester drives them (``make eco3-scan-sim``, ``-1500``); sign-off timing of mode ``shift`` at SS and FF; the spare check's chain-domain rule
   * - SP2
     - high
     - The nearest leaf net admits the top's ``u_partk_clock_delay`` nets (one sink each, about 155 ps early by design) and gated leaves, behind which about 45% of the partition's flops sit. A spare there fails shift hold by about 100 ps, or ticks only on writes.
     - A spare flop is clocked only from an ungated register leaf, reached from the clock port through buffers and inverters, never from a gated net, a partition clock-pin net or a macro's clock net.
     - the spare check (leaf kind, and clock arrival within 8 ps of both chain neighbours at SS and FF); sign-off timing of mode ``shift`` at FF
   * - SP3
     - medium
     - Goals of exactly the spares added and nothing resized forbid any repair, while each added sink slows its leaf by about 1.2 ps at FF against flat hold of +3.2 ps (1.5 GHz) and top hold of +3.3 ps (1.35 GHz).
     - A spare flop goes between two chain neighbours on the leaf that clocks it. The stage is timed in both modes at SS and FF before the goals are set, and the goals carry a derived hold allowance and a derived resize figure.
     - the frozen check and goals of the four ECO 3 configurations; flat hold at FF at both grades
   * - SP4
     - low
     - Sixteen cells take 6.26 um of row (1.69 um2), so twenty islands add 34 um2 to the 3,639 um2 core, 0.93 points and not 0.6.
     - Utilization is expected at about 78.5% and 78.8%, and the ECO 3 databases are held to 80%.
     - the floorplan and scan check of both ECO 3 partitions
   * - SP5
     - low
     - A spare check of "every spare input tied, every spare output open" fails on every spare flop, whose clock, scan enable and chain pins are joined; written to pass, it would leave the flop's own ties and chain untested.
     - The rules are given by kind: gates, TIEHI, and the flop (D tied, ungated leaf, SE, SI and QN in one chain with one SI load).
     - the spare check on both levels at both grades, and ``make check-spares-fault``, which plants a tie fault and a chain fault and must see the check fail on each

The stage was then read while its scripts were written and first run. The
findings of that read are listed in the table below.

.. list-table::
   :header-rows: 1
   :widths: 6 8 40 40 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - SP6
     - high
     - XOR2x1 and SDFHx1 have pins on M2. Legalized into empty sites under an M3 supply strap of the partition, 14 spares had no pin access, and the placement check failed after routing.
     - While the spares are legalized, placement blockages cover the M3 straps, and they are removed afterwards.
     - the stage's placement check after routing, and sign-off's placement and routing checks
   * - SP7
     - high
     - The routed release has M2 wires and vias over the empty sites that the spares take. The router checks only the nets that it routes, so a wire already there could short to a spare's M2 pins.
     - Every release net with an M1 via inside a spare, or an M2 shape or via inside a spare that uses M2, has its wire taken up and is routed again (69 to 156 nets a level).
     - sign-off's routing and DRC checks of the four ECO 3 configurations
   * - SP8
     - medium
     - Placed round its flop, an island followed the flop to the free run that it found, up to 11.8 um from its tile's logic, and logic cells lay up to 15.4 um from an island against the plan's 9 um.
     - The flop takes its free run first, and the other fifteen cells are legalized round the middle of the tile's logic.
     - the spare check's reach rule on both partitions
   * - SP9
     - low
     - Where no pair of chain neighbours on one ungated leaf lies near an island, the spare flop is stitched between a farther pair, and its scan hops run up to about 31 um in a partition and 50 um at the top.
     - Listed, not changed: the hops share their leaf, so their clock arrivals stay within 8 ps, and shift hold is timed by sign-off. Drawing spares into the shortest chain regardless of distance put flops up to 47 um from their leaf and cost the 1.35 GHz top 128 ps of setup on global routes, so a pair of the shortest chain is taken only within 8 um of the nearest pair's wire, and the partition's chains may differ by 11 flops (6 in both grades).
     - the spare check's arrival rule; sign-off timing of mode ``shift``

7. Review of ECO 4
==================

ECO 4 (Release 1.5) is a metal-only fix of Release 1.4 made with its spare
cells. A 10GBASE-R port that is shifted in the first cycle in which the
protocol in use is not 10GBASE-R owes one error block when a frame is open
in the written stream or its held half continues a frame (interface
specification, sections 3.5.2 and 3.7). The plan and the RTL patch were
reviewed before the stage was run, and the findings MF1 to MF3 are listed in
the table below with the test or run that covers each.

.. list-table::
   :header-rows: 1
   :widths: 6 8 40 40 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - MF1
     - high
     - Three insertion points of the owed term compute different functions. On the write select alone, a port shifted inside a frame that sees a write of ``FORCE_PROTO`` in a cycle with no arriving block (about 88% of changes at 1.35 GHz) stores nothing, ``shifted`` clears, and the cut frame stays unmarked. On the flop's D input alone, a block arriving in the cycle of the change is stored as it arrived and the error block follows it. On both, a change in the first disabled cycle turns the arriving block into the error block through the select, while the disable branch still sees ``error_pending`` = 0 and owes a closing error block, two in all.
     - The function is fixed in the RTL first. The port acts on ``error_pending | owed`` on every functional load: the write select, the pending logic of both fill outcomes and the idle accounting. The flop's scan hop and ``closing`` keep the flop's own output. Slack chooses only the spares and layers.
     - ``eco2_breaks``: family change, ``FORCE`` and ``FORCE_PROTO`` writes with and without an arriving block, and a family change in the first disabled cycle (exactly one error block), each failing on Release 1.4 (R43); equivalence of each grade's ECO 4 netlist with the patched RTL, EQUIVALENT at both grades (R43).
   * - MF2
     - medium
     - After a T0 block the lower column of a ``0x33`` block is deleted, so the port is shifted holding the start half with nothing written (``in_frame`` = 0). A change of the protocol in use then discards the start, and the frame's data blocks and terminate are stored with no error block.
     - The owed term includes ``held_end``, whether the held half continues a frame (a data or start half).
     - ``eco2_breaks`` ports 12 and 13, a start held after T0, by ``FORCE`` and by ``FORCE_PROTO``, failing on Release 1.4 (R43).
   * - MF3
     - low
     - The plan asked that each new check fail on Release 1.4, which cannot hold for cases whose outcome the fix does not change (an aligned port inside a frame, a port shifted in a gap with no frame open).
     - The checks are split into changed behaviour, which fails on Release 1.4 and passes on the patch, and regression, which passes on both and whose outcome the interface specification states as unchanged.
     - R43, with the 18 failing lines of Release 1.4. The regressions inside a frame while aligned and in a gap while shifted pass on both releases. The four same-cycle regressions (drop, lock loss, error block already owed, core reset) are not written, a listed miss.
   * - MF4
     - medium
     - Found in the stage's own runs. The stage's environment variables had the names of make variables, so make passed its own values to the layout tool and one 1.5 GHz run wrote into the 1.35 GHz folder and timed against the 1.35 GHz clock.
     - The stage reads ``ECO4_STAGE_START``, ``ECO4_STAGE_OUT`` and ``ECO4_STAGE_PLAN``, which no makefile sets.
     - the stage's timing report, whose start setup at 1.5 GHz is the grade's +13.4 ps (R43).
   * - MF5
     - high
     - Found in the stage's own runs. A first mapping of NAND2, NOR2, INV and OR2 on the nearest spares put five gates and about 43 um of wire between ``adapt_proto`` and the write data path of port 1 at 1.5 GHz, whose slack was 90.8 ps, and left -58.4 ps of setup at SS.
     - The owed term is folded into one AOI22 two gates from the flops, the spares are chosen by the shortest wire over the fix's nets, and the worst load keeps the AOI22 to itself with a spare BUFx2 for the rest. The stage's routed setup at SS is +1.5 ps.
     - the stage's touched-pin report and the sign-off of the 1.5 GHz partition (R43).
   * - MF6
     - low
     - The proof of Release 1.4's netlist against the patched RTL, which must fail, ends INCONCLUSIVE (no relation between the registers, 1,719 points differ) rather than NOT EQUIVALENT, after about 17 minutes.
     - none: it is a fail, not a pass, and the proof of each ECO 4 netlist is EQUIVALENT.
     - ``make equivalence-eco4-part-fault`` in ``make signoff`` (R43).

8. Review of ECO 5
==================

ECO 5 (Release 1.6) mends two outcomes of the APB crossing in metal only
(interface specification, sections 6.2 and 6.3). The findings AP1 to AP5
are listed in the table below with the test or run that covers each.

.. list-table::
   :header-rows: 1
   :widths: 6 8 40 40 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - AP1
     - high
     - A write whose master is reset by ``apb_presetn`` just after its setup phase, so that no access phase follows, is carried out. The slave takes the setup phase into ``PENDING`` and raises its request at the next edge, three to four edges before its own reset acts. A write of 2 to ``CONFIG`` of ports 0 to 3 disabled all four ports.
     - The slave raises its request only while ``apb_psel`` and ``apb_penable`` are both high.
     - ``apb_reset_after_setup`` in the reset group: ``SCRATCH`` and ``CONFIG`` of ports 0 to 3, each failing on Release 1.5's RTL and passing on Release 1.6's (R44).
   * - AP2
     - high
     - A write set up shortly before a second core reset that falls 4.8 to 5.8 ``apb_pclk`` cycles after the first ends with ``apb_pslverr`` = 1 and still takes effect. The core leaves the second reset while it still sees the acknowledge of the first notice and clears the new notice at once. The slave lowered its acknowledge one cycle before it raised the request, while the short notice was still inside its synchronizer, so the core took the request and the slave then saw the notice and failed the transfer.
     - The slave raises no request in the two cycles after it lowers its acknowledge (a register holds the acknowledge of the cycle before), so a notice that was high at that edge is seen first. A notice that an earlier acknowledge clears now ends before any request is raised.
     - ``reset_pair_near_setup``: 21 trials, 4 failing on Release 1.5's RTL at 1.35 GHz and 3 at 1.5 GHz, none on Release 1.6's (R44).
   * - AP3
     - medium
     - ``make signoff`` set ``SIGNOFF_RELEASE`` to 1.4 and passed it to the sign-off script, so the goal signed off Release 1.4, not the current release.
     - The Makefile passes ``SIGNOFF_RELEASE`` only when it is set, and the script names the current release (1.6) as its default.
     - ``make -n signoff`` (R44).
   * - AP4
     - medium
     - CI gated router violations and slack only on the release levels. Nothing read the ECO stages' routed reports, which are the delivered layouts, and CI's mutant and coverage run used Release 1.0's configuration.
     - ``scripts/flow_gate.py`` gates every ECO stage's router report and final slack table against ``signoff/pending``, each after its stage in ``make check``, and CI's mutant and coverage run uses the ECO 5 top configuration, whose RTL is the delivered one.
     - the gate seen failing on a planted report in ``make check`` (R44).
   * - AP5
     - low
     - Found in the stage's own runs. The proof of the ECO 5 top netlist against the patched RTL with free power-up ended INCONCLUSIVE (no relation between the registers), since the held acknowledge is a spare flop without reset.
     - The top's ECO 5 job names ``core_rst_n`` and ``apb_presetn`` as resets (``tools/eqcheck/cfe_top_eco5.yaml``). Both grades are then EQUIVALENT, and Release 1.5's top netlist against the same RTL is NOT EQUIVALENT.
     - ``make equivalence-eco5-top``, ``-top-1500`` and ``-top-fault`` (R44).

9. Status
=========

The weakness of R1, a shortest Ethernet gap of four characters after
deletion, is removed by ECO 2 in Release 1.3, which deletes by column and
realigns by half a block (``FIGURE bench_eth_gap_min_chars`` is 5). Releases
1.1 and 1.2 keep it.

MF1 to MF3 of section 7 are covered by run R43, except the four same-cycle
regressions of MF3, which are not written.

AP1 to AP5 of section 8 are covered by run R44. Releases 1.0 to 1.5 keep
the faults of AP1 and AP2.
