# Jackdaw-PRC changes on the routed database

source flow/lib/common.tcl

# Run one ECO step in an OpenROAD session of its own
# No session that saves a database may run extract_parasitics, which drops the router's patches
# (r07's ECO did, and sign-off found 26,454 minimum-area items on its final database). The router
# alone also needs about 20 GB, so it gets a session without Liberty or parasitics.
proc run_step {script log settings} {
    global out_dir thread_count
    dict for {name value} $settings {
        set ::env($name) $value
    }
    set start [clock seconds]
    # Detailed routing waits for the machine's router lock (see flow/flow.mk)
    # and runs at the router's thread count (FLOW_ROUTE_THREADS, see flow/flow.mk)
    set threads $thread_count
    if {$script eq "eco_route" && [info exists ::env(FLOW_ROUTE_THREADS)]} {
        set threads $::env(FLOW_ROUTE_THREADS)
    }
    set command [list env FLOW_THREADS=$threads [info nameofexecutable] -no_init -no_splash -threads $threads -exit \
        -log $out_dir/logs/$log.log flow/jackdaw_prc/$script.tcl]
    if {$script eq "eco_route"} {
        set command [linsert $command 0 flock $::env(FLOW_ROUTER_LOCK)]
    }
    exec {*}$command >@ stdout 2>@ stderr
    puts "eco: $log took [expr {([clock seconds] - $start + 30) / 60}] min"
}

# Route one round's changes
# A round routes only the nets whose pins changed or moved (the repair session removed their wires), on
# the guides of every net. A full re-route of every net from its guide is the fallback, and the log names
# it when it is taken.
# The incremental route can stop with DRT-1231 (a pin without an access point) in its third pass, on
# pins that the round did not touch: r09 and r10 (after round 0 had swapped 19,100 cells to RVT), and
# r14, whose round 0 swapped 394 cells to masters that the block already held, on the SI pins of
# u_code_bank[0].class_value[203] (as in r10) and u_packer.accumulator[507], both unchanged in master,
# place and neighbours, their nets keeping their wires. The router raises it when a worker takes a
# terminal into a net from the net's kept wiring while none of the pin's access points lies inside
# the worker's box (FlexDRWorker::initNet_term_helper); up to the third pass the router keeps the wiring
# of nets that arrive routed. Removing the wires of the nets on the named pins and routing
# incrementally again stopped the same way on other pins every time it was tried (r09, four times on
# r10, and on r14 on two SE pins of u_code_bank[0]), so the first DRT-1231 now takes the full re-route
# at once, and the later rounds of the same ECO route in full without trying again: n08's incremental
# route stopped the same way in its third pass (u_count_bank[1].write_entry_value[26] SE), so each try
# costs about 25 minutes before the fallback. Since no incremental route of this design has ended, each
# round routes in full unless ECO_INCREMENTAL=1 asks for the try. An incremental route that ends with
# router markers left also falls back.
proc routed_markers {log} {
    set channel [open $log]
    set text [read $channel]
    close $channel
    if {![regexp {eco: routed, (\d+) router markers} $text -> markers]} {
        error "eco: $log names no marker count"
    }
    return $markers
}
proc stopped_pins {log} {
    set channel [open $log]
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read $channel]]
    close $channel
    set names {}
    foreach {match pin} $pins {
        lappend names $pin
    }
    return [lsort -unique $names]
}
proc route_all {round settings why} {
    global out_dir
    puts "eco: FALLBACK, round $round routes every net again from its guide: $why"
    run_step eco_route eco_route_${round}_all [dict merge $settings {ECO_DESTROY_ALL 1}]
    set markers [routed_markers $out_dir/logs/eco_route_${round}_all.log]
    if {$markers > 0} {
        error "eco: the full re-route of round $round left $markers router markers"
    }
    stamp_round [expr {$round + 1}]
}
set eco_incremental_stopped ""
proc route_changes {round} {
    global out_dir
    set settings [dict create ECO_DATABASE $out_dir/eco_${round}_placed.odb ECO_OUTPUT $out_dir/eco_[expr {$round + 1}].odb \
        ECO_DESTROY_PINS ""]
    if {!([info exists ::env(ECO_INCREMENTAL)] && $::env(ECO_INCREMENTAL))} {
        route_all $round $settings "the incremental try is off (ECO_INCREMENTAL=1 turns it on)"
        return
    }
    if {$::eco_incremental_stopped ne ""} {
        route_all $round $settings "an earlier round's incremental route stopped ($::eco_incremental_stopped)"
        return
    }
    set log $out_dir/logs/eco_route_$round.log
    if {[catch {run_step eco_route eco_route_$round [dict merge $settings {ECO_DESTROY_ALL 0}]} message]} {
        set pins [stopped_pins $log]
        if {$pins eq ""} {
            error "eco: detailed routing of round $round failed: $message"
        }
        set ::eco_incremental_stopped "DRT-1231 in round $round"
        route_all $round $settings "the incremental route stopped on [llength $pins] pins without an access point ([join $pins {, }])"
        return
    }
    set markers [routed_markers $log]
    if {$markers > 0} {
        route_all $round $settings "the incremental route left $markers router markers"
        return
    }
    puts "eco: round $round routed incrementally, 0 router markers"
    stamp_round [expr {$round + 1}]
}

# Mark a routed round's database with the ECO's input hash, so that a stopped ECO can resume
# A routed round takes 75 to 100 min at ten threads; a build stopped between rounds goes on from the
# last routed database whose stamp names the same inputs, and never from one of other inputs.
proc eco_inputs {} {
    global out_dir
    set channel [open $out_dir/eco.hash]
    set inputs [read $channel]
    close $channel
    return $inputs
}
proc stamp_round {round} {
    global out_dir
    set channel [open $out_dir/eco_$round.stamp w]
    puts -nonewline $channel [eco_inputs]
    close $channel
}
proc stamped_round {} {
    global out_dir
    set inputs [eco_inputs]
    set last 0
    foreach stamp [glob -nocomplain $out_dir/eco_*.stamp] {
        if {![regexp {eco_(\d+)\.stamp$} $stamp -> round] || ![file exists $out_dir/eco_$round.odb]} {
            continue
        }
        set channel [open $stamp]
        set same [expr {[read $channel] eq $inputs}]
        close $channel
        if {$same && $round > $last} {
            set last $round
        }
    }
    return $last
}

# Repair and route until every target is met or the rounds run out
# Round 0 swaps the flavours first, so that the repairs see them. Each round extracts its database,
# repairs on that extraction, and routes the changes.
# Two repair rounds run unless ECO_ROUNDS asks for more or fewer. The router visits the whole block in
# each (54 min at four threads for its first pass on 50 changed nets of r07's database). r10's first round
# left hold at -1.6 ps at FF and two clock pins over 60 ps at TT on its extraction, so a second round runs.
# ECO_FIRST_ROUND resumes an ECO whose earlier rounds have routed: round N starts from eco_N.odb.
# Without it, the ECO resumes from its last routed round of the same inputs, if there is one.
set eco_rounds 2
if {[info exists ::env(ECO_ROUNDS)]} {
    set eco_rounds $::env(ECO_ROUNDS)
}
set first_round 0
set database $out_dir/route.odb
if {!([info exists ::env(ECO_FIRST_ROUND)] && $::env(ECO_FIRST_ROUND) ne "")} {
    set ::env(ECO_FIRST_ROUND) [stamped_round]
    if {$::env(ECO_FIRST_ROUND) > 0} {
        puts "eco: eco_$::env(ECO_FIRST_ROUND).odb was routed from the same inputs, the ECO resumes there"
    }
}
if {$::env(ECO_FIRST_ROUND) > 0} {
    set first_round $::env(ECO_FIRST_ROUND)
    set database $out_dir/eco_$first_round.odb
    if {![file exists $database]} {
        error "eco: no $database to resume round $first_round from"
    }
}
for {set round $first_round} {1} {incr round} {
    run_step eco_extract eco_extract_$round [dict create ECO_DATABASE $database ECO_SPEF $out_dir/eco_$round.spef]
    run_step eco_repair eco_repair_$round [dict create ECO_DATABASE $database ECO_SPEF $out_dir/eco_$round.spef \
        ECO_ROUND $round ECO_LAST [expr {$round >= $eco_rounds}] ECO_OUTPUT $out_dir/eco_${round}_placed.odb \
        ECO_STATUS $out_dir/reports/eco_status.txt]
    set status [string trim [read [set channel [open $out_dir/reports/eco_status.txt]]]]
    close $channel
    if {$status ne "repaired"} {
        break
    }
    route_changes $round
    set database $out_dir/eco_[expr {$round + 1}].odb
}
if {$status eq "clean"} {
    puts "eco: every target met after $round rounds"
} else {
    puts "eco: targets still missed after $eco_rounds rounds, see the last figures above"
}
file rename -force $out_dir/eco_${round}_placed.odb $out_dir/eco.odb
