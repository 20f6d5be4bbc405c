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

3. Status
=========

One weakness of R1 is left. After deletion the shortest Ethernet gap is four
characters, below the five that some receivers expect. A four-character
deletion with realignment by half a block would avoid it, and is not built.
