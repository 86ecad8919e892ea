# kedge_part Liberty for the top at one corner, from the partition's database
source [file dirname [info script]]/../common/session.tcl
set view_dir $env(VIEW_DIR)
set corner $env(VIEW_CORNER)

# One corner in each session. With several loaded, every view gets the slow corner's clock to
# output, which hides hold misses at the top.
if {[llength $corner] != 1 || $corner ni $tech_corners} {
    error "VIEW_CORNER must name one of $tech_corners, not '$corner'"
}
read_libraries $corner
read_db $env(PART_DB)

# A routed partition is timed on its extracted parasitics and its built tree. They are read
# ahead of the SDC, whose port delays count from the mean clock arrival.
set routed [expr {[info exists env(PART_SPEF)] && $env(PART_SPEF) ne ""}]
if {$routed} {
    read_spef $env(PART_SPEF)
    set ::clock_tree_built 1
}

# The view must not carry the driving cell of the partition's ports: write_timing_model counts
# it into every arc, the clock port's too (about 25 ps), and the top's own drivers are timed at
# the top. The SDC's set_driving_cell commands are skipped while it is read, and counted.
set skipped_drivers 0
rename ::set_driving_cell ::sdc_set_driving_cell
proc ::set_driving_cell {args} { incr ::skipped_drivers }
set failed [catch {read_constraints $project_dir/constraints/kedge_part.func.sdc} message]
rename ::set_driving_cell {}
rename ::sdc_set_driving_cell ::set_driving_cell
if {$failed} { error $message }
puts "view $corner: $skipped_drivers set_driving_cell commands of the SDC skipped"

if {!$routed} {
    source $tech_rc
    estimate_parasitics -placement
}

write_timing_model -library_name kedge_part_$corner $view_dir/kedge_part_$corner.lib.tmp
file rename -force $view_dir/kedge_part_$corner.lib.tmp $view_dir/kedge_part_$corner.lib
