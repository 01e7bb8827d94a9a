proc need {variable} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    puts "power_place: $variable is not set"
    exit 1
  }
  return $::env($variable)
}

proc readable {path} {
  if {![file readable $path]} {
    puts "power_place: $path is missing"
    exit 1
  }
  return $path
}

proc plain {name} {
  return [string map {\\ ""} $name]
}

set design [need DESIGN]
set out_dir [need OUT]
file mkdir $out_dir

# typical views, as sign-off's power
set corner typ
if {$design eq "cfm_quad"} {
  set macros {RM_IHPSG13_1P_512x64_c2_bm_bist}
} else {
  set macros {RM_IHPSG13_2P_512x32_c2_bm_bist}
}
source flow/kit.tcl
set macro_libraries [lrange $kit_libs 1 end]
set lefs $kit_lefs
if {$design eq "cfm_top"} {
  lappend macro_libraries [readable [need QUAD_VIEW]]
  lappend lefs [readable [need QUAD_LEF]]
}

# The timer finds activity only forward from ports and flops, and a macro's
# clock-to-output arcs stop it, so every pin behind an SRAM or a partition
# would stay without activity whatever is set on it. The estimate reads
# copies of the macro views whose output arcs are made combinational, which
# changes no power table.
read_liberty [lindex $kit_libs 0]
foreach library $macro_libraries {
  set stream [open $library]
  set text [read $stream]
  close $stream
  set count [regsub -all {timing_type\s*:\s*(rising|falling)_edge\s*;} $text {timing_type : combinational ;} text]
  set copy [file join $out_dir [file tail $library]]
  set stream [open $copy w]
  puts -nonewline $stream $text
  close $stream
  puts "power_place: [file tail $library] with $count output arcs made combinational"
  read_liberty $copy
}
foreach lef $lefs {
  read_lef $lef
}
read_def [readable [need DEF]]

# Port loads and drivers come from the level's constraints. Its clocks are
# deleted again, because the timer would give every pin of a clock network
# the clock's full rate and hide the gates, which the simulation sees.
read_sdc [readable [need SDC]]
delete_clock [all_clocks]

# parasitics: a routed database's extraction where one is given, else an
# estimate from placement
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef [readable $::env(SPEF)]
  set parasitics "read from $::env(SPEF)"
} else {
  source $rc_file
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# activity by bit of the simulation: first an instance's own pin, as for
# the kit cells and macros that the RTL instantiates, then the net that a
# pin drives
set activity_file [readable [need ACTIVITY]]
set table [open $activity_file]
set bits 0
while {[gets $table line] >= 0} {
  if {[string index $line 0] eq "#"} {
    continue
  }
  set fields [split $line \t]
  if {[llength $fields] != 3} {
    puts "power_place: cannot read '$line' in $activity_file"
    exit 1
  }
  set activity([lindex $fields 0]) [lrange $fields 1 2]
  incr bits
}
close $table

# The named net behind a pin through buffers and inverters alone, and
# whether it arrives inverted.
proc buffered_source {pin} {
  set inverted 0
  for {set depth 0} {$depth < 12} {incr depth} {
    set net [$pin net]
    if {$net eq "NULL"} {
      return ""
    }
    set name [plain [get_full_name $net]]
    if {[info exists ::activity($name)]} {
      return [list $name $inverted]
    }
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $drivers] != 1} {
      return ""
    }
    set driver [get_cells -of_objects $drivers]
    set key [plain [get_full_name $driver]].[get_property $drivers name]
    if {[info exists ::activity($key)]} {
      return [list $key $inverted]
    }
    if {![regexp {^sg13g2_(buf|inv|dlygate)} [get_property $driver ref_name] -> kind]} {
      return ""
    }
    set inverted [expr {$inverted ^ ($kind eq "inv")}]
    set pin [get_pins -of_objects $driver -filter "direction == input"]
    if {[llength $pin] != 1} {
      return ""
    }
  }
  return ""
}

set annotated_pins 0
set driven_nets 0
set annotated_nets 0
set left [open [file join $out_dir unannotated.txt] w]
foreach port [get_ports *] {
  if {[get_property $port direction] ne "input"} {
    continue
  }
  set name [plain [get_full_name $port]]
  if {[info exists activity($name)]} {
    lassign $activity($name) density duty
    set_power_activity -input_ports $port -density $density -duty $duty
    incr annotated_nets
  } else {
    puts $left $name
  }
  incr driven_nets
}
foreach inst [get_cells *] {
  set inst_name [plain [get_full_name $inst]]
  set cell [get_property $inst ref_name]
  set register [regexp {^sg13g2_s?df} $cell]
  set buffer [regexp {^sg13g2_(buf|inv|dlygate)} $cell]
  set tie ""
  if {$cell eq "sg13g2_tielo"} {
    set tie 0
  } elseif {$cell eq "sg13g2_tiehi"} {
    set tie 1
  }
  set data_pin ""
  set state ""
  foreach pin [get_pins -of_objects $inst] {
    set pin_name [get_property $pin name]
    if {$pin_name eq "D"} {
      set data_pin $pin
    }
    set key $inst_name.$pin_name
    set net_name ""
    if {[get_property $pin direction] eq "output" && [$pin net] ne "NULL"} {
      set net_name [plain [get_full_name [$pin net]]]
      incr driven_nets
    }
    if {![info exists activity($key)] && $net_name ne ""} {
      set key $net_name
    }
    if {[info exists activity($key)]} {
      lassign $activity($key) density duty
      set_power_activity -pins $pin -density $density -duty $duty
      incr annotated_pins
      if {$net_name ne ""} {
        incr annotated_nets
      }
      if {$register && $pin_name eq "Q"} {
        set state $activity($key)
      }
    } elseif {$register && $pin_name eq "Q" && [regexp {^(.*)\$_DFF\w*_PN([01])} $inst_name -> stem reset]
              && [info exists activity($stem)]} {
      # The register's name is left only on the flop, whose Q net was renamed.
      # One that resets to 1 is kept inverted in a flop that resets to 0.
      lassign $activity($stem) density duty
      if {$reset} {
        set duty [expr {1.0 - $duty}]
      }
      set state [list $density $duty]
      set_power_activity -pins $pin -density $density -duty $duty
      incr annotated_pins
      incr annotated_nets
    } elseif {$buffer && $net_name ne "" && [set source [buffered_source $pin]] ne ""} {
      # A buffer or inverter of a named signal passes its toggles on.
      lassign $activity([lindex $source 0]) density duty
      if {[lindex $source 1]} {
        set duty [expr {1.0 - $duty}]
      }
      set_power_activity -pins $pin -density $density -duty $duty
      incr annotated_pins
      incr annotated_nets
    } elseif {$tie ne "" && $net_name ne ""} {
      set_power_activity -pins $pin -density 0 -duty $tie
      incr annotated_pins
      incr annotated_nets
    } elseif {$net_name ne ""} {
      puts $left $net_name
    }
  }

  # A flop's D is given its Q's activity, which a run without delays gives it
  # a cycle earlier, unless buffers bring it a named signal. The timer's
  # estimate through the logic in front of it runs many times higher. A flop
  # behind a clock gate can miss changes of D, so this undercounts there.
  if {$state ne "" && $data_pin ne "" && [buffered_source $data_pin] eq ""} {
    lassign $state density duty
    set_power_activity -pins $data_pin -density $density -duty $duty
    incr annotated_pins
  }
}
close $left

# power of each instance and of the design
set rows [open [file join $out_dir instances.tsv] w]
puts $rows "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach inst [get_cells *] {
  set power [sta::instance_power $inst [sta::cmd_scene]]
  puts $rows [join [list [plain [get_full_name $inst]] [get_property $inst ref_name] {*}$power] \t]
}
close $rows

set groups [sta::design_power [sta::cmd_scene]]
lassign [lrange $groups 0 3] internal switching leakage total
set sequential [lindex $groups 7]
set combinational [lindex $groups 11]
set clock [lindex $groups 15]
set macro [lindex $groups 19]

# Each copy of the partition counts with the partition's own estimate, as
# in sign-off.
set copies 0
set partition_mw 0.0
if {$design eq "cfm_top"} {
  set copies [llength [get_cells -quiet -filter "ref_name == cfm_quad" *]]
  set partition_report [readable [need QUAD_REPORT]]
  set stream [open $partition_report]
  set text [read $stream]
  close $stream
  if {![regexp {"power_mw":\s*([-0-9.eE+]+)} $text -> partition_mw]} {
    puts "power_place: no power_mw in $partition_report"
    exit 1
  }
}

set share [expr {$driven_nets ? 100.0 * $annotated_nets / $driven_nets : 0.0}]
set figures [list \
  power_mw [expr {$total * 1e3 + $copies * $partition_mw}] \
  internal_power_mw [expr {$internal * 1e3}] \
  switching_power_mw [expr {$switching * 1e3}] \
  leakage_power_mw [expr {$leakage * 1e3}] \
  clock_power_mw [expr {$clock * 1e3}] \
  sequential_power_mw [expr {$sequential * 1e3}] \
  combinational_power_mw [expr {$combinational * 1e3}] \
  macro_power_mw [expr {$macro * 1e3 + $copies * $partition_mw}] \
  annotated_nets_pct $share]
set entries {}
foreach {name value} $figures {
  lappend entries [format {    "%s": %.9g} $name $value]
}
set report [open [file join $out_dir report.json] w]
puts $report "\{\n  \"top\": \"$design\",\n  \"figures\": \{\n[join $entries ",\n"]\n  \}\n\}"
close $report

puts [format "power_place: %s %.3f mW, parasitics %s" $design [expr {$total * 1e3 + $copies * $partition_mw}] $parasitics]
puts [format "power_place: %d of %d driven nets annotated (%.1f%%), %d pins, from %d bits" \
  $annotated_nets $driven_nets $share $annotated_pins $bits]
if {$copies} {
  puts [format "power_place: %d partition copies at %.3f mW each" $copies $partition_mw]
}
