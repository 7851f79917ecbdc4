==========================
Kilsyth-BCM layout
==========================

1. Floorplan
============

Kilsyth-BCM is laid out flat in IHP SG13G2. The die is 2,464.80 um square and
holds a 1,784.16 um square core inside a ring of 56 pads. The eight directory
banks stand in one column of four face-to-face pairs against the east core
edge, and each pair's lane channel opens west onto the logic region. The hit
list and the free map stand in the logic region near the channel mouths, and
a 200 um square keep-out fills the south-west corner of the core.

.. image:: layout.png
   :width: 600

1.1 Sizes
---------

The core side is the larger of two figures. The first is the side at which the
cells and macros fill 53% of the core less the keep-out, with the cell area
taken from the netlist after scan insertion and before placement repairs. The
second is the side that the bank column needs with 150 um channels. The core
is then rounded up to a whole number of 30.24 um steps, the least length that
is a whole number of both 0.48 um sites and 3.78 um rows. The figures below
are those of the netlist of signoff-13, as the floorplan report gives them.

=====================================  ================  =================
Figure                                 Derivation        Value (um)
=====================================  ================  =================
side for 53% utilization               sqrt((763,100 +   1,766.64
                                       869,838) / 0.53
                                       + 40,000)
side for the bank column               8 x 118.78 +      1,599.38
                                       4 x 150 +
                                       3 x 11.34 +
                                       2 x 7.56
width for bank and hit list            2 x 7.56 +        1,532.43
                                       784.48 + 20 +
                                       702.83 + 10
core side                              59 x 30.24        1,784.16
pad ring, each side                    70 + 70 + 180     340.32
                                       + 20.32
die side                               1,784.16 +        2,464.80
                                       2 x 340.32
=====================================  ================  =================

The pad ring is made of the 70 um bond pads, 70 um left for the seal ring, the
180 um pad cells and a 20.32 um gap for the core ring. The core's south-west
corner sits at (340.32, 340.20) um so that it falls on the site and row grid.
When the netlist changes, the floorplan report gives the new 53% side, and
``DIE_AREA`` and ``CORE_AREA`` in ``flow/config.mk`` are moved to the next step
above it.

1.2 Pads
--------

Each side holds ten signal pads and one pad each of VDD, VSS, IOVDD and IOVSS,
placed at an even pitch by ``flow/floorplan.tcl``. The sides follow the pin
table of the interface specification, section 2. The order of the pads is
given below, west to east on the north and south sides and south to north on
the east and west sides.

=====  =========================================================================
Side   Pads in order
=====  =========================================================================
North  rst_n, bist_mode, spi_cs_n, spi_mosi, spi_sck, spi_miso, IOVDD,
       core_clk, bus_clk, IOVSS, bist_done, bist_fail, VDD, VSS
South  VDD, VSS, servo_pos[0] to servo_pos[6], servo_strobe, IOVDD, scan_en,
       scan_mode, IOVSS
West   VDD, VSS, cmd_data[0] to cmd_data[3], IOVDD, cmd_data[4] to
       cmd_data[7], cmd_valid, cmd_ready, IOVSS
East   res_data[0] to res_data[2], IOVDD, res_data[3], VDD, VSS, res_data[4],
       res_data[5], IOVSS, res_data[6], res_data[7], res_valid, res_ready
=====  =========================================================================

The core supply pads of the north and east sides sit beside the bank column,
and those of the south and west sides beside the keep-out, where no signal has
to enter the core. Corner cells, I/O fill and bond pads complete the ring, and
no two pads abut.

1.3 Macros
----------

``flow/macros.tcl`` finds the macros by master and reads the lane of each bank
from its instance name. Bank 2p stands mirrored (MX, pins up) below the
channel of pair p, and bank 2p+1 stands R0 (pins down) above it. The pairs meet
back to back with an 11.34 um gap, the column keeps 7.56 um from the core edges,
and the four channels share the height that is left, in whole rows. Only R0
and MX are used, because the Metal2 pins on the bottom edge need access from
below. The placement at the current core is listed below.

=========  ================================  ======  ======================
Instance   Macro                             Orient  Lower left (um)
=========  ================================  ======  ======================
bank 0     RM_IHPSG13_1P_256x64_c2_bm_bist   MX      (1,332.00, 347.76)
bank 1     RM_IHPSG13_1P_256x64_c2_bm_bist   R0      (1,332.00, 659.32)
bank 2     RM_IHPSG13_1P_256x64_c2_bm_bist   MX      (1,332.00, 789.44)
bank 3     RM_IHPSG13_1P_256x64_c2_bm_bist   R0      (1,332.00, 1,101.00)
bank 4     RM_IHPSG13_1P_256x64_c2_bm_bist   MX      (1,332.00, 1,231.12)
bank 5     RM_IHPSG13_1P_256x64_c2_bm_bist   R0      (1,332.00, 1,542.68)
bank 6     RM_IHPSG13_1P_256x64_c2_bm_bist   MX      (1,332.00, 1,672.80)
bank 7     RM_IHPSG13_1P_256x64_c2_bm_bist   R0      (1,332.00, 1,984.36)
hit list   RM_IHPSG13_2P_256x32_c2_bm_bist   R0      (609.12, 1,976.94)
free map   RM_IHPSG13_1P_256x16_c2_bm_bist   R0      (1,034.88, 842.94)
=========  ================================  ======  ======================

The channels are 192.78 um high. The hit list stands in the north-east of the
logic region with its pins at the mouth of the top channel, and the free map
stands between the mouths of the second and third channels, 60 um clear of the
column so that merge wiring can pass north along it. A hard placement blockage
10 um wide surrounds every macro, and rows are cut 10 um from each macro so
that no rail ends inside a macro grid's halo.

1.4 Keep-out
------------

The keep-out is the 200 um square at the south-west core corner. It holds
routing obstructions on Metal1 to Metal4, and the rows are trimmed to its east
edge, so that neither rails nor fill are drawn in it. Its hard placement
blockage reaches 10 um further, because global placement lets a cell overhang
a blockage edge by up to its own width. Only the TopMetal1 and TopMetal2 straps
of the grid cross the square.

1.5 Power grid
--------------

The core grid is fed from the four VDD and four VSS pads through a core ring.
The SRAMs bring VDD!, VDDARRAY! and VSS! up as Metal4 columns, which Metal5
straps cross. VDD! and VDDARRAY! are both joined to VDD. The grid is listed
below.

==========  ==========  ==========  ==========  ================================
Layer       Use         Width (um)  Pitch (um)  Joined to
==========  ==========  ==========  ==========  ================================
Metal1      rails       0.44        3.78        TopMetal1 at every strap, not
                                                the core ring
Metal5      straps      2.0         20.0        Metal4 pins of the SRAMs below,
                                                TopMetal1 above
TopMetal1   straps      2.2         75.6        TopMetal2
TopMetal2   straps      2.2         75.6        core ring
TopMetal1,  core ring   5.0         --          pad supply pins
TopMetal2
==========  ==========  ==========  ==========  ================================

The ring lies 4.5 um outside the core with 2 um between its wires. The Metal5
straps are drawn only over the SRAMs, so Metal5 stays free for horizontal
signals over the logic region. Each VSS strap on TopMetal1 and TopMetal2
stands 2 um beside its VDD strap, and the 23 pairs are centred on the core
(first strap 20.58 um from the core edge), so the rails of both nets are fed
within 21 um of either core edge. With the nets half a pitch apart, the last
VSS strap stood 70 um from the east ring, and the VSS rails there carried up
to 1.12 times the DC current limit of Metal1.

The rails end at the core edge and take their current from the straps alone.
Joined to the ring, the rails of the lane channels beside the east pads
carried ring current into the grid, 0.50 mA in one VSS rail at the fast
corner (1.13 times the Metal1 limit), although the cells at their east ends
draw under 1 nW each. A strap pair added between the last pair and the east
ring only moved the worst rail to VDD, at 0.92 of the limit. Static drop and
current density are given in section 8.1, and the run record "Grid current
density at the fast corner" gives the three layouts.

1.6 Spare cells
---------------

Sixty groups of spare gates stand in the core, so that a late logic fix can
be made in the metal layers alone. ``flow/spare_cells.tcl`` places them after
the rows are cut and before the grid is built, and the mix and spacing are
set in the floorplan section of ``flow/config.mk``. Each group holds the 12
cells below, two rows high and 41.76 um long.

============================  =====  ==========================================
Cell                          Count  Use in the routed netlist of release 1.0
============================  =====  ==========================================
``sg13g2_inv_1``              2      5,533
``sg13g2_nand2_1``            2      3,224
``sg13g2_nor2_1``             1      1,341
``sg13g2_and2_1``             1      645
``sg13g2_or2_1``              1      257
``sg13g2_xor2_1``             1      772 (and 1,479 ``xnor2``)
``sg13g2_mux2_1``             1      50
``sg13g2_buf_4``              1      2,133
``sg13g2_sdfrbpq_1``          2      7,066
============================  =====  ==========================================

Inverters and two-input NAND gates are the simple gates that the netlist uses
most, and together they can build the AND-OR-invert functions that make up
most of its other cells (4,865 ``a22oi_1`` and 3,250 ``o21ai_1``), so they
are doubled. The flops are the design's own scan flop with asynchronous reset,
so that a fix can add a register of the kind the design uses, and its scan
pins are tied like its other inputs.

The groups stand on a grid over the logic region and on one line along the
middle of each lane channel. A grid of pitch p leaves no point further than
p / sqrt(2) from a grid point, so the logic region west of the bank column
(981.68 um by 1,784.16 um) takes 5 columns and 9 rows at 196.3 um by 198.2 um,
which leaves no row site more than 139.5 um from a grid point. The point in
the keep-out gets no group. A channel row lies at most 83.2 um from the
channel's middle, so groups along it may stand 2 x sqrt(150^2 - 83.2^2) =
249.7 um apart. The first stands at the channel mouth and the last 124.8 um
from the east core edge, which gives four groups at 182.3 um in each
channel. Each grid point takes the free two-row spot nearest to it within
its grid cell. The spots leave out the macro halos, the keep-out and its
blockage, and the 100 um on either side of the bank column's west edge in
every channel, where the lanes' wires turn into the channels and global
routing is tightest (run record "Global route overflow of route-9",
section 3).

The 60 groups hold 720 spare cells, 2.1% of the 34,134 logic cells that the
sign-off command counts in release 1.0, with 720 tie cells beside them. The
spares and ties cover 18,725 um2, 0.60% of the core less the keep-out, which
the floorplan report gives apart from the logic's utilization. The largest
distance from a row site to the centre of its nearest group is 148.1 um, at
the channel mouth of the third pair.

Every spare input is tied low by a ``sg13g2_tielo`` of its own, placed at the
spare's east side, so a flop is held in reset and every output is constant.
Outputs are left open. Spares, ties and tie nets are fixed and marked
dont_touch, which keeps them out of buffer removal, timing and design repair,
resizing and detailed placement, and filler cells are placed around them.
The scan stitcher leaves the spare flops out of the chains, and the netlist
area that sizes the core (section 1.1) leaves the spares out. Their clock
pins are tied low, so they are the only unclocked register pins that the
placement gate accepts (section 4).

2. Scan
=======

2.1 Scan flops
--------------

After the floorplan, ``flow/scan_swap.tcl`` rebuilds every register as its scan
twin under its own name, with SCE on the core net of the scan_en pad. The
first stages of the synchronizers (instances named ``*meta_q*``) stay plain
and are never in a chain. Clock gates get their test enable from the RTL. The
twins are listed below.

=================  ===================
Register           Scan twin
=================  ===================
sg13g2_dfrbpq_1    sg13g2_sdfrbpq_1
sg13g2_dfrbpq_2    sg13g2_sdfrbpq_2
sg13g2_dfrbp_1     sg13g2_sdfrbp_1
sg13g2_dfrbp_2     sg13g2_sdfrbp_2
=================  ===================

2.2 Chains
----------

``flow/scan_stitch.tcl`` stitches eight chains after a first placement without
timing. Each register's clock pin is traced back through buffers, inverters
and clock gates to the clock mux or pad that starts its tree, and registers of
one root and edge form a domain. Falling-edge domains come first, then the
others by size, and within a domain the registers are taken in 40 um bands,
west to east and back, from south to north. The sequence is cut into eight
chains whose lengths differ by one at most.

Chain i enters at the core side of the cmd_data[i] pad. Its last register
drives scan_out[i] of the scan port block through a buffer. Where synthesis
has folded the tied-low scan_out[i] into the res_data[i] output logic, a
multiplexer on scan_mode is put in front of the res_data[i] pad to carry the
chain, which gives the same function. Where a chain passes from a rising-edge
register into another domain, a lockup latch (sg13g2_dllrq_1, RESET_B tied
high, transparent while the launching clock is low) is put between them.

The scan_en net is rebuilt as a tree of sg13g2_buf_4 with at most eight loads
on each buffer, by splitting the loads in halves along the longer side. The
tree, the tail buffers, the lockup latches and the output multiplexers are
dont_touch, because the buffer removal ahead of timing-driven placement would
otherwise take the tree and the tails out again. Before legalization,
``flow/scan_enable.tcl`` gives the buffers of levels 2 and 3 the
sg13g2_buf_16, because their nets span the die and behind sg13g2_buf_4 their
slew passed the Liberty limit of 2.51 ns at the slow corner. The ECO
repairs the tree's slew on extracted wires (section 7.3). The
chain list is written to ``build/kilsyth/scan_chains.txt``, with one line for
each chain (index, length, scan input and output pins) followed by its
registers in shift order. A lockup latch stands on a line of its own and does
not count in the length.

2.3 Timing of the scan inputs
-----------------------------

The kit's scan flops check SCD against the clock whatever SCE holds. In the
functional constraints, where scan_en is held low, the chain heads
(cmd_data[i] against bus_clk into core_clk registers) and the domain changes
then fail by up to 6.6 ns although no register ever loads SCD.
``flow/scan_timing.tcl`` therefore drops the setup check at every SCD pin
during placement, and keeps hold. The functional and self-test constraints
bound the paths from the bus inputs to the SCD pins by the bus period instead
of timing them. That these paths carry nothing while ``scan_en`` is low is
shown by the equivalence check of the placed netlist, which holds ``scan_en``
at 0 and proves the netlist equal to the RTL, which has no scan inputs.

3. Flow
=======

3.1 Stages
----------

The flow runs the ORFS stages from the floorplan to the final report, with the
router named in ``tools/tools.mk`` as the executable. Each stage's database is
kept under ``build/kilsyth``. The stages and the scripts that they run are
listed below.

===============  ======================================  ==========================
Stage            Scripts                                 Database
===============  ======================================  ==========================
floorplan        ``floorplan.tcl`` (pad ring),           ``floorplan.odb``
                 ``tracks.tcl``, ``scan_swap.tcl``,
                 ``macros.tcl``, ``keepout.tcl``,
                 ``spare_cells.tcl``, ``pdn.tcl``,
                 ``check_floorplan.tcl``
placement        ``scan_stitch.tcl``,                    ``place.odb``
                 ``scan_timing.tcl``,
                 ``check_place.tcl``
layout           ``export.tcl``,                         ``placed.def``,
                 ``floorplan_report.tcl``,               ``placed.v``,
                 ``picture.tcl``                         ``floorplan.rpt``
legalization     ORFS design repair,                     ``legalized.odb``
                 ``scan_enable.tcl``, detailed
                 placement
clock tree       ``clock_plan.tcl``, ORFS tree,          ``clock_tree.odb``
                 ``clock_tree.tcl``,
                 ``hold_margin.tcl``
global routing   ``global_route.tcl``                    ``global_route.odb``
detailed         ORFS detailed routing, antenna          ``routed.odb``
routing          repair and filler cells
ECO              ``eco.tcl`` and ``hold_margin.tcl``,    ``eco.odb``
                 once for each mode of section 7.3
finish           ``ports.tcl``, ORFS final report        ``final.odb``,
                                                         ``final.def``,
                                                         ``final.v``
GDS              the kit's seal ring script,             ``final.gds``
                 ``fill.py``, ``flatten_extras.py``
pictures         ``routed_picture.tcl``,                 ``doc/routed.png``,
                 ``clock_picture.tcl``,                  ``doc/clock_trees.png``
                 ``clock_picture.py``
===============  ======================================  ==========================

A stage is redone when the SHA-256 digest of its inputs changes, and never for
a new file date alone. The stages from legalization on take into their digest
only the sections of ``flow/config.mk`` that they read (``SECTIONS_<stage>``
in ``flow/flow.mk``), so a routing setting does not redo the clock tree.
``placed.def`` is the input of the early sign-off run, and ``placed.v``
(without bond pads, pad fill and corners) that of the equivalence check.
``final.def`` and ``final.gds`` are the files of the sign-off configuration.
``doc/layout.png`` and ``doc/routed.png`` are drawn from ``placed.def`` and
``final.def`` and rewritten as indexed PNGs to keep them under 300 kB.
``doc/clock_trees.png`` is drawn from ``final.def`` in the same way, with
the clock buffers and nets coloured by their level in each tree.

3.2 Make targets
----------------

The targets of ``flow/flow.mk`` are listed below.

========================  =====================================================
Target                    Result
========================  =====================================================
``floorplan``             ``build/kilsyth/floorplan.odb``
``place``                 ``build/kilsyth/place.odb`` and ``scan_chains.txt``
``layout``                ``placed.def``, ``placed.v``, ``floorplan.rpt`` and
                          ``doc/layout.png``
``legalize``              ``build/kilsyth/legalized.odb``
``clock-tree``            ``build/kilsyth/clock_tree.odb``
``global-route``          ``build/kilsyth/global_route.odb``
``detailed-route``        ``build/kilsyth/routed.odb``
``eco``                   ``build/kilsyth/eco.odb``
``finish``                ``final.def``, ``final.odb``, ``final.v`` and
                          ``finish.rpt``
``gds``                   ``build/kilsyth/final.gds``
``route``                 ``final.gds`` and ``doc/routed.png``
``check-targets``         the floorplan and scan targets of section 4, after
                          ``check-targets-broken``
``check-targets-broken``  passes only if the target check fails on the broken
                          case in ``tests/cases/targets`` with every one of
                          its faults
========================  =====================================================

4. Gates and targets
====================

The flow stops at the first gate that fails. The gates are listed below.

==================  ===========================================================
Gate                Fails when
==================  ===========================================================
constraints read    an SDC command names an object that does not exist, or
                    does nothing because a list is empty
floorplan           a macro is unplaced, off the manufacturing grid, outside
                    the core, overlapping another or not R0 or MX, a supply
                    pin is unconnected, or ``check_power_grid`` fails on VDD
                    or VSS
placement           a supply pin is unconnected, or ``check_setup`` reports
                    an unconstrained endpoint, an unclocked register other
                    than a spare flop, a lost generated clock or a loop
core side           the core is smaller than the floorplan report requires
==================  ===========================================================

``scripts/check_targets.py`` holds the placed DEF and the flow settings to the
targets below. Each prints PASS or FAIL with its faults.

=============  ================================================================
Target         Rule
=============  ================================================================
utilization    square core, no smaller than the larger side of section 1.1
               and not more than one 30.24 um step above it, and at most 55%
               utilization at placement
keep-out       no cell, and no wire or via on Metal1 to Metal4, in the 200 um
               square at the south-west core corner
side           every pad on the side that the interface specification gives,
               one of each supply pad on every side, 14 pads a side
orientation    every macro R0 or MX
layer          signal routing layers within Metal1 to Metal5, grid straps and
               rings only on Metal5, TopMetal1 and TopMetal2, and straps on
               each of these
chains         eight chains, lengths within one of each other, none ending on
               a synchronizer first stage, every scan register of the layout
               other than the spares in exactly one chain, and no spare in a
               chain
spares         every group complete and fixed, each spare with its tie, every
               spare input driven by a tie cell and no output loaded, spares
               1.5% to 2.5% of the placed logic cells (ties and fill aside),
               none in a macro halo or a channel mouth, and no row site more
               than 150 um from the centre of a group
=============  ================================================================

The allowance of two points above 53% at placement covers the buffers that
timing repair adds during global placement.

5. Results at placement
=======================

The figures of the placement built from commit ab33107 are listed below,
except the trial global route, which was run on the placement of commit
e665dea. Timing is taken at the slow corner with the functional constraints,
ideal clocks and placement parasitics, with the setup checks at SCD left out
as section 2.3 gives.

====================================  =========================
Figure                                Value
====================================  =========================
registers swapped to scan twins       7,349
synchronizer first stages kept        31
chains                                8 of 918 to 919
lockup latches                        2
scan_en buffers                       1,052 in 4 levels
placed cells                          44,844
netlist cell area                     766,655 um2
placed cell area                      810,168 um2
utilization at placement              53.4%
worst setup slack                     +0.377 ns
worst hold slack (before the tree)    -0.714 ns
runtime of the placement steps        20.6 s on 4 threads
trial global route overflow           351 (commit e665dea)
====================================  =========================

The trial global route used adjustments of 0.65 on Metal2, 0.5 on Metal3 and
0.15 above. Its overflow sits on Metal3 at the channel mouths, on Metal2
around the free map, and on Metal2 at the east end of the channels, where
lane nets that pass from one channel to another take the 7.56 um margin
between the column and the core edge. Blocking vertical wires in that margin
raised the overflow about threefold in a trial, so the margin stays open.
Earlier runs on older netlists, with the placement density between 0.45 and
0.60, gave overflows from 523 to 1,977 with no clear trend, and the worst
setup slack moved between -1.98 ns and +0.42 ns on long nets that global
placement leaves unbuffered, such as the row address that the sequencer sends
to all eight lanes. The density of 0.50 therefore rests on little.

Every hold failure ends at an SRAM input (A_BIST_DIN of the banks and B_ADDR of
the hit list), which needs about 1 ns of hold at the slow corner. The early
SRAM clock branch of the clock tree and hold repair are to settle these.

The equivalence check proves the placed netlist equal to the RTL with scan_en
and scan_mode held low, and the early sign-off run on the placed DEF passes its
constraint checks. The clock tree and routing follow in sections 6 to 8.

6. Clock tree
=============

The clock trees are placed from the plan in this section by
``flow/clock_plan.tcl`` before the tree stage, from the sinks and regions that
the script finds in the placed database. Every level,
from the pad down to the leaves, is placed by the script, and the tree
builder only keeps the trees and propagates the clocks.
``flow/clock_tree.tcl`` then balances the trees, adds the early SRAM
branches and repairs setup. Global routing lays the nets of the trees before
the signal nets (section 7.1), and the ECO sizes the taps again on extracted
wires (section 7.3). Section 6.12 sets the planned figures against the
measured ones.

6.1 Sinks
---------

``flow/clock_plan.tcl`` walks each clock from the core side of its pad
through buffers and clock gates, and crosses a test multiplexer only on the
input that the functional mode selects. A sink in a lane channel is counted
under its channel, which the script finds from the positions of the banks.
The other sinks are counted by unit. The counts below are those of the
netlist of signoff-13, as the tree stage prints them.

=========  ==========================================  =====================
Clock      Region                                      Sinks
=========  ==========================================  =====================
core_clk   lane channels 0 to 3                        485, 644, 557, 464
core_clk   engine, allocator, stream table and hit     4,149
           list, in the logic region
core_clk   self-test controller and collars            501
core_clk   SPI registers, servo sampler and resets     86
core_clk   command FIFO read side                      61
core_clk   lockup latch                                1
core_clk   SRAM clock pins (10 macros)                 20
bus_clk    command and result ports                    320
bus_clk    hit list read side, resets, lockup latch    45
bus_clk    hit-list port B clock pins                  2
spi_sck    SPI port                                    57
=========  ==========================================  =====================

The netlist of signoff-13 has 6,948 core_clk registers, 31% of them in the
four lane channels. In the netlist of release 1.3, 4,801 of its 6,961
core_clk registers hung directly on the pad net after synthesis and 2,160
behind the eight lane clock gates, and about 61% stood in the logic region
west of the bank column, 30% in the lane channels and the rest along the
north edge of the logic region. The core_clk pad stands on the north edge
at x = 1,288 um, above the east end of the logic region. On the placement
of release 1.3 the farthest clock pins lay 2,386 um of Manhattan distance
from the pad, at the east end of lane channel 0, and 2,343 um in the
south-west of the logic region (a spare register there). A trunk into
channel 0 or 1 is longer again, because it runs down the corridor west of
the bank column (section 6.3).

6.2 Structure
-------------

Every register on the pad net is reached through five levels of buffers,
each with a fanout of at most 8, which is the kit's fanout limit. The levels
are listed below from the pad down, with the cell of each and its count in
signoff-13. The pad buffer stands beside the root buffers on the pad cell's
net and lies on no register's path.

==============  =====================  =======  ===========================================
Level           Cell                   Count    Drives
==============  =====================  =======  ===========================================
pad buffer      ``sg13g2_buf_16``      1        the SRAM root and the first buffers of the
                                                farthest SRAM branches, beside the pad
root buffer     ``sg13g2_buf_16``      2        up to 8 roots, and the core_clk inputs of
                                                the test multiplexers, beside the pad
root            ``sg13g2_buf_16``,     11       the trunk to one region buffer, from
                sized down by the               beside the pad, and the clock gates
                balance                         of that region near the trunk
region buffer   ``sg13g2_buf_16``      10       up to 8 taps, at their centroid, and
                                                clock gates that the balance moves
tap             ``sg13g2_buf_8``,      131      up to 8 leaves, at the centroid of up to
                sized by the balance            64 registers
                and the ECO
leaf            ``sg13g2_buf_2``, or   959      up to 8 clock pins
                ``sg13g2_buf_4``
                where its pins span
                more than 120 um
==============  =====================  =======  ===========================================

The groups are cut geometrically. The registers of each region (each lane
channel, and the logic region) are halved along the longer side of their
bounding box at the median, again and again, until each group holds at most
64, and each such group becomes a tap. Its registers are halved in the same
way into leaves of at most 8, and the taps of a region into groups of at most
8 that each get a region buffer. In release 1.3 the 4,801 registers on the pad
net gave 78 taps in 10 region groups. A group of 64 registers spans about 150
by 150 um in the logic region and 400 by 80 um in a channel, so a leaf's pins
lie within about 40 um and a tap's leaves within about 200 um.

The cuts share out counts, not distances, so a group can take a few
registers of a far cluster, and such a pin sets its leaf's slew. A clock pin
further than 150 um (``CLOCK_LEAF_REACH``) from its leaf moves to the
nearest leaf of the same clock source within that distance that has room,
or else to a new leaf beside it, fed from the nearest tap of that source
with room. The leaves that lose or gain a pin move to the centroid of their
pins. In signoff-13 this moved 26 clock pins of the chip and added 3
leaves. One of the 11 roots carries clock gates alone (section 6.4).

A path from the pad to a register passes a root buffer, the root, the
region buffer, the tap and the leaf, five buffers. A path through a lane
clock gate passes four and the gate, which takes the place of the region
buffer, or one more where the balance hangs the gate lower (section 6.7).
The release 1.2 tree had 9 on its longest path.

The trees below the two test multiplexers are built in the same way
(section 6.6). The tree builder is given no net to build, because every
level of the plan is placed by the script, and it is run only so that the
flow's tree stage keeps the trees and propagates the clocks.

6.3 Trunk and routing layers
----------------------------

The pad cell's output is weak. With six buffers of 16 on its net, its slew
was 0.49 ns and the net took 0.24 ns to the buffers, so it drives only the
pad buffer and the two root buffers, which stand on the row nearest the pad.
With these three its slew is 0.31 ns at the slow corner.

Each region buffer has a root of its own, which drives the trunk wire to it.
A trunk of Metal4 and Metal5 driven by a buffer of 16 takes

    t(L) = 0.127 + 0.27 kOhm x (0.13 fF/um x L + 16 fF) + 0.38 x r x c x L^2

which is 0.34 ns for 2,100 um and 0.16 ns for 600 um, with a slew of about
0.35 ns at the far end. A repeater halfway would save nothing, since its
own 0.13 ns is more than the 0.07 ns of wire delay that it takes off, so
repeaters stand only where a trunk is longer than 2,500 um
(``CLOCK_TRUNK_SPACING``), which no trunk of this floorplan needs.

A trunk into a lane channel must run down the corridor between the bank
column and the free map, because Metal4 is blocked over both, and then east
along the channel. Led from beside the pad, one such trunk went round the
free map and came out 1,225 um longer than its estimate (trial b22 of the
run record "Clock tree of release 1.3"), so the root of each channel stands
20 um (``CLOCK_CORRIDOR``) west of the bank column, above the corridor. The
other roots stand beside the pad. Global routing lays the trunks before the
signal nets (section 7.1), so the signals cannot fill the corridor first.

Clock nets are routed on Metal4 (vertical) and Metal5 (horizontal) only, at
double spacing (``CLOCK_NET_SPACING``, a non-default rule assigned after the
tree). Their resistance in the flow's estimates is 0.63 and 0.68 Ohm/um,
against 2.5 Ohm/um on Metal2 and 1.5 Ohm/um on Metal3, and the wider gaps
lower the coupling capacitance of nets that switch every cycle. A trunk of
2,100 um driven by a buffer of 16 carries about 40 uA on average at the fast
corner, against 400 uA for minimum-width Metal4 or Metal5 in the kit's DC
limits.

6.4 Clock gates
---------------

Each lane's clock gate serves 270 registers, which placement spreads over the
logic region and up to three lane channels. The registers of each gate are
cut, inside each region, into groups of at most 64 in the same way as the
taps. The group nearest the gate stays on it and the gate moves to the group's
centroid, and every other group gets a copy of the gate with the same clock,
enable and test enable inputs, placed at its centroid. The 8 gates become 48
(40 copies in signoff-13), and none of their branches crosses a bank row. The
test enable of a copy comes from the nearest net of the held scan_en tree with
room for one more load, if that net's driver stands within 200 um
(``CLOCK_GATE_ENABLE_REACH``). Otherwise the nearest net gets a buffer that
takes over two of its loads and also drives the copy. Repair cannot mend a
held net, and one that reached five copies across the core took the slew of
their test enable pins past the Liberty limit.

A gate drives one tap, which drives the leaves of its group. The gate,
``sg13g2_slgcp_1``, takes about 0.2 ns at the slow corner with that load,
about as long as a region buffer with its taps, so each gate hangs on the
trunk of the nearest region buffer of its own region, in place of a region
buffer. A trunk carries its region buffer and up to 7 gates. Where every
trunk of a region is full, the region gets one more root beside its first,
whose trunk carries the gates that are left, because the trunk of another
region could lead the gate's wire across the bank column.

6.5 Taps and leaves
-------------------

A leaf drives up to 8 clock pins of 2.5 to 3 fF each and about 40 um of
wire, about 30 fF in all. A buffer of 2 (about 2.2 kOhm at the slow corner)
reaches a slew of about 0.2 ns there, which is the leaf slew of the plan,
and takes about 0.22 ns. A leaf whose pins span more than 120 um gets a
buffer of 4. Sign-off allows 0.15 ns of clock slew at the typical corner,
where slews are about two thirds of the slow corner's, so the leaves reach
about 0.13 ns there. A tap drives 8 leaf inputs of 2.5 fF and about 200 um of
wire, about 50 fF, which a buffer of 8 drives in about 0.15 ns.

6.6 Test multiplexers, bus and SPI trees
----------------------------------------

In shift mode both test multiplexers select core_clk, and the bus and SPI
domains are clocked from the core_clk pad through them. In the self-test
mode only the bus multiplexer selects core_clk, so hit-list port B and the
result port are timed at 7.5 ns against the self-test controller. Capture
paths between the domains in shift mode, and the port B paths in the
self-test mode, are then single-cycle paths that need the bus and SPI
registers to arrive with the core_clk registers.

Each multiplexer drives one buffer of 16 beside it. Its registers are cut
into taps and leaves like those of a region, and its taps into pairs, each
with a region buffer fed from that buffer. The bus tree has 365 registers
in 6 taps, by the command port near the west pads and the result port in
the north of the logic region, so it gets three region buffers, and the SPI
tree one. Below its multiplexer each tree thus has four levels, which is the
figure that the clock target check holds them to.

The core_clk input of each multiplexer is placed once the balance of section
6.7 has run. The functional timing gives the delay from the multiplexer's
input to its registers (about 1.0 ns for the bus tree). The core_clk input is
moved to the pad buffer or root buffer net whose arrival with that delay comes
nearest the mean of the core_clk registers. A trunk or region net is not
taken, because a load added there after the balance makes that one region
late. On the placement of release 1.0 the SPI multiplexer went onto one trunk
when trunks were allowed, and that region's taps came out 0.126 ns later than
the balance had fitted them, against about 0.06 ns for the other regions. In
shift and self-test modes the bus and SPI registers arrive with the core_clk
registers to within about 0.1 ns on the placement of release 1.3. Scan chains
change domain only through a lockup latch, which holds the data for half a
cycle, so hold along the chains does not depend on this balance.

6.7 Balance
-----------

The trunks differ in length by up to 1,500 um, so the near regions arrive
up to 0.2 ns before the far ones, and the taps of one region differ by their
distance from the region buffer. ``flow/clock_balance.tcl`` balances both
after the tree builder has run, on placement estimates at the slow corner:

1. Every root is set to a buffer of 16, and the target is the latest mean
   arrival of the registers below any root. A root that carries clock gates
   alone counts as a region of its own. The multiplexers are left out,
   because their registers carry the other clocks in functional mode.
2. The root of each earlier region is made smaller, one size of
   ``CLOCK_BALANCE_CELLS`` (buffers of 16, 8, 4 and 2) at a time, as long
   as its region's mean does not pass the target by more than 0.02 ns. The
   region buffer itself stays a buffer of 16, so its taps keep a sharp
   edge.
3. Each tap below a region buffer or a gate is then given the size among
   the same cells that brings the mean of its registers nearest the target.
   A tap may end larger or smaller than the plan's buffer of 8.
4. A gate with few registers drives a light tap and stays about 0.2 ns
   early whatever its tap's size. A gate whose registers still arrive more
   than 0.08 ns (``CLOCK_BALANCE_GATE_MARGIN``) before the target moves
   onto the nearest region buffer of its own region that has room, one
   level lower, and its taps are fitted again. The move is kept only where
   it brings the registers nearer the target. Where no region buffer has
   room, the gate gets a buffer of its own in front of its clock pin, of
   the size that fits best.

The balance raises the mean arrival of the registers from 1.668 to 1.836 ns
on the placement of signoff-13, and the SRAM branches and the multiplexers,
added after it, to 1.864 ns (placement estimates, tree stage log). It moved
one early gate onto a region buffer and gave one a buffer of 16 of its own.
Global routing lays the tree first (section 7.1), so the routed trunks keep
their estimates. The taps are sized again in the ECO's functional round on
extracted wires, each against the mean of all core_clk registers, which
leaves the insertion delay where it is (section 7.3).

6.8 Insertion delay, skew and OCV
---------------------------------

The planned insertion delay at the slow corner with extracted wires, from
the pad's output to the registers of the farthest region, is the sum below.
The balance brings the other regions to the same figure, so it is also the
planned mean.

=============================================  ==========
Part                                           Delay (ns)
=============================================  ==========
pad net and root buffer with up to 8 roots     0.25
root with its trunk of 2,100 um                0.35
region buffer with 8 taps                      0.22
tap with 8 leaves                              0.18
leaf with its 8 clock pins                     0.22
wire from the leaves to the pins               0.03
=============================================  ==========

The sum is 1.25 ns, against 1.45 ns as the target of this release. The
pad cell drives the root buffers and the pad buffer, three inputs of 16,
which slows its output by about 0.05 ns against a single one. The
balance raises the mean by about 0.15 ns on top of the sum, because it
slows every region to the latest one. The skew budget at the slow corner
with extracted wires is 0.35 ns. The balance leaves the region and tap
means within 0.02 ns of the latest on placement estimates, and a leaf's
pins spread by about 0.03 ns. Routing adds the difference between the
estimated and the routed trunk, and the tap sizing of the ECO takes out
what extraction shows at the taps. About 0.2 ns of skew was planned.
Section 6.12 gives the measured figures.

Under 5% OCV, every nanosecond of clock path below the common point of two
registers costs about 50 ps of their slack, on the launch and the capture
branch alike. Two registers in one region share the tree down to their
region buffer or tap, so each branch has about 0.4 to 0.6 ns below the
common point, and OCV costs them about 0.04 to 0.06 ns of setup and hold,
against about 0.09 ns for the 0.9 ns branches of release 1.2. Paths between
regions share only a root buffer, and keep about the release 1.2 figure.
Section 6.10 counts the SRAM inputs in the same way.

6.9 Clock network power
-----------------------

The clock network's power at the fast corner is that of its cells and of the
wire and pin capacitance that they switch every cycle. The table below gives
it by level, from the cells and loads of the tree on the placement of release
1.3, with placement estimates and the clock's own activity.

=================================  =======  ==========
Level                              Cells    Power (mW)
=================================  =======  ==========
pad buffers, roots, SRAM root      17       1.21
region buffers                     15       0.48
taps                               133      2.16
leaves and their clock pins        961      10.38
clock gates                        48       0.31
bus and SPI tree buffers           7        0.20
SRAM branches                      20       0.90
total                                       15.63
=================================  =======  ==========

The leaves take two thirds of it, because they switch the register clock
pins. The same estimate gives 16.23 mW for the tree of release 1.2, whose
sign-off figure was 17.63 mW. Scaled alike, the plan expects about 17.0 mW
at sign-off, against 17.5 mW as the goal. The workload power is then
expected at about 111.4 mW, release 1.2's 112.07 mW less the 0.6 mW that the
tree saves, before any power recovery, against 112 mW as the goal.

The power of each cell in the sign-off run of signoff-13, at the fast corner
with the workload's activity, gives the measured figures below, grouped by
the same levels. The cell counts are those of the built tree. No branch took
the SRAM root in this build, so the flow removed it.

=================================  =======  ==========
Level                              Cells    Power (mW)
=================================  =======  ==========
clock pads                         3        0.03
pad buffer and root buffers        3        0.16
roots                              11       0.67
region buffers                     10       0.61
taps                               131      2.70
leaves and their clock pins        959      10.79
clock gates                        48       0.32
feed buffer of a clock gate        1        0.03
bus and SPI tree buffers           6        0.07
SRAM branches                      20       0.81
total                                       16.17
=================================  =======  ==========

The taps take 0.54 mW more than planned and the leaves 0.41 mW more. In the
final database the taps are 30 buffers of 8, as planned, 17 of 16, 42 of 4 and
42 of 2, and the leaves 824 buffers of 2 and 135 of 4. The plan's
figures rest on placement estimates of the wires, and the difference was not
broken down further. The total stays under the goal of 17.5 mW. The tree of
release 1.2 drove its leaves through four more levels of inner buffers (4.74
mW by the same estimate, against 3.85 mW for the pad buffers, roots, region
buffers and taps here), and it had to use leaves of 4 where the shorter
insertion delay now allows leaves of 2. A buffer of 2 takes about half the
internal energy of a buffer of 4 (0.013 against 0.025 pJ a transition at the
fast corner).

6.10 Early SRAM branch
----------------------

The SRAM read path and input hold of the design specification, section 5.5,
want the SRAM clock pins 0.5 to 1.0 ns ahead of the registers. Each SRAM gets
a branch of its own, which drives its functional and self-test clock pins on
one net. The first buffer of the branch stands beside the driver of the net
that feeds it, so that net sees only one more input, further buffers stand
where the branch is longer than 2,500 um, and the last stands at the SRAM.
The SRAM clock pins allow a slew of 0.595 ns at the slow corner, which a
last wire of about 900 um from a buffer of 16 already passed in a trial
(0.83 ns). The nets of the tree are ranked by the lead that their arrival
and distance promise, with 0.15 ns for each buffer and 0.15 ns for each
millimetre of wire. The branch is tried on the best dozen, each with a first
buffer of 16 and of 8, and the choice whose lead comes nearest 0.8 ns
(``SRAM_CLOCK_LEAD_AIM``) on placement estimates is kept. The SRAMs farthest
from the pad choose first. In the grade's H (section 10.3) no branch is
taken from the centre or arm nets, because those carry every register and a
branch there would delay them all.

The farthest banks, in channels 0 and 1, lie about 2,000 um of routed wire
from the pad. On the placement of signoff-13 the banks of lanes 0, 1 and 4
to 7 and the hit list take their branches from the pad buffer's net, and
the banks of lanes 2 and 3 and the free map from a root buffer's net, and
the tree stage reads leads of 0.554 to 0.814 ns on placement estimates.
Routed, the SRAMs lead by 0.606 to 0.888 ns (section 6.12).

At the slow corner an SRAM data input with ordinary slews needs 1.01 ns of
hold, and its register's clock-to-output and wire give about 0.41 ns, so
with the hold uncertainty and OCV its hold slack is about the lead less 0.74 ns, and the inputs of banks
with a lead under about 0.75 ns need hold buffers. At the fast corner the
tree is about half as fast, so the lead is about 0.35 ns, and the same input
meets hold by about 0.1 ns. Hit-list port B is clocked from the bus tree
with no lead, and its inputs are padded by hold repair.

6.11 Hold margin and extraction
-------------------------------

Hold is repaired at global routing and in the ECO, both corners, with a
margin of 0.05 ns at every endpoint. The margin is carried as extra hold
uncertainty on every clock, which only the flow reads
(``flow/hold_margin.tcl``), and the repairs run with ``HOLD_SLACK_MARGIN``
just under zero. With a margin of zero or more the repairs of the router
also pad endpoints that already meet it narrowly. Hold is not repaired at
the tree stage, because the SRAM leads read short on placement estimates
there.

The ECO and the route figures extract the wires with each via layer's
resistance from the technology LEF (``flow/cut_resistance.tcl``), as
sign-off does. The platform's RC settings leave the vias at a tenth of those
values (2 Ohm against 20 Ohm on Via1 to Via4), and every clock pin sits
under a via stack from Metal1 to the clock's Metal4 or Metal5. In release
1.2 the flow read the bus-to-core synchronizer paths of the self-test and
shift modes 0.036 to 0.048 ns more optimistic than sign-off, for this reason
alone: the two-corner and one-corner sessions agreed to 0.1 ps. With the
vias at a tenth, the ECO also padded SRAM inputs that met hold (343 hold
buffers in the functional round of release 1.2 against 55 with the LEF
values), and read setup at the slow corner about 0.05 ns better than it is.

6.12 Planned and measured
-------------------------

The planned figures of this section are set against those of the routed
layout of signoff-13 in the table below. The tree figures are the route
figures at the slow corner with extracted wires and the LEF's via
resistance, and the power is sign-off's at the fast corner.

==========================================  ==============  ==============
Figure                                      Planned         Signoff-13
==========================================  ==============  ==============
core_clk buffers, SRAM branch included      about 1,100     1,072
buffers from the pad to a register          5               5
mean insertion, pad output to registers     about 1.40 ns   1.393 ns
skew at the registers                       about 0.2 ns    0.214 ns
SRAM lead                                   0.5 to 1.0 ns   0.606 to
                                                            0.888 ns
bus_clk and spi_sck levels                  4 and 5         4 and 5
clock gate copies                           40              40
clock network power                         about 17.0 mW   16.14 mW
==========================================  ==============  ==============

The clock target check meets all 8 of its targets. The registers arrive
3.885 to 4.100 ns after the edge at the pin, and the mean arrivals below
the 11 roots lie within 0.061 ns of each other, because global routing laid
every trunk before the signals and the trunks kept their estimates. The
shortest SRAM lead, 0.606 ns, is that of the lane 1 bank in channel 0, and
the longest, 0.888 ns, that of the lane 7 bank beside the pad. The routed
leads lie 0.03 to 0.09 ns above the tree stage's estimates. The run record
"Clock trees of signoff-13" compares these figures with earlier layouts.

6.13 Growth of the stock tree
-----------------------------

With the flow's stock tree settings, the tree builder made 1,332 core_clk
buffers on the placement of release 1.0 and 2,011 on that of release 1.1,
with the same sinks. The cause was the 60 spare buffers of 4 that release
1.1 added (``spare_NN_09_buf_4``), which are placed FIRM: with them the tree
builder switched to leaves of 2 and 4 with 4 or 5 loads. The rule behind
the switch was not isolated. Release 1.2 set the leaf cell and slew and no
longer depended on it, and the tree of this release is placed by the
script, so the tree builder's choices no longer enter it. The run record
"Clock tree of release 1.2" keeps the trials.

7. Routing and finishing
========================

7.1 Global routing
------------------

Signals and clocks are routed on Metal2 to Metal5. ``flow/global_route.tcl``
sets the layers and holds back routing capacity before global routing, and
drops the setup check at the scan inputs again. The adjustments are those of
the trial at placement, set here rather than in the floorplan so that the
placer does not read them. They are listed below.

==========  ==========  ========================================================
Layer       Adjustment  Reason
==========  ==========  ========================================================
Metal2      0.65        pin access of every cell and the SRAM pins
Metal3      0.5         channel mouths, where lane nets turn west
Metal4      0.15        long vertical nets, kept open
Metal5      0.15        long horizontal nets over the logic region, kept open
==========  ==========  ========================================================

Before the flow's global routing command, the hook routes the clock trees
first. Every net that is not a clock net above the leaves is held back as a
special net, the clock nets above the leaves (235 in signoff-13) are routed
alone, and the held nets are then released and marked for routing in an
incremental session, which the flow's command closes
(``GLOBAL_ROUTE_ARGS = -end_incremental``). The trunks and SRAM branches
thus take the shortest way that the macros leave, and the signal nets route
round them. Routed together with the signals, a trunk into lane channel 0
can lose the corridor beside the bank column and go round the free map,
about 1,200 um longer than the estimate that the balance is fitted to.

Global routing is followed by design and timing repair on the route
estimates, incremental routing and antenna diodes.

7.2 Detailed routing
--------------------

Detailed routing runs with the ORFS defaults, and antennas are repaired after
it with jumpers and diodes, up to five rounds. Filler cells follow, of
``sg13g2_fill_1`` and ``sg13g2_fill_2`` alone, because the decap cells break
rule M1.b next to Metal1 wires.

7.3 ECO
-------

``flow/eco.tcl`` extracts the routed database, reports setup and hold at both
corners, and repairs what the extracted wires show. In the functional round it
first gives each core_clk tap the size of ``CLOCK_BALANCE_CELLS`` that brings
the mean of its registers nearest the mean of all core_clk registers, which
the tree stage could only estimate (38 of 124 taps in signoff-13). It then
makes every buffer that drives register clock pins slower than 0.21 ns
at the slow corner one size larger, and again while it stays slower and a
larger size exists, because sign-off limits clock slew to 0.15 ns at the
typical corner, which the flow does not time, and after the repair it recovers
power with the round's setup margin kept. It takes out the filler cells,
repairs slew and load with a margin of 15% and then setup and hold, legalizes,
strips the wires of every net whose pins were added, moved or removed, and
routes those nets again before the filler cells go back. The margin covers
sign-off's slow corner, which extracts with the maximum wire capacitance,
about 11% above the flow's nominal rules. The held scan_en tree (section 2.2)
is released for the repair of slew and load and held again after it. Only
the shift round times its nets, because scan_en is constant in the other
modes, and in signoff-13 that round added 10 buffers to it. Hold is repaired
to the margin of section 6.11. The ECO runs once for each mode below, each
round on the result of the one before.

======  ==========================  ===========================================
Round   Constraints                 Reason
======  ==========================  ===========================================
func    ``routed.sdc``, as the      setup and hold of normal operation
        flow wrote them
mbist   ``constraints/mbist.sdc``   hit-list port B runs on core_clk through
                                    the bus multiplexer and is clocked late
                                    against the collars that feed it
shift   ``constraints/shift.sdc``   the bus and SPI domains run on core_clk
                                    through both multiplexers, and capture
                                    paths between the domains need hold
======  ==========================  ===========================================

7.4 Finish and GDS
------------------

The finish stage writes ``final.def``, ``final.v`` and the extracted timing
report ``finish.rpt``. The pad ring puts every port on its bond pad in
TopMetal2, while signals must stay on Metal5 and below, so ``flow/ports.tcl``
first moves each of the 40 signal ports onto the pad pin of its pad cell in
Metal5, a 70 um by 3 um strip on the same net under the edge of the bond pad.
The supply ports keep their bond pads. Static drop is left to sign-off, which
feeds the grid from the pads.

The GDS is merged from ``final.def`` with the cells, pads, bond pads and SRAMs
of the kit. The kit's seal ring script draws the ring for the 2,464.80 um die,
with its metal 32.2 to 36.4 um inside the die edge and clear of the bond pads,
which start at 70 um. ``flow/fill.py`` then adds the fill of section 7.5. The
seal ring and the fill come in as cells of their own, which
``flow/flatten_extras.py`` flattens into shapes of ``kilsyth_top`` so that the
GDS holds no cell that the database lacks. The stage takes about 9 minutes,
7 of them in the fill.

.. image:: routed.png
   :width: 600

The clock trees of the same layout are drawn below, each buffer and clock
net coloured by its level (``make clock-picture``), with the macros and the
keep-out outlined.

.. image:: clock_trees.png
   :width: 600

7.5 Fill
--------

``flow/fill.py`` fills Activ, GatPoly, Metal1 to Metal5 and TopMetal2 on the
kit's filler datatype 22, in KLayout and on four threads. TopMetal1 is not
filled, because its straps alone cover 28.2% of the die against a minimum of
25%. The margins kept by every tile are listed below, with the kit's rule
that sets each one.

=================================  =======================  ===================
Area kept clear                    Layers                   Margin (um)
=================================  =======================  ===================
outside the seal ring's inner      all filled layers        5.0 (Seal.b)
edge
outline of every cell, pad,        Activ, GatPoly           1.1 (GFil.d,
bond pad and macro                                          GFil.e)
passivation openings               Activ, GatPoly           11.2 (Pad.d1R)
pad cells, bond pads and SRAMs     metals                   the metal spacing
keep-out                           Activ, GatPoly           1.1
keep-out                           Metal1 to Metal4         0.42
drawn metal of the layer           Metal1 to Metal5         0.42 (MFil.c)
drawn metal of the layer           TopMetal2                3.0 (TM2Fil.c)
=================================  =======================  ===================

Fill counts as drawn metal, so nothing below Metal5 is added to the keep-out.
Metal5 and TopMetal2 fill may cross it, as the TopMetal straps do. Activ and
GatPoly fill lie only outside the cells, because sign-off allows no device
layer over a cell. They fill the seal ring gap, the gaps between bond pads,
the core ring gap, and the row cuts round the macros.

Each layer is filled with the tiles below, the largest first, and each
smaller tile goes into what the larger ones left free. The metal tiles lie
along the layer's routing direction, so that they fit the channels between
wires.

==================  ===========================================  ==============
Layers              Tiles (um)                                   Gap (um)
==================  ===========================================  ==============
GatPoly over Activ  GatPoly 4.8, 2.4 and 1.4 square, each over   0.8 (GFil.c)
                    an Activ square 0.4 smaller
Metal1, 3, 5        3.0 x 3.0                                    1.2
Metal1, 3, 5        4.0 x 2.0, 4.0 x 1.5, 4.0 x 1.0, 2.0 x 1.0,  0.5
                    1.0 x 1.0, long side horizontal
Metal2, 4           the same, long side vertical                 1.2 and 0.5
TopMetal2           5.0 x 5.0                                    5.0
==================  ===========================================  ==============

The GatPoly tile covers its Activ tile by 0.2 um on every side, which GFil.j
allows from 0.18 um. The free area outside the cells is about 0.78 mm2, of
which Activ needs 27% and GatPoly 37% to reach their minimums. Tiles of the
two side by side, each with its own gap, would need nearly two thirds of it.

The margin to drawn metal is the rule's minimum. With 0.6 um the free Metal2
area in the window from (400, 800) to (1,200, 1,600) um fell from 45% to 34%,
where drawn Metal2 covers only 12% and the window needs 25%.

KLayout's ``fill_region`` sets the pattern origin of each free polygon, and
puts some tiles off the 5 nm grid. The free area is therefore shrunk by one
grid step, and each tile array is moved down onto the grid afterwards.

8. Results at routing
=====================

The figures below are those of the signoff-13 build, made from a clean
checkout of commit de852eb, as ``make route-figures`` gives them. Timing in
the flow is taken with the functional constraints, with placement estimates
at the tree, route estimates at global routing and extracted wires with the
LEF's via resistance from detailed routing on, and with the hold margin of
section 6.11 as extra uncertainty, so a hold figure of zero in the flow
stands for about +0.05 ns at sign-off.

The final database holds the cells below, told apart by their instance
names. The release 1.2 figures (signoff-5 build) are given beside them.

======================================  =========  =========  ==============================
Kind                                    Cells      Release    Note
                                                   1.2
======================================  =========  =========  ==============================
logic, registers included               33,361     33,129     40 clock gate copies and 21
                                                              buffers of their test enables
                                                              included
tie cells of the logic                  1,728      1,716
clock buffers and inverters             1,141      1,228      core_clk 1,072, bus_clk 58,
                                                              spi_sck 12
hold buffers                            1,372      1,231      the stage logs report 76 at
                                                              the tree, 1,212 at global
                                                              routing, and 63, 17 and 4
                                                              in the ECO of func, mbist and
                                                              shift
setup repair buffers                    5,992      6,160
design rule repair buffers              1,089      1,153      fanout, slew, capacitance and
                                                              wire length
scan cells of the flow                  1,070      1,071      lockup latches, scan_en
                                                              buffers, scan-out muxes
antenna diodes                          12         15
spare cells and their ties              1,440      1,440      720 and 720
SRAM macros                             10         10
pad ring                                348        348        pads, bond pads, corners,
                                                              fillers
filler cells                            352,891    350,866
======================================  =========  =========  ==============================

The clock leaves are 824 buffers of 2 and 135 of 4, and the taps 30 buffers
of 8, 17 of 16, 42 of 4 and 42 of 2. The ECO grew no clock buffer for slew
in this build. The power recovery of the ECO's functional round took the
cells that are not held from 796,135 to 792,203 um2, and turned 192
registers of ``sg13g2_sdfrbpq_2`` into ``sg13g2_sdfrbpq_1``. At the tree
stage it took them from 775,671 to 773,025 um2 and turned 148 registers.

The clock trees are given below at the slow corner with extracted wires, in
ns from the clock edge at the pin. Arrivals are taken at the pad's output
and at the register clock pins, and the skew is the spread of the register
arrivals. The SRAM lead is the register mean less the arrival at each SRAM
clock pin. Buffers and levels count the buffers and inverters on each
clock's paths.

=========  =========  =======  ======  =====  ===============  =====  ===============
Clock      Registers  Buffers  Levels  Pad    Registers        Skew   SRAM lead
=========  =========  =======  ======  =====  ===============  =====  ===============
core_clk   6,948      1,072    5       2.633  3.885 to 4.100   0.214  0.606 to 0.888
                                              (mean 4.026)            (20 pins)
bus_clk    365        58       4       2.579  3.583 to 3.703   0.120  -0.036 (2 pins)
                                              (mean 3.637)
spi_sck    57         12       5       2.633  3.528 to 3.643   0.115  no SRAM
                                              (mean 3.540)
=========  =========  =======  ======  =====  ===============  =====  ===============

The core_clk insertion delay, from the pad's output to the register mean, is
1.393 ns. The build of signoff-12 read 1.581 ns, that of signoff-11
1.491 ns, that of signoff-8 1.500 ns, and release 1.2 1.663 ns by the same
measure (1.584 ns with the flow's former via resistance).

Routing gave the figures below.

======================================  =====================================
Figure                                  Value
======================================  =====================================
global route, tracks over the           302 on 239 gcell edges, all with
adjusted capacity                       free tracks
global route after repair               1,353 on 940 gcell edges, all with
                                        free tracks
tightest global route area              127% of what detailed routing fills,
                                        in the gcell at (1,036.8, 921.6)
                                        um, with 0.2% of the die above 100%
detailed routing violations             0 after routing and after each ECO
antenna repair                          177 jumpers, 12 diodes
signal and clock wire                   4.41 m, 414,227 vias
======================================  =====================================

The worst slack through the stages is listed below. Hold is not repaired at
the tree stage (section 6.11), so its hold figures are those before most
hold buffers. Each ECO row is taken after its round.

======================  ======  =========  ========
Stage                   Corner  Setup      Hold
======================  ======  =========  ========
clock tree              slow    +0.504     -0.580
clock tree              fast    +3.418     -0.280
global routing          slow    +0.103     +0.040
global routing          fast    +3.442     +0.023
detailed routing        slow    -0.553     -0.040
detailed routing        fast    +3.874     -0.065
ECO, func               slow    +0.119     +0.059
ECO, func               fast    +3.880     +0.005
ECO, mbist              slow    +0.119     +0.060
ECO, mbist              fast    +3.880     +0.008
ECO, shift              slow    +0.131     +0.060
ECO, shift              fast    +5.667     +0.010
======================  ======  =========  ========

Setup slack falls by 0.40 ns from the tree to global routing and by 0.66 ns
more with extracted wires, to -0.553 ns at the slow corner. The ECO repairs
setup to a margin of 0.1 ns at the flow's RC and hold to the margin of
section 6.11. The functional round left +0.119 ns of setup at the slow
corner and +0.005 ns of hold at the fast corner. Before their rounds the
mbist mode read -0.073 ns of hold at the fast corner, and the shift mode
-0.104 ns of setup at the slow corner and -0.062 ns of hold at the fast
corner, which the rounds repaired.

8.1 Sign-off
------------

The layout of commit de852eb was built from a clean checkout and judged by
a whole sign-off run, signoff-13, in the modes func, mbist and shift and at
the three corners, with the static drop at the fast corner. It ended
SIGNOFF PASS with 28 checks passed. The results of the layout checks are
listed below.

============  ==========  ====================================================
Check         Items       Result
============  ==========  ====================================================
slack         60 of 60    setup +0.148 ns (func and mbist, slow), hold
                          +0.059 ns (func, mbist and shift, fast)
clocks        18 of 18    clock-pin slew 124.4 ps at typical
electrical    28 of 28    the 13 board-facing outputs within their tables
placement     3 of 3      cell area 842,261 um2
macros        15 of 15
grid          11 of 11
ir            2 of 2      static drop VDD 1.44%, VSS 1.01% at 110.48 mW
routing       6 of 6      no router marker
antenna       1 of 1      the pad and bond pad inputs have no antenna values
                          in their LEF and are not checked
drc           3 of 3      no marker of the main rules and density
lvs           25 of 25    memories and pad cells as black boxes
goals         9 of 9      power 110.48 mW, clock network 16.14 mW, cell area
                          842,261 um2, hold +0.059 ns
============  ==========  ====================================================

The static drop on VDD is 1.44%, against 1.73% in signoff-12, 1.38% in
signoff-11, 1.61% in signoff-8 and 1.22% in release 1.2. Its worst point
lies at the pad buffer below the core_clk pad, in the cluster of clock
buffers at the core edge there (the pad buffer, the root buffers, the roots
and the first buffers of the SRAM branches), which switch every cycle. The
worst point on VSS lies at a root in the same cluster. The grid's current
density, from the run's own IR currents at the fast corner and the DC limits
of the technology LEF, peaks at 0.518 of the limit on a VDD Metal1 rail at
(1,347.3, 1,969.4) um in the same place, against 0.574 in signoff-12, 0.527
in signoff-11, 0.526 in signoff-8 and 0.259 on a TopVia2 array in release
1.2.

8.2 Open items
--------------

Every target of the clock target check is met (section 6.12). The tree of
release 1.3 did not reproduce within 0.05 ns of skew on the placement of
release 1.0 (run record "Clock tree of release 1.3", section 5), and that
comparison was not made again for the present tree. The kit's extra rule
decks are left out of the sign-off configuration, because the deck of the
n-well rules takes two to four hours on one thread. In a run of their own
on a rebuild of the signoff-8 layout, all six ended with no marker, as did
all six on the layout of metal revision 1 of that base (release record
"Release 1.4 run", section 5). On the GDS of signoff-12 all six ended with
no marker on the chip and on the grade. A run of them on the GDS of
signoff-13 was stopped after 2 h 8 min, before it ended.
The fill is not read back into timing. The current density is static, from
the mean power of the bench's workload run.

9. Metal-only fixes
===================

9.1 Method
----------

A logic fix after the base layers are made is built from the spare cells of
section 1.6 and changes only the wiring. It may change Metal1 to Metal5 and
the vias from Via1 to Via4, together with their fill. Activ, GatPoly, the
wells, the implants, Cont and the grid on TopMetal1 and TopMetal2 stay as
drawn. No cell is added, moved, removed or resized, so the fillers and the
Activ and GatPoly fill stay as they are.

A fix is a stage on the final database of the release. Its gates and the
nets that they join are listed in a table, and the existing nets are found
by their structure (the register that drives them, the inverter on a
register output, the gate that combines two named nets) rather than by the
names that synthesis generated. Each gate takes the nearest free spare of its
kind to the mean of the pins that it joins, in two rounds, so that gates that
feed later ones move towards them. For each spare that it uses, the stage
moves the spare's pins from its tie net to the nets of the fix and lifts the
spare's dont_touch mark. The tie cell stays in place, its net keeps the
spare's unused pins, and a tie with no pin left is an idle tie cell. The
wires of every net whose pins changed are removed, and the router lays them
again between an incremental global route and a detailed route. The fill is
drawn again on the new GDS, as in section 7.5.

A spare flop used as a register gets its clock pin on the nearest leaf of
the tree that clocks the register file and has fewer than 8 loads, and its
reset pin on a reset net of its domain, so that the kit's fanout limit of 8
holds. The fix is timed in every mode before and after, with the hold margin
of section 6.11.

The fix has its own sign-off configuration with the same limits and a
``[frozen]`` table whose start is the release's ``final.def``. It keeps
``base_layers``, ``pins`` and ``outline``, and holds the layers TopVia1,
TopMetal1, TopVia2 and TopMetal2, so that only Metal1 to Metal5 and Via1 to
Via4 may differ. Goals bound the cells added, removed, moved and resized to
0. The used spares keep their masters and places, so ``base_layers`` finds no
change in them and they need no exception. The GDS of the fix is also
compared with the release's GDS by an XOR of every layer other than Metal1
to Metal5 and Via1 to Via4, which must be empty.

9.2 Metal revision 1
--------------------

Metal revision 1 adds the malformed-command flag (``STATUS`` bit 5) and the
``REVISION`` register to the chip, as the interface specification, section
9.3, gives them. The RTL change is a patch of the register file, the sequencer
and the hierarchy between them, applied to a copy of the frozen RTL. The flag
sets while an error record waits in the sequencer (``kind_error_q`` and
``final_pending_q``), which is the only state in which both are 1. The figures
of this section are those of the fix on the final database of signoff-13
(commit de852eb).

The fix is the 19 gates below. The register file's read data register
(``rdata_q``) loads the read value while a read request is pending, and the
read value of the base revision is 0 in bit 5 at ``STATUS`` and 0 in every bit
at 0x07, so the fix ORs its terms into the D inputs of ``rdata_q[5]`` and
``rdata_q[0]``. Both are taken from the data nets of the two bits, which the
base drives from logic gates. Bits 3 and 4 of the address are taken from the
inverters that already stand on them. The rule dates from a base in which
``addr_q[3]`` drove the limit of 8 loads, and in this base it drives 7.

The request state and the read strobe are taken from the gates that form them
in the base. ``request_pending`` is the output of the ``sg13g2_xor2_1`` of
``ack_q`` and the synchronized request, and ``read_now`` that of the
``sg13g2_nor2b_1`` of ``write_q`` and that XOR. A gate tap matches any gate
of the named cell whose input pins carry the two named nets. ``write_q`` is
taken from its register, and ``write_now`` is an AND of it with
``request_pending``.

======================  ==========  =============  =========================================
Gate                    Cell        Spare          Function
======================  ==========  =============  =========================================
``addr_high_a``         or2_1       35_06          address bit 6 or 5
``addr_high_b``         nand2_1     35_02          address bit 4 or 3, from their inverters
``addr_high_zero``      nor2_1      35_04          address bits 6 to 3 all 0
``addr_mid_differ``     xor2_1      35_07          address bits 2 and 1 differ
``addr_low_n``          nand2_1     35_03          not (bits 6 to 3 zero and bit 0 set)
``addr_pattern``        nor2_1      34_04          address 0x01 or 0x07
``status_select``       mux2_1      35_08          address 0x01 (bit 2 low)
``revision_select``     mux2_1      34_08          address 0x07 (bit 1 high)
``write_now``           and2_1      34_05          write request pending
``status_clear_n``      nand2_1     34_03          not (write to ``STATUS``)
``error_set_n``         nand2_1     20_03          not (error record waiting)
``flag_hold_n``         nand2_1     34_02          not (flag and no clear)
``flag_next``           nand2_1     25_02          next state of the flag
flag register           sdfrbpq_1   30_11          ``u_core.u_regs.malformed_q``
``flag_read``           and2_1      35_05          flag at ``STATUS``
``flag_read_now``       and2_1      30_05          read of ``STATUS`` with the flag
``read_bit_5_new``      or2_1       30_06          new D of ``rdata_q[5]``
``revision_read``       and2_1      29_05          read of ``REVISION``
``read_bit_0_new``      or2_1       29_06          new D of ``rdata_q[0]``
======================  ==========  =============  =========================================

The spares come from groups 29, 30, 34 and 35, which stand around the register
file and the SPI registers in the north-west of the logic region, and from
groups 20 and 25 beside the sequencer's error registers further south. The
flag register is clocked from ``clock_tap_63_leaf_0``, which drove 7 register
file registers. Its reset is taken from the buffer stage of the reset net of
``rdata_q[5]``, which holds that net, the net that feeds its buffer and every
other net that a buffer on the feeding net drives. The nearest of these with
fewer than 8 loads is taken, so that the kit's fanout limit holds. In this
base the reset net of ``rdata_q[5]`` (``net9202``) is the nearest and drives
3 loads, so the flag register's reset is on that net, which drives 4 loads
with it. The flag register stays off the scan chains with its scan inputs tied
low, because joining a chain would change the chain order, the scan shift
simulation and the tester notes for one register. The flag and its 18 gates
are therefore not reached by scan. The inverter (``sg13g2_inv_1``) that drove
the D input of ``rdata_q[5]`` keeps its place and now drives the OR spare.

The addresses and the write bit come from the SPI domain and reach the core
unsynchronized, as for every register. They are loaded on the same
``spi_sck`` edge as the request toggle, and the constraints bound every path
from ``spi_sck`` to ``core_clk`` to 7.5 ns, so they settle before the
toggle's synchronizer gives its second edge. Both the clear and the read
terms are gated by the pending request.

The router laid 54 nets again with no violation. They are the 19 new nets, the
19 tie nets of the used spares and 16 existing nets that gained or lost a pin.
The longest new net is 595 um (``flag_hold_n``, from group 34 to group 25),
and the longest existing net that gained a pin is ``kind_error_q`` at 396 um.
In the functional mode the flow's timing of the whole chip stayed at
+0.119 ns of setup at the slow corner, and its hold at +0.060 ns at the slow
corner and +0.010 ns at the fast corner. The stage reports the paths through
the flag and into the flag register after the fix, with the slack below, in
ns, in the functional mode with the flow's hold margin included.

==========================================  ============  ============
Endpoint                                    Setup slow    Hold fast
==========================================  ============  ============
``rdata_q[5]``, paths through the flag      5.47          0.44
flag register, D                            3.89          0.42
flag register, RESET_B                      2.14          1.67
==========================================  ============  ============

Metal revision 1 was made on the final database of signoff-13 and judged in
the same clone with ``signoff/kilsyth_eco1.toml``, with the record renewed.
The run ended SIGNOFF PASS with 29 checks passed and gave setup +0.148 ns,
hold +0.059 ns, 110.16 mW and a clock network of 16.13 mW. The ``[frozen]`` table found no
change in the base layers, pins and outline or in TopVia1 to TopMetal2, the
goals found no cell added, removed, moved or resized, and the XOR of the base
layers against the chip's GDS found all 29 compared layers equal.

The spares left for later fixes are listed below by cell.

============================  =====  ====  ====
Cell                          Stock  Used  Left
============================  =====  ====  ====
``sg13g2_inv_1``              120    0     120
``sg13g2_nand2_1``            120    6     114
``sg13g2_nor2_1``             60     2     58
``sg13g2_and2_1``             60     4     56
``sg13g2_or2_1``              60     3     57
``sg13g2_xor2_1``             60     1     59
``sg13g2_mux2_1``             60     2     58
``sg13g2_buf_4``              60     0     60
``sg13g2_sdfrbpq_1``          120    1     119
total                         720    19    701
============================  =====  ====  ====

10. 150 MHz grade
=================

10.1 What differs
-----------------

The grade ``kilsyth_150`` is laid out by the stages of sections 1 to 7 in
a build folder of its own, with ``flow/config_150.mk``, which includes the
chip's settings and sets again only what the faster clock moves. The
differences from the 133 MHz layout are listed below.

====================  ==================================  ==================================
Item                  Chip (releases 1.3 and 1.4)         Grade
====================  ==================================  ==================================
RTL                   frozen RTL (metal revision 1 adds   metal revision 1's patched RTL
                      its patch by spare cells)
synthesis             against 7.5 ns                      against 6.667 ns
                                                          (``tools/synth_150.tcl``)
constraints           ``constraints/``                    ``constraints/kilsyth_150/``, every
                                                          period-derived bound worked out
                                                          again
top of the core_clk   roots beside the pad, trunks of up  trunk to a centre buffer and an H
tree                  to 2,100 um                         of four arms (section 10.3)
clock tree targets    insertion 1.45 ns, skew 0.35 ns,    insertion 1.80 ns, skew 0.31 ns,
                      SRAM lead 0.5 to 1.0 ns             SRAM lead 0.6 to 1.1 ns
pictures              ``doc/layout.png``,                 ``doc/layout_150.png``, routed
                      ``doc/routed.png``                  and clock pictures in the build
                                                          folder
====================  ==================================  ==================================

Everything else is the chip's: the die, the core, the pads and bond map,
the macro placement script and so the macro positions, the keep-out, the
grid, the spare cells, scan, placement density, routing layers and
adjustments, and the ECO's margins. The scripts of the chip serve both,
and each setting that the grade adds has the chip's behaviour as its
default, so the grade's settings change nothing in the chip's layout.

10.2 Floorplan
--------------

The run record "150 MHz speed grade", section 1, timed release 1.3's
layout at 6.667 ns and grouped its 1,082 failing endpoints by class. The
misses were logic depth (compare chains of up to 30 gates, the allocator
and the sequencer) and the sequencer's broadcast to the write-back
registers of all lanes. That broadcast spans the bank column, which no
move of the macros or channels inside the core shortens, so the floorplan
is the chip's. Synthesis at 6.667 ns took the logic depth out, and
placement and repair buffered the broadcast. In signoff-13 the grade's
placement has 45,531 cells at 53.5% utilization, as its floorplan report
gives them. In signoff-10 the grade read -0.014 ns of setup at placement
with ideal clocks.

10.3 Clock tree top
-------------------

``CLOCK_TOP = h`` makes ``flow/clock_plan.tcl`` build the top of the
core_clk tree as a trunk and an H. Each region group of section 6.2 is
entered at its region buffer, or for a lane channel at the channel's mouth
in the corridor (``CLOCK_CORRIDOR``), where the chip's channel roots also
start their trunks. A root buffer beside the pad, on the pad cell's net
beside the pad buffer, drives a trunk to a centre buffer at the mean of the
entries, and the centre buffer drives four arm buffers, each at
the mean of a quarter of the entries, cut by halving as in section 6.2. A
root stands beside its arm, or at the mouth of its lane channel, and drives
the trunk to its region buffer. The levels below the roots, the clock
gates, the test multiplexers, the balance and the early SRAM branches are
those of section 6.

The levels from the pad to a register are listed below, with their counts
in signoff-13.

=================  ============================  =====================================
Level              Cell                          Stands
=================  ============================  =====================================
root buffer        ``sg13g2_buf_16``             beside the core_clk pad
centre buffer      ``sg13g2_buf_16``             at (977, 1,148) um
arm buffer         ``sg13g2_buf_16``, 4          at the mean of its quarter
root               ``sg13g2_buf_16``, sized      beside its arm, or at its channel's
                   down by the balance, 11       mouth
region buffer      ``sg13g2_buf_16``, 10         at its taps' centroid
tap                ``sg13g2_buf_8``, 131         as in section 6.5
leaf               ``sg13g2_buf_2`` or ``_4``    as in section 6.5
=================  ============================  =====================================

That is seven buffers, two more than the chip's tree, where the root
buffers drive the roots beside the pad. The first H
led each channel trunk through a repeater at the mouth, which made eight
levels, so the channel's root was moved to the mouth instead (run record
"150 MHz speed grade", section 2.2).

The grade's targets follow from its budgets. The insertion delay binds no
pin budget (the shift-mode pins keep several nanoseconds at 1.85 ns), and
what the tree costs a register path is the 5% derate on the clock below
the common point of its two registers. Registers in different regions
shared about 0.3 ns of the chip's tree of release 1.3 and share about
0.6 ns of the H, so an insertion
delay of 1.80 ns under the H leaves them no more derated clock (about
1.2 ns on each side) than the 1.500 ns that the chip measured in release 1.3
did. The skew target of 0.31 ns is the skew that the
register budget of the specification, section 10.2, allows for, which is
the chip's 0.35 ns scaled with the period. The SRAM lead window of 0.6 to
1.1 ns is that of the specification, section 10.3: its lower end is the
lead at which no SRAM address pin needs a hold buffer at the slow corner,
and its upper end keeps 0.55 ns from the read data hold at the fast corner.
The level counts are the H's seven and the chip's four and five below the
test multiplexers, and the buffer counts are the chip's. The routed
figures of signoff-13 at the slow corner with extracted wires are listed
below for the chip and the grade.

=======================  ==============  ==============  ================
Figure                   Chip            Grade           Grade's target
=======================  ==============  ==============  ================
insertion delay          1.393 ns        1.731 ns        at most 1.80 ns
skew                     0.214 ns        0.252 ns        at most 0.31 ns
core_clk levels          5               7               at most 7
SRAM lead                0.606 to        0.766 to        0.6 to 1.1 ns
                         0.888 ns        1.071 ns
clock buffers            1,072           1,086           at most 1,300
hold buffers             1,372           707             at most 1,800
=======================  ==============  ==============  ================

The H's insertion delay is 0.34 ns longer than the chip's, because the
centre and arm levels add two buffers to the chip's five. Registers in
different regions share the tree down to the centre buffer, about 0.6 ns
below the pad, instead of about 0.25 ns, so the part of their clock paths
that the derate sets against each other is no longer than on the chip's
tree. The clock target check meets all 8 of its targets on the grade, and
every clock pin meets the sign-off slew limit.

10.4 Sign-off
-------------

The grade's layout was built from a clean checkout of commit de852eb in
signoff-13 and judged by the sign-off command with
``signoff/kilsyth_150.toml`` in the modes func, mbist and shift at the three
corners, with the record renewed. The run ended SIGNOFF OPEN with 24 checks
passed. The bench, coverage, mutant and gate-level checks stay open on the
watchdog of the bench's ``flag_meet`` test at 6.667 ns, as
``signoff/pending`` lists them. The results of the layout checks are listed
below.

============  ==========  ====================================================
Check         Items       Result
============  ==========  ====================================================
slack         60 of 60    setup +0.199 ns (func and mbist, slow), hold
                          +0.059 ns (func, mbist and shift, fast)
clocks        18 of 18    clock-pin slew 126.4 ps at typical
electrical    28 of 28    the 13 board-facing outputs within their tables
placement     3 of 3      cell area 841,771 um2
macros        15 of 15
grid          11 of 11
ir            2 of 2      static drop VDD 1.41%, VSS 1.11% at 122.84 mW
routing       6 of 6      no router marker
antenna       1 of 1      the pad and bond pad inputs have no antenna values
                          in their LEF and are not checked
drc           3 of 3      no marker of the main rules and density
lvs           25 of 25    memories and pad cells as black boxes
goals         9 of 9      power 122.84 mW, clock network 18.90 mW, setup
                          and hold slack at least 0
============  ==========  ====================================================

The static drop's worst point on VDD lies at the pad buffer below the
core_clk pad, as on the chip, and its worst point on VSS at a clock leaf at
(1,551.5, 1,073.8) um in lane channel 1. The drop on VDD is 1.41%, against
1.44% on the chip and 1.45% in signoff-12. The grid's current density peaks
at 0.308 of the DC limit on a VDD Metal1 rail beside the pad's clock
buffers, against 0.518 on the chip (``make g150-do-check-current``). The
clock network takes 18.90 mW of the 19.7 mW goal, which leaves 4.1%.
