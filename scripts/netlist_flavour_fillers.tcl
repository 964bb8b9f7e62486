# Netlist with only the LVT fill and tap masters removed

source flow/jackdaw_prc/setup.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_db $::env(NETLIST_DB)

# Remove the masters that setup.tcl names, which are LVT alone
write_verilog -remove_cells [concat $fill_cells $tap_cell] $::env(NETLIST_OUT)
puts "netlist_flavour_fillers: wrote $::env(NETLIST_OUT)"
