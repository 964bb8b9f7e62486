# Jackdaw-PRC ECO detailed routing

source flow/lib/common.tcl

# Route the nets that the repair session left without wires
# The router alone takes about 20 GB here, so this session loads neither Liberty nor parasitics.
# Every net keeps its guide. Without guides the router cannot rip up a kept net that stands in a new
# one's way: on a scratch copy of the flow's gcd example with 25 resized cells, clearing the guides of
# the 381 wired nets left 5 markers after 20 passes (225 s), and keeping them ended clean after 4
# passes (29 s).
read_db $::env(ECO_DATABASE)
set_routing_layers -signal $signal_layers -clock $clock_layers

# Remove the wires of the nets on pins that an earlier attempt found without an access point
# (DRT-1231 can name a pin on an untouched net; with its wire gone the router reaches it afresh).
set block [ord::get_db_block]
set destroyed 0
if {[info exists ::env(ECO_DESTROY_PINS)]} {
    foreach name $::env(ECO_DESTROY_PINS) {
        set iterm [$block findITerm $name]
        if {$iterm eq "NULL" || [set net [$iterm getNet]] eq "NULL"} {
            puts "eco: pin $name not found"
            exit 1
        }
        if {[set wire [$net getWire]] ne "NULL"} {
            odb::dbWire_destroy $wire
            incr destroyed
        }
    }
}
puts "eco: $destroyed wires removed on pins without access"
set report $::env(ECO_OUTPUT).drc.rpt
file delete -force $report
detailed_route -output_drc $report -droute_end_iter 20 -verbose 1

# Count the router's markers
if {![file exists $report]} {
    puts "eco: the router wrote no marker report"
    exit 1
}
set channel [open $report]
set markers [regexp -all {violation type} [read $channel]]
close $channel
puts "eco: routed, $markers router markers"

write_db $::env(ECO_OUTPUT)
