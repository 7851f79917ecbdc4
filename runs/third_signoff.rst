===================
Third sign-off run
===================

1. Run
======

Signoff-3 is the closing run of commit 6ebe744. A fresh clone was built
with an empty build folder under ``/var/cache`` and judged by
``make signoff JOBS=6 SIGNOFF_ARGS=--record``: synthesis, the layout flow to
the filled GDS, the hand-off views, a whole ``signoff run`` in the modes
``func``, ``mbist`` and ``shift`` at the slow, typical and fast corners, and
then the project's own checks on the same build. The make run took 61
minutes on a machine shared with other runs, and the command 43 of them.
The run wrote ``runs/signoff.csv``. The kit's extra design rules were left
out, as the configuration gives, and were run once on their own (section 4).

2. Result
=========

The command ended as below, and ``make`` returned 0, so every own check
passed as well.

.. code-block:: text

   SIGNOFF PASS kilsyth: 29 passed; not applicable: frozen, rebuilt,
   levels, faults, record

The checks and their main figures are listed below.

============  =======  ==============================================================
Check         Verdict  Figure
============  =======  ==============================================================
bench         PASS     17 of 17; lookups/s 508,388, lookup 263, write 520, self-test
                       17,930 cycles
coverage      PASS     lines 99.1%, branches 98.3%
mutants       PASS     26 of 30 drawn, 19 of 20 in control logic
gatesim       PASS     24 of 24, from three random seeds and all ones
size          PASS     34,134 logic cells, 35,606 synthesized cells
equiv, rtl    PASS     6 of 6 each, with scan held off
crossings     PASS     22 of 22
slack         PASS     60 of 60; setup +0.365 ns (``func``, slow), hold +0.071 ns
                       (``shift``, fast)
clocks        PASS     18 of 18
electrical    PASS     28 of 28; the 13 board-facing outputs at 10 pF against
                       tables to 15 pF
power         PASS     115.8 mW on the ``workload`` run at the fast corner
ir            PASS     VDD 1.24%, VSS 1.09% static drop, pads as the only sources
drc           PASS     0 markers of 591 rules and density; 687 Pad.fR markers where
                       a bond pad meets its pad cell are not counted
lvs           PASS     25 of 25, memories and pad cells as black boxes
routing       PASS     6 of 6
goals         PASS     5 of 5, die area 6,075,240 um2 among them
============  =======  ==============================================================

The project's own checks are listed below. Each first ran its broken case,
which failed as required, and then passed on the build.

=====================  =========================================================
Check                  Result
=====================  =========================================================
scan flush             8 chains of 918 and 919 registers at 40 ns, lengths as
                       listed
four-state reset       control outputs low in reset and known after it,
                       ``spi_miso`` low throughout, no SRAM control pin unknown
self-test with faults  fault-free in 17,930 cycles; every class on every memory
                       reported at the expected first failing address
tester pattern         21,602 cycles, replay without mismatch; the flipped copy
                       fails at cycle 18,786 alone; the faulted replay reports
                       all ten memories at their first failing addresses
floorplan and scan     6 of 6 targets met, utilization 53.3%
bond map               the table of the integration notes matches the layout
current density        worst 0.268 of the limit (VDD TopVia2); Metal1 0.174 (VDD)
                       and 0.178 (VSS)
=====================  =========================================================

3. Changes since signoff-2
==========================

Signoff-2 was open on the ``spi_miso`` pad alone. The table below gives the
figures before and after.

========================  ===================  ===================
Figure                    signoff-2 (01c26ed)  signoff-3 (6ebe744)
========================  ===================  ===================
verdict                   OPEN, 28 passed      PASS, 29 passed
electrical                19 of 28             28 of 28
power corner              typical, 93.6 mW     fast, 115.8 mW
static drop VDD, VSS      0.97%, 0.84%         1.24%, 1.09%
Metal1 current, worst     0.985 (typical)      0.178 (fast)
setup, hold slack         +0.39, +0.06 ns      +0.37, +0.07 ns
logic cells               34,401               34,134
LVS items                 26 of 26             25 of 25
own checks                5                    7
========================  ===================  ===================

The pad was answered by the push-pull ``spi_miso`` of commits 3a43f6c and
70b086a. The current density is now judged at the fast corner, where the
old grid failed at 1.127 of the Metal1 limit, and the rails were cut from
the core ring (record "Grid current density at the fast corner"). The ECO
reads each corner at sign-off's RC and repairs setup to 0.1 ns (record "ECO
timing at the sign-off RC"). The tester pattern and the bond map are new own
checks. LVS has one item fewer because the three-state pad cell is gone.

4. Extra design rules
=====================

The kit's extra rule decks were run once on their own with
``signoff run --only drc`` and a configuration that differs from the
project's in ``extra_rules = true`` and ``patience = 12``, on the GDS of
route-13. That GDS was streamed from a final DEF equal to signoff-3's, and
its records equal signoff-3's apart from the stream's date stamps. The run
started at 02:22 and was read at 05:51, after 3 hours 29 minutes. The decks
and their outcome are listed below.

=====================  ====================  ================================
Deck                   Rules                 Outcome
=====================  ====================  ================================
main, front and back   591 rules             0 markers; 687 Pad.fR markers
                                             inside the pad cells, not counted
density                density rules         0 markers
extra 1, 2, 3          LU.a, LU.d, LU.d1     0 markers, 23 to 25 minutes each
extra 5                M1.c and on           0 markers, 15 minutes
extra 4                LU.c, LU.c1           0 markers, 2 hours 35 minutes
extra 0                NW.a and on (wells)   not ended after 3 hours 20
                                             minutes
=====================  ====================  ================================

The extra deck of the n-well rules had not ended when this record was
written, so those rules stand unchecked on this layout. The other five extra
decks found nothing.

5. Not checked
==============

The own gate-level simulations use zero-delay cell models, and scan capture
is not simulated. The chip testbench fails on the RTL from a random
two-state start in Verilator, because a clear that is already asserted at
time 0 never acts in a two-state simulator. The four-state runs and the
sign-off command's netlist runs from random seeds pass. The current density
is static, from the workload's mean power.
