================================
Clock trees of signoff-13
================================

1. Failing case
===============

The layouts of signoff-12 missed clock targets that the layouts before them
had met. The figures below are the route figures at the slow corner with
extracted wires, and the sign-off command's clocks check for the slew.

=========================================  ===============  ==========  ==========
Figure                                     Target           Signoff-11  Signoff-12
=========================================  ===============  ==========  ==========
chip core_clk skew                         at most 0.35 ns  0.321 ns    0.658 ns
chip SRAM clock lead                       0.5 to 1.0 ns    0.583 to    0.471 to
                                                            0.872 ns    0.975 ns
chip core_clk insertion                    1.45 ns          1.491 ns    1.581 ns
grade core_clk insertion                   at most 1.80 ns  1.711 ns    1.858 ns
grade core_clk skew                        at most 0.31 ns  0.317 ns    0.321 ns
grade clock pin slew, typical corner       at most 150 ps   met         168.26 ps
=========================================  ===============  ==========  ==========

2. Causes
=========

The global route of signoff-12's tree was read again by routing the
clock tree database of that build alone, which takes 9 seconds and gives
the same guides as the flow. The guides were compared net by net with the
half perimeter of each net's pins.

===================  ==========  ==============  ================================
Net                  Guide (um)  Half perimeter  Way taken
===================  ==========  ==============  ================================
trunk to channel 0   3,074       1,752           round the west of the free map
SRAM branch, lane 0  3,110       1,881           the same
SRAM branch, lane 1  3,211       1,717           the same
trunk to channel 2   2,311       1,370           a gate of channel 1 on it, down
                                                 the east edge of the bank column
===================  ==========  ==============  ================================

Global routing took the trunk into lane channel 0 and the branches of the
lane 0 and lane 1 banks round the free map, because the corridor between
the free map and the bank column was full of signal wires when they were
routed. The balance and the SRAM branches are fitted to placement
estimates, which do not see such a detour, so those registers arrived late
and the lane 1 bank's lead fell under its window.

The clock gate ``g_lane[7]...u_cell_channel_1_2`` stood in channel 1, whose
trunk already carried seven gates, so the plan hung it on the trunk of
channel 2 and its wire ran down the east edge of the bank column.

The grade's command FIFO register ``entry_q[0][12]`` hung on a leaf
1,552 um away, whose other pins were result port registers. The tap and leaf cuts
halve groups by count, so a group can take a few registers of a far
cluster. The chip's tree held 34 such pins further than 150 um from their
leaf, and the grade's 40.

Every region is balanced against the latest one by making the others'
roots smaller, so the late trunk into channel 0 set the insertion delay of
the whole tree. On placement estimates the balance raised the mean arrival
by 0.151 ns on the chip of signoff-12.

3. Trials
=========

The trials below ran from working copies of commit 671e75b with the named
changes. The global routing trials routed the tree database of signoff-12,
or of a working copy with the free map moved, alone, and their result is
the guide length of the long clock nets.

=========  ===================================================  ================================
Trial      Change                                               Result
=========  ===================================================  ================================
grt-1      length bound of 2,000 um on the four long nets,      guides unchanged
           the router's own command
grt-2      no spacing rule on eight clock nets                  trunk to channel 0 at 2,844 um
grt-3      no upper-layer adjustment                            that trunk at 2,110 um, other
                                                                trunks longer
fm-160     free map 160 um clear of the column                  three trunks 470 to 650 um over
                                                                their half perimeter
fm-450     free map 450 um clear                                four trunks 420 to 950 um over
cf-1       clock tree nets routed first                         trunk to channel 0 at 1,850 um,
                                                                lane 0 and 1 branches at 1,886
                                                                and 1,872 um
=========  ===================================================  ================================

The layout trials ran each from a fresh floorplan, or from the tree stage
where only the tree changed, to the final database and the route figures.

=========  ===================================================  =========  =========  ===========
Trial      Change                                               Skew (ns)  Insertion  SRAM lead
                                                                           (ns)       (ns)
=========  ===================================================  =========  =========  ===========
fm-300     free map 300 um clear, chip laid out                 0.410      1.564      0.767-0.971
ct-a       clock-first, roots for full regions, leaf reach      0.382      1.537      0.777-0.930
ct-b       ct-a with root buffers on the pad cell               0.379      1.395      0.615-0.886
ct-c       ct-b with lone roots in the balance, early gates     0.364      1.399      0.616-0.894
           one level lower
ct-d       ct-c with feed buffers and taps sized again in the   0.237      1.400      0.608-0.893
           ECO
ct-e       ct-d with the scan_en reach for gate copies          0.214      1.394      0.605-0.888
ct-f       ct-e with the upper scan_en nets twice as wide       0.233      1.398      0.622-0.892
ct-g       ct-e with the scan_en tree repaired in the ECO       0.214      1.393      0.606-0.888
g-a        grade, as ct-a                                       0.289      1.831      0.681-1.053
g-b        grade, as ct-d with a root buffer for the centre     0.256      1.708      0.737-1.046
           trunk and no SRAM branch on the centre or arms
g-c        grade, as g-b with the scan_en reach                 --         --         --
=========  ===================================================  =========  =========  ===========

A length bound on the trunks, the router's own way to lay nets first,
left the guides byte for byte as they were (grt-1), so the router does not
use it in global routing. Moving the free map away from the column
(fm-160, fm-300, fm-450) moved the detours to other trunks. At 300 um the
trunks kept their estimates, but the congestion total of global routing
rose from 746 to 2,862 tracks and the insertion delay stayed at 1.564 ns,
so the floorplan was kept.

Routing the clock tree nets first (cf-1) holds every other net back as a
special net, routes the 235 clock nets above the leaves alone and then
routes the held nets around them in an incremental session. The trunks and
branches then keep their half perimeters. In the three layouts compared,
the incremental routing of the held nets left every trunk and branch guide
as the first pass laid it but one, which it lengthened by 14 um. The region means of the
chip came within 0.09 ns of each other (ct-a), against 0.35 ns before.

The root buffers were one level below the pad buffer, which also fed the
SRAM root and the early branches. Fed from the pad cell beside the pad
buffer (ct-b), they take one buffer off every register path, 0.14 ns, and
the pad cell's three buffer loads slowed its output by 0.05 ns. The SRAM
leads shrank by the same amount and stay inside the window.

The skew of ct-a to ct-c was set by small groups under clock gates: a gate
of 2 or 20 registers drives a light tap and arrives 0.2 ns early whatever
size its tap has, and a root that carries gates alone was not balanced.
The balance now takes such roots in, hangs an early gate on a region buffer
of its region, one level lower, where that brings it nearer the target,
and gives it a buffer of its own where no region buffer has room. Taps of
2, chosen on placement estimates to slow a region, were the latest after
routing. The ECO's functional round now sizes every core_clk tap again on
extracted wires against the mean of all registers (ct-d, 44 of 124 taps),
which leaves the insertion delay where it is. G-c was judged by the
sign-off command's slack, electrical and clocks checks alone, and its clock
figures were not taken.

4. Test enable slew
===================

The sign-off command's electrical check, run alone on ct-d, failed on the
test enable (SCE) pins of five clock gate copies, up to 3.611 ns against
the Liberty limit of 2.507 ns at the slow corner. The copies took the
nearest scan_en net with room, whose driver stood at the north edge, and
the net reached 6,129 um. A copy now takes such a net only if its driver
stands within 200 um, and otherwise a buffer of its own from the nearest
net (ct-e). The check then failed on the input of two level-2 scan_en
buffers at 2.531 ns, at the end of a net from the level-3 buffer in lane
channel 0 that the clock-first routing had lengthened from 4,381 to
5,741 um. The held tree cannot be repaired, and twice the wire width made
it worse, 3.714 ns (ct-f), so the ECO now releases the tree for its design
repair, which adds 10 buffers on 4 of its nets in the shift round, the only
mode that times them (ct-g).

.. code-block:: text

   ct-d  fail slew/shift/slow_1p08V_125C: 9 pins over; worst
         u_core.u_engine.g_lane[0].u_lane.u_clock_gate.u_cell_channel_0_5/SCE
         3.611 ns (at most 2.507)
   ct-e  fail slew/func/slow_1p08V_125C: 2 pins over; worst
         scan_en_buf_2_14/A 2.531 ns (at most 2.507)
   ct-g  PASS  electrical   28 of 28 items passed

5. Sign-off run
===============

Signoff-13 built commit de852eb from a clean checkout in 11 minutes for the
chip and for the grade, side by side, and judged every level with the
record renewed. The verdicts were:

.. code-block:: text

   SIGNOFF PASS kilsyth: 28 passed; not applicable: lock, frozen, rebuilt,
   levels, faults, record
   SIGNOFF PASS kilsyth_eco1: 29 passed; not applicable: lock, rebuilt,
   levels, faults, record
   SIGNOFF OPEN kilsyth_150 (not signed off): 24 passed; open: bench,
   coverage, mutants, gatesim; not applicable: lock, frozen, rebuilt,
   levels, faults, record

The grade's open checks are the five rows of the locked bench's watchdog,
as before. Its clocks check passed, with no pin over the slew limit, so
the row of its clock slew came off the pending list. The own checks passed
on every level. The figures that moved are listed below.

===============================  ==========  ==========  ==========  ==========
Figure                           Chip        Chip        Grade       Grade
                                 signoff-12  signoff-13  signoff-12  signoff-13
===============================  ==========  ==========  ==========  ==========
core_clk insertion (ns)          1.581       1.393       1.858       1.731
core_clk skew (ns)               0.658       0.214       0.321       0.252
SRAM lead (ns)                   0.471 to    0.606 to    0.629 to    0.766 to
                                 0.975       0.888       1.088       1.071
clock pin slew, typical (ps)     118.2       124.4       168.3       126.4
clock target check               5 of 8      8 of 8      6 of 8      8 of 8
setup slack (ns)                 +0.156      +0.148      +0.171      +0.199
hold slack (ns)                  +0.055      +0.059      +0.053      +0.059
workload power (mW)              110.70      110.48      122.61      122.84
clock network power (mW)         16.39       16.14       18.67       18.90
static drop, VDD                 1.73%       1.44%       1.45%       1.41%
grid current density, of limit   0.574       0.518       0.374       0.308
hold buffers                     1,665       1,372       1,160       707
===============================  ==========  ==========  ==========  ==========

6. Not checked
==============

The kit's extra rule decks did not finish on the GDS of signoff-13: a run
of the chip, metal revision 1 and the grade side by side was stopped after
2 h 8 min, before any of them had ended. The clock
plan was not tried on a second placement, and the free map trials were
judged on one placement each. The incremental routing of the held nets is
the router's, and its quality was judged only by the guide lengths of one
tree database and by detailed routing ending clean.
