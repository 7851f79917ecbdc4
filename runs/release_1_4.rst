=================
Release 1.4 run
=================

1. Change
=========

Release 1.4 is metal revision 1 of the chip, built on the base layers of
release 1.3 (commit d7a8511). It adds the malformed-command flag (``STATUS``
bit 5, set by an error record and cleared by a write to ``STATUS``) and the
``REVISION`` register at 0x07, as the interface specification, sections 3.2
and 9.3, gives them. The frozen RTL, testbench, constraints and flow are
unchanged and still build release 1.3. The RTL change (register file,
sequencer and the hierarchy between them) and the bench change (reference
model and three tests) are patches in ``eco/eco1``, which make applies to a
copy, and the netlist change is a stage on release 1.3's final database
(layout notes, section 9). The amendment and the plan were reviewed with
the first build of the fix, before the bench patch and the sign-off
configuration were finished, and the review's cases M1 to M9 are in the
design review table.

2. Fix stage
============

The stage found its 15 tapped nets by structure, chose 19 spares in groups
25, 29, 30, 34 and 35, rewired them and laid 54 nets again: the 19 new nets,
the 19 tie nets of the used spares and 16 existing nets that gained or lost
a pin. The router found no violation. Some of the stage's report lines are
given below (the full list is in the layout notes, section 9.2).

.. code-block:: text

   ECO: tap read_now        _05192_
   ECO: tap read_bit_5_n    _15305_
   ECO: tap register_reset  net9848
   ECO: tap register_clock   clock_tap_45_leaf_0_clock
   ECO: gate error_set_n      sg13g2_nand2_1    spare_25_02_nand2_1    at   645.12  1430.73
   ECO: gate malformed_q      sg13g2_sdfrbpq_1  spare_29_11_sdfrbpq_1  at   426.00  1631.07
   ECO: gate read_bit_5_new   sg13g2_nand2_1    spare_30_02_nand2_1    at   645.12  1631.07
   ECO: 54 nets to route again
   ECO: net eco1_error_set_n                           2 pins    387.9 um
   ECO: net u_core.u_spi.addr_q\[1\]                   9 pins    427.7 um

The flow's timing of the whole chip in every mode, before and after the
fix, is below (``build/eco1/mode_timing.rpt``, flow extraction, hold
margin of the layout notes, section 6.11, included in the hold figures).
Nothing moved by more than 1 ps.

=====  ===============  ===============  ===============  ===============
Mode   Setup slow,      Setup slow,      Hold fast,       Hold fast,
       before           after            before           after
=====  ===============  ===============  ===============  ===============
func   +0.105 ns        +0.105 ns        +0.007 ns        +0.007 ns
mbist  +0.105 ns        +0.105 ns        +0.007 ns        +0.007 ns
shift  +0.104 ns        +0.104 ns        +0.007 ns        +0.007 ns
=====  ===============  ===============  ===============  ===============

The registers that the fix feeds keep at least +2.393 ns of setup at the
slow corner and +0.295 ns of hold at the fast corner in every mode (layout
notes, section 9.2).

3. Sign-off runs
================

Signoff-9 built commit b6f2fb1 from a fresh clone with an empty
build folder and ran ``make signoff JOBS=6 SIGNOFF_ARGS=--record``. It
rebuilt release 1.3, made the fix, and ran the command on both levels,
each followed by its own checks. The lock check is not applicable in a
clone outside the project's own folder, and the figures of both levels
were written to ``runs/signoff.csv``.

.. code-block:: text

   SIGNOFF PASS kilsyth: 28 passed; not applicable: lock, frozen, rebuilt,
   levels, faults, record
   SIGNOFF PASS kilsyth_eco1: 29 passed; not applicable: lock, rebuilt,
   levels, faults, record

The rebuilt base is release 1.3: its final DEF is byte-identical to the
one built in the project's own folder from which the fix was developed, and
its figures equal signoff-8's to the digits of the release 1.3 record
(setup +0.161 ns, hold +0.054 ns, 111.07 mW, 16.68 mW, 841,789 um2,
insertion 1.500 ns, skew 0.323 ns). The GDS of signoff-8 was not kept, so
the base GDS itself was not compared with it. The fix was
deterministic too: the two builds' final DEFs of the revision are
byte-identical, and their GDS files have the same size and differ in
2,658 bytes, those checked being the write dates of the library and cells.

The own checks of both levels passed except the clock target check, which
met 6 of its 8 targets on each, with the figures of release 1.3. On the
revision, the scan flush passed on all 8 chains, as did the four-state reset
check, the self-test runs with faults, the current density (worst 0.527 of
the limit) and the XOR of the base layers. The equivalence of the routed
netlist with the patched RTL joined the own checks after commit b6f2fb1.
It was run on the same layout in the project's own build folder, where
the equivalence checker found the two equivalent.

The release run pulled commit 2d312c4, which adds the documents, the
figures of ``runs/signoff.csv``, the comment on the extra decks and the
revision's equivalence check to its own checks, into the same clone and
ran ``make signoff JOBS=6 SIGNOFF_ARGS=--release``. Every layout stage was
up to date by its content stamps, so it judged the layouts of signoff-9
with the release bars and ran the own checks on them again. It took 55
minutes and ended as below.

.. code-block:: text

   SIGNOFF PASS kilsyth: 29 passed; not applicable: lock, frozen, rebuilt,
   levels, faults
   SIGNOFF PASS kilsyth_eco1: 30 passed; not applicable: lock, rebuilt,
   levels, faults

The ``record`` check held 19 main figures of each level to those of
signoff-9 and passed on both. The own checks gave the results of signoff-9,
the clock target check again with 6 of its 8 targets met on each level, so
``make`` ended with an error for that check alone. The equivalence checker
found the revision's routed netlist equivalent to the patched RTL. Release
1.4 is therefore commit 2d312c4, signed off by the command on both levels,
with the two clock targets of release 1.3 open.

Both runs used version 1.6d of the sign-off command, as the first line of
each level's log gives. The final DEFs that they judged have the SHA-256
digests below, and the project's own build of the same commit gave the
same two files. The GDS files hold their write dates, so their digests
differ from build to build, and their content is held by the command's
``frozen`` check and the base layer XOR.

=================  ==================================================================
Level              Final DEF, SHA-256
=================  ==================================================================
``kilsyth``        ``d55c3e2f856b7f2000106167fa78abe72197980eea63ef389504240579db81af``
``kilsyth_eco1``   ``fc2a19b66383f3a9475995ee352727e4533d7c7a5879e3d597689c4f03660fb4``
=================  ==================================================================

The figures of the two levels are set side by side below. The power and the
current density of the revision come from its own workload run, whose
bench patch starts each test of a run from a chip reset.

=================================  ===============  ===============
Figure                             Release 1.3      Metal revision 1
                                   (base level)
=================================  ===============  ===============
logic cells (size check)           34,134           34,823 (patched
                                                    RTL synthesis)
cell area                          841,789 um2      841,789 um2
setup slack, worst                 +0.161 ns        +0.161 ns
hold slack, worst                  +0.054 ns        +0.054 ns
power, workload, fast corner       111.07 mW        110.75 mW
clock network                      16.68 mW         16.67 mW
static drop VDD, VSS               1.61%, 1.07%     1.61%, 1.07%
current density, worst             0.526            0.527
signal and clock wire              4.357 m,         4.362 m,
                                   397,479 vias     397,608 vias
lines and branches covered         99.30%, 98.43%   99.30%, 98.44%
mutants, drawn and control         29 of 30, 19     29 of 30, 19
                                   of 20            of 20
=================================  ===============  ===============

The mutants of the patched RTL left the same two survivors as the base, 30
and 96 (``runs/random_start_and_survivors.rst``).

4. Frozen and XOR
=================

The command's ``frozen`` check compared the revision's final DEF with
release 1.3's. It keeps ``base_layers``, ``pins`` and ``outline`` and holds
TopVia1, TopMetal1, TopVia2 and TopMetal2, and passed 7 of 7 items with 0
cells added, removed, moved or resized and 54 nets rerouted. A first
configuration listed Metal1 to Metal5 and Via1 to Via4 as the layers, in the
belief that the list named the layers that may change. The command holds
the layers listed, so each of those items failed on the rerouted nets, and
the used spares under ``except`` failed as names that match no change (review
cases M2 and M3).

The base layer check XORed the revision's GDS with the base GDS on 200 um
tiles and found every layer other than Metal1 to Metal5 and Via1 to Via4
equal:

.. code-block:: text

   Activ 1/0                 6553624    6553624        0          0.000
   GatPoly 5/0               4304886    4304886        0          0.000
   NWell 31/0                1080201    1080201        0          0.000
   TopMetal2 134/22            24127      24127        0          0.000
   PASS base layers: 29 layers equal

Its broken case added a 2 um square of Activ in the keep-out, which failed
on Activ 1/0 alone, and the same square on Metal3, which passed.

5. Extra design rules
=====================

The kit's extra rule decks are left out of both sign-off configurations.
They run on their own with ``signoff run --only drc``, in configurations
that differ from the project's in ``extra_rules = true`` and ``patience =
18``: the n-well deck on the base GDS (this rebuild of release 1.3, started
at 22:17 UTC), whose base layers the revision
shares as the XOR shows, and the other five on the revision's GDS. Each run
has its own output folder.

The run on the revision's GDS was started again at 00:04 UTC with four
jobs, because a first start with two jobs ran the extra rules as one deck,
which would not have ended in time. The outcome of each deck is given
below, with the times taken from the start and end of each deck's log and
report. The base GDS is that of a rebuild of release 1.3 whose final DEF is
byte-identical to signoff-9's, and the revision's GDS that of the
project's own build, whose final DEF is byte-identical to eco1-9's. The
runs ended ``PASS drc 3 of 3 items passed`` in 7,718 s and 7,793 s.

=====================  ====================  ====================  ====================
Deck                   Rules                 Base GDS              Revision's GDS
=====================  ====================  ====================  ====================
main, front, back and  main rules            0 markers             0 markers
wells
density                density rules         0 markers             0 markers
extra 0                NW.a and on: wells,   0 markers, 2 hours    0 markers, 2 hours
                       Activ, GatPoly,       4 minutes             5 minutes
                       implants, contacts,
                       devices, pads, seal
                       ring and MIM
extra 1, 2, 3          LU.a, LU.d, LU.d1     0 markers, 12 to 13   0 markers, 9 to 10
                                             minutes each          minutes each
extra 4                LU.c, LU.c1           0 markers, 1 hour 18  0 markers, 1 hour 14
                                             minutes               minutes
extra 5                M1.c and on           0 markers, 6 minutes  0 markers, 6 minutes
=====================  ====================  ====================  ====================

The 687 Pad.fR markers inside the pad cells, where a bond pad meets its
pad cell, are not counted in either run, as in every release. Every extra
deck therefore ended with no marker on both layouts of release 1.4.

6. Failed or not checked
========================

- The core_clk insertion delay and the SRAM lead of the lane 1 bank miss the
  targets of release 1.3 on both levels and stay in ``signoff/pending``, as
  the release allows.
- The flag register stays off the scan chains, so the flag and its 18 gates
  are not reached by scan. No scan pattern set exists for the chip in any
  case.
- The inverter that drove ``rdata_q[5]`` stays in place with no load.
- The reference netlist for the revision's equivalence check is a fresh
  synthesis of the patched RTL, which counts 34,823 logic cells against the
  base's 34,134. The layout's cells are the base's, so the size check of the
  revision judges that synthesis and not the layout.
- The tester pattern replays and the bond map check were run on the base
  level only. The fix changes no pin, pad or self-test logic.
