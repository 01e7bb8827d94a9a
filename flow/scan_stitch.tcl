set scan_masters [lmap {plain scan} [array get scan_twin] {set scan}]

# the functional clock port behind a clock pin, through buffers, gates and the test muxes
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set master [[$driver getMaster] getName]
    if {[string match *lgcp* $master]} {
      set input CLK
    } elseif {[string match *mux2* $master]} {
      set input A0
    } else {
      set input ""
      foreach candidate [$driver getITerms] {
        if {[$candidate isInputSignal]} {
          set input [[$candidate getMTerm] getName]
          break
        }
      }
    }
    set net [[$driver findITerm $input] getNet]
  }
  error "scan_stitch: no clock port behind [[$iterm getInst] getName]"
}

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# flops by clock domain, spares left out
array unset domain_flops
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $scan_masters && ![string match $spare_pattern [$inst getName]]} {
    lappend domain_flops([clock_root [$inst findITerm CLK]]) $inst
  }
}
set domains [lsort [array names domain_flops]]
if {[llength $domains] > $scan_chains} {
  error "scan_stitch: [llength $domains] clock domains for $scan_chains chains"
}

# chains go to the domain whose chains are longest, one at a time
foreach domain $domains {
  set domain_chains($domain) 1
}
for {set chain [llength $domains]} {$chain < $scan_chains} {incr chain} {
  set longest [lindex $domains 0]
  foreach domain $domains {
    if {[llength $domain_flops($domain)] / $domain_chains($domain) > [llength $domain_flops($longest)] / $domain_chains($longest)} {
      set longest $domain
    }
  }
  incr domain_chains($longest)
}

# a net held constant by a tie cell, directly or through buffers and inverters
proc tied_off {net} {
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return 0
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[string match *tie* $master]} {
      return 1
    }
    if {![string match *buf* $master] && ![string match *inv* $master]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

# removes the buffers, inverters and tie cell that drove a net left without loads
proc remove_dangling {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0 && [llength [$net getITerms]] <= 1} {
    set driver [driver_of $net]
    set next NULL
    if {$driver ne "NULL"} {
      set inst [$driver getInst]
      if {[string match *buf* [[$inst getMaster] getName]] || [string match *inv* [[$inst getMaster] getName]]} {
        set next [[$inst findITerm A] getNet]
      }
      odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
    set net $next
  }
}

# the chain ports are those that synthesis left unread or tied off
set scan_inputs {}
set scan_outputs {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_(in|out)\[(\d+)\]$} [$bterm getName] -> direction index]} {
    continue
  }
  set net [$bterm getNet]
  if {$direction eq "in" && ($net eq "NULL" || [llength [$net getITerms]] == 0)} {
    lappend scan_inputs [list $index $bterm]
  }
  if {$direction eq "out" && ($net eq "NULL" || [tied_off $net])} {
    lappend scan_outputs [list $index $bterm]
  }
}
set scan_inputs [lmap port [lsort -integer -index 0 $scan_inputs] {lindex $port 1}]
set scan_outputs [lmap port [lsort -integer -index 0 $scan_outputs] {lindex $port 1}]
if {[llength $scan_inputs] != $scan_chains || [llength $scan_outputs] != $scan_chains} {
  error "scan_stitch: [llength $scan_inputs] free scan inputs and [llength $scan_outputs] free scan outputs for $scan_chains chains"
}

proc net_of {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

set dbu [$block getDbUnitsPerMicron]
set chain 0
foreach domain $domains {

  # snake through bands from north to south
  set band [expr {round($scan_band * $dbu)}]
  set keyed {}
  foreach inst $domain_flops($domain) {
    lassign [location $inst] x y
    set row [expr {-($y / $band)}]
    lappend keyed [list $row [expr {$row % 2 == 0 ? $x : -$x}] $inst]
  }
  set ordered [lmap key [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $key 2}]

  set count $domain_chains($domain)
  set size [expr {int(ceil(double([llength $ordered]) / $count))}]
  if {$size > $scan_chain_limit} {
    error "scan_stitch: $domain needs chains of $size flops, over $scan_chain_limit"
  }
  for {set part 0} {$part < $count} {incr part} {
    set flops [lrange $ordered [expr {$part * $size}] [expr {($part + 1) * $size - 1}]]

    # a chain must neither start nor end on the first stage of a synchroniser
    set kept {}
    foreach inst $flops {
      set first_stage 0
      foreach pattern $sync_first_stages {
        if {[string match $pattern [$inst getName]]} {
          set first_stage 1
        }
      }
      if {!$first_stage} {
        lappend kept $inst
      }
    }
    if {[llength $kept] < 2} {
      error "scan_stitch: chain $chain has fewer than two flops that are not synchroniser first stages"
    }
    set head [lindex $kept 0]
    set tail [lindex $kept end]
    set inner [lmap inst $flops {expr {$inst eq $head || $inst eq $tail ? [continue] : $inst}}]
    set flops [concat [list $head] $inner [list $tail]]

    set scan_in [lindex $scan_inputs $chain]
    set scan_out [lindex $scan_outputs $chain]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block [$scan_in getName]]
      $scan_in connect $net
    }
    foreach inst $flops {
      [$inst findITerm SCD] connect $net
      set net [net_of [$inst findITerm Q] [$inst getName]_q]
    }

    set tied [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $net
    remove_dangling $tied

    puts [format "scan_stitch: chain %d on %s, %d flops, %s to %s" $chain $domain [llength $flops] [$scan_in getName] [$scan_out getName]]
    incr chain
  }
}
