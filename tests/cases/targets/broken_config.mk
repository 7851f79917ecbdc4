# ==============================================================================
# broken_config.mk
# Layout settings with signals routed above Metal5
# ==============================================================================
export DIE_AREA          = 0 0 2343.84 2343.84
export CORE_AREA         = 340.32 340.20 2003.52 2003.40
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
export SPARE_PREFIX      = spare_
export SPARE_CELLS       = sg13g2_inv_1 sg13g2_sdfrbpq_1 \
                           sg13g2_nand2_1
export SPARE_REACH       = 150
export SPARE_MOUTH       = 100
