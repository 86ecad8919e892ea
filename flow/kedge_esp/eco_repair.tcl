# kedge_esp ECO repair on the routed database: sizing and buffers, then a detailed route of the changed nets
source [file dirname [info script]]/session.tcl
# This stage runs on 10 threads, pinned so that its result repeats.
set_thread_count 10
source $flow_dir/common/report.tcl
source $flow_dir/kedge_esp/names.tcl
source $flow_dir/kedge_esp/eco_route.tcl
set ::clock_tree_built 1
open_top_stage $top_dir/eco.odb {SS FF}
set_dont_use $flow_dont_use
# The route stage has renamed the clock tree's instances that had a net's name; this is a guard,
# and finds none after it.
rename_net_named_instances
set block [ord::get_db_block]

# Parasitics
# Every net keeps the route's extracted parasitics. A net that the repair changes gets the
# placement estimate until the new route is extracted; without an estimate the resizer takes it
# for a wire of no load (EST-0027).
estimate_parasitics -placement
foreach corner {SS FF} { read_spef -corner $corner $top_dir/route.spef }
report_timing_summary $top_dir/reports/eco_repair_before.timing
remove_fillers

# State before the repair
proc instance_state {} {
    set state [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $state
}

proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] { lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }
    foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
    return [lsort $pins]
}

proc signal_net_state {} {
    set state [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        dict set state [$net getName] [net_pins $net]
    }
    return $state
}

set instances_before [instance_state]
set nets_before [signal_net_state]

# Repair
# The resizer tells the global router of every net it changes; in the ECO stage it crashed on its
# first swap (signal 11 in grt::GlobalRouter::addDirtyNet) until the router's incremental mode
# was started. As at global route, repair_design and the hold repair leave scan_en free.
global_route -start_incremental
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin 5 -repair_tns 100
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 5 -max_buffer_percent 2
set_case_analysis 0 [get_ports scan_en]
report_timing_summary $top_dir/reports/eco_repair_estimate.timing

# Placement of the new and resized cells
# Every other cell is locked while the placer runs, so that only the changed cells move and no
# routed wire loses its pin.
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    set name [$inst getName]
    if {![dict exists $instances_before $name]} continue
    if {[lindex [dict get $instances_before $name] 0] ne [[$inst getMaster] getName]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

# Nets to route again
# A net is routed again when its pins changed or when one of its cells is new, resized or
# moved. Its wires are destroyed here; the nets that the repair made have none yet.
set changed_instances 0
set changed_nets [dict create]
dict for {name pins} [signal_net_state] {
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
        dict set changed_nets $name 1
    }
}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set state [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {[dict exists $instances_before $name] && [dict get $instances_before $name] eq $state} continue
    incr changed_instances
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        dict set changed_nets [$net getName] 1
    }
}

# The nets of the route's own faults are routed again too, so that the router can take them
# apart; in the incremental iterations below it cannot move a net that keeps its wires.
set fault_nets {}
set channel [open $top_dir/reports/route_drc.rpt]
foreach {match name} [regexp -all -inline {net:(\S+)} [read $channel]] {
    set net [$block findNet $name]
    if {$net eq "NULL"} { set net [$block findNet [string map {\\ {}} $name]] }
    if {$net eq "NULL"} { error "route fault names net $name, which the database does not hold" }
    if {[$net getSigType] in {POWER GROUND}} continue
    dict set fault_nets [$net getName] 1
    dict set changed_nets [$net getName] 1
}
close $channel
puts "eco repair: [dict size $fault_nets] nets of the route's faults routed again: [join [dict keys $fault_nets]]"
set destroyed [destroy_wires [dict keys $changed_nets]]
puts "eco repair: $changed_instances cells new, resized or moved, [dict size $changed_nets] nets changed,\
    $destroyed wires destroyed here"

# The incremental global route must allow congestion. Without it the router also routes again
# every net through a congested gcell and its wires are lost: on the fourth route 332 changed
# nets became 3,303 unrouted ones, most in the spine's centre, and the detailed route's first
# iteration then found 14,605 violations by 20% of the die, as the earlier trial had.
global_route -end_incremental -allow_congestion
set unrouted [unrouted_nets]
puts "eco repair: [llength $unrouted] nets to route"
set channel [open $top_dir/reports/eco_repair_nets.txt w]
puts $channel [join [lsort $unrouted] \n]
close $channel

# Detailed route of the unrouted nets
# A net that keeps its wires counts for the router as routed from the start, and its first three
# iterations then route only the nets without wires (RipUpMode INCR in drt::FlexDR::main); from
# the fourth on it rips up wires around every fault, the route's old ones included. On the sixth
# pass the 63 changed nets left 622 violations after the first iteration, which the three
# incremental ones cannot clear, so the route goes on to the twelfth as the route stage does.
set route_iterations 12
set violations_before [read_router_violations $top_dir/reports/route_drc.rpt]
proc route_changed_nets {} {
    global top_dir route_iterations
    file delete -force $top_dir/reports/eco_repair_drc.rpt
    detailed_route -output_drc $top_dir/reports/eco_repair_drc.rpt -save_guide_updates -verbose 1 \
        -droute_end_iter $route_iterations
}
# The router can stop on a pin without an access point (DRT-1231) of a net that the repair did
# not touch. Such nets lose their wires too, and the route is run once more.
if {[catch route_changed_nets message]} {
    if {![string match *DRT-1231* $message]} { error $message }
    set named [nets_named_in $message]
    if {![llength $named]} { error "DRT-1231 names no net: $message" }
    puts "eco repair: DRT-1231, [destroy_wires $named] more wires destroyed ([join $named])"
    route_changed_nets
}

set violations_after [read_router_violations $top_dir/reports/eco_repair_drc.rpt]
set added [new_violations $violations_before $violations_after]
set channel [open $top_dir/reports/eco_repair_new_faults.rpt w]
foreach violation $added { puts $channel $violation }
close $channel
set channel [open $top_dir/reports/eco_repair.faults w]
puts $channel [llength $violations_after]
close $channel
puts "eco repair: [llength $violations_before] router violations before, [llength $violations_after] after,\
    [llength $added] new"
# Faults that the route leaves are saved with the database, as the route stage does; a net left
# without wires stops the stage here.
set still_unrouted [unrouted_nets]
if {[llength $still_unrouted]} {
    write_db $top_dir/eco_repair_failed.odb
    error "the route of the changed nets left [llength $still_unrouted] unrouted nets"
}
if {[llength $added]} {
    puts "WARNING: the route of the changed nets left [llength $added] new violations (reports/eco_repair_new_faults.rpt)"
}

# Database and its extracted parasitics, with timing on them
save_eco_stage eco_repair
