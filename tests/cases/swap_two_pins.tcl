# ============================================================================
# swap_two_pins.tcl : exchange two slice pins, for the floorplan check
# ============================================================================

# Moves rx_tdata[255] and rx_tdata[254] onto each other's places, so the
# south edge leaves the committed pin order
read_db $::env(IPF_INPUT)
set block [ord::get_db_block]
set first  [lindex [[$block findBTerm {rx_tdata[255]}] getBPins] 0]
set second [lindex [[$block findBTerm {rx_tdata[254]}] getBPins] 0]
set first_box  [lindex [$first getBoxes] 0]
set second_box [lindex [$second getBoxes] 0]
set first_rect  [list [$first_box xMin] [$first_box yMin] [$first_box xMax] [$first_box yMax]]
set second_rect [list [$second_box xMin] [$second_box yMin] [$second_box xMax] [$second_box yMax]]
set layer [$first_box getTechLayer]
odb::dbBox_destroy $first_box
odb::dbBox_destroy $second_box
odb::dbBox_create $first  $layer {*}$second_rect
odb::dbBox_create $second $layer {*}$first_rect
write_db $::env(IPF_OUTPUT)
