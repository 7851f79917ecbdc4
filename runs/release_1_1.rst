=================
Release 1.1 run
=================

1. Run
======

Release 1.1 is commit 0900f0e. It adds spare cells to the layout of
release 1.0, and to the testbench a self-test run with faulty memories, a
random two-state start and a register-write test. The RTL, constraints and
limits are those of release 1.0. A fresh clone of commit 0900f0e, with the
locked limits beside it, was built with an empty build folder under
``/var/cache`` and judged by ``make signoff JOBS=6 SIGNOFF_ARGS=--release``:
synthesis, the layout flow to the filled GDS, the hand-off views, a whole
``signoff run`` with the release bars in every mode and corner, and the
project's own checks on the same build. The make run took 72 minutes
on a machine shared with other runs.

2. Result
=========

The command ended as below, and ``make`` returned 0, so every own check
passed as well.

.. code-block:: text

   SIGNOFF PASS kilsyth: 30 passed; not applicable: frozen, rebuilt,
   levels, faults

The release bars add the ``record`` check, which held the run's 19 main
figures to ``runs/signoff.csv`` of signoff-4 and passed, and the ``lock``
check passed against the locked limits. Every figure that the command
printed equals signoff-4's, and the final DEF is the same file byte for
byte. The own checks gave the results of signoff-4: 8 scan chains flushed,
the four-state reset check, 9 self-test runs with faults and the one that
must fail, the three pattern replays, 7 of 7 targets, the bond map, and a
worst current density of 0.269 of the limit.

The hand-off views were rebuilt from the routed database of this run. The
netlist and the parasitics hold the spare cells, and each Liberty view
gives IOVDD the pad library's voltage of its corner (3.0, 3.3 and 3.6 V),
as the integration notes, section 6, describe.

3. Before and after
===================

The table below sets release 1.1 against release 1.0. The sign-off figures
are those of the closing runs, signoff-3 for release 1.0 and signoff-4 for
release 1.1 (run record "Fourth sign-off run"). The cells of the final
database were counted by the figures script of ``make route-figures``,
which release 1.0 did not have, so its counts were read from a rebuild of
commit 34c6616 from a clean checkout. That rebuild drew the same routed
picture as the one committed with release 1.0. The DRC times are those of
``signoff run --only drc`` on each release's GDS, both started at the same
time on the same machine with four jobs each.

=================================  ===================  ===================
Figure                             Release 1.0          Release 1.1
=================================  ===================  ===================
logic cells (size check)           34,134               34,134
logic cells, final database        33,015               33,228
clock buffers and inverters        1,334                2,014
hold buffers                       4,260                3,666
setup repair buffers               6,264                6,235
design rule repair buffers         1,078                1,083
spare cells and their ties         none                 1,440
cell area (placement check)        861,312 um2          884,418 um2
utilization at placement           53.3%                53.4% logic, 0.60%
                                                        spare cells
setup slack, worst                 +0.365 ns            +0.238 ns
hold slack, worst                  +0.071 ns            +0.051 ns
power, workload, fast corner       115.8 mW             116.4 mW
static drop VDD, VSS               1.24%, 1.09%         1.27%, 1.13%
current density, worst             0.268 (VDD TopVia2)  0.269 (VDD TopVia2)
signal and clock wire              4.44 m               4.39 m
DRC check, main rules and density  2,290 s, 0 markers   2,384 s, 0 markers
mutants, drawn and control         26 of 30, 19 of 20   29 of 30, 19 of 20
=================================  ===================  ===================

Between the releases the setup slack fell by 0.127 ns, the hold slack by
0.020 ns and the power rose by 0.6 mW. Beside the spare cells themselves,
the largest change is the clock tree of core_clk, which the tree builder
made from smaller leaf clusters on the new placement (2,014 clock buffers
against 1,334, and 594 fewer hold buffers). The slack change was not traced
to one cause, and why the clusters shrank was not found.

Both tree steps ran the same commands on the same 7,406 sinks of
core_clk, and the tree builder reported 1,621 leaf buffers against 1,065.
The registers are no less dense in release 1.1. A count of the registers
within 10, 20 and 30 um of each register on the two legalized databases
gave 1.04, 5.61 and 12.20 in release 1.0 and 1.03, 5.62 and 12.24 in
release 1.1, although the median register moved by 37 um. That count was
made with a scratch script that is not kept.

4. Extra design rules
=====================

The kit's extra rule decks were run on their own with ``signoff run --only
drc`` and a configuration that differs from the project's in
``extra_rules = true`` and ``patience = 18``, with its own output folder,
on the GDS of signoff-4, which is the GDS of this release apart from the
stream's date stamps (the final DEF is the same file). The earlier run at
``patience = 12`` had not timed out after 3 hours 29 minutes, so this one
was given at least about five hours. It ran beside the other runs of this
release on eight jobs and ended as below after 15,625 s (4 hours 20
minutes), with 863 rules run and density.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 15625 s
   SIGNOFF PARTIAL kilsyth (not signed off): 1 passed; not run: lock, ...

Every deck ended with no marker that counts. The times below are taken
from the start and end of each deck's log and report.

=====================  ====================  ================================
Deck                   Rules                 Outcome
=====================  ====================  ================================
main, front, back and  main rules            0 markers; 687 Pad.fR markers
wells                                        inside the pad cells, not counted
density                density rules         0 markers, 29 minutes
extra 1, 2, 3          LU.a, LU.d, LU.d1     0 markers, 25 to 33 minutes each
extra 5                M1.c and on           0 markers, 18 minutes
extra 4                LU.c, LU.c1           0 markers, 2 hours 59 minutes
extra 0                NW.a and on: wells,   0 markers, 4 hours 8 minutes
                       Activ, GatPoly,
                       implants, contacts,
                       devices, pads, seal
                       ring and MIM
=====================  ====================  ================================

The n-well rules are therefore checked on the layout of release 1.1 and
clean, and the kit's DRC passes with its extra rules, on one run of the
command. The project's configuration still leaves the extra rules out,
because the deck of the n-well rules alone takes about four hours on one
thread.

5. Not checked
==============

The items that the integration notes, section 8, list as not checked stand
for this release as well. The growth of the clock tree between the two
releases is not explained, and the spare cells have not yet served a
metal-only fix.
