=====================
Release 1.0 run
=====================

1. Run
======

Release 1.0 is commit 34c6616. A fresh clone of it was built with an empty
build folder under ``/var/cache`` and judged by
``make signoff JOBS=6 SIGNOFF_ARGS=--release``: synthesis, the layout flow to
the filled GDS, the hand-off views, a whole ``signoff run`` with the release
bars in every mode and corner, and the project's own checks on the same
build. The make run took 61 minutes on a machine shared with another run.

2. Result
=========

The command ended as below, and ``make`` returned 0, so every own check
passed as well.

.. code-block:: text

   SIGNOFF PASS kilsyth: 30 passed; not applicable: frozen, rebuilt,
   levels, faults

The release bars add the ``record`` check, which held the run's 19 main
figures to ``runs/signoff.csv`` of signoff-3 and passed. Every figure that
the command printed equals signoff-3's, and the final DEF is the same file
byte for byte, so the README's table, status and figures needed no change.
The own checks gave the results of signoff-3: 8 scan chains flushed, the
four-state reset check, 9 self-test runs with faults and the one that must
fail, the three pattern replays, 6 of 6 targets, the bond map, and a worst
current density of 0.268 of the limit.

3. Hand-off views
=================

``make handoff`` wrote the views below into ``build/handoff``.

=======================================  ======================================
File                                     View
=======================================  ======================================
``kilsyth_top.gds``                      GDS with seal ring and fill
``kilsyth_top.lef``                      abstract with the bond pads as pins
``kilsyth_top_slow_1p08V_125C.lib``      Liberty, slow corner, ``func``
``kilsyth_top_typ_1p20V_25C.lib``        Liberty, typical corner, ``func``
``kilsyth_top_fast_1p32V_m40C.lib``      Liberty, fast corner, ``func``
``kilsyth_top.v``, ``kilsyth_top.pg.v``  routed netlist, without and with
                                         supply pins
``kilsyth_top_max.spef``,                parasitics at the max, nominal and
``_nom.spef``, ``_min.spef``             min RC corners
``kilsyth_top_func.sdc``,                each mode's constraints, clocks
``_mbist.sdc``, ``_shift.sdc``           propagated
``kilsyth_top_pads.csv``                 pad list with bond pad centres
``bond_map.rst``                         bond map table
=======================================  ======================================

The tester's self-test pattern was written to ``build/pattern`` by the same
run.

4. Not run
==========

The release bars leave out the kit's extra design rule decks for a design
of this size, as the configuration does. They were run once on their own
(run record "Third sign-off run", section 4). The items that the integration
notes, section 8, list as not checked stand for this release as well.
