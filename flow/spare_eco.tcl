set patch_file $::env(PATCH)
set eco_start [clock seconds]
set dbu [$block getDbUnitsPerMicron]
set start_def [file join $start_dir $design.def]
set report [file join $report_dir ${design}_spare_eco.rpt]
file delete $report

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# Problems are gathered and written to the report in one go, so that a patch can be mended in one pass.
proc refuse {problems} {
  set channel [open $::report w]
  puts $channel "patch $::patch_file refused"
  foreach problem $problems {
    puts $channel "  $problem"
  }
  close $channel
  error "spare_eco: [join $problems "\nspare_eco: "]"
}

# spare kinds of the plan
set kind_masters {}
set handle [open [file join $flow_dir ${design}_spares.tsv]]
foreach line [split [read $handle] "\n"] {
  set fields [regexp -all -inline {\S+} $line]
  if {[lindex $fields 0] eq "kind"} {
    dict set kind_masters [lindex $fields 1] [lindex $fields 2]
  }
}
close $handle

proc is_tie_net {name} {
  return [regexp {^spare_[^_]+_(low|high)_\d+$} $name]
}

# patch
set problems {}
set gates {}
set new_nets {}
set connections {}
set moves {}
set handle [open $patch_file]
set number 0
foreach line [split [read $handle] "\n"] {
  incr number
  set fields [regexp -all -inline {\S+} [regsub {#.*} $line ""]]
  if {![llength $fields]} {
    continue
  }
  set where "$patch_file:$number"
  lassign $fields verb first second third
  switch -- $verb {
    gate {
      if {[llength $fields] ni {3 4}} {
        lappend problems "$where: expected gate NAME KIND \[SPARE\]"
      } elseif {![regexp {^[A-Za-z_]\w*$} $first]} {
        lappend problems "$where: gate name $first is not a plain word"
      } elseif {[dict exists $gates $first]} {
        lappend problems "$where: gate $first is declared twice"
      } elseif {![dict exists $kind_masters $second]} {
        lappend problems "$where: $second is not a spare kind of the plan ([join [dict keys $kind_masters] {, }])"
      } else {
        dict set gates $first [list $second $third $where]
      }
    }
    net {
      if {[llength $fields] != 2} {
        lappend problems "$where: expected net NAME"
      } elseif {$first in $new_nets} {
        lappend problems "$where: net $first is declared twice"
      } elseif {[$block findNet $first] ne "NULL"} {
        lappend problems "$where: net $first exists already"
      } else {
        lappend new_nets $first
      }
    }
    connect - move {
      if {[llength $fields] != 4} {
        lappend problems "$where: expected $verb [expr {$verb eq "connect" ? "GATE" : "INSTANCE"}] PIN NET"
      } elseif {$verb eq "connect"} {
        lappend connections [list $first $second $third $where]
      } else {
        lappend moves [list $first $second $third $where]
      }
    }
    default {
      lappend problems "$where: unknown statement $verb"
    }
  }
}
close $handle
if {![dict size $gates] && ![llength $moves]} {
  lappend problems "$patch_file: no gate and no move"
}

proc check_net {name where} {
  global block new_nets problems
  if {$name in $new_nets} {
    return 1
  }
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    lappend problems "$where: no net $name in the design or the patch"
    return 0
  }
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
    lappend problems "$where: $name is a supply net"
    return 0
  }
  if {[is_tie_net $name]} {
    lappend problems "$where: $name is a spare tie net"
    return 0
  }
  return 1
}

set gate_pins {}
foreach connection $connections {
  lassign $connection gate pin net_name where
  if {![dict exists $gates $gate]} {
    lappend problems "$where: no gate $gate in the patch"
    continue
  }
  set master [[ord::get_db] findMaster [dict get $kind_masters [lindex [dict get $gates $gate] 0]]]
  set mterm [$master findMTerm $pin]
  if {$mterm eq "NULL" || [$mterm getSigType] ni {SIGNAL CLOCK}} {
    lappend problems "$where: [$master getName] has no signal pin $pin"
    continue
  }
  if {[dict exists $gate_pins $gate/$pin]} {
    lappend problems "$where: $gate/$pin is connected twice"
    continue
  }
  if {[check_net $net_name $where]} {
    dict set gate_pins $gate/$pin $net_name
  }
}

set moved {}
foreach move $moves {
  lassign $move inst_name pin net_name where
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    lappend problems "$where: no instance $inst_name"
    continue
  }
  if {[string match spare_* $inst_name]} {
    lappend problems "$where: $inst_name is a spare, which the patch takes only through a gate"
    continue
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getSigType] ni {SIGNAL CLOCK}} {
    lappend problems "$where: $inst_name ([[$inst getMaster] getName]) has no signal pin $pin"
    continue
  }
  if {[dict exists $moved $inst_name/$pin]} {
    lappend problems "$where: $inst_name/$pin is moved twice"
    continue
  }
  set old [$iterm getNet]
  if {$old ne "NULL" && [$old getName] eq $net_name} {
    lappend problems "$where: $inst_name/$pin is on $net_name already"
    continue
  }
  if {[check_net $net_name $where]} {
    dict set moved $inst_name/$pin [list $iterm $net_name]
  }
}

# Every signal pin of a gate is placed on a net, so no input stays on its tie. A flop's clock pin may
# be left out, since the spare flops are clocked at build, which is checked once the spare is chosen.
dict for {gate entry} $gates {
  lassign $entry kind spare where
  foreach mterm [[[ord::get_db] findMaster [dict get $kind_masters $kind]] getMTerms] {
    if {[$mterm getName] eq $spare_clock_pin} {
      continue
    }
    if {[$mterm getSigType] in {SIGNAL CLOCK} && ![dict exists $gate_pins $gate/[$mterm getName]]} {
      lappend problems "$where: pin $gate/[$mterm getName] is left open"
    }
  }
}
if {[llength $problems]} {
  refuse $problems
}

# pins of each touched net once the patch is in: existing ones as {iterm ITERM} or {bterm BTERM},
# new gates' as {gate GATE PIN}
set touched_names [lsort -unique [concat [dict values $gate_pins] [lmap entry [dict values $moved] {lindex $entry 1}]]]
foreach entry [dict values $moved] {
  set old [[lindex $entry 0] getNet]
  if {$old ne "NULL"} {
    lappend touched_names [$old getName]
  }
}
set touched_names [lsort -unique $touched_names]
set net_pins {}
foreach name $touched_names {
  set pins {}
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {![dict exists $moved [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]} {
        lappend pins [list iterm $iterm]
      }
    }
    foreach bterm [$net getBTerms] {
      lappend pins [list bterm $bterm]
    }
  }
  dict for {key entry} $moved {
    if {[lindex $entry 1] eq $name} {
      lappend pins [list iterm [lindex $entry 0]]
    }
  }
  dict for {key net_name} $gate_pins {
    if {$net_name eq $name} {
      lappend pins [list gate {*}[split $key /]]
    }
  }
  dict set net_pins $name $pins
}

# one driver on every touched net
set loadless {}
dict for {name pins} $net_pins {
  set drivers 0
  set loads 0
  foreach pin $pins {
    switch -- [lindex $pin 0] {
      iterm { set direction [[lindex $pin 1] getIoType] }
      bterm { set direction [expr {[[lindex $pin 1] getIoType] eq "INPUT" ? "OUTPUT" : "INPUT"}] }
      gate {
        set master [[ord::get_db] findMaster [dict get $kind_masters [lindex [dict get $gates [lindex $pin 1]] 0]]]
        set direction [[$master findMTerm [lindex $pin 2]] getIoType]
      }
    }
    if {$direction eq "OUTPUT"} { incr drivers } else { incr loads }
  }
  if {$drivers != 1} {
    lappend problems "net $name would have $drivers drivers"
  }
  if {!$loads} {
    lappend loadless $name
  }
}
if {[llength $problems]} {
  refuse $problems
}

# spares of the plan's kinds, each free while all its inputs but a flop's clock sit on tie nets and its
# outputs are open
proc spare_is_free {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {SIGNAL CLOCK} || [[$iterm getMTerm] getName] eq $::spare_clock_pin} {
      continue
    }
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && ($net eq "NULL" || ![is_tie_net [$net getName]])} {
      return 0
    }
    if {[$iterm isOutputSignal] && $net ne "NULL"} {
      return 0
    }
  }
  return 1
}

set spares {}
set free_before {}
foreach kind [dict keys $kind_masters] {
  dict set spares $kind {}
  dict set free_before $kind 0
}
foreach inst [$block getInsts] {
  if {![regexp {^spare_[^_]+_(.+)_\d+$} [$inst getName] -> kind] || ![dict exists $kind_masters $kind]} {
    continue
  }
  if {[[$inst getMaster] getName] ne [dict get $kind_masters $kind]} {
    continue
  }
  set free [spare_is_free $inst]
  dict lappend spares $kind [list $inst {*}[centre [$inst getBBox]] $free]
  dict incr free_before $kind $free
}

# Each gate aims at the mean of the existing pins on its nets. A gate whose nets reach only other
# new gates takes the mean of their aims.
proc pin_point {pin} {
  switch -- [lindex $pin 0] {
    iterm { return [centre [[lindex $pin 1] getBBox]] }
    bterm { return [centre [[lindex $pin 1] getBBox]] }
  }
  return {}
}

set targets {}
dict for {gate entry} $gates {
  set points {}
  dict for {key net_name} $gate_pins {
    if {[lindex [split $key /] 0] ne $gate} {
      continue
    }
    foreach pin [dict get $net_pins $net_name] {
      set point [pin_point $pin]
      if {[llength $point]} {
        lappend points $point
      }
    }
  }
  if {[llength $points]} {
    set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
    dict set targets $gate [list $x $y]
  }
}
for {set round 0} {$round < [dict size $gates]} {incr round} {
  dict for {gate entry} $gates {
    if {[dict exists $targets $gate]} {
      continue
    }
    set points {}
    dict for {key net_name} $gate_pins {
      if {[lindex [split $key /] 0] ne $gate} {
        continue
      }
      foreach pin [dict get $net_pins $net_name] {
        if {[lindex $pin 0] eq "gate" && [dict exists $targets [lindex $pin 1]]} {
          lappend points [dict get $targets [lindex $pin 1]]
        }
      }
    }
    if {[llength $points]} {
      set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
      set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
      dict set targets $gate [list $x $y]
    }
  }
}
dict for {gate entry} $gates {
  if {![dict exists $targets $gate]} {
    lappend problems "[lindex $entry 2]: gate $gate reaches no existing pin, even through other gates"
  }
}

# spare for each gate, in the order of the patch
set taken {}
set mapping {}
dict for {gate entry} $gates {
  lassign $entry kind spare_name where
  if {![dict exists $targets $gate]} {
    continue
  }
  lassign [dict get $targets $gate] target_x target_y
  set best {}
  foreach spare [dict get $spares $kind] {
    lassign $spare inst x y free
    set name [$inst getName]
    if {$spare_name ne "" && $name ne $spare_name} {
      continue
    }
    if {!$free || $name in $taken} {
      continue
    }
    set distance [expr {abs($x - $target_x) + abs($y - $target_y)}]
    if {![llength $best] || $distance < [lindex $best 1]} {
      set best [list $inst $distance]
    }
  }
  if {$spare_name ne "" && ![llength $best]} {
    set inst [$block findInst $spare_name]
    if {$inst eq "NULL" || ![regexp "^spare_\[^_\]+_${kind}_\\d+\$" $spare_name]} {
      lappend problems "$where: $spare_name is no spare of kind $kind"
    } elseif {$spare_name in $taken} {
      lappend problems "$where: spare $spare_name is taken by two gates"
    } else {
      lappend problems "$where: spare $spare_name is used already"
    }
    continue
  }
  if {![llength $best]} {
    lappend problems "$where: no free spare of kind $kind is left for $gate ([dict get $free_before $kind] free, [llength [lsearch -all -inline -glob $taken spare_*_${kind}_*]] taken by this patch)"
    continue
  }
  lappend taken [[lindex $best 0] getName]
  dict set mapping $gate $best
}

# A flop that the patch does not clock keeps the clock that it was built with, which must be a net
# that no tie drives.
set clock_kept {}
dict for {gate best} $mapping {
  set clock_pin [[lindex $best 0] findITerm $spare_clock_pin]
  if {$clock_pin eq "NULL" || [dict exists $gate_pins $gate/$spare_clock_pin]} {
    continue
  }
  set net [$clock_pin getNet]
  if {$net eq "NULL" || [is_tie_net [$net getName]]} {
    lappend problems "[lindex [dict get $gates $gate] 2]: $gate/$spare_clock_pin is left open and\
      [[lindex $best 0] getName] has no clock in place"
  } else {
    dict set clock_kept $gate [$net getName]
  }
}
if {[llength $problems]} {
  refuse $problems
}

# figures before
proc find_timing_pin {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    error "spare_eco: the timer has no pin $name"
  }
  return $pin
}

proc slacks {} {
  set values {}
  foreach corner {slow fast} {
    lappend values [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]
  }
  return $values
}

proc instance_places {block} {
  set places {}
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  }
  return $places
}

proc count_violations {path} {
  set count 0
  set channel [open $path]
  foreach line [split [read $channel] "\n"] {
    if {[string match "violation type:*" $line]} {
      incr count
    }
  }
  close $channel
  return $count
}

proc timing_paths {pins path} {
  foreach pin_name $pins {
    set pin [find_timing_pin $pin_name]
    report_checks -through $pin -path_delay max -corner slow -fields {slew cap} -digits 3 >> $path
    report_checks -through $pin -path_delay min -corner fast -fields {slew cap} -digits 3 >> $path
  }
}

set slack_before [slacks]
set moved_pins [dict keys $moved]
set pin_slack_before {}
foreach pin_name $moved_pins {
  set pin [find_timing_pin $pin_name]
  dict set pin_slack_before $pin_name [list [get_property $pin slack_max] [get_property $pin slack_min]]
}
set timing_file [file join $report_dir ${design}_spare_eco_paths.rpt]
set channel [open $timing_file w]
puts $channel "before, flow extraction of $start_dir"
close $channel
timing_paths $moved_pins $timing_file

set drc_before_file [file join $report_dir ${design}_start_drc.rpt]
file delete $drc_before_file
drt::check_drc -output_file $drc_before_file
set drc_before [count_violations $drc_before_file]
set antenna_before [check_antennas -report_file [file join $report_dir ${design}_start_antenna.rpt]]
set places_before [instance_places $block]
puts "spare_eco: start has $drc_before router violations, $antenna_before antenna violations"

# edits
set_routing_layers -signal $signal_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# The spares, their tie nets and any dont_touch net or instance of the patch are freed for the
# edit and keep their dont_touch afterwards.
set held {}
proc release {object} {
  global held
  if {[$object isDoNotTouch]} {
    $object setDoNotTouch 0
    lappend held $object
  }
}

set touched {}
proc touch {net} {
  global touched
  if {$net ni $touched} {
    lappend touched $net
  }
}

foreach name $new_nets {
  set net [odb::dbNet_create $block $name]
  $net setSigType SIGNAL
}

# A flop's clock in place stays, unless the patch puts the pin on another net.
set tie_nets {}
set in_place {}
dict for {gate best} $mapping {
  set inst [lindex $best 0]
  release $inst
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {SIGNAL CLOCK} || ![$iterm isInputSignal]} {
      continue
    }
    set net [$iterm getNet]
    set pin [[$iterm getMTerm] getName]
    set key $gate/$pin
    if {$pin eq $spare_clock_pin && $net ne "NULL" && ![is_tie_net [$net getName]]} {
      if {![dict exists $gate_pins $key] || [dict get $gate_pins $key] eq [$net getName]} {
        lappend in_place $key
        continue
      }
      release $net
      $iterm disconnect
      touch $net
      continue
    }
    release $net
    $iterm disconnect
    touch $net
    if {$net ni $tie_nets} {
      lappend tie_nets $net
    }
  }
}
dict for {key net_name} $gate_pins {
  if {$key in $in_place} {
    continue
  }
  lassign [split $key /] gate pin
  set net [$block findNet $net_name]
  release $net
  [[lindex [dict get $mapping $gate] 0] findITerm $pin] connect $net
  touch $net
}
dict for {key entry} $moved {
  lassign $entry iterm net_name
  set old [$iterm getNet]
  set net [$block findNet $net_name]
  release [$iterm getInst]
  release $net
  if {$old ne "NULL"} {
    release $old
    $iterm disconnect
    touch $old
  }
  $iterm connect $net
  touch $net
}
foreach object $held {
  $object setDoNotTouch 1
}

# reroute
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
set route_drc_file [file join $report_dir ${design}_spare_eco_route_drc.rpt]
file delete $route_drc_file
detailed_route -output_drc $route_drc_file -verbose 1

# checks
set route_left [expr {[file exists $route_drc_file] ? [count_violations $route_drc_file] : 0}]
set drc_file [file join $report_dir ${design}_spare_eco_drc.rpt]
file delete $drc_file
drt::check_drc -output_file $drc_file
if {![file exists $drc_file]} {
  error "spare_eco: the router's checker wrote no report"
}
set drc_count [count_violations $drc_file]
set antenna_count [check_antennas -report_file [file join $report_dir ${design}_spare_eco_antenna.rpt]]
set unrouted {}
foreach net $touched {
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}

set places_after [instance_places $block]
set added [lmap name [dict keys $places_after] {expr {[dict exists $places_before $name] ? [continue] : $name}}]
set removed [lmap name [dict keys $places_before] {expr {[dict exists $places_after $name] ? [continue] : $name}}]
set changed {}
dict for {name place} $places_before {
  if {[dict exists $places_after $name] && [dict get $places_after $name] ne $place} {
    lappend changed $name
  }
}

proc write_summary {channel} {
  global patch_file start_dir mapping targets gates touched tie_nets loadless free_before clock_kept
  puts $channel "patch $patch_file"
  puts $channel "start $start_dir"
  puts $channel "gates [dict size $mapping]"
  dict for {gate best} $mapping {
    lassign $best inst distance
    lassign [centre [$inst getBBox]] x y
    lassign [dict get $targets $gate] target_x target_y
    puts $channel [format "  %-16s %-6s %-26s at %8.2f %8.2f  aim %8.2f %8.2f  distance %7.2f um" \
      $gate [lindex [dict get $gates $gate] 0] [$inst getName] [microns $x] [microns $y] \
      [microns $target_x] [microns $target_y] [microns $distance]]
  }
  set used_kinds [lsort -unique [lmap entry [dict values $gates] {lindex $entry 0}]]
  foreach kind $used_kinds {
    set left [expr {[dict get $free_before $kind] - [llength [lsearch -all [lmap entry [dict values $gates] {lindex $entry 0}] $kind]]}]
    puts $channel "  free $kind spares [dict get $free_before $kind] before, $left after"
  }
  dict for {gate net_name} $clock_kept {
    puts $channel "  $gate keeps its clock on $net_name"
  }
  puts $channel "nets rerouted [llength $touched], spare tie nets among them [llength $tie_nets]"
  foreach net $touched {
    puts $channel "  [$net getName]"
  }
  foreach name $loadless {
    puts $channel "note: net $name is left without a load"
  }
}

if {$route_left || $drc_count || $antenna_count || [llength $unrouted] || [llength $added] || [llength $removed] || [llength $changed]} {
  set channel [open $report w]
  write_summary $channel
  puts $channel "route_drc before $drc_before after $drc_count, left by the router $route_left"
  puts $channel "antenna_violations before $antenna_before after $antenna_count"
  puts $channel "unrouted touched nets [llength $unrouted] $unrouted"
  puts $channel "instances added [llength $added] removed [llength $removed] moved or changed [llength $changed]"
  foreach name [lrange [concat $added $removed $changed] 0 49] {
    puts $channel "  $name"
  }
  close $channel
  error "spare_eco: $route_left violations left by the router, $drc_count found after it, $antenna_count antenna violations, [llength $unrouted] unrouted nets,\
    [llength $added] instances added, [llength $removed] removed, [llength $changed] moved or changed; nothing written"
}

# Extraction drops the router's patches, so the database and DEF are written first.
write_db [file join $stage_dir $design.odb]
set end_def [file join $stage_dir $design.def]
write_def $end_def
write_verilog -remove_cells $fill_cells [file join $stage_dir $design.v]

# The written DEF is held against the start's. Components must match statement for statement and
# the sections other than COMPONENTS and NETS line for line. Untouched nets whose wiring the router
# moved to make way are listed in the report.
proc def_sections {path} {
  set components {}
  set nets {}
  set rest {}
  set section ""
  set statement ""
  set channel [open $path]
  while {[gets $channel line] >= 0} {
    set line [string trim $line]
    if {$section eq ""} {
      if {[regexp {^(COMPONENTS|NETS) } $line -> section]} {
        continue
      }
      if {![regexp {^(DESIGN|VERSION) } $line]} {
        lappend rest $line
      }
      continue
    }
    if {$line eq "END $section"} {
      set section ""
      continue
    }
    append statement " $line"
    if {[string index $line end] eq ";"} {
      set name [lindex [regexp -inline {^\s*-\s+(\S+)} $statement] 1]
      if {$section eq "COMPONENTS"} {
        dict set components $name $statement
      } else {
        dict set nets $name $statement
      }
      set statement ""
    }
  }
  close $channel
  return [list $components $nets $rest]
}

lassign [def_sections $start_def] start_components start_nets start_rest
lassign [def_sections $end_def] end_components end_nets end_rest
set def_added {}
set def_removed {}
set def_changed {}
dict for {name statement} $start_components {
  if {![dict exists $end_components $name]} {
    lappend def_removed $name
  } elseif {[dict get $end_components $name] ne $statement} {
    lappend def_changed $name
  }
}
dict for {name statement} $end_components {
  if {![dict exists $start_components $name]} {
    lappend def_added $name
  }
}
set touched_set [lmap net $touched {$net getName}]
set other_nets {}
set removed_nets {}
dict for {name statement} $start_nets {
  if {![dict exists $end_nets $name]} {
    lappend removed_nets $name
  } elseif {$name ni $touched_set && [dict get $end_nets $name] ne $statement} {
    lappend other_nets $name
  }
}
proc segments {statement} {
  set wiring [string trimright [lindex [regexp -inline {\+ ROUTED (.*)} $statement] 1] " ;"]
  return [lmap segment [split [regsub -all { NEW } $wiring "\n"] "\n"] {string trim $segment}]
}

set extra_nets [lmap name [dict keys $end_nets] {expr {[dict exists $start_nets $name] || $name in $new_nets ? [continue] : $name}}]
set rest_changed 0
foreach start_line $start_rest end_line $end_rest {
  if {$start_line ne $end_line} {
    incr rest_changed
  }
}

# timing on extracted wires
extract_corners $stage_dir
read_corner_spefs $stage_dir
read_constraints
read_corner_spefs $stage_dir
set stage final
source [file join $flow_dir report_stage.tcl]

set slack_after [slacks]
set channel [open $timing_file a]
puts $channel "after, flow extraction of $stage_dir"
close $channel
set gate_outputs {}
dict for {key net_name} $gate_pins {
  lassign [split $key /] gate pin
  set inst [lindex [dict get $mapping $gate] 0]
  if {[[$inst findITerm $pin] isOutputSignal]} {
    lappend gate_outputs $gate [$inst getName]/$pin
  }
}
timing_paths $moved_pins $timing_file

set channel [open $report w]
write_summary $channel
if {[llength $other_nets]} {
  puts $channel "other nets whose wiring the router changed [llength $other_nets]"
  foreach name [lrange $other_nets 0 49] {
    set old [segments [dict get $start_nets $name]]
    set new [segments [dict get $end_nets $name]]
    set gone [lmap segment $old {expr {$segment in $new ? [continue] : $segment}}]
    set came [lmap segment $new {expr {$segment in $old ? [continue] : $segment}}]
    set layers [lsort -unique [lmap segment [concat $gone $came] {lindex $segment 0}]]
    puts $channel "  $name: [llength $gone] of [llength $old] segments replaced by [llength $came], on [join $layers {, }]"
  }
}
puts $channel "route_drc before $drc_before after $drc_count, left by the router $route_left"
puts $channel "antenna_violations before $antenna_before after $antenna_count"
puts $channel "unrouted touched nets 0"
puts $channel [format "instances (DEF COMPONENTS) start %d end %d added %d removed %d changed %d" \
  [dict size $start_components] [dict size $end_components] [llength $def_added] [llength $def_removed] [llength $def_changed]]
puts $channel [format "nets (DEF NETS) start %d end %d new %d removed %d untouched nets with new wiring %d" \
  [dict size $start_nets] [dict size $end_nets] [expr {[dict size $end_nets] - [dict size $start_nets] + [llength $removed_nets]}] \
  [llength $removed_nets] [llength $other_nets]]
puts $channel "other DEF sections: [llength $start_rest] lines, $rest_changed differ"
puts $channel "timing (flow extraction)      before    after"
foreach {label} {"slow setup_wns" "slow hold_wns" "fast setup_wns" "fast hold_wns"} before $slack_before after $slack_after {
  puts $channel [format "  %-24s %8.3f %8.3f" $label $before $after]
}
puts $channel "worst slack through each moved pin, setup and hold over all corners"
foreach pin_name $moved_pins {
  set pin [find_timing_pin $pin_name]
  lassign [dict get $pin_slack_before $pin_name] setup_before hold_before
  puts $channel [format "  %-30s setup %8.3f to %8.3f  hold %8.3f to %8.3f" $pin_name \
    $setup_before [get_property $pin slack_max] $hold_before [get_property $pin slack_min]]
}
foreach {gate pin_name} $gate_outputs {
  set pin [find_timing_pin $pin_name]
  puts $channel [format "  %-30s setup %8.3f  hold %8.3f  (%s)" $pin_name [get_property $pin slack_max] [get_property $pin slack_min] $gate]
}
puts $channel "run_time_s [expr {[clock seconds] - $eco_start}]"
close $channel

set def_problems [expr {[llength $def_added] + [llength $def_removed] + [llength $def_changed] + [llength $removed_nets] + [llength $extra_nets] + $rest_changed}]
if {$def_problems} {
  foreach name [list $design.odb $design.def $design.v $design.spef ${design}_slow.spef ${design}_fast.spef] {
    file delete [file join $stage_dir $name]
  }
  error "spare_eco: the written DEF differs from the start's beyond the touched nets: [llength $def_added] components added,\
    [llength $def_removed] removed, [llength $def_changed] changed, [llength $removed_nets] nets removed, [llength $extra_nets] unexpected nets,\
    $rest_changed other lines; outputs deleted"
}
