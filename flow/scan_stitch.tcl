# Scan chain stitching

set block [ord::get_db_block]
set db [ord::get_db]
set chain_count 8
set buffer_master [$db findMaster sky130_fd_sc_hd__buf_2]
set lockup_master [$db findMaster sky130_fd_sc_hd__dlxtn_1]

# Trace a clock net back to its port, through buffers, inverters and clock gates
proc scan_clock_source {net} {
  set inverted 0
  for {set depth 0} {$depth < 100} {incr depth} {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "INPUT" } {
        return [list [$bterm getName] $inverted]
      }
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    if { $driver == "NULL" } {
      return [list "" $inverted]
    }
    set master_name [[[$driver getInst] getMaster] getName]
    if { [regexp {__s?dlclkp_} $master_name] } {
      set pin CLK
    } elseif { [regexp {__(clk)?buf_|__clkdlybuf|__dlygate|__dlymetal} $master_name] } {
      set pin A
    } elseif { [regexp {__(clk)?inv(lp)?_} $master_name] } {
      set pin A
      set inverted [expr { !$inverted }]
    } else {
      return [list "" $inverted]
    }
    set net [[[$driver getInst] findITerm $pin] getNet]
    if { $net == "NULL" } {
      return [list "" $inverted]
    }
  }
  return [list "" $inverted]
}

# Tell whether a flop feeds nothing but data pins of other flops
# Such a flop is a synchronizer stage (or a plain delay stage) and must not
# close a chain, where it would also drive a port or a lockup latch.
proc scan_feeds_only_flops {inst} {
  set nets {}
  foreach pin {Q Q_N} {
    set iterm [$inst findITerm $pin]
    if { $iterm != "NULL" && [$iterm getNet] != "NULL" } {
      lappend nets [$iterm getNet]
    }
  }
  set flop_loads 0
  while { [llength $nets] } {
    set nets [lassign $nets net]
    if { [llength [$net getBTerms]] } {
      return 0
    }
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set load [$iterm getInst]
      set master_name [[$load getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if { [regexp {^sky130_fd_sc_hd__se?df} $master_name] && $pin == "SCD" } {
        continue
      } elseif { [regexp {^sky130_fd_sc_hd__se?df} $master_name] && $pin == "D" } {
        incr flop_loads
      } elseif { [regexp {__(clk)?buf_|__dlygate|__dlymetal} $master_name] } {
        set onward [[$load findITerm X] getNet]
        if { $onward != "NULL" } {
          lappend nets $onward
        }
      } else {
        return 0
      }
    }
  }
  return [expr { $flop_loads > 0 }]
}

# Move the last flop that may close a chain to the end of a segment
proc scan_close_segment {segment} {
  for {set at [expr { [llength $segment] - 1 }]} {$at >= 0} {incr at -1} {
    if { ![scan_feeds_only_flops [lindex $segment $at 0]] } {
      set closing [lindex $segment $at]
      return [concat [lreplace $segment $at $at] [list $closing]]
    }
  }
  error "scan_stitch: every flop of a chain segment is a synchronizer stage"
}

# Order flops by always taking the nearest one next
proc scan_nearest_first {flops x y} {
  set xs [lmap flop $flops { lindex $flop 1 }]
  set ys [lmap flop $flops { lindex $flop 2 }]
  set count [llength $flops]
  set taken [lrepeat $count 0]
  set order {}
  for {set step 0} {$step < $count} {incr step} {
    set best -1
    set best_distance 0
    for {set at 0} {$at < $count} {incr at} {
      if { [lindex $taken $at] } {
        continue
      }
      set distance [expr { abs([lindex $xs $at] - $x) + abs([lindex $ys $at] - $y) }]
      if { $best < 0 || $distance < $best_distance } {
        set best $at
        set best_distance $distance
      }
    }
    lset taken $best 1
    lappend order [lindex $flops $best]
    set x [lindex $xs $best]
    set y [lindex $ys $best]
  }
  return $order
}

# Place a new cell at a point inside the core
proc scan_place {inst x y} {
  set core [[$inst getBlock] getCoreArea]
  set x [expr { min(max($x, [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth]) }]
  set y [expr { min(max($y, [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight]) }]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Find a port's pin, or else the given point while pins are still unplaced
proc scan_port_point {bterm x y} {
  if { [llength [$bterm getBPins]] == 0 || [$bterm getFirstPinPlacementStatus] in {NONE UNPLACED} } {
    return [list $x $y]
  }
  set box [$bterm getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# Return a flop's output net, made anew if Q is open
proc scan_output_net {inst} {
  set q_pin [$inst findITerm Q]
  set net [$q_pin getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create [$inst getBlock] "[$inst getName]_scan_q"]
    $q_pin connect $net
  }
  return $net
}

# Find the flops and their clock domains
set domains [dict create core_clk {} pclk {}]
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { ![regexp {^sky130_fd_sc_hd__se?df} $master_name] } {
    continue
  }
  set name [$inst getName]
  set clock_pin [$inst findITerm CLK]
  if { $clock_pin == "NULL" || [$clock_pin getNet] == "NULL" } {
    error "scan_stitch: $name ($master_name) has no rising-edge clock, which the chain order does not allow for"
  }
  lassign [scan_clock_source [$clock_pin getNet]] port inverted
  if { $inverted } {
    error "scan_stitch: $name takes an inverted clock, which the chain order does not allow for"
  }
  if { ![dict exists $domains $port] } {
    error "scan_stitch: $name is clocked by '$port', not by core_clk or pclk"
  }
  set box [$inst getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  dict lappend domains $port [list $inst $x $y]
}
set core_flops [dict get $domains core_clk]
set apb_flops [dict get $domains pclk]
puts "scan_stitch: [llength $core_flops] core_clk flops, [llength $apb_flops] pclk flops"

# Check that placement has spread the flops
# Before global placement the flow parks every cell on one point, and an
# order taken from that would be random.
set points [dict create]
foreach flop [concat $core_flops $apb_flops] {
  dict set points [lrange $flop 1 2] 1
}
if { [dict size $points] * 2 < [llength $core_flops] + [llength $apb_flops] } {
  error "scan_stitch: the flops share [dict size $points] places; stitch after global placement"
}

# Size the chains
# Lengths differ by one at most. The pclk flops close the last chain, behind
# one lockup latch, and every other flop is core_clk.
set total [expr { [llength $core_flops] + [llength $apb_flops] }]
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lappend lengths [expr { $total / $chain_count + ($chain < $total % $chain_count) }]
}
set last_chain [expr { $chain_count - 1 }]
if { [llength $apb_flops] == 0 || [llength $apb_flops] >= [lindex $lengths $last_chain] } {
  error "scan_stitch: [llength $apb_flops] pclk flops do not fit behind core_clk flops in chain $last_chain"
}

# Order the flops
# Each chain takes a strip of the die from west to east. It starts at the
# strip's southmost flop, next to the test ports, and goes on to the nearest
# flop left.
set core_flops [lsort -integer -index 1 $core_flops]
set chains {}
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set size [lindex $lengths $chain]
  if { $chain == $last_chain } {
    set size [expr { $size - [llength $apb_flops] }]
  }
  set group [lrange $core_flops $start [expr { $start + $size - 1 }]]
  incr start $size
  set south [lindex [lsort -integer -index 2 $group] 0]
  lappend chains [scan_close_segment [scan_nearest_first $group {*}[lrange $south 1 2]]]
}

lassign [lindex $chains end end] lockup_after lockup_x lockup_y
set apb_order [scan_close_segment [scan_nearest_first $apb_flops $lockup_x $lockup_y]]
lset chains end [concat [lindex $chains end] $apb_order]

# Buffer scan_en
# Every SCE pin already sits on scan_en. Put one buffer at the port, as at the
# other ports, and leave the tree to design repair.
set enable_port [$block findBTerm scan_en]
set enable_net [$enable_port getNet]
set enable_loads [lmap iterm [$enable_net getITerms] { if { ![$iterm isInputSignal] } continue; set iterm }]
set enable_buffers [lmap iterm $enable_loads { if { ![regexp {__(clk)?buf_} [[[$iterm getInst] getMaster] getName]] } continue; set iterm }]
if { [llength $enable_loads] == 1 && [llength $enable_buffers] == 1 } {
  set enable_tree [[[[lindex $enable_buffers 0] getInst] findITerm X] getNet]
} else {
  set enable_buffer [odb::dbInst_create $block $buffer_master scan_en_buffer]
  set enable_tree [odb::dbNet_create $block scan_en_buffered]
  foreach iterm $enable_loads {
    $iterm disconnect
    $iterm connect $enable_tree
  }
  [$enable_buffer findITerm A] connect $enable_net
  [$enable_buffer findITerm X] connect $enable_tree
  scan_place $enable_buffer {*}[scan_port_point $enable_port {*}[lrange [lindex $chains 0 0] 1 2]]
}

# Stitch the chains
set chain_file ""
if { [info exists ::env(RESULTS_DIR)] } {
  set chain_file [open $::env(RESULTS_DIR)/scan_chains.txt w]
}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set order [lindex $chains $chain]

  # Buffer the scan input
  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set in_net [$in_port getNet]
  set in_loads [lmap iterm [$in_net getITerms] { if { ![$iterm isInputSignal] } continue; set iterm }]
  if { [llength $in_loads] == 1 && [regexp {__(clk)?buf_} [[[[lindex $in_loads 0] getInst] getMaster] getName]] } {
    set source [[[[lindex $in_loads 0] getInst] findITerm X] getNet]
  } elseif { [llength $in_loads] == 0 } {
    set in_buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$chain"]
    set source [odb::dbNet_create $block "scan_in_buffered_$chain"]
    [$in_buffer findITerm A] connect $in_net
    [$in_buffer findITerm X] connect $source
    scan_place $in_buffer {*}[scan_port_point $in_port {*}[lrange [lindex $order 0] 1 2]]
  } else {
    error "scan_stitch: scan_in\[$chain\] already drives logic"
  }

  # Link the flops
  set wire 0
  set previous [list {} [lindex $order 0 1] [lindex $order 0 2]]
  foreach flop $order {
    lassign $flop inst x y
    set scan_pin [$inst findITerm SCD]
    $scan_pin disconnect
    $scan_pin connect $source
    set source [scan_output_net $inst]
    set enable_pin [$inst findITerm SCE]
    if { [$enable_pin getNet] == "NULL" } {
      $enable_pin connect $enable_tree
    }
    incr wire [expr { abs($x - [lindex $previous 1]) + abs($y - [lindex $previous 2]) }]
    set previous $flop
    if { $chain_file != "" } {
      puts $chain_file "$chain [$inst getName]"
    }

    # Pass from core_clk to pclk through a lockup latch
    # The latch opens while core_clk is low, so the pclk flop after it sees
    # the new bit half a shift cycle after the core_clk edge.
    if { $inst == $lockup_after } {
      set lockup [odb::dbInst_create $block $lockup_master scan_lockup_latch]
      [$lockup findITerm D] connect $source
      [$lockup findITerm GATE_N] connect [[$inst findITerm CLK] getNet]
      set source [odb::dbNet_create $block scan_lockup_q]
      [$lockup findITerm Q] connect $source
      scan_place $lockup $x $y
      if { $chain_file != "" } {
        puts $chain_file "$chain scan_lockup_latch"
      }
    }
  }

  # Drive the scan output
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  set out_net [$out_port getNet]
  set driver "NULL"
  foreach iterm [$out_net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver $iterm
    }
  }
  set ties {}
  if { $driver != "NULL" && [regexp {__(clk)?buf_} [[[$driver getInst] getMaster] getName]] } {
    set out_buffer [$driver getInst]
    set buffer_input [$out_buffer findITerm A]
    set old_net [$buffer_input getNet]
    $buffer_input disconnect
    if { $old_net != "NULL" } {
      foreach iterm [$old_net getITerms] {
        if { [$iterm isOutputSignal] } {
          lappend ties [$iterm getInst]
        }
      }
    }
  } else {
    if { $driver != "NULL" } {
      if { ![regexp {__conb_} [[[$driver getInst] getMaster] getName]] } {
        error "scan_stitch: scan_out\[$chain\] is already driven by [[$driver getInst] getName]"
      }
      lappend ties [$driver getInst]
      $driver disconnect
    }
    set out_buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    [$out_buffer findITerm X] connect $out_net
    scan_place $out_buffer {*}[scan_port_point $out_port {*}[lrange [lindex $order end] 1 2]]
  }
  [$out_buffer findITerm A] connect $source

  # Remove the ties that held the port low
  foreach tie $ties {
    if { ![regexp {__conb_} [[$tie getMaster] getName]] } {
      error "scan_stitch: scan_out\[$chain\] was driven through [$tie getName], which is no tie cell"
    }
    set used 0
    foreach iterm [$tie getITerms] {
      set net [$iterm getNet]
      if { $net != "NULL" && [$iterm isOutputSignal] && [$net getITermCount] + [$net getBTermCount] > 1 } {
        set used 1
      }
    }
    if { !$used } {
      foreach iterm [$tie getITerms] {
        set net [$iterm getNet]
        if { $net != "NULL" && [$iterm isOutputSignal] } {
          $iterm disconnect
          odb::dbNet_destroy $net
        }
      }
      odb::dbInst_destroy $tie
    }
  }

  set first [[lindex $order 0 0] getName]
  set last [[lindex $order end 0] getName]
  puts [format "scan_stitch: chain %d, %d flops, %.2f mm, %s to %s" $chain [llength $order] \
    [expr { $wire / 1000.0 / [$block getDbUnitsPerMicron] }] $first $last]
}
if { $chain_file != "" } {
  close $chain_file
}
puts "scan_stitch: lockup latch after [$lockup_after getName]"

# Connect the supplies of the new cells
global_connect
