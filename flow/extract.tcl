foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# Via resistance is the technology LEF's, which read_lef has set on each cut layer.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(RULES)
set design $::env(DESIGN)
write_spef [file join $::env(SPEF_DIR) $design.spef]

# each corner's factors count from the extracted values, not from the last call
foreach corner {slow fast} {
  set factor $::env([string toupper $corner]_FACTOR)
  adjust_rc -gndc_factor $factor -cc_factor $factor
  write_spef [file join $::env(SPEF_DIR) ${design}_$corner.spef]
}
