# kedge_part pins on the port edge, in data-flow order
source [file dirname [info script]]/../common/session.tcl
set part_dir $env(PART_DIR)
open_stage $part_dir/macros.odb $project_dir/constraints/kedge_part.func.sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The bits of each port, lowest first
proc port_bits {base} {
    set bits {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        if {$name eq $base} {
            lappend bits [list -1 $name]
        } elseif {[string first "$base\[" $name] == 0 && [regexp {\[([0-9]+)\]$} $name -> bit]} {
            lappend bits [list $bit $name]
        }
    }
    if {![llength $bits]} { error "no port $base" }
    return [lmap entry [lsort -integer -index 0 $bits] { lindex $entry 1 }]
}

# West to east: the lane in, the arbiter's head and grant, the egress slot, then tick, identity,
# reset and scan. This is the order of the spine's slot logic below the partition.
set order {}
foreach base {
    in_valid in_first in_last in_cfg in_dest in_beats in_bytes in_data in_credit
    head_valid head_busy grant_valid grant_dest
    out_valid out_last out_data out_credit
    cfg_tick cfg_index core_rst_n
    scan_en scan_in scan_out
} {
    lappend order {*}[port_bits $base]
}
if {[llength $order] + 1 != [llength [$block getBTerms]]} {
    error "pin order covers [llength $order] of [llength [$block getBTerms]] ports besides core_clk"
}

# Pins stand 9 M5 tracks (0.432 um) apart along the south edge. core_clk takes the middle slot,
# at the centre of the edge, and the order runs through on either side of it.
set track_pitch 0.048
set track_offset 0.012
set slot_pitch [expr {9 * $track_pitch}]
set die_width [expr {[[$block getDieArea] dx] / double($dbu)}]
set centre [expr {$track_offset + round(($die_width / 2 - $track_offset) / $track_pitch) * $track_pitch}]
set middle [expr {[llength $order] / 2}]
set pin_size {0.024 0.096}

place_pin -pin_name core_clk -layer M5 -location [list $centre 0.048] -pin_size $pin_size
foreach name $order index [lsearch -all $order *] {
    set slot [expr {$index < $middle ? $index - $middle : $index - $middle + 1}]
    set x [expr {$centre + $slot * $slot_pitch}]
    place_pin -pin_name $name -layer M5 -location [list $x 0.048] -pin_size $pin_size
}

save_stage $part_dir/pins.odb
