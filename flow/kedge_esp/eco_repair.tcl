# kedge_esp ECO repair on the routed database: sizing and buffers, then a detailed route of the changed nets
source [file dirname [info script]]/session.tcl
# This stage runs on 4 threads, pinned so that its result repeats.
set_thread_count 4
source $flow_dir/common/report.tcl
source $flow_dir/kedge_esp/names.tcl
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

proc destroy_wires {names} {
    set block [ord::get_db_block]
    set destroyed 0
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL"} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        odb::dbWire_destroy $wire
        incr destroyed
    }
    return $destroyed
}
set destroyed [destroy_wires [dict keys $changed_nets]]
puts "eco repair: $changed_instances cells new, resized or moved, [dict size $changed_nets] nets changed,\
    $destroyed wires destroyed here"

# The incremental global route must allow congestion. Without it the router also routes again
# every net through a congested gcell and its wires are lost: on the fourth route 332 changed
# nets became 3,303 unrouted ones, most in the spine's centre, and the detailed route's first
# iteration then found 14,605 violations by 20% of the die, as the earlier trial had.
global_route -end_incremental -allow_congestion

# Nets without wires, which the router routes
proc unrouted_nets {} {
    set names {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        lappend names [$net getName]
    }
    return $names
}
set unrouted [unrouted_nets]
puts "eco repair: [llength $unrouted] nets to route"
set channel [open $top_dir/reports/eco_repair_nets.txt w]
puts $channel [join [lsort $unrouted] \n]
close $channel

# Violations of a router report, as {type layer x0 y0 x1 y1 sources}
proc read_router_violations {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    set violations {}
    set pattern {violation type: ([^\n]*)\n\s*srcs:([^\n]*)\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)}
    foreach {match type sources x0 y0 x1 y1 layer} [regexp -all -inline $pattern $text] {
        lappend violations [list [string trim $type] $layer $x0 $y0 $x1 $y1 [string trim $sources]]
    }
    if {[llength $violations] != [regexp -all -line {^\s*violation type:} $text]} {
        error "$path: [regexp -all -line {^\s*violation type:} $text] violations, [llength $violations] read"
    }
    return $violations
}

# Violations in after that match none in before by type, layer and box
proc new_violations {before after} {
    set found {}
    foreach violation $after {
        lassign $violation type layer x0 y0 x1 y1
        set old 0
        foreach known $before {
            lassign $known known_type known_layer kx0 ky0 kx1 ky1
            if {$type eq $known_type && $layer eq $known_layer && $x0 <= $kx1 && $kx0 <= $x1 && $y0 <= $ky1 && $ky0 <= $y1} {
                set old 1
                break
            }
        }
        if {!$old} { lappend found $violation }
    }
    return $found
}

# Nets named in a router error, after the words net and pin
proc nets_named_in {message} {
    set block [ord::get_db_block]
    set names {}
    foreach {match kind name} [regexp -all -inline -nocase {\m(net|pin)\s+([^\s,;'"()]+)} $message] {
        set name [string trimright $name .]
        if {[string equal -nocase $kind net]} {
            set net [$block findNet $name]
        } else {
            set iterm [$block findITerm $name]
            if {$iterm eq "NULL"} { set iterm [$block findITerm [string map {[ \\[ ] \\]} $name]] }
            set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
        }
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { lappend names [$net getName] }
    }
    return [lsort -unique $names]
}

# Detailed route of the unrouted nets
# A net that keeps its wires counts for the router as routed from the start, and its first three
# iterations then route only the nets without wires (RipUpMode INCR in drt::FlexDR::main); from
# the fourth on it rips up wires around every fault, the route's old ones included. It stops
# after the third here, so that no other net is touched. On the fourth route the 332 changed
# nets, most of them in the spine's centre, gave 3,553 violations by 40% of the first iteration,
# so the stage does not close that layout (runs/top_eco_repair_trial.rst).
set route_iterations 2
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
set still_unrouted [unrouted_nets]
if {[llength $added] || [llength $still_unrouted]} {
    write_db $top_dir/eco_repair_failed.odb
    error "the route of the changed nets left [llength $added] new violations\
        (reports/eco_repair_new_faults.rpt) and [llength $still_unrouted] unrouted nets"
}

# Database and its extracted parasitics
rename_net_named_instances
save_stage $top_dir/eco_repair.odb
write_extracted_spef $top_dir/eco_repair.spef

# Timing on the new extraction
foreach corner {SS FF} { read_spef -corner $corner $top_dir/eco_repair.spef }
report_timing_summary $top_dir/reports/eco_repair.timing
foreach corner {SS FF} {
    report_checks -path_delay max -corner $corner -group_path_count 5 -format end >> $top_dir/reports/eco_repair.timing
    report_checks -path_delay min -corner $corner -group_path_count 5 -format end >> $top_dir/reports/eco_repair.timing
}
report_check_types -max_slew -max_capacitance -violators > $top_dir/reports/eco_repair_slew.rpt
