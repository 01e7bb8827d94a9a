proc need {variable} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    puts "reset_crossing: $variable is not set"
    exit 1
  }
  foreach path $::env($variable) {
    if {![file readable $path]} {
      puts "reset_crossing: $variable names $path, which is missing"
      exit 1
    }
  }
  return $::env($variable)
}

# slow views of the kit
set corner slow
set macros {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist}
source flow/kit.tcl
set_thread_count 4
foreach library $kit_libs {
  read_liberty $library
}
foreach lef $kit_lefs {
  read_lef $lef
}

# The partition links through its abstract alone when its timing view is not
# built yet. Paths into and out of it are then invisible, so the run says so.
if {[info exists ::env(PARTITION_LEF)] && $::env(PARTITION_LEF) ne ""} {
  read_lef [need PARTITION_LEF]
  if {[info exists ::env(PARTITION_VIEW)] && $::env(PARTITION_VIEW) ne ""} {
    read_liberty [need PARTITION_VIEW]
    puts "reset_crossing: partition timed through $::env(PARTITION_VIEW)"
  } else {
    puts "reset_crossing: partition has no timing view and is a black box, so paths through it are not seen"
  }
}

if {![info exists ::env(DESIGN)] || $::env(DESIGN) eq ""} {
  puts "reset_crossing: DESIGN is not set"
  exit 1
}
read_verilog [need NETLIST]
link_design $::env(DESIGN)
read_sdc [need SDC]

# registers and their asynchronous pins
set registers [dict create]
foreach cell [all_registers -cells] {
  dict set registers [get_full_name $cell] 1
}
set async_pins [dict create]
foreach pin [all_registers -async_pins] {
  dict set async_pins [get_full_name $pin] 1
}

proc register_async_pins {cell} {
  set found {}
  foreach pin [get_pins -of_objects $cell] {
    if {[dict exists $::async_pins [get_full_name $pin]]} {
      lappend found $pin
    }
  }
  return $found
}

# Sources of a net, walked back through combinational cells. A register ends
# the walk and counts as clocked only when its own asynchronous pins are
# clocked or constant, so a synchroniser's asynchronous stage is caught.
set net_sources [dict create]
set register_roots [dict create]

proc sources_of_pin {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $net] == 0} {
    return [list "unconnected [get_full_name $pin]"]
  }
  return [sources_of_net $net]
}

proc sources_of_net {net} {
  set name [get_full_name $net]
  if {[dict exists $::net_sources $name]} {
    return [dict get $::net_sources $name]
  }
  dict set ::net_sources $name {}

  set sources {}
  foreach port [get_ports -quiet -of_objects $net] {
    if {[get_property $port direction] ne "output"} {
      lappend sources "port [get_full_name $port]"
    }
  }
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin direction] ni {output inout}} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    set lib_cell [get_lib_cells -quiet -of_objects $cell]
    if {[llength $lib_cell] == 0} {
      lappend sources "unknown [get_full_name $pin] (no timing view)"
    } elseif {[dict exists $::registers [get_full_name $cell]]} {
      set roots [register_roots $cell]
      if {[llength $roots]} {
        lappend sources "register [get_full_name $cell] (from [join $roots {, }])"
      } else {
        lappend sources "clocked [get_full_name $cell]"
      }
    } else {
      set inputs {}
      foreach input [get_pins -of_objects $cell] {
        if {[get_property $input direction] eq "input"} {
          lappend inputs $input
        }
      }
      if {[llength $inputs] == 0} {
        lappend sources "constant [sta::pin_sim_logic_value $pin]"
      }
      foreach input $inputs {
        lappend sources {*}[sources_of_pin $input]
      }
    }
  }
  if {[llength $sources] == 0} {
    set sources [list "undriven $name"]
  }
  set sources [lsort -unique $sources]
  dict set ::net_sources $name $sources
  return $sources
}

# what makes a register change between its own clock edges, empty when nothing
proc register_roots {cell} {
  set name [get_full_name $cell]
  if {[dict exists $::register_roots $name]} {
    return [dict get $::register_roots $name]
  }
  dict set ::register_roots $name {}
  set roots {}
  foreach pin [register_async_pins $cell] {
    foreach source [sources_of_pin $pin] {
      if {![string match "clocked *" $source] && $source ne "constant 1"} {
        lappend roots $source
      }
    }
  }
  set roots [lsort -unique $roots]
  dict set ::register_roots $name $roots
  return $roots
}

# crossing startpoints, one endpoint at a time
set limit 100000
set failed 0
set started [clock milliseconds]
foreach {launch capture} {clk_cfg clk_core clk_core clk_cfg} {
  set ends [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] \
    -group_path_count $limit -endpoint_path_count 1]
  if {[llength $ends] >= $limit} {
    puts "reset_crossing: $launch to $capture reaches $limit endpoints, more than the search returns"
    exit 1
  }
  set endpoints [dict create]
  foreach end $ends {
    dict set endpoints [get_full_name [get_property $end endpoint]] [get_property $end endpoint]
  }

  set startpoints [dict create]
  dict for {name endpoint} $endpoints {
    set paths [find_timing_paths -from [get_clocks $launch] -to $endpoint \
      -group_path_count $limit -endpoint_path_count $limit -unique_paths_to_endpoint]
    if {[llength $paths] >= $limit} {
      puts "reset_crossing: $name has $limit paths from $launch, more than the search returns"
      exit 1
    }
    foreach path $paths {
      set start [get_property $path startpoint]
      dict set startpoints [get_full_name $start] $start
    }
  }
  if {[dict size $startpoints] == 0} {
    puts "reset_crossing: no timed path from $launch to $capture"
    exit 1
  }

  # judge each startpoint
  array set count {tied 0 clocked 0 none 0 port 0 asynchronous 0}
  foreach name [lsort -dictionary [dict keys $startpoints]] {
    set start [dict get $startpoints $name]
    if {[string first / $name] < 0} {
      set kind port
      set detail "input port, no reset"
    } else {
      set cell [get_cells -of_objects $start]
      set pins [register_async_pins $cell]
      if {![dict exists $registers [get_full_name $cell]]} {
        set kind asynchronous
        set detail "not a register that can be inspected ([get_property $cell ref_name])"
      } elseif {[llength $pins] == 0} {
        set kind none
        set detail "no asynchronous pin"
      } else {
        set kind tied
        set parts {}
        foreach pin $pins {
          set sources [sources_of_pin $pin]
          set pin_name [get_property $pin lib_pin_name]
          lappend parts "$pin_name from [join $sources {, }]"
          foreach source $sources {
            if {[string match "clocked *" $source]} {
              if {$kind eq "tied"} {
                set kind clocked
              }
            } elseif {$source ne "constant 1"} {
              set kind asynchronous
            }
          }
        }
        set detail [join $parts {; }]
      }
    }
    incr count($kind)
    set verdict [expr {$kind eq "asynchronous" ? "FAIL" : "ok"}]
    set shown [expr {$kind eq "port" ? $name : [get_full_name [get_cells -of_objects $start]]}]
    puts "reset_crossing: $launch>$capture $verdict $shown $detail"
  }

  puts [format "reset_crossing: %s to %s %d startpoints at %d endpoints: %d tied inactive, %d clocked, %d without reset pin, %d ports, %d asynchronous" \
    $launch $capture [dict size $startpoints] [dict size $endpoints] \
    $count(tied) $count(clocked) $count(none) $count(port) $count(asynchronous)]
  if {$count(asynchronous)} {
    set failed 1
  }
}

puts [format "reset_crossing: %s in %.1f s" [expr {$failed ? "FAIL" : "PASS"}] \
  [expr {([clock milliseconds] - $started) / 1000.0}]]
exit $failed
