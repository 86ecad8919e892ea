# kedge_part outline, rows and tracks
source [file dirname [info script]]/../common/session.tcl
source $flow_dir/common/report.tcl
set part_dir $env(PART_DIR)

foreach lef $tech_lefs { read_lef $lef }
read_libraries SS
read_verilog $part_dir/synth.v
link_design kedge_part
read_constraints $project_dir/constraints/kedge_part.func.sdc
report_area_summary $part_dir/reports/synth.area

# Outline
# The width is fixed by the top, where four partitions and three 12 um channels fill 596 of the
# die's 600 um. The depth comes from the synthesized area at 53% utilization, counted as cells,
# taps and banks over the core (12 destinations):
#   synthesized cells (28,360)                       4,072 um2
#   scan twins, 6,704 flops at +0.0729 um2             489 um2
#   taps and end caps (3,451 cells)                    101 um2
#   four banks at 16.72 x 84 um                      5,618 um2
#   total                                           10,280 um2
#   core at 53%, 10,280 / 0.53                      19,396 um2
#   core depth at 137.808 um, in steps of 2.16 um   140.40 um (520 rows), 53.1%
#   die depth, 2.16 um below the core and 1.74 um above   144.3 um
set die_width 140.0
set die_height 144.3

# The core sits 20 sites in from the west and east edges and 8 rows up from the port edge. Its
# top is a whole number of rows that is also on the 48 nm M4 grid, so that banks flush with it
# have their pins on track.
set site_width 0.054
set row_height 0.27
set core_left [expr {20 * $site_width}]
set core_bottom [expr {8 * $row_height}]
set core_right [expr {$core_left + 2552 * $site_width}]
set core_top [expr {$core_bottom + 520 * $row_height}]
initialize_floorplan -site $tech_site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_left $core_bottom $core_right $core_top]
source $tech_tracks

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground

# Constants
# The synthesized netlist has one tie cell for each value. Each load gets its own, placed beside it.
set tie_low_pin [get_lib_pins */[lindex $tech_tie_low 0]/[lindex $tech_tie_low 1]]
repair_tie_fanout -separation 2 [lindex $tie_low_pin 0]
set tie_high_pin [get_lib_pins */[lindex $tech_tie_high 0]/[lindex $tech_tie_high 1]]
repair_tie_fanout -separation 2 [lindex $tie_high_pin 0]

report_area_summary $part_dir/reports/floorplan.area
save_stage $part_dir/floorplan.odb
