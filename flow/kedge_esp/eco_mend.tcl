# kedge_esp router faults left by the detailed route: the cells at each fault are moved and their nets routed again
source [file dirname [info script]]/session.tcl
# This stage runs on 10 threads, pinned so that its result repeats.
set_thread_count 10
source $flow_dir/common/report.tcl
source $flow_dir/kedge_esp/names.tcl
source $flow_dir/kedge_esp/eco_route.tcl
set ::clock_tree_built 1
open_top_stage $top_dir/eco.odb {SS FF}
set_dont_use $flow_dont_use
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Faults of the route
# The ECO stage before this one only swaps cells of one footprint, so the route's faults stand
# as the router reported them.
set faults [read_router_violations $top_dir/reports/route_drc.rpt]
puts "eco mend: [llength $faults] router faults"

# Cells to move
# The faults that the router could not clear sit where a cell's pin lies under a column of the
# grid's via stacks (sixth pass: pins of two OR4x1 cells of the port 0 egress bus under the M7
# strap at x = 450 um, whose stacks land on M3 at every rail). A cell of a fault's net within a micron of
# the fault gets a placement blockage over its own footprint, so that the placer must find it
# another site, and every other cell is locked.
set reach [expr {round(1.0 * $dbu)}]
set moving [dict create]
foreach fault $faults {
    lassign $fault type layer x0 y0 x1 y1 sources
    set fx0 [expr {round($x0 * $dbu) - $reach}]
    set fy0 [expr {round($y0 * $dbu) - $reach}]
    set fx1 [expr {round($x1 * $dbu) + $reach}]
    set fy1 [expr {round($y1 * $dbu) + $reach}]
    foreach {match name} [regexp -all -inline {net:(\S+)} $sources] {
        set net [$block findNet $name]
        if {$net eq "NULL"} { set net [$block findNet [string map {\\ {}} $name]] }
        if {$net eq "NULL"} { error "fault names net $name, which the database does not hold" }
        if {[$net getSigType] in {POWER GROUND}} continue
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$inst getPlacementStatus] ne "PLACED" || [$inst isBlock]} continue
            set box [$inst getBBox]
            if {[$box xMax] < $fx0 || [$box xMin] > $fx1 || [$box yMax] < $fy0 || [$box yMin] > $fy1} continue
            dict set moving [$inst getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
}
if {[llength $faults] && ![dict size $moving]} { error "no cell of a faulty net lies within a micron of its fault" }
set fault_nets [dict create]
foreach fault $faults {
    foreach {match name} [regexp -all -inline {net:(\S+)} [lindex $fault 6]] {
        set net [$block findNet $name]
        if {$net eq "NULL"} { set net [$block findNet [string map {\\ {}} $name]] }
        if {[$net getSigType] ni {POWER GROUND}} { dict set fault_nets [$net getName] 1 }
    }
}

# A route without faults is saved as it is.
if {![llength $faults]} {
    set channel [open $top_dir/reports/eco_mend.faults w]
    puts $channel 0
    close $channel
} else {
    # Placement
    global_route -start_incremental
    remove_fillers
    set blockages {}
    dict for {name box} $moving {
        puts "eco mend: moving $name ([[[$block findInst $name] getMaster] getName]) from [expr {[lindex $box 0] / double($dbu)}]\
            [expr {[lindex $box 1] / double($dbu)}]"
        lappend blockages [odb::dbBlockage_create $block {*}$box]
    }
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED" || [dict exists $moving [$inst getName]]} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
    foreach blockage $blockages { odb::dbBlockage_destroy $blockage }
    check_placement -verbose
    dict for {name box} $moving {
        set inst [$block findInst $name]
        set now [$inst getBBox]
        if {[$now xMin] == [lindex $box 0] && [$now yMin] == [lindex $box 1]} { error "$name was not moved" }
        puts "eco mend: $name now at [expr {[$now xMin] / double($dbu)}] [expr {[$now yMin] / double($dbu)}]"
    }

    # Nets to route again
    set nets [dict keys $fault_nets]
    dict for {name box} $moving {
        foreach iterm [[$block findInst $name] getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            lappend nets [$net getName]
        }
    }
    set nets [lsort -unique $nets]
    puts "eco mend: [dict size $moving] cells moved, [destroy_wires $nets] wires destroyed ([join $nets])"
    global_route -end_incremental -allow_congestion
    puts "eco mend: [llength [unrouted_nets]] nets to route"

    # Detailed route
    file delete -force $top_dir/reports/eco_mend_drc.rpt
    detailed_route -output_drc $top_dir/reports/eco_mend_drc.rpt -save_guide_updates -verbose 1 -droute_end_iter 12
    set left [read_router_violations $top_dir/reports/eco_mend_drc.rpt]
    set channel [open $top_dir/reports/eco_mend.faults w]
    puts $channel [llength $left]
    close $channel
    puts "eco mend: [llength $faults] router faults before, [llength $left] after"
    set still_unrouted [unrouted_nets]
    if {[llength $still_unrouted]} {
        write_db $top_dir/eco_mend_failed.odb
        error "the route left [llength $still_unrouted] unrouted nets"
    }
    if {[llength $left]} { puts "WARNING: the route carries [llength $left] faults (reports/eco_mend_drc.rpt)" }
}

# Database and its extracted parasitics, with timing on them
save_eco_stage eco_mend
