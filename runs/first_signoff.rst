=====================
First sign-off run
=====================

1. Run
======

The chip was built from a clean clone of commit a12347e with ``make route``
(synthesis, floorplan, placement, clock tree, routing, ECO, seal ring, fill and
GDS in 13 minutes on six threads) and judged by a whole
``signoff run signoff/kilsyth.toml`` on eight threads, in every mode and
corner. The RTL of that commit still had the sustained-miss fault that the
reclaim run of the bench shows. It was fixed in commit 10094ae, after the
layout had been built, so the run below judges the older RTL.

2. Result
=========

The checks that finished are listed below with their verdicts.

============  =======  ==============================================================
Check         Verdict  Figure or failing item
============  =======  ==============================================================
lock          PASS     2 of 2
design        PASS     14 of 14
size          PASS     34,451 logic cells against 96,000 allowed
structure     PASS     7 of 7, the two lockup latches listed
bench         OPEN     16 of 17, the reclaim run (sustained misses)
coverage      ERROR    cannot run while the reclaim run fails
mutants       OPEN     cannot run while the reclaim run fails
gatesim       FAIL     22 of 24, the reclaim run on both netlists, from every start
equiv         PASS     6 of 6, with scan held off
rtl           PASS     6 of 6
crossings     FAIL     20 of 21, 318 crossings from the bus inputs in ``func`` unlisted
placement     PASS     3 of 3
macros        PASS     15 of 15
grid          PASS     11 of 11
routing       PASS     6 of 6, no router marker
antenna       PASS     1 of 1 (pads and bond pads have no antenna values)
power         PASS     92.2 mW on the ``workload`` run at 7.5 ns
ir            PASS     VDD 1.06%, VSS 0.97% static drop, pads as the only sources
lvs           PASS     26 of 26, memories and pad cells as black boxes
parasitics    PASS     3 of 3
corners       PASS     15 of 15
slack         PASS     60 of 60, setup +0.169 ns (``func``, slow), hold
                       +0.053 ns (``shift``, fast)
clocks        PASS     18 of 18
electrical    FAIL     19 of 28, the ``spi_miso`` pad at 10.25 pF against 10 pF tables
sdc           PASS     31 of 31
constrained   PASS     26 of 26
exceptions    PASS     3 of 3
============  =======  ==============================================================

The crossing failure comes from the constraints of the ``func`` mode. The
paths from the bus inputs into the scan inputs of the chain heads are bounded
by a maximum delay, and sign-off then takes the bus inputs for asynchronous
ones, which no entry covered. An entry with the reason was added in commit
b7eddc6. The ``spi_miso`` load cannot be met by any three-state pad of the kit
and stands open in the pending list.

3. Not finished or not run
==========================

The DRC deck, with the density rules and the kit's extra rules, had not ended
when this record was written, so the run gave no verdict and no ``record``
figures. The density rules failed on an earlier GDS of the same flow (Activ
31.5%, GatPoly 10.2% and Metal2 34.7% against minimums of 35%, 15% and 35%), as
the routing record gives. The deck ended after this record was written and
failed on the same three densities (Activ 31.53%, GatPoly 10.19%, Metal2
34.82%) and on 25 windows of 800 um, as the record "Fill for the density
rules" gives. Of the kit's six extra decks, three ended with no marker and
three had not ended. The scan shift simulation, the four-state reset
check, self-test fault injection on the routed netlist and the current density
check, which the project's own scripts must make, do not exist yet.
