# Pin comparison of the two revisions

set stage floorplan
if {[info exists ::env(PINS_STAGE)]} {
    set stage $::env(PINS_STAGE)
}
# PINS_BASE_STAGE reads the base at another stage (its pins and macros are fixed from the floorplan on)
set base_stage $stage
if {[info exists ::env(PINS_BASE_STAGE)]} {
    set base_stage $::env(PINS_BASE_STAGE)
}
set base_path build/jackdaw_prc/$base_stage.odb
set narrow_path build/jackdaw_prc_narrow/$stage.odb
set fault ""
if {[info exists ::env(PINS_FAULT)]} {
    set fault $::env(PINS_FAULT)
}

set differences 0
proc difference {text} {
    global differences
    incr differences
    if {$differences <= 20} {
        puts "compare_pins: DIFFERENT $text"
    }
}

proc um {value} {
    return [format %.3f [expr {$value / 1000.0}]]
}

# Open both databases
set blocks {}
foreach path [list $base_path $narrow_path] {
    puts "compare_pins: reading $path"
    if {![file exists $path]} {
        puts "PINS FAIL: $path does not exist"
        exit 1
    }
    set db [odb::dbDatabase_create]
    odb::read_db $db $path
    lappend blocks [[$db getChip] getBlock]
}
lassign $blocks base narrow
if {[[[$base getDb] getTech] getDbUnitsPerMicron] != 1000 || [[[$narrow getDb] getTech] getDbUnitsPerMicron] != 1000} {
    puts "PINS FAIL: the databases do not use 1000 units per micron"
    exit 1
}

# Give a pin one rectangle in place of its shapes
proc set_pin_box {bterm layer x1 y1 x2 y2} {
    foreach pin [$bterm getBPins] {
        odb::dbBPin_destroy $pin
    }
    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin $layer $x1 $y1 $x2 $y2
    $pin setPlacementStatus FIRM
}

# Plant a fault in the revision when asked
switch $fault {
    "" {}
    move {
        # Move one north pin a track pitch east
        set bterm [$narrow findBTerm {wn_page[5]}]
        set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
        set_pin_box $bterm [$box getTechLayer] [expr {[$box xMin] + 144}] [$box yMin] [expr {[$box xMax] + 144}] [$box yMax]
        puts "compare_pins: fault planted, wn_page\[5\] moved 0.144 um east in the revision"
    }
    swap {
        # Swap the shapes of two east pins
        set first [$narrow findBTerm {out_data[10]}]
        set second [$narrow findBTerm {out_data[11]}]
        set first_box [lindex [[lindex [$first getBPins] 0] getBoxes] 0]
        set second_box [lindex [[lindex [$second getBPins] 0] getBoxes] 0]
        set first_shape [list [$first_box getTechLayer] [$first_box xMin] [$first_box yMin] [$first_box xMax] [$first_box yMax]]
        set second_shape [list [$second_box getTechLayer] [$second_box xMin] [$second_box yMin] [$second_box xMax] [$second_box yMax]]
        set_pin_box $first {*}$second_shape
        set_pin_box $second {*}$first_shape
        puts "compare_pins: fault planted, out_data\[10\] and out_data\[11\] swapped in the revision"
    }
    default {
        puts "PINS FAIL: unknown fault $fault"
        exit 1
    }
}

# Read every signal pin's edge and shapes
proc read_pins {block} {
    set die [$block getDieArea]
    set pins [dict create]
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        set box [$bterm getBBox]
        if {[$box xMin] <= [$die xMin]} {
            set edge west
        } elseif {[$box xMax] >= [$die xMax]} {
            set edge east
        } elseif {[$box yMin] <= [$die yMin]} {
            set edge south
        } elseif {[$box yMax] >= [$die yMax]} {
            set edge north
        } else {
            set edge inside
        }
        set shapes {}
        foreach pin [$bterm getBPins] {
            foreach shape [$pin getBoxes] {
                lappend shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            }
        }
        dict set pins [$bterm getName] [list $edge [lsort $shapes] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    return $pins
}
set base_pins [read_pins $base]
set narrow_pins [read_pins $narrow]
set base_die [$base getDieArea]
set narrow_die [$narrow getDieArea]
set shift [expr {[$narrow_die xMax] - [$base_die xMax]}]
puts "compare_pins: base die [um [$base_die dx]] x [um [$base_die dy]] um, revision die [um [$narrow_die dx]] x [um [$narrow_die dy]] um, east edge moved [um $shift] um"

# Match the port names
foreach name [dict keys $base_pins] {
    if {![dict exists $narrow_pins $name]} {
        difference "$name is missing in the revision"
    }
}
foreach name [dict keys $narrow_pins] {
    if {![dict exists $base_pins $name]} {
        difference "$name is not a port of the base"
    }
}

# Compare west, north and south pins shape for shape, and east pins moved with the edge
set compared [dict create west 0 north 0 south 0 east 0 inside 0]
set base_east {}
set narrow_east {}
dict for {name entry} $base_pins {
    if {![dict exists $narrow_pins $name]} {
        continue
    }
    lassign $entry edge shapes along
    lassign [dict get $narrow_pins $name] narrow_edge narrow_shapes narrow_along
    dict incr compared $edge
    if {$edge ne $narrow_edge} {
        difference "$name is on the $edge edge of the base and the $narrow_edge edge of the revision"
        continue
    }
    switch $edge {
        west - north - south {
            if {$shapes ne $narrow_shapes} {
                difference "$name: base $shapes, revision $narrow_shapes"
            }
        }
        east {
            set moved [lmap shape $shapes {
                lassign $shape layer x1 y1 x2 y2
                list $layer [expr {$x1 + $shift}] $y1 [expr {$x2 + $shift}] $y2
            }]
            if {$moved ne $narrow_shapes} {
                difference "$name: base $shapes moved to the revision's edge is $moved, revision $narrow_shapes"
            }
            lappend base_east [list $name $along]
            lappend narrow_east [list $name $narrow_along]
        }
        default {
            difference "$name lies on no edge of the base"
        }
    }
}
foreach edge {west north south} {
    puts "compare_pins: $edge [dict get $compared $edge] pins compared by name, layer and rectangle"
}
puts "compare_pins: east [dict get $compared east] pins compared by name, layer, y and the revision's edge"

# Compare the order of the east pins from south to north
set base_order [lmap entry [lsort -integer -index 1 $base_east] {lindex $entry 0}]
set narrow_order [lmap entry [lsort -integer -index 1 $narrow_east] {lindex $entry 0}]
set out_of_order 0
foreach base_name $base_order narrow_name $narrow_order {
    if {$base_name ne $narrow_name} {
        incr out_of_order
        if {$out_of_order <= 5} {
            difference "east order: the base has $base_name where the revision has $narrow_name"
        }
    }
}
puts "compare_pins: east order of [llength $base_order] pins, from [lindex $base_order 0] to [lindex $base_order end], $out_of_order out of place"

# Compare macro places and orientations
set macros 0
foreach inst [$base getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    incr macros
    set other [$narrow findInst [$inst getName]]
    if {$other eq "NULL"} {
        difference "macro [$inst getName] is missing in the revision"
        continue
    }
    set place [list {*}[$inst getLocation] [$inst getOrient]]
    set narrow_place [list {*}[$other getLocation] [$other getOrient]]
    if {$place ne $narrow_place} {
        difference "macro [$inst getName]: base $place, revision $narrow_place"
    }
}
puts "compare_pins: $macros macros compared by place and orientation"

if {$differences > 0} {
    puts "PINS FAIL: $differences [expr {$differences == 1 ? "difference" : "differences"}]"
    exit 1
}
puts "PINS PASS: revision pins match the base's"
