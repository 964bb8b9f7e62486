# Jackdaw-PRC port register balance on the routed database

# Move whole groups of port registers by the chain buffers above them
# Routing moves branches of the tree against the mean. In r08 the free-running island, which hangs below
# a chain of delay buffers, came 45 to 51 ps early at SS and 5 to 10 ps early at FF at global routing.
set eco_port_target 20e-12
set eco_port_rounds 4

# Registers on port paths, by instance name
proc eco_port_cells {} {
    set inputs {}
    foreach port [all_inputs -no_clocks] {
        if {[get_full_name $port] ne "scan_en"} {
            lappend inputs $port
        }
    }
    set cells [dict create]
    foreach cell [concat [get_fanout -from $inputs -endpoints_only -only_cells] \
        [get_fanin -to [all_outputs] -startpoints_only -only_cells]] {
        dict set cells [get_full_name $cell] 1
    }
    return $cells
}

# Offsets of the port registers from the mean, {pin {corner seconds}}
proc eco_port_offsets {clock cells} {
    lassign [::clock_arrival::measure $clock] name pins means
    set offsets [dict create]
    dict for {pin corners} $pins {
        if {![dict exists $cells [get_full_name [$pin instance]]]} {
            continue
        }
        dict for {corner time} $corners {
            dict set offsets $pin $corner [expr {$time - [dict get $means $corner]}]
        }
    }
    return $offsets
}

# Offsets on the extraction, moved by what the edits changed under placement estimates
# An edited net loses its extracted parasitics, so each trial is judged by its change on estimates.
proc eco_port_predicted {clock cells} {
    global eco_port_base eco_port_estimate
    estimate_parasitics -placement
    set now [eco_port_offsets $clock $cells]
    set predicted [dict create]
    dict for {pin corners} $now {
        dict for {corner offset} $corners {
            if {[dict exists $eco_port_base $pin $corner]} {
                dict set predicted $pin $corner [expr {[dict get $eco_port_base $pin $corner] + $offset - [dict get $eco_port_estimate $pin $corner]}]
            }
        }
    }
    return $predicted
}

proc eco_port_worst {offsets} {
    set worst 0.0
    dict for {pin corners} $offsets {
        dict for {corner offset} $corners {
            set worst [expr {max($worst, abs($offset))}]
        }
    }
    return $worst
}

# Summed distance beyond the target over every port register and corner
proc eco_port_excess {offsets} {
    global eco_port_target
    set excess 0.0
    dict for {pin corners} $offsets {
        dict for {corner offset} $corners {
            set excess [expr {$excess + max(0.0, abs($offset) - $eco_port_target)}]
        }
    }
    return $excess
}

# Clock nets from a register's clock pin up to the root
proc eco_clock_path {pin} {
    set nets {}
    set net [[sta::sta_to_db_pin $pin] getNet]
    while {$net ne "NULL"} {
        lappend nets $net
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set next "NULL"
        foreach iterm [[$driver getInst] getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
                set next [$iterm getNet]
            }
        }
        set net $next
    }
    return $nets
}

# Lowest single-load net driven by a buffer above every listed register
proc eco_common_chain_net {pins} {
    set common [eco_clock_path [lindex $pins 0]]
    foreach pin [lrange $pins 1 end] {
        set path [eco_clock_path $pin]
        set common [lmap net $common {expr {$net in $path ? $net : [continue]}}]
    }
    foreach net $common {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            continue
        }
        set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        if {[llength $loads] == 1} {
            return $net
        }
    }
    return "NULL"
}

# Put a buffer ahead of one load pin, by database edits
# The resizer's insert_buffer crashes in this session (dpl::Opendp::pointOffMacro), so the buffer is made
# by hand at the load's place and legalized with the ECO's other cells.
proc eco_insert_buffer {master_name load} {
    set block [ord::get_db_block]
    set index 0
    while {[$block findInst eco_port_buffer_$index] ne "NULL" || [$block findNet eco_port_net_$index] ne "NULL"} {
        incr index
    }
    set net [$load getNet]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] eco_port_buffer_$index]
    lassign [[$load getInst] getLocation] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set output [odb::dbNet_create $block eco_port_net_$index]
    $output setSigType CLOCK
    $load disconnect
    $load connect $output
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $output
    return $inst
}

# Put a buffer ahead of every load of a net, at the loads' centre
proc eco_insert_leaf_buffer {master_name net} {
    set block [ord::get_db_block]
    set index 0
    while {[$block findInst eco_port_buffer_$index] ne "NULL" || [$block findNet eco_port_net_$index] ne "NULL"} {
        incr index
    }
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    set x 0
    set y 0
    foreach load $loads {
        lassign [[$load getInst] getLocation] load_x load_y
        incr x $load_x
        incr y $load_y
    }
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] eco_port_buffer_$index]
    $inst setLocation [expr {$x / [llength $loads]}] [expr {$y / [llength $loads]}]
    $inst setPlacementStatus PLACED
    set output [odb::dbNet_create $block eco_port_net_$index]
    $output setSigType CLOCK
    foreach load $loads {
        $load disconnect
        $load connect $output
    }
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $output
    return $inst
}

# Take such a buffer out again
proc eco_take_out_buffer {inst} {
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] ne $inst} {
            $iterm disconnect
            $iterm connect $input
        }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
}

# Put a buffer that a trial took out back as it was: its name, place, orientation and nets
# The trial's own nets are gone, so the output net is made again under its old name and rule.
proc eco_restore_buffer {master_name name place load} {
    lassign $place x y orient output_name input_name rule
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set output [odb::dbNet_create $block $output_name]
    $output setSigType CLOCK
    if {$rule ne "NULL"} {
        $output setNonDefaultRule $rule
    }
    $load disconnect
    $load connect $output
    [$inst findITerm A] connect [$block findNet $input_name]
    [$inst findITerm Y] connect $output
    return $inst
}

# Worst distance from the mean over some registers
proc eco_port_worst_of {offsets pins} {
    set worst 0.0
    foreach pin $pins {
        dict for {corner offset} [dict get $offsets $pin] {
            set worst [expr {max($worst, abs($offset))}]
        }
    }
    return $worst
}

# Registers beyond the target, {early late}
proc eco_port_outside {offsets} {
    global eco_port_target
    set early {}
    set late {}
    dict for {pin corners} $offsets {
        dict for {corner offset} $corners {
            if {$offset < -$eco_port_target && $pin ni $early} {
                lappend early $pin
            } elseif {$offset > $eco_port_target && $pin ni $late} {
                lappend late $pin
            }
        }
    }
    return [list $early $late]
}

# Move the whole group by one chain buffer above it, if that lowers the worst distance
proc eco_balance_chain {clock cells} {
    set offsets [eco_port_predicted $clock $cells]
    set before [eco_port_worst $offsets]
    lassign [eco_port_outside $offsets] early late
    puts [format "eco: %s port registers worst %.1f ps from the mean, %d early and %d late beyond the target" \
        $clock [expr {$before * 1e12}] [llength $early] [llength $late]]
    if {[llength $early] > [llength $late]} {
        set net [eco_common_chain_net $early]
        if {$net eq "NULL"} {
            return 0
        }
        set load [lindex [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
        set master [[[[$net getFirstOutput] getInst] getMaster] getName]
        set buffer [eco_insert_buffer $master $load]
        set after [eco_port_worst [eco_port_predicted $clock $cells]]
        puts [format "eco: %s: %s added above %s gives %.1f ps" $clock $master [$net getName] [expr {$after * 1e12}]]
        if {$after >= $before} {
            eco_take_out_buffer $buffer
            return 0
        }
        return 1
    }
    if {[llength $late]} {
        set net [eco_common_chain_net $late]
        if {$net eq "NULL"} {
            return 0
        }
        set driver [[$net getFirstOutput] getInst]
        set input [lindex [lmap iterm [$driver getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
        set input_loads [lmap iterm [[$input getNet] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        set above [[$input getNet] getFirstOutput]
        if {[llength $input_loads] != 1 || $above eq "NULL" || ![string match BUF* [[[$above getInst] getMaster] getName]]} {
            return 0
        }
        set master [[$driver getMaster] getName]
        set load [lindex [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
        set name [$driver getName]
        set place [list {*}[$driver getLocation] [$driver getOrient] [$net getName] [[$input getNet] getName] \
            [$net getNonDefaultRule]]
        eco_take_out_buffer $driver
        set after [eco_port_worst [eco_port_predicted $clock $cells]]
        puts [format "eco: %s: %s %s taken out gives %.1f ps" $clock $master $name [expr {$after * 1e12}]]
        if {$after >= $before} {
            eco_restore_buffer $master $name $place $load
            return 0
        }
        return 1
    }
    return 0
}

# Delay each leaf that holds early port registers by the buffer that centres them best
# A leaf is kept only where its registers come nearer the mean and no register ends further out than
# the worst before.
proc eco_balance_leaves {clock cells} {
    global eco_leaf_buffers
    set offsets [eco_port_predicted $clock $cells]
    set before [eco_port_worst $offsets]
    lassign [eco_port_outside $offsets] early late
    set leaves [dict create]
    foreach pin $early {
        dict lappend leaves [[[sta::sta_to_db_pin $pin] getNet] getName] $pin
    }
    set kept 0
    dict for {leaf members} $leaves {
        set net [[ord::get_db_block] findNet $leaf]
        if {[llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "CLK" ? $iterm : [continue]}}]]} {
            continue
        }
        set on_leaf [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] && [dict exists $offsets [get_pins [[$iterm getInst] getName]/CLK]] ? [get_pins [[$iterm getInst] getName]/CLK] : [continue]}}]
        set leaf_before [eco_port_worst_of $offsets $on_leaf]
        set best ""
        set best_worst $leaf_before
        foreach master $eco_leaf_buffers {
            set buffer [eco_insert_leaf_buffer $master $net]
            set moved [eco_port_predicted $clock $cells]
            set leaf_after [eco_port_worst_of $moved $on_leaf]
            set all_after [eco_port_worst $moved]
            eco_take_out_buffer $buffer
            if {$leaf_after < $best_worst && $all_after <= $before + 0.5e-12} {
                set best $master
                set best_worst $leaf_after
            }
        }
        if {$best ne ""} {
            eco_insert_leaf_buffer $best $net
            puts [format "eco: %s: %s ahead of leaf %s takes its %d port registers from %.1f to %.1f ps" \
                $clock $best $leaf [llength $on_leaf] [expr {$leaf_before * 1e12}] [expr {$best_worst * 1e12}]]
            incr kept
        }
    }
    set offsets [eco_port_predicted $clock $cells]
    puts [format "eco: %s port registers worst %.1f ps from the mean after %d leaf buffers" $clock \
        [expr {[eco_port_worst $offsets] * 1e12}] $kept]
    return $kept
}

# Leaf nets of the tree below a net, to a depth of buffers
proc eco_leaves_below {net depth} {
    set leaves {}
    set registers_only 1
    foreach load [$net getITerms] {
        if {![$load isInputSignal] || [[$load getMTerm] getName] eq "CLK"} {
            continue
        }
        set registers_only 0
        if {$depth == 0 || ![string match BUF* [[[$load getInst] getMaster] getName]]} {
            continue
        }
        foreach output [[$load getInst] getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend leaves {*}[eco_leaves_below [$output getNet] [expr {$depth - 1}]]
            }
        }
    }
    if {$registers_only} {
        return [list $net]
    }
    return $leaves
}

# Move a port register that hangs on a trunk net onto the leaf below it that centres it best
# The tree stage's balance step can hang a late register on the net above its leaf, where the longer
# wire leaves it early at SS and late at FF.
proc eco_balance_trunk_registers {clock cells} {
    set offsets [eco_port_predicted $clock $cells]
    set before [eco_port_worst $offsets]
    lassign [eco_port_outside $offsets] early late
    set moved 0
    foreach pin [concat $early $late] {
        set iterm [sta::sta_to_db_pin $pin]
        set net [$iterm getNet]
        if {[llength [eco_leaves_below $net 0]]} {
            continue
        }
        set top $net
        set driver [$net getFirstOutput]
        if {$driver ne "NULL"} {
            foreach input [[$driver getInst] getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                    set top [$input getNet]
                }
            }
        }
        lassign [[$iterm getInst] getLocation] x y
        set nearest {}
        foreach leaf [eco_leaves_below $top 4] {
            lassign [[[$leaf getFirstOutput] getInst] getLocation] leaf_x leaf_y
            lappend nearest [list [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}] $leaf]
        }
        set leaves [lmap entry [lrange [lsort -integer -index 0 $nearest] 0 3] {lindex $entry 1}]
        if {![llength $leaves]} {
            continue
        }
        set register_before [eco_port_worst_of $offsets [list $pin]]
        set best "NULL"
        set best_worst $register_before
        foreach leaf $leaves {
            $iterm disconnect
            $iterm connect $leaf
            set trial [eco_port_predicted $clock $cells]
            set register_after [eco_port_worst_of $trial [list $pin]]
            if {$register_after < $best_worst && [eco_port_worst $trial] <= $before + 0.5e-12} {
                set best $leaf
                set best_worst $register_after
            }
            $iterm disconnect
            $iterm connect $net
        }
        if {$best ne "NULL"} {
            $iterm disconnect
            $iterm connect $best
            puts [format "eco: %s: %s moves from the trunk net %s to the leaf %s, %.1f to %.1f ps" $clock [get_full_name $pin] \
                [$net getName] [$best getName] [expr {$register_before * 1e12}] [expr {$best_worst * 1e12}]]
            set offsets [eco_port_predicted $clock $cells]
            set before [eco_port_worst $offsets]
            incr moved
        }
    }
    return $moved
}

# Balance each clock's port registers: chain buffers first, then leaf buffers
set eco_leaf_buffers {BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
proc eco_balance_ports {} {
    global eco_port_base eco_port_estimate eco_port_rounds
    set cells [eco_port_cells]
    foreach clock {clk pclk} {
        set eco_port_base [eco_port_offsets $clock $cells]
        estimate_parasitics -placement
        set eco_port_estimate [eco_port_offsets $clock $cells]
        for {set round 1} {$round <= $eco_port_rounds} {incr round} {
            if {![eco_balance_chain $clock $cells]} {
                break
            }
        }
        eco_balance_trunk_registers $clock $cells
        eco_balance_leaves $clock $cells
        eco_restore_parasitics
    }
}

# Move each register that misses the clock slew target on a trunk net onto a leaf below that trunk
# Clock gates are never moved.
# The tree stage's balance hangs a late port register on the net above its leaf, and that net's long wire
# gave r09's u_core_reset.port_q 116 ps of slew at TT (limit 60) on the routed extraction; upsizing the
# net's driver left 62.9 ps at sign-off, with the register 30.7 ps early at SS. The register takes one of the four
# nearest leaves below the trunk: a port register the one that keeps it nearest the mean on the
# estimates, and only within the port window, any other the nearest. A net with more than four sinks
# besides buffers is left to the driver upsizing.
# A move is kept within the specification's port window of 30 ps rather than the status margin of 27 ps:
# in r10's first trial the best of them, a BUFx2 of its own for u_core_reset.port_q, predicted 28.4 ps.
set eco_trunk_window 30e-12
proc eco_move_trunk_slew_pins {pins} {
    global eco_port_base eco_port_estimate eco_trunk_window
    set cells [eco_port_cells]
    set moved 0
    foreach name $pins {
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            continue
        }
        set iterm [sta::sta_to_db_pin $pin]
        set net [$iterm getNet]
        if {$net eq "NULL" || [[$iterm getMTerm] getName] ne "CLK" || [[[$iterm getInst] getMaster] isBlock]} {
            continue
        }
        if {[llength [eco_leaves_below $net 0]]} {
            continue
        }
        # A clock gate stays: moving it would move every register below it (r10's first ECO moved the
        # classifier's and code banks' gates onto a delay net of the free-running island)
        set gate 0
        foreach output [[$iterm getInst] getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} {
                set gate 1
            }
        }
        if {$gate || [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
            continue
        }
        # A net that clocks many registers besides its buffers is a leaf of its own: its driver grows instead
        set sinks 0
        foreach load [$net getITerms] {
            if {[$load isInputSignal] && ![string match BUF* [[[$load getInst] getMaster] getName]]} {
                incr sinks
            }
        }
        if {$sinks > 4} {
            continue
        }
        lassign [[$iterm getInst] getLocation] x y
        set nearest {}
        foreach leaf [eco_leaves_below $net 4] {
            lassign [[[$leaf getFirstOutput] getInst] getLocation] leaf_x leaf_y
            lappend nearest [list [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}] $leaf]
        }
        set leaves [lmap entry [lrange [lsort -integer -index 0 $nearest] 0 3] {lindex $entry 1}]
        if {![llength $leaves]} {
            puts "eco: clock slew at $name left, no leaf below [$net getName]"
            continue
        }
        set best [lindex $leaves 0]
        if {[dict exists $cells [get_full_name [$pin instance]]]} {
            set eco_port_base [eco_port_offsets clk $cells]
            estimate_parasitics -placement
            set eco_port_estimate [eco_port_offsets clk $cells]
            set best_worst inf
            foreach leaf $leaves {
                $iterm disconnect
                $iterm connect $leaf
                set worst [eco_port_worst_of [eco_port_predicted clk $cells] [list $pin]]
                if {$worst < $best_worst} {
                    set best $leaf
                    set best_worst $worst
                }
                $iterm disconnect
                $iterm connect $net
            }
            if {$best_worst > $eco_trunk_window} {
                # A buffer of its own beside the register takes the trunk's wire off its clock pin
                set own_best ""
                foreach master {BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L} {
                    set buffer [eco_insert_buffer $master $iterm]
                    set worst [eco_port_worst_of [eco_port_predicted clk $cells] [list $pin]]
                    eco_take_out_buffer $buffer
                    if {$worst < $best_worst} {
                        set own_best $master
                        set best_worst $worst
                    }
                }
                if {$own_best ne "" && $best_worst <= $eco_trunk_window} {
                    eco_insert_buffer $own_best $iterm
                    eco_restore_parasitics
                    puts [format "eco: clk: port register %s gets a %s of its own on the trunk net %s, %.1f ps from the mean on estimates" \
                        $name $own_best [$net getName] [expr {$best_worst * 1e12}]]
                    incr moved
                    continue
                }
                eco_restore_parasitics
                puts [format "eco: clk: port register %s stays on the trunk net %s, no leaf or own buffer keeps it within %.1f ps (best %.1f)" \
                    $name [$net getName] [expr {$eco_trunk_window * 1e12}] [expr {$best_worst * 1e12}]]
                continue
            }
            eco_restore_parasitics
            puts [format "eco: clk: port register %s moves from the trunk net %s to the leaf %s, %.1f ps from the mean on estimates" \
                $name [$net getName] [$best getName] [expr {$best_worst * 1e12}]]
        } else {
            puts "eco: clk: $name moves from the trunk net [$net getName] to the nearest leaf [$best getName]"
        }
        $iterm disconnect
        $iterm connect $best
        incr moved
    }
    if {$moved > 0} {
        eco_restore_parasitics
    }
    return $moved
}
