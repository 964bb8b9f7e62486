# Jackdaw-PRC ECO detailed routing

source flow/lib/common.tcl

# Route the nets that the repair session left without wires
# The router alone takes about 20 GB here, so this session loads neither Liberty nor parasitics.
read_db $::env(ECO_DATABASE)
set_routing_layers -signal $signal_layers -clock $clock_layers
set report $::env(ECO_OUTPUT).drc.rpt
detailed_route -output_drc $report -droute_end_iter 20 -verbose 1

# Count the router's markers
set markers 0
if {[file exists $report]} {
    set channel [open $report]
    set markers [regexp -all {violation type} [read $channel]]
    close $channel
}
puts "eco: routed, $markers router markers"

write_db $::env(ECO_OUTPUT)
