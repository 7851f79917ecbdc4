====================
Fourth sign-off run
====================

1. Run
======

Signoff-4 is the closing run of commit d47b5ae, the first layout with spare
cells. A fresh clone was built with an empty build folder under
``/var/cache`` and judged by ``make signoff JOBS=6 SIGNOFF_ARGS=--record``:
synthesis, the layout flow to the filled GDS, the hand-off views, a whole
``signoff run`` in the modes ``func``, ``mbist`` and ``shift`` at the slow,
typical and fast corners, and then the project's own checks on the same
build. The make run took 63 minutes on a machine shared with the extra rule
decks of section 4 and a second layout build, and the command 60 of them.
The run wrote ``runs/signoff.csv``.

The clone had no copy of the locked limits beside it, so the command's
``lock`` check printed N/A. It was run alone on the same clone once the
locked limits were placed beside it, and passed 2 of 2 items.

2. Result
=========

The command ended as below, and ``make`` returned 0, so every own check
passed as well.

.. code-block:: text

   SIGNOFF PASS kilsyth: 28 passed; not applicable: lock, frozen, rebuilt,
   levels, faults, record

The checks and their main figures are listed below.

============  =======  ==============================================================
Check         Verdict  Figure
============  =======  ==============================================================
bench         PASS     17 of 17; lookups/s 508,388, lookup 263, write 520, self-test
                       17,930 cycles
coverage      PASS     lines 99.3%, branches 98.4%
mutants       PASS     29 of 30 drawn, 19 of 20 in control logic
gatesim       PASS     24 of 24
size          PASS     34,134 logic cells, 35,606 synthesized cells
equiv, rtl    PASS     6 of 6 each, with scan held off
crossings     PASS     22 of 22
placement     PASS     cell area 884,418 um2, utilization 55.1% with the tree and
                       repair buffers
slack         PASS     60 of 60; setup +0.238 ns (``func`` and ``mbist``, slow), hold
                       +0.051 ns (``shift``, fast)
clocks        PASS     18 of 18; clock skew 0.717 ns, port skew 0.509 ns
electrical    PASS     28 of 28; the 13 board-facing outputs at 10 pF against
                       tables to 15 pF
power         PASS     116.4 mW on the ``workload`` run at the fast corner
ir            PASS     VDD 1.27%, VSS 1.13% static drop, pads as the only sources
drc           PASS     0 markers of the main rules and density; 687 Pad.fR markers
                       where a bond pad meets its pad cell are not counted
lvs           PASS     25 of 25, memories and pad cells as black boxes
routing       PASS     6 of 6; wire 4.39 m, 401,094 vias
goals         PASS     5 of 5, die area 6,075,240 um2 among them
============  =======  ==============================================================

The mutant check names two survivors, as below. Both are explained in the
run record "Random two-state start and surviving mutants", sections 2 and 3.

.. code-block:: text

   survivor 30 (all): rtl/compare_lane.sv:261: u_core.u_engine.g_lane[5].u_lane.desc3_q[45] inverted
   survivor 96 (control): rtl/reg_file.sv:127: u_core.u_regs.pending inverted as the condition of 'if (pending) begin'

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
floorplan and scan     7 of 7 targets met, utilization 53.4%; 60 spare groups,
                       720 spare cells, largest distance to a group 148.1 um
bond map               the table of the integration notes matches the layout
current density        worst 0.269 of the limit (VDD TopVia2); Metal1 0.201 (VDD)
                       and 0.176 (VSS)
=====================  =========================================================

3. Changes since signoff-3
==========================

Signoff-3 judged release 1.0. The layout has since gained 60 groups of
spare cells (layout notes, section 1.6), and the testbench a self-test run
with faulty memory models, the random two-state start and the register-write
test of the reclaim run. The RTL, constraints and limits did not change.
The table below gives the figures of both runs.

==========================  ===================  ===================
Figure                      signoff-3 (6ebe744)  signoff-4 (d47b5ae)
==========================  ===================  ===================
verdict                     PASS, 29 passed      PASS, 28 passed, lock
                                                 passed alone
mutants, drawn              26 of 30             29 of 30
mutants, control            19 of 20             19 of 20
coverage, lines, branches   99.1%, 98.3%         99.3%, 98.4%
cell area                   861,312 um2          884,418 um2
setup, hold slack           +0.365, +0.071 ns    +0.238, +0.051 ns
power                       115.8 mW             116.4 mW
static drop VDD, VSS        1.24%, 1.09%         1.27%, 1.13%
current density, worst      0.268                0.269
wire                        4.44 m               4.39 m
==========================  ===================  ===================

The cell area grew by 23,106 um2, of which the spares and their ties take
18,725 um2. The tree builder made 2,011 clock buffers against 1,332 in
release 1.0 and grouped the same 6,961 registers of core_clk into smaller
leaf clusters (most leaves drive 4 or 5 registers, against 7 or 8), while
hold repair inserted 3,666 buffers against 4,260. The spare groups change
the placement around them, and they are the only change to the layout's
inputs, but why the clusters shrank so much was not found. The slack fell
by 0.127 ns at setup and 0.020 ns at hold and stays positive in every mode
and corner.

4. Extra design rules
=====================

The kit's extra rule decks were started on the GDS of this build, with the
deck of the n-well rules given about five hours. The outcome is recorded
in the run record "Release 1.1 run", section 4.

5. Not checked
==============

The own gate-level simulations use zero-delay cell models, and scan capture
is not simulated. The current density is static, from the workload's mean
power. No metal-only fix has been made with the spare cells.
