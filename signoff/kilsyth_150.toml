# ============================================================================
# kilsyth_150.toml
# Sign-off of the 150 MHz grade
# ============================================================================

include = "signoff/kilsyth_150.limits.toml"
design  = "build/kilsyth_150/design.json"

# Time-outs doubled, because the deck runs on a die of 6.1 mm2.
patience = 2

# The grade has the function of metal revision 1, so its RTL and bench are
# the patched copies that metal revision 1 is built from.
[files]
synth = "build/kilsyth_150/synth.v"
def   = "build/kilsyth_150/final.def"
gds   = "build/kilsyth_150/final.gds"

# ----------------------------------------------------------------------------
# Cell views, with the pad ring's beside the core cells
# ----------------------------------------------------------------------------

# The kit's default views hold no pad cells, so a routed DEF of the chip
# could not be read without these lists.
[platform]
lef = [
    "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef",
    "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef",
    "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef",
    "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef",
]
gds = [
    "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds",
    "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_io.gds",
    "$FLOW_HOME/platforms/ihp-sg13g2/gds/bondpad_70x70.gds",
]
netlist = [
    "$FLOW_HOME/platforms/ihp-sg13g2/cdl/sg13g2_stdcell.cdl",
    "$FLOW_HOME/platforms/ihp-sg13g2/cdl/sg13g2_io.cdl",
]

# ----------------------------------------------------------------------------
# Design rule decks
# ----------------------------------------------------------------------------

# The kit's extra rules run on one thread each, and the deck of the n-well
# rules alone takes about four hours on this die, so the run leaves them out
# as a release does. The decks are run on their own, and each release
# record gives their outcome, deck by deck.
[decks]
extra_rules = false

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/kilsyth_150/func.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/kilsyth_150/mbist.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/kilsyth_150/shift.sdc"]

# ----------------------------------------------------------------------------
# Corners, with the pad views beside the cells
# ----------------------------------------------------------------------------

[[corner]]
name      = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name      = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name      = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# ----------------------------------------------------------------------------
# Memories
# ----------------------------------------------------------------------------

# The models are the kit's behavioural cores with a fault that the bench can
# arm, so that the self-test run sees faulty memories. With no fault armed
# they behave as the kit's own models.
[[macro]]
name  = "RM_IHPSG13_1P_256x64_c2_bm_bist"
model = ["build/eco1/src/tb/sram_fault_models.sv"]

[[macro]]
name  = "RM_IHPSG13_1P_256x16_c2_bm_bist"
model = ["build/eco1/src/tb/sram_fault_models.sv"]

[[macro]]
name  = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = ["build/eco1/src/tb/sram_fault_models.sv"]

# ----------------------------------------------------------------------------
# Pin timing
# ----------------------------------------------------------------------------

# SPI mode 0 at 20 MHz, at the pins, as the interface specification derives it
[[timing.port]]
name     = ["spi_mosi"]
modes    = ["func", "mbist"]
input_ns = [10.0, 40.0]

[[timing.port]]
name     = ["spi_cs_n"]
modes    = ["func", "mbist"]
input_ns = [25.0, 25.0]

[[timing.port]]
name      = ["spi_miso"]
modes     = ["func", "mbist"]
output_ns = [0.0, 5.0]

[[timing.macro_pin]]
name = [
    "u_pad_cmd_ready/pad",
    "u_pad_res_data_0/pad",
    "u_pad_res_data_1/pad",
    "u_pad_res_data_2/pad",
    "u_pad_res_data_3/pad",
    "u_pad_res_data_4/pad",
    "u_pad_res_data_5/pad",
    "u_pad_res_data_6/pad",
    "u_pad_res_data_7/pad",
    "u_pad_res_valid/pad",
    "u_pad_bist_done/pad",
    "u_pad_bist_fail/pad",
    "u_pad_spi_miso/pad",
]
reason = "the board load of 10 pF is above the 16 mA output pads' max_capacitance of 2.1 to 2.2 pF, but within their delay tables, which reach 15 pF"

# ----------------------------------------------------------------------------
# Clock domain crossings and asynchronous inputs
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = [
    "u_core.u_cmd_fifo.write_gray_q",
    "u_core.u_cmd_fifo.read_gray_q",
    "u_core.u_hit_list.record_gray_q",
    "u_core.u_hit_list.read_gray_q",
]
reason = "Gray pointers of the command FIFO and the hit list, one bit into each synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_cmd_fifo.entry_q*"]
reason = "command FIFO words, loaded into the head register only once the synchronized write pointer shows them"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_spi.toggle_q", "u_core.u_regs.ack_q"]
reason = "SPI register request and acknowledge toggles"

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_spi.write_q", "u_core.u_spi.addr_q", "u_core.u_spi.wdata_q", "u_core.u_regs.rdata_q"]
reason = "SPI request and read data, held while the toggle that announces them passes its synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_engine.u_seq.init_done_q"]
reason = "initialization done flag into the bus domain, a level that rises once after reset"

[[crossing]]
scheme = "synchroniser"
from   = ["servo_strobe"]
reason = "servo strobe, an asynchronous pin"

[[crossing]]
scheme = "qualified"
from   = ["servo_pos"]
reason = "servo position, stable from 10 ns before the strobe rises until it falls, and captured after the synchronized strobe edge"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func", "mbist"]
reason = "chip reset, asserted asynchronously and released by each domain's reset synchronizer"

[[crossing]]
scheme = "other"
from   = ["rst_n"]
modes  = ["shift"]
reason = "scan mode bypasses the reset synchronizers so that the tester drives every reset pin from rst_n"

[[crossing]]
scheme = "static"
from   = ["bist_mode", "scan_mode"]
reason = "test straps, which change only while rst_n is low"

# Hit-list port B runs on bus_clk in functional mode, where its self-test
# pins and the result port's capture register are idle for the collar.
[[crossing]]
scheme = "static"
from   = ["u_core.u_bist.*"]
to     = ["u_core.u_hit_list.u_ram.u_macro.B_BIST_*"]
modes  = ["func"]
reason = "port B self-test pins, which the collar moves only in self-test, when port B runs on core_clk"

[[crossing]]
scheme = "other"
from   = ["u_core.u_res_port.capture_q"]
to     = ["u_core.u_bist.*"]
modes  = ["func"]
reason = "port B read data, which the collar compares only in self-test, when the result port runs on core_clk"

# Bus pins in functional mode
[[crossing]]
scheme = "other"
from   = ["cmd_data", "cmd_valid", "res_ready"]
modes  = ["func"]
reason = "system-synchronous to bus_clk and timed by their input delays; they count as asynchronous only because their paths into the scan inputs of the chain heads are bounded by a maximum delay"

# Bus pins in self-test
[[crossing]]
scheme = "other"
from   = ["cmd_data", "cmd_valid", "res_ready"]
modes  = ["mbist"]
reason = "the bus domain runs on core_clk and is held in reset in self-test, so the bus inputs are never taken"

[[crossing]]
scheme = "other"
from   = ["u_core.*"]
to     = ["res_data", "res_valid", "cmd_ready"]
modes  = ["mbist"]
reason = "the bus outputs stay low while the bus domain is held in reset in self-test"

# Functional pins in scan capture
[[crossing]]
scheme = "other"
from   = ["cmd_valid", "res_ready", "spi_cs_n", "spi_mosi"]
modes  = ["shift"]
reason = "the tester holds the functional inputs still around each capture edge"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
stage  = "layout"
reason = "scan flops and chains are added by the layout flow, and res_data carries the chain ends only while scan_mode is high"

[[allow]]
what   = "latch"
names  = ["*lockup*"]
reason = "lockup latches where a scan chain passes from one clock domain to another"

# ----------------------------------------------------------------------------
# Power and static drop
# ----------------------------------------------------------------------------

# The fast corner draws the most current, so both the static drop and the
# grid's current density are judged at its workload power.
[power]
corner = "fast_1p32V_m40C"

# ----------------------------------------------------------------------------
# Goals of the grade
# ----------------------------------------------------------------------------

# The chip's goals scaled by 150/133.3, and no negative slack in any mode or
# corner.
[[goal]]
figure = "power_mw"
max = 126
[[goal]]
figure = "clock_power_mw"
max = 19.7
[[goal]]
figure = "setup_slack_ns"
min = 0
[[goal]]
figure = "hold_slack_ns"
min = 0
