#!/usr/bin/env tclsh
# ASAP7 set-up with the RVT and LVT cells only, written from the installed kit into build/tech

set flow_home [expr {[info exists env(FLOW_HOME)] ? $env(FLOW_HOME) : "/opt/orfs/flow"}]
set kit $flow_home/platforms/asap7
set out [lindex $argv 0]
if {$out eq ""} { set out build/tech }
file mkdir $out $out/verilog

# LVT is named first, so the flops, clock buffers, taps, ties and fill come from it. The
# insertion-delay cap leaves the partition tree 340 ps, which RVT clock buffers do not reach.
set flavours {LVT RVT}
set corners {SS TT FF}
set macro fakeram_256x128

proc tag {flavour} { string map {LVT L RVT R} $flavour }

proc need {path} {
    if {![file isfile $path]} { error "kit file missing: $path" }
    if {[string match -nocase *SLVT* [file tail $path]] || [string match *_SL_* [file tail $path]]} {
        error "SLVT view named: $path"
    }
    return $path
}

proc write_list {path items} {
    set channel [open $path w]
    puts $channel [join $items \n]
    close $channel
}

# Liberty per corner
# Cell libraries come first because the first library read sets the session's units (ps, fF).
# The SRAM has one typical view, which is read at every corner and derated by the SDC.
foreach corner $corners {
    set libs {}
    foreach flavour $flavours {
        foreach group {AO INVBUF OA SIMPLE} {
            set found [lsort [glob -nocomplain $kit/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_2*.lib.gz]]
            if {[llength $found] == 0} { error "no $group $flavour $corner library in $kit/lib/NLDM" }
            # The kit holds two dated SIMPLE RVT FF views; the flow's own default is the 211120 one.
            lappend libs [need [lindex $found 0]]
        }
        lappend libs [need $kit/lib/NLDM/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib]
    }
    lappend libs [need $kit/lib/NLDM/$macro.lib]
    set tech_libs($corner) $libs
    write_list $out/$corner.libs $libs
}

# LEF
set lefs [list [need $kit/lef/asap7_tech_1x_201209.lef]]
foreach flavour $flavours {
    lappend lefs [need $kit/lef/asap7sc7p5t_28_[tag $flavour]_1x_220121a.lef]
}
lappend lefs [need $kit/lef/$macro.lef]
write_list $out/lefs $lefs

# GDS
set gds {}
foreach flavour $flavours {
    lappend gds [need $kit/gds/asap7sc7p5t_28_[tag $flavour]_220121a.gds]
}
write_list $out/gds $gds

# LVT simulation models
# The kit ships Verilog models for the RVT cells only. The LVT cells have the same function,
# so their models are the RVT ones with the cell suffix changed.
set models {}
foreach source [lsort [glob $kit/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v]] {
    set channel [open $source]
    set text [read $channel]
    close $channel
    foreach flavour $flavours {
        set name [string map [list _RVT_ _${flavour}_] [file tail $source]]
        set channel [open $out/verilog/$name w]
        puts -nonewline $channel [string map [list _ASAP7_75t_R _ASAP7_75t_[tag $flavour]] $text]
        close $channel
        lappend models [file normalize $out/verilog/$name]
    }
}
lappend models [need $kit/verilog/$macro.v]
write_list $out/models $models

# OpenROAD and OpenSTA sessions
set channel [open $out/tech.tcl w]
puts $channel "set tech_flavours [list $flavours]"
puts $channel "set tech_corners [list $corners]"
puts $channel "set tech_lefs [list $lefs]"
foreach corner $corners {
    puts $channel "set tech_libs($corner) [list $tech_libs($corner)]"
}
puts $channel "set tech_macro $macro"
puts $channel "set tech_site asap7sc7p5t"
puts $channel "set tech_tap TAPCELL_ASAP7_75t_[tag [lindex $flavours 0]]"
puts $channel "set tech_tie_low {TIELOx1_ASAP7_75t_[tag [lindex $flavours 0]] L}"
puts $channel "set tech_tie_high {TIEHIx1_ASAP7_75t_[tag [lindex $flavours 0]] H}"
puts $channel "set tech_tracks $kit/openRoad/make_tracks.tcl"
puts $channel "set tech_rc $kit/setRC.tcl"
close $channel

# ORFS synthesis
set channel [open $out/tech.mk w]
puts $channel "export ASAP7_USE_VT = $flavours"
puts $channel "export ADDITIONAL_LEFS = $kit/lef/$macro.lef"
puts $channel "export ADDITIONAL_LIBS = $kit/lib/NLDM/$macro.lib"
puts $channel "TECH_SS_LIBS = [join $tech_libs(SS)]"
puts $channel "TECH_FF_LIBS = [join $tech_libs(FF)]"
close $channel

puts "tech: [llength $flavours] flavours ($flavours), [llength $corners] corners, [llength $lefs] LEFs, [llength $models] models in $out"
