# qcc floorplan: outline, macro rows, pins and taps

set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(FLOW_BUILD)

# views and netlist
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $::env(FLOW_VT) {
    read_lef $platform/lef/asap7sc7p5t_28_[string map {SLVT SL LVT L RVT R} $vt]_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram7_256x32 fakeram7_128x64} {
    read_lef $platform/lef/$macro.lef
}
source [file join [file dirname [info script]] libraries.tcl]
read_verilog $build/1_synth.v
link_design qcc

set db [ord::get_db]
set block [ord::get_db_block]
set tech [$db getTech]
set dbu [$block getDbUnitsPerMicron]

# starting area
# Flops are counted at the size of their scan twins, which replace them before placement.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regsub {^DFFHQN} [$master getName] SDFH twin_name]} {
        set master [$db findMaster $twin_name]
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# outline
# The die is a 4:1 rectangle and the core sits one margin inside it, so the die height h
# solves (4h - 2m)(h - 2m) = core area. The core height is then rounded down to whole
# rows, so the starting utilization never falls below the target.
# The outline was fixed at the RTL freeze, so later RTL changes must fit inside it: the rows
# stop where the die would pass the outline goal of 34,500 um2 (335 rows). The fixes after
# release 1.3 added 2.4% of cell and macro area, which raises the starting utilization of
# that outline from 53.9% to 55.2%.
set utilization 0.537
set outline_goal 34500.0
set margin 1.08
set row_height 0.27
set core_target [expr {($cell_area + $macro_area) / $utilization}]
set die_height [expr {(10 * $margin + sqrt(100 * $margin ** 2 - 16 * (4 * $margin ** 2 - $core_target))) / 8}]
set rows [expr {int(($die_height - 2 * $margin) / $row_height)}]
set outline_rows [expr {int((sqrt($outline_goal / 4) - 2 * $margin) / $row_height)}]
if {$rows > $outline_rows} {
    set rows $outline_rows
}
set die_height [expr {$rows * $row_height + 2 * $margin}]
set die_width [expr {4 * $die_height}]
set core_left $margin
set core_right [expr {$die_width - $margin}]
set core_bottom $margin
set core_top [expr {$die_height - $margin}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_left $core_bottom $core_right $core_top]
source $platform/openRoad/make_tracks.tcl

set core_area [expr {($core_right - $core_left) * ($core_top - $core_bottom)}]
puts [format "qcc outline: cells %.0f um2, macros %.0f um2, die %.2f x %.2f um, core utilization %.1f%%" \
    $cell_area $macro_area $die_width $die_height [expr {100 * ($cell_area + $macro_area) / $core_area}]]

# macro columns
# The core is 90.18 um tall, so every macro stands upright with its M4 pins on a
# vertical edge, reached by M4 wires in their preferred direction. Rotated macros cannot
# be reached: their pins are 24 nm squares on M4 inside a full-macro M4 obstruction, and
# the only via to them (VIA45) has an M4 enclosure 46 nm long along the edge, so every
# access point overlaps the obstruction (router message DRT-0073 on every rotated orientation).
#
# West to east: register, test and reset logic; ways 2 and 0 with their pins facing east;
# the lookup channel with the tag macro at its foot and the completion macro at its head;
# ways 1 and 3 with their pins facing west; the miss, write-back, notification and
# prefetch logic; descriptor banks 1 and 0 with their pins facing west. Ways 2 and 3 and
# descriptor bank 0 stand behind another macro, two keep-outs from its back, and reach the
# logic over it on M5 to M7. Read data leaves a way over the lowest 37 um of its pin edge.
set keepout_x 2.16
set keepout_y 1.08
set macro_gap [expr {2 * $keepout_x}]
set edge_strip 5.0

proc find_macro {unit} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match "${unit}?u_ram" [$inst getName]]} {
            return $inst
        }
    }
    error "no macro for $unit"
}

proc macro_width {unit} {
    return [expr {double([[[find_macro $unit] getMaster] getWidth]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc macro_height {unit} {
    return [expr {double([[[find_macro $unit] getMaster] getHeight]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

set way_width [macro_width u_way0]
set way_height [macro_height u_way0]
if {$way_height + 2 * $keepout_y > $core_top - $core_bottom} {
    error [format "a standing 256x128 macro needs a core of %.2f um, not %.2f" \
        [expr {$way_height + 2 * $keepout_y}] [expr {$core_top - $core_bottom}]]
}

# x positions
# The west logic takes 20 um. The lookup channel is as wide as the three logic areas allow
# after the macros, at 40% of the core width between the way columns.
set west_width 20.0
set way2_left [expr {$core_left + $west_width}]
set way0_left [expr {$way2_left + $way_width + $macro_gap}]
set desc0_left [expr {$core_right - [macro_width u_desc0]}]
set desc1_left [expr {$desc0_left - $macro_gap - [macro_width u_desc1]}]
set logic_width [expr {$desc1_left - ($way0_left + $way_width) - 2 * $way_width - $macro_gap}]
set channel_width [expr {0.4 * $logic_width}]
set way1_left [expr {$way0_left + $way_width + $channel_width}]
set way3_left [expr {$way1_left + $way_width + $macro_gap}]
set centre [expr {($way0_left + $way_width + $way1_left) / 2}]
set tag_left [expr {$centre - [macro_width u_tag] / 2}]
set cpl_left [expr {$centre - [macro_width u_cpl] / 2}]

# y positions
# A macro's origin goes on the 48 nm grid, which puts every pin centre on an M4 track
# (pins at 60 nm plus multiples of 288 nm, tracks at 12 nm plus multiples of 48 nm).
set m4_grid [$block findTrackGrid [$tech findLayer M4]]
set m4_origin [expr {double([lindex [$m4_grid getGridPatternY 0] 0]) / $dbu}]
set m4_pitch [expr {double([lindex [$m4_grid getGridPatternY 0] 2]) / $dbu}]
proc snap_to_m4 {y} {
    global m4_pitch
    return [expr {round($y / $m4_pitch) * $m4_pitch}]
}
set way_bottom [snap_to_m4 [expr {($core_bottom + $core_top - $way_height) / 2}]]
set tag_bottom [snap_to_m4 $edge_strip]
set cpl_bottom [snap_to_m4 [expr {$die_height - $edge_strip - [macro_height u_cpl]}]]

set placements [list \
    u_way2  $way2_left  $way_bottom MY \
    u_way0  $way0_left  $way_bottom MY \
    u_tag   $tag_left   $tag_bottom R0 \
    u_cpl   $cpl_left   $cpl_bottom R0 \
    u_way1  $way1_left  $way_bottom R0 \
    u_way3  $way3_left  $way_bottom R0 \
    u_desc1 $desc1_left $way_bottom R0 \
    u_desc0 $desc0_left $way_bottom R0]

# Every signal pin centre must sit on an M4 track; the placement is checked pin by pin.
proc pins_off_track {inst} {
    global m4_origin m4_pitch dbu
    set origin [expr {round($m4_origin * $dbu)}]
    set pitch [expr {round($m4_pitch * $dbu)}]
    set off 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
        set box [$iterm getBBox]
        if {(([$box yMin] + [$box yMax]) / 2 - $origin) % $pitch != 0} { incr off }
    }
    return $off
}

foreach {unit left bottom orientation} $placements {
    set inst [find_macro $unit]
    $inst setOrient $orientation
    $inst setLocation [expr {round($left * $dbu)}] [expr {round($bottom * $dbu)}]
    $inst setPlacementStatus FIRM
    if {[pins_off_track $inst] != 0} {
        error "[$inst getName] has [pins_off_track $inst] pins off the M4 tracks in $orientation"
    }
}

# keep-outs and taps
# Rows are cut a keep-out away from every macro and endcaps close them, so no cell is placed
# within the keep-out. Taps every 25 um keep each cell inside the kit's 30 um well-tap distance.
set primary [string map {SLVT SL LVT L RVT R} [lindex $::env(FLOW_VT) 0]]
tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_$primary \
    -endcap_master TAPCELL_ASAP7_75t_$primary \
    -halo_width_x $keepout_x \
    -halo_width_y $keepout_y

# pins
# North: registers over the west logic, front-end requests and responses over ways 2 and
# 0 and the west half of the lookup channel, clocks and resets at its centre, completions
# and notifications over its east half and ways 1 and 3, and descriptors over the prefetch
# logic. South: the context port under the west ways and channel, used writes under the
# east half and descriptor reads under the prefetch logic. West: scan and TAP.
proc ports {args} {
    set names {}
    foreach pattern $args {
        foreach port [get_ports $pattern] {
            lappend names [get_name $port]
        }
    }
    return [lsort -dictionary $names]
}

proc edge_region {side from to} {
    return [format "%s:%.2f-%.2f" $side $from $to]
}

set way3_right [expr {$way3_left + $way_width}]

set_io_pin_constraint -group -order -pin_names [ports axil_*] \
    -region [edge_region top $core_left $way2_left]
set_io_pin_constraint -group -order -pin_names [ports fe_req_* fe_rsp_*] \
    -region [edge_region top $way2_left [expr {$centre - 6}]]
set_io_pin_constraint -group -order -pin_names {core_clk core_rst_n reg_clk reg_rst_n} \
    -region [edge_region top [expr {$centre - 6}] [expr {$centre + 6}]]
set_io_pin_constraint -group -order -pin_names [ports fe_cpl_* ntf_*] \
    -region [edge_region top [expr {$centre + 6}] $way3_right]
set_io_pin_constraint -group -order -pin_names [ports fe_desc_*] \
    -region [edge_region top $way3_right $core_right]

set_io_pin_constraint -group -order -pin_names [ports dma_ctx_*] \
    -region [edge_region bottom $way2_left $centre]
set_io_pin_constraint -group -order -pin_names [ports dma_wb_*] \
    -region [edge_region bottom $centre $way3_right]
set_io_pin_constraint -group -order -pin_names [ports dma_pf_*] \
    -region [edge_region bottom $way3_right $core_right]

set_io_pin_constraint -group -order -pin_names [ports scan_en test_mode scan_in* scan_out* tck trst_n tms tdi tdo] \
    -region left:*

place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2 -min_distance 2 -min_distance_in_tracks

write_db $build/2_floorplan.odb
