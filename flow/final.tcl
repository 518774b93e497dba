# qcc fill and the final database

set build $::env(FLOW_BUILD)
set constraints [file normalize [file join [file dirname [info script]] .. constraints]]

source [file join [file dirname [info script]] libraries.tcl]
read_db $build/6_slew.odb
set block [ord::get_db_block]

# constraints, for the reports after extraction
set ::clock_tree_built 1
read_sdc $constraints/func.sdc
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
set_multicycle_path 8 -setup -start -from [get_ports scan_en]
set_multicycle_path 7 -hold -start -from [get_ports scan_en]
source $platform/setRC.tcl

# fill
# Each threshold flavour has its own implant, so every flavour's fillers are offered.
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L \
    FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose
global_connect

# final database
# The database and DEF are written before extraction, which drops the router's patches.
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog $build/6_final.v
report_design_area
puts "qcc instances [llength [$block getInsts]] routed, fill included"

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
puts "qcc routed and extracted"
report_checks -path_delay max -scenes slow -format slack_only
report_checks -path_delay min -scenes slow -format slack_only
report_checks -path_delay min -scenes fast -format slack_only
report_tns -max
report_tns -min

# picture
save_image -resolution 0.25 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $build/6_final.png
