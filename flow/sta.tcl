foreach lef $::env(LEFS) {
  read_lef $lef
}
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_def $::env(DEF)

# parasitics, constraints, parasitics again, as in the flow's own sessions
set spef $::env(SPEF)
read_spef $spef
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $spef
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

set label "$::env(MODE) $::env(SIGNOFF_ROLE)"
puts [format "sta: %s setup_wns %.3f setup_tns %.3f hold_wns %.3f hold_tns %.3f" $label \
  [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min]]
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $::env(PATHS)
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 3 >> $::env(PATHS)
