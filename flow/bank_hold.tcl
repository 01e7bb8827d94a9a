source [file join $flow_dir bank_paths.tcl]

# cells for the legs, with their delay at fast and at slow at a light load, read off the kit's tables
set leg_delay_cells {
  sg13g2_buf_1 0.05 0.15
  sg13g2_dlygate4sd1_1 0.09 0.30
  sg13g2_dlygate4sd2_1 0.14 0.45
  sg13g2_dlygate4sd3_1 0.24 0.85
}
set leg_delay_passes 4

proc sta_pin {inst iterm} {
  return [get_pins [string map {[ \\[ ] \\]} "[get_full_name [get_cells [$inst getName]]]/[[$iterm getMTerm] getName]"]]
}

# worst of a pin list's slacks, given as min or max
proc worst_pin_slack {pins side} {
  set worst 1e30
  foreach pin $pins {
    set slack [get_property $pin slack_$side]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Each leg register whose path to a bank pin misses hold gets a delay cell on its own output, ahead of
# every load on the way to the banks, sized from the worst hold slack at those loads. Passes repeat
# until the legs meet the margin, re-timed with the given estimate. The cells are dont_touch, since
# setup repair would otherwise take them out as buffers.
proc insert_leg_delays {parasitics} {
  global block bank_cone_pins bank_leg_registers leg_delay_cells leg_delay_passes hold_margin leg_setup_margin
  set inserted 0
  foreach inst [$block getInsts] {
    if {[string match bank_leg_delay* [$inst getName]]} {
      $inst setDoNotTouch 0
    }
  }
  for {set pass 1} {$pass <= $leg_delay_passes} {incr pass} {
    if {$parasitics ne ""} {
      estimate_parasitics $parasitics
    }
    walk_bank_cone
    set added 0
    set short 0
    set worst 1e30
    foreach inst [$block getInsts] {
      if {![is_source_cell $inst] || [[$inst getMaster] isBlock] || ![matches_any [register_group [$inst getName]] $bank_leg_registers]} {
        continue
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isOutputSignal] || $net eq "NULL"} {
          continue
        }
        set loads {}
        foreach load [$net getITerms] {
          if {[info exists bank_cone_pins([[$load getInst] getName]/[[$load getMTerm] getName])]} {
            lappend loads [sta_pin [$load getInst] $load]
          }
        }
        if {![llength $loads]} {
          continue
        }
        set hold [worst_pin_slack $loads min]
        set need [expr {$hold_margin - $hold}]
        set worst [expr {min($worst, $hold)}]
        if {$need <= 0} {
          continue
        }
        # the smallest cell that covers the need, or the largest that the leg's setup leaves room for
        set room [expr {[worst_pin_slack $loads max] - $leg_setup_margin}]
        set cell ""
        foreach {master fast slow} $leg_delay_cells {
          if {$slow > $room} {
            break
          }
          set cell $master
          if {$fast >= $need} {
            break
          }
        }
        if {$cell eq ""} {
          incr short
          continue
        }
        lassign [$inst getLocation] x y
        set dbu [$block getDbUnitsPerMicron]
        insert_buffer -buffer_cell $cell -load_pins $loads \
          -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
          -buffer_name bank_leg_delay -net_name bank_leg_net
        incr added
      }
    }
    puts [format "bank hold: pass %d, worst leg hold %.3f ns, %d delay cells added, %d legs without setup room" \
      $pass $worst $added $short]
    incr inserted $added
    if {!$added} {
      break
    }
  }
  foreach inst [$block getInsts] {
    if {[string match bank_leg_delay* [$inst getName]]} {
      $inst setDoNotTouch 1
    }
  }
  return $inserted
}

# Setup and hold repair pad hold where they find it, at the bank pins too and on nets that the grant
# cone shares with registers elsewhere. A delay cell on the grant cone that drives only the banks'
# cone is taken out, and one that also drives other loads gives the banks' loads back to its input
# net. Rounds repeat, since a chain gives up one cell a round.
proc clear_grant_cone {} {
  global block bank_cone bank_cone_pins
  set cleared 0
  for {set round 1} {$round <= 8} {incr round} {
    walk_bank_cone
    set removed {}
    set moved 0
    foreach name [array names bank_cone] {
      set inst [$block findInst $name]
      if {![is_delay_inst $inst] || [$inst isDoNotTouch]} {
        continue
      }
      set input [lindex [signal_inputs $inst] 0]
      if {![on_grant_cone [net_sources [$input getNet]]]} {
        continue
      }
      set bank_loads {}
      set other_loads 0
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} {
          continue
        }
        foreach load [[$iterm getNet] getITerms] {
          if {$load eq $iterm} {
            continue
          }
          if {[info exists bank_cone_pins([[$load getInst] getName]/[[$load getMTerm] getName])]} {
            lappend bank_loads $load
          } else {
            incr other_loads
          }
        }
      }
      if {!$other_loads} {
        lappend removed $name
        continue
      }
      set net [$input getNet]
      foreach load $bank_loads {
        $load disconnect
        $load connect $net
        incr moved
      }
    }
    # remove_buffers without names would strip every buffer
    if {[llength $removed]} {
      remove_buffers {*}$removed
    }
    incr cleared [expr {[llength $removed] + $moved}]
    if {![llength $removed] && !$moved} {
      break
    }
  }
  puts "bank hold: $cleared delay cells or their bank loads taken off the grant cone in $round rounds"
  return $cleared
}

# Marks the grant cone's nets in the bank cone dont_touch, or frees those that it marked.
proc protect_grant_cone {on} {
  global protected_nets
  if {!$on} {
    foreach net $protected_nets {
      $net setDoNotTouch 0
    }
    set protected_nets {}
    return
  }
  walk_bank_cone
  set protected_nets {}
  foreach net [grant_cone_nets] {
    if {![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend protected_nets $net
    }
  }
  puts "bank hold: [llength $protected_nets] grant cone nets kept from repair"
}

proc repair_bank_hold {parasitics} {
  clear_grant_cone
  for {set round 1} {$round <= 3} {incr round} {
    insert_leg_delays $parasitics
    if {$parasitics ne ""} {
      estimate_parasitics $parasitics
    }
    protect_grant_cone 1
    repair_timing -hold -hold_margin $::hold_margin
    protect_grant_cone 0
    if {![clear_grant_cone]} {
      break
    }
  }
}
