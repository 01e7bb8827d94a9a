# Registers that sample a macro's output or drive its input are placed under that pin, with the buffer
# or inverter between them, so that the macro's long clock-to-output and setup times meet short wires.
set dbu [$block getDbUnitsPerMicron]
set moved 0
set pin_register_cells {}

proc is_register {inst} {
  return [expr {[[$inst getMaster] findMTerm CLK] ne "NULL" && ![[$inst getMaster] isBlock]}]
}

proc is_repeater {inst} {
  set name [[$inst getMaster] getName]
  return [expr {[string match sg13g2_buf_* $name] || [string match sg13g2_inv_* $name]}]
}

proc place_under {inst x y} {
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend ::pin_register_cells $inst
  incr ::moved
}

foreach macro [$block getInsts] {
  if {[[$macro getMaster] getName] ni $pin_register_macros} {
    continue
  }
  set macro_box [$macro getBBox]
  set y [expr {[$macro_box yMin] - round(($macro_halo + $row_height) * $dbu)}]
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set chain {}
    if {[$iterm isOutputSignal]} {
      # output pin: its one load, through one repeater at most
      set loads [lmap load [$net getITerms] {expr {$load eq $iterm ? [continue] : [$load getInst]}}]
      if {[llength $loads] == 1 && [is_repeater [lindex $loads 0]]} {
        set repeater [lindex $loads 0]
        set next [lmap load [[[output_of $repeater] getNet] getITerms] {expr {[$load isInputSignal] ? [$load getInst] : [continue]}}]
        if {[llength $next] == 1} {
          set chain [list $repeater [lindex $next 0]]
        }
      } elseif {[llength $loads] == 1} {
        set chain $loads
      }
    } elseif {[$iterm isInputSignal]} {
      # input pin: its driver, through one repeater at most
      set driver [driver_of $net]
      if {$driver ne "NULL"} {
        set inst [$driver getInst]
        if {[is_repeater $inst]} {
          set upstream [driver_of [[$inst findITerm A] getNet]]
          if {$upstream ne "NULL"} {
            set chain [list $inst [$upstream getInst]]
          }
        } else {
          set chain [list $inst]
        }
      }
    }
    if {$chain eq {} || ![is_register [lindex $chain end]]} {
      continue
    }
    foreach inst $chain {
      place_under $inst $x $y
    }
  }
}
puts "pin_registers: $moved cells placed under macro pins"
