# kedge_esp outline and spine rows
source [file dirname [info script]]/session.tcl
source $flow_dir/common/report.tcl

foreach lef $tech_lefs { read_lef $lef }
read_lef $part_views/kedge_part.lef
read_libraries SS
read_partition_views SS
read_verilog $top_dir/synth.v
link_design kedge_esp
set ::timing_corners SS
set ::planned_port_offsets 1
read_constraints $top_sdc

source $flow_dir/kedge_esp/sizes.tcl

# Outline
initialize_floorplan -site $tech_site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list 0 0 $die_width $die_height]
source $tech_tracks

# Standard cells live in the spine only, so every row outside it goes.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] < round($rows_bottom * $dbu) || [$box yMax] > round($rows_top * $dbu)} {
        odb::dbRow_destroy $row
    }
}
puts [format "die %.3f x %.3f um, partition %.3f x %.3f um" $die_width $die_height $part_width $part_height]
puts [format "spine rows %d, from y %.3f to %.3f um" [llength [$block getRows]] $rows_bottom $rows_top]

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground

# Constants
# The synthesized netlist has one tie cell for each value. Each load gets its own, placed beside it.
set tie_low_pin [get_lib_pins */[lindex $tech_tie_low 0]/[lindex $tech_tie_low 1]]
repair_tie_fanout -separation 2 [lindex $tie_low_pin 0]
set tie_high_pin [get_lib_pins */[lindex $tech_tie_high 0]/[lindex $tech_tie_high 1]]
repair_tie_fanout -separation 2 [lindex $tie_high_pin 0]

report_area_summary $top_dir/reports/floorplan.area
save_stage $top_dir/floorplan.odb
