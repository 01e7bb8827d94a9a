# revision 2's metal-only ECO: release 1.2's 7_eco database into its own stage folder

set flow_dir flow
set design cfm_top
source [file join $flow_dir $design.tcl]
set_thread_count 4
source [file join $flow_dir corners.tcl]
set start_dir [file join build $design 7_eco]
read_db [file join $start_dir $design.odb]
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc -mode func $::env(SDC)
set_propagated_clock [all_clocks]
source [file join $flow_dir modes.tcl]
source [file join $flow_dir rc.tcl]
read_spef [file join $start_dir $design.spef]
set_dont_use $dont_use_cells

set stage_dir $::env(STAGE_DIR)
set report_dir [file join $stage_dir reports]
foreach suffix {odb def v spef gds} {
  file delete [file join $stage_dir $design.$suffix]
}
file delete -force $report_dir
file mkdir $report_dir

# Each move names the net that its pin is on in the release. The check runs before anything changes,
# and the stage then reads a copy in the trial's form.
set problems {}
set lines {}
set handle [open $::env(REVISION_PATCH)]
set number 0
foreach line [split [read $handle] "\n"] {
  incr number
  set fields [regexp -all -inline {\S+} [regsub {#.*} $line ""]]
  if {[lindex $fields 0] ne "move"} {
    lappend lines $line
    continue
  }
  if {[llength $fields] != 5} {
    lappend problems "line $number: expected move INSTANCE PIN FROM_NET TO_NET"
    continue
  }
  lassign $fields verb inst_name pin from to
  set inst [$block findInst $inst_name]
  set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm $pin]}]
  if {$iterm eq "NULL"} {
    lappend problems "line $number: no pin $inst_name/$pin"
  } elseif {[$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $from} {
    set on [expr {[$iterm getNet] eq "NULL" ? "no net" : [[$iterm getNet] getName]}]
    lappend problems "line $number: $inst_name/$pin is on $on, not $from"
  }
  lappend lines "move $inst_name $pin $to"
}
close $handle
if {[llength $problems]} {
  error "revision patch $::env(REVISION_PATCH) does not fit the release: [join $problems {; }]"
}
set ::env(PATCH) [file join $stage_dir patch.txt]
set handle [open $::env(PATCH) w]
puts $handle [join $lines "\n"]
close $handle

source [file join [file dirname [info script]] spare_eco.tcl]

# a buffer or gate left without a load is refused
set handle [open $report]
set loadless [regexp -all -inline -line {^note: net \S+ is left without a load$} [read $handle]]
close $handle
if {[llength $loadless]} {
  foreach suffix {odb def v spef} {
    file delete [file join $stage_dir $design.$suffix]
  }
  error "revision patch leaves nets without a load: [join $loadless {; }]"
}
