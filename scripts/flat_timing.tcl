source [file join [file dirname [info script]] timing_session.tcl]

if {$session ne "flat"} {
  puts "flat_timing: needs the flat session, not $session"
  exit 1
}

set endpoints [llength [all_registers -data_pins]]
if {$endpoints == 0} {
  puts "flat_timing: no register endpoints linked"
  exit 1
}

set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns [worst_slack -min]
set hold_tns [total_negative_slack -min]
puts [format "flat_timing: %s %s setup WNS %.3f TNS %.3f hold WNS %.3f TNS %.3f" \
  $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns]

if {$setup_wns < 0 || $hold_wns < 0} {
  report_checks -path_delay max -group_path_count 3 -digits 3
  report_checks -path_delay min -group_path_count 3 -digits 3
  exit 1
}
