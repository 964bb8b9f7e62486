# Jackdaw-PRC clock tree

set block [ord::get_db_block]

# Estimate clock wires on M5
# The kit's clock estimate of 51 ohm/um would triple the tree's insertion delay, while M5 has 19.
set_wire_rc -clock -layer $clock_wire_layer

# Place the root gate beside the clock entry
# Every clk register but the free-running island hangs below it, so the tree starts at the south pin.
set root_gate [$block findInst u_root_gate.u_cell]
set clock_pin [[[$block findBTerm clk] getBBox] xMin]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
$root_gate setLocation [expr {$clock_pin - [[$root_gate getMaster] getWidth] / 2}] [expr {[$core yMin] + 2 * $row_height}]
$root_gate setPlacementStatus PLACED

# Take the SRAM clock pins off nets that also clock registers
# The tree builder would hang those SRAMs on a macro tree of their own and clock them apart from the
# registers beside them, so they join the register tree after it is built. A gated clock that reaches
# only SRAMs (a page-buffer half) keeps them, so that its gate still gets a tree and a balanced latency.
set sram_clocks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $macro_names} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ne "CLOCK" && [$mterm getName] ni {clk rclk wclk}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        set clocks_registers 0
        foreach load [$net getITerms] {
            if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
                set clocks_registers 1
            }
        }
        if {$clocks_registers} {
            lappend sram_clocks [list $iterm [$net getName]]
            $iterm disconnect
        }
    }
}

# Keep SLVT out of the tree
set_dont_use [get_lib_cells {*INV*_ASAP7_75t_SL BUF*_ASAP7_75t_SL}]

# Build the tree, without dummy loads
# The builder pads light branches with dummy loads to even their delay. r10's tree stage inserted 1,278;
# a scratch run of the same stage without them reached the same port window (worst 28.2 ps from the
# mean at FF, against 26.4 ps, both inside the specification's 30 ps), the same setup slack, 77 fewer
# hold buffers and 164 um2 less cell area, so no skew or port target needs them.
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -sink_clustering_enable \
    -repair_clock_nets -dont_use_dummy_load

# Free the SLVT cells for logic again
unset_dont_use [get_lib_cells {*INV*_ASAP7_75t_SL BUF*_ASAP7_75t_SL}]
set_dont_use $dont_use_cells

# Hang each SRAM clock pin on the nearest leaf of its own gated clock
foreach entry $sram_clocks {
    lassign $entry iterm root_name
    set root [$block findNet $root_name]
    set pin_box [$iterm getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set best $root
    set best_distance inf
    set pending [list $root]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set leaf 1
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} {
                continue
            }
            set master [[$load getInst] getMaster]
            if {[string match BUF* [$master getName]] || [string match CKINV* [$master getName]]} {
                set output [[$load getInst] findITerm Y]
                if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                    lappend pending [$output getNet]
                    set leaf 0
                }
            }
        }
        set driver [$net getFirstOutput]
        if {$leaf && $driver ne "NULL"} {
            set driver_box [[$driver getInst] getBBox]
            set distance [expr {abs([$driver_box xMin] - $pin_x) + abs([$driver_box yMin] - $pin_y)}]
            if {$distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
    }
    $iterm connect $best
}

# Give the trunk double spacing
# Detailed routing with double-width trunk wires stopped with over a thousand rect-only markers on
# M4 and M5, the trunk's layers, so the rule widens the spacing alone.
create_ndr -name clock_trunk -spacing *2
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set drives_buffers_only 1
    foreach load [$net getITerms] {
        if {![$load isInputSignal]} {
            continue
        }
        if {![string match BUF* [[[$load getInst] getMaster] getName]]} {
            set drives_buffers_only 0
            break
        }
    }
    if {$drives_buffers_only} {
        assign_ndr -ndr clock_trunk -net [$net getName]
    }
}
