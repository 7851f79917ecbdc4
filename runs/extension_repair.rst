==========================
Write extension repair run
==========================

1. Fault
========

A write took a new descriptor where the interface specification, section
6.5, rule 1, asks for the extension of the dirty extent that ends at its
start. The sequencer latched the start of the allocator's first cached run
and a flag for its length at the accept edge, and each lane reported the
extension candidate only when the extent's pages ended at that latched
start. When pages freed during the pass, by the tail cut of the write just
before for example, moved the first cached run or made it long enough, no
lane reported the candidate, and the post-pass check, which read the live
run, had nothing to extend. The new descriptor then took its pages from
the same run, so the record was the same ``WRITE_ALLOC`` but the directory
held two extents and a later read got two ``READ_HIT`` records.

The fault is in releases 1.0 to 1.4 and in the 150 MHz grade's layout of
release 1.5.

2. Repair
=========

The lanes report any valid dirty extent that ends at S and stays within
1,023 sectors with the write, and no longer receive the run. As the
post-pass step begins, the sequencer adds the candidate's page and length
and takes the extension when that page end is the start of the first cached
run and the run holds N pages, with a reservation at that page. The latched
start and length flag and the two lane inputs are removed (commit a3276e4).
The specification, section 2.3, the interface specification, sections 6.5
and 6.6, and the pass model describe the repaired design.

Two directed cases of the engine unit bench fail on the RTL before the
repair (commit 8d9afe5) and pass on the repaired RTL. In the first, the run
start stays at page 70 and its length reaches N during the pass. In the
second, the run at the accept edge is a far one of 60 pages at page 3,229,
and the tail cut moves the first cached run to page 70 during the pass. The
lines below are from the runs on both RTL versions.

.. code-block:: text

   before: ERROR: dropped rest released: free_slots 2042 dirty_extents 2,
           expected 2043 and 1
   before: ERROR: read over the extension: 2 records, expected 1
   before: ERROR: dropped rest released after the move: free_slots 2042
           dirty_extents 2, expected 2043 and 1
   before: engine smoke: 0 passed, 1 failed (12 errors)
   after:  engine smoke: 1 passed, 0 failed

The pass model's variant ``pass_run_latched``, in which the lanes test the
run latched at pass start, fails on a new assertion that the extension is
taken whenever rule 1 holds, and the shipped model passes (protocol and
pass models, sections 4 and 5.9).

The locked testbench passed its 17 items on the repaired RTL, with the
figures of release 1.3 (5.0839e5 lookups per second, 263 and 520 cycles,
17,930 self-test cycles). Coverage passed, and the mutant check passed with
the same two survivors, 30 and 96.

3. Layouts
==========

Every level that builds the RTL was laid out again: the chip and the grade
from synthesis, and metal revision 1 by its fix stage on the chip's new
final database. On this machine the chip's whole flow took 9 minutes 43
seconds and the grade's 9 minutes 50 seconds with four threads. The build
of commit 8d9afe5, before the repair, gave release 1.3's final DEF byte for
byte (d55c3e2f...79db81af) in 9 minutes 25 seconds, so the earlier releases
still rebuild at their commits.

The first fix stage of metal revision 1 on the new base stopped at its taps:

.. code-block:: text

   [ERROR FLW-0705] The data input of u_core.u_regs.rdata_q[5] is not
   driven by an inverter

Synthesis of the repaired RTL drives that input with an AND-OR gate. The
fix now taps the data net itself and ORs in the flag's read term through an
AND and an OR spare, as it does for read bit 0 (commit f977427). It then
took 19 spares in 4 groups and routed 53 nets again.

4. Sign-off runs
================

Signoff-11 built commit f977427 from a clean checkout with ``make signoff
JOBS=6 SIGNOFF_ARGS=--record``. The kit's extra rule decks were started beside
it on the GDS of the project's own builds of the three levels, whose final
DEFs are byte-identical to signoff-11's, in runs of their own with four jobs
each,
and the kernel stopped the chip's sign-off run for lack of memory
(``make[1]: *** [Makefile:90: signoff-run] Killed``). The extra decks were
stopped, and the chip's run was made again in the same clone with
``make signoff-run``. The chip's own checks had run on the same build.

Metal revision 1 failed its fanout check:

.. code-block:: text

   SIGNOFF FAIL kilsyth_eco1 (not signed off): 28 passed; failed: electrical
   fail fanout/func/slow_1p08V_125C: 1 pins over; worst rebuffer9692/X 9
   (at most 8)

The fix had put the flag register's reset on the reset net of read data bit
5, which on the new base already fed 8 registers. The stage now takes the
nearest net of the same reset buffer stage with fewer than 8 loads, as it
takes the clock leaf (commit 9855267), which gave net12771 with 7 loads.

The grade failed its clock slew check on one pin:

.. code-block:: text

   SIGNOFF FAIL kilsyth_150 (not signed off): 23 passed; failed: clocks;
   open: bench, coverage, mutants, gatesim
   fail slew/func/typ_1p20V_25C: 165.7 ps (at most 150),
   u_core.u_engine.g_lane[0].u_lane.outbox_record_q[57]$_DFFE_PP_/CLK

The ECO had grown that pin's leaf, ``clock_tap_84_leaf_4``, from a buffer
of 4 to 8 for 0.405 ns at the slow corner, one size. The ECO now repeats the
round while a leaf over 0.21 ns can grow (commit 8b989e9), and the second
round took that leaf (0.237 ns) and ``clock_tap_82_leaf_4`` (0.213 ns) to
buffers of 16. On the chip the first round leaves no leaf over the limit,
so its ECO database and final DEF did not change.

Both commits were pulled into the same clone. ``make eco1-layout
eco1-synth eco1-handoff`` and ``make g150-layout g150-handoff`` ran the fix
stage and the grade's ECO stage again, and the two levels were judged again
with their own checks. The closing verdicts are below.

.. code-block:: text

   SIGNOFF PASS kilsyth: 28 passed; not applicable: lock, frozen, rebuilt,
   levels, faults, record
   SIGNOFF PASS kilsyth_eco1: 29 passed; not applicable: lock, rebuilt,
   levels, faults, record
   SIGNOFF OPEN kilsyth_150 (not signed off): 24 passed; open: bench,
   coverage, mutants, gatesim; not applicable: lock, frozen, rebuilt,
   levels, faults, record

The table below sets the figures of signoff-11 against those of signoff-10,
the closing run of releases 1.3, 1.4 and 1.5 before the repair.

=============================  ===============  ===============  ===============  ===============
Figure                         Chip, before     Chip, after      Grade, before    Grade, after
=============================  ===============  ===============  ===============  ===============
synthesized cells              35,606           34,938           36,081           35,658
logic cells (size check)       34,134           33,552           34,811           34,360
setup slack, ns                +0.161           +0.211           +0.145           +0.144
hold slack, ns                 +0.054           +0.057           +0.055           +0.054
workload power, mW             111.07           111.17           123.63           123.25
clock network power, mW        16.68            16.87            19.56            19.31
static IR drop                 1.61%            1.38%            1.43%            1.41%
current density, of the limit  0.526            0.527            0.348            0.523
core_clk insertion, ns         1.500            1.491            1.722            1.711
SRAM clock lead, ns            0.359 to 0.902   0.583 to 0.872   0.684 to 1.053   0.722 to 1.055
final DEF                      d55c3e2f...      f27b88ab...      ac06a601...      df0c373a...
=============================  ===============  ===============  ===============  ===============

Metal revision 1 keeps the chip's timing, drop and current density, and its
patched bench's workload gives 110.85 mW and 16.86 mW. Its final DEF is
85196f4c... The grade's own clock target check met 7 of its 8 targets. Its
skew is 0.317 ns against its own target of 0.31 ns (layout notes, section
10.3),
and was 0.310 ns before the second round of leaf growth, which the clock
slew limit of sign-off needed. The row stands in ``signoff/pending``.

5. Failed or not checked
========================

The kit's extra rule decks did not run to their end on any layout of
signoff-11, because they were stopped to free memory. The chip's sign-off
run of the first pass was stopped by the kernel and has no verdict; the
closing verdict is that of the repeated run on the same layout. The
core_clk insertion delay misses its target on the chip and metal revision 1
(1.491 ns against 1.45 ns), the grade's core_clk skew misses its own target
(0.317 ns against 0.31 ns), and the grade's five rows of the locked bench's
watchdog stay open. The pass model's new assertion needed the allocator's
refusal with a full mark queue to be written into the interface
specification, and whether the chip's traffic can fill that queue was not
checked. No release run was made of these layouts.
