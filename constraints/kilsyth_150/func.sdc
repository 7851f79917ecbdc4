# ============================================================================
# func.sdc
# Functional mode timing of the 150 MHz grade
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name core_clk -period 6.667 [get_ports core_clk]
create_clock -name bus_clk  -period 20.0 [get_ports bus_clk]
create_clock -name spi_sck  -period 50.0 [get_ports spi_sck]

set_clock_uncertainty -setup 0.20 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Both straps and the scan enable are low in normal operation, so the clock
# muxes pass bus_clk and spi_sck and every scan flop takes its data input.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports bist_mode]
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Margins and pin environment
# ----------------------------------------------------------------------------

# Derates, 5% each way
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# Kit fanout limit
set_max_fanout 8 [current_design]

# Board drivers and loads (pF)
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]

# ----------------------------------------------------------------------------
# Command and result buses, bus_clk at the pins
# ----------------------------------------------------------------------------

set bus_inputs  [get_ports {cmd_data[*] cmd_valid res_ready}]
set bus_outputs [get_ports {res_data[*] res_valid cmd_ready}]

set_input_delay  -clock bus_clk -max 10.0 $bus_inputs
set_input_delay  -clock bus_clk -min  2.0 $bus_inputs
set_output_delay -clock bus_clk -max  8.0 $bus_outputs
set_output_delay -clock bus_clk -min  0.0 $bus_outputs

# The scan chains start at the cmd_data pins, and the kit's scan flops check
# their scan input against the clock even while scan_en is low. Those paths
# carry nothing in this mode, so they are bounded to the bus period like a
# crossing. The netlist has scan inputs only after the chains are stitched.
set scan_inputs [get_pins -quiet */SCD]
if {[llength $scan_inputs] > 0} {
    set_max_delay 20.0 -ignore_clock_latency -from $bus_inputs -to $scan_inputs
}

# ----------------------------------------------------------------------------
# SPI port, spi_sck at the pins
# ----------------------------------------------------------------------------

# The master moves spi_mosi on the falling edge and the chip needs it 10 ns
# either side of the rising edge, so it may change from 10 ns to 40 ns after
# a rising edge.
set_input_delay -clock spi_sck -max 40.0 [get_ports spi_mosi]
set_input_delay -clock spi_sck -min 10.0 [get_ports spi_mosi]

# spi_cs_n falls 25 ns before the first rising edge and rises 25 ns after the
# last falling edge, which puts both moves 25 ns or more after a rising edge.
set_input_delay -clock spi_sck -max 25.0 [get_ports spi_cs_n]
set_input_delay -clock spi_sck -min 25.0 [get_ports spi_cs_n]

# spi_miso leaves on the falling edge and must be valid 20 ns later, which is
# 5 ns ahead of the rising edge at which the master samples it.
set_output_delay -clock spi_sck -max 5.0 [get_ports spi_miso]
set_output_delay -clock spi_sck -min 0.0 [get_ports spi_miso]

# ----------------------------------------------------------------------------
# Asynchronous pins
# ----------------------------------------------------------------------------

# The pins below but rst_n also carry a zero delay on core_clk, so that
# setup checks in the layout tools do not list them as unconstrained. The
# set_max_delay that follows replaces that timing on every path. rst_n has
# none because synthesis would then time it into the SPI port's
# falling-edge reset pins as a core_clk path.

# rst_n asserts every reset at once and each domain releases it through its
# own synchronizer, so the pin is bounded rather than timed to a clock.
set_max_delay 10.0 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# servo_strobe enters through a synchronizer, and servo_pos is stable from
# 10 ns before the strobe rises until it falls, so both only need to settle
# within a core period.
set_input_delay 0.0 -clock core_clk [get_ports {servo_pos[*] servo_strobe}]
set_max_delay 6.667 -ignore_clock_latency -from [get_ports {servo_pos[*] servo_strobe}]
set_false_path -hold -from [get_ports {servo_pos[*] servo_strobe}]

# The tester reads bist_done and bist_fail long after they settle, and no pad
# meets the 6.667 ns core period into 10 pF, so they are bounded to two core
# periods instead.
set_output_delay 0.0 -clock core_clk [get_ports {bist_done bist_fail}]
set_max_delay 13.333 -ignore_clock_latency -to [get_ports {bist_done bist_fail}]

# ----------------------------------------------------------------------------
# Clock domain crossings
# ----------------------------------------------------------------------------

# Every path between two clocks ends in a synchronizer, or carries data that
# is held while a synchronized pointer or toggle moves. A core period bounds
# the skew between Gray pointer bits, and hold has no meaning across
# asynchronous clocks.
set_max_delay 6.667 -ignore_clock_latency -from [get_clocks bus_clk]  -to [get_clocks core_clk]
set_max_delay 6.667 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks bus_clk]
set_max_delay 6.667 -ignore_clock_latency -from [get_clocks spi_sck]  -to [get_clocks core_clk]
set_max_delay 6.667 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks spi_sck]
set_false_path -hold -from [get_clocks bus_clk]  -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks spi_sck]  -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks spi_sck]

# From core_clk into the bus domain, hold is cut only at the synchronizers.
# The other paths end at the self-test pins of hit-list port B, which run on
# core_clk in self-test, and keeping their hold here lets the layout repair
# it before that mode is timed.
set_false_path -hold -from [get_clocks core_clk] -to [get_pins *meta_q*/D]
