# qcc slew ECO on the routed database

set build $::env(FLOW_BUILD)
set constraints [file normalize [file join [file dirname [info script]] .. constraints]]

source [file join [file dirname [info script]] libraries.tcl]
read_db $build/6_eco.odb
set block [ord::get_db_block]

source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

# parasitics
# The flavour swaps of the timing ECO keep every wire, so its extraction of the routed
# database still holds. Extracting again here would drop the router's patch wires from
# the database that this stage writes.
foreach corner {slow fast} { read_spef -corner $corner $build/6_eco_before.spef }

set ::clock_tree_built 1
read_sdc $constraints/func.sdc
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

# pins over the limit
# The kit's limit is 320 ps. Ports are left out, since each one is driven by a port
# buffer or by a tie cell of its own next to it.
proc slew_violators {limit} {
    set_max_transition $limit [current_design]
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set text [sta::redirect_string_end]
    set pins {}
    foreach line [split $text "\n"] {
        if {[regexp {^\s*(\S+/\S+)\s+[-0-9.e]+\s+[-0-9.e]+\s+[-0-9.e]+ \(VIOLATED\)} $line -> pin]} {
            lappend pins $pin
        }
    }
    return [lsort -unique $pins]
}

proc worst_slew {net} {
    set worst 0.0
    foreach pin [get_pins -of_objects $net] {
        foreach rise_fall {rise fall} {
            set slew [get_property $pin slew_max_$rise_fall]
            if {$slew > $worst} { set worst $slew }
        }
    }
    return $worst
}

# stronger cells of the same function and flavour, smallest first
proc stronger_masters {master} {
    if {![regexp {^(.+?)x[0-9]+f?_ASAP7_75t_(SL|L|R)$} $master -> base vt]} { return {} }
    set width [[[ord::get_db] findMaster $master] getWidth]
    set found {}
    foreach cell [get_lib_cells */${base}x*_ASAP7_75t_$vt] {
        set name [get_name $cell]
        if {![regexp "^${base}x\[0-9\]+f?_ASAP7_75t_$vt\$" $name]} continue
        set other [[ord::get_db] findMaster $name]
        if {$other eq "NULL" || [$other getWidth] <= $width} continue
        lappend found [list [$other getWidth] $name]
    }
    return [lmap entry [lsort -integer -index 0 -unique $found] {lindex $entry 1}]
}

# driver sizing
# A driver takes the smallest stronger cell that brings every pin of its net to 300 ps
# on the routed wire, or the strongest there is. In run 21 one buffer drove 38 fF of
# wire to five loads at 403 ps.
set violators [slew_violators 320]
puts "qcc slew ECO: [llength $violators] pins over 320 ps: $violators"
global_route -start_incremental
set resized {}
set touched_nets {}
foreach pin $violators {
    set net [get_nets -of_objects [get_pins $pin]]
    set driver [lindex [get_pins -of_objects $net -filter "direction == output"] 0]
    if {$driver eq ""} continue
    set name [sta::get_full_name [$driver instance]]
    if {[dict exists $resized $name]} continue
    set db_inst [$block findInst $name]
    set original [[$db_inst getMaster] getName]
    set chosen $original
    foreach master [stronger_masters $original] {
        replace_cell [get_cells $name] [lindex [get_lib_cells */$master] 0]
        set chosen $master
        if {[worst_slew $net] <= 300.0} break
    }
    dict set resized $name [list $original $chosen]
    puts [format "qcc slew ECO: %s %s -> %s, net %s at %.1f ps" $name $original $chosen \
        [get_full_name $net] [worst_slew $net]]
    foreach iterm [$db_inst getITerms] {
        set db_net [$iterm getNet]
        if {$db_net ne "NULL" && [$db_net getSigType] eq "SIGNAL"} { lappend touched_nets $db_net }
    }
}

# placement and routing of the resized cells
# Every other cell is locked, so that only the resized cells move, and the nets on their
# pins are routed again.
set locked {}
foreach inst [$block getInsts] {
    if {![dict exists $resized [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
foreach net [lsort -unique $touched_nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental
if {[dict size $resized]} {
    detailed_route -output_drc $build/reports/6_slew_drc.rpt -verbose 1
}
write_db $build/6_slew.odb
puts "qcc slew ECO: [dict size $resized] drivers resized"
