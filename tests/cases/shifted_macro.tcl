# Way 1 moved 12 nm north of its placed position, which takes its pins off the M4 tracks.
# The floorplan check must fail on this database.
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match "u_way1?u_ram" [$inst getName]]} {
        lassign [$inst getLocation] x y
        $inst setPlacementStatus PLACED
        $inst setLocation $x [expr {$y + 12}]
        $inst setPlacementStatus FIRM
    }
}
