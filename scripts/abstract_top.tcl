set design $::env(DESIGN)
source [file join flow $design.tcl]
source [file join flow kit.tcl]
foreach lef $kit_lefs {
  read_lef $lef
}
set layout_dir [expr {[info exists ::env(LAYOUT_DIR)] ? $::env(LAYOUT_DIR) : [file join build $design 7_eco]}]
read_db [file join $layout_dir $design.odb]
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

set out_dir $::env(OUT_DIR)
file mkdir $out_dir
write_abstract_lef -bloat_occupied_layers [file join $out_dir ${design}_raw.lef]

# layout facts in database units
set grid_layer TopMetal2
set facts [open [file join $out_dir ${design}_layout.txt] w]
puts $facts "dbu [$block getDbUnitsPerMicron]"
set die [$block getDieArea]
puts $facts "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
set core [$block getCoreArea]
puts $facts "core [$core xMin] [$core yMin] [$core xMax] [$core yMax]"
puts $facts "grid $grid_layer $grid_width $grid_pitch $grid_offset"
foreach layer [$tech getLayers] {
  if {[$layer getType] in {ROUTING CUT}} {
    puts $facts "layer [$layer getName] [$layer getType]"
  }
}

proc box_line {kind net layer box} {
  return "$kind [$net getName] [$net getSigType] $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

# routed wires by layer, with each shape on the grid layer
array set used {}
set itr [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  $itr begin $wire
  while {[$itr next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set layers {}
      foreach box [$via getBoxes] {
        lappend layers [[$box getTechLayer] getName]
      }
      set layers [lsort -unique $layers]
    } else {
      set layers [list [[$shape getTechLayer] getName]]
    }
    foreach layer $layers {
      incr used($layer,wire)
      if {$layer eq $grid_layer} {
        puts $facts [box_line wire $net $layer $shape]
      }
    }
  }
}

# special wires by layer, with each shape on the grid layer
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        foreach box [$sbox getViaBoxes] {
          set layer [[$box getTechLayer] getName]
          incr used($layer,special)
          if {$layer eq $grid_layer} {
            puts $facts [box_line special $net $layer $box]
          }
        }
        continue
      }
      set layer [[$sbox getTechLayer] getName]
      incr used($layer,special)
      if {$layer eq $grid_layer} {
        set kind [expr {[$sbox getWireShapeType] eq "STRIPE" ? "stripe" : "special"}]
        puts $facts [box_line $kind $net $layer $sbox]
      }
    }
  }
}

# layers of the cells' masters
set masters {}
foreach inst [$block getInsts] {
  dict incr masters [$inst getMaster]
}
dict for {master count} $masters {
  set layers {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] ne "NULL"} {
          lappend layers [[$box getTechLayer] getName]
        }
      }
    }
  }
  foreach box [$master getObstructions] {
    if {[$box getTechLayer] ne "NULL"} {
      lappend layers [[$box getTechLayer] getName]
    }
  }
  foreach layer [lsort -unique $layers] {
    incr used($layer,cells) $count
  }
}

foreach key [lsort [array names used]] {
  lassign [split $key ,] layer source
  puts $facts "use $layer $source $used($key)"
}
close $facts
puts "abstract_top: wrote [file join $out_dir ${design}_raw.lef] and [file join $out_dir ${design}_layout.txt]"
