# a table pin moved from the north edge to the south edge
set block [ord::get_db_block]
set pin [lindex [[$block findBTerm tbl_valid] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set width [$box getDX]
set height [$box getDY]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer 200000 0 [expr {200000 + $width}] $height
