# qcc placement: global placement, timing repair, detailed placement

set build $::env(FLOW_BUILD)
set constraints [file normalize [file join [file dirname [info script]] .. constraints]]

source [file join [file dirname [info script]] libraries.tcl]
read_db $build/2_pdn.odb
set block [ord::get_db_block]

# constraints
# The flow times mission mode with scan_en and test_mode left free, so that repair also
# sees the shift paths. scan_en itself settles over a whole shift cycle, so its paths get
# eight core cycles (9.4 ns, inside the 10 ns shift period) instead of one, counted on the
# launching core_clk so that reg_clk endpoints get the same window.
read_sdc $constraints/func.sdc
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
set_multicycle_path 8 -setup -start -from [get_ports scan_en]
set_multicycle_path 7 -hold -start -from [get_ports scan_en]

# parasitics and layers
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# Plain flops without a scan twin and the small drive strengths stay out of repair, and
# so do clock gates, which the RTL instantiates.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_* ICG*}

# fanout
# A select net of 99 loads packed into 22 um came out of detailed routing as a chain of
# pin-to-pin hops, 2.5 kohm from its buffer to its last load against a few hundred ohms
# in the placement estimate, and reached 327 ps of slew at FF in run 11 against 320 ps.
# Routed in that run, nets of 48 to 63 loads stayed under 213 ps at FF, and the two worst
# of 64 loads and more reached 293 and 327 ps, so repair splits every net above 64 loads.
# The clock, repair and ECO stages set the same limit.
set_max_fanout 64 [current_design]

# port buffers
# Synthesis buffers are removed first and the resizer rebuilds what the placement needs.
remove_buffers

# tie cells
# Synthesis leaves one tie-low cell, and with its buffers removed its net reached all
# 84 constant output pins on both long edges: 42 fF of wire and several nanoseconds of
# slew at the neighbours' inputs. Each load gets a tie of its own, which global
# placement puts next to it.
set tie_cell [lindex [get_lib_cells TIELOx1_ASAP7_75t_L] 0]
repair_tie_fanout -separation 0 [get_name [get_property $tie_cell library]]/TIELOx1_ASAP7_75t_L/L

buffer_ports -inputs -outputs
global_connect

# global placement
# CI stops after global placement and leaves out the timing-driven passes, which take most
# of its time. Its checks after this point read constraints and geometry, not slack.
set stop_after_global [expr {[info exists ::env(FLOW_STOP)] && $::env(FLOW_STOP) eq "global"}]
set placement_options {-density 0.60 -routability_driven}
if {!$stop_after_global} {
    lappend placement_options -timing_driven
}
global_placement {*}$placement_options
global_connect
estimate_parasitics -placement
write_db $build/3_global.odb

puts "qcc global placement"
report_checks -path_delay max -scenes slow -format slack_only
report_tns -max
if {$stop_after_global} {
    exit
}

# timing repair
repair_design
repair_timing -setup -repair_tns 100 -max_utilization 75
global_connect

# detailed placement
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
puts "qcc placed"
report_checks -path_delay max -scenes slow -format slack_only
report_tns -max
report_checks -path_delay min -scenes fast -format slack_only
report_design_area

write_db $build/4_place.odb

# picture
save_image -resolution 0.25 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $build/4_place.png
