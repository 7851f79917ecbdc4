================================
Global route overflow of route-9
================================

1. Run
======

Route-9 (commit ab33107) is the layout that signoff-2 judged. Its global
routing log and congestion reports were read, with the logs of detailed
routing and of both ECO rounds. The global route was then run again from
``clock_tree.odb`` in a scratch folder, with the layers and adjustments of
``flow/config.mk`` and ``flow/global_route.tcl`` and the flow's 30 congestion
rounds. It ran once as in the flow, once held to the track grid, once
without adjustments and once with the macros moved, each in under a minute
on four threads. The routed wires of ``final.def`` were counted across the
east end of the bank column. Nothing in the build folder was changed.

2. Overflow
===========

The router counts overflow against the capacity that is left after the layer
adjustments of the layout notes (Kilsyth-BCM layout, section 7.1). Its
figures for route-9 are listed below, stage by stage.

===================  ==========================================================
Stage                Router's figure
===================  ==========================================================
global route         5,903 tracks over on 2,450 gcell edges
design repair        9 gcell edges over their free tracks
timing repair        5,660 tracks over on 1,907 gcell edges, none over its
                     free tracks
detailed routing     3,070 violations in the first iteration, none from the
                     fifth of 64
ECO, func            2,501 nets routed again, 514 violations in the first
                     iteration, none from the third
ECO, mbist           538 nets routed again, 96 violations in the first
                     iteration, none from the sixth
===================  ==========================================================

The rerun with the flow's settings gave a congestion report identical to
that of route-9. The router splits the overflow by layer only for the first
route, as below.

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   Metal2          314510         92067           29.27%             0 / 10 / 3478
   Metal3          528047        144992           27.46%             7 /  0 / 1369
   Metal4          898948        191272           21.28%             0 /  3 / 696
   Metal5         1085978        186751           17.20%             3 /  0 / 360
   Total          2827483        615082           21.75%            10 / 13 / 5903

The adjustments leave 314,510 of the 941,340 Metal2 tracks and 528,047 of
the 1,108,008 Metal3 tracks to the router. Against the physical tracks the
same demand is 14% of the capacity.

3. Location
===========

Almost all of the overflow after timing repair (5,592 of 5,660 tracks) lies
between y = 640 and 1,550 um, at the two ends of the bank column beside the
middle two pairs. The east end is the strip from the column edge at
x = 2,116.48 um to the pad cells at 2,144.0 um, made of the 7.56 um core
margin and the core ring gap. The west end is the 100 um on either side of
the column's west edge at x = 1,332.00 um. The split is listed below.

=====================================  ======  =====  =================
Region                                 Tracks  Share  Direction
=====================================  ======  =====  =================
east end, beside banks 3 and 4          1,663    29%  vertical
east end, beside banks 1 and 2            908    16%  vertical
east end, elsewhere                       208     4%  vertical
west end, mouth of the pair 2 channel   1,034    18%  mostly horizontal
west end, mouth of the pair 1 channel     689    12%  mostly horizontal
west end, beside the banks                861    15%  mostly vertical
logic region and column interior          297     5%  both
=====================================  ======  =====  =================

The channels of pairs 0 and 3 hold one track of it, and the area round the
free map twelve. The pad cells obstruct every metal, and none lies over
them. The router names its tightest area at (2,131.2, 1,094.4) to (2,160.0, 1,123.2) um,
in the core ring gap at the lower edge of bank 3, where it expects 134% of
what detailed routing can fill. One gcell edge there is given below, with its
list of nets shortened.

::

   violation type: Vertical congestion
           srcs: net:net10875 net:net10914 net:net11136 ... net:net11844 ...
           comment: capacity:20 usage:33 congestion:13
           bbox = (2124.0000, 1094.4000) - (2131.2000, 1101.6000) on Layer -

Net ``net11844`` joins two buffers in the channels of pairs 1 and 2. Its
detailed route runs east along the first channel to x = 2,118.72 um, north
on Metal2 past banks 3 and 4, and back west into the second channel.

::

   - net11844 ( rebuffer11844 Y ) ( rebuffer13412 A ) + USE SIGNAL
     + ROUTED Metal3 ( 2050080 1365000 ) ( 2118720 * )
     NEW Metal3 ( 1900320 1094520 ) ( 2118720 * )
     NEW Metal2 ( 2118720 1094520 ) ( * 1365000 )

4. Cause
========

The SRAMs obstruct Metal1 to Metal4 and Metal5 runs horizontally, so no
vertical routing layer crosses the 784.48 um bank column. A net between two
lane channels must therefore go round one end of the column. The nets of the
east-end entries are mostly repair buffers, with the lanes' ``key3_q`` and
``bank_din_q`` registers, ``scan_en`` branches, scan outputs and clock nets
among them. At the west end these wires also turn into the channel mouths on
Metal3, which makes the horizontal part there.

The layer adjustments turn this local crowding into a large count. They hold
back 65% of Metal2 and half of Metal3 everywhere, also in the east end, where
no cell has a pin. With no adjustment and the router held to the track grid,
the same placement routes with one track over, on one gcell edge over
bank 4 whose capacity is zero.

5. Judgement
============

The overflow did not threaten detailed routing or the ECO of route-9.
Detailed routing ended without violations, both ECO rounds routed their nets
again without violations, and signoff-2 passed its routing and DRC checks.
Route-7 also routed clean, from 12,438 tracks over.

The east end beside banks 3 and 4 is physically full, though. The routed
wires that cross the strip are counted below at five heights. The strip
holds 57 tracks of each vertical layer on the 0.48 um grid. Metal4 is packed
at its 0.415 um line-to-via pitch, off the track grid, which the router
allowed after nine congestion rounds when the adjusted capacity ran short.

==============  ===================  ============  ============
Cut y (um)      Beside               Metal2 wires  Metal4 wires
==============  ===================  ============  ============
700             banks 1 and 2                  45            54
800             banks 1 and 2                  43            57
1,101.6         lower edge, bank 3             54            64
1,200           banks 3 and 4                  54            63
1,300           banks 3 and 4                  55            65
==============  ===================  ============  ============

An ECO that adds a net between the channels of pairs 1 and 2 will find no
room at the east end and must pass the west end, and a larger netlist is
likely to fail here first. No change is proposed for route-9. Later runs
should be read for edges over their free tracks after repair and for
detailed routing violations beside banks 1 to 4.

Moving all ten macros 24 um west widens the east end to 51.5 um. This was
tried on the clock-tree database, with the cells legalized but not placed
again. The global routes are compared below, with the two ends measured from
the column as placed in each run.

==========================  =======  ========  ========  ====  ===============
Global route                Total    East end  West end  Rest  Edges over free
                                                                tracks
==========================  =======  ========  ========  ====  ===============
flow settings, first route    5,903     2,884     2,583   436                0
held to the track grid        5,196     3,204     1,893    99                0
no adjustment, track grid         1         0         0     1                1
macros 24 um west             4,528       183     4,102   243                0
==========================  =======  ========  ========  ====  ===============

The traffic moves to the west end rather than going away, and the tightest
area there rises to 145%. A wider east margin is therefore worth a full
placement run only once the east end shows overflow against its free
tracks.

6. Run table
============

The overflow column of the run table gives what global routing left over
the free tracks after repair, none for route-9 and one gcell edge for
route-7. The
router's own figure for route-9 is 5,660 tracks over the adjusted capacity
after repair. The logs of route-1 to route-8 no longer exist.

7. Not checked
==============

The router gives no layer split for the figure after repair. The reruns are
new global routes of the clock-tree database, so the physical figure is not
a reading of route-9's own route. The 24 um trial had no placement, clock
tree or timing repair of its own and was not routed in detail. The early
detailed routing violations were not located, because the report keeps only
the last iteration, which is empty. The wire counts were taken at single
cut lines only. A quarter of the routed wire lies off the track grid, as the
detailed router reports, and only the sign-off DRC has checked it.
