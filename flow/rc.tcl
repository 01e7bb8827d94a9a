source $rc_file

# The platform's values stop at Metal5, so the trunk and other TopMetal1 wires would be estimated as
# Metal2. These come from the technology LEF (0.021 ohm a square at 1.64 um, plate and edge capacitance).
set_layer_rc -layer TopMetal1 -resistance 1.28e-05 -capacitance 1.12e-04

# The platform's values set each via to a tenth of the technology LEF's resistance, which both the
# estimates and the extraction would take. The LEF's own values go back, as sign-off extracts with them.
set layer ""
set channel [open [file join $platform_lef_dir sg13g2_tech.lef]]
foreach line [split [read $channel] "\n"] {
  if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
    set layer [[ord::get_db_tech] findLayer $name]
  } elseif {[regexp {^\s*RESISTANCE\s+([0-9.]+)\s*;} $line -> ohms] && $layer ne "NULL" && $layer ne ""
            && [$layer getType] eq "CUT"} {
    set_layer_rc -via [$layer getName] -resistance [expr {$ohms / 1000.0}]
    $layer setResistance $ohms
  }
}
close $channel
