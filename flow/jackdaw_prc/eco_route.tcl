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

# Remove every signal wire when asked, and route the whole block from the guides
# (the second attempt after an incremental route stopped on a pin without an access point)
set block [ord::get_db_block]
set destroyed 0
if {$::env(ECO_DESTROY_ALL)} {
    foreach net [$block getNets] {
        if {![$net isSpecial] && [set wire [$net getWire]] ne "NULL"} {
            odb::dbWire_destroy $wire
            incr destroyed
        }
    }
}
# Remove the wires of the nets on named pins (a retry after DRT-1231 named them)
foreach pin $::env(ECO_DESTROY_PINS) {
    set split [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
    if {$inst eq "NULL" || [set iterm [$inst findITerm [string range $pin [expr {$split + 1}] end]]] eq "NULL"} {
        puts "eco: no pin $pin in the database"
        exit 1
    }
    set net [$iterm getNet]
    if {$net ne "NULL" && [set wire [$net getWire]] ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
        puts "eco: wire of [$net getName] removed (pin $pin)"
    }
}
puts "eco: $destroyed wires removed"

# Keep the trunk's double spacing (clock.tcl) on the trunk alone
# A register that the clock balancing gives a buffer of its own on the net above its leaf
# (clock_balance.tcl) gets a net that inherits that net's rule, from the buffer to the register beside
# it; there the rule leaves the short M2 wire no track beside the rail. Every clock net that drives
# anything but a buffer is routed without the rule.
set freed {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getNonDefaultRule] eq "NULL"} {
        continue
    }
    foreach load [$net getITerms] {
        if {[$load isInputSignal] && ![string match BUF* [[[$load getInst] getMaster] getName]]} {
            $net setNonDefaultRule NULL
            lappend freed [$net getName]
            break
        }
    }
}
puts "eco: [llength $freed] clock nets with a load other than a buffer routed without the trunk rule[expr {[llength $freed] ? " ([join $freed {, }])" : ""}]"
# Route up to the router's own default of 64 passes
# Passes after the fourth visit only the tiles that hold markers, a few seconds to 40 s each, and
# markers can still move after the twentieth pass (run record rel3), so the router stops early only
# where no marker is left.
set eco_route_passes 64
set report $::env(ECO_OUTPUT).drc.rpt
file delete -force $report
detailed_route -output_drc $report -droute_end_iter $eco_route_passes -verbose 1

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
