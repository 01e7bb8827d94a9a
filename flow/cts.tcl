# port buffers, which sign-off wants on every port that switches
buffer_ports -buffer_cell $port_buffer

# buffer_ports leaves out some inputs that drive only clock pins or that it takes as constant, and an
# input that placement's repair has already split over several buffers, one of which can stand far
# from the pin and leave the port's long net on its gate alone (an antenna break on rst_core_n). A
# port whose only buffer stands farther than port_buffer_reach from the pin gets one at the pin as
# well, since the port's net is held from repair after the tree (an antenna break on scan_in[28], whose
# buffer stood 744 um away).
set dbu [$block getDbUnitsPerMicron]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set box [$bterm getBBox]
  set bare [expr {[llength [$net getITerms]] > 1}]
  foreach iterm [$net getITerms] {
    if {![string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
      set bare 1
    }
    lassign [[$iterm getInst] getLocation] x y
    if {abs($x - [$box xMin]) + abs($y - [$box yMin]) > $port_buffer_reach * $dbu} {
      set bare 1
    }
  }
  # A bus bit's brackets stay out of the new names, since a name such as scan_in[10]_port left
  # sign-off's parasitics check reporting the port's net as partly annotated.
  if {$bare} {
    set base [string map {[ _ ] ""} [$bterm getName]]
    insert_buffer -net [$net getName] -buffer_cell $port_buffer -buffer_name ${base}_port \
      -net_name ${base}_buffered -location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
  }
}
detailed_placement

# The buffer behind each clock port is fixed where it stands and the port's net is kept from the tree
# builder. Otherwise the builder may move that buffer towards its loads and put a root buffer of its
# own on the port's net, and the partition's region gate then drives a long wire whose length changes
# from one layout to the next, 0.6 ns of arrival at slow.
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set bterm [$block findBTerm [get_full_name $source]]
    if {$bterm eq "NULL"} {
      continue
    }
    set net [$bterm getNet]
    foreach iterm [$net getITerms] {
      [$iterm getInst] setPlacementStatus FIRM
    }
    $net setDoNotTouch 1
  }
}

# tree
set tree_options {}
if {[info exists ::env(CTS_OPTIONS)]} {
  set tree_options $::env(CTS_OPTIONS)
}
if {[info exists tree_nets]} {
  lappend tree_options -clk_nets $tree_nets
}
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_size $tree_cluster_size -sink_clustering_max_diameter $tree_cluster_diameter {*}$tree_options

# Repair would otherwise take a port buffer out again or hang logic on the port's own net.
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && [$bterm getSigType] ni {POWER GROUND}} {
    $net setDoNotTouch 1
  }
}

# port budgets now count from the built tree
set ::clock_tree_built 1
estimate_parasitics -placement
read_constraints
estimate_parasitics -placement
if {$design eq "cfm_top"} {
  source [file join $flow_dir balance.tcl]
}

# Hold into the SRAMs gets extra margin through the uncertainty at their clock pins, because their fast
# view is characterised at -55 C and the cells' at -40 C. This stays in the session and is not written out.
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
    foreach iterm [$inst getITerms] {
      if {[string match *CLK [[$iterm getMTerm] getName]]} {
        lappend macro_clock_pins [$inst getName]/[[$iterm getMTerm] getName]
      }
    }
  }
}
if {$macro_clock_pins ne {}} {
  foreach corner {slow fast} {
    set_mode func_$corner
    set_clock_uncertainty -hold [expr {0.05 + $macro_hold_margin}] [get_pins $macro_clock_pins]
  }
  set_mode func_slow
}

# repair against the tree
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
if {[info exists bank_leg_registers]} {
  source [file join $flow_dir bank_hold.tcl]
  insert_leg_delays -placement
  repair_timing -setup -setup_margin $repair_setup_margin
  repair_bank_hold -placement
} else {
  repair_timing -setup -hold -setup_margin $repair_setup_margin -hold_margin $hold_margin
}
detailed_placement
check_placement
estimate_parasitics -placement
