# Jackdaw-PRC scan chain stitching

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Follow a clock net back through gates and buffers to its port
proc clock_source {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} {
            set input [$inst findITerm A]
        }
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

# Sort the scan flops by clock and by the gated net that clocks them
set core_domains [dict create]
set apb_flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    lassign [$inst getLocation] x y
    set entry [list $inst [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    set clock_net [[$inst findITerm CLK] getNet]
    switch [clock_source $clock_net] {
        clk { dict lappend core_domains [$clock_net getName] $entry }
        pclk { lappend apb_flops $entry }
        default { error "scan: [$inst getName] has no clock from a port" }
    }
}

# Order flops in bands that alternate direction from south to north
proc order_bands {flops band} {
    set bands [dict create]
    foreach flop $flops {
        dict lappend bands [expr {int([lindex $flop 2] / $band)}] $flop
    }
    set order {}
    set eastward 1
    foreach key [lsort -integer [dict keys $bands]] {
        set row [lsort -real -index 1 [dict get $bands $key]]
        if {!$eastward} {
            set row [lreverse $row]
        }
        lappend order {*}$row
        set eastward [expr {!$eastward}]
    }
    return $order
}

# Line up the core flops gate by gate from west to east
# Neighbours on a chain then share a branch of the clock tree, so the shift paths need few hold buffers;
# a chain that followed location alone crossed between gated branches at almost every link.
set domain_order {}
dict for {name flops} $core_domains {
    set mean_x [expr {[tcl::mathop::+ {*}[lmap flop $flops {lindex $flop 1}]] / [llength $flops]}]
    lappend domain_order [list $name $mean_x]
}
set core_flops {}
foreach domain [lsort -real -index 1 $domain_order] {
    lappend core_flops {*}[order_bands [dict get $core_domains [lindex $domain 0]] $scan_band]
}

# Cut the line into balanced chains
set core_chain_count 7
set total [llength $core_flops]
set chains {}
for {set chain 0} {$chain < $core_chain_count} {incr chain} {
    set first [expr {$chain * $total / $core_chain_count}]
    set last [expr {($chain + 1) * $total / $core_chain_count - 1}]
    lappend chains [lrange $core_flops $first $last]
}
lappend chains [order_bands $apb_flops $scan_band]

# Take the chains of another placement when the settings name its order
# The narrow revision keeps the base's chains, so that both revisions have one netlist and one set of
# test patterns.
if {[info exists scan_order_file]} {
    set chains {}
    set order [open $scan_order_file]
    foreach line [split [read $order] \n] {
        set name [string trim $line]
        if {[regexp {^chain \d+ } $name]} {
            lappend chains {}
        } elseif {$name ne ""} {
            set inst [$block findInst $name]
            if {$inst eq "NULL" || [llength $chains] == 0} {
                error "scan: $name in $scan_order_file is not a scan flop of a chain here"
            }
            lset chains end [concat [lindex $chains end] [list [list $inst 0 0]]]
        }
    }
    close $order
    set ordered [llength [concat {*}$chains]]
    set present [expr {$total + [llength $apb_flops]}]
    if {[llength $chains] != $core_chain_count + 1 || $ordered != $present} {
        error "scan: $scan_order_file gives $ordered flops on [llength $chains] chains, the design has $present"
    }
    puts "scan: chain order taken from $scan_order_file"
}

# Net on an instance pin, made if the pin has none
proc pin_net {inst pin} {
    global block
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

# Net on a port, made if the port has none
proc port_net {name} {
    global block
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "${name}_net"]
        $bterm connect $net
    }
    return $net
}

# Free the scan outputs from the constant that the netlist gives them
set tie_nets {}
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
    set bterm [$block findBTerm "scan_out\[$chain\]"]
    set net [$bterm getNet]
    if {$net ne "NULL"} {
        lappend tie_nets [$net getName]
        $bterm disconnect
    }
}
foreach name [lsort -unique $tie_nets] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
            odb::dbInst_destroy [$iterm getInst]
            break
        }
    }
    if {[llength [$net getITerms]] == 0} {
        odb::dbNet_destroy $net
    }
}

# Stitch each chain and write its order
set report [open $out_dir/reports/scan_chains.txt w]
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
    set flops [lindex $chains $chain]

    # Keep a synchronizer's first stage off the chain end
    set last [lindex $flops end 0]
    if {[string match *_sync.first* [$last getName]]} {
        set flops [concat [lrange $flops 0 end-2] [list [lindex $flops end] [lindex $flops end-1]]]
    }

    set previous [port_net "scan_in\[$chain\]"]
    foreach flop $flops {
        set inst [lindex $flop 0]
        [$inst findITerm SI] connect $previous
        set previous [pin_net $inst QN]
    }
    [$block findBTerm "scan_out\[$chain\]"] connect $previous

    set clock [expr {$chain < $core_chain_count ? "clk" : "pclk"}]
    puts $report "chain $chain $clock [llength $flops]"
    foreach flop $flops {
        puts $report "  [[lindex $flop 0] getName]"
    }
    puts "scan: chain $chain on $clock, [llength $flops] flops"
}
close $report
