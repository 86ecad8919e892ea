# kedge_esp drive ECO on the routed top: a cloned gate, repeaters and larger drivers for the last
# setup and slew misses, then a detailed route of the changed nets
source [file dirname [info script]]/session.tcl
# This stage runs on 12 threads, pinned so that its result repeats.
set_thread_count 12
source $flow_dir/common/report.tcl
source $flow_dir/kedge_esp/names.tcl
source $flow_dir/kedge_esp/eco_route.tcl
set ::clock_tree_built 1
open_top_stage $top_dir/eco_mend.odb {SS FF}
set_dont_use $flow_dont_use
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
# ECO_DRY=1 stops the stage after the edits and the placement estimate, before any route.
set dry [expr {[info exists env(ECO_DRY)] && $env(ECO_DRY) eq "1"}]

# The edits name the cells and nets of the sixth pass's mended route, where sign-off (top sign-off
# 5) read setup -11.2 ps at SS on three endpoints and 24 slew misses at SS, 13 at TT and 19 at FF
# (runs/top_sixth_pass.rst). Every edit first checks that the database still holds what it was
# written for, and stops the stage if not, so that another route never gets these edits blind.
proc need_inst {name master} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { error "eco drive: instance $name is not in the database" }
    if {[[$inst getMaster] getName] ne $master} {
        error "eco drive: $name is [[$inst getMaster] getName], not $master"
    }
    return $inst
}
proc need_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} { error "eco drive: net $name is not in the database" }
    return $net
}
proc pin_of {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "eco drive: [$inst getName] has no pin $pin" }
    return $iterm
}
proc need_driver {net inst pin} {
    set iterm [pin_of $inst $pin]
    set on [$iterm getNet]
    if {$on eq "NULL" || [$on getName] ne [$net getName]} {
        error "eco drive: [$inst getName]/$pin is not on net [$net getName]"
    }
    return $iterm
}
proc pin_xy {iterm} {
    global dbu
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}
proc port_xy {bterm} {
    global dbu
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}
# A buffer of master cell named name at x y (um) between net and the instance pins loads, which
# then hang on a new net net_name. The edit is made in the database, whose changes the timer and
# the global router follow; the resizer's insert_buffer stops with EST-0104 in this session.
proc add_buffer {net loads cell name net_name x y} {
    global block dbu
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
    if {$buffer eq "NULL"} { error "eco drive: instance $name cannot be made" }
    set new_net [odb::dbNet_create $block $net_name]
    if {$new_net eq "NULL"} { error "eco drive: net $net_name cannot be made" }
    foreach iterm $loads {
        if {[[$iterm getNet] getName] ne [$net getName]} {
            error "eco drive: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] is not on net [$net getName]"
        }
        $iterm disconnect
        $iterm connect $new_net
    }
    set input {}
    set output {}
    foreach iterm [$buffer getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        if {[$iterm isOutputSignal]} { set output $iterm } elseif {[$iterm isInputSignal]} { set input $iterm }
    }
    $input connect $net
    $output connect $new_net
    $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $buffer setPlacementStatus PLACED
    touched $buffer
    return $buffer
}

set changed_insts {}
set changed_nets {}
proc touched {inst} {
    lappend ::changed_insts [$inst getName]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { lappend ::changed_nets [$net getName] }
    }
}

# Pins whose slew and paths the stage reports before and after its edits
set watched_pins {u_arbiter/_09354_/Y u_arbiter/_09353_/Y u_arbiter/_09352_/Y u_arbiter/_09340_/Y
    u_arbiter/_09345_/Y output417/Y output428/Y u_tx1/_1470_/A1 _0558_/B u_slot3/_3024_/B
    clone19350/A clone24866/A u_slot0/_4050_/B scan_in_33_buffer/A wire18900/A input385/Y}
set watched_ends {u_tx0/tx_tlast$_SDFF_PN0_/D u_slot6/queued[1]$_SDFF_PN0_/D u_slot2/queued[1]$_SDFF_PN0_/D}
proc report_watch {title} {
    global watched_pins watched_ends
    puts "eco drive: $title"
    foreach name $watched_pins {
        set pin [get_pins $name]
        set worst 0.0
        foreach property {slew_max_rise slew_max_fall} {
            set slew [get_property $pin $property]
            if {$slew > $worst} { set worst $slew }
        }
        puts "  slew $name [format %.1f $worst] ps"
    }
    foreach name $watched_ends {
        set path [find_timing_paths -to [get_pins $name] -path_delay max]
        puts "  setup $name [format %.1f [get_property $path slack]] ps"
    }
    report_tns
    report_worst_slack -max
    report_worst_slack -min
}

# Before: the placement estimate (for comparison with the estimate after the edits) and the
# route's extracted parasitics
estimate_parasitics -placement
report_watch "before the edits, placement estimate"
foreach corner {SS FF} { read_spef -corner $corner $top_dir/eco_mend.spef }
report_watch "before the edits, the mended route's extraction"
report_check_types -max_slew -max_capacitance -violators
# The edits run on the placement estimate: the resizer's commands stop with EST-0104 on
# parasitics read from a file.
estimate_parasitics -placement

# The edits
# The resizer and the netlist edits tell the global router of every net that they change, which
# needs the router's incremental mode (eco_repair.tcl crashed without it).
global_route -start_incremental
remove_fillers

# 1. Bus 0's last flag: a clone of its final OR beside the east consumers
# The three failing endpoints (u_tx0/tx_tlast, u_slot6/queued[1], u_slot2/queued[1]) lie east of
# the centre and are reached from an east slot through the egress tree of bus 0: the east half's
# OR (_1228_, x = 434 um) is carried 160 um west to the final OR2 (_1229_, x = 182 um, beside the
# west half's OR _1227_), whose output load_slew15334 carries back 155 um east to wire15332
# (x = 338 um) and the arbiter (x = 315 um). The round trip took about 380 ps at SS. The clone
# computes the same OR of the two halves at x = 338 um: the east half arrives on the wire that
# already runs there (wire15478's output), the west half on a new repeater half way, and the clone
# drives the east loads in place of load_slew15334, which is removed. The final OR keeps its
# west loads (rebuffer18914).
set or_final [need_inst _1229_ OR2x6_ASAP7_75t_L]
set east_half [need_net net15477]
set west_half [need_net {g_bus\[0\].west_last}]
set last_bus [need_net {tx_last_bus\[0\]}]
set east_loads_net [need_net net15333]
need_driver $east_half [need_inst wire15478 BUFx12f_ASAP7_75t_L] Y
need_driver $east_half $or_final A
need_driver $west_half $or_final B
need_driver $west_half [need_inst _1227_ OR4x1_ASAP7_75t_L] Y
set old_buffer [need_inst load_slew15334 BUFx16f_ASAP7_75t_L]
need_driver $last_bus $old_buffer A
need_driver $east_loads_net $old_buffer Y
need_inst wire15332 BUFx16f_ASAP7_75t_L

set clone [odb::dbInst_create $block [[ord::get_db] findMaster OR2x6_ASAP7_75t_L] eco_drive_bus0_last_or]
[pin_of $old_buffer A] disconnect
[pin_of $old_buffer Y] disconnect
odb::dbInst_destroy $old_buffer
[pin_of $clone A] connect $east_half
[pin_of $clone B] connect $west_half
[pin_of $clone Y] connect $east_loads_net
lassign [pin_xy [pin_of [$block findInst wire15478] Y]] x y
$clone setLocation [expr {round(($x - 3.0) * $dbu)}] [expr {round(($y - 0.6) * $dbu)}]
$clone setPlacementStatus PLACED
touched $clone
# The west half's repeater, half way between its OR and the clone
lassign [pin_xy [pin_of [$block findInst _1227_] Y]] x0 y0
add_buffer $west_half [list [pin_of $clone B]] BUFx12f_ASAP7_75t_L eco_drive_bus0_west_last_rep \
    eco_drive_bus0_west_last [expr {($x0 + $x - 3.0) / 2.0}] $y0
lappend changed_nets [$west_half getName] [$east_half getName]

# 2. Repeaters half way on long two-pin nets
# Each of these nets joins one driver to one load 150 to 210 um away along the spine; the slew at
# the far end broke the 320 ps limit (grant_dest bits to partition pins: an INVx2 over 194 um of
# M6, up to 448 ps at SS; net16317 over 209 um of M2 and M4, 356 ps). A repeater goes half way, in
# the spine's rows at the driver's height.
proc repeat_half_way {driver_name master pin_name load_name cell tag} {
    global block
    set driver [need_inst $driver_name $master]
    set net [[pin_of $driver $pin_name] getNet]
    set iterms [$net getITerms]
    if {[llength $iterms] != 2 || [llength [$net getBTerms]]} {
        error "eco drive: net [$net getName] of $driver_name has [llength $iterms] pins and [llength [$net getBTerms]] ports, not two pins"
    }
    set load {}
    foreach iterm $iterms {
        if {[[$iterm getInst] getName] ne $driver_name} { set load $iterm }
    }
    if {"[[$load getInst] getName]/[[$load getMTerm] getName]" ne $load_name} {
        error "eco drive: the load of [$net getName] is [[$load getInst] getName]/[[$load getMTerm] getName], not $load_name"
    }
    lassign [pin_xy [pin_of $driver $pin_name]] x0 y0
    lassign [pin_xy $load] x1 y1
    add_buffer $net [list $load] $cell eco_drive_${tag}_rep eco_drive_${tag} [expr {($x0 + $x1) / 2.0}] $y0
    puts "eco drive: repeater eco_drive_${tag}_rep on [$net getName] at [format %.1f [expr {($x0 + $x1) / 2.0}]] [format %.1f $y0]"
}
repeat_half_way u_arbiter/_09354_ INVx2_ASAP7_75t_R Y u_part0/grant_dest[3] BUFx6f_ASAP7_75t_L grant_dest_3
repeat_half_way u_arbiter/_09353_ INVx2_ASAP7_75t_R Y u_part0/grant_dest[1] BUFx6f_ASAP7_75t_L grant_dest_1
repeat_half_way u_arbiter/_09352_ INVx2_ASAP7_75t_R Y u_part0/grant_dest[0] BUFx6f_ASAP7_75t_L grant_dest_0
repeat_half_way u_arbiter/_09340_ INVx2_ASAP7_75t_R Y u_part4/grant_dest[0] BUFx6f_ASAP7_75t_L grant_dest_16
repeat_half_way u_arbiter/_09345_ INVx3_ASAP7_75t_R Y u_part3/grant_dest[3] BUFx6f_ASAP7_75t_L grant_dest_15
repeat_half_way wire16318 BUFx6f_ASAP7_75t_L Y _0558_/B BUFx12f_ASAP7_75t_L net16317

# 3. Larger drivers
# The output buffers of scan_out[15] and scan_out[25] drive 146 um of wire up the 12 um channel
# between u_part1 and u_part2, which has no rows for a repeater (370 and 360 ps at SS); input385
# drives 156 um to u_part0/scan_in[1]; _0495_ drives 137 um of M4 to u_tx1 (368 ps); u_slot3/_3023_
# drives 87 um (333 ps). Each gets the next larger drive of its function and threshold voltage.
proc upsize {name from to} {
    set inst [need_inst $name $from]
    $inst swapMaster [[ord::get_db] findMaster $to]
    touched $inst
    puts "eco drive: $name $from -> $to"
}
upsize output417 BUFx2_ASAP7_75t_R BUFx6f_ASAP7_75t_R
upsize output428 BUFx2_ASAP7_75t_R BUFx6f_ASAP7_75t_R
upsize input385 BUFx2_ASAP7_75t_R BUFx6f_ASAP7_75t_R
upsize _0495_ OR2x2_ASAP7_75t_L OR2x6_ASAP7_75t_L
upsize u_slot3/_3023_ AO32x1_ASAP7_75t_L AO32x2_ASAP7_75t_L

# 4. The 102 loads of u_slot0/wire18094
# The BUFx24 at x = 131 um drives 102 loads over 34 by 17 um through 73 um of M2 and 104 um of
# M3; the loads at the far west end (six gate clones and the read mux of entries 100 to 111)
# saw up to 332 ps at SS and 361 ps at FF. The loads west of x = 112 um get a buffer of their own
# at their centre, so that the BUFx24's net ends at x = 112 um.
set wide_driver [need_inst u_slot0/wire18094 BUFx24_ASAP7_75t_L]
set wide_net [[pin_of $wide_driver Y] getNet]
if {[llength [$wide_net getITerms]] != 103} {
    error "eco drive: [$wide_net getName] has [llength [$wide_net getITerms]] pins, not 103"
}
set far_loads {}
set sx 0.0
set sy 0.0
foreach iterm [$wide_net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [pin_xy $iterm] x y
    if {$x >= 112.0} continue
    lappend far_loads $iterm
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
}
set n [llength $far_loads]
if {$n < 20 || $n > 50} { error "eco drive: $n loads of [$wide_net getName] lie west of x = 112 um" }
add_buffer $wide_net $far_loads BUFx16f_ASAP7_75t_L eco_drive_slot0_west_buf eco_drive_slot0_west \
    [expr {$sx / $n}] [expr {$sy / $n}]
puts "eco drive: $n loads of [$wide_net getName] moved to eco_drive_slot0_west_buf at\
    [format %.1f [expr {$sx / $n}]] [format %.1f [expr {$sy / $n}]]"

# 5. The test ports' nets up the channel
# The test ports lie on the north edge in the 12 um channel between u_part1 and u_part2, which has
# no rows, so each port's net runs about 146 um up the channel to its buffer in the spine's top
# row with no repeater. An input is driven by the BUFx4 that the constraints give every input,
# and its slew follows the wire's coupling to its neighbours: scan_in[33] carried 38.5 fF on M5
# (scan_in[34], as long on M3, 10.9 fF) and saw 325 ps at SS. With 2.5 times the spacing on M3 to
# M7 at the usual width it read 144 ps, but the router moved scan_in[11] beside other wires, and
# that net went from under the limit to 365.7 ps. So every test port's net gets the spacing. A
# trial at double width and triple spacing on scan_in[33] alone read 265 ps, and left five faults
# at the port's pin, whose neighbours' pins stand 72 nm from its own track.
set tech [[ord::get_db] getTech]
set spec_width {}
set spec_spacing {}
foreach name {M3 M4 M5 M6 M7} {
    set layer [$tech findLayer $name]
    lappend spec_width $name [expr {[$layer getWidth] / double($dbu)}]
    lappend spec_spacing $name [expr {2.5 * [$layer getSpacing] / $dbu}]
}
create_ndr -name eco_drive_spaced -width $spec_width -spacing $spec_spacing
set spaced 0
foreach bterm [$block getBTerms] {
    if {![string match scan_* [$bterm getName]]} continue
    set port_net [$bterm getNet]
    set iterms [$port_net getITerms]
    if {[llength $iterms] != 1 || [llength [$port_net getBTerms]] != 1} {
        error "eco drive: the net of port [$bterm getName] has [llength $iterms] pins, not one buffer"
    }
    assign_ndr -ndr eco_drive_spaced -net [$port_net getName]
    # The global router reroutes only the nets that it was told of: the buffer's pin is taken off
    # the net and put back.
    set pin [lindex $iterms 0]
    $pin disconnect
    $pin connect $port_net
    lappend changed_nets [$port_net getName]
    incr spaced
}
if {$spaced != 83} { error "eco drive: $spaced test ports, not 83" }
puts "eco drive: $spaced test port nets routed at width $spec_width, spacing $spec_spacing"

# Placement of the new and resized cells
# Every other cell is locked while the placer runs, so that only the changed cells move and no
# routed wire loses its pin.
set changed_insts [lsort -unique $changed_insts]
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || [$inst getName] in $changed_insts} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose
foreach name $changed_insts {
    set inst [$block findInst $name]
    set box [$inst getBBox]
    puts "eco drive: [$inst getName] [[$inst getMaster] getName] at [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]"
}

# Nets to route again: every net on a new, resized or moved cell, and the nets named above
foreach name $changed_insts {
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { lappend changed_nets [$net getName] }
    }
}
set changed_nets [lsort -unique $changed_nets]
puts "eco drive: [llength $changed_insts] cells changed, [llength $changed_nets] nets to route again"

# After: the placement estimate, to compare with the one before
estimate_parasitics -placement
report_watch "after the edits, placement estimate"
report_check_types -max_slew -max_capacitance -violators
if {$dry} {
    report_checks -path_delay max -corner SS -group_path_count 10 -format end
    puts "eco drive: ECO_DRY=1, stopped before the route"
    exit
}

# Route
puts "eco drive: [destroy_wires $changed_nets] wires destroyed ([join $changed_nets])"
global_route -end_incremental -allow_congestion
puts "eco drive: [llength [unrouted_nets]] nets to route"
file delete -force $top_dir/reports/eco_drive_drc.rpt
detailed_route -output_drc $top_dir/reports/eco_drive_drc.rpt -save_guide_updates -verbose 1 -droute_end_iter 12
set left [read_router_violations $top_dir/reports/eco_drive_drc.rpt]
set channel [open $top_dir/reports/eco_drive.faults w]
puts $channel [llength $left]
close $channel
puts "eco drive: [llength $left] router faults after the route"
set still_unrouted [unrouted_nets]
if {[llength $still_unrouted]} {
    write_db $top_dir/eco_drive_failed.odb
    error "the route left [llength $still_unrouted] unrouted nets"
}
if {[llength $left]} { puts "WARNING: the route carries [llength $left] faults (reports/eco_drive_drc.rpt)" }

# Database and its extracted parasitics, with timing on them
save_eco_stage eco_drive
report_watch "after the route, its extraction"
