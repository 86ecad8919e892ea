# kedge_esp antennas, fill, final checks and the final views
source [file dirname [info script]]/session.tcl
# This stage runs on 8 threads, pinned so that its result repeats; the shared session sets 4.
set_thread_count 8
source $flow_dir/common/report.tcl
source $flow_dir/common/finish.tcl
set ::clock_tree_built 1
# The finish normally reads the detailed route's database. make top-finish-failed-route points
# TOP_ROUTE_DB at the router's failed database instead, for a first pass whose sign-off must show
# the faults that the router left.
set route_db $top_dir/route.odb
if {[info exists env(TOP_ROUTE_DB)]} {
    set route_db $env(TOP_ROUTE_DB)
    puts "finish: reading $route_db, not the route stage's database"
}
open_top_stage $route_db {SS FF}

check_antenna_rules $top_dir/reports/antenna.rpt
fill_rows
check_rows_filled

# Instances named like a net
# The clock tree stage names each of its hand-built trunk and group buffers after the net that it
# drives (flow/kedge_esp/cts.tcl), 39 in all. A Verilog module keeps nets and instances in one
# name space, so the final netlist would not read: Yosys stops with "Cannot add cell
# `\core_clk_east' because a signal with the same name was already created", and Icarus with
# "'core_clk_west' has already been declared in this scope". Each such instance gets the suffix
# _buf here, ahead of the final views.
set block [ord::get_db_block]
set renamed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$block findNet $name] eq "NULL"} continue
    set new ${name}_buf
    if {[$block findInst $new] ne "NULL" || [$block findNet $new] ne "NULL"} {
        error "instance $name cannot be renamed: $new is taken"
    }
    $inst rename $new
    incr renamed
}
puts "finish: $renamed instances renamed that had a net's name"

# Final views and timing on extracted parasitics
write_final_views $top_dir
report_timing_summary $top_dir/reports/final.timing
foreach corner {SS FF} {
    report_checks -path_delay max -corner $corner -group_path_count 5 -format end >> $top_dir/reports/final.timing
    report_checks -path_delay min -corner $corner -group_path_count 5 -format end >> $top_dir/reports/final.timing
}
report_area_summary $top_dir/reports/final.area
file delete -force $top_dir/finish.odb
file link -hard $top_dir/finish.odb $top_dir/final.odb

# Picture of the routed top, without the power grid that would cover it
save_image -resolution 0.25 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $top_dir/routed.png
