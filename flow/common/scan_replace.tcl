# Scan replacement by odb
# The flow's own scan commands crash on ASAP7, so each DFFHQNx<n> becomes SDFHx<n> of the same
# flavour and keeps its name and nets. SDFH has only QN, like the flop it replaces, so the
# chains invert from flop to flop. Flops with an asynchronous reset (the synchronizers' DFFASRHQN)
# have no scan twin and stay as they are.
proc replace_scan_flops {enable_port tie_low} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set enable [[$block findBTerm $enable_port] getNet]
    if {$enable eq "NULL"} { error "scan enable $enable_port drives no net" }

    # Scan inputs are tied low until the chains are stitched.
    lassign $tie_low tie_cell tie_pin
    set tie [odb::dbInst_create $block [$db findMaster $tie_cell] scan_tie_low]
    set tie_net [odb::dbNet_create $block scan_tie_low]
    [$tie findITerm $tie_pin] connect $tie_net

    set replaced 0
    set kept [dict create]
    foreach inst [$block getInsts] {
        set master_name [[$inst getMaster] getName]
        if {![regexp {^DFFHQNx([0-9]+)_ASAP7_75t_([A-Z]+)$} $master_name -> drive flavour]} {
            if {[regexp {^(DFF|DHL|DLL|SDF)} $master_name]} { dict incr kept $master_name }
            continue
        }
        set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
        if {$twin eq "NULL"} { error "no scan twin for $master_name" }

        set name [$inst getName]
        set scan [odb::dbInst_create $block $twin $name.scan_twin]
        $scan setOrient [$inst getOrient]
        $scan setLocation {*}[$inst getLocation]
        $scan setPlacementStatus [$inst getPlacementStatus]
        foreach pin {D CLK QN} {
            set net [[$inst findITerm $pin] getNet]
            if {$net ne "NULL"} { [$scan findITerm $pin] connect $net }
        }
        [$scan findITerm SE] connect $enable
        [$scan findITerm SI] connect $tie_net
        odb::dbInst_destroy $inst
        $scan rename $name
        incr replaced
    }

    # Repair leaves the tie net alone; stitching replaces it.
    $tie_net setDoNotTouch 1

    puts "scan: $replaced flops replaced by their SDFH twins"
    dict for {master_name count} $kept { puts "scan: $count $master_name kept" }
    return $replaced
}
