# Jackdaw-PRC ECO detailed routing

source flow/lib/common.tcl

# Route the nets that the repair session left without wires
# The router alone takes about 20 GB here, so this session loads neither Liberty nor parasitics.
read_db $::env(ECO_DATABASE)
set_routing_layers -signal $signal_layers -clock $clock_layers

# Drop the guides of nets that keep their wires
# With guides on every net the router assigns tracks to all of them and routes the block afresh
# (r07's database: 54 min for the first of twenty passes at four threads, for 50 changed nets).
set kept 0
foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        $net clearGuides
        incr kept
    }
}
puts "eco: $kept routed nets kept as they are"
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
