# Street region release

# Release the street regions before legalization. They have kept each street's logic
# in its street through global placement, but repair and clock buffers join no region,
# and the legalizer would keep those out of the streets.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}
puts "place_release: street regions released"

source $::env(ACQ_FLOW_DIR)/spares.tcl
