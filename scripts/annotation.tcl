# Drivers that carry no extracted parasitics but do have loads, from the timer's annotation report.
# Sourced by scripts/flat_timing.tcl and by the hand-off views' session (flow/views/session.tcl).
# A driver without a load (an unread input port, an open output, a tie cell whose loads were
# removed) carries no net in the SPEF and is left out, since nothing is timed through it.
# Returns a dict: counted (how many of the report's two counts were read, 2 when whole), drivers
# (every driver with loads that lacks parasitics, whole or in part, each with its reason),
# unloaded (how many unannotated drivers have no load) and unread (lines not understood).
proc unannotated_drivers_with_loads {} {
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set annotation [sta::redirect_string_end]
    set counted 0
    set section ""
    set drivers {}
    set unloaded 0
    set unread {}
    set partial {}
    foreach line [split $annotation \n] {
        if {[regexp {^Found \d+ unannotated drivers} $line]} {
            set section whole
            incr counted
        } elseif {[regexp {^Found \d+ partially unannotated drivers} $line]} {
            set section partial
            incr counted
        } elseif {$section eq "whole" && [regexp {^ (\S+)$} $line -> name]} {
            set pin [get_pins -quiet $name]
            if {$pin eq "" && [get_ports -quiet $name] ne ""} { set pin [sta::get_port_pin [get_ports $name]] }
            if {$pin eq ""} {
                lappend drivers "$name (no parasitics, not found again by name)"
                continue
            }
            set loads 0
            foreach vertex [$pin vertices] {
                set edges [$vertex out_edge_iterator]
                while {[$edges has_next]} {
                    if {[[$edges next] role] eq "wire"} { incr loads }
                }
                $edges finish
            }
            if {$loads} {
                lappend drivers "$name (no parasitics, $loads loads)"
            } else {
                incr unloaded
            }
        } elseif {$section eq "partial" && [regexp {^ (\S+)$} $line -> name]} {
            set driver $name
            dict set partial $driver {}
        } elseif {$section eq "partial" && [regexp {^  (\S+)$} $line -> name]} {
            dict lappend partial $driver $name
        } elseif {[string trim $line] ne ""} {
            lappend unread $line
        }
    }
    dict for {driver loads} $partial {
        lappend drivers "$driver (no parasitics to [join $loads {, }])"
    }
    return [dict create counted $counted drivers $drivers unloaded $unloaded unread $unread]
}
