# ==============================================================================
# handoff_spef.tcl
# Parasitics of the routed chip at three RC corners
# ==============================================================================

foreach lef $::env(HANDOFF_LEFS) {
  read_lef $lef
}
read_def $::env(HANDOFF_DEF)

# ------------------------------------------------------------------------------
# Extraction
# ------------------------------------------------------------------------------
# The platform has one rule set, which is nominal. The maximum and minimum
# corners scale every ground and coupling capacitance by 1.12 and 0.88, the
# spread of the kit's other rule sets, as sign-off does. Resistance is kept.
define_process_corner -ext_model_index 0 nom
extract_parasitics -ext_model_file $::env(HANDOFF_RULES)

# adjust_rc scales the extracted values by its factor over the one before, so
# each factor below counts from the extraction and one extraction serves all
# three corners. A second extraction would not undo the last factor.
foreach {corner factor} {nom 1.0 max 1.12 min 0.88} {
  adjust_rc -res_factor 1.0 -cc_factor $factor -gndc_factor $factor
  write_spef $::env(HANDOFF_DIR)/kilsyth_top_$corner.spef
}
