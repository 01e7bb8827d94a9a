set design $::env(DESIGN)
set mode $::env(MODE)
set corner $::env(CORNER)
array set corner_role {slow slow typ typical fast fast}

# kit views of the corner, and the partition's views at the top
set macros {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist}
if {$design eq "cfm_top"} {
  set partition cfm_quad
}
source flow/kit.tcl
foreach library $kit_libs {
  read_liberty $library
}
read_db $::env(DB)
read_spef $::env(SPEF)

# The I/O delays count from the register nearest the mean clock arrival,
# which the SDC finds only on a built tree with the corner's parasitics.
set ::clock_tree_built 1
set env(SIGNOFF_ROLE) $corner_role($corner)
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

write_sdc -no_timestamp -digits 6 $::env(OUT)

# The register nearest the mean arrival is one of many within a few ps, and this session can choose
# another than sign-off's. Each I/O delay takes the reference pin that sign-off's own written SDC of
# the mode and corner gives it, so the hand-off times exactly as sign-off did.
set pattern {^(set_(?:input|output)_delay) \S+ -clock \[get_clocks \{([^\}]+)\}\] (.*)-reference_pin \[get_pins \{([^\}]+)\}\] (\[get_ports \{[^\}]+\}\])$}
set handle [open $::env(SIGNOFF_SDC)]
set signoff_text [read $handle]
close $handle
array unset signoff_pin
foreach line [split $signoff_text "\n"] {
  if {[regexp $pattern $line -> command clock options pin port]} {
    set signoff_pin($command,$clock,$options,$port) $pin
  }
}
if {![array size signoff_pin]} {
  puts "plain_sdc: $::env(SIGNOFF_SDC) holds no I/O delay with a reference pin"
  exit 1
}
set handle [open $::env(OUT)]
set lines [split [read $handle] "\n"]
close $handle
set moved 0
set aligned {}
foreach line $lines {
  if {[regexp $pattern $line -> command clock options pin port]} {
    if {![info exists signoff_pin($command,$clock,$options,$port)]} {
      puts "plain_sdc: sign-off's SDC has no reference pin for: $line"
      exit 1
    }
    set chosen $signoff_pin($command,$clock,$options,$port)
    if {$chosen ne $pin} {
      set line [string map [list "\{$pin\}" "\{$chosen\}"] $line]
      incr moved
    }
  }
  lappend aligned $line
}
set handle [open $::env(OUT) w]
puts -nonewline $handle [join $aligned "\n"]
close $handle
puts "plain_sdc: $moved I/O delays moved to sign-off's reference pin"

# the session's units, which the written figures are in
with_output_to_variable report report_units
set units {}
foreach {quantity option} {time -time capacitance -capacitance resistance -resistance} {
  if {![regexp "\n *$quantity 1(\\S+)" "\n$report" -> unit]} {
    puts "plain_sdc: report_units gives no $quantity unit"
    exit 1
  }
  lappend units $option $unit
}
set handle [open $::env(OUT).units w]
puts $handle "set_units $units"
close $handle

# Each reference register's clock arrival, midway between early and late,
# turns a budget into a delay at the level's own pins.
set handle [open $::env(OUT)]
set text [read $handle]
close $handle
set arrivals [open $::env(OUT).arrivals w]
foreach {line clock pin} [regexp -all -inline -- {-clock \[get_clocks \{([^\}]+)\}\][^\n]*-reference_pin \[get_pins \{([^\}]+)\}\]} $text] {
  if {[info exists seen($clock,$pin)]} {
    continue
  }
  set seen($clock,$pin) 1
  with_output_to_variable report {report_arrival -digits 6 [get_pins $pin]}
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $report -> early late]} {
    puts "plain_sdc: no rising $clock arrival at $pin"
    exit 1
  }
  puts $arrivals [join [list $clock $pin $early $late] \t]
}
close $arrivals
puts "plain_sdc: $design $mode $corner written to $::env(OUT)"
