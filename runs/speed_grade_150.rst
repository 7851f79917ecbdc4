==========================
150 MHz speed grade
==========================

1. Start
========

Release 1.3's routed database was timed at the grade's period before any
change, with the grade's constraints (``constraints/kilsyth_150``) and the
extraction of its own sign-off run (signoff-8 layout, final DEF digest
d55c3e2f...79db81af), in every mode at the slow and fast corners.
``make g150-class-start`` writes the table with ``flow/class_timing.tcl``,
which groups the failing endpoints of each mode and corner by class. A path
takes the first class that it fits, in the order of the table. Depth counts
the gates of the worst path of the class, and the wire share is the part of
its data arrival that the wires make: the delay from each output pin to the
next input pin, and of each gate's delay the share that the wire
capacitance makes of its load.

The failing endpoints of ``func`` at the slow corner are listed below.
``mbist`` gave the same table. No endpoint failed setup at the fast corner,
none failed hold at either corner, and ``shift`` (40 ns) had none.

==========================================  =========  =======  ========  =====  ====
Class                                       Endpoints  WNS ns   TNS ns    Depth  Wire
==========================================  =========  =======  ========  =====  ====
SRAM read data to the capture registers             0  --       --        --     --
row address and control, sequencer to             204  -0.753   -49.46    21     66%
lanes and SRAM inputs
compare and reduction (lanes, merge)              287  -0.893   -76.04    30     34%
hit-list write port                                 0  --       --        --     --
free map and allocator                            136  -0.877   -31.21    27     39%
clock gate enables                                  0  --       --        --     --
registers and SPI                                   5  -0.082   -0.34     36     62%
destination registers of crossings                  1  -0.069   -0.07     36     62%
sequencer, stream table and the rest              449  -0.829   -102.03   25     48%
paths that carry hold buffers (also above)          6  -0.054   -0.21     27     52%
==========================================  =========  =======  ========  =====  ====

The worst compare path runs from a lane's ``capture_q`` through 30 gates of
the read-ahead range compare to ``ahead3_q``, a ripple of ``a221oi`` and
``o21ai`` cells built for 7.5 ns. The worst row address path is the
sequencer's ``classify_valid_q`` fanned out to the 64-bit ``bank_din_q``
write-back registers of every lane, where two gates each drive 0.25 pF of
wire across the channels and take 1.1 and 1.0 ns. The registers and the
crossing rows are reset-recovery paths from the core reset synchronizer
through its buffer tree. The SRAM read path, which binds at 7.5 ns in the
plan, meets at 6.667 ns, because its early clock branch gives it 0.36 to
0.90 ns.

So the logic depth of the compare, allocator and sequencer classes, and the
broadcast wire of the row address class, decide the work. The row address
class is the only one whose delay is mostly lane wire, and that wire spans
the bank column from the sequencer to the farthest lane, which a move of
the macros or channels inside the core would not shorten. The floorplan
inside the core is therefore kept, and the broadcast is left to placement
and repair, which buffer it along the channels.

2. Fixes
========

2.1 Synthesis at 6.667 ns
-------------------------

The grade is synthesized from metal revision 1's patched RTL against its
own constraints (``tools/synth_150.tcl``), with the chip's settings: high
effort, every register kept with its name and polarity for the equivalence
check, and a further 5% of late derate over the constraints' own as room
for placement and repair. The estimate met 6.667 ns with 0.02 ns to spare,
with 36,107 cells against 36,265 for the same RTL at 7.5 ns, so the faster
logic cost no area. At placement the worst setup slack was -0.014 ns with
ideal clocks, 0.2% of the period.

2.2 Clock tree top
------------------

The chip's tree drives each region buffer from a root beside the north pad,
over trunks of up to 2,100 um. The grade's top (``CLOCK_TOP = h`` in
``flow/config_150.mk``) is a trunk from the pad buffer to a centre buffer in
the middle of the region entries and an H of four arms, each at the middle
of a quarter of the entries (layout notes, section 10.3). The three trials
below ran on the grade's netlist and placement, with the figures of global
routing from the flow and of the routed layout from the routing figures
report and the sign-off slack check. The overflow is that of the first
global route against the adjusted capacity (layout notes, section 7.1), and
every gcell edge kept free tracks in all three trials.

=====  ======================  ==========  =========  ==========  =========  =====  ======  ===========  =====  ===============
Trial  Top                     Setup at    Hold at    Overflow    Insertion  Skew   Levels  SRAM lead    Hold   Sign-off setup
                               global      global     (tracks)    ns         ns             ns           bufs   and hold ns
                               route ns    route ns
=====  ======================  ==========  =========  ==========  =========  =====  ======  ===========  =====  ===============
s1     star, as the chip       +0.077      -0.029     3,142       --         --     --      --           --     --
h1     H, every root beside    +0.220      +0.021     2,987       1.687      0.282  8       0.656-1.020  731    +0.166, +0.048
       its arm
h2     H, a channel's root at  +0.197      +0.033     2,907       1.722      0.281  7       0.684-1.053  783    +0.145, +0.055
       the channel mouth
=====  ======================  ==========  =========  ==========  =========  =====  ======  ===========  =====  ===============

The H gained 0.12 to 0.14 ns of setup at global routing over the star and
took the hold misses away, because registers in different regions now share
the clock down to the centre buffer or an arm, so less of their clock path
is derated against each other. Trial h1 led each channel trunk through a
repeater at the channel mouth, which made 8 levels against the target of 7.
Trial h2 puts the channel's root at the mouth instead, which keeps 7 levels
for 0.035 ns more insertion delay and 0.021 ns less setup slack at
sign-off. H2 is the committed flow. The star was dropped.

2.3 ECO and sign-off timing
---------------------------

The scripted ECO stage repaired the routed database in every mode, as on
the chip. Its rounds on h2 are listed below, with the flow's extraction
scaled to each corner.

=================  =========  =========  ========
Round              Corner     Setup ns   Hold ns
=================  =========  =========  ========
func, before       slow       -0.299     -0.281
func, after        slow       +0.047     +0.024
mbist, before      slow       -0.807     -0.218
mbist, after       slow       +0.111     +0.062
shift, before      slow       -0.173     -0.155
shift, after       slow       +0.379     +0.062
=================  =========  =========  ========

3. Result
=========

The table of section 1 was made again on h2 with its own sign-off
extraction (``make g150-class-table``). Only the compare class keeps
failing endpoints by this script, 8 of them at the slow corner in ``func``
and ``mbist``, worst -0.048 ns (TNS -0.140 ns, depth 29, wire 36%), all on
the read-ahead compare of lane 1. Every other class, and every class at the
fast corner and in ``shift``, has none.

The sign-off command times the same layout with the same extraction at
+0.145 ns of setup and +0.055 ns of hold, with these compare paths at
+0.19 ns. The class script reads the gates about 2% slower than the
command does on the same path (``capture_q[33]`` clock-to-output 0.424 ns
against 0.413 ns, for example), so its table is about 0.2 ns more
pessimistic than sign-off, at the start as well as at the end. It serves to
rank the classes, and the slack figures of the grade are those of sign-off.
The cause of the difference in the delay calculation was not found.

4. Bench at 6.667 ns
====================

The locked bench with metal revision 1's patch runs at the period of the
grade's design description, 6.667 ns. Eleven of its twelve runs pass, and
the run of the malformed-command flag stops in ``flag_meet`` on the bench's
watchdog at 30 ms:

.. code-block:: text

   fail run/test=revision,flag_meet,flag_resets: BENCH FAIL 30000000.0 ns
   [flag_meet] watchdog expired, after: test revision,flag_meet,flag_resets
   seed 1 core period 6.67 ns

The sweep aligns each of its 194 trials to the common multiple of the core
and bus periods, which is 0.06 us at 7.5 ns and 133.34 us at 6.667 ns, so
the run needs about 54 ms. A copy of the bench in a scratch folder, with
only the watchdog raised to 300 ms, passed the run at 6.667 ns:

.. code-block:: text

   meeting trials: 3 at the setting edge, 0 later in the wait, 0 lost sets, 194 trials
   long wait: 6 clears while the core held an ERROR record
   BENCH PASS

The bench is locked, so the run stays failed. The same run fails on the
synthesized and the routed netlist, and it stops the coverage and mutant
checks, which need every run to pass. All of these stand in the pending
list of the sign-off configuration with this cause.

5. Not checked
==============

- No floorplan with moved macros or channels was tried, for the reason in
  section 1. The row address broadcast was buffered by placement and repair
  and no longer fails.
- The class table of the start was not made with the command's own
  timer, for the reason in section 3.
