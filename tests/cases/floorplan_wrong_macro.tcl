read_db $::env(FLOW_BUILD)/4_place.odb

# B1 FACING WEST, 3 UM BELOW THE NORTH EDGE
set bank [[ord::get_db_block] findInst u_store.u_bank1.u_macro]
set box [$bank getBBox]
$bank setPlacementStatus PLACED
$bank setOrient R0
$bank setLocation [$box xMin] [expr {[$box yMin] - 3000}]

file mkdir $::env(FLOW_BUILD)/tests
write_db $::env(FLOW_BUILD)/tests/floorplan_wrong_macro.odb
