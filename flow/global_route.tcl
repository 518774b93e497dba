# qcc global route and repair on its parasitics

set build $::env(FLOW_BUILD)
set constraints [file normalize [file join [file dirname [info script]] .. constraints]]

source [file join [file dirname [info script]] libraries.tcl]
read_db $build/5_cts.odb
set block [ord::get_db_block]

# constraints
# As in the clock tree stage, with the trees propagated and scan_en and test_mode free.
set ::clock_tree_built 1
read_sdc $constraints/func.sdc
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
set_multicycle_path 8 -setup -start -from [get_ports scan_en]
set_multicycle_path 7 -hold -start -from [get_ports scan_en]
# nets of more than 64 loads are split, as in placement
set_max_fanout 64 [current_design]
source [file join [file dirname [info script]] port_hold.tcl]
port_hold_margin

# parasitics and layers
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_* ICG*}
unset_dont_use {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}

# clock-tree rules
# The tree builder gives its nets double-spacing rules. With them, incremental global route
# in run 21's first repair round stopped on an edge usage of 65534 (GRT-0228), an unsigned
# underflow in the router's cost of such nets rather than congestion, so the rules are
# taken off before the first route.
set ndr_nets 0
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
        incr ndr_nets
    }
}
puts "qcc global route: clock-tree rules taken off $ndr_nets nets"

# global route
# An overflow stops the stage here with the congestion report, since detailed routing
# would not converge on it.
set congestion_report $build/reports/5_global_route_congestion.rpt
if {[catch {global_route -congestion_report_file $congestion_report -verbose} message]} {
    write_db $build/5_global_route_failed.odb
    error "qcc global route: failed ($message), see $congestion_report"
}
estimate_parasitics -global_routing

puts "qcc global route"
report_checks -path_delay max -scenes slow -format slack_only
report_checks -path_delay min -scenes fast -format slack_only
report_tns -max
report_tns -min

# repair on global routes
# One round is not enough. Hold buffers and legalization in the first round left a
# 380 ps slew on a way-select net (-70 ps of setup), which the second round repairs.
proc repair_round {congestion_report} {
    global_route -start_incremental
    repair_design -slew_margin 20 -cap_margin 10
    repair_timing -setup -repair_tns 100 -max_utilization 75 -verbose
    repair_timing -hold -hold_margin 5 -max_utilization 75 -verbose
    detailed_placement
    global_route -end_incremental -congestion_report_file $congestion_report
    global_connect
    estimate_parasitics -global_routing
}
repair_round $congestion_report
repair_round $congestion_report

# last slew repair
# The second round's hold cells, and the cells that its legalization moves, get no slew
# repair of their own. In run 10 four HB4 delay cells stood 48 um from the input buffers
# that they drive and reached 338 ps on the routed wires, and a 51-load select net 325 ps,
# against 320 ps. The hold cells are kept as they are, so that a slow net behind one is
# buffered rather than the cell swapped for a fast buffer: without that, run 11's first
# attempt came out of this step with -28 ps of hold.
# A net with a hold cell among its loads cannot be buffered while that cell is kept
# (RSZ-3006 stopped run 17 here). So the first pass runs with the hold cells free, every
# hold cell that it resized goes back to its own cell, and a second pass with the hold
# cells kept buffers the nets that they drive.
global_route -start_incremental
set hold_masters [dict create]
foreach inst [$block getInsts] {
    if {[string match hold* [$inst getName]]} {
        dict set hold_masters [$inst getName] [[$inst getMaster] getName]
    }
}
repair_design -slew_margin 30 -cap_margin 10

set restored 0
set removed 0
dict for {name master} $hold_masters {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        incr removed
    } elseif {[[$inst getMaster] getName] ne $master} {
        replace_cell [get_cells $name] $master
        incr restored
    }
}
puts "qcc last slew repair: [dict size $hold_masters] hold cells, $restored restored to their own cells, $removed removed"

set hold_cells [get_cells -quiet hold*]
set_dont_touch $hold_cells
repair_design -slew_margin 30 -cap_margin 10
unset_dont_touch $hold_cells
repair_timing -hold -hold_margin 5 -max_utilization 75 -verbose
detailed_placement
global_route -end_incremental -congestion_report_file $congestion_report
global_connect
estimate_parasitics -global_routing

puts "qcc repaired on global routes"
report_checks -path_delay max -scenes slow -format slack_only
report_checks -path_delay min -scenes fast -format slack_only
report_tns -max
report_tns -min
report_design_area
puts "qcc instances [llength [$block getInsts]] after global route"

# Detailed routing starts only with setup within 50 ps and hold within 10 ps of closure,
# because it takes most of an hour and repair after it is a metal ECO.
set setup_worst [sta::worst_slack_cmd max]
set hold_worst [sta::worst_slack_cmd min]
puts "qcc global route worst setup [format %.1f [sta::time_sta_ui $setup_worst]] ps,\
    worst hold [format %.1f [sta::time_sta_ui $hold_worst]] ps"
if {[sta::time_sta_ui $setup_worst] < -50 || [sta::time_sta_ui $hold_worst] < -10} {
    write_db $build/5_global_route_failed.odb
    error "qcc global route: timing too far from closure for detailed routing"
}

write_db $build/5_global_route.odb
