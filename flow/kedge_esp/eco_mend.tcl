# kedge_esp router faults left by the detailed route: the cells at each fault are moved and the faults' nets routed again
source [file dirname [info script]]/session.tcl
# This stage runs on 10 threads, pinned so that its result repeats.
set_thread_count 10
source $flow_dir/common/report.tcl
source $flow_dir/kedge_esp/names.tcl
source $flow_dir/kedge_esp/eco_route.tcl
source $flow_dir/kedge_esp/eco_mend_steps.tcl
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

# Mend
# Faults sit where the router could not reach a pin or pass a crowded spot (sixth pass: pins of
# two OR4x1 cells of the port 0 egress bus under the M7 strap at x = 450 um, whose via stacks
# land on M3 at every rail). Each round moves the cells of a fault's nets that lie within a
# micron of the fault, routes every net that a fault names again with the moved cells' nets,
# and reads the router's faults after it (flow/kedge_esp/eco_mend_steps.tcl). A fault with no
# cell of its nets within a micron has its nets routed again alone. The rounds stop when no
# fault is left, when a round leaves no fewer faults than it was given, or after three. Faults
# left stay in the layout: the stage names their count in reports/eco_mend.faults, the flow
# goes on to the GDS, and sign-off's routing, drc and lvs checks judge them.
set reach [expr {round(1.0 * $dbu)}]
if {[catch {mend_faults $faults $reach $top_dir/reports/eco_mend_drc.rpt 12 3} left]} {
    set trace $::errorInfo
    write_db $top_dir/eco_mend_failed.odb
    error $left $trace
}
set channel [open $top_dir/reports/eco_mend.faults w]
puts $channel [llength $left]
close $channel
puts "eco mend: [llength $faults] router faults before, [llength $left] after"
if {[llength $left]} {
    set channel [open $top_dir/reports/eco_mend_left.rpt w]
    foreach fault $left { puts $channel $fault }
    close $channel
    puts "WARNING: the route carries [llength $left] faults (reports/eco_mend_left.rpt)"
}

# Database and its extracted parasitics, with timing on them
save_eco_stage eco_mend
