# Deliberate bad input for scripts/floorplan_check.tcl: the third bank from the west is moved 10.8 um off the back edge.
# usage: GOOD_DB=... BAD_DB=... openroad -exit -no_init -threads 2 tests/cases/floorplan_bank_moved.tcl
read_db $env(GOOD_DB)
set block [ord::get_db_block]

set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x128"} { lappend banks [list [[$inst getBBox] xMin] $inst] }
}
if {[llength $banks] != 4} { error "expected 4 banks, found [llength $banks]" }
set bank [lindex [lsort -integer -index 0 $banks] 2 1]

# 40 rows down, still inside the core and clear of the other banks
set drop [expr {40 * 270}]
lassign [$bank getLocation] x y
$bank setPlacementStatus PLACED
$bank setLocation $x [expr {$y - $drop}]
$bank setPlacementStatus FIRM
puts "[$bank getName] moved from y $y to [expr {$y - $drop}]"

file mkdir [file dirname $env(BAD_DB)]
write_db $env(BAD_DB)
