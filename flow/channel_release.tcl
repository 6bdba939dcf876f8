# Region release

# Remove the channel and south band regions once global placement has put
# each unit in its area. Repair, clock and antenna cells join no group;
# with the regions left in place, the legalizer would push those of the
# units' nets out into the gaps.
set block [ord::get_db_block]
set released 0
foreach region [$block getRegions] {
  set name [$region getName]
  set group [$block findGroup $name]
  set members 0
  if {$group ne "NULL"} {
    set members [llength [$group getInsts]]
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
  puts "Region release: $name removed, $members cells free"
  incr released
}
if {[$block findRegion channel_units] ne "NULL" || $released < 2} {
  utl::error FLW 920 "Region release: expected the channel and south band regions, removed $released."
}
