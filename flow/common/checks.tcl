# Checks of a placed database that the flow must pass, each returning its failures

proc check_constrained {} {
    set failures {}
    # no input delay, no output delay, several clocks, no clock, unconstrained endpoints, loops,
    # generated clocks
    foreach error [sta::check_timing_cmd 1 1 1 1 1 1 1] {
        set objects [lrange $error 1 end]
        set shown [lrange $objects 0 4]
        if {[llength $objects] > 5} { lappend shown "and [expr {[llength $objects] - 5}] more" }
        lappend failures "[lindex $error 0] [join $shown {, }]"
    }
    return $failures
}

proc check_macros {} {
    set block [ord::get_db_block]
    set grid [[[ord::get_db] getTech] getManufacturingGrid]
    set core [$block getCoreArea]
    set failures {}
    set macros {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        lappend macros $inst
        set name [$inst getName]
        set box [$inst getBBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend failures "macro $name lies outside the core"
        }
        lassign [$inst getOrigin] x y
        if {$x % $grid || $y % $grid} {
            lappend failures "macro $name at ($x, $y) is off the $grid dbu manufacturing grid"
        }
        set off_track [macro_pins_off_track $inst]
        if {[llength $off_track]} {
            lappend failures "macro $name has [llength $off_track] pins off their routing tracks ([lindex $off_track 0] first)"
        }
    }
    foreach first $macros {
        foreach second [lrange $macros [expr {[lsearch $macros $first] + 1}] end] {
            set a [$first getBBox]
            set b [$second getBBox]
            if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
                lappend failures "macros [$first getName] and [$second getName] overlap"
            }
        }
    }
    if {![llength $macros]} { lappend failures "no macro in the design" }
    return $failures
}

# Signal pins of a macro whose centre line misses every track of the pin's layer
proc macro_pins_off_track {inst} {
    set block [ord::get_db_block]
    set off {}
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} continue
        set layer [[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer]
        set name [$layer getName]
        if {![info exists tracks($name)]} {
            set grid [$block findTrackGrid $layer]
            if {$grid eq "NULL"} { error "no tracks on $name" }
            set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
            set tracks($name) [list $horizontal [lsort -integer [$grid [expr {$horizontal ? "getGridY" : "getGridX"}]]]]
        }
        lassign $tracks($name) horizontal lines
        set box [$iterm getBBox]
        set centre [expr {$horizontal ? ([$box yMin] + [$box yMax]) / 2 : ([$box xMin] + [$box xMax]) / 2}]
        if {[lsearch -exact -integer -sorted $lines $centre] < 0} { lappend off [$mterm getName] }
    }
    return $off
}

proc check_supplies {nets} {
    set block [ord::get_db_block]
    set failures {}
    set unconnected 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set kind [[$iterm getMTerm] getSigType]
            if {$kind ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $kind} {
                incr unconnected
                if {$unconnected <= 5} {
                    lappend failures "[$inst getName]/[[$iterm getMTerm] getName] is on no $kind net"
                }
            }
        }
    }
    if {$unconnected > 5} { lappend failures "and [expr {$unconnected - 5}] more supply pins on no net" }
    foreach name $nets {
        if {[$block findNet $name] eq "NULL"} {
            lappend failures "no supply net $name"
        } elseif {[catch {check_power_grid -net $name -floorplanning} result] || !$result} {
            lappend failures "check_power_grid -net $name fails: $result"
        }
    }
    return $failures
}
