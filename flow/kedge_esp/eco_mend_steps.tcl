# Steps of the mend of the detailed router's faults on a routed database (flow/kedge_esp/eco_mend.tcl)
#
# A fault is {type layer x0 y0 x1 y1 sources}, as read_router_violations (eco_route.tcl) gives it.
# A round moves the cells of a fault's nets that lie within reach of the fault, routes every net
# that a fault names again, with the moved cells' nets, and reads the router's faults after it.
# A fault that names no signal net (a supply net or an obstruction alone) gives the round
# nothing to move or route: it is carried to the faults left, for sign-off's routing and drc
# checks to judge.

# Signal nets that a fault names, as database nets
proc fault_signal_nets {fault} {
    set block [ord::get_db_block]
    set nets {}
    foreach {match name} [regexp -all -inline {net:(\S+)} [lindex $fault 6]] {
        set net [$block findNet $name]
        if {$net eq "NULL"} { set net [$block findNet [string map {\\ {}} $name]] }
        if {$net eq "NULL"} { error "fault names net $name, which the database does not hold" }
        if {[$net getSigType] ni {POWER GROUND}} { lappend nets $net }
    }
    return $nets
}

# What a round acts on: cells to move {name {x0 y0 x1 y1 orient}}, nets to route again, and the
# faults that name no signal net. reach is in database units.
proc mend_plan {faults reach} {
    set moving [dict create]
    set nets [dict create]
    set unmendable {}
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    foreach fault $faults {
        lassign $fault type layer x0 y0 x1 y1
        set fault_nets [fault_signal_nets $fault]
        if {![llength $fault_nets]} {
            lappend unmendable $fault
            continue
        }
        set fx0 [expr {round($x0 * $dbu) - $reach}]
        set fy0 [expr {round($y0 * $dbu) - $reach}]
        set fx1 [expr {round($x1 * $dbu) + $reach}]
        set fy1 [expr {round($y1 * $dbu) + $reach}]
        foreach net $fault_nets {
            dict set nets [$net getName] 1
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {[$inst getPlacementStatus] ne "PLACED" || [$inst isBlock]} continue
                set box [$inst getBBox]
                if {[$box xMax] < $fx0 || [$box xMin] > $fx1 || [$box yMax] < $fy0 || [$box yMin] > $fy1} continue
                dict set moving [$inst getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getOrient]]
            }
        }
    }
    return [dict create moving $moving nets [dict keys $nets] unmendable $unmendable]
}

# Moves the plan's cells: each gets a placement blockage over its own footprint, so that the
# placer must find it another site, and every other cell is locked. Returns the names of the
# cells moved. A cell that the placer leaves where it was stays there, and its nets are routed
# again all the same; if the placer fails, every cell of the plan is put back.
proc mend_move_cells {moving} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    if {![dict size $moving]} { return {} }
    set blockages {}
    dict for {name box} $moving {
        puts "eco mend: moving $name ([[[$block findInst $name] getMaster] getName]) from [expr {[lindex $box 0] / double($dbu)}]\
            [expr {[lindex $box 1] / double($dbu)}]"
        lappend blockages [odb::dbBlockage_create $block {*}[lrange $box 0 3]]
    }
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED" || [dict exists $moving [$inst getName]]} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    set failed [catch {detailed_placement} message]
    foreach inst $locked { $inst setPlacementStatus PLACED }
    foreach blockage $blockages { odb::dbBlockage_destroy $blockage }
    if {$failed} {
        puts "WARNING: eco mend: the placer found no new sites ($message); the cells stay where they were"
        dict for {name box} $moving {
            set inst [$block findInst $name]
            $inst setOrient [lindex $box 4]
            $inst setLocation [lindex $box 0] [lindex $box 1]
            $inst setPlacementStatus PLACED
        }
        check_placement -verbose
        return {}
    }
    check_placement -verbose
    set moved {}
    dict for {name box} $moving {
        set now [[$block findInst $name] getBBox]
        if {[$now xMin] == [lindex $box 0] && [$now yMin] == [lindex $box 1]} {
            puts "WARNING: eco mend: $name was not moved"
            continue
        }
        puts "eco mend: $name now at [expr {[$now xMin] / double($dbu)}] [expr {[$now yMin] / double($dbu)}]"
        lappend moved $name
    }
    return $moved
}

# One round on the given faults; the router writes its faults to report. Returns the faults left:
# the router's, with the faults that named no signal net and that the router's report does not
# hold again.
proc mend_round {faults reach report iterations} {
    set block [ord::get_db_block]
    set plan [mend_plan $faults $reach]
    set unmendable [dict get $plan unmendable]
    if {[llength $unmendable]} {
        puts "eco mend: [llength $unmendable] faults name no signal net, and nothing is moved or routed for them"
    }
    if {![llength [dict get $plan nets]]} {
        puts "eco mend: no signal net to route again"
        return $faults
    }
    global_route -start_incremental
    remove_fillers
    set moved [mend_move_cells [dict get $plan moving]]
    set nets [dict get $plan nets]
    foreach name $moved {
        foreach iterm [[$block findInst $name] getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            lappend nets [$net getName]
        }
    }
    set nets [lsort -unique $nets]
    puts "eco mend: [llength $moved] cells moved, [destroy_wires $nets] wires destroyed ([join $nets])"
    global_route -end_incremental -allow_congestion
    puts "eco mend: [llength [unrouted_nets]] nets to route"
    file delete -force $report
    detailed_route -output_drc $report -save_guide_updates -verbose 1 -droute_end_iter $iterations
    if {![file exists $report]} {
        # The router writes no report on a route without faults.
        close [open $report w]
    }
    set left [read_router_violations $report]
    set still_unrouted [unrouted_nets]
    if {[llength $still_unrouted]} {
        error "the route left [llength $still_unrouted] unrouted nets ([join [lrange $still_unrouted 0 9]])"
    }
    return [concat $left [new_violations $left $unmendable]]
}

# Rounds until no fault is left, a round leaves no fewer faults than it was given, or
# max_rounds have run. Round N's router report is report_base-N. Returns the faults left.
proc mend_faults {faults reach report_base iterations max_rounds} {
    set round 0
    while {[llength $faults] && $round < $max_rounds} {
        incr round
        set left [mend_round $faults $reach $report_base-$round $iterations]
        puts "eco mend: round $round, [llength $faults] faults before, [llength $left] after"
        if {[llength $left] >= [llength $faults]} {
            set faults $left
            break
        }
        set faults $left
    }
    return $faults
}
