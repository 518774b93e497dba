# The core made 20 um taller, as a die sized for a lower utilization would be. The floorplan
# check must fail on this database.
set block [ord::get_db_block]
set core [$block getCoreArea]
$block setCoreArea [odb::new_Rect [$core xMin] [$core yMin] [$core xMax] \
    [expr {[$core yMax] + 20 * [$block getDbUnitsPerMicron]}]]
