==========================
Fill for the density rules
==========================

1. Cause
========

The density deck of signoff-1 failed on the global Activ, GatPoly and Metal2
densities and on 25 windows of 800 um. Its report lines are given below.

::

   Activ      Density % = 31.53%  [Min = 35.00%,  Max = 55.00%]
   GatPoly    Density % = 10.19%  [Min = 15.00%]
   Metal2     Density % = 34.82%  [Min = 35.00%,  Max = 60.00%]
   'M2Fil.h' window_bbox_um : (400.000,1200.000) - (1200.000,2000.000)
             ratio_percent  : 14.688

The kit's fill script ran with its Activ and GatPoly step turned off, because
that step had not ended after 27 minutes on a 3 mm die. Its metal step left
the windows over the logic short. In the window named above it added 5
points of Metal2 to a drawn 9.4%. It also filled the keep-out on Metal1 to
Metal4.

2. Fix
======

``flow/fill.py`` replaces the kit's fill script in the GDS stage. It fills
Activ and GatPoly outside every cell outline and metal with tiles down to
1 um at the rule's 0.42 um from drawn metal, and keeps the keep-out clear
below Metal5. The layout document, section 7.5, gives its margins and tiles.

Its first version let tiles of two free polygons that lie close together
come nearer than the gap. A separate KLayout check of the fill rules found
188 such pairs on Metal2 to Metal5 under the 0.42 um of MFil.b, which the
density deck does not check. Each tile's footprint now carries half the gap.

The GDS stage was then run with the script on the layout rebuilt after
signoff-1, and the kit's density deck was run on its ``final.gds``. The stage
took 542 s, of which the fill took 403 s on four threads in 1.6 GB. The deck
took 758 s on four threads and found no marker.

::

   Activ      Density % = 38.61%  [Min = 35.00%,  Max = 55.00%]
   GatPoly    Density % = 18.75%  [Min = 15.00%]
   Metal2     Density % = 37.55%  [Min = 35.00%,  Max = 60.00%]
   Passed: No DRC violations detected in the layout.

3. Results
==========

The global densities are listed below. The first column is the deck's
report of signoff-1 with the kit's fill. The other two are those of the
rebuilt layout, drawn alone as the fill script counts it, and with the fill
as the deck reports it.

==========  ==============  ===========  ===========  ===========
Layer       Kit's fill (%)  Drawn (%)    Filled (%)   Limits (%)
==========  ==============  ===========  ===========  ===========
Activ       31.53           31.56        38.61        35 to 55
GatPoly     10.19           10.16        18.75        15
Metal1      41.15           29.49        46.86        35 to 60
Metal2      34.82           16.57        37.55        35 to 60
Metal3      42.98           34.94        51.00        35 to 60
Metal4      43.86           34.84        53.15        35 to 60
Metal5      41.42           30.90        49.72        35 to 60
TopMetal1   46.57           28.21        28.21        25 to 70
TopMetal2   38.71           22.75        32.68        25 to 70
==========  ==============  ===========  ===========  ===========

The window rules (25% to 75% for the metals, 25% to 65% for Activ) passed
with no marker.

4. Not checked
==============

Of the kit's decks only the density deck was run on the filled GDS. The main
and extra rule decks, layout versus schematic with the fill, and the effect
of the fill on timing were not run. The separate KLayout check found no fault
on the final fill. It covers the width, space, size and grid rules of every
filled layer, the margins of section 7.5 of the layout document, and the
keep-out, which holds no shape on Activ, GatPoly, NWell, pSD, Cont or
Metal1 to Metal4.
