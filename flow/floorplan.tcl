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

# Clear the rows from the gaps beside the macro columns
# The gap west of each column carries the west-edge pins, the clock trunk
# and the wires between the channel and the south band. Logic placed there
# overflowed global routing at the channel's mouths, so the gaps keep no
# rows. Rows of the channel and of the strip east of the macros stay.
set band_bottom [expr {$lower_y - $halo}]
set band_top [expr {$top_y + $macro_height + $halo}]
set channel_bottom [expr {$lower_y + $macro_height + $halo}]
set channel_top [expr {$top_y - $halo}]
set east_edge [expr {$x - $gap + $halo}]
set cleared 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_lx [expr {[$box xMin] / double($dbu)}]
  set row_ux [expr {[$box xMax] / double($dbu)}]
  set row_ly [expr {[$box yMin] / double($dbu)}]
  set row_uy [expr {[$box yMax] / double($dbu)}]
  if {$row_uy <= $band_bottom || $row_ly >= $band_top || $row_lx >= $east_edge} {
    continue
  }
  if {$row_ly >= $channel_bottom - $grid && $row_uy <= $channel_top + $grid} {
    continue
  }
  odb::dbRow_destroy $row
  incr cleared
}
puts "Floorplan: $cleared row segments cleared from the gaps"

# Keep the channel to the units that own the macros
# The survivor unit (ring control, bank select, traceback) and the history
# unit (snapshot and quality records) drive every macro pin. Anything else
# in the channel reaches the south band through the gaps between the
# columns, which overflowed global routing there. An exclusive region holds
# these two units in the channel and everything else out during global
# placement; flow/scan_replace.tcl keeps the swapped flops in it, and
# flow/channel_release.tcl removes it afterwards, so that repair and clock
# buffers legalize where their nets are. The 240-bit metric snapshot stays
# out, since it loads from the ACS in the south band, and in the channel its
# inputs crossed the lower macro of column 2.
#
# The count-cycle queue of the survivor unit (48 entries of 12 bits) talks
# to the macros only through the release logic: in the channel it packed at
# column 2 and overflowed global routing there, so it stays out as well. Its
# cells are the queue registers, their read multiplexer (the gates from the
# registers' outputs to the next registers, which are included) and the
# gates that drive nothing but these (the write decode).
proc is_register {inst} {
  return [regexp {__(s?e?df|dlx|dlr|s?dlclkp)} [[$inst getMaster] getName]]
}

# Add to cells what the front's outputs reach, through every accepted cell
# that is not a register, up to macro pins
proc forward_cells {cells front accept} {
  while {[llength $front] > 0} {
    set inst [lindex $front end]
    set front [lrange $front 0 end-1]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isOutputSignal] || $net eq "NULL"} {
        continue
      }
      foreach load [$net getITerms] {
        set other [$load getInst]
        set name [$other getName]
        if {[$load isOutputSignal] || [dict exists $cells $name] || [[$other getMaster] isBlock]
            || ![{*}$accept $other]} {
          continue
        }
        dict set cells $name 1
        if {![is_register $other]} {
          lappend front $other
        }
      }
    }
  }
  return $cells
}

proc any_cell {inst} {
  return 1
}

proc history_gate {inst} {
  return [expr {![is_register $inst] && [regexp {^u_history[./]} [$inst getName]]}]
}
set queue_cells [dict create]
set front {}
foreach inst [$block getInsts] {
  if {[regexp {^u_survivor[./]count_stamp} [$inst getName]]} {
    dict set queue_cells [$inst getName] 1
    lappend front $inst
  }
}
set queue_registers [dict size $queue_cells]
if {$queue_registers == 0} {
  utl::error FLW 908 "No count-cycle queue register found in the survivor unit."
}
set queue_cells [forward_cells $queue_cells $front any_cell]
set grown 1
while {$grown} {
  set grown 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^u_survivor[./]} $name] || [dict exists $queue_cells $name]
        || [is_register $inst] || [[$inst getMaster] isBlock]} {
      continue
    }
    set loads 0
    set outside 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isOutputSignal] || $net eq "NULL"} {
        continue
      }
      foreach load [$net getITerms] {
        if {[$load isOutputSignal]} {
          continue
        }
        incr loads
        if {![dict exists $queue_cells [[$load getInst] getName]]} {
          incr outside
        }
      }
    }
    if {$loads > 0 && $outside == 0} {
      dict set queue_cells $name 1
      set grown 1
    }
  }
}
puts [format "Floorplan: count-cycle queue kept out of the channel, %d registers and %d other cells" \
  $queue_registers [expr {[dict size $queue_cells] - $queue_registers}]]

# The snapshot multiplexer stays with the snapshot registers: it takes the
# 240 register bits down to the 30-bit word that the snapshot macro
# writes, so outside the channel only that word and the word select cross
# the lower macro row. In the channel, its 240 inputs made 264 of the 380
# nets that cross the row on trial 12, more than the gaps carry, and global
# routing sent them round other gaps (runs/trial_14.rst). Its cells are the
# gates reached from the snapshot registers' outputs before a register or
# a macro pin. The registers load the ACS's metrics, so they and the
# multiplexer join the ACS's area in the south band: left free (trial 14),
# they drew the global placer's top level into a divergence (GPL-0324) from
# which it went back to an overflow of 0.245.
set front {}
foreach inst [$block getInsts] {
  if {[regexp {^u_history[./]snapshot\\?\[} [$inst getName]]} {
    lappend front $inst
  }
}
if {[llength $front] == 0} {
  utl::error FLW 911 "No snapshot register found in the history unit."
}
set mux_cells [forward_cells [dict create] $front history_gate]
if {[dict size $mux_cells] == 0} {
  utl::error FLW 912 "No snapshot multiplexer cell found in the history unit."
}
puts [format "Floorplan: snapshot multiplexer kept out of the channel, %d cells" [dict size $mux_cells]]

set channel_box [list $core_lx $channel_bottom [expr {$x - $gap}] $channel_top]
set region [odb::dbRegion_create $block channel_units]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region {*}[lmap value $channel_box {expr {round($value * $dbu)}}]
set group [odb::dbGroup_create $region channel_units]
set members 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  if {[regexp {^u_history[./]snapshot\\?\[} [$inst getName]]} {
    continue
  }
  if {[dict exists $queue_cells [$inst getName]] || [dict exists $mux_cells [$inst getName]]} {
    continue
  }
  if {[regexp {^u_(survivor|history)[./]} [$inst getName]]} {
    $group addInst $inst
    incr members
  }
}
if {$members == 0} {
  utl::error FLW 907 "No survivor or history cell found for the channel region."
}
puts [format "Floorplan: channel region (%.2f %.2f %.2f %.2f) holds %d cells" {*}$channel_box $members]

# Lay out the south band by data flow
# Samples enter on the west edge and decisions leave on the east edge. Each
# correlator feeds its 384-bit quarter word to its eight lanes, and every
# lane trades metrics with the ACS, so the ACS sits in the middle with the
# lanes of symbols 0 and 1 on its west side and those of 2 and 3 on its east
# side, each correlator beside its lanes. Left to itself, the placer drew
# the ACS, its lanes and the output into one knot against the lower macro
# row, and global routing detoured the nets round it. Exclusive regions
# hold each unit in its area during global placement only;
# flow/channel_release.tcl removes them before repair.
set band_lx $core_lx
set band_ux $core_ux
set band_ly $core_ly
set band_uy [expr {$lower_y - $halo}]
set band_height [expr {$band_uy - $band_ly}]

# Match the cells of each unit
proc south_unit {name} {
  if {[regexp {^u_input[./]} $name]} {
    return input
  }
  if {[regexp {^u_(apb|registers)[./]} $name]} {
    return apb
  }
  if {[regexp {^u_correlator_(\d)[./]} $name -> symbol]} {
    return correlator_$symbol
  }
  if {[regexp {^u_trellis[./]g_lanes_\d+\.g_symbol\\?\[(\d)\\?\]} $name -> symbol]} {
    return lanes_$symbol
  }
  if {[regexp {^u_trellis[./]} $name]} {
    return acs
  }
  if {[regexp {^u_output[./]} $name]} {
    return output
  }
  return ""
}
set unit_area [dict create]
set unit_cells [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set name [$inst getName]
  if {[regexp {^u_history[./]snapshot\\?\[} $name] || [dict exists $mux_cells $name]} {
    set unit acs
  } else {
    set unit [south_unit $name]
  }
  if {$unit eq ""} {
    continue
  }
  dict lappend unit_cells $unit $inst
  if {![dict exists $unit_area $unit]} {
    dict set unit_area $unit 0.0
  }
  dict set unit_area $unit [expr {[dict get $unit_area $unit]
    + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}
foreach unit {input apb correlator_0 correlator_1 correlator_2 correlator_3
              lanes_0 lanes_1 lanes_2 lanes_3 acs output} {
  if {![dict exists $unit_area $unit]} {
    utl::error FLW 909 "South band unit $unit has no cells."
  }
}

# Size the columns from the cells
# Scan flops, repair and the tree add about 35% to the synthesized area.
# The units fill their columns to half at most, and the ACS to 35%, since
# its pins are twice as dense and every lane's metrics converge on it. The
# ACS keeps a sixth of the band clear above and below, so that its wires
# can leave it on all four sides. Whatever width is left over spreads the
# columns evenly.
set growth 1.35
set unit_density 0.5
set acs_density 0.35
set acs_margin [expr {$band_height / 6.0}]
set column_gap 15.0
set columns {
  west {input apb}
  correlators_west {correlator_0 correlator_1}
  lanes_west {lanes_0 lanes_1}
  acs {acs}
  lanes_east {lanes_2 lanes_3}
  correlators_east {correlator_2 correlator_3}
  east {output}
}
set widths {}
foreach {column units} $columns {
  set area 0.0
  foreach unit $units {
    set area [expr {$area + [dict get $unit_area $unit] * $growth}]
  }
  if {$column eq "acs"} {
    set width [expr {$area / $acs_density / ($band_height - 2 * $acs_margin)}]
  } else {
    set width [expr {$area / $unit_density / $band_height}]
  }
  lappend widths $width
}
set gaps [expr {$column_gap * ([llength $widths] - 1)}]
set scale [expr {($band_ux - $band_lx - $gaps) / [tcl::mathop::+ {*}$widths]}]
if {$scale < 1.0} {
  utl::error FLW 910 [format "South band units need %.0f um of width, the band has %.0f." \
    [expr {[tcl::mathop::+ {*}$widths] + $gaps}] [expr {$band_ux - $band_lx}]]
}

# Cut each column into unit areas
# Symbol 0 and 2 take the north half of their columns. The APB slave and
# registers take the south end of the west column, beside their pins, and
# the sample input the rest.
set areas {}
set x $band_lx
foreach {column units} $columns width $widths {
  set x_end [expr {$x + $width * $scale}]
  set split [expr {$band_ly + $band_height / 2.0}]
  switch $column {
    west {
      set apb_height [expr {[dict get $unit_area apb] * $growth / $unit_density / ($width * $scale)}]
      set split [expr {$band_ly + max($apb_height, 4 * $row_height)}]
      lappend areas input [list $x $split $x_end $band_uy]
      lappend areas apb [list $x $band_ly $x_end $split]
    }
    acs {
      lappend areas acs [list $x [expr {$band_ly + $acs_margin}] $x_end [expr {$band_uy - $acs_margin}]]
    }
    east {
      lappend areas output [list $x $band_ly $x_end $band_uy]
    }
    default {
      lassign $units north south
      lappend areas $north [list $x $split $x_end $band_uy]
      lappend areas $south [list $x $band_ly $x_end $split]
    }
  }
  set x [expr {$x_end + $column_gap}]
}

# Fence each unit
# Boxes snap to sites and rows, and the areas that touch each other inside
# a column give up half a row each.
foreach {unit box} $areas {
  lassign $box lx ly ux uy
  set lx [expr {ceil(($lx - $core_lx) / $site_width) * $site_width + $core_lx}]
  set ux [expr {floor(($ux - $core_lx) / $site_width) * $site_width + $core_lx}]
  set ly [expr {ceil(($ly - $core_ly) / $row_height) * $row_height + $core_ly}]
  set uy [expr {floor(($uy - $core_ly) / $row_height) * $row_height + $core_ly}]
  set region [odb::dbRegion_create $block south_$unit]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region {*}[lmap value [list $lx $ly $ux $uy] {expr {round($value * $dbu)}}]
  set group [odb::dbGroup_create $region south_$unit]
  foreach inst [dict get $unit_cells $unit] {
    $group addInst $inst
  }
  set cells [expr {[dict get $unit_area $unit] * $growth}]
  puts [format "Floorplan: %-13s (%7.2f %6.2f %7.2f %6.2f) %5d cells, %3.0f%% full with growth" \
    $unit $lx $ly $ux $uy [llength [dict get $unit_cells $unit]] \
    [expr {100.0 * $cells / (($ux - $lx) * ($uy - $ly))}]]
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
