# Kilsyth-BCM chip, 150 MHz speed grade, flat, IHP SG13G2: the specification's limits
# with the core clock of the grade; every other limit as the 133 MHz chip
kind = "block"
kit = "ihp-sg13g2"
cells = 64000                       # ceiling: twice the planned 32,000 cells; SRAMs and pads aside

[limits]
ir_drop_pct = 3                     # static drop per rail

[routing]
top_layer = "Metal5"                # signals on Metal1 to Metal5
top_supply_layer = "TopMetal2"      # grid on Metal5, TopMetal1 and TopMetal2

[decks]
density = true                      # filled chip

# Corners: slow 1.08 V 125 C with max RC for setup, fast with min RC for hold
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
rc = "max"
[[corner]]
name = "typ_1p20V_25C"
role = "typical"
rc = "nom"
[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
rc = "min"

# Clocks by mode
[[timing.clock]]
name = "core_clk"
modes = ["func", "mbist"]
period_ns = 6.667                   # 150 MHz, functional and at-speed self-test
uncertainty_ns = [0.05, 0.2]
[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 40.0                    # scan shift, 25 MHz on the core clock pad
uncertainty_ns = [0.05, 0.2]
[[timing.clock]]
name = "bus_clk"
modes = ["func", "mbist"]
period_ns = 20.0                    # 50 MHz, system-synchronous bus
uncertainty_ns = [0.05, 0.2]
[[timing.clock]]
name = "spi_sck"
modes = ["func", "mbist"]
period_ns = 50.0                    # SPI mode 0, 20 MHz
uncertainty_ns = [0.05, 0.2]

# Command and result buses against bus_clk at the pins
[[timing.port]]
name = ["cmd_data*", "cmd_valid", "res_ready"]
modes = ["func", "mbist"]
input_ns = [2.0, 10.0]              # valid 10 ns after the edge, held 2 ns
driver = "sg13g2_buf_4"
against = "pin"
[[timing.port]]
name = ["res_data*", "res_valid", "cmd_ready"]
modes = ["func", "mbist"]
output_ns = [0.0, 8.0]              # 12 ns clock-to-out at 20 ns
load_ff = 10000                     # 10 pF
against = "pin"

# Scan shift: chains borrow the bus pins, same pin timing against core_clk at 40 ns
[[timing.port]]
name = ["cmd_data*", "scan_en"]
modes = ["shift"]
input_ns = [2.0, 10.0]
driver = "sg13g2_buf_4"
against = "pin"
[[timing.port]]
name = ["res_data*"]
modes = ["shift"]
output_ns = [0.0, 28.0]             # 12 ns clock-to-out at 40 ns
load_ff = 10000
against = "pin"

# Every other pin, clocks included, in every mode
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10000

# Throughput, latency and test-time goals, from the bench's FIGURE lines
[[goal]]
figure = "bench_lookups_per_second"
min = 562500                        # 500,000 at 133.3 MHz, scaled to 150 MHz
[[goal]]
figure = "bench_lookup_cycles"
max = 263
[[goal]]
figure = "bench_write_cycles"
max = 520
[[goal]]
figure = "bench_bist_cycles"
max = 18500

# Outline fixed at RTL freeze: a core of 1,784.16 um square for 53%
# utilization inside the pad ring, on a square die of 2,464.80 um
[[goal]]
figure = "die_area_um2"
max = 6075240
