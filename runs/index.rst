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
R08    cfe_top    33      routing      +47.5   0      +3.7    0         0      --         --      first clean route of the top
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
