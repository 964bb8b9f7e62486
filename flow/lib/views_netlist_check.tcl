# Netlist view check

source flow/lib/common.tcl
set netlist $::env(VIEW_NETLIST)
set corners slow

# Stop on a missing netlist
puts "views_netlist: reading $netlist"
if {![file isfile $netlist] || [file size $netlist] == 0} {
    puts "NETLIST FAIL: $netlist is missing or empty"
    exit 1
}
read_platform

# Count the masters of the block's instances
# A line of write_verilog's output is a declaration, an end, or part of an instance, which begins with
# its master and name and ends with ");". Any other line stops the check, so that no instance goes
# uncounted.
set masters [dict create]
set unparsed {}
set in_module 0
set in_header 0
set in_instance 0
set channel [open $netlist]
while {[gets $channel line] >= 0} {
    set text [string trim $line]
    if {$in_header || $in_instance} {
        set ended [string match "*);" $text]
        set in_header [expr {$in_header && !$ended}]
        set in_instance [expr {$in_instance && !$ended}]
    } elseif {[regexp "^module $design_name\\M" $text]} {
        set in_module 1
        set in_header [expr {![string match "*);" $text]}]
    } elseif {$text eq "" || [string match //* $text]} {
        continue
    } elseif {[regexp {^(input|output|inout|wire|assign|endmodule|supply0|supply1)\M} $text]} {
        continue
    } elseif {$in_module && [regexp {^([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(} $text -> master]} {
        dict incr masters $master
        set in_instance [expr {![string match "*);" $text]}]
    } else {
        lappend unparsed $text
    }
}
close $channel
if {!$in_module} {
    puts "NETLIST FAIL: no module $design_name in $netlist"
    exit 1
}
if {$in_header || $in_instance} {
    puts "NETLIST FAIL: $netlist ends inside the module's header or an instance"
    exit 1
}
if {[llength $unparsed] > 0} {
    puts "NETLIST FAIL: [llength $unparsed] lines not parsed, first: [lindex $unparsed 0]"
    exit 1
}

# Sort the masters by kind
# Physical-only masters are found both by LEF class and by name, and every other master needs a Liberty
# model, or the parent's timer would make a black box of it.
set instances 0
set faults {}
dict for {name count} $masters {
    incr instances $count
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        lappend faults "$name ($count, no LEF macro)"
    } elseif {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match ENDCAP* [$master getType]]
              || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
        lappend faults "$name ($count, physical only)"
    } elseif {[get_lib_cells -quiet */$name] eq ""} {
        lappend faults "$name ($count, no Liberty model)"
    }
}
puts "views_netlist: $instances instances of [dict size $masters] masters"
if {$instances == 0} {
    puts "NETLIST FAIL: no instance in $netlist"
    exit 1
}
if {[llength $faults] > 0} {
    foreach fault $faults {
        puts "views_netlist: $fault"
    }
    puts "NETLIST FAIL: [llength $faults] masters without a timing model"
    exit 1
}
puts "NETLIST PASS: every master has a Liberty model, and none is physical only"
