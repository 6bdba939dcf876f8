# Channel release

# Remove the channel region once global placement has kept the survivor and
# history units in the channel and everything else out. Repair, clock and
# antenna cells join no group; with the region left in place, the legalizer
# would push those of the channel's nets out into the gaps.
set block [ord::get_db_block]
set region [$block findRegion channel_units]
if {$region eq "NULL"} {
  utl::error FLW 920 "Channel release: no channel region in the placed design."
}
set group [$block findGroup channel_units]
set members [llength [$group getInsts]]
odb::dbGroup_destroy $group
odb::dbRegion_destroy $region
puts "Channel release: region removed, $members cells free"
