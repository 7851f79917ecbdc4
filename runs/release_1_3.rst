=================
Release 1.3 run
=================

1. Run
======

Release 1.3 is the flow of commit 0c33640 with the records of its runs. It
replaces the clock tree top of release 1.2 with a tree placed level by level
from a reviewed plan (layout notes, section 6), makes power recovery a stage
of the flow at the tree and in the ECO's functional round, extracts the
ECO's wires with the technology LEF's via resistance, and upsizes clock
leaves that are slow at the slow corner in the ECO. The RTL, constraints,
limits, die, pads, macro placement, keep-out, grid, spare cells and
testbench are those of release 1.2.

Signoff-8 built commit 0c33640 from a fresh clone with an empty build folder
and ran ``make signoff JOBS=6 SIGNOFF_ARGS=--record``. A first attempt on
commit 3afd3c6 built the same layout but stopped before any check, because
the command refused the pending list: a row must name one of its checks, and
the clock target rows named the project's own check under the design's
name. Commit 0c33640 keys them by the check's own name, and the run was
started again in the same clone, where every layout stage was up to date by
its content stamps. The sign-off run took 37 minutes and ended as below.

.. code-block:: text

   SIGNOFF PASS kilsyth: 28 passed; not applicable: lock, frozen, rebuilt,
   levels, faults, record

The lock check is not applicable in a clone outside the project's own
folder, and the figures were written to ``runs/signoff.csv``. Every own
check passed except the clock target check, which met 6 of its 8 targets:

.. code-block:: text

   PASS core_clk buffers     1075                   at most 1300
   PASS core_clk skew        0.323 ns               at most 0.35 ns
   FAIL core_clk insertion   1.500 ns               at most 1.45 ns
   FAIL SRAM clock lead      0.359 to 0.902 ns      0.5 to 1.0 ns
   PASS core_clk levels      6                      at most 7
   PASS bus_clk levels       4                      at most 4
   PASS spi_sck levels       5                      at most 5
   PASS hold buffers         1286                   at most 1800

The scan flush passed on all 8 chains, as did the four-state reset check,
the self-test runs with faults, the three pattern replays, 7 of 7 floorplan
and scan targets and the bond map. The worst current density was 0.526 of
the limit.

The release run pulled commit d7a8511, which adds only documents, the
pending list's figures and ``runs/signoff.csv``, into the same clone and
ran ``make signoff JOBS=6 SIGNOFF_ARGS=--release``. Every layout stage was
up to date by its content stamps, so it judged the layout of signoff-8 with
the release bars and ran the own checks on it again. It took 37 minutes and
ended as below.

.. code-block:: text

   SIGNOFF PASS kilsyth: 29 passed; not applicable: lock, frozen, rebuilt,
   levels, faults

The ``record`` check held the run's 19 main figures to those of signoff-8
and passed. The own checks gave the results of signoff-8, the clock target
check again with 6 of its 8 targets met, so ``make`` ended with an error
for that check alone. Release 1.3 is therefore commit d7a8511, signed off by
the command, with the two clock targets above open.

2. Before and after
===================

The table below sets release 1.3 against releases 1.2 and 1.1. The sign-off
figures are those of the closing runs, signoff-4, signoff-5 and signoff-8.
The cells of the final database were counted by ``make route-figures`` on
each run's build, and the clock trees were measured there at the slow
corner with extracted wires. Release 1.3 extracts them with the technology
LEF's via resistance, by which release 1.2 reads 1.663 ns of insertion and
0.305 ns of skew. The power groups of release 1.1 were not kept.

=================================  ===============  ===============  ===============
Figure                             Release 1.1      Release 1.2      Release 1.3
=================================  ===============  ===============  ===============
logic cells (size check)           34,134           34,134           34,134
logic cells, final database        33,228           33,129           33,111
core_clk buffers and inverters,    1,920            1,148            1,075
SRAM branch included
core_clk buffers, pad to register  --               9                6
bus_clk and spi_sck buffers        79 and 16        66 and 15        58 and 12
bus_clk and spi_sck levels         6 and 6          5 and 6          4 and 5
core_clk skew                      0.530 ns         0.292 ns         0.323 ns
core_clk insertion, pad output     1.869 ns         1.584 ns         1.500 ns
to register mean
SRAM lead                          0.615 to         0.621 to         0.359 to
                                   0.865 ns         0.950 ns         0.902 ns
hold buffers                       3,666            1,231            1,286
setup repair buffers               6,235            6,160            6,221
design rule repair buffers         1,083            1,153            745
cell area (placement check)        884,418 um2      849,286 um2      841,789 um2
utilization, placement check       55.1%            54.0%            53.8%
utilization at placement           53.4% logic,     53.4% logic,     53.4% logic,
                                   0.60% spare      0.60% spare      0.60% spare
setup slack, worst                 +0.238 ns        +0.285 ns        +0.161 ns
hold slack, worst                  +0.051 ns        +0.012 ns        +0.054 ns
power, workload, fast corner       116.4 mW         112.07 mW        111.07 mW
internal, switching, leakage       --               99.76, 12.28,    98.98, 12.06,
                                                    0.03 mW          0.03 mW
clock network                      21.9 mW          17.63 mW         16.68 mW
sequential                         --               45.66 mW         45.64 mW
combinational                      --               0.47 mW          0.43 mW
SRAM macros                        --               47.25 mW         47.25 mW
pads                               --               1.07 mW          1.07 mW
static drop VDD, VSS               1.27%, 1.13%     1.22%, 1.04%     1.61%, 1.07%
current density, worst             0.269 (VDD       0.259 (VDD       0.526 (VDD
                                   TopVia2)         TopVia2)         Metal1)
signal and clock wire              4.39 m, 401,094  4.42 m, 399,560  4.36 m, 397,479
                                   vias             vias             vias
mutants, drawn and control         29 of 30, 19     29 of 30, 19     29 of 30, 19
                                   of 20            of 20            of 20
=================================  ===============  ===============  ===============

Every goal of the release is met: workload power 0.93 mW under 112 mW,
clock network power 0.82 mW under 17.5 mW (24% below release 1.1), cell area
4,211 um2 under 846,000 um2 and the worst hold slack 0.024 ns over
+0.03 ns. The tree has 6 buffers from the pad to a register, 73 fewer
buffers than release 1.2 and a skew within its 0.35 ns. The insertion delay
is 0.084 ns shorter than release 1.2's (0.163 ns by the same via
resistance) but 0.050 ns over its target, and the SRAM lead of the lane 1
bank is 0.141 ns under its window. Setup slack is 0.124 ns thinner than
release 1.2's, at the slow corner in the functional and self-test modes.

The static drop and the current density rose, both at the cluster of
buffers of 16 at the core edge below the core_clk pad, where the pad buffer,
the roots and the first buffers of the SRAM branches stand (layout notes,
section 8.1). Both stay well within their limits.

3. Extra design rules
=====================

The kit's extra rule decks were run on their own with ``signoff run --only
drc``, on eight jobs, with a configuration that differs from the project's
in ``extra_rules = true``, ``patience = 18`` and the paths of the GDS and
DEF, which are copies of signoff-8's (GDS SHA-256 3aa51d6a99f0...). The run
has its own output folder and was started at 17:27, once the final layout
was fixed. The times below are taken from the start and end of each deck's
log and report.

=====================  ====================  ================================
Deck                   Rules                 Outcome
=====================  ====================  ================================
main, front, back and  main rules            0 markers; 687 Pad.fR markers
wells                                        inside the pad cells, not counted
density                density rules         0 markers, 21 minutes
extra 1, 2, 3          LU.a, LU.d, LU.d1     0 markers, 20 to 23 minutes each
extra 5                M1.c and on           0 markers, 11 minutes
extra 4                LU.c, LU.c1           0 markers, 2 hours 31 minutes
extra 0                NW.a and on: wells,   not ended after 3 hours 38
                       Activ, GatPoly,       minutes, when the run was
                                             stopped
                       implants, contacts,
                       devices, pads, seal
                       ring and MIM
=====================  ====================  ================================

Every deck that ended found no marker that counts. The deck of the n-well
rules took 4 hours 8 minutes on the layout of release 1.1, and had not ended
on this layout when the session's runs were stopped, so the n-well rules
are not checked on the layout of release 1.3.

4. Failed or not checked
========================

- The core_clk insertion delay and the SRAM lead of the lane 1 bank miss the
  targets of this release and stand in ``signoff/pending`` with their best
  figures and causes. Trials b15, b22 and b25 and signoff-8 all missed
  them (run record "Clock tree of release 1.3").
- The tree was not robust to the placement within 0.05 ns of skew: on the
  placement of release 1.0 its tree stage read 0.339 ns against 0.260 ns
  here (same record, section 5).
- The deck of the kit's n-well rules did not end on this layout
  (section 3).
- The power recovery at the tree stage changed nothing on this layout.
