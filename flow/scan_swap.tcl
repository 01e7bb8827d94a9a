set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

set flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[info exists scan_twin($master)]} {
    lappend flops $inst
  } elseif {[regexp {^sg13g2_(df|dlh|dll)} $master]} {
    error "scan_swap: [$inst getName] ($master) has no scan twin"
  }
}

# the instance is made anew under its own name, since the twin has two more pins
foreach inst $flops {
  set name [$inst getName]
  set twin [[ord::get_db] findMaster $scan_twin([[$inst getMaster] getName])]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SCE] connect $scan_enable
}
puts "scan_swap: [llength $flops] flops swapped"
