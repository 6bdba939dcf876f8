# South band strap trim

# Keep every fourth met4 strap of each net below the lower macro row
# Each met4 strap drops a via stack to the met1 rail of every row, and those
# stacks block met2 and met3 at every strap in every row. In the south band
# the drop does not need them: a met1 rail (0.26 ohm/um) carries about
# 0.1 uA/um of the band's logic, so a rail between straps 108.56 um apart
# drops 0.1 uA/um x 0.26 ohm/um x 108.56^2 / 8 = 0.04 mV. Straps that run on
# north through a gap between the macro columns keep their upper part.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set keep_every 4
set band_top {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set y [[$inst getBBox] yMin]
    if {$band_top eq "" || $y < $band_top} {
      set band_top $y
    }
  }
}
if {$band_top eq ""} {
  utl::error FLW 950 "Strap trim: no macro found."
}
set band_top [expr {$band_top - round($::env(MACRO_HALO) * $dbu)}]

foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set swire [lindex [$net getSWires] 0]
  if {[llength [$net getSWires]] != 1} {
    utl::error FLW 951 "Strap trim: $net_name has [llength [$net getSWires]] special wires, expected 1."
  }

  # Find the straps that reach into the band
  set straps {}
  foreach box [$swire getWires] {
    if {[$box isVia] || [[$box getTechLayer] getName] ne "met4" || [$box yMin] >= $band_top} {
      continue
    }
    lappend straps [list [$box xMin] $box]
  }
  set straps [lsort -integer -index 0 $straps]
  if {[llength $straps] < 2 * $keep_every} {
    utl::error FLW 952 "Strap trim: $net_name has [llength $straps] met4 straps in the south band."
  }

  # Cut the others back to the band's top
  set cut {}
  set index 0
  foreach strap $straps {
    lassign $strap x box
    if {$index % $keep_every != 0} {
      lappend cut [list [$box xMin] [$box xMax] [$box yMin] [$box yMax] [$box getDX]]
      set layer [$box getTechLayer]
      set type [$box getWireShapeType]
      if {[$box yMax] > $band_top} {
        odb::dbSBox_create $swire $layer [$box xMin] $band_top [$box xMax] [$box yMax] $type
      }
      odb::dbSBox_destroy $box
    }
    incr index
  }

  # Remove the vias and landing pads of the cut straps
  set buckets [dict create]
  foreach strap $cut {
    lassign $strap strap_lx strap_ux
    for {set bucket [expr {$strap_lx / $dbu}]} {$bucket <= $strap_ux / $dbu} {incr bucket} {
      dict lappend buckets $bucket $strap
    }
  }
  set removed 0
  foreach box [$swire getWires] {
    if {!([$box isVia] || [[$box getTechLayer] getName] in {met2 met3})} {
      continue
    }
    set x_min [$box xMin]
    set x_max [$box xMax]
    set y_mid [expr {([$box yMin] + [$box yMax]) / 2}]
    set bucket [expr {$x_min / $dbu}]
    if {$y_mid >= $band_top || ![dict exists $buckets $bucket]} {
      continue
    }
    foreach strap [dict get $buckets $bucket] {
      lassign $strap strap_lx strap_ux strap_ly
      if {$x_min >= $strap_lx && $x_max <= $strap_ux && $y_mid >= $strap_ly} {
        odb::dbSBox_destroy $box
        incr removed
        break
      }
    }
  }
  puts "Strap trim: $net_name keeps [expr {[llength $straps] - [llength $cut]}] of [llength $straps] met4 straps in the south band, $removed vias and pads removed"
}
