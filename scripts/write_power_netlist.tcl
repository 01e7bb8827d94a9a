source [file join flow $::env(DESIGN).tcl]
read_db $::env(DB)

# fill left out, as in the flow's own netlist
write_verilog -include_pwr_gnd -remove_cells $fill_cells $::env(NETLIST)
