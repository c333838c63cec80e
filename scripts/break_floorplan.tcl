# Broken floorplan for the check's own test
read_db $::env(PLACED_ODB)
set block [ord::get_db_block]

# Turn A0 to face away from its channel
foreach inst [$block getInsts] {
    if {[string match A0* [$inst getName]] && [[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
        $inst setOrient R0
        $inst setPlacementStatus FIRM
    }
}

# Move an input stream pin to the east edge
set die [$block getDieArea]
set pin [lindex [[$block findBTerm s_axis_tvalid] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set width [expr {[$box xMax] - [$box xMin]}]
set layer [$box getTechLayer]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer [expr {[$die xMax] - $width}] [$box yMin] [$die xMax] [$box yMax]

write_db $::env(BROKEN_ODB)
