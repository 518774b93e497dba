# qcc timing ECO on the routed database

set build $::env(FLOW_BUILD)
set constraints [file normalize [file join [file dirname [info script]] .. constraints]]

source [file join [file dirname [info script]] libraries.tcl]
read_db $build/6_final.odb
set block [ord::get_db_block]

# constraints, as in the flow stages
set ::clock_tree_built 1
read_sdc $constraints/func.sdc
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
set_multicycle_path 8 -setup -start -from [get_ports scan_en]
set_multicycle_path 7 -hold -start -from [get_ports scan_en]

source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_* ICG*}

# parasitics
# The routed wires are extracted with the platform's rules. New buffers get global-route
# estimates once the incremental route below has run.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
puts "qcc before the ECO"
report_checks -path_delay max -scenes slow -format slack_only
report_checks -path_delay min -scenes fast -format slack_only
report_tns -max
report_tns -min

# placement state before the edits
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# repair
remove_fillers
global_route -start_incremental
repair_timing -setup -repair_tns 100 -max_utilization 80 -verbose
repair_timing -hold -hold_margin 5 -max_utilization 80 -verbose
detailed_placement
check_placement -verbose

# Every net on a new, moved or resized instance loses its wires and is routed again.
set touched [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set state [list [$inst getLocation] [[$inst getMaster] getName]]
    if {[dict exists $before $name] && [dict get $before $name] eq $state} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        dict set touched [$net getName] $net
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "qcc ECO: [dict size $touched] nets rerouted"
global_route -end_incremental

detailed_route -output_drc $build/reports/6_eco_drc.rpt -verbose 1
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
check_placement -verbose
global_connect

# The database and DEF are written before extraction, which drops the router's patches.
write_db $build/6_eco.odb
write_def $build/6_eco.def
write_verilog $build/6_eco.v
puts "qcc instances [llength [$block getInsts]] after the ECO, fill included"

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
puts "qcc after the ECO"
report_checks -path_delay max -scenes slow -format slack_only
report_checks -path_delay min -scenes fast -format slack_only
report_tns -max
report_tns -min
