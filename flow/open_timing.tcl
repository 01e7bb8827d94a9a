# The open timer that sign-off runs times the stage's DEF and parasitics again, one corner and mode
# to a session as in sign-off. The router's timer takes a reference register's early arrival against
# an output delay at setup and its late one at hold, where sign-off's takes the late and the early.
# On every output the two then differ by that register's derated spread, 0.17 ns at slow and 0.08 ns
# at fast in the partition, so these figures are the ones to hold against sign-off's.
set sta_modes [list func $::env(SDC)]
if {[info exists shift_sdc]} {
  lappend sta_modes shift $shift_sdc
}
set sessions {}
foreach corner {slow fast} {
  foreach {mode sdc} $sta_modes {
    set log [file join $stage_dir sta_${mode}_$corner.log]
    set paths [file join $report_dir ${design}_${stage}_sta_${mode}_$corner.rpt]
    set command [list env LEFS=$kit_lefs LIBS=$corner_libraries($corner) DEF=[file join $stage_dir $design.def] \
      SPEF=[file join $stage_dir ${design}_$corner.spef] SDC=$sdc MODE=$mode SIGNOFF_ROLE=$corner PATHS=$paths \
      $open_tool -no_init -no_splash -exit -threads 1 [file join $flow_dir sta.tcl]]
    lappend sessions [open |[concat $command [list > $log 2>@1]] w] $log
  }
}

set sta_lines {}
foreach {session log} $sessions {
  if {[catch {close $session} message]} {
    error "open timing: session failed, see $log: $message"
  }
  set channel [open $log]
  set found [regexp -line -inline {^sta: .*$} [read $channel]]
  close $channel
  if {[llength $found] != 1} {
    error "open timing: no figures in $log"
  }
  lappend sta_lines [string range [lindex $found 0] 5 end]
}
set channel [open [file join $report_dir ${design}_${stage}_sta.rpt] w]
puts $channel [join $sta_lines "\n"]
close $channel
puts [join [lmap line $sta_lines {string cat "$stage open timer: " $line}] "\n"]
