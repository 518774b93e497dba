# qcc timing ECO on the routed database

set build $::env(FLOW_BUILD)
set constraints [file normalize [file join [file dirname [info script]] .. constraints]]

source [file join [file dirname [info script]] libraries.tcl]
set eco_input [expr {[info exists ::env(FLOW_ECO_INPUT)] ? $::env(FLOW_ECO_INPUT) : "6_route.odb"}]
read_db $build/$eco_input
set block [ord::get_db_block]

source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_* ICG*}
unset_dont_use {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}

# parasitics
# The routed wires are extracted with the platform's rules and cut resistances, and
# read back for each corner. Parasitics left in the session by extract_parasitics go to
# its own extraction corner, which the timing corners never read, so without the round
# trip every wire counted as zero (41 ps of false hold misses on the macro inputs).
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
proc extract_routed {spef} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
    write_spef $spef
    foreach corner {slow fast} { read_spef -corner $corner $spef }
}
extract_routed $build/6_eco_before.spef

# constraints, as in the flow stages
# They are read once the extracted wires are in, so that the port budgets count from
# the register that the SDC chooses on those wires, as sign-off chooses it. Read before
# them (runs to 15), the choice fell on u_regs.counters[148], 11.6 ps later at SS than
# sign-off's u_prefetch.fe_desc_data[66] in this stage's timing, and sign-off found the
# hold of scan_in[15] at -4.3 ps at SS where this stage had +7.7 ps before its margin.
set ::clock_tree_built 1
read_sdc $constraints/func.sdc
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
set_multicycle_path 8 -setup -start -from [get_ports scan_en]
set_multicycle_path 7 -hold -start -from [get_ports scan_en]
source [file join [file dirname [info script]] port_hold.tcl]
port_hold_margin

puts "qcc before the ECO"
report_checks -path_delay max -scenes slow -format slack_only
report_checks -path_delay min -scenes fast -format slack_only
report_checks -path_delay min -scenes slow -format slack_only
report_tns -max
report_tns -min
report_checks -path_delay max -scenes slow -group_path_count 10 -format end
report_checks -path_delay min -scenes fast -group_path_count 10 -format end

# repair by threshold flavour
# Every cell of the kit comes in three flavours with the same outline and pins, so a swap
# keeps every wire. An incremental detailed route of a few buffers on this database ran
# past 30 minutes and 30 GB with a million markers open, so the ECO only swaps flavours.
# A failing setup path at the slow corner takes the faster flavour of one of its cells,
# from the start, and a failing hold path at the fast corner the slower flavour of one
# that keeps 30 ps of setup slack, until each path passes.
proc flavour {master step} {
    set order {SL L R}
    if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $master -> base vt]} { return "" }
    set index [expr {[lsearch $order $vt] + $step}]
    if {$index < 0 || $index >= [llength $order]} { return "" }
    return $base[lindex $order $index]
}

# cells that drive a path, from its start
proc path_cells {path_end} {
    set cells {}
    foreach pin [lreverse [[$path_end path] pins]] {
        if {[$pin is_top_level_port] || [sta::pin_direction $pin] ne "output"} continue
        lappend cells [$pin instance]
    }
    return $cells
}

proc swap {inst master} {
    replace_cell [get_cells [sta::get_full_name $inst]] [lindex [get_lib_cells */$master] 0]
}

set swaps {}

# port-register clock arrival by threshold flavour
# Sign-off holds every register on a port path within 5% of the period (58.8 ps at
# 850 MHz) of its clock's mean arrival, at every corner. Run 14 routed the gate of way 2's
# eviction buffer on a 124 ps leaf, and its port registers arrived 82.2 ps after the mean
# at SS, which the clock tree stage cannot mend (it delays early gated trees only). While
# the port register farthest from the mean is past the target, the cells of its clock
# path are tried from the register towards the root: a cell whose port registers all lie
# more than half the target from the mean, on the same side, takes the next faster
# flavour (slower, for an early register), and keeps it only if the largest offset of any
# port register falls by 0.5 ps or more. A swap moves every register below the cell by
# about the same time, so one near the mean would be pushed past it. Tried on run 14
# without that rule, swaps up to the root of core_clk gained 3 ps more and cost 12 ps of
# setup before the repair below; with it, nine swaps took the worst port
# register from 72.0 to 46.2 ps in this session's reading. The mean is the one that the
# SDC's port budgets count from, measured by the same helper. The target sits 18.8 ps
# inside the limit, because sign-off's own extraction of run 14 put the worst register
# 10.2 ps farther from the mean than this session's (82.2 against 72.0 ps at SS).
set skew_target 40e-12
proc port_register_names {patterns} {
    set registers [dict create]
    foreach port [get_ports -quiet -filter "direction == input" $patterns] {
        foreach pin [get_fanout -from $port -endpoints_only -flat] {
            if {[$pin is_top_level_port]} continue
            dict set registers [get_full_name [$pin instance]] 1
        }
    }
    foreach port [get_ports -quiet -filter "direction == output" $patterns] {
        foreach pin [get_fanin -to $port -startpoints_only -flat] {
            if {[$pin is_top_level_port]} continue
            dict set registers [get_full_name [$pin instance]] 1
        }
    }
    return $registers
}

# {clock pin name: signed offset from the mean at the corner where it is largest}
proc port_offsets {clock registers} {
    lassign [::clock_arrival::measure $clock] name pins means
    set offsets [dict create]
    dict for {pin corners} $pins {
        if {![dict exists $registers [get_full_name [$pin instance]]]} continue
        set worst 0.0
        dict for {corner time} $corners {
            set off [expr {$time - [dict get $means $corner]}]
            if {abs($off) > abs($worst)} { set worst $off }
        }
        dict set offsets [get_full_name $pin] $worst
    }
    return $offsets
}

proc worst_offset {offsets} {
    set worst ""
    set worst_off 0.0
    dict for {pin off} $offsets {
        if {abs($off) > abs($worst_off)} { set worst $pin; set worst_off $off }
    }
    return [list $worst $worst_off]
}

# The buffers, inverters and clock gates from a clock pin towards the root, nearest first.
proc clock_path_cells {pin} {
    set cells {}
    while {1} {
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} break
        set driver [lindex [get_pins -quiet -of_objects $net -filter "direction == output"] 0]
        if {$driver eq "" || [$driver is_top_level_port]} break
        set inst [$driver instance]
        set master [[[sta::sta_to_db_inst $inst] getMaster] getName]
        if {![regexp {^(BUF|INV|CKINV|ICG)} $master]} break
        set input [lindex [get_pins -quiet -of_objects $inst -filter "direction == input"] 0]
        foreach candidate [get_pins -quiet -of_objects $inst -filter "direction == input"] {
            if {[get_property $candidate lib_pin_name] eq "CLK"} { set input $candidate }
        }
        lappend cells [get_full_name $inst]
        set pin $input
    }
    return $cells
}

set skew_swaps 0
foreach {clock patterns} {core_clk {fe_* ntf_* dma_* scan_in* scan_out*} reg_clk axil_*} {
    set registers [port_register_names $patterns]
    set offsets [port_offsets $clock $registers]
    lassign [worst_offset $offsets] worst worst_off
    puts [format "qcc ECO: %s %d port registers, worst %+.1f ps from the mean at %s" \
        $clock [dict size $offsets] [expr {$worst_off * 1e12}] $worst]
    set below [dict create]
    foreach pin [dict keys $offsets] {
        foreach cell [clock_path_cells [get_pins $pin]] { dict lappend below $cell $pin }
    }
    set rejected [dict create]
    for {set round 0} {$round < 60 && abs($worst_off) > $skew_target} {incr round} {
        set step [expr {$worst_off > 0 ? -1 : 1}]
        set kept 0
        foreach cell [clock_path_cells [get_pins $worst]] {
            if {[dict exists $rejected $cell,$step]} continue
            set same 1
            foreach other [dict get $below $cell] {
                if {[dict get $offsets $other] * $worst_off <= 0
                    || abs([dict get $offsets $other]) <= $skew_target / 2} { set same 0; break }
            }
            if {!$same} continue
            set inst [get_cells $cell]
            set before [[[sta::sta_to_db_inst $inst] getMaster] getName]
            set master [flavour $before $step]
            if {$master eq ""} continue
            swap $inst $master
            set trial [port_offsets $clock $registers]
            lassign [worst_offset $trial] trial_worst trial_off
            if {abs($trial_off) <= abs($worst_off) - 0.5e-12} {
                lappend swaps [list [[sta::sta_to_db_inst $inst] getName] $master]
                incr skew_swaps
                puts [format "qcc ECO: %s %s to %s, worst port register %+.1f to %+.1f ps" \
                    $clock $cell $master [expr {$worst_off * 1e12}] [expr {$trial_off * 1e12}]]
                lassign [list $trial $trial_worst $trial_off] offsets worst worst_off
                set kept 1
                break
            }
            swap $inst $before
            dict set rejected $cell,$step 1
        }
        if {!$kept} break
    }
    puts [format "qcc ECO: %s port registers within %.1f ps of the mean (%s) after the clock swaps, target %.1f" \
        $clock [expr {abs($worst_off) * 1e12}] $worst [expr {$skew_target * 1e12}]]
}
puts "qcc ECO: $skew_swaps flavour swaps on port-register clock paths"

# slew by threshold flavour
# A net whose routed wire takes a pin past 300 ps at the slow corner, 20 ps inside the
# kit's 320 ps limit, has its driver take the faster flavours. The hold round below may
# then slow other cells of the path, but not these drivers. Run 10 routed 24 pins over
# the limit, among them HB4 delay cells 48 um from the input buffers that they drive.
proc slew_violators {} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set text [sta::redirect_string_end]
    set pins {}
    foreach line [split $text "\n"] {
        if {[regexp {^\s*(\S+)\s+[-0-9.e]+\s+[-0-9.e]+\s+[-0-9.e]+ \(VIOLATED\)} $line -> pin]} {
            lappend pins $pin
        }
    }
    return [lsort -unique $pins]
}

proc net_driver_inst {pin_name} {
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} { return "" }
    if {[get_property $pin direction] eq "output"} { return [get_property $pin full_name] }
    set net [get_nets -of_objects $pin]
    foreach driver [get_pins -of_objects $net -filter "direction == output"] {
        return [get_property $driver full_name]
    }
    return ""
}

set_max_transition 300 [current_design]
set slew_fixed [dict create]
set before_slew [llength $swaps]
for {set round 0} {$round < 2} {incr round} {
    set done [dict create]
    foreach pin [slew_violators] {
        set driver_pin [net_driver_inst $pin]
        if {$driver_pin eq "" || [dict exists $done $driver_pin]} continue
        dict set done $driver_pin 1
        set inst [[get_pins $driver_pin] instance]
        set master [flavour [[[sta::sta_to_db_inst $inst] getMaster] getName] -1]
        if {$master eq ""} continue
        dict set slew_fixed [sta::get_full_name $inst] 1
        swap $inst $master
        lappend swaps [list [[sta::sta_to_db_inst $inst] getName] $master]
    }
    if {![dict size $done]} break
}
puts "qcc ECO: [expr {[llength $swaps] - $before_slew}] flavour swaps for slew, [llength [slew_violators]] pins still over 300 ps"
set_max_transition 320 [current_design]
puts "qcc ECO: [llength [slew_violators]] pins over the 320 ps limit after the slew swaps"

# Each path is repaired to 2 ps of setup or 1 ps of hold, as the extracted wires here
# are sign-off's own.
# Hold is repaired at SS as well as at FF: the clock skew grows at SS faster than a
# port's input buffer, and run 15's one sign-off miss was hold at SS.
# An endpoint whose path has no cell left to swap is set aside, and the round goes on with
# the next failing endpoint. Run 18 stopped at a port input at -16.4 ps that no swap could
# mend, and left three macro inputs failing hold at FF behind it.
# A hold swap takes only a cell with 30 ps of setup slack, yet in run 19 the hold rounds
# took setup from +6.4 to -2.7 ps. Setup is therefore repaired once more at the end, by
# cells that keep 10 ps of hold slack.
foreach {check corner step target limit guard} {
    max slow -1 2e-12 300 none
    min fast 1 1e-12 300 setup
    min slow 1 1e-12 300 setup
    max slow -1 2e-12 300 hold
} {
    set tried [dict create]
    set unfixable [dict create]
    for {set round 0} {$round < $limit} {incr round} {
        set path ""
        foreach candidate [find_timing_paths -path_delay $check -scenes $corner -sort_by_slack \
                -group_path_count 200 -endpoint_path_count 1] {
            if {[$candidate slack] >= $target} break
            if {[dict exists $unfixable [sta::get_full_name [$candidate pin]]]} continue
            set path $candidate
            break
        }
        if {$path eq ""} break
        set choice ""
        foreach inst [path_cells $path] {
            set name [sta::get_full_name $inst]
            if {[dict exists $tried $name]} continue
            if {$check eq "min" && [dict exists $slew_fixed $name]} continue
            set master [flavour [[[sta::sta_to_db_inst $inst] getMaster] getName] $step]
            if {$master eq ""} continue
            if {$guard ne "none"} {
                set output [lindex [get_pins -of_objects [get_cells $name] -filter "direction == output"] 0]
                if {$guard eq "setup" && [get_property $output slack_max] < 30} continue
                if {$guard eq "hold" && [get_property $output slack_min] < 10} continue
            }
            set choice [list $inst $master]
            break
        }
        if {$choice eq ""} {
            dict set unfixable [sta::get_full_name [$path pin]] 1
            continue
        }
        lassign $choice inst master
        dict set tried $name 1
        swap $inst $master
        lappend swaps [list [[sta::sta_to_db_inst $inst] getName] $master]
    }
    puts "qcc ECO: $check at $corner, [dict size $unfixable] endpoints with no cell left to swap\
        ([lrange [dict keys $unfixable] 0 9])"
}
puts "qcc ECO: [llength $swaps] flavour swaps"

# The extraction above drops the router's patch wires from the session's database, and a
# database written from it broke V1 enclosure and M2 and M3 corner spacing in thousands
# of places. The swaps go onto a fresh copy of the routed database instead.
set routed [odb::dbDatabase_create]
odb::read_db $routed $build/$eco_input
set routed_block [[$routed getChip] getBlock]
foreach swap $swaps {
    lassign $swap name master
    set target [$routed_block findInst $name]
    if {$target eq "NULL"} { error "qcc ECO: no instance $name in $eco_input" }
    $target swapMaster [$routed findMaster $master]
}
odb::write_db $routed $build/6_eco.odb
puts "qcc after the ECO"
report_checks -path_delay max -scenes slow -format slack_only
report_checks -path_delay min -scenes fast -format slack_only
report_checks -path_delay min -scenes slow -format slack_only
report_tns -max
report_tns -min
report_checks -path_delay max -scenes slow -group_path_count 10 -format end
report_checks -path_delay min -scenes fast -group_path_count 10 -format end
