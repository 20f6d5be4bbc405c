.. ===========================================================================
.. releases.rst : earlier releases, as each was signed off
.. ===========================================================================

===========================
idabel-cfe earlier releases
===========================

Each earlier release stays buildable, and ``make signoff`` with
``SIGNOFF_RELEASE`` set to its number repeats its sign-off sequence. The
final DEFs and netlists of Releases 1.1 and 1.2 are compared with their
recorded checksums (``runs/reports/release_checksums.md5``) by every run of
``make signoff`` for Release 1.3. The sections below keep what the README
said of each release when it was current; the runs named are in
``runs/index.rst``.

1. Release 1.2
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

2. Release 1.1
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
