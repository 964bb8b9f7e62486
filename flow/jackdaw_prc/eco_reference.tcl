# Jackdaw-PRC port budgets as sign-off counts them, in the ECO's session of three corners

# The constraints count every port budget from the register nearest the clock's mean arrival
# (at_mean_arrival in the sign-off tool's SDC helper). Sign-off times one corner a session, so at each
# corner its budgets start from the register nearest that corner's own mean. The ECO holds three corners
# in one session, where the helper takes the one register nearest the mean at all three at once, and
# that register's arrival at a corner can differ from sign-off's by a few ps. On rel2's narrow eco_1.odb
# the session's register (u_packer.skid_data[29]) reached its clock pin 4.7 ps later at FF than
# sign-off's (u_packer.accumulator[144]), so the ECO read the input path wn_page[17] at +1.9 ps of hold
# where sign-off read -2.8 ps. The ECO therefore judges each port path with that difference taken off its
# slack.

# {clock {corner ps}}: how far the session's reference register's early or late arrival lies from that
# of the register that sign-off would take at the corner, whichever differs more
proc reference_offsets {} {
    set offsets [dict create]
    foreach key [lsort [array names ::clock_arrival::chosen]] {
        if {![regexp {^([^,]+),} $key -> clock]} {
            error "eco: cannot read the reference register entry '$key'"
        }
        set chosen $::clock_arrival::chosen($key)
        lassign [::clock_arrival::measure $clock] name pins means
        if {![dict size $means]} {
            error "eco: $clock has no propagated arrival at its registers"
        }
        # Each register's rising arrival, midway between early and late, at every corner
        set rising [dict create]
        dict for {pin corners} $pins {
            set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
            if {[dict exists $found $name]} {
                dict set rising $pin [dict get $found $name]
            }
        }
        dict for {corner mean} $means {
            # The register nearest this corner's mean, ties by name, as the helper ranks them
            set ranked {}
            dict for {pin corners} $rising {
                if {[dict exists $corners $corner]} {
                    lappend ranked [list [expr {abs([dict get $corners $corner] - $mean)}] [get_full_name $pin] $pin]
                }
            }
            if {![llength $ranked]} {
                error "eco: no register of $clock has an arrival at $corner"
            }
            set own [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 2]
            set worst 0.0
            foreach side {min max} {
                set chosen_time [reference_arrival $chosen $name $corner $side]
                set own_time [reference_arrival $own $name $corner $side]
                set worst [expr {max($worst, abs($chosen_time - $own_time))}]
            }
            dict set offsets $clock $corner [expr {$worst * 1e12}]
        }
        puts [format "eco: %s budgets from %s in this session; its arrival differs from sign-off's register by %s" \
            $clock [get_full_name $chosen] [join [lmap {corner ps} [dict get $offsets $clock] {format "%.1f ps at %s" $ps $corner}] {, }]]
    }
    if {![dict size $offsets]} {
        error "eco: the constraints named no reference register for a port budget"
    }
    return $offsets
}

# Early (min) or late (max) rising arrival of a clock at a register's clock pin, in seconds
proc reference_arrival {pin clock corner side} {
    set found [::clock_arrival::edges [lindex [$pin vertices] 0] rise $side]
    set key [list $clock $corner rise]
    if {![dict exists $found $key]} {
        error "eco: [get_full_name $pin] has no $side arrival of $clock at $corner"
    }
    return [dict get $found $key]
}

# The worst slack (ps) at one corner of the paths that start at a data input or end at an output, each
# less its clock's reference offset at that corner; 1e6 where there is none
proc worst_port_slack {corner side offsets} {
    set inputs {}
    foreach port [all_inputs -no_clocks] {
        if {[get_full_name $port] ne "scan_en"} {
            lappend inputs $port
        }
    }
    set worst 1e6
    foreach {option ports property} [list -from $inputs startpoint_clock -to [all_outputs] endpoint_clock] {
        foreach path [find_timing_paths -path_delay $side -corner $corner $option $ports -group_path_count 1 \
            -endpoint_path_count 1] {
            set clock [get_property $path $property]
            if {$clock eq "" || $clock eq "NULL"} {
                continue
            }
            set name [get_name $clock]
            if {![dict exists $offsets $name $corner]} {
                error "eco: no reference offset for $name at $corner"
            }
            set worst [expr {min($worst, [get_property $path slack] - [dict get $offsets $name $corner])}]
        }
    }
    return $worst
}

# The largest offset of each clock over the corners, {clock ps}
proc reference_offset_worst {offsets} {
    set worst [dict create]
    dict for {clock corners} $offsets {
        dict set worst $clock [tcl::mathfunc::max {*}[dict values $corners]]
    }
    return $worst
}
