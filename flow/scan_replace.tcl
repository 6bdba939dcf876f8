# Scan flop replacement

set block [ord::get_db_block]
set db [ord::get_db]

# Find the scan enable
set scan_enable_port [$block findBTerm scan_en]
if { $scan_enable_port == "NULL" } {
  error "scan_replace: the design has no scan_en port"
}
set scan_enable_net [$scan_enable_port getNet]
if { $scan_enable_net == "NULL" } {
  set scan_enable_net [odb::dbNet_create $block scan_en]
  $scan_enable_port connect $scan_enable_net
}

# Swap each flop for its scan twin
# The new flop keeps the old name and connections. SCE goes to scan_en, and
# SCD loops back from the flop's own Q until the chains are stitched after
# placement, so that no net crosses the die before the order is known.
set flop_pattern {^sky130_fd_sc_hd__(e?df(?:rtp|rtn|rbp|stp|sbp|xtp|xbp|bbp|bbn))_([0-9]+)$}
set swapped [dict create]
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { ![regexp $flop_pattern $master_name -> kind size] } {
    continue
  }
  set scan_name "sky130_fd_sc_hd__s${kind}_$size"
  set scan_master [$db findMaster $scan_name]
  if { $scan_master == "NULL" } {
    error "scan_replace: $master_name has no scan twin $scan_name"
  }

  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" } {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  set placed [$inst isPlaced]
  set status [$inst getPlacementStatus]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set group [$inst getGroup]

  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  if { $group != "NULL" } {
    $group addInst $scan_inst
  }
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  if { $placed } {
    $scan_inst setOrient $orient
    $scan_inst setLocation {*}$location
    $scan_inst setPlacementStatus $status
  }

  set q_pin [$scan_inst findITerm Q]
  set q_net [$q_pin getNet]
  if { $q_net == "NULL" } {
    set q_net [odb::dbNet_create $block "${name}_scan_q"]
    $q_pin connect $q_net
  }
  [$scan_inst findITerm SCD] connect $q_net
  [$scan_inst findITerm SCE] connect $scan_enable_net

  dict incr swapped $master_name
}

# Report the swap
set total 0
dict for {master_name count} $swapped {
  puts "scan_replace: $count x $master_name"
  incr total $count
}
if { $total == 0 } {
  error "scan_replace: no flop found to swap"
}
puts "scan_replace: $total flops now scan flops, SCE on [$scan_enable_net getName]"
