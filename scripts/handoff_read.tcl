set corner $::env(CORNER)
set design $::env(DESIGN)
set handoff [file normalize $::env(HANDOFF)]

proc say {args} {
  puts "handoff_read: [join $args]"
}

proc stop {text} {
  say error $text
  exit 1
}

# files of the hand-off folder named by a variable, which may be empty
proc handoff_files {variable} {
  set files {}
  if {![info exists ::env($variable)]} {
    return $files
  }
  foreach path $::env($variable) {
    set path [file normalize $path]
    if {[string first $::handoff/ $path] != 0} {
      stop "$variable names $path, outside $::handoff"
    }
    if {![file readable $path]} {
      stop "$variable names $path, which is missing"
    }
    lappend files $path
  }
  return $files
}

# pins and ports on the net of a pin or a port
proc connections {name} {
  set pin [get_pins -quiet $name]
  if {[llength $pin] == 1} {
    set net [[sta::sta_to_db_pin $pin] getNet]
  } else {
    set bterm [[ord::get_db_block] findBTerm $name]
    set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
  }
  if {$net eq "NULL"} {
    return 0
  }
  return [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
}

# kit views, the same files that the flow and sign-off read
set macros {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist}
source flow/kit.tcl
foreach lef $kit_lefs {
  read_lef $lef
}
foreach library $kit_libs {
  read_liberty $library
}

# hand-off views
say begin views
foreach lef [handoff_files VIEW_LEFS] {
  if {[catch {read_lef $lef} message]} {
    stop "$lef: $message"
  }
}

# The abstract's pins as its LEF gives them. Reading a Liberty sets the
# directions of a macro's pins to its own, so they are taken before that.
if {[info exists ::env(MODEL)]} {
  set model $::env(MODEL)
  set master [[ord::get_db] findMaster $model]
  if {$master eq "NULL"} {
    stop "no LEF macro $model"
  }
  foreach mterm [$master getMTerms] {
    say lef_pin [$mterm getName] [$mterm getIoType] [$mterm getSigType]
  }
}

foreach library [handoff_files VIEW_LIBS] {
  if {[catch {read_liberty $library} message]} {
    stop "$library: $message"
  }
}
say end views

# netlist
if {[info exists ::env(WRAPPER)]} {
  set netlist $::env(WRAPPER)
} else {
  set netlist [handoff_files NETLIST]
}
say begin link
read_verilog $netlist
if {[catch {link_design $design} message]} {
  stop "link_design $design: $message"
}
say end link

# the abstract's pins as its Liberty gives them
if {[info exists ::env(MODEL)]} {
  foreach pin [get_lib_pins -quiet */$model/*] {
    say lib_pin [get_name $pin] [get_property $pin direction] [get_property $pin is_clock]
  }
}

# constraints
set sdc [handoff_files SDC]
if {$sdc ne ""} {
  # A plain SDC stands alone, so a file that it reads in is refused with a
  # warning, which fails the check, and the rest of the SDC is still read.
  foreach command {source include} {
    rename ::$command ::handoff_$command
    proc ::$command {args} [format {
      puts "Warning: %s [lindex $args end] refused, a plain SDC reads no other file"
    } $command]
  }

  # The wrapper's ports carry each copy's prefix, and the abstract's SDC names
  # the abstract's own pins, so each name stands for that port of both copies.
  if {[info exists ::env(COPIES)]} {
    rename ::get_ports ::handoff_get_ports
    proc ::get_ports {args} {
      set patterns {}
      foreach pattern [lindex $args end] {
        foreach copy $::env(COPIES) {
          lappend patterns ${copy}_$pattern
        }
      }
      return [::handoff_get_ports {*}[lrange $args 0 end-1] $patterns]
    }
    rename ::current_design ::handoff_current_design
    proc ::current_design {args} {
      if {$args ne [list $::model]} {
        ::handoff_current_design {*}$args
      }
    }
  }

  say begin sdc [file tail $sdc]
  if {[catch {read_sdc $sdc} message]} {
    say error "read_sdc [file tail $sdc]: $message"
  }
  say end sdc

  set commands {source include}
  if {[info exists ::env(COPIES)]} {
    lappend commands get_ports current_design
  }
  foreach command $commands {
    rename ::$command {}
    rename ::handoff_$command ::$command
  }
}

# checks that sign-off times beside setup and hold
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# parasitics
set spef [handoff_files SPEF]
if {$spef ne ""} {
  read_spef $spef

  # A driver that reaches no load, such as an unused SRAM output or an
  # ignored address bit at a port, has no net in the SPEF. It is listed
  # apart and does not fail the check.
  with_output_to_variable text {report_parasitic_annotation -report_unannotated}
  set section ""
  foreach line [split $text \n] {
    if {[regexp {^Found \d+ (unannotated|partially unannotated) drivers} $line -> section]} {
      continue
    }
    set name [string trim $line]
    if {$name eq ""} {
      continue
    }
    if {$section eq ""} {
      stop "annotation report line not read: $line"
    }
    set kind [expr {$section eq "unannotated" && [connections $name] < 2 ? "unloaded" : "loaded"}]
    say unannotated $kind [string map {" " _} $section] $name
  }
}

# Endpoints that the timer counts as unconstrained. One bounded by
# set_max_delay alone, such as a reset synchroniser's first stage behind a
# reset pin without an input delay, is counted so, and is told apart here by
# the path delay that ends on it.
set text ""
if {$sdc ne ""} {
  with_output_to_variable text {check_setup -unconstrained_endpoints -verbose}
}
set listed {}
foreach line [split $text \n] {
  if {[regexp {^\s+(\S+)\s*$} $line -> name]} {
    lappend listed $name
  }
}
set bounded {}
set pins [get_pins -quiet $listed]
if {[llength $pins]} {
  foreach end [find_timing_paths -to $pins -path_delay max -group_path_count [llength $pins] -endpoint_path_count 1] {
    if {[$end is_path_delay]} {
      set start [get_full_name [get_property $end startpoint]]
      dict set bounded [get_full_name [$end pin]] [format "%.4f %s" [get_property $end slack] $start]
    }
  }
}
foreach name $listed {
  set port [get_ports -quiet $name]
  if {[dict exists $bounded $name]} {
    say unconstrained max_delay $name [dict get $bounded $name]
  } elseif {[llength $port] && [get_property $port direction] eq "input" && [connections $name] < 2} {
    say unconstrained no_load $name
  } else {
    say unconstrained open $name
  }
}

# worst slack of each side, and the paths for the log
if {[info exists ::env(TIMED)] && $::env(TIMED)} {
  say worst setup [format %.4f [worst_slack -max]]
  say worst hold [format %.4f [worst_slack -min]]
  report_checks -path_delay max -format full_clock_expanded -digits 4
  report_checks -path_delay min -format full_clock_expanded -digits 4
}
say done
