# qcc detailed route

set build $::env(FLOW_BUILD)
set constraints [file normalize [file join [file dirname [info script]] .. constraints]]

source [file join [file dirname [info script]] libraries.tcl]
read_db $build/5_global_route.odb
set block [ord::get_db_block]

# constraints
set ::clock_tree_built 1
read_sdc $constraints/func.sdc
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
set_multicycle_path 8 -setup -start -from [get_ports scan_en]
set_multicycle_path 7 -hold -start -from [get_ports scan_en]

# parasitics and layers
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

# antennas
# The kit's technology LEF has no antenna rules, so this normally finds nothing.
if {[check_antennas]} {
    repair_antennas -iterations 5 -ratio_margin 30
    check_placement -verbose
}

# detailed route
detailed_route -output_drc $build/reports/6_route_drc.rpt -drc_report_iter_step 5 -verbose 1
check_antennas

write_db $build/6_route.odb
