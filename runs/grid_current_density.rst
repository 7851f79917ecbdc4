========================================
Grid current density at the fast corner
========================================

1. Runs
=======

The own current check (``make check-current``) reads the currents of the
sign-off command's static drop analysis and holds every grid wire and via to
the DC limits of the technology LEF. Until signoff-2 that analysis ran at the
typical corner's workload power (93.6 mW). The chip draws the most current at
the fast corner (1.32 V), so the sign-off configuration now sets the power
corner to ``fast_1p32V_m40C``, and both the static drop and the current check
are taken there.

Three layouts were judged with ``signoff run --only power,ir`` at the fast
corner and the current check, each on four threads. They are listed below.

==========  ============================================  ========  ========
Layout      Grid                                          Power mW  Drop %
==========  ============================================  ========  ========
route-9     rails joined to the core ring (signoff-2)     117.5     1.00
route-10    as route-9, plus a strap pair between the     116.2     0.93
            last pair and the east ring
route-12    rails end at the core edge, no extra pair     115.8     1.24
==========  ============================================  ========  ========

Route-10 and route-12 carry the push-pull ``spi_miso`` pad, so their
netlists differ from route-9's by that change alone.

2. Failure on the old grid
==========================

On route-9 the check failed at the fast corner, on four VSS Metal1 pieces
at the east end of the lane 3 channel, beside the east VSS pad.

::

   VSS    Metal1       269140      1 mA/um    1.127      4
   ERROR over limit: VSS Metal1 (2124.195, 1081.080) to (2129.087, 1081.080): 0.4957 mA on 0.440 um, ratio 1.127
   FAIL: 4 over the limit, 0 not resolved

The first diagnosis took the current for that of the cells at the channel's
end, a row of repair buffers that drive nets round the bank column, fed only
from the ring 25 to 29 um away. A strap pair was added at 2,110.0 and
2,114.2 um (route-10). The VSS rail then read 0.985 of the limit, and the
worst VDD rail 0.920, again between the ring and the first cell of a channel.

The power report of route-10 showed that the cells at those channel ends
draw under 1 nW each. The 0.40 mA in the worst VDD rail entered it from the
ring at x = 2,136 um and left it within the channel, not at those cells. The
Metal1 rails joined to the ring beside the east pads were carrying ring
current into the grid, in parallel with the TopMetal straps, and a nearer
strap pair could not stop that.

3. Fix
======

The Metal1 rails now end at the core edge and take their current only from
the vias of the TopMetal1 straps, and the extra pair was taken out again
(route-12). Every row of the core crosses at least two strap pairs, so no
rail is left without a feed, and the grid check of the sign-off command
passed 11 of 11 items on route-12.

4. Results
==========

The solver threads part of each rail's current through the supply-pin
fingers of the cells on it. The check judges those pieces on the 0.44 um rail
they touch. Judged on a finger's own 0.26 um, the same pieces read 1.69 times
higher. The worst ratios of both readings are listed below.

==========  ==========  ==========  =============  ===============  =========
Layout      VDD         VSS         Finger pieces  Finger pieces    Worst
            Metal1      Metal1      at 0.44 um     at 0.26 um       other
==========  ==========  ==========  =============  ===============  =========
route-9     0.878       1.127       0.756          1.28             0.199
route-10    0.920       0.985       0.688          1.16             0.184
route-12    0.174       0.178       0.116          0.20             0.268
==========  ==========  ==========  =============  ===============  =========

The last column is the worst layer or via other than Metal1, which on
route-12 is a TopVia2 array of VDD at 0.268. The static drop rose from 0.93%
to 1.24% of 1.32 V without the ring joints, against 3% allowed.

5. Not checked
==============

The currents are static, from the workload's mean power without glitches,
and the pads' own current is left out. Peak and RMS currents were not
judged. The finger reading assumes the solver's pieces carry the current at
the finger's width along their whole length, which was not checked against
a finer model. Route-10b's figures are those of the layout before the ECO
margin of the next commit, which changes no grid wire.
