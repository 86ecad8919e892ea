# kedge_esp spine fences and timing-driven global placement
source [file dirname [info script]]/session.tcl
source $flow_dir/common/report.tcl
open_top_stage $top_dir/scan.odb
source $flow_dir/kedge_esp/sizes.tcl

set_dont_use $flow_dont_use

# Synthesis buffers go, and every port gets a buffer of its own at the edge.
remove_buffers
buffer_ports

# Cells of the listed units, found by their instance names. A unit kept as a module gives all
# of its cells its name with a slash (u_slot0/...), one folded into the top gives it to its
# flops with a dot (u_tick.toggle).
proc unit_cells {units} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        foreach unit $units {
            if {[string first "$unit/" $name] == 0 || [string first "$unit." $name] == 0} {
                lappend cells $inst
                break
            }
        }
    }
    if {![llength $cells]} { error "no cells found under $units" }
    return $cells
}

proc cell_area {cells} {
    set area 0.0
    foreach inst $cells {
        set master [$inst getMaster]
        set area [expr {$area + [$master getWidth] * [$master getHeight]}]
    }
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [expr {$area / $dbu / $dbu}]
}

# A region whose cells must stay inside it. It is inclusive, so that legalization may still put
# a repair buffer in it, though the global placer keeps other cells out.
proc fence {name cells x0 y0 x1 y1} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
        [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
    set group [odb::dbGroup_create $region $name]
    foreach inst $cells { $group addInst $inst }
    set fill [expr {[cell_area $cells] / (($x1 - $x0) * ($y1 - $y0))}]
    puts [format "fence %-12s %6d cells  x %7.2f to %7.2f  y %7.2f to %7.2f  fill %4.1f%%" \
        $name [llength $cells] $x0 $x1 $y0 $y1 [expr {100 * $fill}]]
    if {$fill > 0.6} { error "fence $name is $fill full" }
}

# End and centre units
# The ingress ports, the configuration decoder and the map sit at the west end, next to the
# ingress pins. The seal arbiter and the tick unit sit at the centre, nearest every slot, and
# the transport and credit ports at the east end. Each band takes the full spine height and is
# as wide as its cells need at half fill.
set rows_height [expr {$rows_top - $rows_bottom}]
set band_fill 0.5
proc band_width {cells} {
    global rows_height band_fill site_width
    set width [expr {[cell_area $cells] / ($band_fill * $rows_height)}]
    return [expr {ceil($width / $site_width) * $site_width}]
}

set west_cells [unit_cells {u_ingress0 u_ingress1 u_config u_map}]
set west_right [band_width $west_cells]
fence west $west_cells 0 $rows_bottom $west_right $rows_top

set centre_cells [unit_cells {u_arbiter u_tick}]
set centre_width [band_width $centre_cells]
set centre_left [expr {$die_width / 2 - $centre_width / 2}]
set centre_right [expr {$centre_left + $centre_width}]
fence centre $centre_cells $centre_left $rows_bottom $centre_right $rows_top

set east_cells [unit_cells {u_tx0 u_tx1 u_credit_port}]
set east_left [expr {$die_width - [band_width $east_cells]}]
fence east $east_cells $east_left $rows_bottom $die_width $rows_top

# Slots
# Each partition's slot sits in the half of the spine next to its partition's port edge, under
# the partition's column and out to the middle of the channels beside it, less whatever the
# bands take. The placer keeps other cells out of every fence, so a lane of 8 um along the
# middle of the spine is left free for the two transport buses, the crossbar's glue logic, the
# reset tree and the port buffers.
set spine_middle [expr {($rows_bottom + $rows_top) / 2}]
set lane 8.0
set bands [list [list 0 $west_right] [list $centre_left $centre_right] [list $east_left $die_width]]
for {set index 0} {$index < 8} {incr index} {
    set column_left [column_x [expr {$index % 4}]]
    set left [expr {max(0, $column_left - $channel / 2)}]
    set right [expr {min($die_width, $column_left + $part_width + $channel / 2)}]
    foreach band $bands {
        lassign $band low high
        if {$high <= $left || $low >= $right} continue
        if {$low <= $left} {
            set left $high
        } elseif {$high >= $right} {
            set right $low
        } else {
            error "band $low to $high splits the column of slot $index"
        }
    }
    if {$index < 4} {
        fence slot$index [unit_cells u_slot$index] $left [expr {$spine_middle + $lane / 2}] $right $rows_top
    } else {
        fence slot$index [unit_cells u_slot$index] $left $rows_bottom $right [expr {$spine_middle - $lane / 2}]
    }
}

global_placement -timing_driven -keep_resize_below_overflow 0 -density 0.50

estimate_parasitics -placement
report_timing_summary $top_dir/reports/global_place.timing
report_area_summary $top_dir/reports/global_place.area
save_stage $top_dir/global_place.odb
