# Scan chains stitched again by clock leaf, sourced by the clock tree stage

# Chains stitched by placement cross from one leaf net to another every few flops. Each
# crossing puts the skew of two leaves on a shift path that has only a clock-to-QN delay,
# and hold repair padded about 9,000 of them. Once the tree is built, we stitch every
# chain again leaf by leaf: the leaves are taken in a serpentine over four horizontal
# stripes of the core, the flops of each leaf one after another, and the sequence is cut
# into 16 equal chains. Only the shift paths between two leaves are then left for hold
# repair.
set chain_count 16
set stripe_count 4
set block [ord::get_db_block]
set db [ord::get_db]

proc scan_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

# clock port behind a leaf, through buffers, delay buffers and clock gates
proc leaf_domain {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver [scan_driver $net]
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} { set input [$inst findITerm A] }
        if {$input eq "NULL"} { return "" }
        set net [$input getNet]
    }
    return ""
}

proc scan_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Clock arrivals for the choice of chain ends below, taken while the timing graph still
# matches the netlist: the timer crashed when asked once the old chains were cut.
set end_mean [mean_clock_arrival core_clk slow]
set end_arrival [dict create]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set arrival [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
    if {$arrival ne "" && $arrival ne "INF"} { dict set end_arrival [$inst getName] $arrival }
}

# old stitching off
# Lockup latches go with their nets. Every SI pin and every chain tail comes loose, and
# a QN net that only fed the chain is reused below.
foreach inst [$block getInsts] {
    if {![string match scan_lockup* [$inst getName]]} continue
    set q_net [[$inst findITerm Q] getNet]
    odb::dbInst_destroy $inst
    if {$q_net ne "NULL"} { odb::dbNet_destroy $q_net }
}
for {set i 0} {$i < $chain_count} {incr i} {
    set tail [[$block findInst "scan_out${i}_buffer"] findITerm A]
    $tail disconnect
    set tails($i) $tail
    set heads($i) [$block findNet "scan_in${i}_buffered"]
    if {$heads($i) eq "NULL"} { error "scan order: no scan_in${i}_buffered net" }
}

# flops by leaf
set leaves [dict create]
set flop_count 0
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    [$inst findITerm SI] disconnect
    set leaf [[$inst findITerm CLK] getNet]
    dict lappend leaves [$leaf getName] [list $inst {*}[scan_centre $inst]]
    incr flop_count
}

set core [$block getCoreArea]
set stripe_height [expr {([$core yMax] - [$core yMin]) / double($stripe_count)}]
set stripes {}
for {set s 0} {$s < $stripe_count} {incr s} { lappend stripes {} }
dict for {name members} $leaves {
    set x 0.0
    set y 0.0
    foreach member $members {
        set x [expr {$x + [lindex $member 1]}]
        set y [expr {$y + [lindex $member 2]}]
    }
    set x [expr {$x / [llength $members]}]
    set y [expr {$y / [llength $members]}]
    set net [$block findNet $name]
    set domain [leaf_domain $net]
    if {$domain ni {core_clk reg_clk}} { error "scan order: leaf $name is clocked from '$domain'" }
    set stripe [expr {min($stripe_count - 1, int(($y - [$core yMin]) / $stripe_height))}]
    lset stripes $stripe [concat [lindex $stripes $stripe] [list [list $name $x $y $domain]]]
}

# serpentine
# Even stripes run west to east, odd ones back. Inside a leaf the flops follow the
# nearest-neighbour path from where the previous leaf ended.
set sequence {}
set last_x [$core xMin]
set last_y [$core yMin]
for {set s 0} {$s < $stripe_count} {incr s} {
    set order [lsort -real -index 1 [lindex $stripes $s]]
    if {$s % 2} { set order [lreverse $order] }
    foreach leaf $order {
        lassign $leaf name x y domain
        set remaining [dict get $leaves $name]
        while {[llength $remaining]} {
            set best 0
            set best_distance inf
            set index 0
            foreach member $remaining {
                set distance [expr {abs([lindex $member 1] - $last_x) + abs([lindex $member 2] - $last_y)}]
                if {$distance < $best_distance} {
                    set best $index
                    set best_distance $distance
                }
                incr index
            }
            set member [lindex $remaining $best]
            set remaining [lreplace $remaining $best $best]
            lappend sequence [list {*}$member $domain]
            set last_x [lindex $member 1]
            set last_y [lindex $member 2]
        }
    }
}
if {[llength $sequence] != $flop_count} { error "scan order: [llength $sequence] of $flop_count flops ordered" }

# chains from south to north along the sequence, as the ports stand on the west edge
set port_order {}
for {set i 0} {$i < $chain_count} {incr i} {
    set box [[$block findBTerm "scan_in\[$i\]"] getBBox]
    lappend port_order [list $i [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set port_order [lsort -integer -index 1 $port_order]
set share [expr {$flop_count / $chain_count}]
set extra [expr {$flop_count % $chain_count}]
set first 0
set rank 0
foreach entry $port_order {
    set length [expr {$share + ($rank < $extra)}]
    set chains([lindex $entry 0]) [lrange $sequence $first [expr {$first + $length - 1}]]
    incr first $length
    incr rank
}

# synchronizers
# A synchronizer's first stage may feed its own second stage and nothing else, so in the
# chain it goes directly ahead of that stage. Trading places with a neighbour was not
# enough: run 12 put the reg_clk reset's first stage on a leaf of its own among core_clk
# flops, and its scan output fed a lockup latch.
proc second_stage {first} {
    set net [[$first findITerm QN] getNet]
    if {$net eq "NULL"} { return "" }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "D"} { return $inst }
        if {[string match INV* $master]} {
            foreach next [[[$inst findITerm Y] getNet] getITerms] {
                if {[$next isInputSignal] && [[$next getMTerm] getName] eq "D"
                    && [string match SDFH* [[[$next getInst] getMaster] getName]]} {
                    return [$next getInst]
                }
            }
        }
    }
    return ""
}

set first_stages {}
for {set i 0} {$i < $chain_count} {incr i} {
    foreach member $chains($i) {
        if {[string match *first_stage* [[lindex $member 0] getName]]} { lappend first_stages $member }
    }
}
foreach member $first_stages {
    set first [lindex $member 0]
    set second [second_stage $first]
    if {$second eq ""} { error "scan order: no second stage found for [$first getName]" }
    for {set i 0} {$i < $chain_count} {incr i} {
        set index [lsearch -exact -index 0 $chains($i) $first]
        if {$index >= 0} { set chains($i) [lreplace $chains($i) $index $index] }
    }
    set placed 0
    for {set i 0} {$i < $chain_count} {incr i} {
        set index [lsearch -exact -index 0 $chains($i) $second]
        if {$index < 0} continue
        if {[lindex $chains($i) $index 3] ne [lindex $member 3]} {
            error "scan order: [$first getName] and [$second getName] are on different clocks"
        }
        set chains($i) [linsert $chains($i) $index $member]
        set placed 1
        break
    }
    if {!$placed} { error "scan order: second stage [$second getName] of [$first getName] is in no chain" }
    puts "qcc scan order: [$first getName] ahead of [$second getName]"
}

# chain ends
# A chain's first flop takes scan_in and its last drives scan_out, so both are port
# registers, which sign-off holds within 5% of the period (58.8 ps) of the core_clk mean
# arrival. Cut where the sequence fell, run 14 began chain 7 and ended chain 6 on flops of
# u_miss.g_evict[2], behind a clock gate whose tree came out 82.2 ps late on the routed
# wires, and began chain 9 on a flop of the lookup's gated stage-4 tree. A gated tree's
# arrival is poorly known before routing (run 12's estimate here was 41 ps off), while
# the ungated leaves are balanced by the tree builder. So each chain begins and ends on a
# flop of an ungated core_clk leaf: an end that is not on one, or whose estimated arrival
# here is more than 30 ps from the mean, gives its place to the flop of the chain nearest
# to it that is on one within 30 ps, which moves to the end. Gated trees fill stretches of
# the sequence: in run 14's tree, eight of the 32 ends had no ungated flop among the 40
# nearest in the chain. Synchronizer stages stay where the rule above put them.
proc leaf_gated {net} {
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]]} { return 0 }
        set driver [scan_driver $net]
        if {$driver eq ""} { return 1 }
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} { return 1 }
        set input [$inst findITerm A]
        if {$input eq "NULL"} { return 1 }
        set net [$input getNet]
    }
    return 1
}

set end_gated [dict create]
proc end_offset {member} {
    lassign $member inst x y domain
    if {$domain ne "core_clk"} { return "" }
    set leaf [[$inst findITerm CLK] getNet]
    if {![dict exists $::end_gated [$leaf getName]]} {
        dict set ::end_gated [$leaf getName] [leaf_gated $leaf]
    }
    if {[dict get $::end_gated [$leaf getName]]} { return "" }
    if {![dict exists $::end_arrival [$inst getName]]} { return "" }
    return [expr {abs([dict get $::end_arrival [$inst getName]] - $::end_mean)}]
}

# a first stage or a flop beside one (its second stage), in either direction of the chain
proc synchronizer_stage {chain index} {
    foreach near [list [expr {$index - 1}] $index [expr {$index + 1}]] {
        if {$near < 0 || $near >= [llength $chain]} continue
        if {[string match *first_stage* [[lindex $chain $near 0] getName]]} { return 1 }
    }
    return 0
}

# The index of the chain's new end: 0 if its end is on an ungated core_clk leaf within
# 30 ps of the mean, else the flop of the chain nearest to the end that is, or failing
# that the ungated one nearest the mean; -1 if the chain has no ungated core_clk flop.
# A first version let the tail take the flop just moved to the head (chain 11 of run 14's
# tree).
proc end_choice {chain} {
    set offset [end_offset [lindex $chain 0]]
    if {$offset ne "" && $offset <= 30 && ![synchronizer_stage $chain 0]} { return 0 }
    lassign [lindex $chain 0] end x y
    set near -1
    set near_distance inf
    set closest -1
    set closest_offset inf
    # the chain's other end, already chosen, is not a candidate
    for {set index 0} {$index < [llength $chain] - 1} {incr index} {
        if {[synchronizer_stage $chain $index]} continue
        set offset [end_offset [lindex $chain $index]]
        if {$offset eq ""} continue
        if {$offset < $closest_offset} {
            set closest $index
            set closest_offset $offset
        }
        if {$offset > 30} continue
        lassign [lindex $chain $index] inst member_x member_y
        set distance [expr {abs($member_x - $x) + abs($member_y - $y)}]
        if {$distance < $near_distance} {
            set near $index
            set near_distance $distance
        }
    }
    return [expr {$near >= 0 ? $near : $closest}]
}

set ends_moved 0
for {set i 0} {$i < $chain_count} {incr i} {
    foreach end {head tail} {
        set chain [expr {$end eq "head" ? $chains($i) : [lreverse $chains($i)]}]
        set before [[lindex $chain 0 0] getName]
        set index [end_choice $chain]
        if {$index < 0} {
            puts "qcc scan order: chain $i $end $before stays, as the chain has no flop of an ungated core_clk leaf"
            continue
        }
        if {$index > 0} {
            set member [lindex $chain $index]
            set chain [linsert [lreplace $chain $index $index] 0 $member]
            incr ends_moved
            puts [format "qcc scan order: chain %d %s %s for %s, %.1f ps from the core_clk mean, %.1f um away" \
                $i $end [[lindex $member 0] getName] $before [end_offset $member] \
                [expr {(abs([lindex $member 1] - [lindex $chain 1 1]) + abs([lindex $member 2] - [lindex $chain 1 2])) \
                / double([[ord::get_db_block] getDbUnitsPerMicron])}]]
        }
        set chains($i) [expr {$end eq "head" ? $chain : [lreverse $chain]}]
    }
}
puts "qcc scan order: $ends_moved chain ends moved onto ungated core_clk leaves"

# stitching
# As in the first stitch: SDFH passes QN on, and a low-transparent DLLx1 on the
# launching flop's clock net goes wherever a chain changes domain.
set lockup_master [$db findMaster DLLx1_ASAP7_75t_L]
set report {}
set leaf_changes 0
for {set i 0} {$i < $chain_count} {incr i} {
    set net $heads($i)
    set previous ""
    set lockups 0
    set crossings {}
    set wire 0
    foreach member $chains($i) {
        lassign $member inst x y domain
        if {$previous ne ""} {
            incr wire [expr {abs($x - [lindex $previous 1]) + abs($y - [lindex $previous 2])}]
            if {[[[lindex $previous 0] findITerm CLK] getNet] ne [[$inst findITerm CLK] getNet]} { incr leaf_changes }
        }
        if {$previous ne "" && [lindex $previous 3] ne $domain} {
            set launch [lindex $previous 0]
            set lockup [odb::dbInst_create $block $lockup_master "scan_lockup${i}_$lockups"]
            [$lockup findITerm D] connect $net
            [$lockup findITerm CLK] connect [[$launch findITerm CLK] getNet]
            set net [odb::dbNet_create $block "scan_lockup${i}_${lockups}_q"]
            [$lockup findITerm Q] connect $net
            $lockup setLocation [expr {([lindex $previous 1] + $x) / 2}] [expr {([lindex $previous 2] + $y) / 2}]
            $lockup setPlacementStatus PLACED
            lappend crossings "[lindex $previous 3]>$domain"
            incr lockups
        }
        [$inst findITerm SI] connect $net
        set net [[$inst findITerm QN] getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "[$inst getName]_QN"]
            [$inst findITerm QN] connect $net
        }
        set previous $member
    }
    $tails($i) connect $net
    set length [llength $chains($i)]
    set domains {}
    foreach domain {reg_clk core_clk} {
        lappend domains [llength [lsearch -all -index 3 $chains($i) $domain]]
    }
    lappend report [list $i $length {*}$domains [join $crossings ,] $lockups \
        [expr {round($wire / double([$block getDbUnitsPerMicron]))}] \
        [expr {$length % 2 ? "inverted" : "true"}] \
        [[lindex $chains($i) 0 0] getName] [[lindex $chains($i) end 0] getName]]
}

# QN nets that fed only the old chain and now drive nothing
foreach net [$block getNets] {
    if {[llength [$net getITerms]] != 1 || [llength [$net getBTerms]]} continue
    set iterm [lindex [$net getITerms] 0]
    if {[[$iterm getMTerm] getName] ne "QN" || ![string match SDFH* [[[$iterm getInst] getMaster] getName]]} continue
    $iterm disconnect
    odb::dbNet_destroy $net
}

# trace
# Each chain is walked from its scan_in port to its scan_out port over the new
# connections and must meet exactly the flops planned for it.
set stitched 0
for {set i 0} {$i < $chain_count} {incr i} {
    set net [[$block findBTerm "scan_in\[$i\]"] getNet]
    set walked 0
    set ends ""
    for {set step 0} {$step < 2 * $flop_count} {incr step} {
        set next ""
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set name [[$iterm getInst] getName]
            if {[[$iterm getMTerm] getName] eq "SI" || [regexp {^scan_(in|out)\d+_buffer$|^scan_lockup} $name]} {
                set next $iterm
            }
        }
        if {$next eq ""} {
            foreach bterm [$net getBTerms] { set ends [$bterm getName] }
            break
        }
        set inst [$next getInst]
        if {[[$next getMTerm] getName] eq "SI"} {
            incr walked
            set net [[$inst findITerm QN] getNet]
        } elseif {[$inst findITerm Y] ne "NULL"} {
            set net [[$inst findITerm Y] getNet]
        } else {
            set net [[$inst findITerm Q] getNet]
        }
    }
    if {$walked != [llength $chains($i)] || $ends ne "scan_out\[$i\]"} {
        error "scan order: chain $i trace met $walked flops and ended at '$ends'"
    }
    incr stitched $walked
}
if {$stitched != $flop_count} { error "scan order: chains hold $stitched of $flop_count scan flops" }

# chain report
set lengths [lmap row $report {lindex $row 1}]
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
set channel [open $::env(FLOW_BUILD)/reports/5_cts_chains.rpt w]
puts $channel [format "%-5s %6s %7s %8s %-17s %7s %7s %-8s %-44s %s" \
    chain length reg_clk core_clk crossings lockups wire_um scan_out first last]
foreach row $report {
    lassign $row i length reg core crossings lockups wire parity head tail
    if {$crossings eq ""} { set crossings - }
    puts $channel [format "%-5d %6d %7d %8d %-17s %7d %7d %-8s %-44s %s" \
        $i $length $reg $core $crossings $lockups $wire $parity $head $tail]
}
puts $channel ""
puts $channel "scan flops $flop_count in $chain_count chains by clock leaf, lengths $shortest to $longest,\
    $leaf_changes changes of leaf net along the chains"
close $channel
puts "qcc scan order: chains of $shortest to $longest flops, [dict size $leaves] leaves, $leaf_changes leaf changes"
