================================
Self-test on the routed netlist
================================

1. Run
======

The memory self-test was simulated on the routed netlist ``final.v`` of the
layout built from the RTL of commit 86b8985, with ``make bist-gate``. The
chip was driven only through its pins, with ``core_clk`` at 7.5 ns,
``bist_mode`` high, ``scan_mode`` and ``scan_en`` low and ``bus_clk``
stopped. ``rst_n`` was pulsed low and released, and after ``bist_done`` rose
the results were read over SPI in mode 0 with ``bist_mode`` still high. The
standard cells ran as zero-delay models, and the ten macros were replaced by
fault models of the same module names and pins, which hold one fault each.

In a rotation case every memory holds a fault at once, memory k of class
(k + R) mod 6 for rotation R. The six rotations give every class to every
memory, and so to every macro type. The sites and the expected first failing
addresses are those of the unit bench. The two port B cases put a decoder
fault on port B of the hit list and leave the other memories fault-free.

2. Result
=========

Every case passed. ``bist_done`` rose 17,930 cycles after the release of
``rst_n`` in every case, and ``BIST_CYCLES`` read 17,926, the count at the
pins less the 4 edges from the release to the start of the march.
``bist_fail`` stayed low through the fault-free case and was high at the end
of every other case. The lines below are from the fault-free log.

.. code-block:: text

   case fault-free: 17930 cycles from rst_n release, BIST_CYCLES 17926
   gate_bist_tb: PASS, case fault-free

The table below gives each memory's fault class and the first failing address
that ``BIST_RESULT_k`` reported, which in every cell matched the expectation.
A dash means that the memory held no fault and read done and not failed.
The last two columns are the port B alias and multiple-access cases. The
classes are named as in "Memory Testing", section "Faults", and intra is an
idempotent coupling between two bits of one word.

========  ==========  ==========  ==========  ==========  ==========  ==========  ======  ========
Memory    Rotation 0  Rotation 1  Rotation 2  Rotation 3  Rotation 4  Rotation 5  Alias   Multiple
========  ==========  ==========  ==========  ==========  ==========  ==========  ======  ========
bank 0    SAF 17      TF 70       CFid 123    CFin 176    AF 229      intra 26    --      --
bank 1    TF 99       CFid 152    CFin 205    AF 226      intra 55    SAF 46      --      --
bank 2    CFid 181    CFin 234    AF 66       intra 84    SAF 75      TF 128      --      --
bank 3    CFin 7      AF 98       intra 113   SAF 104     TF 157      CFid 210    --      --
bank 4    AF 89       intra 142   SAF 133     TF 186      CFid 239    CFin 36     --      --
bank 5    intra 171   SAF 162     TF 215      CFid 12     CFin 65     AF 74       --      --
bank 6    SAF 191     TF 244      CFid 41     CFin 94     AF 194      intra 200   --      --
bank 7    TF 17       CFid 70     CFin 123    AF 226      intra 229   SAF 220     --      --
free map  CFid 99     CFin 152    AF 205      intra 2     SAF 249     TF 46       --      --
hit list  CFin 181    AF 178      intra 31    SAF 22      TF 75       CFid 128    AF 200  AF 13
========  ==========  ==========  ==========  ==========  ==========  ==========  ======  ========

In the fault-free case every result read done and not failed (0x8000).
Every case read ``ID`` as 0x4B42 and ``STATUS`` with the self-test bits
expected, and the SRAM models found no unknown control pin and no change of
``BIST_EN`` next to an access.

The check was seen to fail. Rotation 0 with the expectation for bank 3 set
one address above its fault's address ended with the single error below,
and ``make bist-faults-bad`` passes only on that outcome. A copy of the
netlist with two bits of bank 0's BIST data input swapped failed the
fault-free case with ``BIST_RESULT_0`` at 0xC000, the first address of the
first alternating background.

.. code-block:: text

   ERROR rotation-0: BIST_RESULT_3 (bank 3) reads c007, expected c008

3. Not checked
==============

The run checks logic and connectivity, not timing, since no delays were
annotated. The functional pins of the macros are outside the self-test,
because the BIST pins reach the cells through the macro's own multiplexer,
so a fault on a functional address, data or enable input cannot be seen by
it. The two hit-list ports are never active in the same cycle, and faults
that need both ports at once are not modelled. The fault models hold one
fault per memory, and each memory reports only its first failing address.
