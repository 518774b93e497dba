# Slack of one mode on a placed database

set build $::env(FLOW_BUILD)
set mode $::env(FLOW_MODE)
set constraints [file normalize [file join [file dirname [info script]] .. constraints]]

source [file join [file dirname [info script]] libraries.tcl]
read_db $build/$::env(FLOW_DB)
sta::redirect_string_begin
read_sdc $constraints/$mode.sdc
check_setup -verbose
set findings [sta::redirect_string_end]

# constraint gate
# Any warning from the constraints or from check_setup stops the flow, with two known
# exceptions. Scan inputs have no check until the chains are stitched, nor after it behind a
# gate held open. And an ICG
# whose SE or ENA is held high passes no rising edge in OpenSTA, so the registers behind it
# show as unconstrained in shift mode although sign-off times them, and so do the scan
# outputs that such a register drives.
proc gate_held_open {endpoint} {
    set pin [get_pins $endpoint]
    set clock_pin [get_pins [get_full_name [get_cells -of_objects $pin]]/CLK]
    return [clock_gate_held_open $clock_pin]
}

proc clock_gate_held_open {clock_pin} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set driver [get_pins -quiet -of_objects [get_nets -of_objects $clock_pin] -filter "direction == output"]
        if {![llength $driver]} { return 0 }
        set cell [get_cells -of_objects $driver]
        set master [get_property $cell ref_name]
        if {[string match ICG* $master]} {
            foreach enable {SE ENA} {
                if {[sta::pin_sim_logic_value [get_pins [get_full_name $cell]/$enable]] eq "1"} { return 1 }
            }
            return 0
        }
        set clock_pin [get_pins -quiet [get_full_name $cell]/A]
        if {![llength $clock_pin]} { return 0 }
    }
    return 0
}

proc output_behind_open_gate {port} {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { return 0 }
        if {[$driver findITerm CLK] ne "NULL"} {
            return [clock_gate_held_open [get_pins [$driver getName]/CLK]]
        }
        set input [$driver findITerm A]
        if {$input eq "NULL"} { return 0 }
        set net [$input getNet]
    }
    return 0
}

set problems {}
set open_scan_inputs 0
set behind_open_gates 0
foreach line [split $findings "\n"] {
    set item [string trim $line]
    if {[regexp {/SI$} $item]} {
        incr open_scan_inputs
    } elseif {[regexp {unconstrained endpoints\.$} $item] || $item eq ""} {
        continue
    } elseif {[regexp {^\S+/D$} $item] && [gate_held_open $item]} {
        incr behind_open_gates
    } elseif {[regexp {^scan_out\[\d+\]$} $item] && [output_behind_open_gate $item]} {
        incr behind_open_gates
    } else {
        lappend problems $line
    }
}
puts "qcc $mode: $open_scan_inputs open scan inputs, $behind_open_gates registers behind clock gates held open"
puts [join $problems "\n"]
if {[llength $problems]} {
    error "qcc $mode: [llength $problems] constraint findings, first: [lindex $problems 0]"
}

source $platform/setRC.tcl
estimate_parasitics -placement

# In the memory test every macro address must come from the BIST controller alone, which
# also proves the polarity of the case analysis on its bist_active register.
if {$mode eq "mbist"} {
    set foreign {}
    foreach path [find_timing_paths -to [get_pins */addr_in*] -group_path_count 1000 -endpoint_path_count 4] {
        set start [get_full_name [get_property $path startpoint]]
        if {![string match u_mbist.* $start]} { lappend foreign $start }
    }
    if {[llength $foreign]} {
        error "qcc mbist: [llength $foreign] macro address paths start outside u_mbist, first [lindex $foreign 0]"
    }
}

puts "qcc $mode on $::env(FLOW_DB)"
report_checks -path_delay max -scenes slow -format slack_only
report_checks -path_delay min -scenes slow -format slack_only
report_checks -path_delay min -scenes fast -format slack_only
report_tns -max
report_checks -path_delay max -scenes slow -group_path_count 5 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1
report_checks -path_delay min -scenes fast -group_path_count 3 -endpoint_path_count 1 -digits 1
