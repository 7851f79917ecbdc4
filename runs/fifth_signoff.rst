===================
Fifth sign-off run
===================

1. Run
======

Signoff-5 is the closing run of commit da2b524, the first with the designed
clock tree of release 1.2. A fresh clone was built with an empty build folder
under ``/var/cache``, with the locked limits beside it, and judged by
``make signoff JOBS=6 SIGNOFF_ARGS=--record``: synthesis, the layout flow to
the filled GDS, the pictures, the hand-off views, a whole ``signoff run`` in
the modes ``func``, ``mbist`` and ``shift`` at the slow, typical and fast
corners, and then the project's own checks on the same build. The make run
took 66 minutes on a machine shared with trial layouts and their sign-off
checks. The run wrote ``runs/signoff.csv``. Its final DEF is the
same file as that of trial ct-S2 (run record "Clock tree of release 1.2").

2. Result
=========

The command ended as below.

.. code-block:: text

   SIGNOFF OPEN kilsyth (not signed off): 28 passed; open: goals; not
   applicable: frozen, rebuilt, levels, faults, record

The open check is ``goals``: the workload power (112.07 mW) and the clock
network's power (17.63 mW) are over the goals of this release (112 mW and
17.5 mW), as ``signoff/pending`` lists them. Every other goal passed, the
cell area among them. The checks and their main figures are listed below.

============  =======  ==============================================================
Check         Verdict  Figure
============  =======  ==============================================================
lock          PASS     2 of 2
bench         PASS     17 of 17; lookups/s 508,388, lookup 263, write 520, self-test
                       17,930 cycles
coverage      PASS     lines 99.3%, branches 98.4%
mutants       PASS     29 of 30 drawn, 19 of 20 in control logic
gatesim       PASS     24 of 24
size          PASS     34,134 logic cells, 35,606 synthesized cells
equiv, rtl    PASS     6 of 6 each, with scan held off
crossings     PASS     22 of 22
placement     PASS     cell area 849,286 um2, utilization 54.0% with the tree and
                       repair buffers
slack         PASS     60 of 60; setup +0.285 ns (``func`` and ``mbist``, slow), hold
                       +0.012 ns (``mbist`` and ``shift``, fast)
clocks        PASS     18 of 18; clock-pin slew 98 ps at typical, port skew 0.609 ns
                       (``spi_sck``, limit 1.5 ns)
electrical    PASS     28 of 28; the 13 board-facing outputs at 10 pF against
                       tables to 15 pF
power         PASS     112.1 mW on the ``workload`` run at the fast corner, clock
                       network 17.6 mW
ir            PASS     VDD 1.22%, VSS 1.04% static drop, pads as the only sources
drc           PASS     3 of 3; 0 markers of the main rules and density
lvs           PASS     25 of 25, memories and pad cells as black boxes
routing       PASS     6 of 6; wire 4.42 m, 399,560 vias
goals         OPEN     6 of 8; power_mw 112.07 and clock_power_mw 17.63 over, both
                       listed in ``signoff/pending``
============  =======  ==============================================================

The worst hold slack, +0.012 ns, is on the path from the command FIFO's
write pointer (``write_gray_q[0]``, bus domain) to its first synchronizer
flop in the core domain, in the self-test and shift modes, where both
domains run on core_clk. The flow read that path about 0.04 ns more
optimistic than sign-off (layout notes, section 6.8). Release 1.1's worst
hold was +0.051 ns.

The project's own checks were run by the same ``make signoff``. Each first
ran its broken case. The scan flush (8 chains of 918 and 919 registers at
40 ns), the four-state reset check, the self-test runs with faults, the
pattern replays, the floorplan and scan targets, the bond map and the current
density (worst 0.259 of the limit, on a TopVia2 array of VDD) passed. The
clock target check stopped at its broken case, whose SPI level count (6)
no longer broke the bound of 6 that the plan derives. The case was raised
to 7 levels, and the check then failed it on all seven targets and passed
7 of 7 on the build of this run:

.. code-block:: text

   PASS core_clk buffers     1148                   at most 1300
   PASS core_clk skew        0.292 ns               at most 0.35 ns
   PASS core_clk insertion   1.584 ns               at most 1.60 ns
   PASS SRAM clock lead      0.621 to 0.950 ns      0.5 to 1.0 ns
   PASS bus_clk levels       5                      at most 6
   PASS spi_sck levels       6                      at most 6
   PASS hold buffers         1231                   at most 1800

3. Not run
==========

The kit's extra rule decks are left out, as in every run since release 1.0.
They ran once on the layout of release 1.1 and not on this one.
