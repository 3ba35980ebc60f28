read_db $::env(INPUT)
set block [ord::get_db_block]

# out_valid moved 20 um north of the south edge, into the die.
set bterm [$block findBTerm out_valid]
set old [lindex [$bterm getBPins] 0]
set box [lindex [$old getBoxes] 0]
set layer [$box getTechLayer]
set x_min [$box xMin]
set x_max [$box xMax]
set height [$box getDY]
odb::dbBPin_destroy $old
set pin [odb::dbBPin_create $bterm]
odb::dbBox_create $pin $layer $x_min 20000 $x_max [expr {20000 + $height}]
$pin setPlacementStatus FIRM

# cfg_bank left without a pin shape.
odb::dbBPin_destroy [lindex [[$block findBTerm cfg_bank] getBPins] 0]

write_db $::env(OUTPUT)
