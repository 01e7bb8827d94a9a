set session $::env(SESSION)
set corner $::env(CORNER)
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]

proc need {variable} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    puts "timing_session: $variable is not set"
    exit 1
  }
  foreach path $::env($variable) {
    if {![file readable $path]} {
      puts "timing_session: $variable names $path, which is missing"
      exit 1
    }
  }
  return $::env($variable)
}

# kit views of the corner
set macros {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist}
source flow/kit.tcl
set libraries $kit_libs
if {$session eq "abstract"} {
  lappend libraries [need QUAD_VIEW]
}
set_thread_count 4
foreach library $libraries {
  read_liberty $library
}

# The flat session links both levels' netlists and annotates each copy of the
# partition with its own parasitics. The abstract one times the top's database
# with the partition's view, before both levels are routed.
set annotated 0
switch $session {
  flat {
    foreach variable {QUAD_NETLIST TOP_NETLIST TOP_SPEF QUAD_SPEF} {
      need $variable
    }
    foreach lef $kit_lefs {
      read_lef $lef
    }
    read_verilog [need QUAD_NETLIST]
    read_verilog [need TOP_NETLIST]
    link_design -hier cfm_top

    # the linker renames each copy's module after the copy
    set partitions {}
    foreach inst [get_cells -quiet -filter "is_hierarchical == 1" *] {
      set name [get_full_name $inst]
      if {[string first / $name] < 0 && [string match cfm_quad* [get_property $inst ref_name]]} {
        lappend partitions $name
      }
    }
    set partitions [lsort $partitions]
    if {[llength $partitions] != 4} {
      puts "timing_session: [llength $partitions] partition copies linked, not 4"
      exit 1
    }
    read_spef [need TOP_SPEF]
    foreach partition $partitions {
      read_spef -path $partition [need QUAD_SPEF]
    }
    set annotated 1
    set ::clock_tree_built 1
  }
  abstract {
    read_db [need TOP_DB]
    set partitions {}
    foreach inst [get_cells *] {
      if {[get_property $inst ref_name] eq "cfm_quad"} {
        lappend partitions [get_full_name $inst]
      }
    }
    set partitions [lsort $partitions]
    if {[llength $partitions] != 4} {
      puts "timing_session: [llength $partitions] partition copies placed, not 4"
      exit 1
    }
  }
  partition {
    read_db [need QUAD_DB]
    set partitions {}
  }
  default {
    puts "timing_session: SESSION must be flat, abstract or partition, not $session"
    exit 1
  }
}

# Port budgets count from the mean register arrival once a tree is built,
# which the SDC finds only with this flag set before it is read.
if {[info exists ::env(CLOCK_TREE)] && $::env(CLOCK_TREE)} {
  set ::clock_tree_built 1
}
set env(SIGNOFF_ROLE) $corner
read_sdc [need SDC]
set_propagated_clock [all_clocks]
if {$session ne "flat"} {
  source $rc_file
  set parasitics [expr {$session eq "abstract" ? "TOP_SPEF" : "QUAD_SPEF"}]
  if {[info exists ::env($parasitics)] && $::env($parasitics) ne ""} {
    read_spef [need $parasitics]
    set annotated 1
  } else {
    estimate_parasitics -placement
  }
}

# Every loaded net must carry parasitics, so that a stale or foreign SPEF
# fails here rather than timing part of the design as ideal wires.
proc check_annotation {} {
  with_output_to_variable text {report_parasitic_annotation -report_unannotated}
  set section ""
  set missing {}
  foreach line [split $text \n] {
    if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers} $line -> count kind]} {
      set section $kind
      continue
    }
    set name [string trim $line]
    if {$name eq ""} {
      continue
    }
    if {$section eq ""} {
      puts "timing_session: annotation report line not read: $line"
      exit 1
    }
    set pin [get_pins -quiet $name]
    set loaded 1
    if {$section eq "unannotated" && [llength $pin] == 1} {
      set net [[sta::sta_to_db_pin $pin] getNet]
      set loaded [expr {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1}]
    }

    # an input port that reaches no cell, such as an ignored address bit
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$section eq "unannotated" && [llength $pin] == 0 && $bterm ne "NULL"} {
      set net [$bterm getNet]
      set loaded [expr {$net ne "NULL" && [llength [$net getITerms]] > 0}]
    }
    if {$loaded} {
      lappend missing $name
    }
  }
  if {[llength $missing]} {
    puts "timing_session: [llength $missing] loaded nets lack parasitics, from [lindex $missing 0]"
    exit 1
  }
}

# {early late} of the rising clock edge at a pin, or {} where none arrives
proc rise_arrival {pin clock} {
  with_output_to_variable text {report_arrival -digits 4 $pin}
  foreach line [split $text \n] {
    if {[regexp "^\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $line -> early late]} {
      return [list $early $late]
    }
  }
  return {}
}

if {$annotated} {
  check_annotation
}
