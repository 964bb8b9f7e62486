# SLVT share of the standard cells

source flow/jackdaw_prc/setup.tcl
set database build/$design_name/final.odb
if {[info exists ::env(SLVT_DB)]} {
    set database $::env(SLVT_DB)
}
set limit_pct 28.0
if {[info exists ::env(SLVT_LIMIT)]} {
    set limit_pct $::env(SLVT_LIMIT)
}
set fault none
if {[info exists ::env(SLVT_FAULT)]} {
    set fault $::env(SLVT_FAULT)
}

# Open the database
puts "slvt_share: reading $database"
if {![file exists $database]} {
    puts "SLVT FAIL: $database does not exist"
    exit 1
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_db $database
set block [ord::get_db_block]

# Trace the clock nets from the clock ports
# Buffers, inverters and delay cells pass the clock on from their input, and clock gates from CLK; every
# other cell that a clock net reaches ends the trace there.
set clock_nets [dict create]
set queue {}
foreach port {clk pclk} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        puts "SLVT FAIL: no net on the clock port $port"
        exit 1
    }
    lappend queue [$bterm getNet]
}
while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    if {[dict exists $clock_nets [$net getName]]} {
        continue
    }
    dict set clock_nets [$net getName] $net
    foreach iterm [$net getITerms] {
        set master_name [[[$iterm getInst] getMaster] getName]
        set pin_name [[$iterm getMTerm] getName]
        if {!([regexp {^(BUF|INV|HB)} $master_name] && $pin_name eq "A") && !([string match ICG* $master_name] && $pin_name eq "CLK")} {
            continue
        }
        foreach output [[$iterm getInst] getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend queue [$output getNet]
            }
        }
    }
}
set clock_cells [dict create]
dict for {name net} $clock_nets {
    foreach iterm [$net getITerms] {
        dict set clock_cells [[$iterm getInst] getName] [$iterm getInst]
    }
}

# Swap one clock buffer, or every RVT cell, to SLVT for the faults
if {$fault eq "clock"} {
    set planted ""
    dict for {name inst} $clock_cells {
        set twin [[ord::get_db] findMaster [regsub {_ASAP7_75t_(L|R)$} [[$inst getMaster] getName] {_ASAP7_75t_SL}]]
        if {[regexp {^BUF} [[$inst getMaster] getName]] && $twin ne "NULL"} {
            puts "slvt_share: fault clock, $name [[$inst getMaster] getName] swapped to [$twin getName] in memory"
            $inst swapMaster $twin
            set planted $name
            break
        }
    }
    if {$planted eq ""} {
        puts "SLVT FAIL: no clock buffer to plant the fault on"
        exit 1
    }
} elseif {$fault eq "swap"} {
    set swapped 0
    foreach inst [$block getInsts] {
        set name [[$inst getMaster] getName]
        if {[regsub {_ASAP7_75t_R$} $name {_ASAP7_75t_SL} twin_name]} {
            set twin [[ord::get_db] findMaster $twin_name]
            if {$twin ne "NULL"} {
                $inst swapMaster $twin
                incr swapped
            }
        }
    }
    puts "slvt_share: fault swap, $swapped RVT cells swapped to SLVT in memory"
} elseif {$fault ne "none"} {
    puts "SLVT FAIL: unknown fault $fault"
    exit 1
}

# Count cells by flavour
# Taps, fillers and decaps are physical only and stay out of both counts, as do the macros.
set count(L) 0
set count(R) 0
set count(SL) 0
set excluded 0
set macros 0
set unknown {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
        incr macros
    } elseif {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
        incr excluded
    } elseif {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavour]} {
        incr count($flavour)
    } else {
        lappend unknown $name
    }
}
set total [expr {$count(L) + $count(R) + $count(SL)}]

# Report the table
puts [format "%-10s %8s %8s" flavour cells share]
foreach {flavour label} {L LVT R RVT SL SLVT} {
    set share [expr {$total > 0 ? 100.0 * $count($flavour) / $total : 0.0}]
    puts [format "%-10s %8d %7.2f%%" $label $count($flavour) $share]
}
puts [format "%-10s %8d" counted $total]
puts [format "%-10s %8d" "tap/fill" $excluded]
puts [format "%-10s %8d" macros $macros]

# Count SLVT cells on the clock nets
set clock_slvt {}
dict for {name inst} $clock_cells {
    if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} {
        lappend clock_slvt "$name ([[$inst getMaster] getName])"
    }
}
puts [format "clock nets %d, cells on them %d, SLVT among them %d" [dict size $clock_nets] [dict size $clock_cells] \
    [llength $clock_slvt]]
foreach cell [lrange $clock_slvt 0 9] {
    puts "slvt_share: SLVT on a clock net: $cell"
}

# Judge the share and the clock nets
if {[llength $unknown] > 0} {
    puts "SLVT FAIL: [llength $unknown] cells of no known flavour, first [lindex $unknown 0]"
    exit 1
}
if {$total == 0} {
    puts "SLVT FAIL: no standard cell in $database"
    exit 1
}
set failed 0
set share [expr {100.0 * $count(SL) / $total}]
if {$share > $limit_pct} {
    puts [format "SLVT FAIL %.2f%% over the limit of %.1f%%" $share $limit_pct]
    set failed 1
}
if {[llength $clock_slvt] > 0} {
    puts "SLVT FAIL: [llength $clock_slvt] SLVT cells on clock nets"
    set failed 1
}
if {$failed} {
    exit 1
}
puts [format "SLVT PASS %.2f%% (limit %.1f%%), no SLVT cell on a clock net" $share $limit_pct]
