# Buffers for the nets that cross the lower macro row
#
# The south band and the channel meet only through the gaps between the
# macro columns and the strips at the core's west and east edges, and the
# gaps hold no rows. repair_design buffers a net along its Steiner tree,
# which runs straight over the macros; a buffer that lands on a macro is
# legalized to the nearest free site, which on trial 12 was up to 560 um
# from its driver and its loads (187 buffers more than 200 um outside the
# box of their pins), and a net that routes through a gap is two to three
# times as long as the tree that repair_design judged it by. Those nets
# held every slew miss of trial 12's sign-off and its worst setup path.
#
# cpmd_move_stray_buffers puts a buffer that stands outside the box of its
# driver and loads back beside its driver. cpmd_buffer_crossings gives each
# net that crosses the row, and whose path through the nearest gap is
# longer than a limit, a buffer at the far mouth of the gap for its loads
# beyond the row, and one at the near mouth where the driver is far from
# the gap. Both leave legalization to the caller.

# Centre of a pin in microns
proc cpmd_iterm_xy {iterm} {
  set box [$iterm getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc cpmd_bterm_xy {bterm} {
  set box [$bterm getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc cpmd_is_diode {iterm} {
  return [expr {[[[$iterm getInst] getMaster] getType] eq "CORE_ANTENNACELL"}]
}

# Driver location and load pins of a net: {driver_xy driver_iterm loads}
# where loads is a list of {iterm x y}; the driver iterm is "" for a port
proc cpmd_net_pins {net} {
  set driver ""
  set driver_xy ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
      set driver_xy [cpmd_iterm_xy $iterm]
    } elseif {[$iterm isInputSignal]} {
      lappend loads [list $iterm {*}[cpmd_iterm_xy $iterm]]
    }
  }
  if {$driver_xy eq ""} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set driver_xy [cpmd_bterm_xy $bterm]
      }
    }
  }
  return [list $driver_xy $driver $loads]
}

proc cpmd_signal_net {net} {
  if {$net eq "NULL" || [$net isSpecial]} {
    return 0
  }
  return [expr {[$net getSigType] in {SIGNAL RESET SCAN TIEOFF ANALOG}}]
}

# Lower macro row and its gaps, from the placed macros
# Returns {row_bottom row_top south_mouth north_mouth gaps} in microns,
# gaps being a list of gap centres on x
proc cpmd_row_geometry {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set halo $::env(MACRO_HALO)
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
  }
  if {[llength $boxes] == 0} {
    utl::error FLW 960 "No macro found for the row geometry."
  }
  set bottom [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]]
  set row [lsort -real -index 0 [lmap box $boxes {
    if {abs([lindex $box 1] - $bottom) > 1} continue
    set box
  }]]
  set top [lindex $row 0 3]
  set core [$block getCoreArea]
  set core_lx [expr {[$core xMin] / double($dbu)}]
  set core_ux [expr {[$core xMax] / double($dbu)}]
  # Gap centres: the west strip, between columns, and the east strip
  set gaps [list [expr {($core_lx + [lindex $row 0 0]) / 2.0}]]
  for {set i 1} {$i < [llength $row]} {incr i} {
    lappend gaps [expr {([lindex $row [expr {$i - 1}] 2] + [lindex $row $i 0]) / 2.0}]
  }
  lappend gaps [expr {[lindex $row end 2] + $halo + 10.0}]
  # Mouths: the first row of cells beyond the halo on each side
  set south [expr {$bottom - $halo - 4.0}]
  set north [expr {$top + $halo + 4.0}]
  return [list $bottom $top $south $north $gaps]
}

# Move buffers and inverters that stand more than limit um outside the box
# of their driver and loads to their driver. Returns the number moved.
proc cpmd_move_stray_buffers {limit} {
  return [cpmd_stray_buffers $limit 1]
}

proc cpmd_count_stray_buffers {limit} {
  return [cpmd_stray_buffers $limit 0]
}

proc cpmd_stray_buffers {limit move} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set moved 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {__(buf|clkbuf|inv|clkinv)_[0-9]+$} [$master getName]]} {
      continue
    }
    # The gap buffers stand at a gap's mouth by design
    if {[$inst isFixed] || [$inst isDoNotTouch] || [string match cpmd_gap_* [$inst getName]]} {
      continue
    }
    set in ""
    set out ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set in [$iterm getNet]
      } elseif {[$iterm isOutputSignal]} {
        set out [$iterm getNet]
      }
    }
    if {![cpmd_signal_net $in] || ![cpmd_signal_net $out]} {
      continue
    }
    lassign [cpmd_net_pins $in] driver_xy
    if {$driver_xy eq ""} {
      continue
    }
    set xs [list [lindex $driver_xy 0]]
    set ys [list [lindex $driver_xy 1]]
    foreach load [lindex [cpmd_net_pins $out] 2] {
      if {[cpmd_is_diode [lindex $load 0]]} {
        continue
      }
      lappend xs [lindex $load 1]
      lappend ys [lindex $load 2]
    }
    if {[llength $xs] < 2} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set lx [tcl::mathfunc::min {*}$xs]
    set ux [tcl::mathfunc::max {*}$xs]
    set ly [tcl::mathfunc::min {*}$ys]
    set uy [tcl::mathfunc::max {*}$ys]
    set outside [expr {max($lx - $x, 0, $x - $ux) + max($ly - $y, 0, $y - $uy)}]
    if {$outside <= $limit} {
      continue
    }
    incr moved
    if {!$move} {
      continue
    }
    lassign $driver_xy dx dy
    $inst setLocation [expr {round($dx * $dbu)}] [expr {round($dy * $dbu)}]
    $inst setPlacementStatus PLACED
  }
  return $moved
}

# Put a buffer named name at x y (um) between the net of the given load
# pins and those pins; the loads then hang on the buffer's output. The edit
# is made in the database, which the timer follows; insert_buffer with one
# load pin stopped in the legalizer's macro check (SIGFPE in
# dpl::Opendp::pointOffMacro) in a session that had not legalized yet.
# Returns the buffer's input pin.
proc cpmd_insert_buffer {cell name iterms x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $cell]
  if {$master eq "NULL"} {
    utl::error FLW 961 "No master $cell for the gap buffers."
  }
  set net [[lindex $iterms 0] getNet]
  set inst [odb::dbInst_create $block $master $name]
  set out [odb::dbNet_create $block ${name}_net]
  $out setSigType [$net getSigType]
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $out
  }
  set input [$inst findITerm A]
  $input connect $net
  [$inst findITerm X] connect $out
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  return $input
}

# Buffer the nets that cross the lower macro row on paths longer than
# max_length um. Returns {nets buffers}.
proc cpmd_buffer_crossings {max_length buffer_cell} {
  set block [ord::get_db_block]
  lassign [cpmd_row_geometry] bottom top south north gaps
  set span [expr {$north - $south}]
  set candidates {}
  foreach net [$block getNets] {
    if {![cpmd_signal_net $net] || [$net getSigType] eq "CLOCK"} {
      continue
    }
    lassign [cpmd_net_pins $net] driver_xy driver loads
    if {$driver_xy eq "" || [llength $loads] == 0} {
      continue
    }
    lassign $driver_xy dx dy
    if {$dy < $bottom} {
      set near $south
      set far $north
      set far_loads [lmap load $loads {
        if {[lindex $load 2] <= $top} continue
        set load
      }]
    } elseif {$dy > $top} {
      set near $north
      set far $south
      set far_loads [lmap load $loads {
        if {[lindex $load 2] >= $bottom} continue
        set load
      }]
    } else {
      continue
    }
    if {[llength $far_loads] == 0} {
      continue
    }
    # Far loads' centre and the gap of the shortest path
    set fxs [lsort -real [lmap load $far_loads {lindex $load 1}]]
    set fys [lsort -real [lmap load $far_loads {lindex $load 2}]]
    set fx [lindex $fxs [expr {[llength $fxs] / 2}]]
    set fy [lindex $fys [expr {[llength $fys] / 2}]]
    set best ""
    foreach gx $gaps {
      set length [expr {abs($dx - $gx) + abs($fx - $gx)}]
      if {$best eq "" || $length < [lindex $best 1]} {
        set best [list $gx $length]
      }
    }
    set gx [lindex $best 0]
    set a [expr {abs($dx - $gx) + abs($dy - $near)}]
    set c [expr {abs($fx - $gx) + abs($fy - $far)}]
    if {$a + $span + $c <= $max_length} {
      continue
    }
    lappend candidates [list $net $gx $near $far $a $c [lmap load $far_loads {lindex $load 0}]]
  }

  set buffers 0
  set nets 0
  foreach candidate $candidates {
    lassign $candidate net gx near far a c far_iterms
    incr nets
    set far_input [cpmd_insert_buffer $buffer_cell cpmd_gap_far_$nets $far_iterms $gx $far]
    incr buffers
    if {$a + $span > $max_length && $a > 0.25 * $max_length} {
      cpmd_insert_buffer $buffer_cell cpmd_gap_near_$nets [list $far_input] $gx $near
      incr buffers
    }
  }
  if {$buffers} {
    global_connect
  }
  return [list $nets $buffers]
}
