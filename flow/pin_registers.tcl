# Registers that sample a macro's output or drive its input are placed under that pin, with the buffers
# and inverters between them, so that the macro's long clock-to-output and setup times meet short wires.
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
      # output pin: its one load, through a string of repeaters
      set loads [lmap load [$net getITerms] {expr {$load eq $iterm ? [continue] : [$load getInst]}}]
      while {[llength $loads] == 1} {
        set inst [lindex $loads 0]
        lappend chain $inst
        if {![is_repeater $inst]} {
          break
        }
        set loads [lmap load [[[output_of $inst] getNet] getITerms] {expr {[$load isInputSignal] ? [$load getInst] : [continue]}}]
      }
    } elseif {[$iterm isInputSignal]} {
      # input pin: its driver, back through a string of repeaters that drive nothing else
      set driver [driver_of $net]
      while {$driver ne "NULL"} {
        set inst [$driver getInst]
        lappend chain $inst
        if {![is_repeater $inst] || [llength [[$driver getNet] getITerms]] != 2} {
          break
        }
        set driver [driver_of [[$inst findITerm A] getNet]]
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
