# kedge_esp partition placement
source [file dirname [info script]]/session.tcl
open_top_stage $top_dir/floorplan.odb
source $flow_dir/kedge_esp/sizes.tcl

# u_part0 to u_part3 form the north row from west to east, u_part4 to u_part7 the south row.
# The north row stands R0 with its port edge facing south, and the south row is mirrored
# about the x axis to face north. Mirroring keeps every SRAM in one orientation, where a
# rotation would turn the poly direction.
set parts [get_cells -filter "ref_name == kedge_part"]
if {[llength $parts] != 8} {
    error "expected 8 partitions, found [llength $parts]"
}
foreach part $parts {
    set name [get_full_name $part]
    if {![regexp {^u_part([0-7])$} $name -> index]} {
        error "partition $name is not one of u_part0 to u_part7"
    }
    set x [column_x [expr {$index % 4}]]
    if {$index < 4} {
        place_macro -macro_name $name -location [list $x $spine_top] -orientation R0
    } else {
        place_macro -macro_name $name -location [list $x 0] -orientation MX
    }
}

# place_macro puts the pins on track, which can move a partition by a fraction of a track.
# None may then leave the die or reach the spine's rows.
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
foreach part $parts {
    set inst [$block findInst [get_full_name $part]]
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "%-8s %-3s %9.3f %9.3f %9.3f %9.3f" [$inst getName] [$inst getOrient] \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        error "[$inst getName] leaves the die"
    }
    if {[$box yMax] > round($rows_bottom * $dbu) && [$box yMin] < round($rows_top * $dbu)} {
        error "[$inst getName] reaches the spine rows"
    }
}

# Channels
foreach {west east} {u_part0 u_part1 u_part1 u_part2 u_part2 u_part3 u_part4 u_part5 u_part5 u_part6 u_part6 u_part7} {
    set gap [expr {([[[$block findInst $east] getBBox] xMin] - [[[$block findInst $west] getBBox] xMax]) / double($dbu)}]
    puts [format "channel %s to %s %.3f um" $west $east $gap]
    if {$gap > $channel_limit} { error "channel between $west and $east is $gap um, over $channel_limit" }
}

save_stage $top_dir/partitions.odb
