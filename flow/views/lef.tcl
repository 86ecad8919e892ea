# Abstract LEF of a level from its final database
source [file dirname [info script]]/session.tcl

set source_dir $env(VIEW_SOURCE)
set view_dir $env(VIEW_DIR)
read_db $source_dir/final.odb

# Every layer that the level uses is blocked whole apart from the pins, so the level above
# routes over it only on layers it leaves free.
write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef.tmp

# Check against the netlist and the die
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
check_view --design $design --netlist $source_dir/final.v \
    --lef $view_dir/$design.lef.tmp --die [expr {[$die dx] / $units}] [expr {[$die dy] / $units}]
keep_view $view_dir/$design.lef
