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
named with a ``_clock`` suffix. The own gate-level checks on the same
netlist also failed: the scan shift in 2 of 8 chains, the four-state reset
check in 2 of 7, and the BIST fault injection with every memory reading a
failure. Their cause was not isolated. Slack failed on 9 of 60 items and
the extraction check on 3 of 3. None of this was run again after the
rename, so the flow of this release is not signed off and release 1.2
stays the current one.
