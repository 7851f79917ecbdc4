=============================================
Random two-state start and surviving mutants
=============================================

1. Random two-state start
=========================

1.1 Cause
---------

The chip testbench failed on the RTL from every random two-state start. Its
reset fell 1 ns after time 0, when the flops of each domain's reset
synchronizer already held drawn values. A synchronizer that started at 0
gave its domain reset no falling edge, so the reset acted only on registers
whose clock ticked while it was asserted. ``spi_cs_n`` is high from time 0,
so the SPI bit counter and shift register that it clears saw no edge either,
and the first frame was decoded from a drawn bit count. A four-state
simulator starts those flops unknown and so shows neither fault.

The first lines below are from Verilator with ``--x-initial unique`` and
``+verilator+rand+reset+2`` (seeds 1 to 3 of the workload, resets, straps
and reclaim runs, 12 of 12 failed). The last two are from the simulator's
own random two-state start of the chip (seeds 1 to 4 of the straps run, 4 of
4 failed).

.. code-block:: text

   BENCH FAIL 8509.2 ns [workload] ID: register 0x00 reads 0x80c6, expected 0x4b42
   BENCH FAIL 8509.2 ns [resets] ID: register 0x00 reads 0x80af, expected 0x4b42
   BENCH FAIL 294.2 ns [straps] res_valid high before the bus domain is ready
   BENCH FAIL 8509.2 ns [straps] ID: register 0x00 reads 0x8084, expected 0x4b42

1.2 Fix
-------

The bench now holds ``rst_n`` high for two bus cycles after time 0, so that
every reset synchronizer releases, and then asserts it. ``spi_sck`` is
pulsed once while reset is asserted, which clears the registers that
``spi_cs_n`` holds in reset. Each half of the fix was tried alone with
seeds 1 to 4 of all twelve runs in the simulator, and both are needed, as
the table below shows.

========================================  ==============  ====================================================
Start of the bench                        Runs failed     Main failure
========================================  ==============  ====================================================
reset at 1 ns (release 1.0)               48 of 48        both of those below
reset at 1 ns, ``spi_sck`` pulse          24 of 48        res_valid high before the bus domain is ready
``rst_n`` high for 40 ns, no pulse        48 of 48        ID: register 0x00 reads 0x8084, expected 0x4b42
``rst_n`` high for 40 ns, pulse           0 of 96         none
========================================  ==============  ====================================================

1.3 Results
-----------

The runs with the fix are listed below. No register was found that a
proper reset leaves unknown.

=======================================================  ==========  ==========
Run                                                      Runs        Passed
=======================================================  ==========  ==========
Verilator, ``+verilator+rand+reset+2``, seeds 1 to 8     96          96
simulator, two-state random start, seeds 1 to 8          96          96
simulator, four states                                   12          12
sign-off command, bench check                            12          12
=======================================================  ==========  ==========

``make bench-random`` repeats the second row and is part of ``make ci``.
With the bench of release 1.0 and seeds 1 to 4 it failed as below.

.. code-block:: text

   bench random: 0 runs passed, 48 failed
   bench random: FAIL

The twelve runs took 7.77 s together under the sign-off command, against
its budget of 40 s.

2. Mutant 96 of the control set
===============================

The mutant inverts the ``pending`` condition of ``RECLAIM_SLOTS`` alone, so
the register takes the held SPI data whenever no request is pending and the
held request is a write to 0x06. The held address and data change at the
24th rising edge of ``spi_sck``, before the request toggle has passed its
synchronizer. The new value therefore lands two core cycles early, not
late. In one measured write the register changed 20.35 ns after the 24th
edge in the RTL and 5.35 ns after it with the mutant.

The reclaim run now ends with a test that offers a read whose first byte is
taken at the first bus edge after the 24th edge of the frame that raises
``RECLAIM_SLOTS`` to 4095. The reclaim pass that the new value calls for
must run first, so exactly 7 of the 8 clean extents, one in each bank, hit.
A copy of the test that released the read at the 16th edge failed as below,
and the RTL and a copy of the register file with the mutant both pass.

.. code-block:: text

   BENCH FAIL 1408558.4 ns [reclaim] command 344 read lba=40000 count=128 tag=24 after RECLAIM_SLOTS 4095: 8 of 8 extents hit, expected 7 after one reclaim pass

The read's timing was swept against the frame in steps of 1 ns and 10 ns,
120 placements on the RTL and on the mutant. The table below gives the last
byte's time from the 24th edge on either side of the point where the read
starts to see the new value.

=========  =========================  =========================
Design     Last byte, old value       Last byte, new value
=========  =========================  =========================
RTL        up to 6.4 ns after         from 8.2 ns after
mutant     up to 13.1 ns before       from 12.4 ns before
=========  =========================  =========================

The two differ only for a read whose last byte is taken within about 20 ns
of the 24th edge, where the interface specification, section 9.1, lets the
read see either value. A read whose first byte follows the edge has its last
byte at least 100 ns after it, and saw the new value in every such
placement.
The mutant is therefore not visible at the pins under the specification,
and it survives.

3. Mutant 30 of the drawn set
=============================

The mutant inverts bit 45 (page bit 3) at the input of the reclaim update
that is taken when the row is not dropped. It changes only the stage-4 copy
of a row that a reclaim pass reads in the selected lane and leaves as it
was, and such a row is not written back. That copy reaches the bank's data
register, which the bank takes only when a write is made, and the merge,
which reads more than the valid and dirty bits only for a tail cut, an
extension or the destage capture.

``make proof-reclaim`` proves with SymbiYosys that a kept row is never
written back, never reaches the bank in a write, never raises the tail or
extension flags, and never meets the destage capture. The engine runs in
functional mode from a reset, with the bank's read data free in every
cycle. The proof passed by k-induction in 5 s, with the lines below.

.. code-block:: text

   summary: engine_0 (smtbmc yices) returned pass for basecase
   summary: engine_0 (smtbmc yices) returned pass for induction
   summary: successful proof by k-induction.
   DONE (PASS, rc=0)

A copy of the lane that writes back every row of a reclaim pass failed the
same proof, as below. The same lane checker, bound into the chip testbench
in the simulator by hand, failed at line 50 on that copy and passed all
twelve runs on the RTL. A copy of the lane with the mutant in every lane
passed the proof.

.. code-block:: text

   summary:   failed assertion directory_engine.\g_lane[7].u_lane.u_lane_kept_check.kept_not_written_back at reclaim_kept.sv:50.5-50.63
   DONE (UNKNOWN, rc=4)

The mutant is therefore not visible at any output in functional mode, and
it survives. In scan mode the bank's data register lies on a chain, so a
scan test would see it.

4. Mutant figures
=================

The sign-off command's mutant check gave the figures below in signoff-3
(release 1.0) and in signoff-4 (commit d47b5ae), which holds the self-test
run with faulty memories, the register-write test of section 2 and the
random two-state start. The self-test run catches mutants 15, 25 and 27
(a collar's fail flag, bank 4's self-test address bit 7 and the free map's
self-test write enable). Mutants 10 and 98 hang the straps run in
signoff-4, which the command counts as caught.

=============  ==================  ==================
Set            signoff-3           signoff-4
=============  ==================  ==================
drawn          26 of 30, 86.667%   29 of 30, 96.667%
control        19 of 20, 95%       19 of 20, 95%
mutants 15,    survived            caught
25 and 27
mutant 30      survived            survived
mutant 96      survived            survived
=============  ==================  ==================

The check's lines for the two survivors are quoted in the run record
"Fourth sign-off run", section 2.

5. Not checked
==============

The proof reads the lanes, the merge and the sequencer with the bank as a
free model. It does not cover scan mode or the self-test pins. The sweep of
section 2 and the hand-made copies of the mutants ran on copies of the bench
and the RTL that are not kept.
