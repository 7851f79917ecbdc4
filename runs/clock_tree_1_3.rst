=============================
Clock tree of release 1.3
=============================

1. Trials
=========

The placed clock tree of the layout notes, section 6, was built in trial
layouts from the legalized database of release 1.2, each to the final
database and the route figures (``make finish route-figures`` in a working
copy). The figures below are those of the route figures report, at the slow
corner with extracted wires and the technology LEF's via resistance, so
release 1.2 reads 1.663 ns of insertion and 0.305 ns of skew by the same
measure (1.584 ns and 0.292 ns with the flow's former via values).

=====  ======================================================  =========  =======  ==========  ========  ====
Trial  Change                                                  Insertion  Skew     SRAM lead   Hold      Area
                                                               (ns)       (ns)     (ns)        buffers   (um2)
=====  ======================================================  =========  =======  ==========  ========  ====
b7     hand-placed roots, repeaters, regions, taps, leaves;    1.583      0.627    0.41-0.80   1,394     --
       gates on trunks with taps
b12    pad buffers, one root per region, mouth repeaters       1.523      0.627    0.49-0.80   1,315     --
b15    no mouth repeaters, bus and SPI trees placed            1.360      0.672    0.34-0.68   1,733     --
b16    branch ranking by wire delay                            1.407      0.558    0.65-0.87   1,571     --
b20    gates moved between nets by arrival                     1.475      0.759    0.62-0.86   1,355     --
b21    pad buffer as the pad's only load                       1.571      0.660    0.62-0.94   1,862     --
b22    roots sized in place of region buffers, all gates on    1.497      0.569    0.63-0.91   1,167     838,441
       trunks
b24    b22 with balance again at global routing and channel    1.603      0.512    0.46-1.01   1,271     --
       roots above the corridor
b25    b22 with channel roots above the corridor (commit       1.500      0.386    0.36-0.90   1,291     --
       36de970)
=====  ======================================================  =========  =======  ==========  ========  ====

2. Causes found
===============

The routed trunk to lane channel 0 of b22 was 3,053 um long against a
half-perimeter of 1,828 um. From the pad it went round the free map, over
which Metal4 is blocked, and its region came out 0.39 ns after the mean.
Placing the channel roots above the corridor between the free map and the
bank column (b25) took the skew from 0.569 to 0.386 ns.

The placement estimates underrate the routed trunks by 0.1 to 0.3 ns, so a
balance on them leaves the routed skew at 0.39 to 0.76 ns. Balancing again
on the global routes (b24) raised every region to the latest one and the
insertion to 1.603 ns.

The pad cell's output slew was 0.49 ns with six buffers of 16 on its net.
Making one buffer its only load (b21) sped the pad net by 0.11 ns but did
not shorten the insertion.

The bus-to-core synchronizer paths of the self-test and shift modes read
0.036 to 0.048 ns optimistic in the ECO of release 1.2 because the flow left
the via layers at a tenth of the LEF's resistance. The number of corners in
the session made no difference (0.1 ps). The ECO and the route figures now
set the LEF's values before they extract.

Power recovery in the ECO's functional round took 5,460 um2 of cells off in
b12 (799,904 to 794,444 um2 of cells not held), and 3,554 um2 at the tree
stage in b8.

3. Sign-off run of commit 36de970
=================================

The whole sign-off run from a clean checkout of commit 36de970 ended as
below.

.. code-block:: text

   SIGNOFF FAIL kilsyth (not signed off): 18 passed; failed: gatesim, equiv,
   rtl, structure, crossings, power, ir, parasitics, slack, goals

The netlist could not be read: the placed clock buffers gave their output
nets their own instance names (``clock_pad``), which Verilog does not
allow, so every check that reads ``final.v`` stopped. The nets are now
named with a ``_clock`` suffix. Every own gate-level check passed on the
same netlist: the scan shift through all eight chains, the four-state reset
check and the self-test with injected memory faults. Their broken cases
(a bypassed and an inverted chain link, two resets tied off, a wrong
expectation) failed as they must. Only the clock target check and the
current density check, which reads the sign-off run's IR currents, failed.

4. Sign-off run of commit 26fab14
=================================

Signoff-7 rebuilt commit 26fab14 from a clean checkout and ended as below.

.. code-block:: text

   SIGNOFF FAIL kilsyth (not signed off): 26 passed; failed: clocks, goals

The goals failed only on the two pending power rows, under which nothing
failed any more: workload power 111.06 mW and clock network power
16.66 mW. The clock check failed on one clock pin at the typical corner.

.. code-block:: text

   fail slew/func/typ_1p20V_25C: 155.66 ps (at most 150),
   u_core.u_engine.g_lane[1].u_lane.extend4_q$_DFF_PN0_/CLK; 1 of 7383 pins over

That register's leaf, ``clock_tap_91_leaf_7``, a buffer of 4, drives eight
registers, seven within 130 um and one 220 um away, about 370 um of pins in
all. It reached 0.248 ns at the slow corner with sign-off's parasitics, and
the next two leaves 0.232 and 0.217 ns. The ECO's functional round now
upsizes every buffer that drives register clock pins slower than 0.21 ns at
the slow corner (``ECO_CLOCK_SLEW``, from the ratio of 1.59 between the slow
and typical slews on that net). In signoff-8 it made those three leaves
buffers of 8, and the routed skew fell from 0.386 to 0.323 ns, because they
had been the latest leaves.

5. Robustness on a second placement
===================================

The tree stage of the flow was run on the legalized database of release 1.0
(commit 34c6616, the same RTL with the placement of that release), and its
result compared with this release's tree stage on placement estimates at
the slow corner.

==============================  ===========  ===========  ===========
Figure                          This         Release 1.0  Release 1.0
                                release      placement    placement,
                                                          multiplexer
                                                          fix
==============================  ===========  ===========  ===========
core_clk buffers                1,075        1,086        1,086
levels                          6            6            6
mean insertion (ns)             1.390        1.451        1.452
skew (ns)                       0.260        0.374        0.339
==============================  ===========  ===========  ===========

The buffers agree within 1%, inside the 5% asked for, but the skew does not
agree within 0.05 ns. On the release 1.0 placement the SPI multiplexer was
moved onto the trunk of one region after the balance, and that region's taps
came out 0.126 ns later than the balance had fitted them, against 0.05 to
0.07 ns for the others. The multiplexers now hang only on the pad buffer
and root buffer nets (commit 1d48808), which leaves this release's tree as
it was (both already hung there) and brought the release 1.0 skew to
0.339 ns. The rest of the difference comes from the gated taps of 8 to 10
registers, which stay early even at the largest tap size (1.74 ns against a
target of 1.87 ns), and from a wider spread inside the taps of the release
1.0 placement (up to 0.12 ns). Neither was pursued further, so the
robustness requirement on skew is not met.

6. Hold at the bus-to-core synchronizers
========================================

The fifteen synchronizer inputs between the bus and core domains were timed
at the fast corner in the self-test mode, with the constraints' own hold
uncertainty, once as the flow sees them after its last ECO round (its
database and extraction, both corners loaded) and once as sign-off sees
them (the final database with sign-off's fast-corner SPEF, one corner).
Release 1.2 is the build of signoff-5 and release 1.3 that of signoff-8.
The shift mode gave the same figures to 0.1 ps. The table lists slacks in
ns, with the flow's figure less sign-off's as the difference.

==============================  ===========  ===========  ===========  ===========  ===========  ===========
Endpoint                        Flow         Sign-off     Difference   Flow         Sign-off     Difference
                                1.2          1.2          1.2          1.3          1.3          1.3
==============================  ===========  ===========  ===========  ===========  ===========  ===========
u_hit_list.g_read_sync[7]       +0.0598      +0.0133      +0.0465      +0.0855      +0.0819      +0.0036
u_hit_list.g_read_sync[2]       +0.0645      +0.0173      +0.0472      +0.0745      +0.0698      +0.0047
u_hit_list.g_read_sync[4]       +0.0646      +0.0182      +0.0464      +0.0788      +0.0755      +0.0033
u_hit_list.g_read_sync[3]       +0.0734      +0.0266      +0.0468      +0.0781      +0.0741      +0.0040
u_hit_list.g_read_sync[8]       +0.0781      +0.0307      +0.0474      +0.0579      +0.0548      +0.0031
u_cmd_fifo.g_write_sync[2]      +0.0677      +0.0308      +0.0369      +0.0839      +0.0802      +0.0037
u_cmd_fifo.g_write_sync[1]      +0.0725      +0.0364      +0.0361      +0.0588      +0.0551      +0.0037
u_hit_list.g_read_sync[5]       +0.0853      +0.0387      +0.0466      +0.0728      +0.0694      +0.0034
u_cmd_fifo.g_write_sync[0]      +0.0774      +0.0405      +0.0369      +0.0600      +0.0562      +0.0038
u_hit_list.g_read_sync[6]       +0.0887      +0.0411      +0.0476      +0.0832      +0.0801      +0.0031
u_hit_list.g_read_sync[0]       +0.1037      +0.0518      +0.0519      +0.0948      +0.0886      +0.0062
u_hit_list.g_read_sync[1]       +0.1117      +0.0643      +0.0474      +0.0889      +0.0840      +0.0049
u_cmd_fifo.g_read_sync[2]       +0.0907      +0.1139      -0.0232      +0.0903      +0.0928      -0.0025
u_cmd_fifo.g_read_sync[1]       +0.0989      +0.1214      -0.0225      +0.0709      +0.0741      -0.0032
u_cmd_fifo.g_read_sync[0]       +0.1030      +0.1254      -0.0224      +0.0948      +0.0970      -0.0022
==============================  ===========  ===========  ===========  ===========  ===========  ===========

Before the extraction took the LEF's via resistance, the flow read the
bus-to-core paths (``u_hit_list.g_read_sync``, ``u_cmd_fifo.g_write_sync``)
0.036 to 0.052 ns more optimistic than sign-off, and the core-to-bus paths
of the command FIFO 0.022 ns more pessimistic. Now the flow stands within
0.002 to 0.006 ns of sign-off on every one. The remainder comes from the
pad nets, which sign-off leaves without parasitics. The worst hold slack of
these paths at sign-off rose from +0.0133 to +0.0548 ns. The scripts of
these sessions were not kept. ``make hold-correlation`` now remakes the
release 1.3 columns from a routed build and the sign-off run that read it
(``flow/hold_correlation.tcl``), and on the rebuild of release 1.3 in the
release 1.4 work it gave every one of the 45 figures above to 0.0001 ns.
It sorts the rows by the sign-off slack of its own build.

7. Power recovery
=================

At the tree stage the recovery found no change that kept the slack and
saved area, and left the database as it was (778,425 um2 of cells not held,
before and after). In the ECO's functional round of signoff-8 it took the
cells that are not held from 796,658 to 791,278 um2, a saving of
5,380 um2, with setup repaired to the round's margin of 0.1 ns. It resized
the cells below and removed none.

=====================  =================================================
Kind                   Change
=====================  =================================================
registers              325 ``sg13g2_sdfrbpq_2`` made ``sg13g2_sdfrbpq_1``
buffers                368 made smaller, 49 more buffers of 1 in all
inverters              264 made smaller
logic gates            180 made smaller (NAND, NOR, AOI, AND, OR, MUX)
=====================  =================================================
