==================================
Kilsyth-BCM integration notes
==================================

1. Package
==========

Kilsyth-BCM is a flat IHP SG13G2 die of 2,464.80 um square in a 56-pin QFN.
Each side carries ten signal pads and one pad each of VDD, VSS, IOVDD and
IOVSS. The bond map below is printed by ``scripts/bond_map.py`` from the pad
order of the floorplan script. Pin 1 is the northernmost pad of the west side,
and pins are counted counter-clockwise.

===  =====  ================  ======================  ==========================
Pin  Side   Signal            Pad instance            Pad cell
===  =====  ================  ======================  ==========================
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
51   north  ``spi_miso``      ``u_pad_spi_miso``      ``sg13g2_IOPadTriOut16mA``
52   north  ``spi_sck``       ``u_pad_spi_sck``       ``sg13g2_IOPadIn``
53   north  ``spi_mosi``      ``u_pad_spi_mosi``      ``sg13g2_IOPadIn``
54   north  ``spi_cs_n``      ``u_pad_spi_cs_n``      ``sg13g2_IOPadIn``
55   north  ``bist_mode``     ``u_pad_bist_mode``     ``sg13g2_IOPadIn``
56   north  ``rst_n``         ``u_pad_rst_n``         ``sg13g2_IOPadIn``
===  =====  ================  ======================  ==========================

Inputs use ``sg13g2_IOPadIn``, outputs ``sg13g2_IOPadOut16mA`` and
``spi_miso`` the tri-state ``sg13g2_IOPadTriOut16mA``. The 16 mA drivers are
sized for the 10 pF board load of every output.

2. Supplies
===========

The core runs from VDD at 1.2 V (1.08 V to 1.32 V) and the pad ring from IOVDD
at 3.3 V (3.0 V to 3.6 V). All four pads of a supply must be bonded, because
the core ring is fed from one pad of each core supply on every side and the
static drop is computed with those eight pads as its only sources. The chip is
signed off flat, so the whole 3% drop of each rail is the chip's own, and the
package and board drop come on top of it.

3. Clocks and reset
===================

The clocks are listed below. They need no phase relation to each other.

==============  =========  ==================================================
Clock           Frequency  Notes
==============  =========  ==================================================
``core_clk``    133 MHz    25 MHz during scan shift
``bus_clk``     50 MHz     the controller's bus clock, system-synchronous
``spi_sck``     20 MHz     mode 0, runs only during frames
==============  =========  ==================================================

``rst_n`` is asynchronous. Hold it low for at least two cycles of every clock
that must be reset, since each domain releases its reset two edges of its own
clock after ``rst_n`` rises. The core then clears the directory in at most 260
cycles, and ``cmd_ready`` rises once that is done. A domain whose clock is
stopped during reset stays in reset until that clock runs.

4. Buses
========

Both byte buses are timed against ``bus_clk`` at the pins. The controller must
present ``cmd_data``, ``cmd_valid`` and ``res_ready`` within 10 ns of the
rising edge and hold them 2 ns after the next one. The chip drives
``cmd_ready``, ``res_data`` and ``res_valid`` within 12 ns of the edge into
10 pF. The SPI pin timing is given in the Kilsyth-BCM interface specification,
section 9.2.

5. Servo inputs
===============

``servo_pos`` and ``servo_strobe`` are asynchronous, with the timing given in
the interface specification, section 2. The strobe's minimum high and low times
let the chip's two-flop synchronizer see every strobe at 133 MHz.

6. Straps and test
==================

``scan_mode`` and ``bist_mode`` are tied low on a board. A tester changes them
only while ``rst_n`` is low. The self-test sequence is given in the interface
specification, section 10.2.

In scan mode the eight chains enter at ``cmd_data[7:0]`` and leave at
``res_data[7:0]``, shifting on ``core_clk`` at 25 MHz while ``scan_en`` is high.
The inputs need the bus pin timing against ``core_clk``, and the outputs are
valid 12 ns after its edge. The tester holds ``rst_n`` high and ``spi_cs_n``
low while it shifts. The layout flow writes the chain lengths and their
order to ``scan_chains.txt`` in its build folder.
