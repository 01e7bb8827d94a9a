# Cones of the bank macros' data and control pins, walked on the database. A cell's sources are the
# register groups and ports at the start of its fan-in, and a cell lies on the grant cone when one of
# its sources is a register of grant_cone_registers that is no leg of bank_leg_registers.

proc is_source_cell {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [regexp {^sg13g2_(s?df|dl[hl]|s?lgcp)} [$master getName]]}]
}

# u_chan2.head_q[13]$_DFFE_PN0P_ becomes u_chan*.head_q
proc register_group {name} {
  regsub {\$.*$} $name {} name
  regsub -all {\\?\[[0-9]+\\?\]} $name {} name
  regsub -all {(u_chan|u_bank|g_body)[0-9]+} $name {\1*} name
  return $name
}

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc signal_inputs {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getSigType] ni {POWER GROUND CLOCK}} {
      lappend inputs $iterm
    }
  }
  return $inputs
}

# the source groups behind a net, kept per driving cell
proc net_sources {net} {
  global source_memo
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    return {}
  }
  set driver [driver_iterm $net]
  if {$driver eq "NULL"} {
    set ports {}
    foreach bterm [$net getBTerms] {
      lappend ports "port [$bterm getName]"
    }
    return $ports
  }
  set inst [$driver getInst]
  set name [$inst getName]
  if {[info exists source_memo($name)]} {
    return $source_memo($name)
  }
  if {[is_source_cell $inst]} {
    set source_memo($name) [list [register_group $name]]
    return $source_memo($name)
  }
  set source_memo($name) {}
  set found {}
  foreach iterm [signal_inputs $inst] {
    foreach source [net_sources [$iterm getNet]] {
      dict set found $source 1
    }
  }
  set source_memo($name) [lsort [dict keys $found]]
  return $source_memo($name)
}

proc on_grant_cone {sources} {
  foreach source $sources {
    if {[matches_any $source $::grant_cone_registers] && ![matches_any $source $::bank_leg_registers]} {
      return 1
    }
  }
  return 0
}

# The bank pins, and every cell and input pin in their fan-in up to the first registers. bank_cone(inst)
# holds the kinds of bank pin that a cell reaches (A_DIN, A_ADDR), bank_cone_pins(inst/pin) the input
# pins on those paths.
proc walk_bank_cone {} {
  global block macros bank_pins bank_cone bank_cone_pins source_memo
  array unset bank_cone
  array unset bank_cone_pins
  array unset source_memo
  set bank_pins {}
  set stack {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] ni $macros} {
      continue
    }
    foreach iterm [signal_inputs $inst] {
      set pin [[$iterm getMTerm] getName]
      if {[regexp {^[AB]_(DIN|WEN|MEN|REN|ADDR|BM)} $pin -> kind]} {
        lappend bank_pins $iterm
        lappend stack [list $iterm A_$kind]
      }
    }
  }
  while {[llength $stack]} {
    lassign [lindex $stack end] iterm kind
    set stack [lrange $stack 0 end-1]
    set key "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if {[info exists bank_cone_pins($key)] && $kind in $bank_cone_pins($key)} {
      continue
    }
    lappend bank_cone_pins($key) $kind
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set driver [driver_iterm $net]
    if {$driver eq "NULL" || [is_source_cell [$driver getInst]]} {
      continue
    }
    set inst [$driver getInst]
    set name [$inst getName]
    if {[info exists bank_cone($name)] && $kind in $bank_cone($name)} {
      continue
    }
    lappend bank_cone($name) $kind
    foreach input [signal_inputs $inst] {
      lappend stack [list $input $kind]
    }
  }
  return [llength $bank_pins]
}

proc is_delay_inst {inst} {
  set name [$inst getName]
  return [expr {[string match sg13g2_dly* [[$inst getMaster] getName]] || [regexp {^(hold|bank_leg_delay)[0-9]+$} $name]}]
}

# nets in the bank cone that carry the grant or select logic, with or without data
proc grant_cone_nets {} {
  global block bank_cone
  set nets {}
  foreach name [array names bank_cone] {
    foreach iterm [[$block findInst $name] getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [on_grant_cone [net_sources [$iterm getNet]]]} {
        lappend nets [$iterm getNet]
      }
    }
  }
  return $nets
}
