# kedge_part bank row along the back edge
source [file dirname [info script]]/../common/session.tcl
set part_dir $env(PART_DIR)
open_stage $part_dir/floorplan.odb $project_dir/constraints/kedge_part.func.sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Banks, in the order of their bank number
set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $tech_macro} { lappend banks [$inst getName] }
}
set banks [lsort -dictionary $banks]
if {[llength $banks] != 4} { error "expected 4 instances of $tech_macro, found [llength $banks]" }

# Row geometry
# Each bank keeps a 16 um channel on its west side, where its pins are, for the bank logic and
# the hold buffers of its inputs. Bank 3 is flush with the east edge of the core, so no thin
# strip of rows is left behind it, and channel 0 takes what remains of the width.
set core [$block getCoreArea]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set bank_master [[$block findInst [lindex $banks 0]] getMaster]
set bank_width [expr {[$bank_master getWidth] / double($dbu)}]
set bank_height [expr {[$bank_master getHeight] / double($dbu)}]
set channel 16.0
set pitch [expr {$bank_width + $channel}]
set row_left [expr {$core_right - 4 * $pitch + $channel}]
set bank_bottom [expr {$core_top - $bank_height}]

# All four banks are R0, which keeps their pins on the west edge, facing their channels.
foreach name $banks index {0 1 2 3} {
    set x [expr {$row_left + $index * $pitch}]
    place_macro -macro_name $name -location [list $x $bank_bottom] -orientation R0
    set inst [$block findInst $name]
    $inst setPlacementStatus FIRM
    puts [format "%-40s %8.3f %8.3f R0" $name [expr {[lindex [$inst getOrigin] 0] / double($dbu)}] \
        [expr {[lindex [$inst getOrigin] 1] / double($dbu)}]]
}

# Keep-outs
# A placement blockage 1 um wide around each bank covers the strip where the rows are cut, so
# that no later placement or repair step puts a cell against the bank's edge.
set keep_out [expr {int(1.0 * $dbu)}]
foreach name $banks {
    set box [[$block findInst $name] getBBox]
    set blockage [odb::dbBlockage_create $block [expr {[$box xMin] - $keep_out}] [expr {[$box yMin] - $keep_out}] \
        [expr {[$box xMax] + $keep_out}] [$box yMax]]
}

save_stage $part_dir/macros.odb
