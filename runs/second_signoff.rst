======================
Second sign-off run
======================

1. Run
======

The chip was rebuilt with ``make route`` from the RTL frozen in commit
10094ae, with the grid of commit ab33107 and the fill of commit 01c26ed,
and judged by ``make signoff JOBS=6 SIGNOFF_ARGS=--record``: a whole
``signoff run`` in the modes ``func``, ``mbist`` and ``shift`` at the slow,
typical and fast corners, then the project's own checks on the same build.
The command took 48 minutes on six threads and the own checks about a
minute. The run wrote
``runs/signoff.csv``. The kit's extra design rules were left out, as the
configuration gives.

2. Result
=========

The command ended as below. The only failing item is the ``spi_miso`` pad,
which stands in the pending list. It was answered after this run by the RTL
change of commit 3a43f6c (design specification, section 9).

.. code-block:: text

   SIGNOFF OPEN kilsyth (not signed off): 28 passed; open: electrical;
   not applicable: frozen, rebuilt, levels, faults, record
   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst
   u_pad_spi_miso/pad 1.025e+04 fF (at most 1e+04)

The checks and their main figures are listed below.

============  =======  ==============================================================
Check         Verdict  Figure
============  =======  ==============================================================
bench         PASS     17 of 17; lookups/s 508,388, lookup 263, write 520, self-test
                       17,930 cycles
coverage      PASS     lines 99.1%, branches 98.3%
mutants       PASS     26 of 30 drawn, 19 of 20 in control logic
gatesim       PASS     24 of 24, every run on the synthesized and the final netlist
size          PASS     34,401 logic cells, 35,623 synthesized cells
equiv, rtl    PASS     6 of 6 each, with scan held off
crossings     PASS     22 of 22
slack         PASS     60 of 60; setup +0.394 ns (``func``, slow), hold +0.063 ns
                       (``shift``, fast)
clocks        PASS     18 of 18
electrical    OPEN     19 of 28; ``spi_miso`` pad 10.25 pF against 10 pF tables
power         PASS     93.6 mW on the ``workload`` run
ir            PASS     VDD 0.97%, VSS 0.84% static drop, pads as the only sources
drc           PASS     0 markers of 591 rules and density; 687 Pad.fR markers where
                       a bond pad meets its pad cell are not counted
lvs           PASS     26 of 26, memories and pad cells as black boxes
routing       PASS     6 of 6
============  =======  ==============================================================

The project's own checks are listed below. Each first ran its broken case,
which failed as required, and then passed on the build.

=====================  =========================================================
Check                  Result
=====================  =========================================================
scan flush             8 chains of 918 and 919 registers at 40 ns, lengths as listed
four-state reset       control outputs low in reset and known after it,
                       ``spi_miso`` high impedance, no SRAM control pin unknown
self-test with faults  fault-free in 17,930 cycles; every class on every memory
                       reported at the expected first failing address
floorplan and scan     6 of 6 targets met, utilization 53.4%
current density        worst 0.985 of the limit (VSS Metal1), 0.767 on VDD
=====================  =========================================================

3. Changes since the first run
==============================

The first run failed on the reclaim run of the bench, on the bus-input
crossings and on density, and its grid had not been held to the current
limits. The
table below gives the figures before and after.

========================  ===================  ===================
Figure                    signoff-1 (a12347e)  signoff-2 (01c26ed)
========================  ===================  ===================
bench                     16 of 17             17 of 17
gatesim                   22 of 24             24 of 24
mutants                   not run              26 of 30
crossings                 20 of 21             22 of 22
Activ, GatPoly density    31.5%, 10.2%         38.6%, 18.8%
Metal1 current, VSS       1.12 of the limit    0.985 of the limit
static drop VDD, VSS      1.06%, 0.97%         0.97%, 0.84%
setup, hold slack         +0.17, +0.05 ns      +0.39, +0.06 ns
DRC                       not finished         0 markers
========================  ===================  ===================

The reclaim fault was fixed in the RTL (commit 10094ae), the crossings by a
listed entry for the bus inputs in ``func``, the density by the project's
own fill (``runs/fill_density.rst``) and the current by pairing each VSS
strap with its VDD strap (commit ab33107). The setup slack rose from
+0.17 to +0.39 ns with the new netlist, and stays above zero at every corner.

4. Not checked
==============

The kit's extra design rules were not run. The current density margin of
1.5% on the VSS rails near the east core ring rests on the typical-corner
power of the ``workload`` run, and on judging the pieces that the IR solver
threads through the cells' supply-pin fingers on the rail's width (layout
notes, section 8.1). The own simulations use zero-delay cell
models.
