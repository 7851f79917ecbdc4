==========================================
Scan shift and reset on the routed netlist
==========================================

1. Run
======

The scan shift and reset tests were simulated on the routed netlist
``final.v`` of the layout built from the RTL of commit 86b8985, with
``make scan-shift``, ``make reset-x`` and ``make reset-x-rtl``. The standard
cells ran as the kit's zero-delay models and the SRAMs as the kit's
behavioural models, and every register started unknown. On four threads the
scan simulation took about 4 s, the gate-level reset simulation about 2 s
and the RTL run under 1 s.

2. Scan shift
=============

The chain list gives 919 registers to chains 0 to 4 and 918 to chains 5 to
7, with two lockup latches in chain 7. Every chain was shifted 2,030 cycles
at 40 ns with a 64-bit 0011 preamble, a word of 983 bits of its own and a
0011 tail, after a short ``rst_n`` pulse with ``scan_mode`` and ``scan_en``
high. The measured length is the delay at which the whole word came out.
The result is listed below.

=====  ======  ========  ==========  =======  ======
Chain  Listed  Measured  Mismatches  Unknown  Result
=====  ======  ========  ==========  =======  ======
0      919     919       0           0        pass
1      919     919       0           0        pass
2      919     919       0           0        pass
3      919     919       0           0        pass
4      919     919       0           0        pass
5      918     918       0           0        pass
6      918     918       0           0        pass
7      918     918       0           0        pass
=====  ======  ========  ==========  =======  ======

The test was first seen to fail on a copy of the netlist in which register
400 of chain 2 takes the scan input of register 399 and register 300 of
chain 5 has an inverter in front of its scan input. The lines below are from
that run.

.. code-block:: text

       2     919       918         593        0  FAIL
       5     918   918 inv        1112        0  FAIL
   scan shift: FAIL, 2 of 8 chains

The first runs held ``spi_cs_n`` high, as in functional idle, and chain 7
failed with its output constant at 0. ``spi_cs_n`` clears the SPI shift
register and bit counter through their asynchronous reset, and scan mode
does not override it. Those 27 registers lie between positions 871 and 917
of chain 7. The test now holds ``spi_cs_n`` low during the shift, with the
result below.

==================  ==============  ===============================
``spi_cs_n``        Chains 0 to 6   Chain 7
==================  ==============  ===============================
high                pass            fail, no length, 555 mismatches
low                 pass            pass, 918
==================  ==============  ===============================

The tester conditions for scan mode in the integration notes, section 5.2,
now hold ``spi_cs_n`` low.

3. Reset
========

``rst_n`` was held low for 32 cycles with ``core_clk`` at 7.5 ns and
``bus_clk`` at 20 ns, ``spi_cs_n`` high, ``spi_sck`` low and the three
straps low, and the pins were sampled once a core cycle, in reset and for
400 cycles after the release. The four control outputs must be low at every
sample in reset, and known at every sample from the first after the
release. The first sample (cycle -32) comes 1.9 ns after the start, before
any clock edge. The result on the netlist is listed below.

====================  ================  ==========  ===============  ======
Pin                   Not low in reset  Known from  Unknown samples  Result
====================  ================  ==========  ===============  ======
``cmd_ready``         0                 -32         0                pass
``res_valid``         0                 -32         0                pass
``bist_done``         0                 -32         0                pass
``bist_fail``         0                 -32         0                pass
``spi_miso`` (z)      --                -32         0                pass
SRAM control pins     --                --          0 of 11 ports    pass
====================  ================  ==========  ===============  ======

``cmd_ready`` rose 2,001.5 ns after the release (cycle 266), within the
2,105 ns of 270 core and 4 bus cycles. The RTL gave the same table and the
same rise.

A copy of the netlist with the resets of the registers behind ``cmd_ready``
and ``res_valid`` tied inactive failed as below. The register behind
``cmd_ready`` took a known low from the bus clock two samples into reset,
so it is caught only by the rule for the samples in reset. The same held for
``bist_done`` and ``bist_fail`` in a trial copy, one sample into reset.

.. code-block:: text

    cmd_ready                 2         -30        0  FAIL
    res_valid                32       never      400  FAIL
   reset x: FAIL, 2 of 7 checks

4. Not checked
==============

The runs check logic and connectivity, not timing, since no delays were
annotated. Hold and lockup timing at 40 ns are left to the timing analysis
of the shift mode. Scan capture, with ``scan_en`` low, was not simulated.

A register inside the chip whose data input is known while ``rst_n`` is
low takes a known value from the running clocks, so a missing reset on it
is seen only where it reaches an output in the first samples. Resets with
``bist_mode`` or ``scan_mode`` high were not run, and no SPI frame was sent,
so ``spi_miso`` was only seen at high impedance. The reset test needs a
four-state simulator, because it tells unknown and high-impedance values
apart.
