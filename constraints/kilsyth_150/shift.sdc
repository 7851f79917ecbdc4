# ============================================================================
# shift.sdc
# Scan shift and capture timing of the 150 MHz grade
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# The tester drives core_clk alone. bus_clk and spi_sck reach no register in
# scan mode and are left undefined.
create_clock -name core_clk -period 40.0 [get_ports core_clk]

set_clock_uncertainty -setup 0.20 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# scan_mode puts every domain on core_clk and passes rst_n straight to the
# reset pins. scan_en stays free so that shift and capture are both timed.
set_case_analysis 1 [get_ports scan_mode]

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
# Scan chains, core_clk at the pins
# ----------------------------------------------------------------------------

set scan_inputs  [get_ports {cmd_data[*] scan_en}]
set scan_outputs [get_ports {res_data[*]}]

set_input_delay  -clock core_clk -max 10.0 $scan_inputs
set_input_delay  -clock core_clk -min  2.0 $scan_inputs
set_output_delay -clock core_clk -max 28.0 $scan_outputs
set_output_delay -clock core_clk -min  0.0 $scan_outputs

# ----------------------------------------------------------------------------
# Functional and asynchronous pins
# ----------------------------------------------------------------------------

# The pins in this section but rst_n also carry a zero delay on core_clk,
# so that setup checks in the layout tools do not list them as
# unconstrained. The set_max_delay that follows replaces that timing on
# every path. rst_n has none, as in the functional constraints.

# The tester holds the other functional pins still around each capture edge,
# so their paths are bounded to half the shift period instead of being
# timed to core_clk.
set_input_delay 0.0 -clock core_clk [get_ports {cmd_valid res_ready spi_cs_n spi_mosi}]
set_max_delay 20.0 -ignore_clock_latency -from [get_ports {cmd_valid res_ready spi_cs_n spi_mosi}]
set_false_path -hold -from [get_ports {cmd_valid res_ready spi_cs_n spi_mosi}]

# The same holds for the functional outputs, which the tester strobes only
# after they have settled. spi_miso leaves on the falling edge of core_clk
# here, so a pin budget against the rising edge would not fit.
set_output_delay 0.0 -clock core_clk [get_ports {cmd_ready res_valid spi_miso bist_done bist_fail}]
set_max_delay 20.0 -ignore_clock_latency -to [get_ports {cmd_ready res_valid spi_miso bist_done bist_fail}]

# rst_n drives every reset pin directly in scan mode, and the tester changes
# it only between patterns, so it is bounded rather than timed to core_clk.
set_max_delay 10.0 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# servo_strobe enters through a synchronizer, and servo_pos is stable from
# 10 ns before the strobe rises until it falls, so both keep the functional
# bound of one 6.667 ns period.
set_input_delay 0.0 -clock core_clk [get_ports {servo_pos[*] servo_strobe}]
set_max_delay 6.667 -ignore_clock_latency -from [get_ports {servo_pos[*] servo_strobe}]
set_false_path -hold -from [get_ports {servo_pos[*] servo_strobe}]

# bist_mode is a strap that only changes under reset. It is free in this
# mode, where it gates the engine and bus resets and the self-test control.
set_input_delay 0.0 -clock core_clk [get_ports bist_mode]
set_max_delay 10.0 -ignore_clock_latency -from [get_ports bist_mode]
set_false_path -hold -from [get_ports bist_mode]
