# ==============================================================================
# config_150.mk
# Layout flow settings of the 150 MHz grade
# ==============================================================================

# The grade keeps the chip's die, pads, macros, grid and stages, so only the
# settings that the faster clock moves are set again here.
include $(dir $(DESIGN_CONFIG))config.mk

# ------------------------------------------------------------------------------
# Design and netlist
# ------------------------------------------------------------------------------
export SYNTH_NETLIST_FILES          ?= $(PROJECT_DIR)/build/kilsyth_150/synth.v
export SDC_FILE                     ?= $(PROJECT_DIR)/constraints/kilsyth_150/func.sdc

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------
# A trunk from the pad to the middle of the region buffers and an H from
# there (layout notes, section 10.3).
export CLOCK_TOP                     = h
