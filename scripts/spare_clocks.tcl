# Nearest clock-tree leaf with room for one more sink, for each spare cluster and clock, from a
# level's final database and parasitics at the slow corner.
set design $::env(DESIGN)
set corner slow
if {$design eq "cfm_quad"} {
  set macros {RM_IHPSG13_1P_512x64_c2_bm_bist}
} else {
  set macros {RM_IHPSG13_2P_512x32_c2_bm_bist}
  set partition cfm_quad
}
source flow/kit.tcl
set fanout_limit 8

foreach library $kit_libs {
  read_liberty $library
}
read_db $::env(DB)
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# leaves: tree buffers that drive register clock pins
set leaves {}
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]]} {
    continue
  }
  set output NULL
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set output [$iterm getNet]
    }
  }
  if {$output eq "NULL"} {
    continue
  }
  set sinks 0
  foreach iterm [$output getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK"} {
      incr sinks
    }
  }
  if {$sinks == 0} {
    continue
  }
  set pin [get_pins [$inst getName]/X]
  set clock [get_property [lindex [get_property $pin clocks] 0] full_name]
  lappend leaves [list [$inst getName] [$inst getLocation] [expr {[llength [$output getITerms]] - 1}] \
    [get_property $pin arrival_max] $clock]
}
if {![llength $leaves]} {
  puts "spare_clocks: no clock leaf found"
  exit 1
}
set clocks [lsort -unique [lmap leaf $leaves {lindex $leaf 4}]]

set channel [open $::env(OUT) w]
puts $channel [join {cluster clock leaf distance_um fanout arrival_ns} "\t"]
set clusters 0
foreach inst [$block getInsts] {
  if {![regexp {^spare_([^_]+)_flop_0$} [$inst getName] -> cluster]} {
    continue
  }
  incr clusters
  lassign [$inst getLocation] x y
  foreach clock $clocks {
    set nearest {}
    set distance 1e30
    foreach leaf $leaves {
      lassign $leaf name location fanout arrival leaf_clock
      if {$leaf_clock ne $clock || $fanout >= $fanout_limit} {
        continue
      }
      set d [expr {abs([lindex $location 0] - $x) + abs([lindex $location 1] - $y)}]
      if {$d < $distance} {
        set distance $d
        set nearest $leaf
      }
    }
    if {$nearest eq {}} {
      puts $channel [join [list $cluster $clock - - - -] "\t"]
      continue
    }
    lassign $nearest name location fanout arrival
    puts $channel [join [list $cluster $clock $name [format %.1f [expr {$distance / double($dbu)}]] $fanout \
      [format %.3f $arrival]] "\t"]
  }
}
close $channel
if {$clusters == 0} {
  puts "spare_clocks: no spare cluster in $design"
  exit 1
}
puts "spare_clocks: $clusters clusters, [llength $leaves] leaves on [join $clocks {, }]"
