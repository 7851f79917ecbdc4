==================================
Kilsyth-BCM integration notes
==================================

1. Package and bond map
=======================

Kilsyth-BCM is a flat IHP SG13G2 die of 2,464.80 um square in a 56-pin QFN.
Each side carries ten signal pads and one pad each of VDD, VSS, IOVDD and
IOVSS, on 70 um bond pads at a pitch of 126 um whose outer edges stand 70 um
(south and west) or 70.8 um (north and east) inside the die edge. The bond
map below is printed by ``scripts/pad_list.py`` from the routed DEF
(``make bond-map``), which also writes the pad list of section 6, and
``make check-bond-map`` compares this table with the routed layout. Pin 1 is the
northernmost pad of the west side, and pins are counted counter-clockwise.

===  =====  ================  ======================  =======================
Pin  Side   Signal            Pad instance            Pad cell
===  =====  ================  ======================  =======================
1    west   ``IOVSS``         ``u_pad_iovss_west``    ``sg13g2_IOPadIOVss``
2    west   ``cmd_ready``     ``u_pad_cmd_ready``     ``sg13g2_IOPadOut16mA``
3    west   ``cmd_valid``     ``u_pad_cmd_valid``     ``sg13g2_IOPadIn``
4    west   ``cmd_data[7]``   ``u_pad_cmd_data_7``    ``sg13g2_IOPadIn``
5    west   ``cmd_data[6]``   ``u_pad_cmd_data_6``    ``sg13g2_IOPadIn``
6    west   ``cmd_data[5]``   ``u_pad_cmd_data_5``    ``sg13g2_IOPadIn``
7    west   ``cmd_data[4]``   ``u_pad_cmd_data_4``    ``sg13g2_IOPadIn``
8    west   ``IOVDD``         ``u_pad_iovdd_west``    ``sg13g2_IOPadIOVdd``
9    west   ``cmd_data[3]``   ``u_pad_cmd_data_3``    ``sg13g2_IOPadIn``
10   west   ``cmd_data[2]``   ``u_pad_cmd_data_2``    ``sg13g2_IOPadIn``
11   west   ``cmd_data[1]``   ``u_pad_cmd_data_1``    ``sg13g2_IOPadIn``
12   west   ``cmd_data[0]``   ``u_pad_cmd_data_0``    ``sg13g2_IOPadIn``
13   west   ``VSS``           ``u_pad_vss_west``      ``sg13g2_IOPadVss``
14   west   ``VDD``           ``u_pad_vdd_west``      ``sg13g2_IOPadVdd``
15   south  ``VDD``           ``u_pad_vdd_south``     ``sg13g2_IOPadVdd``
16   south  ``VSS``           ``u_pad_vss_south``     ``sg13g2_IOPadVss``
17   south  ``servo_pos[0]``  ``u_pad_servo_pos_0``   ``sg13g2_IOPadIn``
18   south  ``servo_pos[1]``  ``u_pad_servo_pos_1``   ``sg13g2_IOPadIn``
19   south  ``servo_pos[2]``  ``u_pad_servo_pos_2``   ``sg13g2_IOPadIn``
20   south  ``servo_pos[3]``  ``u_pad_servo_pos_3``   ``sg13g2_IOPadIn``
21   south  ``servo_pos[4]``  ``u_pad_servo_pos_4``   ``sg13g2_IOPadIn``
22   south  ``servo_pos[5]``  ``u_pad_servo_pos_5``   ``sg13g2_IOPadIn``
23   south  ``servo_pos[6]``  ``u_pad_servo_pos_6``   ``sg13g2_IOPadIn``
24   south  ``servo_strobe``  ``u_pad_servo_strobe``  ``sg13g2_IOPadIn``
25   south  ``IOVDD``         ``u_pad_iovdd_south``   ``sg13g2_IOPadIOVdd``
26   south  ``scan_en``       ``u_pad_scan_en``       ``sg13g2_IOPadIn``
27   south  ``scan_mode``     ``u_pad_scan_mode``     ``sg13g2_IOPadIn``
28   south  ``IOVSS``         ``u_pad_iovss_south``   ``sg13g2_IOPadIOVss``
29   east   ``res_data[0]``   ``u_pad_res_data_0``    ``sg13g2_IOPadOut16mA``
30   east   ``res_data[1]``   ``u_pad_res_data_1``    ``sg13g2_IOPadOut16mA``
31   east   ``res_data[2]``   ``u_pad_res_data_2``    ``sg13g2_IOPadOut16mA``
32   east   ``IOVDD``         ``u_pad_iovdd_east``    ``sg13g2_IOPadIOVdd``
33   east   ``res_data[3]``   ``u_pad_res_data_3``    ``sg13g2_IOPadOut16mA``
34   east   ``VDD``           ``u_pad_vdd_east``      ``sg13g2_IOPadVdd``
35   east   ``VSS``           ``u_pad_vss_east``      ``sg13g2_IOPadVss``
36   east   ``res_data[4]``   ``u_pad_res_data_4``    ``sg13g2_IOPadOut16mA``
37   east   ``res_data[5]``   ``u_pad_res_data_5``    ``sg13g2_IOPadOut16mA``
38   east   ``IOVSS``         ``u_pad_iovss_east``    ``sg13g2_IOPadIOVss``
39   east   ``res_data[6]``   ``u_pad_res_data_6``    ``sg13g2_IOPadOut16mA``
40   east   ``res_data[7]``   ``u_pad_res_data_7``    ``sg13g2_IOPadOut16mA``
41   east   ``res_valid``     ``u_pad_res_valid``     ``sg13g2_IOPadOut16mA``
42   east   ``res_ready``     ``u_pad_res_ready``     ``sg13g2_IOPadIn``
43   north  ``VSS``           ``u_pad_vss_north``     ``sg13g2_IOPadVss``
44   north  ``VDD``           ``u_pad_vdd_north``     ``sg13g2_IOPadVdd``
45   north  ``bist_fail``     ``u_pad_bist_fail``     ``sg13g2_IOPadOut16mA``
46   north  ``bist_done``     ``u_pad_bist_done``     ``sg13g2_IOPadOut16mA``
47   north  ``IOVSS``         ``u_pad_iovss_north``   ``sg13g2_IOPadIOVss``
48   north  ``bus_clk``       ``u_pad_bus_clk``       ``sg13g2_IOPadIn``
49   north  ``core_clk``      ``u_pad_core_clk``      ``sg13g2_IOPadIn``
50   north  ``IOVDD``         ``u_pad_iovdd_north``   ``sg13g2_IOPadIOVdd``
51   north  ``spi_miso``      ``u_pad_spi_miso``      ``sg13g2_IOPadOut16mA``
52   north  ``spi_sck``       ``u_pad_spi_sck``       ``sg13g2_IOPadIn``
53   north  ``spi_mosi``      ``u_pad_spi_mosi``      ``sg13g2_IOPadIn``
54   north  ``spi_cs_n``      ``u_pad_spi_cs_n``      ``sg13g2_IOPadIn``
55   north  ``bist_mode``     ``u_pad_bist_mode``     ``sg13g2_IOPadIn``
56   north  ``rst_n``         ``u_pad_rst_n``         ``sg13g2_IOPadIn``
===  =====  ================  ======================  =======================

Inputs use ``sg13g2_IOPadIn``, and every output, ``spi_miso`` included, uses
the push-pull ``sg13g2_IOPadOut16mA``. No pin is three-state or bidirectional.
Every output is timed into a 10 pF board load. That load is above the
output pad's ``max_capacitance`` of 2.1 pF but inside its delay tables, which
reach 15 pF, and sign-off holds the 13 output pads to those tables.

2. Supplies
===========

2.1 Levels
----------

The supplies are listed below. The ranges are those of the slow and fast
corners at which the chip is signed off.

=========  ====  =======  ===============  ====================================
Supply     Pads  Nominal  Range            Feeds
=========  ====  =======  ===============  ====================================
``VDD``    4     1.2 V    1.08 to 1.32 V   core logic, SRAMs, core side of the
                                           pad cells
``VSS``    4     0 V      --               core ground
``IOVDD``  4     3.3 V    3.0 to 3.6 V     pad drivers and input stages
``IOVSS``  4     0 V      --               pad ground
=========  ====  =======  ===============  ====================================

All 16 supply pads must be bonded. The core grid is fed through a core ring
from one VDD and one VSS pad on every side, and the static drop was computed
with those eight pads as its only sources. In signoff-13 it was 1.44% on VDD
and 1.01% on VSS at the fast corner, against 3% for each rail, and the drop
of the package and board comes on top of it. Sign-off gave 110.5 mW at the
fast corner for the testbench's workload run, and no separate figure for
IOVDD.

2.2 Power-up
------------

The chip has one core supply, one I/O supply and no power-on reset. ``rst_n``
must be held low until VDD and IOVDD are inside their ranges and ``core_clk``
runs, and the straps must be at their levels before ``rst_n`` rises. Until
``rst_n`` has been low, every output may stand at either level.

The kit's pad library documents the drive strength and input performance of
its cells but gives no order in which VDD and IOVDD must rise, and the design
adds no rule of its own. The pin states while only one supply is up, and the
current drawn at power-up, were not checked.

3. Clocks and reset
===================

3.1 Clocks
----------

The clocks are listed below with their maximum frequencies. They need no
phase relation to each other.

==============  =========  ==================================================
Clock           Maximum    Notes
==============  =========  ==================================================
``core_clk``    133 MHz    25 MHz or more in operation and self-test, at
                           most 25 MHz during scan shift, must run for the
                           initialization pass after reset
``bus_clk``     50 MHz     the controller's bus clock, may stop, need not run
                           in self-test
``spi_sck``     20 MHz     mode 0, idles low, runs only during frames
==============  =========  ==================================================

Sign-off times every clock with a 50% duty cycle and 0.2 ns of setup
uncertainty, which must cover the jitter of the clock source. The duty cycle
of ``spi_sck`` matters, because ``spi_miso`` leaves on its falling edge.

The port budgets of section 4 are taken at the pins, so the clock trees
inside the chip are part of the chip's own timing. In signoff-13 the mean
clock arrival at the registers of each clock, from its pin at the slow
corner, was 1.76 ns for ``core_clk``, 1.38 ns for ``bus_clk`` and 1.30 ns
for ``spi_sck`` (release 1.2: 1.96, 1.51 and 1.48 ns), and the
hand-off Liberty views carry these trees in their pin timing.

3.2 Reset
---------

``rst_n`` is asynchronous and active low, and must be held low for at least
100 ns. It asserts the reset of every domain at once, and each domain releases
it two edges of its own clock after ``rst_n`` rises, so a domain whose clock is
stopped stays in reset until that clock runs. The core then clears the
directory in an initialization pass of 256 to 260 ``core_clk`` cycles, and
``cmd_ready`` rises at most 270 ``core_clk`` cycles and 4 ``bus_clk`` cycles
after the release.

The outputs during reset are listed below.

======================  =========  ==============================================
Output                  In reset   Checked by
======================  =========  ==============================================
``cmd_ready``           low        testbench, four-state reset check
``res_valid``           low        testbench, four-state reset check
``bist_done``           low        four-state reset check
``bist_fail``           low        four-state reset check
``spi_miso``            low        testbench, four-state reset check
``res_data[7:0]``       low        RTL only, sampled by no check
======================  =========  ==============================================

4. Pin timing
=============

4.1 Command and result buses
----------------------------

Both byte buses are system-synchronous to ``bus_clk``, and their budgets are
taken at the pins against the clock at its own pin. The budgets are listed
below.

===========================================  ================================================
Pins                                         Requirement
===========================================  ================================================
``cmd_data[7:0]``, ``cmd_valid``,            change between 2 ns and 10 ns after a rising
``res_ready`` (inputs)                       edge, which gives the chip 10 ns of setup and
                                             2 ns of hold
``cmd_ready``, ``res_data[7:0]``,            valid within 12 ns of a rising edge into 10 pF,
``res_valid`` (outputs)                      and held until the next rising edge (0 ns hold)
===========================================  ================================================

The handshakes of the two buses are given in the Kilsyth-BCM interface
specification, sections 4 and 5.

4.2 SPI port
------------

The SPI port is a mode 0 slave at up to 20 MHz. Its budgets, from the
interface specification, section 9.2, are listed below.

==============  =============================================================
Pin             Requirement
==============  =============================================================
``spi_mosi``    valid from 10 ns before to 10 ns after each rising edge of
                ``spi_sck``
``spi_cs_n``    falls 25 ns or more before the first rising edge, rises 25 ns
                or more after the last falling edge, and stays high for at
                least 100 ns between frames
``spi_miso``    valid within 20 ns of each falling edge of ``spi_sck`` into
                10 pF, which leaves 5 ns for the board and the master's setup
==============  =============================================================

``spi_miso`` is driven in every mode, and it is low between frames and in
reset (interface specification, section 9.4). The SPI link is therefore
point-to-point. On a board where several devices share one MISO line, the
chip's ``spi_miso`` must reach that line through an external three-state
buffer that is enabled while its ``spi_cs_n`` is low. The delay of that
buffer counts against the 5 ns left for the board.

4.3 Servo inputs
----------------

``servo_pos`` and ``servo_strobe`` are asynchronous. ``servo_pos`` must be
stable from 10 ns before the strobe rises until it falls, and the strobe must
stay high and low for at least 30 ns and at least four ``core_clk`` cycles
each. The chip's two-flop synchronizer then sees every strobe at any
``core_clk`` frequency, and the position is captured on the third or fourth
``core_clk`` edge after the strobe rises, while it is still stable.

5. Straps and test modes
========================

5.1 Straps
----------

``scan_mode``, ``bist_mode`` and ``scan_en`` are tied low on a board.
``scan_en`` drives the shift enable of every scan register directly, so it
must be low in functional operation as well. A tester changes ``scan_mode``
and ``bist_mode`` only while ``rst_n`` is low. The modes are given in the
interface specification, section 3.3.

5.2 Scan
--------

In scan mode every register except the first stages of the synchronizers is in
one of eight chains, 917 or 918 registers long in the layout of signoff-13,
with two lockup latches. Chain i enters at ``cmd_data[i]`` and leaves at
``res_data[i]``, and the layout flow writes the lengths and order of the
chains to ``scan_chains.txt`` in its build folder. The tester conditions are
listed below.

======================================  ========================================
Pin                                     Level during shift and capture
======================================  ========================================
``scan_mode``                           high, raised while ``rst_n`` is low
``rst_n``                               high, changed only between patterns
``spi_cs_n``                            low
``scan_en``                             high to shift, low for a capture edge
``core_clk``                            25 MHz at most
``bus_clk``, ``spi_sck``                not used
``cmd_valid``, ``res_ready``,           held still around each capture edge
``spi_mosi``, ``servo_pos``,
``servo_strobe``, ``bist_mode``
======================================  ========================================

``spi_cs_n`` must be low because it clears the SPI registers directly in
scan mode as well. With it high, the chains that hold them shift constants.
``cmd_data`` and ``scan_en`` need the bus pin timing against the rising edge
of ``core_clk``, and ``res_data`` is valid 12 ns after that edge. The other
outputs are bounded to 20 ns and are strobed after they settle. ``spi_miso``
shows a scan cell on the falling edge of ``core_clk`` (interface
specification, section 11), and a tester that does not model it masks it.

5.3 Memory self-test
--------------------

The tester sequence is given in the interface specification, section 10.2.
``core_clk`` runs at 133 MHz and ``bus_clk`` need not run. The results can be
read over SPI at up to 20 MHz while ``bist_mode`` is still high, because the
SPI port stays on ``spi_sck`` and out of reset in self-test. On the routed
netlist ``bist_done`` rose 17,930 cycles after the release of ``rst_n``,
against 18,500 allowed, and ``BIST_CYCLES`` read 17,926. No pad meets the
7.5 ns core period into 10 pF, so ``bist_done`` and ``bist_fail`` are bounded
to 15 ns and read by the tester long after they settle.

6. Hand-off views
=================

Every view is written by the tools from the routed database that sign-off
judged, with the same cell libraries, extraction rules and constraints. The
views are placed in ``build/handoff`` and are not kept under version control.
``make signoff`` writes them as well, and ``make handoff`` stops on a tool
error and on a view that is missing or empty.

The views are listed below.

============  =====================================  =====================================
Target        File                                   Corner or mode
============  =====================================  =====================================
``handoff``   ``kilsyth_top.gds``                    final layout with seal ring and fill
``handoff``   ``kilsyth_top.lef``                    die outline, every pin on its bond
                                                     pad in TopMetal2, obstructions
``handoff``   ``kilsyth_top_slow_1p08V_125C.lib``    slow corner, maximum RC, ``func``
``handoff``   ``kilsyth_top_typ_1p20V_25C.lib``      typical corner, nominal RC, ``func``
``handoff``   ``kilsyth_top_fast_1p32V_m40C.lib``    fast corner, minimum RC, ``func``
``handoff``   ``kilsyth_top.v``                      routed netlist without supply pins
``handoff``   ``kilsyth_top.pg.v``                   routed netlist with supply pins
``handoff``   ``kilsyth_top_max.spef``               maximum RC
``handoff``   ``kilsyth_top_nom.spef``               nominal RC
``handoff``   ``kilsyth_top_min.spef``               minimum RC
``handoff``   ``kilsyth_top_func.sdc``               ``func``, clocks propagated
``handoff``   ``kilsyth_top_mbist.sdc``              ``mbist``, clocks propagated
``handoff``   ``kilsyth_top_shift.sdc``              ``shift``, clocks propagated
``handoff``   ``kilsyth_top_pads.csv``               pad list with bond pad centres (um)
                                                     and the supply domain of each
                                                     supply pad
``bond-map``  ``bond_map.rst``                       bond map of section 1
============  =====================================  =====================================

The netlists leave out bond pads, pad fill, corners, antenna diodes and filler
cells, which carry no logic. The maximum and minimum SPEF are the nominal
extraction with its capacitance scaled, as listed under RC corners in
section 8. Each Liberty model is written in a session that loads only its own
corner, because with several corners loaded the fast model took the slow
corner's minimum periods.

The memory self-test and scan modes have no Liberty model, because they are
run only by a tester, which takes its timing from the mode's SDC and not from
a model of the chip on a board. A Liberty cell also holds one set of arcs for
each pin, and these modes time the same pins against other clocks and
periods (``core_clk`` at 40 ns in shift), so their arcs cannot stand beside
the functional ones.

The supply voltages of the Liberty models are listed below. The model
writer gives every supply the core voltage of its corner, so each supply is
then set from the ``voltage_map`` of the corner's pad library, and the view
is not written when either file lacks that entry or holds it twice. The
``nom_voltage`` of each model is its core voltage, and the models hold no
``operating_conditions`` group.

====================================  =======  =======  ============
Model                                 VDD      IOVDD    VSS, IOVSS
====================================  =======  =======  ============
``kilsyth_top_slow_1p08V_125C.lib``   1.08 V   3.00 V   0 V
``kilsyth_top_typ_1p20V_25C.lib``     1.20 V   3.30 V   0 V
``kilsyth_top_fast_1p32V_m40C.lib``   1.32 V   3.60 V   0 V
====================================  =======  =======  ============

The Liberty models have two known limits. The model writer leaves out
path exceptions given with ``-through`` or ``-to``, so the 15 ns bound on
``bist_done`` and ``bist_fail`` and the clock-to-clock maximum delays are
not in them, and the model may be tighter than the chip. The 40 port nets
between the pad cells and their bond pads carry no parasitics, in the
models and in sign-off alike.

7. Memory self-test pattern
===========================

7.1 Sequence
------------

The memory self-test pattern runs the tester sequence of the interface
specification, section 10.2, as a cycle-based pattern of 21,602 tester cycles
of 7.5 ns (162 us). It is generated by ``make pattern-generate`` from a
simulation of the routed netlist with the bench's SRAM models under the macro
names, and is written to ``build/pattern/kilsyth_bist.pat`` (``PATTERN_OUT``
sets the folder). Cycles are counted from 1 at the first row of the pattern.

The pattern is made of the phases below.

=============  ===============  ===================================================
Phase          Cycles           Content
=============  ===============  ===================================================
reset          1 to 16          ``rst_n`` low, ``bist_mode`` high, ``scan_mode``
                                and ``scan_en`` low, ``core_clk`` running
self-test      17 to 18,534     ``rst_n`` released in cycle 17, ``bist_done``
                                masked over its window (section 7.3)
reads          18,535 to        11 SPI reads: ``BIST_CYCLES``, then
               21,570           ``BIST_RESULT_0`` to ``BIST_RESULT_9``
functional     21,571 to        ``rst_n`` low, ``bist_mode`` lowered in its
               21,602           second cycle, ``rst_n`` released in cycle 21,587,
                                ``bist_done`` and ``bist_fail`` low
=============  ===============  ===================================================

The straps keep their levels from the first cycle, and change only while
``rst_n`` is low. ``bus_clk``, the command bus inputs and the servo inputs are
held low throughout. The outputs are compared in all cycles except where
sections 7.2 and 7.3 mask them. ``cmd_ready``, ``res_valid`` and ``res_data``
are expected low, because the bus domain is held in reset while
``bist_mode`` is high and ``bus_clk`` does not run after it is lowered.

7.2 Tester cycle and waveforms
------------------------------

One tester cycle is one ``core_clk`` period at 133 MHz. The waveforms that the
replay uses are listed below, in ns from the start of a cycle.

==================  ===============  ==============================================
Pin                 Format           Timing
==================  ===============  ==============================================
``core_clk``        return to zero   1 is a pulse, high from 3.75 to 7.5 ns
other inputs        non-return       driven at 0 ns
outputs             window strobe    compared at 7.0 ns
==================  ===============  ==============================================

``spi_sck`` is an ordinary pattern pin, low for 4 cycles and high for 4
(60 ns, 16.7 MHz), because 50 ns is not a whole number of tester cycles. A
read frame starts when ``spi_cs_n`` falls at the start of the low phase of
bit 1, and ``spi_mosi`` changes with each falling edge of ``spi_sck``. After
the 32nd bit ``spi_sck`` stays low for 4 cycles before ``spi_cs_n`` rises, and
``spi_cs_n`` stays high for 16 cycles between frames.

The SPI timing that results is compared with the interface specification,
section 9.2, in the table below.

=================================================  ========  ===========
Parameter                                          Pattern   Required
=================================================  ========  ===========
``spi_sck`` period                                 60 ns     50 ns min
``spi_mosi`` setup and hold to a rising edge       30 ns     10 ns min
``spi_cs_n`` fall to the first rising edge         30 ns     25 ns min
last falling edge to ``spi_cs_n`` rise             30 ns     25 ns min
``spi_cs_n`` high between frames                   120 ns    100 ns min
falling edge to the first ``spi_miso`` compare     29.5 ns   20 ns min
=================================================  ========  ===========

``spi_miso`` is masked for the first three cycles of each bit and after
each rise of ``spi_cs_n``, and compared in the other five cycles of each bit.
A bit is taken in the cycle before the rising edge of ``spi_sck``, as the
master would take it. In the first 16 bits of a frame (address and turnaround
bytes), between frames and in reset ``spi_miso`` is expected low, as the
interface specification, section 9.4, gives for the push-pull pad. It is
masked over the four cycles after the last falling edge of a frame.

7.3 Self-test window
--------------------

March C- takes one cycle for each of its 10 operations on the 256 words of a
memory in each of the 7 backgrounds, so ``bist_done`` cannot rise earlier than
17,920 cycles after the release of ``rst_n``. The interface specification
bounds it to 18,500 cycles. An output may follow the ``core_clk`` edge by up
to 15 ns (section 5.3), which is two tester cycles, so a rise in the last
allowed cycle can first be seen two cycles later. Counting the release cycle
as 1, ``bist_done`` is therefore expected low up to cycle 17,919, masked from
17,920 to 18,502 and expected high from 18,503 on. In pattern cycles the
window runs from 17,936 to 18,518.

``bist_fail`` is valid only while ``bist_done`` is high, so it is masked
until the window closes and expected low after it. The same two cycles of
lag mask ``bist_done`` and ``bist_fail`` after ``rst_n`` falls, and every
output in the first three cycles of the pattern.

On the routed netlist ``bist_done`` rose 17,930 cycles after the release,
10 cycles into the window and 570 cycles before its end. ``BIST_CYCLES`` is
counted inside the controller after the reset synchronizer, so its expected
value does not depend on the output lag or on the cycle in which the release
is seen.

7.4 File format
---------------

The pattern is plain text. A ``#`` starts a comment, which runs to the end of
the line. The header lines are listed below.

===========  ======================================================================
Keyword      Value
===========  ======================================================================
``format``   ``kilsyth-pattern 1``
``period``   tester cycle in ns, 7.5
``inputs``   the 27 input pins in column order
``outputs``  the 13 output pins in column order
===========  ======================================================================

Every other line is a vector of three fields: a repeat count, a string of
input codes and a string of output codes, one character per pin in the order
of the header. A vector applies to as many cycles as its repeat count. Its
comment holds the number of its first cycle and a label that names the phase,
or the register and frame bit (``BIST_RESULT_3 data 7``, for example). The
codes are listed below.

=====  =======  ==========================================================
Code   Field    Meaning
=====  =======  ==========================================================
0      inputs   drive low (``core_clk``: no pulse)
1      inputs   drive high (``core_clk``: one pulse)
L      outputs  expect low
H      outputs  expect high
X      outputs  mask, no compare
=====  =======  ==========================================================

The column order of the pins is given below. Buses are listed from the most
significant bit down.

=======  ========  ============================================================
Field    Columns   Pins
=======  ========  ============================================================
inputs   1 to 9    ``core_clk``, ``bus_clk``, ``spi_sck``, ``rst_n``,
                   ``bist_mode``, ``scan_mode``, ``scan_en``, ``spi_cs_n``,
                   ``spi_mosi``
inputs   10 to 18  ``cmd_valid``, ``cmd_data[7:0]``
inputs   19 to 27  ``res_ready``, ``servo_strobe``, ``servo_pos[6:0]``
outputs  1 to 5    ``bist_done``, ``bist_fail``, ``spi_miso``, ``cmd_ready``,
                   ``res_valid``
outputs  6 to 13   ``res_data[7:0]``
=======  ========  ============================================================

7.5 Expected data
-----------------

Each read sends {1, address} on ``spi_mosi`` followed by 24 low bits. The
register map is given in the interface specification, section 9.3. The data
that the pattern expects of a good die is listed below.

==================================  ============  ========  ==================
Register                            Address       Data      Meaning
==================================  ============  ========  ==================
``BIST_CYCLES``                     0x0F          0x4606    17,926 cycles
``BIST_RESULT_0`` to ``_9``         0x10 to 0x19  0x8000    done, no failure
==================================  ============  ========  ==================

On a failing die the datalog shows the failing cycles of ``spi_miso`` in the
data bits of the reads, whose labels name the register and bit. Memory k is
bank k for k from 0 to 7, the free map for 8 and the hit list for 9. A
failed memory reads bit 15 and bit 14 high and its first failing address in
bits 7 to 0, and the compare of ``bist_fail`` fails from cycle 18,519 on.

7.6 Replay
----------

A replay bench reads the pattern, drives the inputs of the netlist with the
waveforms of section 7.2 and compares the outputs under the mask. It lists
every mismatch, decodes each read from the driven ``spi_sck`` and
``spi_mosi``, and names the memory and first failing address of any
``BIST_RESULT_k`` read that differs from its expected data. ``make pattern``
generates the pattern and runs the three replays below, and
``make pattern-rtl`` replays the pattern on the RTL.

The results on the routed netlist of signoff-13 (commit de852eb) are listed
below. The replay on the RTL is that of signoff-5, on the RTL before the
write extension was repaired, and was not repeated.

=========================  ==================================  =====================================
Replay                     Must                                Result
=========================  ==================================  =====================================
pattern on the RTL         pass                                pass, no mismatch
pattern on the netlist     pass                                pass, no mismatch
one expected bit flipped   fail at that bit alone              fail at cycle 18,786, ``BIST_CYCLES``
                                                               bit 0, and no other new mismatch
fault in every memory      fail, each memory reported at its   fail, 10 memories reported at the
                           first failing address               injected addresses, and ``bist_fail``
=========================  ==================================  =====================================

The fault replay injects the fault classes of the self-test bench (stuck-at,
transition, idempotent and inversion coupling, address decoder and intra-word
coupling), one per memory, with each class in at least one memory.

7.7 Left to the tester program
------------------------------

The pattern holds logic levels and cycles only. The items below are set by
the tester program.

=====================  ========================================================
Item                   Requirement
=====================  ========================================================
levels                 supplies of section 2.1, input and output levels from
                       the kit's pad data, and the 10 pF load of section 1
timing set             the edges of section 7.2 or others that keep the input
                       changes ahead of the ``core_clk`` rise and strobe the
                       outputs late in the cycle
``core_clk`` source    the pattern pin, or a clock locked to the tester cycle
                       with its rising edge in the second half of the cycle
``bus_clk`` source     none, held low
power-up               section 2.2, before the first cycle of the pattern
=====================  ========================================================

The replay ran with zero-delay cell models, so the masks of sections 7.2 and
7.3 rest on the output bounds of sections 4.2 and 5.3 and were not checked in
a simulation with delays.

8. Not checked
==============

The items below were not checked, or were checked only in part.

============================  ===================================================
Item                          State
============================  ===================================================
gate-level simulation         the scan shift, reset and self-test checks and
                              the sign-off command's netlist runs all use
                              zero-delay cell models, so timing rests on
                              static analysis alone
scan capture                  not simulated, and no scan pattern set or fault
                              coverage figure exists
extra design rules            the kit's extra decks are left out in the release
                              configurations, because the n-well deck alone takes
                              two to four hours. Run on their own, all six ended
                              with no marker on the layouts of releases 1.1 and
                              1.3, of metal revision 1 on release 1.3 and of
                              the grade's release 1.5 layout, and on the chip
                              and the grade of signoff-12. A run on the three
                              layouts of signoff-13 was stopped after 2 h 8 min,
                              before it ended, and they have not run on metal
                              revision 1 of signoff-12
memories and pad cells        black boxes in DRC and LVS. The 687 Pad.fR
                              markers where a bond pad meets its pad cell are
                              not counted
antennas                      the inputs of the pad cells and bond pads carry
                              no antenna values in their LEF
current density               static, from the mean power of the workload run
                              at the fast corner, worst 0.518 of the DC limit
                              in signoff-13.
                              Peak and RMS currents were not judged
static drop                   static only, with ideal supplies at the pads and
                              the pads' own current left out. IOVDD and IOVSS
                              were not analysed
power                         activity from a simulation without delays, so
                              glitch power is left out
board-facing pads             their load is held to the delay tables, and their
                              slew is not judged
package and board             no package or bond-wire model, and no analysis of
                              the ten bus outputs switching together at 16 mA
supplies                      sequencing, the state of the pins at power-up,
                              ESD and latch-up beyond the kit's pad cells
fill                          not read back into timing
RC corners                    the kit's extraction rules are nominal only, and
                              the max and min corners scale their capacitance
                              by 1.12 and 0.88
crossings                     checked for structure. Gray coding, pulse widths
                              and the stability of held data are left to the
                              testbench
reset                         the routed-netlist reset check runs with both
                              straps low and sends no SPI frame, and pulses
                              shorter than 100 ns were not simulated
============================  ===================================================

9. Metal revision 1
===================

9.1 Identification
------------------

Metal revision 1 is built on the base layers of the chip and differs from it
only in its registers (interface specification, section 9.3). Firmware
reads ``REVISION`` (0x07), which holds 0x0001 in metal revision 1 and reads 0
in the base revision, since ``ID`` holds 0x4B42 in both. Firmware written for
either revision must mask the reserved bits of ``STATUS``, because bit 5
can read 1 in metal revision 1. The pins, the pad list, the bond map, the
supplies and the pin timing of sections 1 to 5 are unchanged.

9.2 Layers
----------

The layers that differ between the two revisions are listed below. Every
other layer of the GDS is equal in both, as the XOR of the base layer check
shows on every shape and text (29 layers equal in signoff-13).

=========================  =======================================================
Layers                     Content in the GDS
=========================  =======================================================
Metal1 to Metal5           wires, pins and fill (datatype 22)
Via1 to Via4               vias
=========================  =======================================================

The layers below are equal in the two revisions. Of these, the marker,
boundary and text layers (DigiBnd, SRAM, EdgeSeal, Substrate, TEXT, Recog,
EXTBlock and prBoundary) carry no mask of their own.

=========================  =======================================================
Layers                     Content in the GDS
=========================  =======================================================
Activ, GatPoly             devices and fill
Cont                       contacts
NWell, pSD, ThickGateOx    wells and implants
SalBlock                   salicide block
TopVia1, TopMetal1         grid and pins
TopVia2, TopMetal2         grid, pads, pins and fill
Passiv, dfpad              pad openings
=========================  =======================================================

9.3 Hand-off views
------------------

The views of metal revision 1 are those of section 6, written by the same
scripts from the revision's final database into ``build/eco1/handoff``.
``make eco1-handoff`` writes them, and ``make signoff`` writes them after
the fix.

10. 150 MHz grade
=================

10.1 Identification
-------------------

The 150 MHz grade has the function, registers, pins, pad list, bond map,
package and supplies of metal revision 1 (section 9), so ``REVISION`` reads
0x0001 in both and firmware cannot tell them apart. A board knows the
grade from the part it is built with, and must not run a part of the
133 MHz grade at 150 MHz. A part of the 150 MHz grade may run at 133 MHz,
since setup slack only grows with the period, hold does not depend on it,
and its constraints bound every crossing to 6.667 ns, tighter than the
chip's 7.5 ns. That rests on static timing alone: the grade's netlist was
simulated at 133 MHz only in the zero-delay tester pattern runs of section
10.3.

10.2 Clocks
-----------

``core_clk`` runs at 150 MHz (6.667 ns) in operation and in self-test,
with a 50% duty cycle and the same 0.2 ns of setup uncertainty for the
jitter of its source, and at 25 MHz during scan shift. ``bus_clk``,
``spi_sck`` and every pin budget of section 4 are unchanged. In the grade's
sign-off run of signoff-13 the mean clock arrival at the registers, from the
pin at the slow corner, was 2.06 ns for ``core_clk``, 1.54 ns for
``bus_clk`` and 1.28 ns for ``spi_sck``. The core clock tree is deeper than the chip's (an
H of seven buffer levels, layout notes section 10.3), which the hand-off
Liberty views carry in their pin timing.

10.3 Memory self-test at 150 MHz
--------------------------------

The tester sequence is that of section 7, cycle for cycle, with a tester
cycle of 6.667 ns. ``bist_done`` and ``bist_fail`` are bounded to two core
periods (13.333 ns), which is again two tester cycles, so the self-test
window of section 7.3 keeps its cycle numbers. On the grade's routed
netlist the self-test took 17,930 cycles from the release of ``rst_n``
(119.5 us at 150 MHz), and ``BIST_CYCLES`` read 17,926. The whole pattern
of 21,602 cycles takes 144.0 us.

``make g150-pattern`` generates the pattern from the grade's routed
netlist with the chip's benches, replays it there (the plain replay
passes, one flipped bit and the injected faults fail as they must), and
writes ``build/kilsyth_150/pattern/kilsyth_150_bist.pat``, the same
vectors with a period of 6.667 ns. That copy is written only if the timing
of the interface specification, section 9.2, still holds at the new cycle,
as listed below. The strobe stays 0.5 ns before the end of the cycle, at
6.167 ns, and ``core_clk`` is high from 3.333 to 6.667 ns.

=================================================  ========  ===========
Parameter                                          Pattern   Required
=================================================  ========  ===========
``spi_sck`` period                                 53.3 ns   50 ns min
``spi_mosi`` setup and hold to a rising edge       26.7 ns   10 ns min
``spi_cs_n`` fall to the first rising edge         26.7 ns   25 ns min
last falling edge to ``spi_cs_n`` rise             26.7 ns   25 ns min
``spi_cs_n`` high between frames                   106.7 ns  100 ns min
falling edge to the first ``spi_miso`` compare     26.2 ns   20 ns min
output compare after a ``core_clk`` edge           13.3 ns   13.333 ns
=================================================  ========  ===========

The benches that generate and replay the pattern run at 7.5 ns without
delays, so the pattern at 6.667 ns was not replayed in a simulation. Its
timing rests on the table above and on the grade's static timing.

10.4 Hand-off views
-------------------

The grade's views are those of section 6, written by the same scripts from
its final database, with its own constraints, into
``build/kilsyth_150/handoff``. ``make g150-handoff`` writes them, and
``make signoff`` writes them with the grade's layout. The SDC views carry
the grade's periods, and the bond map is that of section 1, which
``make g150-do-check-bond-map`` compares with the grade's layout.
