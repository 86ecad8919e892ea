# kedge_esp drive ECO with its edits found on the mended route, then a route of the changed nets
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

# Margins
# On the mended route this extraction and sign-off's read the same slews and slacks, so the
# margins only cover what the route of the changed nets does to the wires beside them. In the
# sixth pass that route moved the slew of the worst untouched pin from 311.9 ps here to 312.3 ps
# at sign-off, and took an untouched endpoint from above +5 ps to +2.5 ps.
set slew_margin 5.0
set setup_margin 5.0
set far_distance 50.0
set long_net 100.0
set many_loads 16

# Pins and places
proc term_xy {term} {
    global dbu
    set box [$term getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}
proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}
proc is_port {term} {
    return [string match *dbBTerm $term]
}
proc term_name {term} {
    if {[is_port $term]} { return [$term getName] }
    return "[[$term getInst] getName]/[[$term getMTerm] getName]"
}
proc db_term {pin} {
    set term [lindex [sta::sta_to_db_pin $pin] 0]
    if {$term eq "" || $term eq "NULL"} { set term [sta::sta_to_db_port $pin] }
    if {$term eq "" || $term eq "NULL"} { error "eco drive: [get_full_name $pin] is not in the database" }
    return $term
}
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { return $bterm }
    }
    return ""
}
proc net_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} { lappend loads $bterm }
    }
    return $loads
}
proc centre {terms} {
    set sx 0.0
    set sy 0.0
    foreach term $terms {
        lassign [term_xy $term] x y
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
    }
    return [list [expr {$sx / [llength $terms]}] [expr {$sy / [llength $terms]}]]
}
# The nearest point of a row to x y, with its distance
proc row_point {x y} {
    global dbu
    set best {}
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        set rx [expr {min(max($x, [$box xMin] / double($dbu)), [$box xMax] / double($dbu))}]
        set ry [expr {min(max($y, [$box yMin] / double($dbu)), [$box yMax] / double($dbu))}]
        set gap [distance [list $x $y] [list $rx $ry]]
        if {$best eq {} || $gap < [lindex $best 2]} { set best [list $rx $ry $gap] }
    }
    return $best
}

# Cells by family, drive and threshold voltage (BUFx6f_ASAP7_75t_L: BUF, 6, L)
set cell_name {^(.+)x(\d+)(p\d+)?f?_ASAP7_75t_([A-Z])$}
proc drive_of {master} {
    if {![regexp $::cell_name [$master getName] -> family whole fraction]} { return 0 }
    return [expr {$fraction eq "" ? $whole : double("$whole.[string range $fraction 1 end]")}]
}
proc is_buffer {term} {
    return [expr {![is_port $term] && [regexp {^(BUF|HB)} [[[$term getInst] getMaster] getName]]}]
}
proc is_cloneable {term} {
    if {[is_port $term]} { return 0 }
    set master [[$term getInst] getMaster]
    return [expr {![$master isBlock] && ![regexp {^(BUF|HB|DFF|SDF|DHL|DLL|ICG|TIE)} [$master getName]]}]
}
# The smallest drive of the same family and threshold voltage with at least three times the
# drive, or the largest there is
proc larger_master {master} {
    global cell_name flow_dont_use
    if {![regexp $cell_name [$master getName] -> family whole fraction vt]} { return "" }
    set drive [drive_of $master]
    set choices {}
    foreach lib [[ord::get_db] getLibs] {
        foreach candidate [$lib getMasters] {
            set name [$candidate getName]
            if {![regexp $cell_name $name -> other_family other_whole other_fraction other_vt]} continue
            if {$other_family ne $family || $other_vt ne $vt || $other_fraction ne "" || $other_whole <= $drive} continue
            set usable 1
            foreach pattern $flow_dont_use {
                if {[string match $pattern $name]} { set usable 0 }
            }
            if {$usable} { lappend choices [list $other_whole $name] }
        }
    }
    if {![llength $choices]} { return "" }
    set choices [lsort -integer -index 0 $choices]
    foreach choice $choices {
        if {[lindex $choice 0] >= 3 * $drive} { return [lindex $choice 1] }
    }
    return [lindex $choices end 1]
}

# Slew misses of one corner, from the timer's slew table, as {pin slew slack corner}
proc slew_misses {corner margin} {
    set rows 5000
    with_output_to_variable text "report_check_types -max_slew -max_count $rows -corner $corner"
    set misses {}
    set read 0
    set table 0
    foreach line [split $text \n] {
        if {[regexp {^-+$} $line]} {
            set table 1
            continue
        }
        if {!$table || [string trim $line] eq ""} continue
        set pattern {^(\S+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+\((VIOLATED|MET)\)$}
        if {![regexp $pattern $line -> pin limit slew slack]} {
            error "eco drive: unread line in the slew table at $corner: $line"
        }
        incr read
        if {$slack < $margin} { lappend misses [list $pin $slew $slack $corner] }
    }
    if {!$table} { error "eco drive: the timer gave no slew table at $corner" }
    if {$read == $rows && [llength $misses] == $rows} { error "eco drive: more than $rows slew misses at $corner" }
    return $misses
}

# Stages of a timing path: a gate's output through any buffers to the next gate's input, as
# {driver wire_delay arcs}, each arc {from to delay}
proc path_stages {path} {
    set points {}
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        lappend points [list [db_term $pin] [get_property $point arrival]]
    }
    set stages {}
    set stage {}
    foreach from_point [lrange $points 0 end-1] to_point [lrange $points 1 end] {
        lassign $from_point from from_arrival
        lassign $to_point to to_arrival
        if {[$from getNet] eq "NULL" || [$from getNet] ne [$to getNet]} continue
        if {$stage eq {} || ![is_buffer $from]} {
            if {$stage ne {}} { lappend stages $stage }
            set stage [list $from 0.0 {}]
        }
        set delay [expr {$to_arrival - $from_arrival}]
        lset stage 1 [expr {[lindex $stage 1] + $delay}]
        lset stage 2 [concat [lindex $stage 2] [list [list $from $to $delay]]]
    }
    if {$stage ne {}} { lappend stages $stage }
    return $stages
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
proc new_names {kind} {
    set block [ord::get_db_block]
    set name eco_drive_${kind}_[incr ::edit_count]
    if {[$block findInst $name] ne "NULL" || [$block findNet ${name}_out] ne "NULL"} {
        error "eco drive: the name $name is taken"
    }
    return [list $name ${name}_out]
}
# A buffer of master cell at x y (um) between net and its pins loads, which then hang on a new net.
# The edit is made in the database, whose changes the timer and the global router follow; the
# resizer's insert_buffer stops with EST-0104 in this session.
proc add_buffer {net loads cell kind x y} {
    global block dbu
    lassign [new_names $kind] name net_name
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
    if {$buffer eq "NULL"} { error "eco drive: instance $name cannot be made" }
    set new_net [odb::dbNet_create $block $net_name]
    foreach term $loads {
        if {[$term getNet] ne $net} { error "eco drive: [term_name $term] is not on net [$net getName]" }
        $term disconnect
        $term connect $new_net
    }
    foreach iterm [$buffer getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        if {[$iterm isOutputSignal]} { $iterm connect $new_net } elseif {[$iterm isInputSignal]} { $iterm connect $net }
    }
    $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $buffer setPlacementStatus PLACED
    touched $buffer
    lappend ::changed_nets [$net getName]
    return $buffer
}

# The mended route's extraction
foreach corner {SS FF} { read_spef -corner $corner $top_dir/eco_mend.spef }
set edits {}
set claimed [dict create]
set watched_pins {}
set watched_ends {}

# Setup misses
# Each failing endpoint's worst path is cut into stages, and the stage with the most wire delay
# is mended. Where its gate drives loads far away and keeps some near ones, a clone of the gate
# goes beside the first far pin and takes the far loads. Each clone input is fed by its net where
# that net already has a pin near the clone, and otherwise through a repeater half way.
set ends [find_timing_paths -path_delay max -corner SS -group_path_count 1000 -slack_max $setup_margin]
puts "eco drive: [llength $ends] endpoints under $setup_margin ps at SS"
foreach path $ends {
    set end_name [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    lappend watched_ends $end_name
    set worst {}
    foreach stage [path_stages $path] {
        if {$worst eq {} || [lindex $stage 1] > [lindex $worst 1]} { set worst $stage }
    }
    lassign $worst driver wire arcs
    set reason "$end_name [format %.1f $slack] ps at SS, [format %.1f $wire] ps of wire after [term_name $driver]"
    puts "eco drive: setup miss $reason"
    if {[dict exists $claimed [term_name $driver]]} {
        puts "eco drive:   on the stage of an edit above"
        continue
    }
    dict set claimed [term_name $driver] 1

    set driver_xy [term_xy $driver]
    set far_arc {}
    foreach arc $arcs {
        if {[distance $driver_xy [term_xy [lindex $arc 1]]] > $far_distance} {
            set far_arc $arc
            break
        }
    }
    set clone 0
    if {$far_arc ne {} && [is_cloneable $driver]} {
        lassign $far_arc source far_pin
        set far_net [$far_pin getNet]
        set far_loads {}
        set kept 0
        foreach load [net_loads $far_net] {
            if {[distance $driver_xy [term_xy $load]] > $far_distance} { lappend far_loads $load } else { incr kept }
        }
        # A buffer of the stage that is left without a load is removed, and the gate must keep a load.
        set removed {}
        if {$source ne $driver && !$kept} {
            set removed [$source getInst]
            foreach iterm [$removed getITerms] {
                if {[$iterm isInputSignal]} { set kept [expr {[llength [net_loads [$iterm getNet]]] - 1}] }
            }
        }
        set clone [expr {$kept > 0}]
    }
    if {$clone} {
        set spot [term_xy $far_pin]
        set inputs {}
        foreach iterm [[$driver getInst] getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
            set net [$iterm getNet]
            set nearest {}
            foreach term [concat [$net getITerms] [$net getBTerms]] {
                set gap [distance $spot [term_xy $term]]
                if {$nearest eq {} || $gap < $nearest} { set nearest $gap }
            }
            lappend inputs [list [[$iterm getMTerm] getName] $net [expr {$nearest > $far_distance}]]
            dict set claimed [$net getName] 1
        }
        dict set claimed [$far_net getName] 1
        dict set claimed [[$driver getNet] getName] 1
        lappend edits [list clone $driver $far_net $far_loads $removed $inputs $spot $reason]
    } else {
        set longest {}
        foreach arc $arcs {
            if {$longest eq {} || [lindex $arc 2] > [lindex $longest 2]} { set longest $arc }
        }
        lassign $longest source sink
        set net [$sink getNet]
        set loads {}
        foreach load [net_loads $net] {
            set load_xy [term_xy $load]
            if {[distance $load_xy [term_xy $sink]] < [distance $load_xy [term_xy $source]]} { lappend loads $load }
        }
        lassign [term_xy $source] x0 y0
        lassign [term_xy $sink] x1 y1
        lassign [row_point [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]] x y
        dict set claimed [$net getName] 1
        lappend edits [list repeater $net $loads BUFx12f_ASAP7_75t_L $x $y $reason]
    }
}

# Slew misses, gathered by net
set missed_nets [dict create]
foreach corner {SS FF} {
    set misses [slew_misses $corner $slew_margin]
    puts "eco drive: [llength $misses] pins within $slew_margin ps of the slew limit at $corner"
    foreach miss $misses {
        set name [lindex $miss 0]
        set pins [get_pins -quiet $name]
        if {![llength $pins]} { set pins [get_ports -quiet $name] }
        if {[llength $pins] != 1} { error "eco drive: slew pin $name is not one pin" }
        set net [[db_term $pins] getNet]
        if {$net eq "NULL"} { error "eco drive: slew pin $name is on no net" }
        lappend watched_pins $name
        dict lappend missed_nets $net [concat [list [db_term $pins]] $miss]
    }
}
set watched_pins [lsort -unique $watched_pins]

# Slew rules
# A net with many loads gives a buffer to the loads that lie at least as far towards its misses
# as the nearest miss, at their centre. A long two-pin net gets a repeater half way if a row lies
# within 10 um of that point. Any other net gets a larger driver. A net driven by a test port can
# only be spaced (below).
set ordered {}
dict for {net misses} $missed_nets {
    lappend ordered [list $net [lindex [lsort -real -index 3 $misses] 0] $misses]
}
foreach entry [lsort -real -index {1 3} $ordered] {
    lassign $entry net worst misses
    lassign $worst worst_term worst_pin worst_slew worst_slack worst_corner
    set reason "$worst_pin [format %.1f $worst_slew] ps at $worst_corner"
    set net_name [$net getName]
    set count [llength [lsort -unique [lmap miss $misses {lindex $miss 1}]]]
    puts "eco drive: slew miss on $net_name, [expr {$count == 1 ? "1 pin" : "$count pins"}], worst $reason"
    if {[dict exists $claimed $net_name]} {
        puts "eco drive: $net_name ($reason) left to an edit above"
        continue
    }
    set driver [net_driver $net]
    set loads [net_loads $net]
    set clock_net [expr {[$net getSigType] eq "CLOCK"}]
    foreach load $loads {
        if {![is_port $load] && [[$load getMTerm] getSigType] eq "CLOCK"} { set clock_net 1 }
    }
    if {$clock_net} {
        puts "eco drive: $net_name ($reason) is a clock net and is left to the clock tree"
        continue
    }
    if {$driver eq ""} { error "eco drive: net $net_name ($reason) has no driver" }
    if {[is_port $driver]} {
        if {[string match scan_* [$driver getName]]} {
            puts "eco drive: $net_name ($reason) is a test port's net, which is spaced below"
        } else {
            puts "eco drive: $net_name ($reason) is driven by a port, and no rule mends it"
        }
        continue
    }
    dict set claimed $net_name 1
    set driver_xy [term_xy $driver]

    if {[llength $loads] >= $many_loads} {
        set missed_loads {}
        foreach miss $misses {
            if {[lindex $miss 0] ne $driver} { lappend missed_loads [lindex $miss 0] }
        }
        set missed_loads [lsort -unique $missed_loads]
        if {[llength $missed_loads]} {
            lassign $driver_xy x0 y0
            lassign [centre $missed_loads] x1 y1
            set length [expr {max(hypot($x1 - $x0, $y1 - $y0), 1e-3)}]
            set ux [expr {($x1 - $x0) / $length}]
            set uy [expr {($y1 - $y0) / $length}]
            set nearest {}
            foreach load $missed_loads {
                lassign [term_xy $load] x y
                set along [expr {($x - $x0) * $ux + ($y - $y0) * $uy}]
                if {$nearest eq {} || $along < $nearest} { set nearest $along }
            }
            set far_loads {}
            foreach load $loads {
                lassign [term_xy $load] x y
                if {($x - $x0) * $ux + ($y - $y0) * $uy >= $nearest} { lappend far_loads $load }
            }
            set cell [expr {[llength $far_loads] > 16 ? "BUFx16f_ASAP7_75t_L" : "BUFx12f_ASAP7_75t_L"}]
            lassign [centre $far_loads] x y
            lappend edits [list split $net $far_loads $cell $x $y "$reason, [llength $far_loads] of [llength $loads] loads"]
            continue
        }
    }

    if {[llength $loads] == 1} {
        set load [lindex $loads 0]
        set reach [distance $driver_xy [term_xy $load]]
        lassign $driver_xy x0 y0
        lassign [term_xy $load] x1 y1
        lassign [row_point [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]] x y gap
        if {$reach > $long_net && $gap <= 10.0} {
            set cell BUFx6f_ASAP7_75t_L
            if {[drive_of [[$driver getInst] getMaster]] >= 6} { set cell BUFx12f_ASAP7_75t_L }
            lappend edits [list repeater $net $loads $cell $x $y "$reason, [format %.1f $reach] um long"]
            continue
        }
        if {$reach > $long_net} { append reason ", [format %.1f $reach] um with no row half way" }
    }

    set master [[$driver getInst] getMaster]
    set larger [expr {[$master isBlock] ? "" : [larger_master $master]}]
    if {$larger eq ""} {
        puts "eco drive: $net_name ($reason) has no larger driver than [$master getName], and no rule mends it"
        continue
    }
    lappend edits [list upsize [$driver getInst] $larger $reason]
}

# Pins whose slew and paths the stage reports before and after its edits
proc report_watch {title} {
    global watched_pins watched_ends
    puts "eco drive: $title"
    foreach name $watched_pins {
        set pin [get_pins -quiet $name]
        if {![llength $pin]} {
            puts "  slew $name gone"
            continue
        }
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
report_watch "before the edits, the mended route's extraction"
report_check_types -max_slew -max_capacitance -violators
# The edits run on the placement estimate: the resizer's commands stop with EST-0104 on
# parasitics read from a file.
estimate_parasitics -placement
report_watch "before the edits, placement estimate"

# The edits
# The resizer and the netlist edits tell the global router of every net that they change, which
# needs the router's incremental mode (eco_repair.tcl crashed without it).
global_route -start_incremental
remove_fillers
set edit_count 0
foreach edit $edits {
    switch [lindex $edit 0] {
        clone {
            lassign $edit kind driver far_net far_loads removed inputs spot reason
            set gate [$driver getInst]
            lassign [new_names clone] name net_name
            set clone [odb::dbInst_create $block [$gate getMaster] $name]
            foreach input $inputs {
                lassign $input pin net far
                set pin [$clone findITerm $pin]
                $pin connect $net
                if {$far} {
                    lassign [term_xy [net_driver $net]] x0 y0
                    lassign [row_point [expr {($x0 + [lindex $spot 0]) / 2.0}] [expr {($y0 + [lindex $spot 1]) / 2.0}]] x y
                    set repeater [add_buffer $net [list $pin] BUFx12f_ASAP7_75t_L repeater $x $y]
                    puts "eco drive: [$repeater getName] half way on [$net getName] to the clone's pin [[$pin getMTerm] getName]"
                }
                lappend changed_nets [$net getName]
            }
            foreach iterm [$clone getITerms] {
                if {[$iterm isOutputSignal]} { set output $iterm }
            }
            if {$removed ne {}} {
                foreach iterm [$removed getITerms] {
                    if {[$iterm getNet] ne "NULL" && [$iterm isInputSignal]} { lappend changed_nets [[$iterm getNet] getName] }
                    if {[$iterm getSigType] ni {POWER GROUND}} { $iterm disconnect }
                }
                puts "eco drive: [$removed getName] ([[$removed getMaster] getName]) removed"
                odb::dbInst_destroy $removed
                $output connect $far_net
            } else {
                set new_net [odb::dbNet_create $block $net_name]
                foreach term $far_loads {
                    $term disconnect
                    $term connect $new_net
                }
                $output connect $new_net
                lappend changed_nets [$far_net getName]
            }
            $clone setLocation [expr {round([lindex $spot 0] * $dbu)}] [expr {round([lindex $spot 1] * $dbu)}]
            $clone setPlacementStatus PLACED
            touched $clone
            puts "eco drive: $name, a clone of [$gate getName] ([[$gate getMaster] getName]), at\
                [format %.1f [lindex $spot 0]] [format %.1f [lindex $spot 1]] for [llength $far_loads] loads of\
                [$far_net getName] ($reason)"
        }
        repeater - split {
            lassign $edit kind net loads cell x y reason
            set buffer [add_buffer $net $loads $cell $kind $x $y]
            puts "eco drive: [$buffer getName] ($cell) on [$net getName] at [format %.1f $x] [format %.1f $y]\
                for [expr {[llength $loads] == 1 ? [term_name [lindex $loads 0]] : "[llength $loads] loads"}] ($reason)"
        }
        upsize {
            lassign $edit kind inst larger reason
            set from [[$inst getMaster] getName]
            if {![$inst swapMaster [[ord::get_db] findMaster $larger]]} {
                error "eco drive: [$inst getName] cannot become $larger"
            }
            touched $inst
            puts "eco drive: [$inst getName] $from -> $larger ($reason)"
        }
    }
}

# The test ports' nets up the channel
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
puts "eco drive: [llength $edits] edits, [llength $changed_insts] cells changed, [llength $changed_nets] nets to route again"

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
