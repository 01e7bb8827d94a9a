# Sign-off extracts once with the kit's rules and times each corner on a copy whose capacitance is
# scaled, 1.12 at slow (max RC) and 0.88 at fast (min RC), with the resistance left as extracted. The
# flow's estimates and extraction take the same factors.
array set rc_factor {slow 1.12 typ 1.0 fast 0.88}
set rc_rules [file join $::env(PLATFORM_DIR) IHP_rcx_patterns.rules]
set open_tool [expr {[info exists ::env(OPENROAD)] ? $::env(OPENROAD) : "openroad"}]

# the corner of a scene, by its name (slow, shift_fast), or the session's own where it has one scene
proc scene_corner {scene} {
  foreach corner {slow fast typ} {
    if {$scene eq $corner || [string match *_$corner $scene]} {
      return $corner
    }
  }
  return $::corner
}

# wire values, nominal, from the platform's file
set rc_commands {}
set channel [open $rc_file]
foreach line [split [read $channel] "\n"] {
  if {[regexp {^\s*(set_layer_rc|set_wire_rc)\s} $line]} {
    lappend rc_commands [string trim $line]
  }
}
close $channel
if {![llength $rc_commands]} {
  error "rc: no wire values in $rc_file"
}

# The platform's values stop at Metal5, so the trunk and other TopMetal1 wires would be estimated as
# Metal2. These come from the technology LEF (0.021 ohm a square at 1.64 um, plate and edge capacitance).
lappend rc_commands "set_layer_rc -layer TopMetal1 -resistance 1.28e-05 -capacitance 1.12e-04"

# The platform's values set each via to a tenth of the technology LEF's resistance, which both the
# estimates and the extraction would take. The LEF's own values go back, as sign-off extracts with them.
set layer ""
set channel [open [file join $platform_lef_dir sg13g2_tech.lef]]
foreach line [split [read $channel] "\n"] {
  if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
    set layer [[ord::get_db_tech] findLayer $name]
  } elseif {[regexp {^\s*RESISTANCE\s+([0-9.]+)\s*;} $line -> ohms] && $layer ne "NULL" && $layer ne ""
            && [$layer getType] eq "CUT"} {
    lappend rc_commands "set_layer_rc -via [$layer getName] -resistance [expr {$ohms / 1000.0}]"
    $layer setResistance $ohms
  }
}
close $channel

# Sets the wire values of the given scenes, each with its corner's capacitance. Scenes made later in
# a session (shift) call it again.
proc set_corner_rc {scenes} {
  foreach scene $scenes {
    set factor $::rc_factor([scene_corner $scene])
    foreach command $::rc_commands {
      set words [lrange $command 1 end]
      set at [lsearch -exact $words -capacitance]
      if {$at >= 0} {
        lset words [expr {$at + 1}] [expr {[lindex $words $at+1] * $factor}]
      }
      [lindex $command 0] {*}$words -corner $scene
    }
  }
}
set_corner_rc [lmap scene [get_scenes *] {get_name $scene}]

# Extracts the routed layout written as DEF in the stage folder, in a session of the open timer's
# extractor, which reads the same rules as sign-off's and gives its figures net for net. It writes the
# nominal parasitics as DESIGN.spef and each corner's as DESIGN_CORNER.spef.
proc extract_corners {stage_dir} {
  global design kit_lefs rc_rules rc_factor open_tool
  set log [file join $stage_dir extract.log]
  set command [list env DEF=[file join $stage_dir $design.def] SPEF_DIR=$stage_dir DESIGN=$design \
    LEFS=$kit_lefs RULES=$rc_rules SLOW_FACTOR=$rc_factor(slow) FAST_FACTOR=$rc_factor(fast) \
    $open_tool -no_init -no_splash -exit -threads 1 [file join $::flow_dir extract.tcl]]
  if {[catch {exec {*}$command > $log 2>@1} message]} {
    error "rc: extraction failed, see $log: $message"
  }
  foreach corner {"" _slow _fast} {
    if {![file exists [file join $stage_dir $design$corner.spef]]} {
      error "rc: extraction wrote no $design$corner.spef, see $log"
    }
  }
}

# Reads each corner's parasitics from the stage folder into every scene of that corner.
proc read_corner_spefs {stage_dir} {
  foreach scene [get_scenes *] {
    set scene [get_name $scene]
    read_spef -corner $scene [file join $stage_dir ${::design}_[scene_corner $scene].spef]
  }
}
