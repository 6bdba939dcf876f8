# Cpmd floorplan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set grid [expr {[[ord::get_db_tech] getManufacturingGrid] / double($dbu)}]
set site [[lindex [$block getRows] 0] getSite]
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]
set margin $::env(CORE_MARGIN)

# Measure standard cells and macros
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "Floorplan: standard cells %.0f um2, %d macros %.0f um2" \
  $cell_area [llength $macros] $macro_area]
if {[llength $macros] != 8} {
  utl::error FLW 901 "Expected 8 SRAM macros, found [llength $macros]."
}

# Size the core from the utilization and the aspect ratio
set core_area [expr {($cell_area + $macro_area) * 100.0 / $::env(CORE_UTILIZATION)}]
set core_height [expr {sqrt($core_area * $::env(CORE_ASPECT_RATIO))}]
set core_lx [expr {ceil($margin / $site_width) * $site_width}]
set core_ly [expr {ceil($margin / $row_height) * $row_height}]

# Global routing cells are 6.9 um tall, and the SRAMs' pins route with the
# top edge 0.8 um above a cell boundary. Take the row count, within one of
# the target, that puts such an edge less than a row below the north edge,
# so that the top row stays flush, and set the width to keep the utilization.
set gcell 6.9
set gcell_offset 0.8
set target_rows [expr {round($core_height / $row_height)}]
foreach step {0 -1 1} {
  set core_uy [expr {$core_ly + ($target_rows + $step) * $row_height}]
  set north_gap [expr {fmod($core_uy - $gcell_offset, $gcell)}]
  if {$north_gap < $row_height} {
    break
  }
}
set north_gap [expr {round($north_gap / $grid) * $grid}]
set core_width [expr {$core_area / ($core_uy - $core_ly)}]
set core_ux [expr {$core_lx + round($core_width / $site_width) * $site_width}]
set die_ux [expr {$core_ux + $margin}]
set die_uy [expr {$core_uy + $margin}]

initialize_floorplan -die_area [list 0 0 $die_ux $die_uy] \
  -core_area [list $core_lx $core_ly $core_ux $core_uy] \
  -site [$site getName]
source $::env(PLATFORM_DIR)/make_tracks.tcl
puts [format "Floorplan: core %.2f x %.2f um, aspect %.3f, utilization %.1f%%" \
  [expr {$core_ux - $core_lx}] [expr {$core_uy - $core_ly}] \
  [expr {($core_ux - $core_lx) / ($core_uy - $core_ly)}] \
  [expr {100.0 * ($cell_area + $macro_area) / (($core_ux - $core_lx) * ($core_uy - $core_ly))}]]

# Find the macros by name
proc find_macro {macros name} {
  set found {}
  foreach inst $macros {
    if {[regexp "(^|\[./\])${name}(\[./\]|\$)" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 902 "Macro $name matches [llength $found] instances."
  }
  return [lindex $found 0]
}
set columns [list \
  [list u_snapshot_ram u_quality_ram] \
  [list u_ring_ram_0 u_ring_ram_1] \
  [list u_ring_ram_2 u_ring_ram_3] \
  [list u_ring_ram_4 u_ring_ram_5]]

# Place the columns from the west with the minimum gap before each
set master [[lindex $macros 0] getMaster]
set macro_width [expr {[$master getWidth] / double($dbu)}]
set macro_height [expr {[$master getHeight] / double($dbu)}]
set gap [expr {ceil($::env(MACRO_GAP) / $site_width) * $site_width}]
if {$core_lx + 4 * ($gap + $macro_width) > $core_ux} {
  utl::error FLW 903 "Four macro columns with $gap um gaps do not fit the core."
}

# Put the lower row's top edge on the routing offset below the channel
set top_y [expr {$core_uy - $north_gap - $macro_height}]
set lower_top [expr {$top_y - $::env(MACRO_CHANNEL)}]
set lower_top [expr {floor(($lower_top - $gcell_offset) / $gcell) * $gcell + $gcell_offset}]
set lower_y [expr {round(($lower_top - $macro_height) / $grid) * $grid}]
set channel [expr {$top_y - $lower_y - $macro_height}]
puts [format "Floorplan: macro rows at y %.3f (R0) and %.3f (MX), channel %.2f um" \
  $top_y $lower_y $channel]

set x [expr {$core_lx + $gap}]
set placed {}
foreach column $columns {
  lassign $column top_name lower_name
  set top [find_macro $macros $top_name]
  set lower [find_macro $macros $lower_name]
  $top setOrient R0
  $top setLocation [expr {round($x * $dbu)}] [expr {round($top_y * $dbu)}]
  $top setPlacementStatus FIRM
  $lower setOrient MX
  $lower setLocation [expr {round($x * $dbu)}] [expr {round($lower_y * $dbu)}]
  $lower setPlacementStatus FIRM
  puts [format "Floorplan: %s R0 and %s MX at x %.2f" [$top getName] [$lower getName] $x]
  lappend placed $top $lower
  set x [expr {$x + $macro_width + $gap}]
}
if {[llength [lsort -unique $placed]] != 8} {
  utl::error FLW 904 "Macro names do not select eight different macros."
}

# Cut the rows round the macros, so that no cell or tap lands at their edges
set halo $::env(MACRO_HALO)
cut_rows -halo_width_x $halo -halo_width_y $halo -row_min_width 20

# Leave the gaps beside the macro rows to the clock trunk and the wires
# that leave the channel. Logic placed there overflows global routing at
# the channel's mouths; buffers may still be legalized into them.
set x $core_lx
foreach column $columns {
  create_blockage -soft -region [list $x $lower_y [expr {$x + $gap}] [expr {$lower_y + $macro_height}]]
  create_blockage -soft -region [list $x $top_y [expr {$x + $gap}] [expr {$top_y + $macro_height}]]
  set x [expr {$x + $gap + $macro_width}]
}

# Assign the pins to edges
set south_band [expr {$lower_y - $halo}]
set corner 40
set pin_groups [list \
  core_clk left:0-$corner \
  core_rst_n left:0-$corner \
  smp_* left:$corner-$south_band \
  dec_* right:0-$south_band \
  pclk bottom:$corner-$die_ux \
  presetn bottom:$corner-$die_ux \
  apb_* bottom:$corner-$die_ux \
  scan_* bottom:$corner-$die_ux \
  test_mode bottom:$corner-$die_ux]
set assigned {}
foreach {pattern region} $pin_groups {
  set ports [get_ports $pattern]
  if {[llength $ports] == 0} {
    utl::error FLW 905 "Pin pattern $pattern matches no port."
  }
  set_io_pin_constraint -pin_names $ports -region $region
  foreach port $ports {
    lappend assigned [get_full_name $port]
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$bterm getName] ni $assigned} {
    utl::error FLW 906 "Port [$bterm getName] has no edge."
  }
}
puts "Floorplan: [llength $assigned] pins assigned to edges"
