set gate_name {u_drain_arb.g_buffer\[1\].g_slot\[3\].u_gate.u_cell}

proc has_register_clock {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [string match *df* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

read_db $::env(DB)
set block [ord::get_db_block]

# the first two spare flops on a clock, in the database's order
set flops {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_[^_]+_flop_\d+$} [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && ![string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
      lappend flops $inst
      break
    }
  }
  if {[llength $flops] == 2} {
    break
  }
}
if {[llength $flops] < 2} {
  puts "spare_flop_gated: fewer than two clocked spare flops in $::env(DB)"
  exit 1
}
lassign $flops flop open_flop

# down from the slot gate to the first net with a register clock pin
set gate [$block findInst $gate_name]
if {$gate eq "NULL"} {
  puts "spare_flop_gated: no $gate_name in $::env(DB)"
  exit 1
}
set net [[$gate findITerm GCLK] getNet]
set depth 0
while {![has_register_clock $net]} {
  set below NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match clkbuf* [[$iterm getInst] getName]]} {
      set below [[[$iterm getInst] findITerm X] getNet]
      break
    }
  }
  if {$below eq "NULL" || [incr depth] > 16} {
    puts "spare_flop_gated: no register leaf below $gate_name"
    exit 1
  }
  set net $below
}

set clock_pin [$flop findITerm CLK]
$clock_pin disconnect
$clock_pin connect $net
puts "spare_flop_gated: [$flop getName]/CLK moved to [$net getName] below [string map {\\ ""} $gate_name]"
[$open_flop findITerm CLK] disconnect
puts "spare_flop_gated: [$open_flop getName]/CLK disconnected"
write_db $::env(OUT)
