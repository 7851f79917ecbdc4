=================================
Kilsyth-BCM design specification
=================================

1. Design
=========

Kilsyth-BCM is the cache manager of a drive controller's disk buffer, built as
a flat IHP SG13G2 chip in a 56-pin QFN. It searches an extent directory for
every host command, classifies each overlap, trims the directory on writes,
allocates buffer pages, spots sequential streams and issues read-ahead, and
picks extents to destage in rotational order. What is seen at the pins and
registers is specified in the Kilsyth-BCM interface specification. This
document gives the implementation: units, pipelines, clocking, memories,
floorplan and the budgets behind them.

The directory is held in LANES banks of 256 descriptors, one bank per compare
lane. Every pass reads row r of every bank in the same cycle, so a lookup of
256 x LANES descriptors takes 256 cycles whatever LANES is. LANES is the
sizing parameter of the design (range 6 to 10). It is 8, chosen at the first
synthesis as the value that brings the chip nearest 32,000 cells (section 8).

The chip is signed off flat as one level, ``kilsyth``. The top module
``kilsyth_top`` holds the pad ring and ``kilsyth_core``.

2. Units
========

2.1 Block structure
-------------------

The units and their clock domains are listed below. Every unit is one or more
SystemVerilog modules, one module per file. Memories, clock gates, clock
multiplexers and synchronizers are instantiated only through wrappers
(``sram_bank``, ``sram_free_map``, ``sram_hit_list``, ``clock_gate``,
``clock_mux``, ``sync_bit``, ``reset_sync``).

====================  ==========  ================================================================
Unit (module)         Domain      Function
====================  ==========  ================================================================
``clk_rst``           all         clock multiplexers for test, reset synchronizers per domain
``cmd_port``          bus         assembles six-byte commands, writes the command FIFO
``cmd_fifo``          bus, core   four commands in flops, Gray pointers
``sequencer``         core        takes commands, runs passes, row counter, post-pass writes,
                                  rotational position divider, counters
``compare_lane``      core        bank wrapper, read capture, compare, classify, trim, write-back,
                                  destage, reclaim and free-slot candidates
``merge``             core        reduces lane records per channel and then centrally, queues
                                  records for the hit-list write port, reduces candidates
``allocator``         core        owns the free map, scans it, caches free runs, marks and frees
``stream_table``      core        eight next-expected LBAs, read-ahead decision
``hit_list``          core, bus   two-port SRAM used as a dual-clock record FIFO
``res_port``          bus         reads hit-list port B, sends eight-byte records
``servo_sampler``     core        synchronizes ``servo_strobe``, captures ``servo_pos``
``spi_port``          SPI         SPI mode 0 slave, request toggle, held address and data
``reg_file``          core        settings, status, counters, self-test results
``mbist``             core        March C- sequencer and one collar per memory
``scan_ports``        core        scan outputs, reconnected to the chains by the layout flow
====================  ==========  ================================================================

2.2 Lane pipeline
-----------------

A lookup pass reads every row with no gap. Row r moves through the lane
pipeline as listed below, with edges counted from the edge at which the
sequencer takes the command.

=========  ==========================================================================
Edge       Stage
=========  ==========================================================================
0          command taken, row address 0 registered at every bank
r+1        bank reads row r
r+2        read data captured in ``capture_q`` at the bank pins, with no logic in front
r+3        compare: E+L, and the range comparisons against the command and the
           read-ahead range
r+4        classify and form the record (first LBA, length, page)
r+5, r+6   record words written to the hit list
=========  ==========================================================================

The bank read (5.22 ns from clock to output at the slow corner) ends in
``capture_q`` with nothing else on the SRAM outputs, so the read path has only
wire and the capture setup to fit beside it. ``capture_q`` loads every cycle,
has no reset and no enable, and is also the register that the self-test collar
compares from.

The merge holds back the newest record of the current group until the next
record of that group arrives or the pass ends, so that the last flag can be set
on the last record without a closing record. When a row's records cannot all
be taken because the merge queue or the hit list is short of space, the merge
refuses that row, the sequencer drops the rows behind it in the pipeline and
sets the row counter back to the refused row, and the row is read again once
space is free. No record is lost or written twice. This replay replaces a
pipeline hold, which would have needed a second register behind every SRAM
output.

2.3 Write pass
--------------

A write uses a read-modify-write pass at half rate: even cycles read row r, and
odd cycles write row r back five cycles after its read. The lane decides the
write-back of each row from the overlap class alone. A covering extent is
written back dirty. A head is written back with its new length, and its cut
pages are pushed to the allocator's free queue. An interior extent is written
back as pages owed (valid 0, dirty 1), with its page and length kept. A tail
and an extension candidate are only remembered. The candidate is a valid dirty
extent whose end E+L is S and for which L+N is at most 1023. Extents never
overlap, so at most one lane reports it, and the merge keeps it.

After the pass the sequencer writes the tail trim, which needs rot(S+N) from the
divider, and then either the extension, a new dirty descriptor in the first free
slot, or nothing (a through record). The choice is made as the post-pass step
begins, and only when no extent covered the write. The sequencer adds the
candidate's page and length, and chooses the extension when P+L is the start of
any of the four runs in the allocator's cache at that moment and that run holds
N pages. The reservation then asks for N pages at P+L, which the allocator
grants from that run. Otherwise the new descriptor takes a cached run that
holds N pages, and failing that the write goes through. One reservation request
serves either choice. The runs are compared in the sequencer after the pass
rather than in the lanes, because pages freed during the pass, such as the tail
cut of the previous write, can change the cached runs.

Pages owed keep the free queue bounded. One write can cut up to 1,023 extents,
and the free map takes one word every two cycles, so the frees of interior
extents are left to the next reclaim pass, which frees owed rows at the rate the
queue allows. A write pass pushes at most two frees (its head and its tail), and
the sequencer starts it only when the queue has room for both.

2.4 Background passes
---------------------

A destage pass reads every row at full rate. Each lane keeps its dirty extent
with the least distance (rot - servo) mod 128, the merge reduces the lanes,
and one post-pass write clears the chosen extent's dirty flag. A reclaim pass is
a read-modify-write pass in which one lane writes back. Clean extents lose
their prefetch flag on a first visit and are dropped on the next, and owed rows
are freed, each only while the free queue has room. The sequencer counts owed
rows in every pass, and reclaim is due while any remain, whatever the
thresholds.

Whether ``FREE_PAGES`` or ``FREE_SLOTS`` is below its threshold is latched as a
reclaim pass starts. When neither is, the pass goes to the first lane at or
after the round-robin pointer that held owed rows at the end of the previous
pass (the merge marks these lanes), and it frees owed rows only, leaving clean
extents and prefetch flags as they are. Under a threshold the lanes are taken
in plain round-robin, because every lane must be reached for its clean extents.

A fill or new write descriptor that the allocator refuses for want of a free
run counts as a crossed page threshold while ``RECLAIM_PAGES`` is not 0. Frees
of short extents can leave ``FREE_PAGES`` above the threshold with no run long
enough for a fill, and no other condition would then start reclaim. The
shortage clears when a fill or a new write descriptor gets its pages, or when a
reclaim pass changes something.

2.5 Allocator
-------------

The allocator alone owns the free map (one bit per page, 1 = free, page 16w+b
in word w bit b). A reservation takes the first N pages of the first cached run
that holds N pages at once, and queues the map marks. The reservation of an
extension names its first page and is granted only from a run that starts
there. Frees enter an eight-entry queue. Marks and frees are read-modify-writes
of single words, and the scan uses the idle port cycles. A scan starts only
when no mark or free is pending, records the reservations made while it runs,
and cuts each of them out of the runs it found, so that no page can be cached
while it is reserved or owned. A reservation request is acknowledged exactly
two cycles after it rises. A scan hand-over that meets an accepted request
waits one cycle, so the request is granted from the cache that it was qualified
against. A free written into a word that the scan has already read restarts the
scan, so the cache holds the longest free run within 600 idle cycles (528 was
the worst seen in the allocator's unit bench).

A refusal is reported as a shortage only when the cache was exact as the
request was accepted, that is with no scan running, no mark or free pending and
no map write since the last scan began. The map then holds no free run of the
requested length.

3. Clocks, resets and modes
===========================

3.1 Clock domains
-----------------

The three clocks are asynchronous to each other. Their names are the port
names and the constraint names.

==============  =========================  ==============================================
Clock           Frequency                  Logic
==============  =========================  ==============================================
``core_clk``    133 MHz, 25 MHz in shift   engine, allocator, registers, self-test, every
                                           SRAM port except hit-list port B
``bus_clk``     50 MHz                     command port, result port, hit-list port B
``spi_sck``     20 MHz                     SPI shift register and frame decoder
==============  =========================  ==============================================

The bus domain runs on the output of a clock multiplexer that selects
``core_clk`` when ``scan_mode`` or ``bist_mode`` is high, so hit-list port B is
read at 7.5 ns during the self-test. The SPI domain has its own multiplexer,
which selects ``core_clk`` only in scan mode, so the self-test results can be
read over SPI while ``bist_mode`` is high. Every SRAM except hit-list port B has
its functional and BIST clock pins on one net, because the Liberty times the
read data only from the functional clock.

3.2 Crossings
-------------

Every crossing between the domains is one of the structures below.

================  ============  ===========================================================
Crossing          Direction     Structure
================  ============  ===========================================================
command FIFO      bus to core   four entries in flops, Gray pointers
hit list          core to bus   two-port SRAM, Gray pointers published at record boundaries
SPI request       SPI to core   toggle synchronizer, held address and data
SPI read data     core to SPI   toggle synchronizer, held data
core initialized  core to bus   two-flop synchronizer of a level
servo position    pins to core  two-flop synchronizer of the strobe, held data
================  ============  ===========================================================

3.3 Resets
----------

``rst_n`` asserts every domain's reset asynchronously, and each domain releases
it through its own two-flop synchronizer. The engine and the bus domain are
also held in reset while ``bist_mode`` is high. The register file, the
self-test and the SPI port are reset by ``rst_n`` alone, except that
``spi_cs_n`` high also clears the SPI bit counter, shift register and MISO
register directly. In scan mode every reset synchronizer passes ``rst_n``
through, so resets are controlled from the pin during capture.

3.4 Timing modes
----------------

Each mode has its own constraint file and is timed at the slow and fast
corners.

======  ===================================================  ==========  ==================
Mode    Case analysis                                        core_clk    Purpose
======  ===================================================  ==========  ==================
func    ``scan_mode`` 0, ``scan_en`` 0, ``bist_mode`` 0      7.5 ns      normal operation
mbist   ``scan_mode`` 0, ``scan_en`` 0, ``bist_mode`` 1      7.5 ns      March C- at speed
shift   ``scan_mode`` 1, ``scan_en`` free                    40 ns       scan shift and
                                                                         capture
======  ===================================================  ==========  ==================

4. Memories
===========

All macros are IHP SG13G2 SRAMs with BIST ports. Functional logic uses only the
functional pins and the self-test only the ``*_BIST_*`` pins, so no functional
SRAM path passes through a test gate. The delay inputs are tied to 1 and the
bit masks to all ones.

==================  ====================================  ==================  ======================
Instance            Macro                                 Size (um)           Use
==================  ====================================  ==================  ======================
bank 0 to 7         ``RM_IHPSG13_1P_256x64_c2_bm_bist``   784.48 x 118.78     extent descriptors
free map            ``RM_IHPSG13_1P_256x16_c2_bm_bist``   236.80 x 118.78     free bit per page
hit list            ``RM_IHPSG13_2P_256x32_c2_bm_bist``   702.83 x 136.97     record FIFO
==================  ====================================  ==================  ======================

A descriptor packs its fields into the 64 bits of a bank row as follows.

=======  ====================
Bits     Field
=======  ====================
31:0     start LBA
41:32    length, 1 to 1023
53:42    first buffer page
60:54    rotational position
61       valid
62       dirty
63       prefetch
=======  ====================

A row with valid 0 and dirty 1 is a row of pages owed (section 2.3). It is
neither an extent nor a free slot.

5. Budgets
==========

5.1 Lookup latency
------------------

Row 255 is read at edge 256 and classified at edge 259, and its record words
are written at edges 260 and 261. The merge releases the held-back last record
when the pass ends. A complete miss is known once row 255 is in the compare
stage after edge 258, so the fill is requested in that cycle, with the free
slots seen up to row 255. The reservation is acknowledged at edge 260 and the
fill record is written at edges 262 and 263. That gives the bound of 263
cycles. A record that waits for the single write port behind another adds
2 cycles, and so does each row replay beyond the first cycle of waiting, so
these are counted as contention.

5.2 Write time
--------------

The read-modify-write pass takes 2 x 256 = 512 cycles, and the write-back of
row 255 lands 5 cycles after its read. The tail trim and the extension or new
descriptor are one write each, and the record is two hit-list words, so a write
ends within 512 + 8 = 520 cycles of the accept edge.

5.3 Throughput
--------------

A hit lookup occupies the banks for 256 reads plus the accept cycle, and the
next command is taken as soon as the banks are free, so back-to-back hits take
about 257 to 263 cycles each, or 507,000 to 519,000 lookups per second at
133.3 MHz. A stream read with hits, a through record and a read-ahead requests
its read-ahead pages at edge 260, while its own group closes, and the next
command is taken 266 cycles after it (501,000 per second). The result port
sends a one-record answer in 8 bus cycles (160 ns) and the command port takes a
command in 6 (120 ns), both well inside the 1.9 us that a lookup takes.

5.4 Self-test length
--------------------

March C- costs 10 operations per word, so one background takes 2,560 cycles on
256 words and seven take 17,920. Both hit-list BIST enables rise at the start
and fall at the end, and port B stays idle during the first four backgrounds,
so no enable changes in mid-test. The idle cycles around the enable changes,
the compare latency and the reset synchronizer add 10 cycles, so the test ends
17,930 cycles after ``rst_n`` is released (``BIST_CYCLES`` reads 17,926),
inside the 18,500 allowed.

5.5 SRAM read path
------------------

At the slow corner the clock-to-output is 5.22 ns. With 5% late derate
(0.26 ns), 0.2 ns of setup uncertainty and about 0.1 ns of capture setup, about
1.7 ns of the 7.5 ns period remain for the wire from the pins to
``capture_q``. The SRAM inputs need 0.85 ns (address) to 1.05 ns (data) of hold
at the slow corner, so the SRAM clock pins are fed from an early branch of the
clock tree, 0.5 to 1.0 ns ahead of the registers, which moves the read window
and removes most of the hold buffering.

6. Floorplan
============

6.1 Core and die
----------------

The macros cover 0.870 mm2 (eight banks 0.745, free map 0.028, hit list
0.096). With the logic estimated at 0.55 mm2, 53% utilization needs
(0.870 + 0.55) / 0.53 = 2.68 mm2 of core, plus the 0.04 mm2 keep-out, which is
a square core of 1,649 um. Four bank pairs with 150 um channels need
4 x (2 x 118.78 + 150) = 1,550 um of height plus halos, so the 53% side
governs. The pad ring adds about 340 um on each side (bond pad, seal ring,
180 um pad cells and the core ring), so the die is about 2,330 um square. The
floorplan report of each layout run states both sides and the resulting
utilization.

6.2 Arrangement
---------------

Macros stand only in R0 or MX, because their Metal2 pins need vertical access
from the bottom edge. The banks form face-to-face pairs: an R0 bank (pins down)
above a lane channel and an MX bank (pins up) below it, so that one channel
holds both lanes' logic along their pin edges. No signal can cross a bank row
vertically (Metal1 to Metal4 are blocked, Metal5 is horizontal), so every
channel opens west onto the logic region.

The four pairs form one column against the east core edge. The logic region
fills the west of the core and holds, from west to east, the command port near
the west pads, the sequencer, stream table and allocator with the free map,
and the merge and hit list at the channels' mouths. The result port sits beside
the hit list and reaches the east pads along a channel. The north edge of the
logic region holds the SPI port, registers, reset synchronizers and the
self-test controller, and the south edge the servo sampler and scan control.
The 200 x 200 um keep-out at the south-west core corner holds no cell, macro or
wire below Metal5.

6.3 Power
---------

The grid has Metal1 rails, Metal5 straps across the macros' Metal4 supply pins,
and TopMetal1 and TopMetal2 straps, fed from a core ring that the four VDD and
four VSS pads supply, one of each on every side. The chip is one flat level,
so the whole 3% static drop of each rail is its own, with the pads as the only
sources, and the grid's currents must stay within the kit's DC current density
limits.

7. Test
=======

7.1 Scan
--------

Every register except the first stage of a synchronizer is a scan flop, in 8
chains of near-equal length stitched in placement order, with a lockup latch
where a chain changes clock domain. No chain ends on a synchronizer's first
stage. Chain i enters at ``cmd_data[i]`` and leaves at ``res_data[i]`` through a
multiplexer in the RTL. Clock gates are ``sg13g2_slgcp_1`` cells whose test
enable is ``scan_en``.

7.2 Memory self-test
--------------------

One March C- sequencer drives all ten memories in lockstep, and one collar
beside each memory drives its BIST pins from its own registers and compares the
read data held in the functional capture register (for hit-list port B, the
result port's). Port A of the hit list is never read by the function, so its
collar has its own capture register as the only load of ``A_DOUT``. The fault
classes covered are stuck-at, transition, coupling and address decoder faults,
as in "Memory Testing", sections "Faults" and "March test notation".

8. Size
=======

The lane count was chosen from a synthesis of the whole chip at each even
value of LANES, since banks come in face-to-face pairs. Registers were kept as
written, with the constraints of the ``func`` mode. Cells are counted as the
sign-off counts them, without buffers, ties, pads and memories.

=====  ============  ===========  ==========  ======================
LANES  Logic cells   All cells    Registers   Cell area (mm2)
=====  ============  ===========  ==========  ======================
6      29,510        30,804       6,278       0.53
8      33,755        35,406       7,336       0.62
10     38,509        40,344       8,394       0.71
=====  ============  ===========  ==========  ======================

LANES = 8 is nearest to the planned 32,000 cells (1,755 over, against 2,490
under at 6), so the chip keeps eight banks and 2,048 descriptors. The cell area
is the synthesized area less the memories and pads. The run that gave these
figures is recorded under "Lane count" in the run records.

9. RTL freeze
=============

The RTL is frozen as it stands in commit 10094ae. The whole-chip testbench
passes all twelve runs on it and on its routed netlist, its runs reach 99.1%
of the lines and 98.3% of the branches, and a whole sign-off run of its
routed chip has been made in every mode. After the freeze, an RTL change
needs a reason from a report, a review or a failing test, and is recorded
with that reason.

The figures of the frozen design are given below, from the synthesis and
floorplan report of the layout built from that RTL.

=====================================  ==========================
Figure                                 Value
=====================================  ==========================
logic cells, buffers and ties aside    34,401
synthesized cells                      35,623
registers                              7,380
cell area before placement repairs     0.767 mm2
macro area (10 SRAMs)                  0.870 mm2
keep-out                               200 x 200 um
side for 53% utilization               1,768.54 um
side that the bank column needs        1,599.38 um
core                                   1,784.16 um square
die                                    2,464.80 um square
utilization at placement               53.4%
=====================================  ==========================

The 53% side governs, and the core is that side rounded up to a whole
number of 30.24 um steps ("Kilsyth-BCM layout", section 1.1, derives both
sides). The core's south-west corner stands at (340.32, 340.20) um on the
die.

One RTL change has been made since the freeze, in commits 3a43f6c and
70b086a. The second whole sign-off run (signoff-2, commit 01c26ed) left the
electrical check open on the ``spi_miso`` pad in every mode and corner, as
below.

.. code-block:: text

   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst
   u_pad_spi_miso/pad 1.025e+04 fF (at most 1e+04)

The 10 pF board load and the 0.25 pF of the pad net exceed the 10 pF delay
tables of every three-state pad of the kit. ``spi_miso`` was therefore moved to
the push-pull ``sg13g2_IOPadOut16mA``, whose tables reach 15 pF like those of
the bus outputs, and its output enable was removed from the SPI port, the core
and the pad ring. The MISO register is cleared asynchronously while the SPI
domain is in reset or no frame has started, so the pin is driven low between
frames and in reset, and the first bit of a frame is 0. A rising-edge flop
cleared by ``spi_cs_n`` marks the start of a frame and releases that clear on
the frame's first rising edge, because ``spi_cs_n`` may change as late as the
falling edge that clocks the MISO register. The SPI link
is point-to-point as a result (interface specification, section 9.4).

10. 150 MHz grade
=================

10.1 Scope
----------

The grade ``kilsyth_150`` is the chip with ``core_clk`` at 150 MHz (6.667 ns)
in the functional and self-test modes. It keeps the die of 2,464.80 um, the
pad ring, bond map, package, keep-out, the eight lanes and the ten SRAMs of
the chip, and has the function of metal revision 1: the frozen RTL with the
revision's patch, so ``REVISION`` reads 0x0001 and the malformed-command flag
is present. It is a mask set of its own, so its cells, the floorplan inside
the core, the clock tree and the routing are its own. The clocks of the
other modes and domains and every pin budget stay as in section 3.

The grade's clocks are listed below.

==============  ============  ============  ============
Clock           func          mbist         shift
==============  ============  ============  ============
``core_clk``    6.667 ns      6.667 ns      40 ns
``bus_clk``     20 ns         core_clk      --
``spi_sck``     50 ns         50 ns         core_clk
==============  ============  ============  ============

A lookup still takes at most 263 cycles and a write 520, so the back-to-back
hit rate of section 5.3 becomes 570,000 to 584,000 lookups per second, and
the self-test of 17,930 cycles ends 119.5 us after ``rst_n`` is released.
A stream read with a read-ahead takes 266 cycles (563,900 per second). The
result port still sends a record in 160 ns, so a sustained rate of 562,500
lookups per second holds only while a lookup answers with at most 11
records, against 12 at 133 MHz. The specification's lookup rate for the
grade is at least 562,500 per second, measured on the bench's workload.
The output pads drive the 10 pF board load as on the chip, above the kit's
``max_capacitance`` of the 16 mA pads (2.1 pF at the slow corner) but within
their delay tables, and the sign-off configuration gives that reason.

10.2 Register paths
-------------------

At the slow corner a path between two scan flops in different quarters of
the tree (section 10.4) has the period less 0.2 ns of setup uncertainty,
up to 0.31 ns of skew, about 0.10 ns of derate on the 1.0 ns of clock branch
below the centre buffer on each side, and the setup of ``sg13g2_sdfrbpq_1``,
which is 0.39 ns at the 0.3 ns data slew of a long chain. With the 5% late
derate on the data path, the path itself may take
(6.667 - 0.2 - 0.31 - 0.10 - 0.39) / 1.05 = 5.4 ns, against 6.2 ns at
7.5 ns. Less 0.45 ns of clock-to-output, that is about 25 gates of 0.2 ns.
Paths inside one region share the tree down to their region buffer or tap
and keep about 0.3 ns more.

The routed database of release 1.3, timed at 6.667 ns by the class script
of the run record "150 MHz speed grade" (which reads about 0.2 ns more
pessimistic than sign-off), misses setup at 1,082 endpoints of the slow
corner, worst by 0.893 ns, and meets hold everywhere. The misses are
compare chains of up to 30 gates in the lanes, the allocator and the
sequencer, and the sequencer's broadcast to the 64-bit write-back registers
of all lanes, whose delay is two thirds wire. The run record, section 1,
gives the table by class. The grade is therefore synthesized against
6.667 ns, and the broadcast is left to placement and repair, which buffer
it along the channels.

10.3 SRAM read path and lead window
-----------------------------------

The bounds on the lead of the SRAM clock branch (section 5.5) are worked
out again below for 6.667 ns, at the slow corner unless stated, with the
figures of the kit's SRAM Liberty.

The clock-to-output of 5.29 ns is the table's value at 0.19 ns of clock
slew and 0.034 pF of load.

=================================  ===================================  ============  ============
Bound                              From                                 7.5 ns        6.667 ns
=================================  ===================================  ============  ============
read data into ``capture_q``       5.29 x 1.05 + 0.31 + 0.2 + 0.1       lead above    lead above
                                   ns against the period and lead       -1.34 ns      -0.50 ns
address hold at the SRAM           0.92 ns at 0.11 ns of clock slew,    lead above    lead above
                                   0.05 ns of uncertainty, about 0.4    0.57 ns       0.57 ns
                                   ns of flop and wire
data hold at the SRAM              1.06 ns, as above                    lead above    lead above
                                                                        0.71 ns       0.71 ns
read data hold at ``capture_q``    1.85 x 0.95 ns at the fast corner    lead below    lead below
                                                                        about 1.65    about 1.65
                                                                        ns            ns
write and enable setup at the      0.85 ns setup, 0.2 ns uncertainty,   lead below    lead below
SRAM                               0.65 ns of flop and wire             5.7 ns        4.9 ns
=================================  ===================================  ============  ============

The read bound and the setup bound at the SRAM move with the period, and
neither binds. The grade's lead window is 0.6 to 1.1 ns. Its lower end is
the address hold, so that no address pin needs a hold buffer, and the data
pins of a bank whose lead is below 0.71 ns get hold buffers from the repair,
as on the chip. Its upper end keeps 0.55 ns from the read data hold at the
fast corner. With a lead of 0.6 ns the wire from the SRAM pins to
``capture_q`` has about 1.1 ns, against 1.9 ns at 7.5 ns.

Hit-list port B is read on the bus tree in self-test, which has no early
branch. Its clock-to-output is about 0.10 ns above the banks', so
5.39 x 1.05 + 0.61 = 6.27 ns leaves about 0.40 ns for the wire to the result
port's capture register at 6.667 ns, against 1.23 ns at 7.5 ns.

10.4 Clock tree top
-------------------

The chip's tree drives each region buffer from a root of its own beside the
north pad, so the trunks run up to 2,100 um and their routed delay exceeded
the placement estimates that the balance fits by 0.1 to 0.3 ns. The grade's
top is a trunk from a root buffer beside the pad to a centre buffer in the
middle of the region buffers, and an H of four arm buffers, each at the
middle of a quarter of the region buffers. A root stands beside its arm, or at the
mouth of its lane channel, and drives a trunk of at most about 700 um to
its region buffer, so every region's wire is short and of about equal
length, and paths between regions share the tree down to the centre or an
arm. The levels below the roots are those of
the chip. The planned insertion delay is the sum below.

=============================================  ==========
Part                                           Delay (ns)
=============================================  ==========
pad net and root buffer                        0.15
trunk of about 1,000 um to the centre buffer   0.25
centre buffer with four arms                   0.20
arm buffer with its roots                      0.15
root with its trunk of up to 700 um            0.20
region buffer with 8 taps                      0.22
tap with 8 leaves                              0.18
leaf with its 8 clock pins and their wire      0.25
=============================================  ==========

The sum is 1.60 ns with seven buffers from the pad to a register, against
1.30 ns planned and 1.500 ns measured for the six of the chip's tree of
release 1.3. A lane clock gate
takes the place of a region buffer and is about 0.1 ns slower, which the
balance takes out of the ungated branches.

The insertion delay itself binds no budget. The shift-mode pins keep
several nanoseconds at 1.85 ns, and what the tree costs the register paths
is the derate on the part below the common point of two registers. On the
chip's tree that part is about 1.2 ns for registers in different regions,
because they share only the top of the tree beside the pad. Under the H they
share about 0.6 ns down to the centre buffer, so an insertion delay of up to
1.80 ns costs them no more derate than the chip's tree did. The grade's
targets are therefore an insertion delay of at most 1.80 ns, a skew of at
most 0.31 ns (the figure that section 10.2 budgets), the lead window of
section 10.3, and at most 7, 4 and 5 buffer levels on ``core_clk``,
``bus_clk`` and ``spi_sck``. In self-test ``core_clk`` also reaches the bus
domain through its multiplexer and four levels of its own, about 0.6 ns
earlier than the core registers, and the paths between the two trees are
timed in the ``mbist`` mode.

10.5 Crossings
--------------

The crossings and their structures are those of section 3.2. Every bound
in the constraints that was one core period becomes 6.667 ns, and the
bound on ``bist_done`` and ``bist_fail`` becomes two core periods. The
synchronizers' first stages see a core period of 6.667 ns, so their
resolution time is 0.83 ns shorter than at 7.5 ns.

The first stage of every synchronizer is ``sg13g2_dfrbpq_1``. Its
metastability was simulated with the kit's transistor models and cell
netlist (``make g150-mtbf``), with the slowest clock, data and reset edges
that any first stage of the grade's routed database sees and the load of
its largest first-stage net. The resolution time of the master latch fits
t = t0 - tau ln(dt) over 9 offsets from 1e-18 to 1e-14 s with an rms error
under 0.3 ps, which gives the constants below.

=========  ===========  ===========  ===========
Corner     Event        tau (ps)     T0 (ps)
=========  ===========  ===========  ===========
slow       data rise    115.7        215
slow       data fall    115.5        379
slow       reset        115.8        202
           release
typical    data rise    63.2         249
=========  ===========  ===========  ===========

The MTBF of each synchronizer is exp(t_r / tau) / (T0 f_clock f_data) at
the slow corner, with the worse data event, where t_r is the setup slack
from the first stage to the second in the grade's routed database at its
own period (uncertainty and derate taken out) and f_data the most changes
per second that the design allows at the first stage. The synchronizers
into ``core_clk`` are the short ones, and the worst of them are listed
below. Those into the 20 ns and 50 ns domains exceed 1e59 years.

==============================  ============  ==========  ==========  ==============
Synchronizer                    Rate (/us)    t_r (ns)    MTBF at     MTBF at
                                                          150 MHz     133.3 MHz
                                                          (years)     (years)
==============================  ============  ==========  ==========  ==============
servo strobe                    33.3          5.83        1.4e8       2.1e11
hit-list read pointer, bit 0    6.25          5.74        3.4e8       5.2e11
command FIFO write pointer,     4.17          5.78        7.0e8       1.1e12
bit 0
hit-list read pointer, bit 1    3.13          5.78        9.4e8       1.4e12
==============================  ============  ==========  ==========  ==============

All 31 synchronizers together give 6.4e7 years at 150 MHz, against 9.8e10
years at 133.3 MHz on the same layout. The strobe rate is the interface
limit (30 ns high and low), and the reset synchronizers are taken at one
release a microsecond. The cell netlist has no parasitics of its own, and
the late side of the window is taken as equal to the early side.

The exceptions whose reason rests on the core period are worked out again
below for 6.667 ns. Every other exception of the constraints (the reset
pin, the scan inputs, the test straps and the bus pins in self-test) is
bounded by a figure that does not depend on the core clock.

=============================  ==========================================  ==========================================
Exception                      Reason                                      At 6.667 ns
=============================  ==========================================  ==========================================
Gray pointers and held data    the skew between pointer bits, and the      the bound is the destination's period or
between the clocks, at most    settling of held data, stays within one     less (6.667 ns into core_clk, 6.667 ns
one core period                period of the fastest destination           into the 20 ns and 50 ns domains)
``servo_pos``, at most one     the position is stable from 10 ns before    the capture comes 3 to 4 cycles, 20 to
core period                    the strobe rises until it falls, at least   27 ns, after the strobe rises, inside
                               30 ns later, and is captured after the      the 30 ns and more than 6.667 ns after
                               synchronized strobe                         any change
SPI address and data into      held from the request toggle's edge, and    settled 6.667 ns after the toggle, before
the core, at most one period   read after the toggle passes two            the second synchronizer edge, which is
                               synchronizer edges                          one period or more later
``bist_done``, ``bist_fail``,  the tester compares them two tester         two cycles of 6.667 ns, which the
at most two core periods       cycles after the edge                       tester pattern's own check confirms
                                                                           (integration notes, section 10.3)
=============================  ==========================================  ==========================================

The bench runs every crossing at 6.667 ns against the 20 ns bus clock and
the 50 ns SPI clock, and every run but the one of the malformed-command
flag's meeting sweep passes, which stops on the bench's watchdog (run
record "150 MHz speed grade").

10.6 Power, static drop and current density
-------------------------------------------

Nearly all of the chip's workload power is dynamic, so it scales with the
clock. Metal revision 1 drew 110.75 mW at the fast corner, of which the
clock network 16.67 mW, which at 150 MHz gives about 124.6 mW and 18.8 mW
against the grade's goals of 126 mW and 19.7 mW. The margin of 1.4 mW is
about 5 pF switched each cycle, so the estimate only shows that the goals
are within reach, and the grade's own netlist and activity are judged at
sign-off. The static drop of 1.61% and the worst grid current density of
release 1.3 (0.526 of the kit's limit, on a VDD Metal1 rail under the
buffers of 16 beside the core_clk pad) scale in the same way to about 1.8%
and 0.59, against 3% and 1. Under the H most of those buffers move from
the pad to the centre and the arms.
