==========================
Clock tree of release 1.2
==========================

1. Runs
=======

The clock tree of release 1.2 was designed in a series of trial layouts,
each started from the legalized database of the release 1.1 flow (same RTL,
floorplan, spare cells and placement) and run through the tree, global
routing, detailed routing, the ECO rounds and the finish stage, four
threads each. ``make route-figures`` gave the cells, the clock trees on
extracted wires at the slow corner, and the slack through the stages. Some
trials were also judged by ``signoff run --only`` with their own output
folder: slack, clocks and electrical, power, and equivalence, RTL,
structure and crossings. Trials ct-A to ct-N ran from working copies of the
flow on commit c0040e8, ct-O is commit ff5d3cd, and ct-P to ct-T2 are
commit ff5d3cd with the settings named below given on the make command
line.

2. Trials
=========

The trials and their figures are listed below. Buffers and levels are those
of core_clk, the tree branch to the SRAMs included. Skew and insertion (pad
output to register mean) are at the slow corner with the flow's extraction,
and the lead is the register mean less each SRAM clock pin's arrival. Power
is the workload power at the fast corner, total and clock network, where
``signoff run --only power`` judged the trial.

.. list-table::
   :header-rows: 1
   :widths: 8 40 7 7 7 11 7 9 10

   * - Trial
     - Change
     - Buffers
     - Skew ns
     - Insert. ns
     - Lead ns
     - Hold buffers
     - Cell area um2
     - Power mW
   * - release 1.1
     - stock tree, cluster size 8
     - 1,920
     - 0.530
     - 1.869
     - 0.615-0.865
     - 3,666
     - 884,418
     - 116.4 / 21.9
   * - ct-A
     - planned cells, clusters of 8 within 80 um, repeaters every 400 um,
       leaf slew 0.15 ns, clock nets on Metal4 and Metal5
     - 1,532
     - 0.265
     - 1.826
     - 0.744-0.789
     - 4,254
     - 893,806
     - --
   * - ct-B
     - inner cells of 8 or 16, repeaters every 1,000 um, clusters within
       150 um; SRAM branch buffer beside its tap; hold margin 0.05 ns, 0.1 ns
       at the SRAM inputs
     - 1,169
     - 0.406
     - 1.752
     - 0.492-1.145
     - 2,770
     - 863,521
     - --
   * - ct-C
     - as ct-B, cluster diameter unbounded
     - 1,171
     - 0.316
     - 1.731
     - 0.707-0.947
     - 2,234
     - 860,762
     - --
   * - ct-D
     - clusters within 300 um, lead aim 0.9 ns
     - 1,162
     - 0.313
     - 1.598
     - 0.581-1.042
     - 2,149
     - 862,566
     - --
   * - ct-E
     - as ct-C, SRAM margin 0.07 ns
     - 1,171
     - 0.357
     - 1.650
     - 0.731-1.110
     - 1,193
     - 848,944
     - --
   * - ct-H
     - SRAM branch with repeaters, reach 2,000 um, lead aim 0.8 ns
     - 1,167
     - 0.369
     - 1.595
     - 0.823-1.004
     - 2,023
     - 862,754
     - --
   * - ct-I
     - no hold repair at the tree, one margin of 0.05 ns
     - 1,167
     - 0.358
     - 1.594
     - 0.739-0.990
     - 2,428
     - 858,392
     - --
   * - ct-L
     - twelve tap nets and two buffer sizes tried, the pad's net allowed,
       ECO round in shift mode
     - 1,168
     - 0.356
     - 1.593
     - 0.821-1.003
     - 2,372
     - 857,444
     - --
   * - ct-M
     - margin carried as clock uncertainty, repairs at -0.001 ns
     - 1,165
     - 0.362
     - 1.600
     - 0.825-1.112
     - 936
     - 846,600
     - --
   * - ct-N
     - lead aim 0.85 ns
     - 1,167
     - 0.313
     - 1.603
     - 0.934-1.132
     - 439
     - 841,876
     - 114.7 / 20.2
   * - ct-O
     - clock gates copied by region, lead aim 0.7 ns (commit ff5d3cd)
     - 1,151
     - 0.262
     - 1.556
     - 0.723-0.921
     - 1,323
     - 853,034
     - 114.6 / 20.2
   * - ct-P
     - leaves of buffers of 2, leaf slew 0.2 ns
     - 1,289
     - 0.356
     - 1.628
     - 0.785-0.903
     - 1,192
     - 850,221
     - 112.6 / 18.2
   * - ct-P2
     - as ct-P, inner cells of 4 allowed
     - 1,285
     - 0.307
     - 1.775
     - 0.757-0.934
     - 1,452
     - 848,689
     - 111.5 / 17.1
   * - ct-Q
     - leaves of 2 or 4 by load, leaf slew 0.2 ns
     - 1,148
     - 0.331
     - 1.602
     - 0.635-0.939
     - 1,327
     - 847,571
     - 112.3 / 17.9
   * - ct-R
     - as ct-Q, leaf slew 0.18 ns
     - 1,261
     - 0.314
     - 1.571
     - 0.779-0.902
     - 1,420
     - 848,302
     - 113.0 / 18.5
   * - ct-S1
     - as ct-Q, the tree builder's double spacing on every level
     - 1,148
     - 0.298
     - 1.582
     - 0.617-0.929
     - 1,389
     - 850,943
     - 112.2 / 17.7
   * - ct-S2
     - as ct-Q, double spacing on every clock net
     - 1,148
     - 0.292
     - 1.584
     - 0.621-0.950
     - 1,231
     - 849,204
     - 112.1 / 17.6
   * - ct-T
     - as ct-S2, SRAM branches of buffers of 8 only, triple spacing
     - 1,148
     - 0.425
     - 1.575
     - 0.710-0.934
     - 1,653
     - 855,578
     - 112.0 / 17.5
   * - ct-T2
     - as ct-S2, SRAM branches of buffers of 8 only
     - 1,148
     - 0.415
     - 1.575
     - 0.714-0.932
     - 1,650
     - 855,617
     - 112.0 / 17.6

Trials ct-F, ct-G, ct-J and ct-K are left out of the table. Ct-F limited the
SRAM branch to taps within 600 um, which left five leads outside the window
(0.17 ns at worst). Ct-G kept the reach at 1,200 um and still left lane 0 at
0.44 ns on placement estimates. Ct-J added the ECO round in shift mode to
ct-I, which took 68 hold buffers. Ct-K tried twelve tap nets and two buffer
sizes and read a skew of 0.457 ns, set by one gated branch of lane 0.

Trial ct-S2 is the flow of commit da2b524. The release build of that commit
from a clean checkout (signoff-5) gave the same layout.

3. Diagnosis
============

The first trial, ct-A, already held the skew at 0.265 ns once the clock nets
were kept to Metal4 and Metal5. In release 1.1 the clock was routed on Metal2
to Metal5, and its branches to the south channels came out up to 0.5 ns late
against the placement estimates that the tree was balanced on. The stock
settings also made ct-A deep (12 levels): repeaters every 400 um added levels
that a spacing of 1,000 um did not need, and clusters held to 80 um left many
leaves with one to five loads. Inner cells of 8 or 16 (ct-B) cut the tree to
8 or 9 levels and 1,170 buffers.

In release 1.1 the SRAM branch buffer stood at the SRAM and its input wire,
up to 1,200 um long, loaded nets high in the tree, which delayed the
registers below them by up to 0.2 ns after the branch was built. From ct-B
on, the branch starts beside the driver of its tap net. The southern SRAMs
then found no tap early enough within reach (ct-F, ct-G), so from ct-H the
branch carries repeaters, may reach 2,000 um, and may start from the pad's
own net (ct-L). The leads read 0.1 to 0.25 ns larger once routed and
extracted than on placement estimates, the more so the longer the branch,
and ct-N with an aim of 0.85 ns ended with leads up to 1.13 ns. The aim is
now 0.7 ns.

Hold buffers stayed at 2,000 to 2,800 from ct-B to ct-L. The ECO log of ct-L
shows why: its hold repair reached a worst slack of 0.038 ns over the margin
after 518 buffers and went on to 1,402, padding endpoints that met the
margin narrowly. The log lines are kept among the tools' log excerpts
(``tools/runs.rst``).

The router's repair stops that padding only with a margin just under zero.
From ct-M the 0.05 ns margin is therefore carried as extra hold uncertainty
on every clock, which only the flow reads, and the repairs run at -0.001 ns.
Hold buffers fell from 2,372 to 936 at the same leads. Ct-E had given the
SRAM inputs a margin of their own as hold uncertainty on their clock pins,
which replaced the clock's 0.05 ns there instead of adding to it. That
mechanism was dropped.

The skew then sat at 0.31 to 0.46 ns, set each time by a different gated
branch. The 270 registers behind each lane's clock gate are spread over the
logic region and up to three lane channels, and a gated branch that crosses a
bank row must go round it on Metal4. The estimates do not see the detour, so
such a branch came out 0.1 to 0.2 ns late (lane 4 in ct-L, lane 0 in ct-K).
Ct-O copies each gate into every region that holds more than 16 of its
registers, and its skew fell to 0.262 ns. A sign-off run of ct-O with its
own output folder passed the equivalence, RTL, structure and crossings
checks with the copies.

Ct-O met every clock tree target but drew 114.6 mW, 20.2 of them in the
clock network (release 1.1: 116.4 and 21.9). Of the clock network's power
at the fast corner, the leaf buffers of 4 took 5.7 mW internally and 7.4 mW
in switching, 5.4 mW of it the 7,383 register clock pins, and the inner
buffers about 6 mW. Leaves of buffers of 2 (ct-P) saved 2 mW but slowed the
tree past 1.6 ns, and inner cells of 4 as well (ct-P2) met both power goals
at an insertion of 1.775 ns. Leaves sized by load between 2 and 4 at a slew
of 0.2 ns (ct-Q) kept the insertion at 1.602 ns, and double spacing on every
clock net (ct-S2) took it to 1.584 ns and the clock network to 17.6 mW. SRAM
branches of buffers of 8 alone (ct-T, ct-T2) saved a further 0.07 mW but let
one gated branch of lane 1 come out 0.26 ns late. The power goals remain
0.07 mW (total) and 0.12 mW (clock network) over in ct-S2, and stand as open
items.

4. Before and after
===================

The table below sets ct-S2, the flow of release 1.2, against release 1.1 on
the same placement.

===========================================  ============  ============
Figure                                       Release 1.1   ct-S2
===========================================  ============  ============
core_clk buffers, SRAM branch included       1,920         1,148
core_clk skew, slow, flow's extraction       0.530 ns      0.292 ns
core_clk insertion, pad output to mean       1.869 ns      1.584 ns
SRAM lead                                    0.615-0.865   0.621-0.950
bus_clk and spi_sck levels                   6 and 6       5 and 6
hold buffers                                 3,666         1,231
setup repair buffers                         6,235         6,160
cell area                                    884,418 um2   849,204 um2
workload power, fast corner                  116.4 mW      112.1 mW
clock network power, fast corner             21.9 mW       17.6 mW
===========================================  ============  ============

5. Not done or unchecked
========================

The power goals are missed by 0.07 and 0.12 mW. The trials were judged on
the flow's extraction, and only ct-E, ct-O, ct-Q and the signoff-5 build by
the sign-off command's slack and clock checks. The tree builder's own rule for
joining leaves (in pairs up to the root) was not changed, and a hand-built
top of the tree with fanouts of 8, which would cut the levels from 9 to
about 6, was not tried. In the self-test and shift modes the flow reads the
paths between the bus and core domains about 0.04 ns more optimistic than
sign-off, so they end with the least hold slack of the chip.
