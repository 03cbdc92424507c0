# Spoiled copy of the placed block
source flow/open.tcl

# Read the placed block
# The copy gets two faults that check_floorplan must reject: bank 0 faces the core edge, and est_valid sits on the west edge.
read_views
read_db $build_dir/placed.odb
set block [ord::get_db_block]

# Turn bank 0
foreach inst [$block getInsts] {
    if {[string match *bank_0* [$inst getName]] && [[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
        $inst setOrient R0
        $inst setPlacementStatus FIRM
        puts "spoil: [$inst getName] turned to [$inst getOrient]"
    }
}

# Move est_valid to the west edge
set bterm [$block findBTerm est_valid]
set old [lindex [$bterm getBPins] 0]
set box [lindex [$old getBoxes] 0]
set layer [$box getTechLayer]
set width [expr {[$box xMax] - [$box xMin]}]
set height [expr {[$box yMax] - [$box yMin]}]
odb::dbBPin_destroy $old
set pin [odb::dbBPin_create $bterm]
odb::dbBox_create $pin $layer 0 [$box yMin] $width [expr {[$box yMin] + $height}]
$pin setPlacementStatus PLACED
puts "spoil: est_valid moved to the west edge"

write_db $build_dir/spoiled.odb
puts "spoil: wrote $build_dir/spoiled.odb"
