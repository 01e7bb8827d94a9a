source [file join [file dirname [info script]] timing_session.tcl]

set clock clk_core
if {[llength [get_clocks -quiet $clock]] == 0} {
  puts "clock_arrivals: no clock $clock in $::env(SDC)"
  exit 1
}

# The partition is timed from its own pin, so that its arrivals add to the
# top's arrival at each copy's clk_core pin.
if {$session eq "partition"} {
  set_clock_latency -source 0 [get_clocks $clock]
}

set rows {}
proc row {kind name group pin} {
  global rows clock
  set arrival [rise_arrival $pin $clock]
  if {$arrival eq ""} {
    puts "clock_arrivals: no rising $clock edge reaches $name"
    exit 1
  }
  lappend rows [join [concat $kind $name $group $arrival] \t]
}

proc on_block {pin} {
  return [[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]
}

proc driver_of {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return NULL
  }
  foreach candidate [$net getITerms] {
    if {[$candidate isOutputSignal]} {
      return $candidate
    }
  }
  return NULL
}

# Walks back from a clock pin to the first clock gate outside the partition,
# on the database's flat nets, which run through the copies' ports.
proc region_gate {pin partition} {
  set iterm [sta::sta_to_db_pin $pin]
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [driver_of $iterm]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set gate [string match *slgcp* [[$inst getMaster] getName]]
    if {$gate && ![string match $partition/* [string map {\\ ""} [$inst getName]]]} {
      return $driver
    }
    if {$gate} {
      set iterm [$inst findITerm CLK]
      continue
    }
    set iterm NULL
    foreach candidate [$inst getITerms] {
      if {[$candidate isInputSignal]} {
        set iterm $candidate
        break
      }
    }
    if {$iterm eq "NULL"} {
      return ""
    }
  }
  return ""
}

# register clock pins of the clock, rising edge, with the partition they lie in
set registers [all_registers -rise_clock $clock -edge_triggered -clock_pins]
foreach pin $registers {
  if {[on_block $pin]} {
    continue
  }
  set name [get_full_name $pin]
  set group top
  foreach partition $partitions {
    if {[string match $partition/* $name]} {
      set group $partition
    }
  }
  if {$session eq "partition"} {
    set group partition
  }
  row register $name $group $pin
}

# macro clock pins on the clock
foreach pin [get_pins -quiet -hierarchical {*/A_CLK */B_CLK}] {
  if {[rise_arrival $pin $clock] ne ""} {
    row macro [get_full_name $pin] macro $pin
  }
}

# each copy's clock pin and the region gate that drives it
foreach partition $partitions {
  if {$session eq "abstract"} {
    set sink [get_pins $partition/clk_core]
    row partition_pin $partition/clk_core $partition $sink
  } else {
    set sink ""
    foreach pin $registers {
      if {[string match $partition/* [get_full_name $pin]]} {
        set sink $pin
        break
      }
    }
    if {$sink eq ""} {
      puts "clock_arrivals: no $clock register in $partition"
      exit 1
    }
  }
  set gate [region_gate $sink $partition]
  if {$gate eq ""} {
    puts "clock_arrivals: no region gate drives $partition"
    exit 1
  }
  set gate_name [string map {\\ ""} [[$gate getInst] getName]]
  row region_gate $gate_name/CLK $partition [sta::db_to_sta_pin [[$gate getInst] findITerm CLK]]
  if {$session eq "flat"} {

    # the pin is hierarchical here, so the loads inside the partition on the
    # net that crosses it stand in for it
    set latest ""
    foreach load [[$gate getNet] getITerms] {
      if {![$load isInputSignal] || ![string match $partition/* [string map {\\ ""} [[$load getInst] getName]]]} {
        continue
      }
      set arrival [rise_arrival [sta::db_to_sta_pin $load] $clock]
      if {$arrival ne "" && ($latest eq "" || [lindex $arrival 1] > [lindex $latest 1])} {
        set latest $arrival
      }
    }
    if {$latest eq ""} {
      puts "clock_arrivals: the net from $gate_name does not enter $partition"
      exit 1
    }
    lappend rows [join [list partition_pin $partition/clk_core $partition {*}$latest] \t]
  }
}

set out [open $::env(OUT) w]
puts $out "# session $session corner $corner clock $clock"
puts $out [join {kind name group early late} \t]
puts $out [join $rows \n]
close $out
puts "clock_arrivals: [llength $rows] arrivals at $corner written to $::env(OUT)"
