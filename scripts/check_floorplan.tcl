# Floorplan and scan targets of qcc, held on a placed database

set build $::env(FLOW_BUILD)
read_db $build/$::env(FLOW_DB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

# starting area
# Standard cells and macros on the scan stage's database, before the flow adds any cell,
# taps aside. A test case that resizes the core reads it too.
proc starting_area {build} {
    set start [odb::dbDatabase_create]
    odb::read_db $start $build/2_scan.odb
    set block [[$start getChip] getBlock]
    set dbu [$block getDbUnitsPerMicron]
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] eq "CORE_WELLTAP"} continue
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
    return $area
}

# Test cases edit the loaded database before the checks, for example to shift a macro.
if {[info exists ::env(FLOW_CASE)]} {
    foreach case $::env(FLOW_CASE) {
        source $case
    }
}

set failures 0
proc result {ok message} {
    global failures
    if {$ok} {
        puts "ok    $message"
    } else {
        puts "FAIL  $message"
        incr failures
    }
}

proc microns {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# The routed database holds some 475,000 instances with fill, so the macros are found once.
proc macros {block} {
    global macro_list
    if {![info exists macro_list]} {
        set macro_list {}
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] isBlock]} { lappend macro_list $inst }
        }
    }
    return $macro_list
}

proc unit_of {inst} {
    return [lindex [split [$inst getName] "./"] 0]
}

proc bounds {box} {
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# targets
set utilization_target 53.0
set utilization_tolerance 1.0
set keepout_x 2.16
set keepout_y 1.08
set orientations {
    u_way2 MY  u_way0 MY  u_tag R0  u_cpl R0
    u_way1 R0  u_way3 R0  u_desc1 R0  u_desc0 R0
}
set sides {
    top    {fe_* ntf_* axil_* core_clk core_rst_n reg_clk reg_rst_n}
    bottom {dma_*}
    left   {scan_en test_mode scan_in* scan_out* tck trst_n tms tdi tdo}
}
set top_signal_layer M7
set slvt_limit 32.0

set die [$block getDieArea]
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]

# starting utilization
set utilization [expr {100 * [starting_area $build] / $core_area}]
result [expr {abs($utilization - $utilization_target) <= $utilization_tolerance}] \
    [format "starting utilization %.1f%% (target %.0f%% within %.0f%%)" $utilization \
        $utilization_target $utilization_tolerance]

set placed_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set placed_area [expr {$placed_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
puts [format "      placed utilization %.1f%% with taps, die %.2f x %.2f um" \
    [expr {100 * $placed_area / $core_area}] [microns [$die dx]] [microns [$die dy]]]
result [expr {abs(double([$die dx]) / [$die dy] - 4.0) < 0.01}] \
    [format "outline %.3f:1" [expr {double([$die dx]) / [$die dy]}]]

# macros
set found_units {}
foreach inst [macros $block] {
    set name [$inst getName]
    set unit [unit_of $inst]
    lappend found_units $unit
    set box [$inst getBBox]

    result [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] "$name is fixed"
    result [expr {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] && [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]}] \
        "$name lies inside the core"
    foreach other [macros $block] {
        if {$other ne $inst && [overlaps [bounds $box] [bounds [$other getBBox]]]} {
            result 0 "$name overlaps [$other getName]"
        }
    }

    if {![dict exists $orientations $unit]} {
        result 0 "$name is not a planned macro"
        continue
    }
    result [expr {[$inst getOrient] eq [dict get $orientations $unit]}] \
        "$name orientation [$inst getOrient] (planned [dict get $orientations $unit])"

    # keep-out
    # No row reaches into the keep-out, so legal placement leaves it empty. Cells are not
    # looked at because a global placement may still overlap macros.
    set reach_x [expr {round($keepout_x * $dbu)}]
    set reach_y [expr {round($keepout_y * $dbu)}]
    set keepout [list [expr {[$box xMin] - $reach_x}] [expr {[$box yMin] - $reach_y}] \
        [expr {[$box xMax] + $reach_x}] [expr {[$box yMax] + $reach_y}]]
    set intruders 0
    foreach row [$block getRows] {
        if {[overlaps $keepout [bounds [$row getBBox]]]} { incr intruders }
    }
    result [expr {$intruders == 0}] "$name keep-out of $keepout_x by $keepout_y um is free of rows ($intruders inside)"

    # pins on M4 tracks, on the pin edge
    # Standing macros have their pins on the west edge in R0 and on the east edge in MY,
    # reached by M4 wires along their tracks.
    set grid [$block findTrackGrid [$tech findLayer M4]]
    lassign [$grid getGridPatternY 0] origin count pitch
    set off_track 0
    set off_edge 0
    set pin_edge [expr {[$inst getOrient] eq "MY" ? [$box xMax] : [$box xMin]}]
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
        set pin [$iterm getBBox]
        if {(([$pin yMin] + [$pin yMax]) / 2 - $origin) % $pitch != 0} { incr off_track }
        if {[$pin xMin] != $pin_edge && [$pin xMax] != $pin_edge} { incr off_edge }
    }
    result [expr {$off_track == 0}] "$name signal pins on M4 tracks ($off_track off)"
    result [expr {$off_edge == 0}] "$name signal pins on its [expr {[$inst getOrient] eq "MY" ? "east" : "west"}] edge ($off_edge elsewhere)"
}
foreach unit [dict keys $orientations] {
    result [expr {$unit in $found_units}] "$unit is placed"
}

# way read data
# Each way's pin edge, and with it its read data, faces the lookup channel around the
# tag macro.
proc unit_macro {block unit} {
    foreach inst [macros $block] {
        if {[unit_of $inst] eq $unit} { return $inst }
    }
    return ""
}
foreach {way centre_unit} {u_way0 u_tag u_way1 u_tag u_way2 u_tag u_way3 u_tag} {
    set inst [unit_macro $block $way]
    set centre [unit_macro $block $centre_unit]
    if {$inst eq "" || $centre eq ""} continue
    set centre_x [expr {([[$centre getBBox] xMin] + [[$centre getBBox] xMax]) / 2.0}]
    set way_x [expr {([[$inst getBBox] xMin] + [[$inst getBBox] xMax]) / 2.0}]
    set sum 0.0
    set farthest 0.0
    for {set bit 0} {$bit < 128} {incr bit} {
        set pin [[$inst findITerm "rd_out\[$bit\]"] getBBox]
        set x [expr {([$pin xMin] + [$pin xMax]) / 2.0}]
        set sum [expr {$sum + $x}]
        set farthest [expr {max($farthest, abs($x - $centre_x))}]
    }
    set read_x [expr {$sum / 128}]
    result [expr {abs($read_x - $centre_x) < abs($way_x - $centre_x)}] \
        [format "%s read data faces %s, farthest bit %.1f um from its centre" $way $centre_unit [microns $farthest]]
}

# pins
set die_edges [dict create top [$die yMax] bottom [$die yMin] left [$die xMin] right [$die xMax]]
set misplaced {}
set unplanned {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    set side ""
    dict for {edge patterns} $sides {
        foreach pattern $patterns {
            if {[string match $pattern $name]} { set side $edge; break }
        }
        if {$side ne ""} break
    }
    if {$side eq ""} {
        lappend unplanned $name
        continue
    }
    set box [$bterm getBBox]
    set edge [dict get $die_edges $side]
    set on_side [expr {
        ($side eq "top" && [$box yMax] == $edge) ||
        ($side eq "bottom" && [$box yMin] == $edge) ||
        ($side eq "left" && [$box xMin] == $edge)}]
    set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getRoutingLevel]
    if {!$on_side || $layer > [[$tech findLayer $top_signal_layer] getRoutingLevel]} {
        lappend misplaced $name
    }
}
result [expr {[llength $unplanned] == 0}] "every port has a planned side ([llength $unplanned] without: [lrange $unplanned 0 4])"
result [expr {[llength $misplaced] == 0}] "ports on their planned sides and layers ([llength $misplaced] off: [lrange $misplaced 0 4])"

# routing layers
set top_level [[$tech findLayer $top_signal_layer] getRoutingLevel]
set max_level [$block getMaxRoutingLayer]
result [expr {$max_level > 0 && $max_level <= $top_level}] "signal routing stops at $top_signal_layer (set to level $max_level)"
# The routed wires themselves are held to the top layer by the sign-off routing check.

# threshold mix
# Fill and decaps are left out, as in check_vt.tcl: the routed database holds some
# 360,000 of them, and the SLVT fill among them would be counted.
set counted 0
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
    incr counted
    if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
}
set share [expr {100.0 * $slvt / $counted}]
result [expr {$share <= $slvt_limit}] [format "SLVT %.1f%% of %d cells (at most %.0f%%)" $share $counted $slvt_limit]

# supplies
set unpowered 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} { incr unpowered }
    }
}
result [expr {$unpowered == 0}] "every supply pin is on a supply net ($unpowered open)"

# scan flops
# Every flop on core_clk or reg_clk is a scan flop whose enable comes from scan_en.
proc source_port {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm; break }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set input ""
        foreach pin {CLK A} {
            if {[$inst findITerm $pin] ne "NULL"} { set input [$inst findITerm $pin]; break }
        }
        if {$input eq ""} { return "" }
        set net [$input getNet]
    }
    return ""
}
set plain 0
set scan 0
set loose_enable 0
set stitched 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(DFF[HL]QN|SDF[HL])x} $master]} continue
    set domain [source_port [[$inst findITerm CLK] getNet]]
    if {$domain ni {core_clk reg_clk}} continue
    if {[string match DFF* $master]} {
        incr plain
        continue
    }
    incr scan
    if {[source_port [[$inst findITerm SE] getNet]] ne "scan_en"} { incr loose_enable }
    if {[[$inst findITerm SI] getNet] ne "NULL"} { incr stitched }
}
result [expr {$plain == 0 && $scan > 0}] "core and register flops are scan flops ($scan scan, $plain plain)"
result [expr {$loose_enable == 0}] "scan enables come from scan_en ($loose_enable elsewhere)"
puts "      scan chains ($stitched scan inputs connected) are traced by scripts/check_chains.tcl"

puts "check_floorplan: $failures failed"
if {$failures} {
    exit 1
}
