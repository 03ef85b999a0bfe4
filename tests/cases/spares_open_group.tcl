read_db $::env(FLOW_BUILD)/4_place.odb
set block [ord::get_db_block]

# GROUP 0 WITHOUT ITS FIRST NAND2, GROUP 1'S AOI22 ON THE LOW TIE OF GROUP 0, GROUP 2'S BUFFER OFF VSS
foreach name {spare_0_low spare_1_low} {
  [$block findNet $name] setDoNotTouch 0
}
set nand [$block findInst spare_0_nand_0]
$nand setDoNotTouch 0
odb::dbInst_destroy $nand
set aoi [$block findInst spare_1_aoi]
$aoi setDoNotTouch 0
[$aoi findITerm A1] disconnect
[$aoi findITerm A1] connect [$block findNet spare_0_low]
set buffer [$block findInst spare_2_buf]
$buffer setDoNotTouch 0
[$buffer findITerm VSS] disconnect

file mkdir $::env(FLOW_BUILD)/tests
write_db $::env(FLOW_BUILD)/tests/spares_open_group.odb
