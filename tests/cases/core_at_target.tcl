# The core raised until the starting utilization is 53%, the target, as the floorplan check
# measures it. The utilization item must then pass.
set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]

set height [expr {[starting_area $::env(FLOW_BUILD)] / 0.53 / ([$core dx] / double($dbu))}]
$block setCoreArea [odb::new_Rect [$core xMin] [$core yMin] [$core xMax] \
    [expr {[$core yMin] + round($height * $dbu)}]]
