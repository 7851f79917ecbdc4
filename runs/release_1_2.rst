=================
Release 1.2 run
=================

1. Run
======

Release 1.2 is commit d7f6971. It replaces the stock clock trees of release
1.1 with trees built from a plan (layout notes, section 6), copies each lane
clock gate into the regions of its registers, moves hold repair to global
routing and the ECO with its margin carried as clock uncertainty, and adds a
hold round in shift mode to the ECO. The RTL, constraints, limits, die,
pads, macro placement, keep-out, grid, spare cells and testbench are those
of release 1.1. The flow is that of commit da2b524, which signoff-5 built
from a fresh clone with an empty build folder (run record "Fifth sign-off
run"). Commit d7f6971 changes only documents, ``runs/signoff.csv`` and the
broken case of the clock target check. The release run pulled it into the
same clone and ran ``make signoff JOBS=6 SIGNOFF_ARGS=--release``, which
found every layout stage up to date by its content stamps, so it judged the
layout of signoff-5 with the release bars and ran the project's own checks
on it again.

2. Result
=========

The command ended as below. ``make`` stopped with an error for the
command's verdict alone: every own check passed.

.. code-block:: text

   SIGNOFF FAIL kilsyth (not signed off): 29 passed; failed: goals; not
   applicable: frozen, rebuilt, levels, faults

Under the release bars nothing may stand open, so the two goals that
``signoff/pending`` lists as open, the workload power (112.07 mW against
112) and the clock network's power (17.63 mW against 17.5), count as
failed, and release 1.2 is not signed off at them. Every other check
passed: the ``record`` check held the run's 19 main figures to
``runs/signoff.csv`` of signoff-5, the ``lock`` check passed against the
locked limits, and every figure that the command printed equals
signoff-5's. The own checks gave the results of signoff-5: 8 scan chains
flushed, the four-state reset check, the self-test runs with faults, the
three pattern replays, 7 of 7 floorplan and scan targets, 7 of 7 clock
targets, the bond map, and a worst current density of 0.259 of the limit.
The make run took 37 minutes.

3. Before and after
===================

The table below sets release 1.2 against release 1.1. The sign-off figures
are those of the closing runs, signoff-4 for release 1.1 and signoff-5 for
release 1.2. The cells of the final database were counted by ``make
route-figures`` on each run's build, and the clock trees were measured there
with the flow's extraction at the slow corner.

=================================  ===================  ===================
Figure                             Release 1.1          Release 1.2
=================================  ===================  ===================
logic cells (size check)           34,134               34,134
logic cells, final database        33,228               33,129
core_clk buffers and inverters,    1,920                1,148
SRAM branch included
bus_clk and spi_sck buffers        79 and 16            66 and 15
bus_clk and spi_sck levels         6 and 6              5 and 6
core_clk skew                      0.530 ns             0.292 ns
core_clk insertion, pad output     1.869 ns             1.584 ns
to register mean
SRAM lead                          0.615 to 0.865 ns    0.621 to 0.950 ns
hold buffers                       3,666                1,231
setup repair buffers               6,235                6,160
design rule repair buffers         1,083                1,153
cell area (placement check)        884,418 um2          849,286 um2
utilization, placement check       55.1%                54.0%
utilization at placement           53.4% logic, 0.60%   53.4% logic, 0.60%
                                   spare cells          spare cells
setup slack, worst                 +0.238 ns            +0.285 ns
hold slack, worst                  +0.051 ns            +0.012 ns
power, workload, fast corner       116.4 mW             112.1 mW
clock network power                21.9 mW              17.6 mW
static drop VDD, VSS               1.27%, 1.13%         1.22%, 1.04%
current density, worst             0.269 (VDD TopVia2)  0.259 (VDD TopVia2)
signal and clock wire              4.39 m, 401,094      4.42 m, 399,560
                                   vias                 vias
mutants, drawn and control         29 of 30, 19 of 20   29 of 30, 19 of 20
=================================  ===================  ===================

The clock tree and hold buffer targets of the release are met, and so are
the cell area and the slack in every mode and corner. The workload power
misses its goal of 112 mW by 0.07 mW and the clock network's power its goal
of 17.5 mW (20% below release 1.1's 21.9 mW) by 0.13 mW, 19.6% below
release 1.1. The hold slack is thinner than in release 1.1. Its worst path
runs between the bus and core domains in the self-test and shift modes,
which the flow reads about 0.04 ns more optimistic than sign-off.

4. Failed or not checked
========================

The two power goals failed and stand in ``signoff/pending``. The kit's extra
rule decks were not run on this layout. They ran once, clean, on the layout
of release 1.1 (run record "Release 1.1 run", section 4), and the layout
changed since in its clock tree, hold buffers and wiring. The power recovery
of the setup repair buffers was tried on a copy of a trial database only
(layout notes, section 8.2).
