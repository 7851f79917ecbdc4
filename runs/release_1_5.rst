=================
Release 1.5 run
=================

1. Change
=========

Release 1.5 is to be the 150 MHz speed grade of the chip, level
``kilsyth_150``, with ``core_clk`` at 6.667 ns in the functional and
self-test modes. It keeps the die, pads, bond map, package, keep-out, lanes
and memories of the chip and the function of metal revision 1, and is a
mask set of its own. The specification, section 10, gives its plan and
budgets, the review's cases G1 to G7 are in the design review table, the
run record "150 MHz speed grade" the work, and the layout notes, section
10, what differs from the 133 MHz layout. Release 1.3 and metal revision 1
are built by the same make and keep their final DEFs.

2. Sign-off runs
================

Signoff-10 built commit 55392b6 from a fresh clone with an empty build
folder and ran ``make signoff JOBS=6 SIGNOFF_ARGS=--record``. It rebuilt
release 1.3 and metal revision 1 and laid out the grade. Both 133 MHz
levels passed:

.. code-block:: text

   SIGNOFF PASS kilsyth: 28 passed; not applicable: lock, frozen, rebuilt,
   levels, faults, record
   SIGNOFF PASS kilsyth_eco1: 29 passed; not applicable: lock, rebuilt,
   levels, faults, record

The grade's sign-off run then stopped on every check, because its design
description, which only the bench target had made, was missing:

.. code-block:: text

   ERROR design       0 of 1 items passed, 0 s
           error run: design: there is no file build/kilsyth_150/design.json

Commit ece98a8 makes the description a prerequisite of the grade's sign-off
run and changes no layout input. It was pulled into the same clone and
``make signoff JOBS=6 SIGNOFF_ARGS=--record`` was run again. Every layout
stage was up to date by its content stamps, so the three levels were judged
on the layouts of the first run, each followed by its own checks.

The second run ended as below on the three levels.

.. code-block:: text

   SIGNOFF PASS kilsyth: 28 passed; not applicable: lock, frozen, rebuilt,
   levels, faults, record
   SIGNOFF PASS kilsyth_eco1: 29 passed; not applicable: lock, rebuilt,
   levels, faults, record
   SIGNOFF OPEN kilsyth_150 (not signed off): 24 passed; open: bench,
   coverage, mutants, gatesim; not applicable: lock, frozen, rebuilt,
   levels, faults, record

The grade's open checks are the five rows of ``signoff/pending``, all from
the locked bench's ``flag_meet`` run, which stops on its 30 ms watchdog at
6.667 ns (run record "150 MHz speed grade", section 4). Its other 24
checks passed, its timing among them:

.. code-block:: text

   PASS  slack        60 of 60 items passed
   figures: period_ns=6.667 setup_slack_ns=0.14459 hold_slack_ns=0.054818
   PASS  goals        9 of 9 items passed

The recording run wrote the grade's 17 main figures to ``runs/signoff.csv``,
and those of release 1.3 and metal revision 1 came out unchanged. The own
checks of the two 133 MHz levels gave the results of release 1.4: every
check passed but the clock target check, which met 6 of its 8 targets on
each, the two rows of release 1.3 in ``signoff/pending``.

The grade's own checks passed in that run but one. The scan flush passed
on all 8 chains, the four-state reset check passed, the self-test with
injected faults passed its 9 runs at 6.667 ns and its wrong expectation
failed as it must, the clock targets were met 8 of 8, the bond map matched
the layout, the current density peaked at 0.348 of the limit, and the tester
pattern passed its replays and was copied for a 6.667 ns cycle. The
floorplan and scan target check found no placed DEF, because the grade's
layout target had built only the routed stages:

.. code-block:: text

   FileNotFoundError: [Errno 2] No such file or directory:
   '/var/cache/kilsyth/s10/build/kilsyth_150/placed.def'

Commit 3e84a76 makes that target write the placed view, as the chip's
does, and adds the figures of ``runs/signoff.csv``. It was pulled into the
same clone, where ``make g150-layout g150-own-checks`` wrote the placed DEF
from the placed database and ran the grade's own checks again.

No layout stage ran again, and the final DEF kept its digest. Every own
check of the grade then passed: the scan flush of all 8 chains, the
four-state reset, the self-test with faults (9 runs, and the wrong
expectation failed as it must), the floorplan and scan targets, the clock
targets (8 of 8), the bond map, the current density (0.348 of the limit)
and the tester pattern with its copy for a 6.667 ns cycle. Each broken case
failed first, as it must.

The release run then judged the grade with the command's release bars in
the same clone (``make g150-signoff-run JOBS=6 SIGNOFF_ARGS=--release``),
on the layout of the recording run, in 21 minutes. Under the release bars
no item may be open, so the five pending rows count as failures:

.. code-block:: text

   FAIL  bench        16 of 17 items passed
   ERROR coverage     1 of 2 items passed
   ERROR mutants      0 of 1 items passed
   FAIL  gatesim      22 of 24 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF FAIL kilsyth_150 (not signed off): 25 passed; failed: bench,
   coverage, mutants, gatesim; not applicable: lock, frozen, rebuilt,
   levels, faults

The ``record`` check held the grade's 19 main figures to those of the
recording run and passed, and every other check passed as in that run.
Release 1.5 is therefore not made, and release 1.4 stays the signed-off
release. All runs used version 1.6d of the sign-off command.

3. Final DEFs
=============

The final DEFs of the three levels have the SHA-256 digests below. Those
of release 1.3 and metal revision 1 equal the release 1.4 record's, and
the grade's equals that of the project's own build from which its layout
was developed. The GDS files hold their write dates, so their digests differ
from build to build.

=================  ==================================================================
Level              Final DEF, SHA-256
=================  ==================================================================
``kilsyth``        ``d55c3e2f856b7f2000106167fa78abe72197980eea63ef389504240579db81af``
``kilsyth_eco1``   ``fc2a19b66383f3a9475995ee352727e4533d7c7a5879e3d597689c4f03660fb4``
``kilsyth_150``    ``ac06a601922ebfbda4e6c2376e2f1d100221402c9a943dd565374d58f3a5f1c6``
=================  ==================================================================

4. Extra design rules
=====================

The kit's extra rule decks are left out of the grade's sign-off
configuration, as of the chip's. They ran on their own with ``signoff run
--only drc`` on the grade's GDS from the project's own build, whose final
DEF is byte-identical to signoff-10's, in a configuration that differs from
the project's in ``extra_rules = true`` and ``patience = 18``, with four
jobs, from 03:47 UTC. The run ended ``PASS drc 3 of 3 items passed`` in
8,158 s. The outcome of each deck is given below, with the times taken from
each deck's log and report.

=====================  ====================  =================================
Deck                   Rules                 Grade's GDS
=====================  ====================  =================================
main, front, back and  main rules            0 markers
wells
density                density rules         0 markers
extra 0                NW.a and on: wells,   0 markers, 2 hours 11 minutes
                       Activ, GatPoly,
                       implants, contacts,
                       devices, pads, seal
                       ring and MIM
extra 1, 2, 3          LU.a, LU.d, LU.d1     0 markers, 10 to 11 minutes each
extra 4                LU.c, LU.c1           0 markers, 1 hour 43 minutes
extra 5                M1.c and on           0 markers, 6 minutes
=====================  ====================  =================================

The 687 Pad.fR markers inside the pad cells, where a bond pad meets its pad
cell, are not counted, as in every release. Every extra deck therefore
ended with no marker on the grade's layout.

5. Failed or not checked
========================

- The grade is not signed off. Its bench, netlist, coverage and mutant
  checks stay open on the locked bench's ``flag_meet`` watchdog, and its
  release run cannot pass while they are open.
- The grade's coverage and mutants were not judged at all, since neither
  check runs while a bench run fails. The same RTL and bench pass both at
  7.5 ns as metal revision 1.
- The grade's tester pattern at 6.667 ns was not replayed in a simulation,
  because the replay bench runs at 7.5 ns. Its copy is checked against the
  SPI and output timing of the interface specification instead.
- The gate-level runs use zero-delay cell models, so the grade's timing
  rests on static analysis alone, as the chip's does.
- The class tables of the run record "150 MHz speed grade" come from a
  timer that reads about 0.2 ns more pessimistic than the command's, for a
  cause that was not found.
- The synchronizer MTBF rests on a schematic cell netlist without its own
  parasitics and on a symmetric window (specification, section 10.5).
- The two clock targets of release 1.3 stay open on ``kilsyth`` and
  ``kilsyth_eco1``, as in release 1.4.
- The current density is static, peak and RMS currents were not judged,
  and no package, board or simultaneous-switching analysis was made, as for
  the chip (integration notes, section 8).
