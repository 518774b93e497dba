# qcc ports, derates and exceptions common to every mode

source /opt/signoff/sdc.tcl

# A pattern that matches no port stops the reader, so that a renamed port can never leave
# an interface unconstrained.
proc matching_ports {patterns {direction ""}} {
    set found {}
    foreach pattern $patterns {
        if {$direction eq ""} {
            set ports [get_ports -quiet $pattern]
        } else {
            set ports [get_ports -quiet -filter "direction == $direction" $pattern]
        }
        if {![llength $ports]} {
            error "no $direction port matches $pattern"
        }
        lappend found {*}$ports
    }
    return $found
}

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set macros [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32 */fakeram7_128x64}]
set_timing_derate -early 0.90 -cell_delay $macros
set_timing_derate -late 1.10 -cell_delay $macros

# front end and notification
set core_outside [at_mean_arrival core_clk]
set front_inputs [matching_ports {fe_* ntf_*} input]
set front_outputs [matching_ports {fe_* ntf_*} output]
set_input_delay {*}$core_outside -max 590 $front_inputs
set_input_delay {*}$core_outside -min 0 $front_inputs
set_output_delay {*}$core_outside -max 590 $front_outputs
set_output_delay {*}$core_outside -min 0 $front_outputs

# DMA engine
set dma_inputs [matching_ports dma_* input]
set dma_outputs [matching_ports dma_* output]
set_input_delay {*}$core_outside -max 470 $dma_inputs
set_input_delay {*}$core_outside -min 0 $dma_inputs
set_output_delay {*}$core_outside -max 470 $dma_outputs
set_output_delay {*}$core_outside -min 0 $dma_outputs

# AXI4-Lite registers
set reg_outside [at_mean_arrival reg_clk]
set register_inputs [matching_ports axil_* input]
set register_outputs [matching_ports axil_* output]
set_input_delay {*}$reg_outside -max 1060 $register_inputs
set_input_delay {*}$reg_outside -min 0 $register_inputs
set_output_delay {*}$reg_outside -max 1060 $register_outputs
set_output_delay {*}$reg_outside -min 0 $register_outputs

# scan
# The tester drives the scan inputs and strobes scan_out at mid-cycle of the shift clock,
# and the same half-period budget holds the ports in the at-speed modes.
set scan_budget [expr {0.5 * [get_property [get_clocks core_clk] period]}]
set scan_inputs [matching_ports {scan_en test_mode scan_in*}]
set_input_delay {*}$core_outside -max $scan_budget $scan_inputs
set_input_delay {*}$core_outside -min 0 $scan_inputs
set_output_delay {*}$core_outside -max $scan_budget [matching_ports scan_out*]
set_output_delay {*}$core_outside -min 0 [matching_ports scan_out*]

# resets
# core_rst_n and reg_rst_n are asynchronous at the pins and each enters a two-flop
# synchronizer, so we bound the wire to the first stage to one core cycle.
set_input_delay {*}$core_outside 0 [matching_ports core_rst_n]
set_input_delay {*}$reg_outside 0 [matching_ports reg_rst_n]
set_max_delay 1176 -ignore_clock_latency -from [matching_ports {core_rst_n reg_rst_n}]
set_false_path -hold -from [matching_ports {core_rst_n reg_rst_n}]

# TAP
# tms and tdi change on the falling edge of tck at the tester, and the tester samples tdo
# on the rising edge. The tester's 2 ns count from the mean tck arrival at the TAP
# registers, which the tree puts up to 140 ps after the pin since the TAP updates on the
# falling edge (run 18), so each bound is 200 ps wider.
set_input_delay -clock tck -clock_fall -max 2200 [matching_ports {tms tdi}]
set_input_delay -clock tck -clock_fall -min 0 [matching_ports {tms tdi}]
set_output_delay -clock tck -max 2000 [matching_ports tdo]
set_output_delay -clock tck -min -200 [matching_ports tdo]

# trst_n clears the TAP asynchronously at any time, so it only needs to reach every TAP
# register within half a tck cycle.
set_input_delay -clock tck 0 [matching_ports trst_n]
set_max_delay 10000 -ignore_clock_latency -from [matching_ports trst_n]
set_false_path -hold -from [matching_ports trst_n]

# tck is asynchronous to the core. BIST control enters core_clk through a synchronizer and
# BIST status is read through a synchronized done flag, so both directions are bounded to
# one core cycle to keep the skew between bits small.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks tck] -to [get_clocks core_clk]
set_max_delay 1176 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks tck]
