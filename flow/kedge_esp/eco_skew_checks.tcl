# Guard of the clock gate ECO on a routed database

# Stops with an error when any instance has another master than in the state "before"
# (master_state of flow/kedge_esp/eco_checks.tcl) and that master is not a clock gate; returns the
# changed instances as {name master} pairs.
proc check_only_gates_swapped {before} {
    set swapped {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        if {![dict exists $before $name] || [dict get $before $name] eq $master} continue
        if {![string match ICG* $master]} { error "eco skew: $name became $master, which is no clock gate" }
        lappend swapped [list $name $master]
    }
    return $swapped
}
