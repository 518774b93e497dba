# The core raised until the starting utilization is 53%, the target, from the scan stage's
# database as the floorplan check measures it. The utilization item must then pass.
set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]

set scan_db [odb::dbDatabase_create]
odb::read_db $scan_db $::env(FLOW_BUILD)/2_scan.odb
set scan_area 0.0
foreach inst [[[$scan_db getChip] getBlock] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_WELLTAP"} continue
    set scan_area [expr {$scan_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

set height [expr {$scan_area / 0.53 / ([$core dx] / double($dbu))}]
$block setCoreArea [odb::new_Rect [$core xMin] [$core yMin] [$core xMax] \
    [expr {[$core yMin] + round($height * $dbu)}]]
