# Flow-only hold margin on the input ports
# Port budgets count from the register whose clock arrival is nearest the mean, and
# sign-off picks that register with its own extraction. In run 12 its choice put the
# input-port hold paths 4 ps worse than the flow's timing of the same database (scan_in[0]
# to its first flop +1.0 ps in the flow at FF, -3.0 ps at sign-off), so the flow repairs
# them against a minimum input delay 6 ps early. The reference register is the one that
# the SDC has just chosen. With ideal clocks there is none and nothing is changed; once
# the tree is built, a clock without one stops the stage rather than leave its ports
# without the margin.
proc port_hold_margin {} {
    set reference [dict create]
    foreach {key pin} [array get ::clock_arrival::chosen] {
        dict lappend reference [lindex [split $key ,] 0] $pin
    }
    set built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]
    foreach {clock patterns} {core_clk {fe_* ntf_* dma_* scan_en test_mode scan_in*} reg_clk axil_*} {
        if {![dict exists $reference $clock]} {
            if {$built} { error "port hold margin: the SDC chose no reference register for $clock after the clock tree" }
            puts "qcc port hold margin: $clock is ideal, no margin"
            continue
        }
        set pins [lsort -unique [dict get $reference $clock]]
        if {[llength $pins] != 1} { error "port hold margin: $clock has [llength $pins] reference registers" }
        set ports [get_ports -filter "direction == input" $patterns]
        set_input_delay -clock $clock -reference_pin [lindex $pins 0] -min -6 $ports
        puts "qcc port hold margin: [llength $ports] $clock inputs against [get_full_name [lindex $pins 0]]"
    }
}
